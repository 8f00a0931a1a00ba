# scan chain stitching by place
# The top's own flops form chains 16 and 17 on clk and chain 18 on pclk, so no chain mixes clocks. The clk flops are
# split at the spine's middle row into a northern and a southern chain. Each chain runs east along the lower half of
# its flops and comes back west along the upper half, so both ends lie at the scan ports on the west edge. A flop
# whose output feeds only the data pin of one other flop (a synchronizer's first stage, or a plain pipeline stage)
# is kept directly ahead of that flop, so no chain ends on such a stage.
set block [ord::get_db_block]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the clock port that a flop's clock pin reaches through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          return [clock_port $input]
        }
      }
    }
  }
  return ""
}

proc single_data_sink {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set sink [lindex $sinks 0]
  set inst [$sink getInst]
  if {[scan_flop $inst] && [[$sink getMTerm] getName] eq "D"} {
    return $inst
  }
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        return [single_data_sink [$output getNet]]
      }
    }
  }
  return ""
}

# flops by clock
set flops {clk {} pclk {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![scan_flop $inst]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  dict lappend flops $port $inst
}

# units: runs of linked flops, each taken whole into one chain and named by its first flop
proc units_of {members} {
  set next {}
  set previous {}
  set inside {}
  foreach flop $members {
    dict set inside $flop 1
  }
  foreach flop $members {
    set sink [single_data_sink [[$flop findITerm QN] getNet]]
    if {$sink ne "" && $sink ne $flop && [dict exists $inside $sink] && ![dict exists $previous $sink]} {
      dict set next $flop $sink
      dict set previous $sink $flop
    }
  }
  set units {}
  set taken {}
  foreach flop [concat [lmap flop $members {expr {[dict exists $previous $flop] ? [continue] : $flop}}] $members] {
    if {[dict exists $taken $flop]} {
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
  return $units
}

# out east along the lower half, back west along the upper half
proc chain_order {units} {
  set keyed [lmap unit $units {concat [list $unit] [[lindex $unit 0] getLocation]}]
  set keyed [lsort -integer -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
  concat {*}[lmap entry [concat $out $back] {lindex $entry 0}]
}

proc stitch {block chain cells} {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan ports for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $net
  }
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
  $scan_out connect $net
  puts "scan stitch: chain $chain holds [llength $cells] flops"
}

# chains 16 and 17, split at the middle row of the clk flops
set core_units [lsort -integer -index 1 [lmap unit [units_of [dict get $flops clk]] {
  list $unit [lindex [[lindex $unit 0] getLocation] 1]
}]]
set count [llength [dict get $flops clk]]
set southern {}
set northern {}
set counted 0
foreach entry $core_units {
  set unit [lindex $entry 0]
  if {$counted + [llength $unit] / 2.0 < $count / 2.0} {
    lappend southern $unit
  } else {
    lappend northern $unit
  }
  incr counted [llength $unit]
}
set chains [dict create 16 [chain_order $northern] 17 [chain_order $southern] \
  18 [chain_order [units_of [dict get $flops pclk]]]]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain cells} $chains {
  stitch $block $chain $cells
  puts $report "chain $chain [llength $cells] $::env(SCAN_IN_PORT)\[$chain\] $::env(SCAN_OUT_PORT)\[$chain\]"
  foreach cell $cells {
    puts $report "  [$cell getName]"
  }
}
close $report
