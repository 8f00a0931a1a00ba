include = "signoff/msch.limits.toml"
design = "design.json"
patience = 3

[vars]
channel_views = "build/msch_channel/views"

[files]
synth = "build/msch/synth/msch.v"
def = "build/msch/final.def"
gds = "build/msch/final.gds"

[[macro]]
name = "msch_channel"
lef = "$channel_views/msch_channel.lef"
gds = "build/msch_channel/final.gds"
lib = { slow = "$channel_views/msch_channel_ss.lib", typical = "$channel_views/msch_channel_tt.lib", fast = "$channel_views/msch_channel_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = { typical = "build/msch_channel/macros/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/msch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msch.shift.sdc"]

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

[power]
mode = "func"
macro_mw.fakeregfile_64x64 = 1.2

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
