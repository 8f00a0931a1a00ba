# insertion delay and skew of the clock tree at the slow corner
# Latency is the late rising arrival at each register's clock pin, without on-chip-variation derates, from the
# clock port of the partition. SRAM clock pins are listed but not judged, as sign-off leaves macros out of skew.
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_LAYER_RC)
  estimate_parasitics -placement
}

set clock [get_clocks $::env(CLOCK_NAME)]
set registers {}
set macros {}
foreach pin [all_registers -clock_pins -rise_clock $clock] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL [get_full_name $pin] has no clock arrival"
    exit 1
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
if {[llength $registers] < $::env(CLOCK_MIN_REGISTERS)} {
  puts "FAIL [llength $registers] register clock pins found, expected at least $::env(CLOCK_MIN_REGISTERS)"
  exit 1
}

set registers [lsort -real -index 0 $registers]
lassign [lindex $registers 0] earliest earliest_pin
lassign [lindex $registers end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
puts [format "registers %d" [llength $registers]]
puts [format "insertion_delay_ps %.1f (%s)" $latest $latest_pin]
puts [format "earliest_arrival_ps %.1f (%s)" $earliest $earliest_pin]
puts [format "mean_arrival_ps %.1f" $mean]
puts [format "skew_ps %.1f" $skew]
foreach entry $macros {
  puts [format "macro_clock_pin_ps %.1f (%s)" {*}$entry]
}

set failed 0
if {$latest > $::env(CLOCK_MAX_LATENCY)} {
  puts [format "FAIL insertion delay %.1f ps over %s ps" $latest $::env(CLOCK_MAX_LATENCY)]
  set failed 1
}
if {$skew > $::env(CLOCK_MAX_SKEW)} {
  puts [format "FAIL skew %.1f ps over %s ps" $skew $::env(CLOCK_MAX_SKEW)]
  set failed 1
}
puts "clock check: [expr {$failed ? {FAILED} : {passed}}]"
exit $failed
