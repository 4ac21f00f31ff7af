021: top clock tree
===================

The clock tree of the top is built by ``flow/tpc_top/cts.tcl`` from the placed
database of run 020, with the routed slice's views. It finds every object by
query: each slice's ``clk`` pin leads to its root clock gate, the gate's clock
input to the core clock net, and that net's driver must be the cell that the
PLL's ``clk_out`` feeds (the test mux ``u_core_clock_mux``). The script then
builds:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
   * - Root
     - ``clock_root`` (BUFx12f) beside the mux
     - x 33.3 um, next to the PLL
   * - Trunk
     - four BUFx12f, 60 um apart
     - 1.5 um above the slice row, east to the centre
   * - H-tree
     - centre, a repeater and a branch point each side
     - centre at x 247.24 um, the middle of the four ``clk`` pins; branch points at 106.84 and 387.64 um
   * - Taps
     - two BUFx12f each, one for the slice's root gate alone and one for the top's logic above the slice
     - above each slice's ``clk`` pin, at 36.64, 177.04, 317.44 and 457.84 um
   * - Datapath
     - its own buffer on the centre of the H-tree, with its root gate beside it
     - the datapath's registers span the strip

Each slice's root gate stands right above its ``clk`` pin. Every other pin of
the core clock net moves to the top tap of the slice below it. The tree
builder then builds leaves below the datapath's gate, the fabric clock
(``fab_clk``'s own tree, 893 sinks, 175 to 181 ps), the slice gates' outputs
and the four top taps, and leaves the trunk and H-tree as they are.

Balance
-------

The top's registers are balanced to the slice pins plus the slice's own
insertion delay, which the script reads from ``max_clock_tree_path`` in the
slice's Liberty (309.3 ps at SS, the table's first entry). The latest of the
slices and the datapath sets the target, and chains of BUFx2 go in ahead of
each group that arrives earlier, measured on up to 40 of its clock pins:

::

   clock tree: slice registers at 799.3 800.2 799.5 799.1 ps (309.3 ps inside), datapath at 639.4 ps, target 800.2 ps
   clock tree: datapath at 799.0 ps against 800.2 ps, 6 delay buffers
   clock tree: tap_0_top at 810.6 ps against 800.2 ps, 9 delay buffers
   clock tree: tap_1_top at 813.9 ps against 800.2 ps, 10 delay buffers
   clock tree: tap_2_top at 814.2 ps against 800.2 ps, 10 delay buffers
   clock tree: tap_3_top at 799.2 ps against 800.2 ps, 13 delay buffers

The constraints are then read again, so that the port budgets count from the
mean arrival of the built tree, and setup and hold are repaired with SS and FF
loaded together. Balance was set at SS alone, and the slice's insertion delay
at FF (169.3 ps) is 55% of its SS figure, about as the top's buffers scale.

How it got there
----------------

.. list-table::
   :header-rows: 1

   * - Try
     - What went wrong
     - Fix
   * - Tree builder on the four taps first
     - It balanced each tap against the datapath gate's net before that net
       had a tree, took the unbuffered 6,306 loads as 6 ns, and built chains
       194 cells deep
     - nets behind gates listed first, so their trees exist
   * - Placed slice's views
     - the slice ``clk`` pin had 1,771 fF, with no tree inside, and a slice's
       registers came 6 ns late
     - views from the slice's clock tree database, then the routed slice's
   * - One buffer a tap for the slice gate and the top's logic
     - the slice gates sat at the leaves of the top's tree at each tap, 23 to
       112 ps apart from tap to tap; the top's own registers came 250 ps
       before the datapath's
     - a buffer of its own for each slice gate, and the measured chains
   * - Datapath gate on a top tap
     - the tap's chain went in above the tree that fed the gate and delayed
       the datapath twice (1,139 ps)
     - the datapath gate on a buffer of its own

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Before repair
     - After repair
   * - Cells
     - 47,618
     - 50,827
   * - Top's own paths (ps)
     - -1,098.1
     - -62.3
   * - Into slices (ps)
     - -54.0
     - 18.0
   * - From slices (ps)
     - 57.7
     - 59.5
   * - TNS (ns)
     - -
     - -1.72
   * - Hold, SS and FF (ps)
     - -
     - 12.6

Before repair the worst path was the core reset synchronizer into the slice 2
root gate's enable, 400 um away with no buffer yet. After repair what is left
runs from ``layer7_req_valid`` to the idle controller's registers for slice 3
at the west end (-62.3 ps). All register groups end within 15 ps of each
other, but the ports lose to on-chip variation: the 5% derates act on about
800 ps of insertion delay, 400 of it in the trunk and H-tree from the PLL at
the west end. Global route (run 022) repaired the rest.

The slices' and the datapath's latency figures come from the routed slice's
typical-free views and the fakeram views, so they are estimates. Not checked
here: clock slew at typical, which only the sign-off reads.
