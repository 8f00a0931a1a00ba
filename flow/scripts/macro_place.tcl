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

# pin column of the east SRAM
# Its pins are 24 nm long on the west edge, and its M4 supply rails start 24 nm behind them. Where no M3 track
# crosses the pins, the router reaches them from the next track inside the SRAM and shorts its rails, so the SRAM
# moves west by the least distance that puts an M3 track SRAM_PIN_TRACK_OFFSET behind the pins' outer end.
set m3_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin - m3_step
set pin_track [expr {round($::env(SRAM_PIN_TRACK_OFFSET) * $dbu)}]
foreach inst $macros side {west east} {
  set master [$inst getMaster]
  set top [$core yMax]
  set y [expr {(($top - [$master getHeight]) / $track_pitch) * $track_pitch}]
  if {$side eq "west"} {
    set x [$core xMin]
    set orientation MY
  } else {
    set x [expr {[$core xMax] - [$master getWidth]}]
    set x [expr {$x - (($x + $pin_track - $m3_origin) % $m3_step + $m3_step) % $m3_step}]
    set orientation R0
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %s %s at %.3f %.3f %s" [$inst getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}
