# timing and constraint checks of a placed partition, with the sign-off SDC of one mode
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(TIMING_REPORTS)
file mkdir $reports
check_setup -verbose > $reports/check_setup.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -format end -group_path_count 2000 -endpoint_path_count 1 -digits 1 > $reports/setup_ends.txt
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/output_paths.txt

set summary [open $reports/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "setup_failing_ends [sta::endpoint_violation_count max]"
foreach {label paths} [list from_inputs [find_timing_paths -from [all_inputs -no_clocks]] \
    to_outputs [find_timing_paths -to [all_outputs]]] {
  if {[llength $paths]} {
    puts $summary "setup_wns_${label}_ps [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}
close $summary

foreach net {VDD VSS} {
  check_power_grid -net $net
}
