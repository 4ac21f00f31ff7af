Integration notes
=================

Lutetium-TPC reaches you as one hard macro, ``tpc_top``, 575.10 x 287.55 um,
with its four ``tpc_slice`` instances, its SRAMs and the PLL placeholder
inside. It reads spans from eight layer pipes on the south edge, reads
memory through one AXI4 read port on the north edge and is configured over
AHB-Lite on the west edge. The core runs at 943 ps from its own PLL, and the
block drives that clock out on ``core_clk_out`` for the trees of your AXI
interconnect and layer pipes.

Every figure on this page comes from run 054, on the layouts that a clean
checkout of commit 09bdc3a builds, unless its table or section names another run. Figures that rest on the fakeram SRAM views or the
PLL views are marked as estimates.

Hand-off views
--------------

``make views`` builds every view of both levels from a clean checkout and
the installed tools alone, and gathers them in ``build/handoff/``. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``tpc_top.gds``, ``tpc_slice.gds``
     - the top's holds the four slice instances and the PLL placeholder; the
       fakeram SRAMs have no layout in the kit and stay empty cells
   * - LEF
     - ``tpc_top.lef``, ``tpc_slice.lef``
     - abstracts that block every layer each level uses, but for its pins
   * - Liberty
     - ``tpc_top_{ss,tt,ff}.lib``, ``tpc_slice_{ss,tt,ff}.lib``
     - each corner written in a session of its own, on the extracted wires,
       from the functional SDC without its ``set_driving_cell`` lines
   * - Netlist
     - ``tpc_top.v``, ``tpc_slice.v``
     - final netlists, with the slice instantiated four times in the top's
   * - Parasitics
     - ``tpc_top.spef``, ``tpc_slice.spef``
     - one extraction of each final layout; read the slice's at each instance
   * - Constraints
     - ``tpc_top.func.sdc``, ``tpc_top.shift.sdc``, ``tpc_slice.func.sdc``,
       ``tpc_slice.shift.sdc``
     - copies of the committed constraints of both modes

The PLL's own views are committed: ``views/pll/tpc_pll.lef`` and
``views/pll/tpc_pll_{ss,tt,ff}.lib``, written by
``flow/pll/make_pll_views.py``, and the simulation model
``model/tpc_pll.sv``. The placeholder GDS is rebuilt by
``flow/pll/make_pll_gds.py`` (``make pll-gds``) in every build and merged
into the top's GDS. It is never committed. PLL views describes its
abstract and pins.

The SDCs count the port budgets from the mean clock arrival at the
registers through ``at_mean_arrival``, a procedure of the sign-off command's
SDC helper that they source. Read them in a timer where that helper is
installed.

Pins
----

Pins sit on M5 on the north and south edges and on M4 on the west edge. The
east edge has none. Positions are along the edge in um, from the die's
south-west corner, as the floorplan script places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position (um)
   * - North
     - ``axi_*``
     - 332
     - x 259.6 to 315.5, between the two staging SRAMs
   * - South
     - ``layer0_*`` to ``layer7_*``, under the slice that serves each
     - 288 each
     - x 9.6 to 70.0 (``layer0``), 74.9 to 131.8, 153.0 to 212.9,
       216.7 to 275.2, 296.5 to 356.3, 360.1 to 418.7, 439.9 to 499.7 and
       503.5 to 562.1 (``layer7``)
   * - West
     - ``ahb_*``
     - 86
     - y 222.9 to 283.2, above the PLL
   * - West
     - ``ref_clk``
     - 1
     - y 206.6, beside the PLL
   * - West
     - ``core_clk_out``
     - 1
     - y 187.6, beside the PLL
   * - West
     - ``fab_clk``, ``test_clk``, ``core_rst_n``, ``fab_rst_n``,
       ``test_mode``, ``scan_en``
     - 6
     - y 165.4 to 169.5
   * - West
     - ``scan_in[39:0]``, ``scan_out[39:0]``
     - 80
     - y 4.2 to 143.4, beside the slice row

