# pin placement
# Each request, command and bank-blocked port stands on the die edge straight across the strip from the partition
# pin that it feeds: north for channels 0 to 3, south for channels 4 to 7, on M5. Clocks, resets, APB and scan
# enter at the west end of the spine on M4: the core clock at the spine's middle, APB and pclk above it, the core
# reset and the scan ports below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set placed {}

proc on_track {value layer axis} {
  set pitch [$layer getPitch]
  if {$axis eq "x"} {
    set offset [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] 0]
  } else {
    set offset [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] 0]
  }
  expr {round(double($value - $offset) / $pitch) * $pitch + $offset}
}

# outer edges
set vertical [$tech findLayer M5]
set outer_pins {req_valid req_ready req_header req_mask cmd_valid cmd_ready cmd_data cmd_mask bank_blocked}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} pin
    if {![[$inst getMaster] isBlock] || $pin ni $outer_pins} {
      continue
    }
    set box [$iterm getBBox]
    set x [on_track [expr {([$box xMin] + [$box xMax]) / 2}] $vertical x]
    set y [expr {[$inst getOrient] eq "R0" ? [$die yMax] : [$die yMin]}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -force_to_die_boundary
    dict set placed [$bterm getName] 1
  }
}

# west end of the spine
set horizontal [$tech findLayer M4]
set spine_bottom [lindex $::partition_rows 1]
set partition_height [[[$block findInst u_channel0] getMaster] getHeight]
set spine_bottom [expr {$spine_bottom + $partition_height}]
set spine_top [lindex $::partition_rows 0]
set middle [expr {($spine_bottom + $spine_top) / 2}]
set margin [expr {round(1.0 * $dbu)}]

proc bus_bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" [$bterm getName] -> -> index]} {
      lappend found [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  if {![llength $found]} {
    error "pin placement: no port matches $pattern"
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc place_column {names low high} {
  upvar block block dbu dbu die die horizontal horizontal placed placed
  set step [expr {double($high - $low) / [llength $names]}]
  if {$step < 2 * [$horizontal getPitch]} {
    error "pin placement: [llength $names] pins do not fit between [expr {$low / $dbu}] and [expr {$high / $dbu}] um"
  }
  set index 0
  foreach name $names {
    set y [on_track [expr {round($high - ($index + 0.5) * $step)}] $horizontal y]
    place_pin -pin_name $name -layer M4 -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]] \
      -force_to_die_boundary
    dict set placed $name 1
    incr index
  }
}

set pitch [$horizontal getPitch]
place_column [bus_bits $block clk] [expr {$middle - $pitch}] [expr {$middle + $pitch}]
set apb {}
foreach pattern {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} {
  lappend apb {*}[bus_bits $block $pattern]
}
place_column $apb [expr {$middle + 2 * $pitch}] [expr {$spine_top - $margin}]
set core {}
foreach pattern {rst_n scan_en scan_in scan_out} {
  lappend core {*}[bus_bits $block $pattern]
}
place_column $core [expr {$spine_bottom + $margin}] [expr {$middle - 2 * $pitch}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "pin placement: port [$bterm getName] belongs to no edge group"
  }
}
puts "pin placement: [dict size $placed] ports placed"
