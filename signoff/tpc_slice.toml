# Slice partition: implementation settings
include = "signoff/tpc_slice.limits.toml"
design = "designs/tpc_slice.json"

[files]
synth = "build/tpc_slice/synth/tpc_slice.v"
def = "build/tpc_slice/final/tpc_slice.def"
gds = "build/tpc_slice/final/tpc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpc_slice.shift.sdc"]

# port budgets of the slice, derived in doc/budgets.rst
# The reset comes from a stage beside the pin, so its budget is the loosest
# and the other north-edge inputs tighten it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.160]
output_ns = [-0.040, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_ready"
input_ns = [0.0, 0.250]
output_ns = [-0.040, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gnt_*"
input_ns = [0.0, 0.250]
output_ns = [-0.040, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.250]
output_ns = [-0.040, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.250]
output_ns = [-0.040, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sleep_req"
input_ns = [0.0, 0.250]
output_ns = [-0.040, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "layer*"
modes = ["func"]
input_ns = [-0.030, 0.490]
output_ns = [-0.030, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "layer*"
modes = ["shift"]
input_ns = [-0.030, 5.110]
output_ns = [-0.030, 5.120]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
reason = "scan chains are stitched by placement after synthesis, and the inferred clock gates take scan_en as their test enable in the scan swap"

[[allow]]
what = "unread_input"
names = ["layer0_req_row[0]", "layer0_req_row[1]", "layer1_req_row[0]", "layer1_req_row[1]"]
reason = "a span returns whole tiles of four scanlines, so the two low row bits pick a scanline inside a tile, which the layer pipe does itself"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own: its clock gates take scan_en as their test enable, since with test_mode high and scan_en low the block runs its function on test_clk (PLL bypass), where the gates must follow their enables; the port keeps the slice's pin list that of the floorplan"

# The slice alone at its own pins, as the specification's "Slice ports"
# section states them: what the top's bench cannot reach through the top
# (grants held until 23 requests wait, configuration words 6 and 7, a reset
# of one cycle, sleep_req while lines are owed), with the layer pipes and scoreboard of the top's bench.
[[extra_bench]]
top = "tpc_slice_tb"
files = [
  "tb/tpc_tb_pkg.sv",
  "tb/tpc_ref_model.sv",
  "tb/tpc_scoreboard.sv",
  "tb/tpc_layer_agent.sv",
  "tb/tpc_slice_tb.sv",
]
plusargs = [
  "+test=slice_traffic",
  "+test=slice_traffic +seed=2",
  "+test=grant_backlog",
  "+test=unused_words",
  "+test=short_reset",
  "+test=sleep_owed",
]
timescale = "1ns/1ps"
