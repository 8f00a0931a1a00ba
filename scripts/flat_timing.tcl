# flat setup and hold of the whole block at one corner and mode, against the top's hierarchical figures
# The hierarchical session times the top with the partition's timing views; the flat one reads every partition's
# netlist and parasitics. Each writes its worst slacks, and the flat one compares them.
set kind $::env(FLAT_KIND)
if {$kind eq "flat"} {
  source [file dirname [info script]]/flat_load.tcl
} else {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design msch
  set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_TOP_SPEF)
}

proc worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set name $::env(FLAT_MODE)_$::env(FLAT_CORNER)_$kind
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${name}_hold.txt

# worst slack over all endpoints, and over those inside the partitions
set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
if {$kind eq "flat"} {
  set inside [lmap pin [all_registers -data_pins] {expr {[string match u_channel* [get_full_name $pin]] ? $pin : [continue]}}]
  dict set figures setup_partitions [worst [find_timing_paths -path_delay max -to $inside]]
  dict set figures hold_partitions [worst [find_timing_paths -path_delay min -to $inside]]
}
set output [open $reports/$name.txt w]
dict for {key value} $figures {
  if {$value eq ""} {
    puts "FAIL no $key path was found"
    exit 1
  }
  puts $output [format "%s %.1f" $key $value]
}
close $output

if {$kind ne "flat"} {
  exit 0
}

# comparison with the hierarchical session of the same corner and mode
set hierarchical [dict create]
set input [open $reports/$::env(FLAT_MODE)_$::env(FLAT_CORNER)_hier.txt]
foreach {key value} [read $input] {
  dict set hierarchical $key $value
}
close $input
set failed 0
foreach check {setup hold} {
  set flat [dict get $figures $check]
  set hier [dict get $hierarchical $check]
  puts [format "%s %s %s: flat %.1f ps, hierarchical %.1f ps, difference %.1f ps; inside the partitions %.1f ps" \
    $::env(FLAT_MODE) $::env(FLAT_CORNER) $check $flat $hier [expr {$flat - $hier}] [dict get $figures ${check}_partitions]]
  if {$flat < 0} {
    puts [format "FAIL %s %s %s slack %.1f ps" $::env(FLAT_MODE) $::env(FLAT_CORNER) $check $flat]
    set failed 1
  }
}
exit $failed
