# msch_channel, six-entry derivative, functional mode; times in ps, capacitance in fF

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request port, from the fabric through the top's port buffer
set_input_delay {*}$outside -max 590 [get_ports {req_valid req_header[*] req_mask[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_header[*] req_mask[*]}]
set_output_delay {*}$outside -max 615 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# command port, to the back end through the top's port buffer
set_output_delay {*}$outside -max 515 [get_ports {cmd_valid cmd_data[*] cmd_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*] cmd_mask[*]}]
set_input_delay {*}$outside -max 490 [get_ports cmd_ready]
set_input_delay {*}$outside -min 0 [get_ports cmd_ready]

# bank blocked, from the back end
set_input_delay {*}$outside -max 540 [get_ports {bank_blocked[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bank_blocked[*]}]

# batch, configuration and reset, registered on both sides of the spine edge
# The period is split evenly between the spine and the partition, so 625 ps lies outside.
set spine_inputs [get_ports {rst_n batch_mark batch_parity batch_rank[*] batch_rank_valid cfg_cap[*] cfg_timing[*]}]
set_input_delay {*}$outside -max 625 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {batch_drained batch_drained_parity batch_load_max[*] batch_load_total[*] batch_load_valid}]
set_output_delay {*}$outside -max 625 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan ports, on the spine edge
set_input_delay {*}$outside -max 625 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
