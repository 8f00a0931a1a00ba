# early and late clock arrival at the reference register of each clock, and the mean arrival at the level's
# registers, on the routed netlist of one level at one corner, with the parasitics and the constraints of one mode
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_LEVEL)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# The constraints picked their reference registers while they were read. The same helper picks them again here,
# from the same arrivals, so the pins are those that the port budgets count from.
set scale [expr {[sta::unit_scale time] / 1e-12}]
set output [open $::env(ARRIVAL_OUTPUT) w]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "FAIL arrivals: $name has no reference register; is the clock tree in the netlist?"
    exit 1
  }
  set pin [lindex $words $index+1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "FAIL arrivals: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set mean [mean_clock_arrival $name]
  set line [format "%s %s %.3f %.3f %.3f" $name [get_full_name $pin] [expr {$early * $scale}] [expr {$late * $scale}] \
    [expr {$mean * $scale}]]
  puts $output $line
  puts "arrivals: $line"
}
close $output