Every input and output has a buffer between its pin and any register or
slice pin. ``core_clk_out`` is driven by a clock buffer of its own and
nothing else. Lutetium-TPC interface gives every port's function.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - PLL output ``u_pll/clk_out``, ``ref_clk`` times (DIV + 1) / 5 at
       DIV 137, the only divider supported
     - 943 ps (1.06 GHz)
     - ``func``
   * - ``core_clk_out``
     - output pin, generated from the core test mux output
     - that of ``core_clk``, or of ``test_clk`` in ``shift``
     - both
   * - ``fab_clk``
     - input pin, asynchronous to ``core_clk``
     - 2.5 ns (400 MHz)
     - ``func``
   * - ``ref_clk``
     - input pin, the PLL reference only
     - 26.04 ns (38.4 MHz)
     - both
   * - ``test_clk``
     - input pin, every domain while ``test_mode`` is 1
     - 10 ns (100 MHz)
     - ``shift``

The port budgets are the input and output delays of the top's SDC. They
count from the mean arrival of the port's clock at the block's own
registers, so a budget is the share of the period that your side of the
port may use. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``axi_*``
     - ``core_clk``
     - 425
     - 0
   * - ``layer*``
     - ``core_clk``
     - 380
     - 0
   * - ``ahb_*``
     - ``fab_clk``
     - 1,250
     - 0
   * - ``core_rst_n``, ``fab_rst_n``, ``scan_in``, ``scan_out``, in
       ``func``
     - none
     - 943, a bound from or to the pin
     - no hold check
   * - the data, reset and scan ports, in ``shift``
     - ``test_clk``
     - 5,000
     - 0

Core clock output
~~~~~~~~~~~~~~~~~

``core_clk_out`` is ``core_clk`` after the core test mux, driven out by its
own buffer (``u_core_clock_out.u_buffer``, a BUFx4f). It leaves the block's
tree ahead of the trunk, is never gated and clocks nothing inside the block.
The SDC of each mode defines it as a clock generated from the test mux
output, divided by 1, with no output delay.

You build the clock trees of the AXI interconnect and of the layer pipes from
``core_clk_out``. Because the budgets count from the mean arrival of
``core_clk`` at the block's port registers, your port registers must see the
clock one insertion after ``core_clk_out``. The insertion runs from the
arrival at ``core_clk_out`` to the mean arrival at the capture registers of
the input ports and the launch registers of the output ports. Its wire and
cell shares are those of the clock paths from the test mux output, where
``core_clk_out`` branches off, less those of the branch itself.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Registers
     - Insertion
     - Wire
     - Cells
     - Spread (min, max)
     - Standard deviation
   * - SS
     - AXI
     - 839
     - 647.1 ps
     - 7.9%
     - 92.1%
     - -8.7 ps, +30.7 ps
     - 4.3 ps
   * - SS
     - layer
     - 2,360
     - 633.0 ps
     - 12.1%
     - 87.9%
     - -9.6 ps, +43.7 ps
     - 6.6 ps
   * - TT
     - AXI
     - 839
     - 454.9 ps
     - 11.2%
     - 88.8%
     - -6.7 ps, +22.2 ps
     - 3.4 ps
   * - TT
     - layer
     - 2,360
     - 457.3 ps
     - 16.6%
     - 83.4%
     - -7.8 ps, +19.1 ps
     - 4.1 ps
   * - FF
     - AXI
     - 839
     - 346.3 ps
     - 14.9%
     - 85.1%
     - -6.0 ps, +17.0 ps
     - 2.9 ps
   * - FF
     - layer
     - 2,360
     - 358.3 ps
     - 21.5%
     - 78.5%
     - -8.7 ps, +7.8 ps
     - 3.4 ps

These figures are estimates, from flat timing of the top and its four slices
with the functional SDC and propagated clocks (``make clock-insertion``). The
SRAMs and the PLL have abstract views, and every corner reads the layout's one
extraction. The target also writes the figures of each layer and direction
into ``clock_insertion.csv`` in the hand-off folder.

