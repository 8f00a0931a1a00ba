include = "signoff/msch_channel_e6.limits.toml"
design = "designs/msch_channel_e6.json"

[files]
synth = "build/msch_channel_e6/synth/msch_channel.v"
def = "build/msch_channel_e6/final.def"
gds = "build/msch_channel_e6/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/msch_channel_e6/macros/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/msch_channel_e6.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msch_channel_e6.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# Each SRAM is counted at 1.2 mW, in power and static IR.
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 1.2

# port budgets derived from the block's in the specification, section Timing budgets
[[timing.port]]
name = ["req_valid", "req_header*", "req_mask*"]
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["cmd_valid", "cmd_data*", "cmd_mask*"]
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["bank_blocked*"]
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["rst_n", "batch_*", "cfg_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# An inverted SRAM write clock writes each word half a cycle early, which no port shows; the SRAM model's write clock
# check must stop the bench.
[[fault]]
patch = "tests/faults/sram_write_clock_128.patch"
fails = "bench"
