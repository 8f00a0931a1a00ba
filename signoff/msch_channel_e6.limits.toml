# Lomma-MSCH channel partition (msch_channel), six-entry derivative at 800 MHz: limits from the specification.
# The partition's own port budgets are derived from the block's and kept in the project.
kind = "block"
kit = "asap7"
cells = 82000          # ceiling: twice the planned 41,000 cells at six entries per bank

[limits]
ir_drop_pct = 0.5      # the partition's share of the 2% per rail; the top holds 1.5

[routing]
top_layer = "M6"       # partitions route M2 to M6
top_supply_layer = "M6"

# core clock, 800 MHz; setup uncertainty 40 ps, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift at 100 MHz on the same clock port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# row-hit stream: one column command every three cycles
[[goal]]
figure = "bench_hit_column_interval"
max = 3.0

# a request accepted every cycle until the queues fill
[[goal]]
figure = "bench_accept_interval"
max = 1.0
