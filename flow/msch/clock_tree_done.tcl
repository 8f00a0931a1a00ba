# spine registers balanced to the partitions
# The target is the mean clock arrival at the partitions' registers: the arrival at each partition clock pin plus
# the partition's own latency, the mean of the min and max clock tree paths of its slow view at the pin's slew.
# Delay buffers go in at the spine taps, the clock gates and the register taps until the registers behind each are
# within half a buffer of the target. Arrivals are estimates on the placement, taken without derates.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
unset_timing_derate
set_propagated_clock [all_clocks]

# clock tree path tables of the partition view
set input [open $::env(CLOCK_VIEW_LIB)]
set view [read $input]
close $input
set view_paths {}
set path_pattern {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
set template_pattern {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)}
foreach kind {min max} {
  if {![regexp [format $path_pattern $kind] $view -> template values]} {
    error "clock balance: no ${kind}_clock_tree_path in $::env(CLOCK_VIEW_LIB)"
  }
  if {![regexp [format $template_pattern $template] $view -> index]} {
    error "clock balance: no template $template in $::env(CLOCK_VIEW_LIB)"
  }
  dict set view_paths $kind [list [split $index ,] [split $values ,]]
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc partition_target {} {
  upvar view_paths view_paths
  set sum 0.0
  for {set channel 0} {$channel < 8} {incr channel} {
    set pin [get_pins u_channel$channel/clk]
    set slew [get_property $pin slew_max_rise]
    set latency [expr {([table_value [dict get $view_paths min] $slew] + [table_value [dict get $view_paths max] $slew]) / 2}]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $latency}]
  }
  expr {$sum / 8}
}

