# metal-only ECO, connections
# The spare cells chosen by spare_assign.py take the patch. No cell is added, removed, moved or resized: used spares
# leave their tie nets for the patch's nets, and each register that the patch takes over leaves its old net, whose
# gates stay in place on their own nets. The nets whose pin lists change are written out for routing.
foreach name {METAL_START METAL_ASSIGN METAL_ODB METAL_DEF METAL_NETS METAL_MARKS METAL_PIN_ORDER METAL_TOP_LAYER} {
  if {![info exists ::env($name)]} {
    error "metal eco: $name is not set"
  }
}
read_db $::env(METAL_START)
source $::env(METAL_ASSIGN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# marks at the start
set marked_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set marked_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
puts "metal eco: start marks on [llength $marked_cells] cells and [llength $marked_nets] nets"
set out [open $::env(METAL_MARKS) w]
puts $out "# dont_touch marks of $::env(METAL_START), written by flow/msch/metal_eco.tcl"
foreach name $marked_cells {
  puts $out "cell $name"
}
foreach name $marked_nets {
  puts $out "net $name"
}
close $out

# A design read from DEF takes its ports in the DEF's order, by name, and the abstract lists them so. The start
# layout's order is kept for the splice.
set out [open $::env(METAL_PIN_ORDER) w]
foreach bterm [$block getBTerms] {
  puts $out [$bterm getName]
}
close $out

# The layout reads an input port behind its port buffer.
proc net_of {kind name {pin ""}} {
  set block [ord::get_db_block]
  if {$kind eq "new"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "metal eco: port $name is not in the layout"
    }
    set net [$bterm getNet]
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
      error "metal eco: cell $name is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "metal eco: $kind $name $pin has no net in the layout"
  }
  return $net
}

# used spares and their tie nets
set used {}
set tie_nets [dict create]
foreach gate $spare_gates {
  lassign $gate name master_name patch_gate
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    error "metal eco: spare $name of $master_name is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "metal eco: spare $name already drives [$net getName]"
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        error "metal eco: spare $name has an open input [[$iterm getMTerm] getName]"
      }
      dict set tie_nets [$net getName] 1
    }
  }
  $inst setDoNotTouch 0
  lappend used $name
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 0
}

# connections
# pins: what each changed net gains or loses
set gained [dict create]
set lost [dict create]
foreach connection $spare_pins {
  lassign $connection name pin kind source source_pin
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  set net [net_of $kind $source $source_pin]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict lappend lost [$old getName] "$name/$pin"
  }
  $iterm connect $net
  dict lappend gained [$net getName] "$name/$pin"
}
foreach sink $spare_sinks {
  lassign $sink name pin kind source
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  set net [net_of $kind $source]
  $iterm disconnect
  $iterm connect $net
  dict lappend lost [$old getName] "$name/$pin"
  dict lappend gained [$net getName] "$name/$pin"
  puts "metal eco: $name/$pin moved from [$old getName] to [$net getName]"
}

# highest routing level of a net's wires
proc wire_top {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTopLayer]
      } else {
        set via [$via getTopLayer]
      }
      set level [$via getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# Nets that only lose pins, new nets and nets held within the allowed layers are routed again whole. A net that
# gains a pin and has wires above them keeps its wires and gets a branch to the new pin.
set top_level [[$tech findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set whole {}
set branches {}
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
  set net [$block findNet $name]
  set top [wire_top $net]
  if {[dict exists $gained $name] && ![dict exists $lost $name] && $top > $top_level} {
    lappend branches [list $name [dict get $gained $name]]
  } else {
    if {$top > $top_level} {
      error "metal eco: net $name loses pins and has wires up to level $top"
    }
    lappend whole $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# marks back, the used spares' own apart
set restored_cells 0
foreach name $marked_cells {
  if {[lsearch -exact $used $name] < 0} {
    [$block findInst $name] setDoNotTouch 1
    incr restored_cells
  }
}
set restored_nets 0
foreach name $marked_nets {
  [$block findNet $name] setDoNotTouch 1
  incr restored_nets
}

set out [open $::env(METAL_NETS) w]
puts $out "# written by flow/msch/metal_eco.tcl"
puts $out "start marks: [llength $marked_cells] cells, [llength $marked_nets] nets"
puts $out "marks after: $restored_cells cells, $restored_nets nets (the [llength $used] used spares unmarked)"
puts $out "used: $used"
puts $out "tie nets: [lsort [dict keys $tie_nets]]"
foreach name $whole {
  set kind [expr {[string match eco_* $name] ? "new" : ([dict exists $tie_nets $name] ? "tie" : "cut")}]
  if {$kind eq "cut" && [dict exists $gained $name] && ![dict exists $lost $name]} {
    set kind "gains"
  }
  puts $out "whole $kind $name"
}
foreach entry $branches {
  puts $out "branch [lindex $entry 0] [lindex $entry 1]"
}
close $out
puts "metal eco: [llength $used] spares used, [llength $whole] nets routed whole, [llength $branches] branches"

write_db $::env(METAL_ODB)
write_def $::env(METAL_DEF)
