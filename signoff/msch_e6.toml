include = ["signoff/msch_e6.limits.toml", "signoff/msch_e6.sources.toml"]
design = "designs/msch_e6.json"
patience = 3

[vars]
channel_views = "build/handoff/msch_channel_e6"

# the partition enters by its signed-off views, written from its own sign-off run
[files]
synth = "build/msch_e6/synth/msch.v"
def = "build/msch_e6/final.def"
gds = "build/msch_e6/final.gds"

[[macro]]
name = "msch_channel"
lef = "$channel_views/msch_channel_e6.lef"
gds = "build/msch_channel_e6/final.gds"
lib = { slow = "$channel_views/msch_channel_e6_ss.lib", typical = "$channel_views/msch_channel_e6_tt.lib", fast = "$channel_views/msch_channel_e6_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/msch_channel_e6/macros/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/msch_e6.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msch_e6.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each block reset passes through its own two-flop synchronizer at the west end of the spine"

# configuration crossing, pclk to clk and back, under a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.request", "u_cfg_crossing.acknowledge", "u_cfg_crossing.full_request"]
reason = "request, acknowledge and full-transfer request of the configuration handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.copy_cap", "u_cfg_crossing.copy_timeout", "u_cfg_crossing.copy_timing"]
to = ["u_cfg_crossing.cfg_cap", "u_cfg_crossing.cfg_timeout", "u_cfg_crossing.cfg_timing"]
reason = "the transfer copy changes only while request and synchronized acknowledge are low, and the core loads its shadows only on the synchronized request"

# APB write data above the widest register field
[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 29, and unlisted bits ignore writes"

# Each partition draws its own run's workload power, SRAMs included, which its timing views do not carry: the figure
# is the derivative partition's power_mw from its own sign-off run, and make partition-power fails unless the two
# agree.
[power]
mode = "func"
macro_mw.msch_channel = 8.25

# scan ports in the functional mode, where they carry no data: the block keeps most of the period
[[timing.port]]
name = ["scan_in[18]", "scan_out[18]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# An inverted SRAM write clock writes each word half a cycle early, which no port shows; the SRAM model's write clock
# check must stop the bench.
[[fault]]
patch = "tests/faults/sram_write_clock_128.patch"
fails = "bench"
