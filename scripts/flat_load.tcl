# the whole block, flat: the top's routed netlist with every partition's own netlist, each with its parasitics
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design msch

set partitions [get_cells u_channel*]
if {[llength $partitions] != 8} {
  puts "FAIL expected eight partitions, found [llength $partitions]"
  exit 1
}
foreach cell $partitions {
  if {[get_property $cell ref_name] ne "msch_channel" || [get_property $cell is_hierarchical] != 1} {
    puts "FAIL [get_full_name $cell] is not linked to the partition's netlist"
    exit 1
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach cell $partitions {
  read_spef -path [get_full_name $cell] $::env(FLAT_PARTITION_SPEF)
}

# every driven net with wire must carry parasitics, or the figures would rest on zero wire
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} counts]} {
  puts "FAIL $counts"
  exit 1
}
lassign $counts listed open unannotated
puts "unannotated_drivers $unannotated ($open more on no net)"
if {$unannotated > $::env(FLAT_MAX_UNANNOTATED)} {
  puts "FAIL $unannotated drivers carry no parasitics"
  exit 1
}
