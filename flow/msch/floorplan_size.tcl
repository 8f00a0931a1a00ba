# die size from the partition abstract
# Two rows of four partitions, with the spine between the rows, a strip for the port buffers along the north and
# south edges, channels between the columns and a margin at each end. Heights are whole rows; the width is a
# whole number of sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
if {[llength $masters] != 1} {
  error "floorplan size: expected one partition master, found [llength $masters]"
}
set partition [[ord::get_db] findMaster [lindex $masters 0]]
set partition_width [$partition getWidth]
set partition_height [$partition getHeight]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
if {$partition_height % $row_height} {
  error "floorplan size: the partition is not a whole number of rows high"
}

proc rows {microns} {
  upvar dbu dbu row_height row_height
  expr {round(double($microns) * $dbu / $row_height) * $row_height}
}

# Partition origins fall on a common grid of the site and the M5 pitch, so pins stay on their tracks.
set pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
set grid $site_width
while {$grid % $pitch} {
  incr grid $site_width
}
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
set end [expr {round(double($::env(TOP_END_MARGIN)) * $dbu / $grid) * $grid}]
set last_column [expr {$end + round(3 * ($partition_width + $channel) / double($grid)) * $grid}]
set die_width [expr {$last_column + $partition_width + $end}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]

set strip [rows $::env(TOP_EDGE_STRIP)]
set spine [rows $::env(TOP_SPINE)]
set die_height [expr {2 * $strip + 2 * $partition_height + $spine}]

# partition origins, read by the partition placement after the floorplan is made
set ::partition_columns [lmap column {0 1 2 3} {
  expr {$end + round($column * ($partition_width + $channel) / double($grid)) * $grid}
}]
set ::partition_rows [list [expr {$strip + $partition_height + $spine}] $strip]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "floorplan size: partition %.3f x %.3f um, strip %.3f, spine %.3f, die %s" \
  [expr {double($partition_width) / $dbu}] [expr {double($partition_height) / $dbu}] \
  [expr {double($strip) / $dbu}] [expr {double($spine) / $dbu}] $::env(DIE_AREA)]
