# msch, six-entry derivative, scan shift mode; times in ps, capacitance in fF

# clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan
# Shift mode holds the scan enable high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# No chain mixes clocks, and the functional crossings stay asynchronous in shift, so each direction keeps the
# one-period bound and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# Both resets are asynchronous at the ports and enter two-flop synchronizers, so they are bounded, not timed.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# every other port, half the shift period outside; APB and chain 18 on pclk
set apb_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[18]}
set_input_delay {*}$apb -max 5000 [get_ports $apb_ports]
set_input_delay {*}$apb -min 0 [get_ports $apb_ports]
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr scan_out[18]}
set_output_delay {*}$apb -max 5000 [get_ports $apb_outputs]
set_output_delay {*}$apb -min 0 [get_ports $apb_outputs]
set core_inputs {req_valid[*] req_header[*] req_mask[*] cmd_ready[*] bank_blocked[*]}
set core_outputs {req_ready[*] cmd_valid[*] cmd_data[*] cmd_mask[*]}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
