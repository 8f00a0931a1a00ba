# spare cell clusters
# Clusters stand on a grid over the logic, one in every grid box that holds logic cells, with a second one in the
# boxes where the units that changes are expected in are densest. Gate inputs are tied low through the cluster's
# own TIELO, outputs stay open, and gates and ties are dont_touch once their supply pins are joined, because
# global_connect skips a dont_touch cell. The scan flop is left free, since a dont_touch flop stops the tree
# builder: its data is tied, its enable shares the functional flops' enable, its clock is the root net of the
# nearest functional flop's clock, and the scan stitch that follows chains it like any other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# cluster mixes: kind, master, count
proc spare_mix {variable} {
  set mix {}
  foreach {kind master count} $::env($variable) {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no master $master in $variable"
    }
    lappend mix [list $kind $cell $count]
  }
  return $mix
}
set mixes [dict create SPARE_CLUSTER [spare_mix SPARE_CLUSTER]]

proc spare_physical {master} {
  expr {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}
}

# logic area: the whole core, or the band between the rows of blocks
set core [$block getCoreArea]
set area_low [$core yMin]
set area_high [$core yMax]
if {$::env(SPARE_AREA) eq "spine"} {
  set lower {}
  set upper {}
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] <= $middle} {
        lappend lower [$box yMax]
      } elseif {[$box yMin] >= $middle} {
        lappend upper [$box yMin]
      }
    }
  }
  set area_low [tcl::mathfunc::max {*}$lower]
  set area_high [tcl::mathfunc::min {*}$upper]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set logic {}
foreach inst [$block getInsts] {
  if {[spare_physical [$inst getMaster]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $area_low && $y <= $area_high} {
    lappend logic [list $inst $x $y]
  }
}
if {![llength $logic]} {
  error "spares: no logic cells in the spare area"
}

# a point clear of the blocks, moved to the nearest block edge if it falls on one
proc spare_clear {x y boxes halo} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# grid points: one a grid box that holds cells of the given list
proc spare_grid {cells x0 y0 pitch_x pitch_y} {
  set boxes {}
  foreach cell $cells {
    lassign $cell inst x y
    set column [expr {($x - $x0) / $pitch_x}]
    set row [expr {($y - $y0) / $pitch_y}]
    dict set boxes "$column $row" 1
  }
  set points {}
  foreach key [lsort -dictionary [dict keys $boxes]] {
    lassign $key column row
    lappend points [list [expr {$x0 + $column * $pitch_x + $pitch_x / 2}] [expr {$y0 + $row * $pitch_y + $pitch_y / 2}]]
  }
  return $points
}

set halo [expr {round(2 * $dbu)}]
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {$::env(SPARE_AREA) eq "spine" ? $area_high - $area_low : round($::env(SPARE_PITCH_Y) * $dbu)}]
set points [spare_grid $logic [$core xMin] $area_low $pitch_x $pitch_y]

# every box of the area
# With SPARE_EVERY_BOX set, a box whose middle lies in the area gets a cluster though it holds no logic yet, because
# timing repair after placement may still put port and repair buffers there.
if {[info exists ::env(SPARE_EVERY_BOX)] && $::env(SPARE_EVERY_BOX)} {
  set points {}
  for {set y [expr {$area_low + $pitch_y / 2}]} {$y <= $area_high} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x <= [$core xMax]} {incr x $pitch_x} {
      lappend points [list $x $y]
    }
  }
}

