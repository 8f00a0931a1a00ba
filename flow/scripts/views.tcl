# abstract of the routed partition
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).full

# open kept bands
# The blocked M6 of the abstract is cut into one strip over each pattern of partition tracks, widened by half a
# wire, so the top can route over the partition on the kept bands between them.
set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set grid [$block findTrackGrid $layer]
set strips {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
  lassign [$grid getGridPatternY $pattern] origin count step
  set low [expr {max([$die yMin], $origin - $half_width)}]
  set high [expr {min([$die yMax], $origin + ($count - 1) * $step + $half_width)}]
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
    [expr {double($low) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($high) / $dbu}]]
}
set input [open $::env(VIEW_LEF).full]
set text [read $input]
close $input
set pattern "(\n    LAYER [$layer getName] ;\n)     RECT \[^\n\]*\n"
if {[llength $strips] < 2 || [regsub $pattern $text "\\1[join $strips \n]\n" text] != 1} {
  error "views: no single [$layer getName] obstruction to cut into [llength $strips] strips"
}
set output [open $::env(VIEW_LEF) w]
puts -nonewline $output $text
close $output
file delete $::env(VIEW_LEF).full
puts "views: [llength $strips] [$layer getName] strips blocked, the kept bands between them open"
