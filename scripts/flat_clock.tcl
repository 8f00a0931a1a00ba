# insertion delay and skew from clk to every register of the block, flat, at the slow corner
# Latency is the late rising arrival at each register's clock pin without on-chip-variation derates. SRAM clock
# pins are listed but not judged, as sign-off leaves macros out of skew.
source [file dirname [info script]]/flat_load.tcl
unset_timing_derate

set registers {}
set macros {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL [get_full_name $pin] has no clock arrival"
    exit 1
  }
  if {[string match fakeregfile* [get_property [get_property $pin instance] ref_name]]} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
if {[llength $registers] < $::env(FLAT_MIN_REGISTERS)} {
  puts "FAIL [llength $registers] register clock pins found, expected at least $::env(FLAT_MIN_REGISTERS)"
  exit 1
}

proc summary {label entries} {
  set entries [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  lassign [lindex $entries 0] earliest earliest_pin
  lassign [lindex $entries end] latest latest_pin
  puts [format "%s registers %d, earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps, spread %.1f ps" $label \
    [llength $entries] $earliest $earliest_pin $latest $latest_pin [expr {$sum / [llength $entries]}] \
    [expr {$latest - $earliest}]]
  list $earliest $latest
}

set spine {}
set inside {}
foreach entry $registers {
  if {[string match u_channel* [lindex $entry 1]]} {
    lappend inside $entry
  } else {
    lappend spine $entry
  }
}
summary spine $spine
summary partitions $inside
lassign [summary block $registers] earliest latest
for {set channel 0} {$channel < 8} {incr channel} {
  puts [format "partition_clock_pin_ps u_channel%d %.1f" $channel [get_property [get_pins u_channel$channel/clk] arrival_max_rise]]
}
foreach entry $macros {
  puts [format "macro_clock_pin_ps %.1f (%s)" {*}$entry]
}

set skew [expr {$latest - $earliest}]
puts [format "insertion_delay_ps %.1f" $latest]
puts [format "skew_ps %.1f" $skew]
set failed 0
if {$latest > $::env(FLAT_MAX_LATENCY)} {
  puts [format "FAIL insertion delay %.1f ps over %s ps" $latest $::env(FLAT_MAX_LATENCY)]
  set failed 1
}
if {$skew > $::env(FLAT_MAX_SKEW)} {
  puts [format "FAIL skew %.1f ps over %s ps" $skew $::env(FLAT_MAX_SKEW)]
  set failed 1
}
puts "flat clock check: [expr {$failed ? {FAILED} : {passed}}]"
exit $failed
