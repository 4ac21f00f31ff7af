# Top level: implementation settings
include = "signoff/tpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/tpc_top/synth/tpc_top.v"
def = "build/tpc_top/final/tpc_top.def"
gds = "build/tpc_top/final/tpc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpc_top.shift.sdc"]

[[macro]]
name = "tpc_slice"
lef = "build/tpc_slice/final/tpc_slice.lef"
gds = "build/tpc_slice/final/tpc_slice.gds"
lib = { slow = "build/tpc_slice/final/tpc_slice_ss.lib", typical = "build/tpc_slice/final/tpc_slice_tt.lib", fast = "build/tpc_slice/final/tpc_slice_ff.lib" }

[[macro]]
name = "tpc_pll"
lef = "views/pll/tpc_pll.lef"
lib = { slow = "views/pll/tpc_pll_ss.lib", typical = "views/pll/tpc_pll_tt.lib", fast = "views/pll/tpc_pll_ff.lib" }
model = ["model/tpc_pll.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[mutants.keep]]
module = "tpc_pll"
reason = "the PLL model is a timed simulation model of a black box; its delays are its function"
