# timing of the globally routed top at one corner, and at the slow corner the judgement of the global route
foreach library $::env(GRT_LIBS) {
  read_liberty $library
}
read_db $::env(GRT_ODB)
set ::clock_tree_built 1
read_sdc $::env(GRT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

set corner $::env(GRT_CORNER)
set reports $::env(GRT_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold_$corner.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [open $reports/summary_$corner.txt w]
puts $summary [format "%s setup_wns_ps %.1f" $corner $setup]
puts $summary [format "%s setup_tns_ps %.1f" $corner [sta::total_negative_slack -max]]
puts $summary [format "%s hold_wns_ps %.1f" $corner $hold]
puts $summary [format "%s hold_tns_ps %.1f" $corner [sta::total_negative_slack -min]]
close $summary

if {$corner ne "ss"} {
  exit 0
}

# overflow from the router's congestion markers: every gcell edge whose usage passes its capacity
# The routes must stand; markers are kept in the database only where the last global route found congestion.
if {![grt::have_routes]} {
  puts "FAIL the database holds no global routes"
  exit 1
}
set overflow 0
set edges 0
set listing [open $reports/congestion_markers.txt w]
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
      continue
    }
    set box [$marker getBBox]
    puts $listing "[$box xMin] [$box yMin] [$box xMax] [$box yMax] $capacity $usage"
    if {$usage > $capacity} {
      incr overflow [expr {$usage - $capacity}]
      incr edges
    }
  }
}
close $listing
set judgement [open $reports/judgement.txt w]
puts $judgement "overflow_tracks $overflow"
puts $judgement "overflow_edges $edges"
puts $judgement [format "setup_wns_ps %.1f" $setup]
puts $judgement [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $judgement [format "hold_wns_ss_ps %.1f" $hold]
set failed {}
if {$overflow > 0} {
  lappend failed "overflow on $edges gcell edges"
}
if {$setup < -$::env(GRT_SETUP_ALLOWANCE)} {
  lappend failed [format "setup %.1f ps is short by more than %s ps" $setup $::env(GRT_SETUP_ALLOWANCE)]
}
puts $judgement "judgement [expr {[llength $failed] ? "FAIL: [join $failed {, }]" : {route}}]"
close $judgement
exit [expr {[llength $failed] > 0}]
