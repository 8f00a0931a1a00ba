# pin placement
# The north edge is the partition's outer edge: request, command and bank-blocked pins in port order, west to east,
# between the two SRAMs. The south edge faces the spine: the clock at its middle, the batch reports west of it,
# and the batch inputs, configuration, reset and scan east of it. Pins stand on M5 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer M5]
set pitch [$layer getPitch]
set offset [$layer getOffset]
set channel_gap 2.0

proc pin_bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" $name -> -> index]} {
      lappend found [list [expr {$index eq "" ? -1 : $index}] $name]
    }
  }
  if {![llength $found]} {
    error "pin placement: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_row {names left right y} {
  upvar pitch pitch offset offset dbu dbu placed placed
  set count [llength $names]
  set step [expr {double($right - $left) / $count}]
  if {$step < 2 * $pitch} {
    error "pin placement: [llength $names] pins do not fit between [expr {$left / $dbu}] and [expr {$right / $dbu}] um"
  }
  set index 0
  foreach name $names {
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -force_to_die_boundary
    incr index
    dict set placed $name 1
  }
}

set placed {}
set west_macro_edge [$core xMin]
set east_macro_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west_macro_edge [$box xMax]
    } else {
      set east_macro_edge [$box xMin]
    }
  }
}

# outer edge
set outer {}
foreach pattern {req_valid req_ready req_header req_mask cmd_valid cmd_ready cmd_data cmd_mask bank_blocked} {
  lappend outer {*}[pin_bits $block $pattern]
}
set gap [expr {round($channel_gap * $dbu)}]
place_row $outer [expr {$west_macro_edge + $gap}] [expr {$east_macro_edge - $gap}] [$die yMax]

# spine edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
place_row [pin_bits $block clk] [expr {$middle - $pitch}] [expr {$middle + $pitch}] [$die yMin]
set reports {}
foreach pattern {batch_load_max batch_load_total batch_load_valid batch_drained batch_drained_parity} {
  lappend reports {*}[pin_bits $block $pattern]
}
place_row $reports [expr {[$core xMin] + $gap}] [expr {$middle - $gap}] [$die yMin]
set inputs {}
foreach pattern {batch_mark batch_parity batch_rank batch_rank_valid cfg_cap cfg_timing rst_n scan_en scan_in scan_out} {
  lappend inputs {*}[pin_bits $block $pattern]
}
place_row $inputs [expr {$middle + $gap}] [expr {[$core xMax] - $gap}] [$die yMin]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "pin placement: port [$bterm getName] belongs to no edge group"
  }
}
