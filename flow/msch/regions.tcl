# placement regions of the spine units
# The registers of each unit, found by their instance names, are held to a box of the spine: the APB slave, the
# configuration crossing and the reset synchronizers at the west end, the batch controller, the middle combine and
# the rank sorter at the middle, and each pair combine under the channel between its two column nodes. The gates
# that feed only one unit's registers join that unit, so an adder is not strung out along the wire that leads to
# it. Each box spans the spine's height and is as wide as its cells need at the region density.
#
# The column nodes have no box. Their registers retime the batch buses of the two partitions above and below, whose
# pins spread along the whole spine edge, and the placer puts each between its two pins; held to a box, the buses
# converged on its edges and overflowed the spine's horizontal tracks there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set density 0.45
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set partition_height [[[$block findInst u_channel0] getMaster] getHeight]
set spine_bottom [expr {[lindex $::partition_rows 1] + $partition_height + $halo}]
set spine_top [expr {[lindex $::partition_rows 0] - $halo}]

proc partition_centre {channel} {
  set box [[[ord::get_db_block] findInst u_channel$channel] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc channel_centre {left} {
  set block [ord::get_db_block]
  expr {([[[$block findInst u_channel$left] getBBox] xMax] + [[[$block findInst u_channel[expr {$left + 1}]] getBBox] xMin]) / 2}
}

# unit: name, instance name patterns, x where its box starts (west) or centres
# A register joins the first unit that names it. The timeout's core shadow goes to the middle, next to the batch
# controller that alone reads it, and its crossing from the transfer copy takes the long wire instead.
set units [list \
  [list middle {u_batch_ctrl.* u_middle_combine.* u_rank_sorter.* u_cfg_crossing.cfg_timeout*} centre [channel_centre 1]] \
  [list west {u_apb_regs.* u_cfg_crossing.* u_core_reset_sync.* u_apb_reset_sync.*} west [$die xMin]] \
  [list pair0 {u_pair_combine0.*} centre [channel_centre 0]] \
  [list pair1 {u_pair_combine1.*} centre [channel_centre 2]]]

# the gates in the fan-in of a set of registers, back to registers, partitions and ports
proc fan_in {registers} {
  set cone {}
  set work $registers
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $cone $source]} {
          continue
        }
        dict set cone $source 1
        lappend work $source
      }
    }
  }
  dict keys $cone
}

set members {}
set owner {}
set taken {}
foreach unit $units {
  lassign $unit name patterns
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {![dict exists $taken $inst] && [string match $pattern [$inst getName]]} {
        lappend registers $inst
        dict set taken $inst 1
        break
      }
    }
  }
  if {![llength $registers]} {
    error "regions: no instance of $name matches $patterns"
  }
  dict set members $name $registers
  foreach gate [fan_in $registers] {
    dict lappend owner $gate $name
  }
}
dict for {gate names} $owner {
  if {[llength $names] == 1} {
    dict lappend members [lindex $names 0] $gate
  }
}

set boxes {}
foreach unit $units {
  lassign $unit name patterns anchor x
  set area 0.0
  foreach inst [dict get $members $name] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {round($area / $density / ($spine_top - $spine_bottom))}]
  if {$anchor eq "west"} {
    set low $x
  } else {
    set low [expr {$x - $width / 2}]
  }
  set high [expr {$low + $width}]
  foreach other $boxes {
    lassign $other other_name other_low other_high
    if {$low < $other_high && $other_low < $high} {
      error "regions: the box of $name overlaps that of $other_name"
    }
  }
  lappend boxes [list $name $low $high]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $spine_bottom $high $spine_top
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d cells in %.1f to %.1f um" $name [llength [dict get $members $name]] \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
