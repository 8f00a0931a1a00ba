# worst port slacks of one level at one corner, from its hand-off views or from its routed netlist
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)
set reports $::env(CHECK_REPORTS)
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
    fail "$kind $level $corner: no single timing view of $level was read"
  }

  # wrapper with every port of the level tied to a port of the same name
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$kind $level $corner: the LEF has no macro $level"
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
      fail "$kind $level $corner: $name is not constrained by [file tail $::env(CHECK_SDC)]"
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
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  sta::with_output_to_variable report {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "$kind $level $corner: the parasitic annotation report has no count of unannotated drivers"
  }
  if {$unannotated > $::env(CHECK_MAX_UNANNOTATED)} {
    fail "$kind $level $corner: $unannotated drivers carry no parasitics"
  }
}

# worst slacks, ps
set scale [expr {[sta::unit_scale time] / 1e-12}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![llength $inputs] || ![llength $outputs]} {
  fail "$kind $level $corner: no input or output ports"
}
set figures [dict create]
foreach {name delay side ports} [list \
    output_setup max -to $outputs output_hold min -to $outputs \
    input_setup max -from $inputs input_hold min -from $inputs] {
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
  set slacks [lmap path $paths {get_property $path slack}]
  if {![llength $slacks] || "INF" in $slacks} {
    fail "$kind $level $corner: no constrained $name path"
  }
  set worst [expr {[tcl::mathfunc::min {*}$slacks] * $scale}]
  dict set figures $name $worst
  report_checks -path_delay $delay $side $ports -format full_clock_expanded -digits 1 > $reports/${kind}_${corner}_$name.txt
}

set output [open $reports/${kind}_$corner.txt w]
dict for {name slack} $figures {
  puts $output [format "%s %.1f" $name $slack]
  puts [format "%s %s %s %s %.1f ps" $kind $level $corner $name $slack]
}
close $output
