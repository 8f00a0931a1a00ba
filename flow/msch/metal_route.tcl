# metal-only ECO, routing
# The router moves neighbours and clock wires when left alone, so this scratch session holds them: every net that
# keeps its wiring becomes a special net whose shapes are special wires, which the router never changes. Only the
# changed nets are routed, on the allowed layers. A net that keeps its wiring and gains a pin is routed as a branch:
# the new pins form a net of their own whose second pin is one segment of the old wiring, taken out of the held
# shapes. The routed nets' wiring is then spliced into the patched layout.
# The session is built from the patched DEF, so the conversion never touches the layout's own database.
foreach name {METAL_LEFS METAL_DEF METAL_NETS METAL_ROUTED_DEF METAL_BOTTOM_LAYER METAL_TOP_LAYER METAL_THREADS
              METAL_DRC} {
  if {![info exists ::env($name)]} {
    error "metal route: $name is not set"
  }
}
set lefs $::env(METAL_LEFS)
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef -library $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(METAL_THREADS)

# changed nets
set whole {}
set branches [dict create]
set handle [open $::env(METAL_NETS)]
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "whole"} {
    lappend whole [lindex $words 2]
  } elseif {[lindex $words 0] eq "branch"} {
    dict set branches [lindex $words 1] [lrange $words 2 end]
  }
}
close $handle

set top_level [[$tech findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set bottom_level [[$tech findLayer $::env(METAL_BOTTOM_LAYER)] getRoutingLevel]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# held wiring as special wires, less one segment for each branch
proc hold {net skip} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set index 0
    while {[$iterator next $shape]} {
      if {$index == $skip} {
        incr index
        continue
      }
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr index
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# The branch lands on the held segment on an allowed layer nearest to the new pins, of at least two widths.
proc branch_segment {net pins} {
  global block bottom_level top_level
  set points [lmap pin $pins {centre [$block findInst [lindex [split $pin /] 0]]}]
  set best -1
  set best_distance 0
  set best_box {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  set index 0
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      set long [expr {max([$shape getDX], [$shape getDY])}]
      if {$level >= $bottom_level && $level <= $top_level && $long >= 2 * [$layer getWidth]} {
        set distance 0
        foreach point $points {
          lassign $point x y
          set dx [expr {max(0, max([$shape xMin] - $x, $x - [$shape xMax]))}]
          set dy [expr {max(0, max([$shape yMin] - $y, $y - [$shape yMax]))}]
          incr distance [expr {$dx + $dy}]
        }
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    incr index
  }
  if {$best < 0} {
    error "metal route: net [$net getName] has no segment between levels $bottom_level and $top_level"
  }
  return [list $best $best_box]
}

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [lsearch -exact $whole $name] >= 0} {
    continue
  }
  if {[dict exists $branches $name]} {
    set pins [dict get $branches $name]
    lassign [branch_segment $net $pins] index box
    lassign $box layer x1 y1 x2 y2
    set stub [odb::dbNet_create $block "metal_branch_$name"]
    foreach pin $pins {
      lassign [split $pin /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      $iterm disconnect
      $iterm connect $stub
    }
    set bterm [odb::dbBTerm_create $stub "metal_branch_$name"]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    puts "metal route: branch of $name lands on [$layer getName] ($x1 $y1) ($x2 $y2)"
    hold $net $index
  } else {
    hold $net -1
  }
  incr held
}
puts "metal route: $held nets held as special wires, [llength $whole] routed whole, [dict size $branches] branches"

# routing of the changed nets alone
set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
  -output_drc $::env(METAL_DRC) -or_seed 1 -verbose 1
write_def $::env(METAL_ROUTED_DEF)
