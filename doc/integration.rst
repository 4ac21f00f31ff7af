Integration notes
=================

You receive Lutetium-TPC as one hard macro, ``tpc_top``, with the four slice
instances and the PLL placeholder inside its GDS. This page says what you get,
what the block expects from the chip around it, and what is still open.

Hand-off views
--------------

``make views`` builds every view from the repository into ``build/handoff/``.
None of them is committed; the PLL views that the project wrote are.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``tpc_top.gds``, with the slices and the PLL placeholder merged in
   * - LEF
     - ``tpc_top.lef``, ``tpc_slice.lef``
   * - Liberty
     - ``tpc_top_{ss,tt,ff}.lib``, ``tpc_slice_{ss,tt,ff}.lib``, each written in a
       session with that corner alone
   * - Netlist
     - ``tpc_top.v``, ``tpc_slice.v``
   * - Parasitics
     - ``tpc_top.spef``, ``tpc_slice.spef``
   * - Constraints
     - ``tpc_top.func.sdc``, ``tpc_top.shift.sdc`` and the slice's pair
   * - PLL
     - ``views/pll/tpc_pll.lef``, ``views/pll/tpc_pll_{ss,tt,ff}.lib``,
       ``model/tpc_pll.sv``, and the placeholder GDS built by
       ``flow/pll/make_pll_gds.py``

The slice budgets are the input and output delays of
``constraints/tpc_slice.func.sdc``, derived in doc/budgets.rst.

Pins and edges
--------------

The AXI4 read port sits at the centre of the north edge. The eight layer ports
sit on the south edge in layer order from west to east, each under the slice
that serves it. The AHB-Lite port, ``ref_clk``, ``fab_clk``, ``test_clk``, the
two resets, ``test_mode``, ``scan_en`` and the scan pins sit on the west edge.
Every pin has a buffer between it and any register or slice pin.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``axi_*``
     - ``core_clk``
     - 425 ps
   * - ``layer*``
     - ``core_clk``
     - 380 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 1.25 ns
   * - scan, in ``shift``
     - ``test_clk``
     - half the period

The delays count from the mean arrival of ``core_clk`` at the block's port
registers. ``core_clk`` is made inside the block by its PLL and leaves it on
``core_clk_out``, from which you build the trees of the AXI interconnect and
the layer pipes (next section).

Core clock output
-----------------

``core_clk_out`` is ``core_clk`` after the core test mux, driven out on the
west edge beside ``ref_clk`` by a clock buffer of its own
(``u_core_clock_out.u_buffer``, a BUFx4f). It leaves the block's tree ahead of
the trunk, is never gated and clocks nothing inside the block. The SDC of each
mode defines it as a clock generated from the test mux output, divided by 1,
with no output delay.

You build the clock trees of the AXI interconnect and of the layer pipes from
``core_clk_out``. The port budgets count from the mean arrival of ``core_clk``
at the block's port registers, so your port registers must see the clock one
insertion after ``core_clk_out``. The insertion runs from the arrival at
``core_clk_out`` to the mean arrival at the capture registers of the input
ports and the launch registers of the output ports. Its wire and cell shares
are those of the clock paths from the test mux output, where ``core_clk_out``
branches off, less those of the branch itself.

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
     - 836
     - 649.6 ps
     - 8.5%
     - 91.5%
     - -8.6 ps, +24.6 ps
     - 6.6 ps
   * - SS
     - layer
     - 2,360
     - 645.6 ps
     - 12.7%
     - 87.3%
     - -12.8 ps, +37.6 ps
     - 7.4 ps
   * - TT
     - AXI
     - 836
     - 458.9 ps
     - 12.0%
     - 88.0%
     - -6.3 ps, +17.7 ps
     - 4.6 ps
   * - TT
     - layer
     - 2,360
     - 467.7 ps
     - 17.4%
     - 82.6%
     - -9.7 ps, +15.8 ps
     - 4.6 ps
   * - FF
     - AXI
     - 836
     - 351.1 ps
     - 16.0%
     - 84.0%
     - -5.3 ps, +12.2 ps
     - 3.5 ps
   * - FF
     - layer
     - 2,360
     - 366.9 ps
     - 22.5%
     - 77.5%
     - -13.3 ps, +8.8 ps
     - 3.4 ps

These figures are estimates from the routed layouts of build2, timed flat
across the top and its four slices with the functional SDC and propagated
clocks (``make clock-insertion``). The SRAMs and the PLL have abstract views,
and every corner reads the layout's one extraction. The release run will
refresh them. The target also writes the figures of each layer and direction
into ``clock_insertion.csv`` in the hand-off folder.

Cells carry most of the insertion, so it nearly halves from SS to FF, and a
tree of yours that is mostly wire tracks it at one corner only. The residual
mismatch between your tree and the block's, across corners and on-chip
variation, is yours to close, as for the insertion of any hard macro.

Change ``test_mode`` only while ``core_rst_n`` is low and the neighbours are
held in reset. The test mux is a plain mux, and a change gives ``core_clk_out``
a short cycle.

The top's Liberty holds arcs on ``fab_clk`` alone, the same at every corner
(139 arcs on 86 pins in build2). They are setup and hold on the AHB inputs
in use and one scan input, setup alone on the two resets, clock to output on
the AHB read data and one scan output, and the clock tree path, pulse width
and period of ``fab_clk``. It holds none for the AXI and layer ports or for
``core_clk_out``, because ``core_clk`` starts on the PLL's inner pin and the
model writer relates arcs only to clock ports. Time these ports from the
netlists, SPEF and SDC of both levels instead, with each slice's netlist and
SPEF read at its instance. ``make top-liberty-arcs`` lists the arcs of each
corner.

Power
-----

The core rails are VDD and VSS at 0.7 V nominal. The PLL has its own VDD_PLL
and VSS_PLL, fed from a dedicated bump pair above it, with no other load. The
top's mesh is on M7, M8 and M9 and is fed at the bump locations given in
doc/floorplan.rst. The static IR drop limit is 3% on each core rail, shared as
2% at the top and 1% inside a slice, and 2% on the PLL rail.

Bring-up
--------

#. Hold ``core_rst_n`` and ``fab_rst_n`` low together; this is the only event
   that clears the PLL control and the count of outstanding AXI bursts.
#. Release ``fab_rst_n``, write PLL_CTRL with EN = 1 (DIV is 137 after
   power-up), and poll PLL_STATUS.LOCK.
#. Release ``core_rst_n`` and wait for STATUS.CORE_READY.
#. Write and commit the layer descriptors.

Open items
----------

Every open item of the block stands, with its figure, in the README and in
``signoff/pending``.
