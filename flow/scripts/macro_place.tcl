# SRAM placement
# Both SRAMs stand flush with the north (outer) edge at the two corners, each turned so that its pin edge (left in
# the LEF) faces the logic in the middle. The lower edge is put on the M4 track pitch so the pins meet M4 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $macros] != 2} {
  error "macro placement: expected two SRAMs, found [llength $macros]"
}

set track_pitch [[[ord::get_db] getTech] findLayer M4]
set track_pitch [expr {[$track_pitch getPitch]}]
foreach inst $macros side {west east} {
  set master [$inst getMaster]
  set top [$core yMax]
  set y [expr {(($top - [$master getHeight]) / $track_pitch) * $track_pitch}]
  if {$side eq "west"} {
    set x [$core xMin]
    set orientation MY
  } else {
    set x [expr {[$core xMax] - [$master getWidth]}]
    set orientation R0
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %s %s at %.3f %.3f %s" [$inst getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}
