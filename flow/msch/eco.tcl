# functional ECO on the routed top
# The patch (eco_cones.py) names the cells to add, their connections and the register pins that move onto them.
# Every start cell keeps its place; only the new cells and hold buffers are placed, and only the touched nets are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PATCH)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# the start layout's dont_touch marks, the spares' among them, which the ECO gives back once its repair is done
set marked_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set marked_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
set touched [dict create]

proc net_of {kind name {pin ""}} {
  set block [ord::get_db_block]
  if {$kind eq "new"} {
    set net [$block findNet $name]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: port $name is not in the layout"
    }
    set net [$bterm getNet]
    # logic reads an input port behind its port buffer
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: cell $name is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: $kind $name $pin has no net in the layout"
  }
  return $net
}

# fillers make way for the new cells
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# new cells and nets
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: master $master_name is not in the libraries"
  }
  odb::dbInst_create $block $master $name
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}
foreach connection $eco_pins {
  lassign $connection name pin kind source source_pin
  set net [net_of $kind $source $source_pin]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# registers onto the new cones
set orphans {}
foreach sink $eco_sinks {
  lassign $sink name pin kind source source_pin
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  set net [net_of $kind $source $source_pin]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
  lappend orphans [$old_net getName]
  puts "eco: $name/$pin moved from [$old_net getName] to [$net getName]"
}

# sweep the cells that now drive nothing
# Nets go by name, since one can be reached twice and destroyed the first time.
set removed {}
while {[llength $orphans]} {
  set name [lindex $orphans end]
  set orphans [lrange $orphans 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    dict set touched $name 1
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    dict unset touched $name
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    dict set touched $name 1
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    dict set touched $name 1
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend orphans [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset touched $name
}
foreach entry $removed {
  puts "eco: removed $entry"
}
global_connect

# placement of the new cells
# Each starts at the mean of the cells and ports it connects to, repeated so that chains of new cells settle,
# and is then legalized with every start cell locked.
proc eco_new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set waiting [eco_new_cells]
set placed [dict create]
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst ne $inst && ([dict exists $start_cells $other_name] || [dict exists $placed $other_name])} {
          set box [$other_inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend next $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: [llength $next] new cells connect to no placed cell or port"
  }
  set waiting $next
}
legalize_new_cells
check_placement

# global route of the touched nets, then hold repair on the new nets alone
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing

set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
legalize_new_cells
foreach inst [eco_new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
unset_dont_use $::env(DONT_USE_CELLS)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set restored_cells 0
foreach name $marked_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    incr restored_cells
  }
}
set restored_nets 0
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr restored_nets
  }
}
global_connect

# detailed route of the touched nets
source $::env(TRUNK_ROUTING_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added [eco_new_cells]
set report [open $::env(ECO_REPORT) w]
puts $report "cells added: [llength $added]"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "cells removed: [llength $removed]"
foreach entry $removed {
  puts $report "  $entry"
}
puts $report "dont_touch as at the start: $restored_cells of [llength $marked_cells] cells, $restored_nets of [llength $marked_nets] nets"
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
