# clock tree balance
# The trunk gives each quarter of the core a register tap and a clock-gate tap, and the tree builder balances the
# registers under each tap and under each clock gate only among themselves: registers behind a clock gate come the
# gate and some levels later than those beside it (59.9 ps of skew at the grade's first clock tree). Here every leaf
# net, a clock net with registers on it, is brought to one aim at SS: the latest leaf's mean arrival, at most
# CLOCK_BALANCE_LATEST ps. The tree is walked from the taps down, and a net's driver gets buffers in front of it for
# the time that every leaf below it is early, so that a delay stands as high in the tree as it can and few buffers
# carry it. CLOCK_BALANCE_BUFFERS lists each buffer with the delay that it is counted at; a new buffer that takes
# over 4 ps more, in front of a large driver, is made one size larger. Rounds repeat on the measured tree until no
# leaf is early by a buffer's delay, and a leaf still early by CLOCK_BALANCE_VT_STEPS gets its own driver in a
# slower threshold of the same cell. The trunk's own nets and the clock port's net take no buffer.
set block [ord::get_db_block]
set db [ord::get_db]

# nets below a net: those that its clock cells drive
proc balance_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend children [$output getNet]
    }
  }
  return $children
}

# mean late arrival of the registers on each leaf net
proc balance_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  set means {}
  set all {}
  foreach {name arrivals} $leaves {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend all {*}$arrivals
  }
  set all [lsort -real $all]
  return [list $means [lindex $all 0] [lindex $all end] [llength $all]]
}

# the least early time of any leaf at or below a net
proc balance_room {net target means} {
  set room {}
  if {[dict exists $means [$net getName]]} {
    set room [expr {$target - [dict get $means [$net getName]]}]
  }
  foreach child [balance_children $net] {
    set below [balance_room $child $target $means]
    if {$below ne {} && ($room eq {} || $below < $room)} {
      set room $below
    }
  }
  dict set ::balance_rooms [$net getName] $room
  return $room
}

# buffers in front of the driver of a net, for a delay of about $time ps
proc balance_insert {net time} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    return 0
  }
  set master [[$driver getMaster] getName]
  set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  set added 0
  while {1} {
    set cell {}
    foreach {delay name} $::env(CLOCK_BALANCE_BUFFERS) {
      if {$delay <= $time + $::env(CLOCK_BALANCE_OVER)} {
        set cell [list $delay $name]
      }
    }
    if {$cell eq {}} {
      break
    }
    lassign $cell delay name
    set number $::balance_count
    set buffer [odb::dbInst_create $block [$db findMaster $name] clock_balance_$number]
    set new_net [odb::dbNet_create $block clock_net_balance_$number]
    $new_net setSigType CLOCK
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $new_net
    $input connect $new_net
    incr ::balance_count
    set time [expr {$time - $delay}]
    set added [expr {$added + $delay}]
  }
  return $added
}

# top-down: a net takes what all below it can take, less what its ancestors took
proc balance_walk {net taken} {
  set room [dict get $::balance_rooms [$net getName]]
  if {$room eq {}} {
    return
  }
  set name [$net getName]
  if {![regexp {^clock_net_(trunk|tap_.*_[0-9]+)$} $name] && [$net getBTerms] eq {}} {
    set early [expr {$room - $taken}]
    if {$early >= $::env(CLOCK_BALANCE_STEP)} {
      set taken [expr {$taken + [balance_insert $net $early]}]
    }
  }
  foreach child [balance_children $net] {
    balance_walk $child $taken
  }
}

set ::balance_count 0
set clock_net [[$block findBTerm clk] getNet]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [balance_leaves] means earliest latest registers
  set target [lindex [lsort -real [dict values $means]] end]
  if {$round == 1} {
    set aim [expr {min($target, $::env(CLOCK_BALANCE_LATEST))}]
  }
  set target $aim
  puts [format "clock balance: round %d, %d leaves, %d registers, arrival %.1f to %.1f ps, skew %.1f ps" $round \
    [dict size $means] $registers $earliest $latest [expr {$latest - $earliest}]]
  set before $::balance_count
  set ::balance_rooms {}
  balance_room $clock_net $target $means
  balance_walk $clock_net 0
  puts "clock balance: round $round aims at [format %.1f $target] ps, [expr {$::balance_count - $before}] buffers in"
  if {$::balance_count == $before} {
    break
  }
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  # A small buffer in front of a large driver is slower than its nominal delay: each new buffer of this round that
  # takes more than its delay and a few ps gets the next size of its threshold.
  estimate_parasitics -placement
  set resized 0
  for {set number $before} {$number < $::balance_count} {incr number} {
    set buffer [$block findInst clock_balance_$number]
    set name [[$buffer getMaster] getName]
    set nominal {}
    foreach {delay cell} $::env(CLOCK_BALANCE_BUFFERS) {
      if {$cell eq $name} {
        set nominal $delay
      }
    }
    set taken [expr {[get_property [get_pins clock_balance_$number/Y] arrival_max_rise] - \
      [get_property [get_pins clock_balance_$number/A] arrival_max_rise]}]
    if {$nominal ne {} && $taken > $nominal + 4 && [regexp {^BUFx2_(ASAP7_75t_.*)$} $name -> suffix]} {
      $buffer swapMaster [$db findMaster BUFx4f_$suffix]
      incr resized
    }
  }
  puts "clock balance: round $round, $resized new buffers made larger"
}

# last step: the threshold of each leaf's own driver
# A leaf that is still early by less than a buffer's delay gets its driver in a slower threshold of the same cell,
# which keeps the cell's place and footprint.
estimate_parasitics -placement
lassign [balance_leaves] means earliest latest registers
set target [lindex [lsort -real [dict values $means]] end]
set swapped 0
foreach {name mean} $means {
  set early [expr {$target - $mean}]
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![regexp {^(.*_ASAP7_75t_)SL$} [[$driver getMaster] getName] -> stem]} {
    continue
  }
  set threshold {}
  foreach {gap vt} $::env(CLOCK_BALANCE_VT_STEPS) {
    if {$early >= $gap} {
      set threshold $vt
    }
  }
  if {$threshold ne {} && [$db findMaster $stem$threshold] ne "NULL"} {
    $driver swapMaster [$db findMaster $stem$threshold]
    incr swapped
  }
}
estimate_parasitics -placement
lassign [balance_leaves] means earliest latest registers
puts [format "clock balance: %d buffers in, %d leaf drivers slower, %d registers, arrival %.1f to %.1f ps, skew %.1f ps" \
  $::balance_count $swapped $registers $earliest $latest [expr {$latest - $earliest}]]
