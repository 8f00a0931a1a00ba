# kept M6 tracks
# The top routes over the partition on a fifth of the M6 tracks. The M6 grid is rebuilt without those tracks, as
# one band at the start of every period, so no partition wire can use them; the power grid keeps its M6 straps
# out of the bands too (pdn.tcl).
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
set period $::env(KEPT_BAND_PERIOD)
set kept $::env(KEPT_BAND_TRACKS)
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
  error "kept tracks: expected one horizontal track pattern on [$layer getName]"
}
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX $x_origin $x_count $x_step

set removed 0
for {set first 0} {$first < $y_count} {incr first $period} {
  set count [expr {min($period - $kept, $y_count - $first - $kept)}]
  incr removed [expr {min($kept, $y_count - $first)}]
  if {$count > 0} {
    $grid addGridPatternY [expr {$y_origin + ($first + $kept) * $y_step}] $count $y_step
  }
}
puts [format "kept tracks: %d of %d %s tracks kept for the top, in bands of %d every %d" \
  $removed $y_count [$layer getName] $kept $period]