# more clusters in the grid boxes that hold the most registers of the units where changes are expected, around
# the centre of those registers, each of the mix that its unit names
set x0 [$core xMin]
set points [lmap point $points {list {*}$point SPARE_CLUSTER}]
set offsets [list {-1 -1} {1 1} {-1 1} {1 -1}]
set offset_step [expr {round(2.5 * $dbu)}]
foreach {pattern extra variable} $::env(SPARE_DENSE) {
  if {![dict exists $mixes $variable]} {
    dict set mixes $variable [spare_mix $variable]
  }
  set counts {}
  foreach cell $logic {
    lassign $cell inst x y
    if {[string match $pattern [$inst getName]]} {
      set key "[expr {($x - $x0) / $pitch_x}] [expr {($y - $area_low) / $pitch_y}]"
      dict lappend counts $key [list $x $y]
    }
  }
  if {![dict size $counts]} {
    error "spares: no cell matches $pattern"
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 \
    [lmap key [dict keys $counts] {list $key [llength [dict get $counts $key]]}]]]
  for {set added 0} {$added < $extra} {incr added} {
    set members [dict get $counts [lindex $ranked [expr {$added % [llength $ranked]}] 0]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set round [expr {$added / [llength $ranked]}]
    if {$extra > [llength $ranked]} {
      lassign [lindex $offsets [expr {$round % 4}]] dx dy
      set scale [expr {$round / 4 + 1}]
      set x [expr {$x + $dx * $scale * $offset_step}]
      set y [expr {$y + $dy * $scale * $offset_step}]
    }
    lappend points [list $x $y $variable]
  }
  puts "spares: $extra more clusters of $variable where $pattern is densest"
}

# placement regions
# A region keeps other cells out of its box, so a cluster that falls in one joins the region's group.
set region_boxes {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  foreach box [$region getBoundaries] {
    if {$group ne "NULL"} {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
}

proc spare_group {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $group
    }
  }
  return ""
}

# the nets that the flops join
proc spare_root_net {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "spares: no clock port behind net [$net getName]"
}

set flops {}
foreach cell $logic {
  set inst [lindex $cell 0]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $cell
  }
}
set enable_net [[[lindex $flops 0 0] findITerm SE] getNet]

proc spare_clock {flops x y} {
  set best ""
  set best_distance ""
  foreach cell $flops {
    lassign $cell inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  spare_root_net [[$best findITerm CLK] getNet]
}

# clusters
# The cells of a cluster stand in a few short rows around its point, so every kind lies within a micron or two of
# it; detailed placement legalizes them with the rest.
set cluster_width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set spares {}
set gates {}
set created 0
set area 0
set index 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y variable
  lassign [spare_clear $x $y $macro_boxes $halo] x y
  set prefix "spare_${index}"
  set members {}
  foreach entry [dict get $mixes $variable] {
    lassign $entry kind master count
    for {set n 0} {$n < $count} {incr n} {
      lappend members [list ${prefix}_${kind}$n $master $kind]
    }
  }

  set rows {}
  set row {}
  set width 0
  foreach member $members {
    set cell_width [expr {[[lindex $member 1] getWidth] + 2 * $site_width}]
    if {[llength $row] && $width + $cell_width > $cluster_width} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $member
    incr width $cell_width
  }
  lappend rows $row
  set top [expr {$y - [llength $rows] * $row_height / 2}]

  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  set group [spare_group $x $y $region_boxes]
  set clock_net [spare_clock $flops $x $y]
  set row_index 0
  foreach row $rows {
    set width [tcl::mathop::+ {*}[lmap member $row {expr {[[lindex $member 1] getWidth] + 2 * $site_width}}]]
    set cursor [expr {$x - $width / 2}]
    set row_y [expr {$top + $row_index * $row_height}]
    foreach member $row {
      lassign $member name master kind
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$cursor + $site_width}] $row_y
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        $group addInst $inst
      }
      incr cursor [expr {[$master getWidth] + 2 * $site_width}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr created
      if {$master eq $tie_low} {
        [$inst findITerm L] connect $tie_net
      } elseif {[$master isSequential]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      if {[$master isSequential]} {
        lappend spares $inst
      } else {
        lappend gates $inst
      }
    }
    incr row_index
  }
  $tie_net setDoNotTouch 1
  incr index
}

# supplies first, then the marks
global_connect
foreach inst [concat $spares $gates] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      error "spares: $pin of [$inst getName] is not on $pin"
    }
  }
}
foreach inst $gates {
  $inst setDoNotTouch 1
}
puts [format "spares: %d clusters, %d cells, %.2f um2, %d flops" $index $created $area [llength $spares]]
