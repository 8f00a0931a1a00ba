# msch_channel, six-entry derivative, scan shift mode; times in ps, capacitance in fF

# core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, half the shift period outside
set data_inputs [get_ports {rst_n req_valid req_header[*] req_mask[*] cmd_ready bank_blocked[*] batch_mark batch_parity batch_rank[*] batch_rank_valid cfg_cap[*] cfg_timing[*] scan_in[*]}]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
