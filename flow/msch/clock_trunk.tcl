# clock trunk of the block
# The core clock enters at the west end of the spine. A root buffer beside the port drives one M6 run east to the
# middle of the spine, where a buffer drives a bar to one buffer in the middle of each half, and each of these a bar
# to one column buffer midway between the column's two partition clock pins. Each column buffer drives M7 drops to
# a pin buffer on the last row below each of the two pins, which reaches its pin over a stub of under a micron.
# The pin buffers keep the drops among the nets that reach no register or block, which the router holds to the
# trunk layers. The trunk is symmetric about the middle, so all eight pins see the same wire and the same cells.
source $::env(FLOW_SCRIPTS)/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]

proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq {}} {
    error "clock trunk: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] origin_x origin_y
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $origin_y
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Trunk cells are fixed where they are put, so legalization moves the spine's cells out of their way and not them.
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_on_row $inst $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# sinks of the clock port
# The port feeds the eight partition clock pins, the spine's clock gates and a few ungated flops, nothing else.
set partition_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[regexp {^(SDF|ICG)} [$master getName]]} {
    lappend spine_sinks $iterm
  } else {
    error "clock trunk: [$inst getName] ([$master getName]) on the clock port is neither register nor clock gate"
  }
}
if {[dict size $partition_pins] != 8} {
  error "clock trunk: expected eight partition clock pins, found [dict size $partition_pins]"
}

# column places from the partition clock pins
set columns {}
set pin_ys {}
for {set column 0} {$column < 4} {incr column} {
  set upper [dict get $partition_pins u_channel$column]
  set lower [dict get $partition_pins u_channel[expr {$column + 4}]]
  lassign [$upper getAvgXY] - upper_x upper_y
  lassign [$lower getAvgXY] - lower_x lower_y
  if {abs($upper_x - $lower_x) > 0} {
    error "clock trunk: the clock pins of column $column are not one above the other"
  }
  lappend columns $upper_x
  lappend pin_ys $upper_y $lower_y
}
set spine_y [expr {([tcl::mathfunc::max {*}$pin_ys] + [tcl::mathfunc::min {*}$pin_ys]) / 2}]
set half_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

# trunk
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set pin_master [$db findMaster $::env(CLOCK_PIN_BUFFER)]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + round(2.0 * $dbu)}]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set trunk_net [new_clock_net clock_net_trunk]
clock_buffer clock_root $trunk_master $root_x $spine_y $clock_net $trunk_net
set bar_net [new_clock_net clock_net_bar]
clock_buffer clock_centre $trunk_master $centre_x $spine_y $trunk_net $bar_net
set trunk_nets [list $clock_net $trunk_net $bar_net]
set column_nets {}
foreach side {west east} x $half_x first {0 2} {
  set half_net [new_clock_net clock_net_half_$side]
  clock_buffer clock_half_$side $trunk_master $x $spine_y $bar_net $half_net
  lappend trunk_nets $half_net
  foreach column [list $first [expr {$first + 1}]] {
    set column_net [new_clock_net clock_net_column$column]
    clock_buffer clock_column$column $trunk_master [lindex $columns $column] $spine_y $half_net $column_net
    foreach channel [list $column [expr {$column + 4}]] {
      set pin [dict get $partition_pins u_channel$channel]
      lassign [$pin getAvgXY] - pin_x pin_y
      set pin_net [new_clock_net clock_net_pin$channel]
      clock_buffer clock_pin$channel $pin_master $pin_x $pin_y $column_net $pin_net
      $pin connect $pin_net
    }
    lappend trunk_nets $column_net
    lappend column_nets $column_net
  }
}

# spine taps
# Each half buffer also drives a tap buffer, placed just above each column buffer, for the clock gates of that
# quarter of the spine, and a register tap behind it for the quarter's ungated registers, which would else be
# clocked a gate and a tree level ahead of the rest. The taps leave the trunk one level above the partition pins,
# because the spine's trees and clock gates are deeper than the wire to a pin; delay buffers are then put in ahead
# of the taps, the gates and the register taps until the registers behind each meet the partitions' mean clock
# arrival (clock_tree_done.tcl).
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set bounds [list [lindex $half_x 0] $centre_x [lindex $half_x 1]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sinks_of {}
foreach iterm $spine_sinks {
  lassign [[$iterm getInst] getLocation] x
  set column 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend sinks_of $column $kind $iterm
}
set tap_nets {}
set counts {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set tap_net [new_clock_net clock_net_spine$column]
  set half_net [$block findNet clock_net_half_[expr {$column < 2 ? "west" : "east"}]]
  clock_buffer clock_spine_tap$column $tap_master $x [expr {$spine_y + 2 * $row_height}] $half_net $tap_net
  lappend tap_nets $tap_net
  set sinks [expr {[dict exists $sinks_of $column] ? [dict get $sinks_of $column] : {}}]
  foreach {kind iterm} $sinks {
    if {$kind eq "gates"} {
      $iterm connect $tap_net
      dict incr counts gates$column
    }
  }
  if {"registers" in [dict keys $sinks]} {
    set register_net [new_clock_net clock_net_spine_registers$column]
    clock_buffer clock_spine_registers$column $tap_master $x [expr {$spine_y - 2 * $row_height}] $tap_net $register_net
    lappend tap_nets $register_net
    foreach {kind iterm} $sinks {
      if {$kind eq "registers"} {
        $iterm connect $register_net
        dict incr counts registers$column
      }
    }
  }
}

# trunk wiring rule
# The trunk keeps twice the spacing on M6 and M7 at the least width. Twice the least width is not in these layers'
# width tables (0.032, then 0.16 um), and the next width broke M7's rectangles-only rule where the drops turned into
# their vias and sent M6 runs down to M4 for a micron where it did not fit.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# trees under the clock gates, the spine taps and the APB clock
# Gated nets come first, so the tap trees are built knowing the delay behind each gate.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set gates [llength $tree_nets]
lappend tree_nets {*}[lmap net $tap_nets {$net getName}] [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew $::env(CLOCK_TREE_MAX_SKEW) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) -sink_clustering_enable -repair_clock_nets]
puts [format "clock trunk: centre at %.2f um, halves at %.2f and %.2f um, columns at %s um, spine at %.2f um" \
  [expr {double($centre_x) / $dbu}] [expr {double([lindex $half_x 0]) / $dbu}] \
  [expr {double([lindex $half_x 1]) / $dbu}] [lmap x $columns {format %.2f [expr {double($x) / $dbu}]}] \
  [expr {double($spine_y) / $dbu}]]
puts "clock trunk: [llength $spine_sinks] spine sinks on the taps ($counts), $gates clock gates"
