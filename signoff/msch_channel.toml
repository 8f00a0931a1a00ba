include = "signoff/msch_channel.limits.toml"
design = "designs/msch_channel.json"

[files]
synth = "build/msch_channel/synth/msch_channel.v"
def = "build/msch_channel/final.def"
gds = "build/msch_channel/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = { typical = "build/msch_channel/macros/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/msch_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msch_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

[power]
mode = "func"
macro_mw.fakeregfile_64x64 = 1.2
