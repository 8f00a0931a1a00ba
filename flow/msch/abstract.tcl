# abstract of the partition from one of its layout stages: its LEF, or the timing view of one corner
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF).full

  # kept M6 bands
  # The abstract blocks M6 only where the partition has tracks, so the top can route on the kept bands. Each
  # blocked strip runs from the lowest to the highest track of one pattern, widened by half a wire.
  set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  set strips {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    set low [expr {max([$die yMin], $origin - $half_width)}]
    set high [expr {min([$die yMax], $origin + ($count - 1) * $step + $half_width)}]
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
      [expr {double($low) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($high) / $dbu}]]
  }
  if {[llength $strips] < 2} {
    error "abstract: [$layer getName] has no kept bands"
  }

  set input [open $::env(ABSTRACT_LEF).full]
  set text [read $input]
  close $input
  set pattern "(\n    LAYER [$layer getName] ;\n)     RECT \[^\n\]*\n"
  if {[regsub $pattern $text "\\1[join $strips \n]\n" text] != 1} {
    error "abstract: no [$layer getName] obstruction in the written LEF"
  }
  set output [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $output $text
  close $output
  puts "abstract: [llength $strips] [$layer getName] strips blocked, the bands between them open"
}

if {[info exists ::env(ABSTRACT_LIB)]} {
  foreach library $::env(ABSTRACT_LIBS) {
    read_liberty $library
  }
  # From the clock-tree stage on, the partition's clocks are propagated, so the view carries their latency.
  set ::clock_tree_built $::env(ABSTRACT_CLOCK_TREE)
  read_sdc $::env(ABSTRACT_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name $::env(ABSTRACT_LIBRARY) $::env(ABSTRACT_LIB)
}