# register clock pins behind a net, through buffers and clock gates
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend pins {*}[register_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# balancing units
# A unit is a pin at which delay buffers go in, and the registers that it times: each spine tap, timed by its
# latest group so that no group behind it ends up late, then each clock gate and register tap behind the taps,
# timed by their own registers.
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set stage_delay $::env(CLOCK_DELAY_STAGE)

proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_spine_registers* [$inst getName]]} {
      lappend gates $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend gates {*}[clock_gates [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

set taps {}
set groups {}
for {set column 0} {$column < 4} {incr column} {
  set tap [$block findInst clock_spine_tap$column]
  set members {}
  foreach gate [clock_gates [[$tap findITerm Y] getNet]] {
    set output [expr {[string match ICG* [[$gate getMaster] getName]] ? "GCLK" : "Y"}]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    set pins [register_pins [[$gate findITerm $output] getNet]]
    if {[llength $pins]} {
      dict set groups [$gate getName] [list $input $pins]
      lappend members [$gate getName]
    }
  }
  if {![llength $members]} {
    error "clock balance: no register behind spine tap $column"
  }
  dict set taps clock_spine_tap$column [list A $members]
}

proc unit_arrival {name} {
  upvar taps taps groups groups
  if {[dict exists $taps $name]} {
    lassign [dict get $taps $name] - members
    return [tcl::mathfunc::max {*}[lmap member $members {mean_arrival [lindex [dict get $groups $member] 1]}]]
  }
  mean_arrival [lindex [dict get $groups $name] 1]
}

# A stage goes in at a tap's output, so the trunk net keeps driving the fixed tap, and ahead of the clock pin of a
# gate or register tap.
proc add_stage {name pin number} {
  upvar block block delay_master delay_master
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [odb::dbNet_create $block clock_net_spine_delay$number]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master clock_spine_delay$number]
  lassign [$inst getLocation] x y
  $buffer setOrient [$inst getOrient]
  $buffer setLocation [expr {$x - [$delay_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set old [$iterm getNet]
  $iterm disconnect
  if {$pin eq "Y"} {
    $iterm connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $old
  } else {
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
}

proc remove_stage {name pin} {
  upvar block block
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[string match clock_spine_delay* [[$other getInst] getName]]} {
      set buffer [$other getInst]
    }
  }
  set far [[$buffer findITerm [expr {$pin eq "Y" ? "Y" : "A"}]] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $far
}

# One stage is added or taken out per unit and round, so each step is judged on the tree as it then stands. A unit
# that would go back to a stage count already tried settles on the count that came nearest the target.
proc balance {units label} {
  upvar block block delay_master delay_master stage_delay stage_delay taps taps groups groups view_paths view_paths \
    number number
  set stages {}
  set tried {}
  set settled {}
  foreach {name pin} $units {
    dict set stages $name 0
  }
  estimate_parasitics -placement
  set target [partition_target]
  for {set round 0} {$round < 12} {incr round} {
    set changed 0
    foreach {name pin} $units {
      if {[dict exists $settled $name]} {
        continue
      }
      set arrival [unit_arrival $name]
      set count [dict get $stages $name]
      dict set tried $name $count [expr {abs($arrival - $target)}]
      set want $count
      if {$arrival < $target - $stage_delay / 2.0} {
        set want [expr {$count + 1}]
      } elseif {$arrival > $target + $stage_delay / 2.0 && $count > 0} {
        set want [expr {$count - 1}]
      }
      if {$want != $count && [dict exists $tried $name $want]} {
        set want [lindex [lsort -real -stride 2 -index 1 [dict get $tried $name]] 0]
        dict set settled $name 1
      } elseif {$want == $count} {
        dict set settled $name 1
      }
      for {} {$count < $want} {incr count} {
        add_stage $name $pin $number
        incr number
        set changed 1
      }
      for {} {$count > $want} {incr count -1} {
        remove_stage $name $pin
        set changed 1
      }
      dict set stages $name $count
    }
    if {!$changed} {
      break
    }
    source $::env(FLOW_SCRIPTS)/padding.tcl
    detailed_placement
    estimate_parasitics -placement
    set target [partition_target]
  }
  foreach {name pin} $units {
    puts [format "clock balance: %s %s at %.1f ps, target %.1f ps, %d stages" $label $name [unit_arrival $name] \
      $target [dict get $stages $name]]
  }
}

set number 0
balance [concat {*}[lmap name [dict keys $taps] {list $name Y}]] tap
set units {}
dict for {name group} $groups {
  lappend units $name [lindex $group 0]
}
balance $units group
set added 0
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
  if {[string match clock_spine_delay* [$inst getName]]} {
    incr added
  }
}
puts "clock balance: $added delay buffers"
for {set channel 0} {$channel < 8} {incr channel} {
  puts [format "clock balance: u_channel%d clock pin at %.1f ps" $channel \
    [get_property [get_pins u_channel$channel/clk] arrival_max_rise]]
}

proc place_on_row {inst x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set distance [expr {abs([$box yMin] - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] origin_x origin_y
  set site_width [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}] $origin_y
  $inst setPlacementStatus PLACED
}

# scan output delay
# The top's own chains end on spine flops, and flat timing of the block, whose mean clock arrival takes in the
# partitions' registers, clocked those flops about 40 ps ahead of that mean at FF, so scan_out[16] and [17] missed
# hold there while the top's own view, with the spine's mean alone, met it. Each of these outputs gets a short chain
# of buffers beside its port.
set port_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
foreach chain $::env(SCAN_OUTPUT_DELAY_CHAINS) {
  set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  for {set stage 0} {$stage < $::env(SCAN_OUTPUT_DELAY_STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block $port_master scan_out_delay${chain}_$stage]
    set output [odb::dbNet_create $block scan_out_net${chain}_$stage]
    place_on_row $buffer [expr {[$box xMax] + round(3.0 * $dbu)}] [$box yMin]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $port disconnect
  $port connect $net
}

# timing repair against the built tree
# The port delays count from the mean clock arrival at the registers, which the SDC reads only once the tree
# stands, so it is read again here before setup and hold are repaired at both corners.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
check_placement -verbose
