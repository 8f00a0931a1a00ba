include = "signoff/msch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/msch/synth/msch.v"
def = "build/msch/final.def"
gds = "build/msch/final.gds"

[[macro]]
name = "msch_channel"
lef = "build/msch_channel/views/msch_channel.lef"
gds = "build/msch_channel/final.gds"
lib = { slow = "build/msch_channel/views/msch_channel_ss.lib", typical = "build/msch_channel/views/msch_channel_tt.lib", fast = "build/msch_channel/views/msch_channel_ff.lib" }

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
