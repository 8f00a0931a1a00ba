# partition timing after the clock tree, one mode, SS
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
source $::env(TIMING_LAYER_RC)

# The port delays count from the mean clock arrival at the registers, which needs the tree's parasitics before the
# SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "== mode $::env(TIMING_MODE) odb $::env(TIMING_ODB)"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "setup_failing_ends [sta::endpoint_violation_count max]"

set registers [all_registers -edge_triggered]
proc group_cells {pattern} {
  set found {}
  foreach cell [get_cells $pattern] {
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
      lappend found $cell
    }
  }
  return $found
}
set picker [group_cells u_channel_picker.*]
set spine_in [get_ports {rst_n batch_mark batch_parity batch_rank[*] batch_rank_valid cfg_cap[*] cfg_timing[*] scan_en scan_in[*]}]
set spine_out [get_ports {batch_drained batch_drained_parity batch_load_max[*] batch_load_total[*] batch_load_valid scan_out[*]}]
set groups [list \
  reg_to_reg [list -from $registers -to $registers] \
  pick_loop_from_picker [list -from $picker -to $registers] \
  pick_loop_into_picker [list -from $registers -to $picker] \
  cmd_ready_stall [list -from [get_ports cmd_ready]] \
  spine_inputs [list -from $spine_in] \
  spine_outputs [list -to $spine_out] \
  req_inputs [list -from [get_ports {req_valid req_header[*] req_mask[*]}]] \
  bank_blocked [list -from [get_ports {bank_blocked[*]}]] \
  req_ready [list -to [get_ports req_ready]] \
  cmd_outputs [list -to [get_ports {cmd_valid cmd_data[*] cmd_mask[*]}]]]
foreach {label arguments} $groups {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "group %-22s slack_ps %8.1f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts [format "group %-22s no path" $label]
  }
}
foreach {label arguments} $groups {
  puts "== worst path: $label"
  report_checks -path_delay max {*}$arguments -group_path_count 1 -fields {slew cap fanout} -digits 1
}
puts "== clock skew"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
