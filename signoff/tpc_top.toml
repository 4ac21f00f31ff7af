# Top level: implementation settings
include = "signoff/tpc_top.limits.toml"
design = "design.json"
# The top's timing audit (sdc, exceptions, clocks, constrained) ran past
# its time-out in run 041, with 80,000 placed cells and other runs beside
# it, and in run 043, at twice the time, it reached about 2,100 of the top's
# 2,813 pins in functional mode, at 3.4 s a pin, before its two hours ran
# out: every tool gets six times its time.
patience = 6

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

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register file answers every transfer OKAY (interface specification, AHB port)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte line in a burst of two 32-byte INCR beats, so the low address bits, length, size and burst type never change (interface specification, AXI port)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are whole words, and NONSEQ and SEQ both start a transfer, so the byte offset and the low transfer-type bit select nothing (interface specification, AHB port)"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "EXOKAY counts as OKAY and DECERR as SLVERR, so only the error bit of the response is read (interface specification, AXI port)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_pll.clk_out"]
to = ["clock_root_net"]
reason = "in shift mode test_mode holds the core clock mux on test_clk, so the PLL output, which still runs from ref_clk, reaches the mux's unselected input and no register"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_cdc.request", "u_desc_cdc.ack", "u_status_cdc.request", "u_status_cdc.ack"]
reason = "request and acknowledge levels of the descriptor and status handshakes, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.gating_q", "u_ahb_regs.toggle_q"]
reason = "the idle gating enable, a level, and the AHB access toggle, which the idle controller brings into the core domain to wake the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "the core's lock reset, a level, brought into the fabric domain to report that the core registers are initialized"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset.u_core_pin_sync.stage1"]
reason = "while the PLL runs, the core reset pin asserts the core reset through a two-stage synchronizer, so every partition enters reset on the same edge"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb_regs.active_q"]
reason = "the fabric reset pin clears the AHB transfer flag at once and releases it directly, so that a transfer at the first fab_clk edge after release is taken. The flag's input is 0 unless a transfer is offered, and a master that offers one at that edge releases the pin at least 943 ps ahead, which the bound on the reset pins times as recovery (interface specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "the reset pins clear the fabric reset synchronizer and the fabric's power-up flag at once, and each is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["u_fab_power_up_flag.stage2"]
reason = "the fabric's power-up flag clears the core's power-up flag at once, which is released through its own two stages on the core clock"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock"]
reason = "the core reset is asserted at once while the PLL is unlocked, since the core clock cannot be trusted then, and is released through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cdc.held_descriptor", "u_desc_cdc.held_layer"]
reason = "a descriptor is held in the fabric domain until its acknowledge returns, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held"]
reason = "status is held in the core domain until its acknowledge returns, and the fabric copies it only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data, used in shift mode only; in functional mode scan_en holds every scan mux of the slices on its functional input"
