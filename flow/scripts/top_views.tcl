# hand-off views: the routed top's abstract LEF, or the timing view of either level at one corner
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  upvar #0 dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).full
  set input [open $::env(VIEW_LEF).full]
  set text [read $input]
  close $input
  file delete $::env(VIEW_LEF).full

  # open kept bands
  # The top's M7 grid has one pattern for each gap between kept bands. The blocked M7 is cut into one vertical
  # strip over each pattern, widened by half a wire, so the chip routes over the block on the bands between them.
  set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
  set name [$layer getName]
  set half_width [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set strips {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
    lassign [$grid getGridPatternX $pattern] origin count step
    set low [expr {max([$die xMin], $origin - $half_width)}]
    set high [expr {min([$die xMax], $origin + ($count - 1) * $step + $half_width)}]
    lappend strips [list $low $high]
  }
  set rectangles [lmap strip $strips {
    format "     RECT  %s %s %s %s ;" [microns [lindex $strip 0]] [microns [$die yMin]] \
      [microns [lindex $strip 1]] [microns [$die yMax]]
  }]
  set pattern "(\n    LAYER $name ;\n)     RECT \[^\n\]*\n"
  if {[llength $strips] < 2 || [regsub $pattern $text "\\1[join $rectangles \n]\n" text] != 1} {
    error "top views: no single $name obstruction to cut into [llength $strips] strips"
  }

  # supply pins
  # The supply pins are the whole M8 and M9 straps of the mesh, where the chip connects, in place of the pin
  # shapes that the abstract writer gives.
  set supply_layers $::env(VIEW_SUPPLY_LAYERS)
  foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n.*?\n  END $net\n" $text pin]} {
      error "top views: the abstract has no $net pin"
    }
    set ports ""
    foreach layer_name $supply_layers {
      set shapes ""
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
            append shapes [format "        RECT  %s %s %s %s ;\n" [microns [$box xMin]] [microns [$box yMin]] \
              [microns [$box xMax]] [microns [$box yMax]]]
          }
        }
      }
      if {$shapes ne ""} {
        append ports "      LAYER $layer_name ;\n$shapes"
      }
    }
    regsub {\n    PORT\n.*\n    END\n} $pin "\n    PORT\n$ports    END\n" replaced
    set text [string map [list $pin $replaced] $text]
  }

  set output [open $::env(VIEW_LEF) w]
  puts -nonewline $output $text
  close $output
  puts "top views: [llength $strips] $name strips blocked, the kept bands between them open"

  # check the written abstract
  set edge_counts [dict create north 0 south 0 west 0]
  set failures {}
  set xmax [microns [$die xMax]]
  set ymax [microns [$die yMax]]
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set use SIGNAL
      set pin_layers {}
      set shapes {}
      continue
    }
    if {$pin eq ""} {
      continue
    }
    regexp {^    USE (\S+) ;} $line -> use
    if {[regexp {^      LAYER (\S+) ;} $line -> layer_name]} {
      lappend pin_layers $layer_name
    }
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $x1 $y1 $x2 $y2]
    }
    if {$line ne "  END $pin"} {
      continue
    }
    if {$use in {POWER GROUND}} {
      if {[lsort -unique $pin_layers] ne [lsort $supply_layers]} {
        lappend failures "$pin has shapes on [lsort -unique $pin_layers], expected $supply_layers"
      }
      set pin ""
      continue
    }
    if {![llength $shapes]} {
      lappend failures "$pin has no shape"
    }
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x1 == 0} {
        dict incr edge_counts west
      } elseif {$y2 == $ymax} {
        dict incr edge_counts north
      } elseif {$y1 == 0} {
        dict incr edge_counts south
      } else {
        lappend failures "$pin at ($x1 $y1) ($x2 $y2) is on no north, south or west edge"
      }
    }
    set pin ""
  }
  dict for {edge count} $edge_counts {
    puts "top views: $count pin shapes on the $edge edge"
    if {$count == 0} {
      lappend failures "no pin on the $edge edge"
    }
  }
  if {![regexp "\n    LAYER $name ;\n((?:     RECT \[^\n\]*\n)+)" $text -> blocked]} {
    lappend failures "no $name obstruction"
  } else {
    set edges [list [microns [$die xMin]]]
    foreach {all x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $blocked] {
      lappend edges $x1 $x2
    }
    lappend edges $xmax
    set open 0
    foreach {left right} $edges {
      if {$right > $left} {
        incr open
      }
    }
    puts "top views: [expr {[llength $edges] / 2 - 1}] $name strips, $open open bands"
    if {$open < [llength $strips] - 1} {
      lappend failures "only $open open $name bands between [llength $strips] strips"
    }
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL top views: $failure"
    }
    file rename -force $::env(VIEW_LEF) $::env(VIEW_LEF).bad
    exit 1
  }
}

if {[info exists ::env(VIEW_LIB)]} {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  set msch_corner $::env(VIEW_CORNER)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)

  # The model carries the level's own clock latency, from its pins on, and no source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
}