Cells carry most of the insertion, so it nearly halves from SS to FF, and a
tree of yours that is mostly wire tracks it at one corner only. The residual
mismatch between your tree and the block's, across corners and on-chip
variation, is yours to close, as for the insertion of any hard macro.

Change ``test_mode`` only while ``core_rst_n`` is low and the neighbours are
held in reset. The test mux is a plain mux, and a change gives
``core_clk_out`` a short cycle.

Resets and bring-up
-------------------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Both low
together is the power-up. It is the only event that clears PLL_CTRL (EN 0,
DIV 137) and the count of outstanding AXI bursts, so outside test mode
``core_clk_out`` stays still from then until the PLL locks. A core reset alone drops every span in
flight and forces RREADY and the layer handshake outputs to 0; hold
``core_rst_n`` low for at least four ``core_clk`` cycles while the PLL is
locked. An AR on the port stays there until ARREADY, and the bursts issued
before the reset drain after it, so keep the AXI interconnect running and out
of reset through a core reset alone or a loss of lock. A fabric reset alone leaves PLL_CTRL and the core running. A loss of
lock puts the core in reset until the PLL locks again. Lutetium-TPC
interface, Clocks and resets, gives the full behaviour.

#. Hold ``core_rst_n`` and ``fab_rst_n`` low together, and hold the
   neighbours clocked from ``core_clk_out`` in reset.
#. Release ``fab_rst_n``, write PLL_CTRL with EN = 1 and DIV = 137, and poll
   PLL_STATUS.LOCK. ``core_clk_out`` runs once the PLL
   locks.
#. Release ``core_rst_n`` and wait for STATUS.CORE_READY.
#. Write and commit the layer descriptors.

Supplies and static drop
------------------------

The core rails are VDD and VSS at 0.7 V nominal (0.63 V at SS). The top's
supply pins are its M9 straps, 1.6 um wide and 50 um apart for each rail.
The mesh is fed from flip-chip bumps on a 50 um grid for each rail, the VDD
and VSS columns 25 um apart, each bump landing on an M9 strap of its net. The PLL has its
own pair, VDD_PLL and VSS_PLL, fed from a dedicated bump pair above it and
with no other load. Their pins are the PLL's own M9 stripes.

