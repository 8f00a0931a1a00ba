# gatesyn script for one level of the design; the make include passes every setting through the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "synthesis setting $name is not set"
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 1]

# libraries
# The first library sets the units (ps, fF), so the macros' Liberty, in ns and pF, comes last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
if {[setting SYNTH_MACRO_LIBS none] ne "none"} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_CELL_LEFS]

# constant outputs
# Each tied output gets a tie cell of its own, so the scan stitching can take over a scan output alone.
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# registers
# Every RTL register keeps its own cell and polarity, so the layout pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top [setting SYNTH_TOP]]
foreach parameter [setting SYNTH_PARAMETERS none] {
  if {$parameter ne "none"} {
    lappend rtl_options -parameter $parameter
  }
}
foreach define [setting SYNTH_DEFINES none] {
  if {$define ne "none"} {
    lappend rtl_options -define $define
  }
}
foreach directory [setting SYNTH_INCLUDE_DIRS none] {
  if {$directory ne "none"} {
    lappend rtl_options -include $directory
  }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]
link_design

# instantiated clock gates
# A gate whose enable the source ties high would otherwise be swept away.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES]

set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt
write_netlist [setting SYNTH_NETLIST]
