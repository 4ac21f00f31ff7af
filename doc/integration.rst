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
registers. ``core_clk`` is made inside the block by its PLL and has no output
pin, so the AXI interconnect and the layer pipes must be clocked from a clock
that is balanced to that arrival. This is open: see below.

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

Core clock at the port interfaces
  The AXI and layer ports are timed against ``core_clk``, which never leaves
  the block. A neighbour that makes its own clock from the same reference has
  no known phase to it. Either the block forwards an ungated, balanced copy of
  ``core_clk`` on its north and south edges and the port budgets are written
  against those outputs, or the chip distributes its clock into the block.
  This needs agreement before the port budgets can be checked at chip level.
