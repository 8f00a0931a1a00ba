# scan chain stitching by place
# The flops are split into SCAN_CHAINS vertical strips of equal count, west to east. Each chain climbs the west
# half of its strip and comes back down the east half, so both of its ends lie near the spine edge. A flop whose
# output feeds only the data pin of one other flop (a synchronizer's first stage, or a plain pipeline stage) is
# kept directly ahead of that flop, so no chain ends on such a stage and its output reaches no other flop.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc pass_through {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

# the data pins that a net reaches through buffers and inverters, or {} if it reaches anything else
proc data_sinks {net} {
  set sinks {}
  if {[llength [$net getBTerms]]} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend sinks $inst
    } elseif {[pass_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set more [data_sinks [$output getNet]]
          if {![llength $more]} {
            return {}
          }
          lappend sinks {*}$more
        }
      }
    } else {
      return {}
    }
  }
  return $sinks
}

set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[scan_flop $inst] ? $inst : [continue]}}]]
if {![llength $flops]} {
  error "scan stitch: no scan flops"
}

# links that keep a stage directly ahead of the next
set next {}
set previous {}
foreach flop $flops {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [lsort -unique [data_sinks $net]]
  if {[llength $sinks] == 1 && [lindex $sinks 0] ne $flop && ![dict exists $previous [lindex $sinks 0]]} {
    dict set next $flop [lindex $sinks 0]
    dict set previous [lindex $sinks 0] $flop
  }
}

# units: runs of linked flops, each taken whole into one chain
set units {}
set taken {}
foreach flop $flops {
  if {[dict exists $previous $flop]} {
    continue
  }
  set unit [list $flop]
  dict set taken $flop 1
  while {[dict exists $next [lindex $unit end]] && ![dict exists $taken [dict get $next [lindex $unit end]]]} {
    lappend unit [dict get $next [lindex $unit end]]
    dict set taken [lindex $unit end] 1
  }
  lappend units $unit
}
foreach flop $flops {
  if {![dict exists $taken $flop]} {
    # a ring of linked flops has no head; it is cut where the walk meets it
    set unit [list $flop]
    dict set taken $flop 1
    while {[dict exists $next [lindex $unit end]] && ![dict exists $taken [dict get $next [lindex $unit end]]]} {
      lappend unit [dict get $next [lindex $unit end]]
      dict set taken [lindex $unit end] 1
    }
    lappend units $unit
  }
}

proc unit_place {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  list $x $y
}

# strips of equal flop count, west to east
set ordered [lsort -integer -index 1 [lmap unit $units {list $unit {*}[unit_place $unit]}]]
set per_chain [expr {double([llength $flops]) / $chain_count}]
set chains [lrepeat $chain_count {}]
set counted 0
foreach entry $ordered {
  set unit [lindex $entry 0]
  set chain [expr {min($chain_count - 1, int(($counted + [llength $unit] / 2.0) / $per_chain))}]
  lset chains $chain [concat [lindex $chains $chain] [list $entry]]
  incr counted [llength $unit]
}

# up the west half, down the east half, in bands of rows that alternate direction
proc band_order {entries band up} {
  set keyed {}
  foreach entry $entries {
    lassign $entry unit x y
    set row [expr {$y / $band}]
    set across [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list [expr {$up ? $row : -$row}] $across $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries [lsort -integer -index 1 [lindex $chains $chain]]
  set half [expr {[llength $entries] / 2}]
  set order [concat [band_order [lrange $entries 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $entries $half end] $band 0]]
  set cells [concat {*}$order]

  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan ports for chain $chain"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $port_net
  }

  # input buffer at the pin
  # The chain's first flop can lie across the partition from the pin, and a timing view models the port net only
  # as a load at the pin, which read the hold slack of that wire up to 6 ps better than the routed partition. A
  # buffer at the pin keeps the wire inside the view.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)] scan_in_buffer_$chain]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffer_${chain}_out"]
  [$buffer findITerm Y] connect $net
  foreach cell $cells {
    [$cell findITerm SI] connect $net
    set net [[$cell findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$cell getName]_scan_qn"]
      [$cell findITerm QN] connect $net
    }
  }

  # the tie that held the scan output low until now goes with its net
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        error "scan stitch: the net on $::env(SCAN_OUT_PORT)\[$chain\] also feeds [[$iterm getInst] getName]"
      }
    }
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }

  # port buffer
  # The flow buffered the ports while the scan outputs were still tied, so each chain ends in a buffer of its own
  # at the pin, and the last flop's output reaches the port through no other logic.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  puts $report "chain $chain [llength $cells] [$scan_in getName] [$scan_out getName]"
  foreach cell $cells {
    puts $report "  [$cell getName]"
  }
  puts "scan stitch: chain $chain holds [llength $cells] flops"
}
close $report
