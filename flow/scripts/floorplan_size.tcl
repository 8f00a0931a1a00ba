# core and die
# A fixed core keeps its size whatever synthesis gives, so the partition's outline and the block's abstract stay
# put. Without one, the core holds the netlist's cells and macros at the starting utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)]} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
  set core_height $::env(FLOORPLAN_CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
  set aspect $::env(FLOORPLAN_ASPECT_RATIO)
  set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]
}
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan size: $size um is not a whole number of $step um steps"
  }
}

# The margin holds the pins and the end caps' clearance, a whole number of rows and sites.
set margin_x [expr {$::env(FLOORPLAN_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(FLOORPLAN_MARGIN_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.4f, core %.3f x %.3f um, die %s" \
  $cell_area $macro_area $utilization $core_width $core_height $::env(DIE_AREA)]
