# port slacks of one level in one mode at one corner, from its hand-off views or from its routed netlist
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)
set reports $::env(CHECK_REPORTS)
set session "$kind $level $mode $corner"
file mkdir $reports

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# timing view and abstract, with the hand-off constraints
if {$kind eq "view"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  if {[llength [get_lib_cells -quiet */$level]] != 1} {
    fail "$session: no single timing view of $level was read"
  }

  # wrapper with every port of the level tied to a port of the same name
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$session: the LEF has no macro $level"
  }
  set ports [dict create]
  set bits [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set ports $name [string tolower [$term getIoType]]
    dict lappend bits $name {*}$index
  }
  set declarations {}
  set connections {}
  dict for {name direction} $ports {
    set range ""
    if {[llength [dict get $bits $name]]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $reports/${level}_wrapper.v
  set output [open $wrapper w]
  puts $output "module ${level}_wrapper ([join [dict keys $ports] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $level u_$level (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design ${level}_wrapper
  puts "wrapper: [dict size $ports] ports of $level tied to the wrapper's own"

  set msch_corner $corner
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # every port constrained, but for those the level leaves untimed
  sta::with_output_to_variable report {check_setup -verbose}
  foreach line [split $report \n] {
    if {[regexp {^  (\S+)$} $line -> name] && $name ni $::env(CHECK_UNTIMED)} {
      fail "$session: $name is not constrained by [file tail $::env(CHECK_SDC)]"
    }
  }
} else {
  # routed netlist with its parasitics and the project's constraints
  # The constraints pick their reference register from the clock arrivals when they are read, so the parasitics
  # go in first.
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1

  # output budgets against a reference register
  # The router's timer counts an output delay with a reference pin from the pin's early clock arrival for setup and
  # its late one for hold, with reconvergence credit. Sign-off's timer counts it from the late arrival for maximum
  # delays and the early one for minimum delays, without credit, and the budgets were signed off that way. Each such
  # delay is therefore set here against the clock at the port, less the pin's arrival, as sign-off counts it. Both
  # timers count input delays with a reference pin alike, so those are left as they are.
  rename set_output_delay project_set_output_delay
  proc set_output_delay {args} {
    set index [lsearch -exact $args -reference_pin]
    if {$index < 0} {
      return [uplevel 1 [list project_set_output_delay {*}$args]]
    }
    if {[lsearch -exact $args -clock_fall] >= 0 || ("-max" in $args) == ("-min" in $args)} {
      fail "routed: can't set an output delay against a reference pin with the options $args"
    }
    set pin [lindex $args $index+1]
    set args [lreplace $args $index $index+1]
    set side [expr {"-max" in $args ? "max" : "min"}]
    set index [lsearch -exact $args -$side]
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      fail "routed: no clock arrival at the reference pin [get_full_name $pin]"
    }
    set args [lreplace $args $index+1 $index+1 [expr {[lindex $args $index+1] - $arrival}]]
    incr ::referenced_outputs
    uplevel 1 [list project_set_output_delay {*}$args]
  }
  set ::referenced_outputs 0
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  puts "routed: $::referenced_outputs output delays set against the clock at their reference pin"

  source [file join [file dirname [info script]] annotation.tcl]
  if {[catch {unannotated_drivers} counts]} {
    fail "$session: $counts"
  }
  lassign $counts listed open unannotated
  if {$unannotated > $::env(CHECK_MAX_UNANNOTATED)} {
    fail "$session: $unannotated drivers carry no parasitics"
  }
  puts "routed: $unannotated drivers without parasitics, $open more on no net"
}

# slack of every port, ps
# An input's slack is that of the worst path from it, an output's that of the worst path to it; INF stands for a
# port without a constrained path.
set scale [expr {[sta::unit_scale time] / 1e-12}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![llength $inputs] || ![llength $outputs]} {
  fail "$session: no input or output ports"
}
set output [open $reports/${kind}_${mode}_${corner}_ports.txt w]
foreach port [concat $inputs $outputs] {
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [format %.1f [expr {$slack * $scale}]]
    } else {
      lappend slacks INF
    }
  }
  puts $output "[get_full_name $port] [get_property $port direction] [join $slacks]"
}
close $output

# worst paths, to read beside those of the other session
set figures [dict create]
foreach {name delay side ports} [list \
    output_setup max -to $outputs output_hold min -to $outputs \
    input_setup max -from $inputs input_hold min -from $inputs] {
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
  set slacks [lmap path $paths {get_property $path slack}]
  if {![llength $slacks] || "INF" in $slacks} {
    fail "$session: no constrained $name path"
  }
  dict set figures $name [expr {[tcl::mathfunc::min {*}$slacks] * $scale}]
  report_checks -path_delay $delay $side $ports -format full_clock_expanded -digits 1 \
    > $reports/${kind}_${mode}_${corner}_$name.txt
}
dict for {name slack} $figures {
  puts [format "%s %s %.1f ps" $session $name $slack]
}
