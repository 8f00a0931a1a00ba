# clock trunk
# The clock pin stands at the middle of the south edge. A root buffer beside it drives the trunk, one net that runs
# as an M5 spine north to the middle of the core, an M6 bar a half core wide across it, and an M5 spine at each end
# of the bar, to four tap buffers a quarter of the core's width and height in from its corners. Every tap is
# reached over the same length of wire. Each register and clock gate is moved to the tap of its quarter, and the
# tree builder grows a tree under each clock gate and each tap.
source $::env(FLOW_SCRIPTS)/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]

# SRAM clock pins off the tree
# Left on the clock net, they would get a tree of their own that clocks the SRAMs well before the registers. They
# join the register tree once it stands (clock_tree_done.tcl).
set macro_pins 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr macro_pins
  }
}

# buffers on rows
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

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_on_row $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set left [$core xMin]
set bottom [$core yMin]
set width [expr {[$core xMax] - $left}]
set height [expr {[$core yMax] - $bottom}]
set middle_y [expr {$bottom + $height / 2}]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# trunk
set sinks [$clock_net getITerms]
set trunk_net [new_clock_net clock_net_trunk]
set root [clock_buffer clock_root $trunk_master $pin_x [expr {$bottom + 540}] $clock_net $trunk_net]
foreach iterm $sinks {
  $iterm disconnect
}
set taps {}
set gate_taps {}
foreach side {west east} x_fraction {0.25 0.75} {
  foreach half {south north} y_fraction {0.25 0.75} {
    set x [expr {round($left + $x_fraction * $width)}]
    set y [expr {round($bottom + $y_fraction * $height)}]
    set input $trunk_net
    for {set stage 1} {$stage <= $::env(CLOCK_TAP_STAGES)} {incr stage} {
      set suffix [expr {$stage < $::env(CLOCK_TAP_STAGES) ? "_$stage" : ""}]
      set tap_net [new_clock_net clock_net_tap_${side}_$half$suffix]
      clock_buffer clock_tap_${side}_$half$suffix $tap_master $x [expr {$y + ($stage - 1) * 540}] $input $tap_net
      set input $tap_net
    }
    dict set taps $side $half $tap_net
  }
}

# clock gates at SLVT
# The gated trees start a clock gate's delay later than the register trees, so the gates take the fastest
# threshold of their own size.
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
  }
}

# sinks to the taps of their quarter
# Clock gates hang on a gate tap of their own below each tap, so every gated tree starts as high in the tree as
# the register trees do. The tap's buffers stand two rows apart or more, so no two of them load one stretch of the
# supply rails. The register taps have CLOCK_TAP_STAGES buffers in series where the gate taps have one,
# which stands for the clock gate's own delay.
set middle_x [expr {$left + $width / 2}]
set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set side [expr {$x < $middle_x ? "west" : "east"}]
  set half [expr {$y < $middle_y ? "south" : "north"}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {![dict exists $gate_taps $side $half]} {
      set gate_net [new_clock_net clock_net_gate_${side}_$half]
      set tap_box [[$block findInst clock_tap_${side}_$half] getBBox]
      clock_buffer clock_gate_tap_${side}_$half $tap_master [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}] \
        [expr {[$tap_box yMin] - $::env(CLOCK_TAP_STAGES) * 540 - 270}] $trunk_net $gate_net
      dict set gate_taps $side $half $gate_net
    }
    $iterm connect [dict get $gate_taps $side $half]
    dict incr counts gates_${side}_$half
  } else {
    $iterm connect [dict get $taps $side $half]
    dict incr counts ${side}_$half
  }
}

# trunk wiring rule
# Instances and nets of the trunk have names of their own kinds (clock_tap_*, clock_net_tap_*), because a netlist
# reader may refuse a cell and a wire of one name.
# The trunk keeps twice the spacing on M5 and M6 at the least width. Twice the width is not in the width tables of
# these layers (0.024, then 0.12 um on M5), so the router would draw such wire at the least width anyway.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
foreach net [list $clock_net $trunk_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trees under the clock gates and the taps
# The gated nets come first, so the tap trees are built knowing the delay behind each gate and balance against it.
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
foreach side {west east} {
  foreach half {south north} {
    lappend tree_nets [[dict get $taps $side $half] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew $::env(CLOCK_TREE_MAX_SKEW) -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets]
puts "clock trunk: $macro_pins SRAM clock pins held off, [llength $sinks] sinks on four taps ($counts), $gates clock gates"
