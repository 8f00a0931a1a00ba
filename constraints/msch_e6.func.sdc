# msch, six-entry derivative, functional mode; times in ps, capacitance in fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan
# Shift is held off in this mode. The layout flow sets SCAN_EN_FREE, so that it also repairs hold on the shift paths.
if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1")} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clock crossings
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or a handshake whose data stands still
# while it is sampled, so each direction is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# Both resets are asynchronous at the ports and enter two-flop synchronizers, so they are bounded, not timed.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB slave, on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# request ports, from the fabric
set_input_delay {*}$core -max 550 [get_ports {req_valid[*] req_header[*] req_mask[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid[*] req_header[*] req_mask[*]}]
set_output_delay {*}$core -max 550 [get_ports {req_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_ready[*]}]

# command ports, to the back end
set_output_delay {*}$core -max 450 [get_ports {cmd_valid[*] cmd_data[*] cmd_mask[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmd_valid[*] cmd_data[*] cmd_mask[*]}]
set_input_delay {*}$core -max 450 [get_ports {cmd_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_ready[*]}]

# bank blocked, from the back end
set_input_delay {*}$core -max 500 [get_ports {bank_blocked[*]}]
set_input_delay {*}$core -min 0 [get_ports {bank_blocked[*]}]

# scan ports; chain 18 runs on pclk, the others on clk
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
# In this mode the scan ports carry no data, and chains 8 to 15 cross the spine from the east columns, so the
# block keeps most of the period and the chip's scan wiring gets 300 ps.
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[18]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[18]}]
