# tree balance, against the constraints read once the tree stands
set ::clock_tree_built 1
source $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the leaf buffer nearest to
# them, so the SRAM is clocked with the registers around it and no leaf net carries the long wire to the macro.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set leaves {}
foreach tap {clock_net_tap_west_south clock_net_tap_west_north clock_net_tap_east_south clock_net_tap_east_north} {
  lappend leaves {*}[clock_leaves [$block findNet $tap]]
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap iterm [$inst getITerms] {expr {
    [[$iterm getMTerm] getName] in {rclk wclk} && [$iterm getNet] eq "NULL" ? $iterm : [continue]}}]
  if {![llength $pins]} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
  set best {}
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance [[[$driver getInst] findITerm A] getNet]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "clock tree: no leaf buffer found for [$inst getName]"
  }
  set name [string map {. _} [lindex [split [$inst getName] .] 0]]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_SRAM_BUFFER)] clock_sram_$name]
  # The buffer stands 6 um in from the pin edge, past the SRAM's halo, where rows still end and the supply rails
  # are fed from one side only.
  set x [expr {$pin_x + ($pin_x < $middle_x ? 6000 : -6000 - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  set leaf [odb::dbNet_create $block clock_leaf_sram_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm $pins {
    $iterm connect $leaf
  }
  puts [format "clock tree: %s clocked by %s from %s, whose nearest leaf buffer stands %.1f um off" [$inst getName] \
    [$buffer getName] [[lindex $best 1] getName] [expr {[lindex $best 0] / 1000.0}]]
}

# timing repair against the built tree
# The port delays count from the mean clock arrival at the registers, which the SDC reads only once the tree
# stands, so it is read again here before setup and hold are repaired at both corners.
set ::clock_tree_built 1
source $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
check_placement -verbose