The static drop limit is 3% on each core rail, shared as 2% at the top and
1% in a slice, and 2% on the PLL rail. The figures below are the sign-off's
at each level, summed by ``make ir-drop`` (run 055, whose top run counts
each slice with the power of the slice's own run).

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Slice (at most 1%)
     - Top (at most 2%)
     - Both levels
   * - VDD
     - 3%
     - 0.387%
     - 1.655%
     - 2.042%
   * - VSS
     - 3%
     - 0.393%
     - 1.532%
     - 1.925%
   * - VDD_PLL, VSS_PLL
     - 2%
     -
     - 0.000% (estimate)
     -

The PLL rail's figure is 0.0003% (2 uV) on each net and covers only the
PLL's two M9 stripes of each net, where the bump lands and no wire of the
top lies between. The analysis holds each stripe at the supply along its
length and draws the PLL's stated 3 mW at 0.7 V at one node. The PLL's M8
stripes and inner grid are not in its abstract, so the drop from the
stripes to its circuits is neither modelled nor held to the 2% limit.

Slice ports
-----------

The slice is hardened once against port budgets, the input and output
delays of ``constraints/tpc_slice.func.sdc``, derived in Slice port budgets,
Functional mode. Like the top's, each counts from the mean clock arrival
at the registers of its level. The table gives each slice port's budget and
the worst slack of the paths through it in flat timing of both routed
levels, setup at SS and hold at FF in functional mode, over the four
instances. These figures are estimates.

.. csv-table::
   :header: "Port", "Dir", "Budget max, min (ps)", "Setup at SS (ps)", "Slice", "Hold at FF (ps)", "Slice"

   ``req_ready``, in, "250, 0", +103.3, 0, +75.2, 1
   ``gnt_valid``, in, "250, 0", +112.0, 0, +72.0, 1
   ``gnt_index[7:0]``, in, "250, 0", +141.8, 0, +55.0, 1
   ``gnt_retry``, in, "250, 0", +199.6, 0, +54.7, 1
   ``gnt_shared``, in, "250, 0", +152.9, 0, +58.1, 1
   ``ret_valid``, in, "250, 0", +39.0, 0, +97.1, 1
   ``ret_mask``, in, "250, 0", +171.8, 3, +100.6, 1
   ``ret_index[7:0]``, in, "250, 0", +121.0, 3, +99.3, 1
   ``ret_beat``, in, "250, 0", +129.7, 0, +96.3, 2
   ``ret_error``, in, "250, 0", +152.5, 0, +84.1, 1
   ``ret_data[255:0]``, in, "250, 0", +82.8, 0, +45.4, 2
   ``cfg_valid``, in, "250, 0", +144.3, 3, +67.0, 1
   ``cfg_layer``, in, "250, 0", +166.8, 3, +98.8, 0
   ``cfg_addr[2:0]``, in, "250, 0", +136.8, 3, +68.3, 0
   ``cfg_data[31:0]``, in, "250, 0", +126.0, 3, +65.6, 0
   ``sleep_req``, in, "250, 0", +189.6, 3, +109.5, 0
   ``rst_n``, in, "160, 0", +77.4, 3, +72.5, 0
   ``req_valid``, out, "400, -40", +77.4, 3, +110.5, 2
   ``req_line[33:0]``, out, "200, -40", +116.4, 0, +67.7, 1
   ``req_kind``, out, "200, -40", no path, , no path,
   ``err[1:0]``, out, "200, -40", +194.8, 2, +108.2, 0
   ``sleep_ack``, out, "200, -40", +120.6, 3, +77.3, 1
   ``layer0_req_valid``, in, "490, -30", +27.5, 3, +60.6, 1
   ``layer0_req_row[11:0]``, in, "490, -30", +25.0, 3, +61.2, 2
   ``layer0_req_tile[9:0]``, in, "490, -30", +25.5, 0, +62.2, 2
   ``layer0_req_count[3:0]``, in, "490, -30", +27.2, 0, +66.4, 1
   ``layer0_rsp_ready``, in, "520, -60", +24.5, 0, +53.9, 1
   ``layer1_req_valid``, in, "490, -30", +25.2, 0, +44.0, 1
   ``layer1_req_row[11:0]``, in, "490, -30", +26.1, 1, +60.1, 0
   ``layer1_req_tile[9:0]``, in, "490, -30", +25.6, 3, +65.2, 1
   ``layer1_req_count[3:0]``, in, "490, -30", +26.0, 3, +67.6, 1
   ``layer1_rsp_ready``, in, "520, -60", +25.6, 3, +51.8, 1
   ``layer0_req_ready``, out, "500, -40", +208.2, 2, +95.0, 2
   ``layer0_rsp_valid``, out, "500, -40", +120.9, 1, +100.2, 2
   ``layer0_rsp_data[255:0]``, out, "500, -40", +235.9, 1, +90.0, 0
   ``layer0_rsp_last``, out, "500, -40", +265.1, 1, +99.3, 3
   ``layer0_rsp_error``, out, "500, -40", +266.0, 1, +98.3, 2
   ``layer1_req_ready``, out, "500, -40", +211.2, 2, +94.8, 2
   ``layer1_rsp_valid``, out, "500, -40", +81.1, 1, +104.4, 2
   ``layer1_rsp_data[255:0]``, out, "500, -40", +225.1, 1, +92.1, 2
   ``layer1_rsp_last``, out, "500, -40", +247.7, 3, +105.2, 2
   ``layer1_rsp_error``, out, "500, -40", +245.1, 1, +106.7, 2
   ``scan_in[7:0]``, in, "bound of 510 from the pin", +536.9, 3, no check,
   ``scan_out[7:0]``, out, "bound of 230 to the pin", +375.2, 2, no check,

The slack is that of the whole flat path through the pin, whose ends can lie
in either level, and not a margin against the slice budget. The
tightest is ``layer0_rsp_ready`` of every slice (+24.5 to +25.0 ps, from the
top's ``layerN_rsp_ready`` pin to the reorder buffer's error register). The layer inputs are the ports whose flat setup rests most
on your side, since they have no register between the top's pin and the
slice.

``req_kind`` has no path, because the top's datapath does not read it and
synthesis left the slice output without a load. ``layerN_req_row[1:0]`` are
not read in the slice (a span returns whole tiles), and ``clk``, ``scan_en``
and ``test_mode`` carry no data path in this mode. The scan pins carry a
bound alone, with no hold check.

``make slice-port-slack`` writes the figures of every port of every slice,
with the bit, start and end of each worst path, into
``slice_port_slack.csv`` in the hand-off folder. It loads both levels as
flat timing does, with each slice's netlist and SPEF read at its instance,
and reports the worst path through the hierarchical pins of each port in one
search a port. The timer's slack of the boundary nets' pins differed from
the path reports by up to 58 ps either way on the first pins tried, so it
serves only to show that a path passes every bit. The target fails where a
bit with a budget has no path and is not listed as unread.

Flat timing and idle power
--------------------------

``make flat-timing`` times both routed levels flat, with each slice's netlist
and SPEF read at its instance and the clocks propagated, in each mode at SS
and FF. Paths through the SRAMs rest on their typical views derated by 10%,
and the PLL's arcs on its views, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Registers timed
   * - ``func``
     - SS
     - +10.6
     - +30.2
     - 37,073 of 37,073
   * - ``func``
     - FF
     - +210.0
     - +11.4
     - 37,073 of 37,073
   * - ``shift``
     - SS
     - +2,537.0
     - +14.4
     - 37,073 of 37,073
   * - ``shift``
     - FF
     - +3,785.8
     - +11.4
     - 37,073 of 37,073

Every loaded net has parasitics, and the total negative slack is 0 in each
session. The same sessions give the core clock skew over the 36,161 tree
sinks of both levels as 56.5 ps at SS and 32.7 ps at FF, against 100 ps.

``make idle-power`` simulates the bench's workload run on the final netlists
of both levels and takes the standard-cell power of an idle window against
one under full load at the typical corner, with the routed parasitics. The
SRAMs and the PLL have abstract views, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Window
     - Time in the run (ns)
     - Standard cells (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Macros (mW)
   * - Full load
     - 2,767.9 to 10,857.1
     - 49.386
     - 16.234
     - 20.434
     - 12.728
     - 57.195
   * - Idle
     - 11,998.7 to 14,829.1
     - 1.774
     - 0.823
     - 0.797
     - 0.155
     - 2.472

Idle standard-cell power is 3.6% of full load, against a limit of 15%. Every
pin of both windows takes its activity from the simulation.

Timing the core-clock ports
---------------------------

The top's Liberty holds arcs on ``fab_clk`` alone, the same at every corner
(140 arcs on 87 of its 2,810 pins). They are setup and hold on the AHB inputs
in use and one scan input, setup alone on the two resets, clock to output on
the AHB read data, HREADYOUT and one scan output, and the clock tree path, pulse width
and period of ``fab_clk``. It holds none for the AXI and layer ports or for
``core_clk_out``, because ``core_clk`` starts on the PLL's inner pin and the
model writer relates arcs only to clock ports. ``make top-liberty-arcs``
lists the arcs of each corner.

The core-clock ports are therefore handed over for timing as netlist, SPEF
and SDC. Time them from the netlists, SPEF and SDCs of both levels, with
each slice's netlist and SPEF read at its instance, as the targets above do.

Open items
----------

On the layouts of this guide both levels are signed off whole (run 055). The
drop inside the PLL is not modelled (Supplies and static drop).
