# kept M7 tracks
# The chip routes over the block on a quarter of the M7 tracks. The M7 grid is rebuilt without those tracks, as one
# band at the start of every period across the whole die, so no top wire can use them; the power grid keeps its M7
# straps out of the bands too (pdn.tcl).
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
set period $::env(KEPT_BAND_PERIOD)
set kept $::env(KEPT_BAND_TRACKS)
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$layer getDirection] ne "VERTICAL"} {
  error "kept tracks: expected one vertical track pattern on [$layer getName]"
}
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternY $y_origin $y_count $y_step

set removed 0
for {set first 0} {$first < $x_count} {incr first $period} {
  set count [expr {min($period - $kept, $x_count - $first - $kept)}]
  incr removed [expr {min($kept, $x_count - $first)}]
  if {$count > 0} {
    $grid addGridPatternX [expr {$x_origin + ($first + $kept) * $x_step}] $count $x_step
  }
}
puts [format "kept tracks: %d of %d %s tracks kept for the chip, in bands of %d every %d" \
  $removed $x_count [$layer getName] $kept $period]
