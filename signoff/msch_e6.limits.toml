# Lomma-MSCH block top (msch), six-entry derivative at 800 MHz: limits from the specification.
kind = "block"
kit = "asap7"
cells = 32000          # ceiling: twice the planned 16,000 cells of top logic

[limits]
ir_drop_pct = 1.5      # the top's share of the 2% per rail; each partition holds 0.5

[routing]
top_layer = "M7"       # the top routes M2 to M7
top_supply_layer = "M9"  # M8 and M9 carry power

[timing]
max_delay_ns = 1.25    # crossings and asynchronous inputs: one core period at most

# core clock, 800 MHz; setup uncertainty 40 ps, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# APB clock, 100 MHz, asynchronous to the core; setup uncertainty 300 ps
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# fabric request port: 550 ps outside, both directions
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# command port to the adjacent back end: 450 ps outside, both directions
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# bank-blocked input from the back end
[[timing.port]]
name = ["bank_blocked*"]
modes = ["func"]
input_ns = [0.0, 0.50]

# APB: 5 ns each way
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift: half the 10 ns shift period outside, on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port: driven by a fabric buffer, loaded by the neighbour's pin and wire
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# batch turnover: last marked issue to new marks and ranks in all channels
[[goal]]
figure = "bench_turnover_cycles"
max = 30

# row-hit stream on every channel: one column command every three cycles
[[goal]]
figure = "bench_hit_column_interval"
max = 3.0

# a request accepted every cycle on every channel until its queues fill
[[goal]]
figure = "bench_accept_interval"
max = 1.0
