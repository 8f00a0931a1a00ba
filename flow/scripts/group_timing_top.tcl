# top timing after placement and its timing repair, one mode, SS, clocks ideal before the top's tree
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "== mode $::env(TIMING_MODE) odb $::env(TIMING_ODB)"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "setup_failing_ends [sta::endpoint_violation_count max]"

set registers {}
set core_registers {}
foreach cell [all_registers -edge_triggered] {
  if {![string match u_channel? [get_full_name $cell]]} {
    lappend registers $cell
  }
}
foreach cell [all_registers -edge_triggered -clock clk] {
  if {![string match u_channel? [get_full_name $cell]]} {
    lappend core_registers $cell
  }
}
set partitions [get_cells u_channel*]
set partition_clocks [get_pins u_channel*/clk]
set partition_inputs {}
foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend partition_inputs $pin
  }
}
set groups [list \
  spine_reg_to_reg [list -from $core_registers -to $core_registers] \
  partition_to_spine [list -from $partition_clocks -to $registers] \
  partition_to_partition [list -from $partition_clocks -to $partition_inputs] \
  spine_to_partition [list -from $registers -to $partition_inputs] \
  cmd_ready_port [list -from [get_ports {cmd_ready[*]}]] \
  req_and_bank_ports [list -from [get_ports {req_valid[*] req_header[*] req_mask[*] bank_blocked[*]}]] \
  output_ports [list -to [get_ports {req_ready[*] cmd_valid[*] cmd_data[*] cmd_mask[*]}]] \
  apb_ports [list -from [get_ports {apb_*}]] \
  crossings_pclk_to_clk [list -from [get_clocks pclk] -to [get_clocks clk]] \
  crossings_clk_to_pclk [list -from [get_clocks clk] -to [get_clocks pclk]] \
  resets [list -from [get_ports {rst_n presetn}]]]
foreach {label arguments} $groups {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "group %-22s slack_ps %8.1f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts [format "group %-22s no path" $label]
  }
}
foreach {label arguments} $groups {
  puts "== worst path: $label"
  report_checks -path_delay max {*}$arguments -group_path_count 1 -fields {slew cap fanout} -digits 1
}
