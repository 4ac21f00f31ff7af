010: slice placement with timing repair
=======================================

The slice was synthesized again from the RTL at its own tracker size of 24
entries (25,369 cells) and taken through the floorplan, global placement with
scan stitching, port buffers, repair and legal placement. Timing is at SS with
ideal clocks and placement estimates, scan flops, clock gates, 5% derates,
10% on the fakeram views and 28 ps of setup uncertainty, so the figures are
estimates, and those of SRAM paths rest on the fakerams' typical views.

Flow checks
-----------

Run 002 reached placement only by reading each SDC through a file outside the
project that gave ``scan_in`` an input delay. The check now counts an
endpoint as constrained when every path into it ends on a ``set_max_delay``
bound, as the sign-off does for an asynchronous input with a bound. The file
is gone and the flow reads ``constraints/tpc_slice.func.sdc`` as committed.

::

    checks: 0 constraints match nothing
    checks: 8 endpoints bounded by set_max_delay alone, 4 unused inputs
    checks: check_setup left 0 lines

The four unused inputs are ``layer0_req_row[1:0]`` and ``layer1_req_row[1:0]``,
which lie below the tile size and drive nothing, so no path starts there.
``make flow-check-cases`` now also runs the check on the committed constraints
without the ``scan_in`` bound, and passes only if the check names the eight
``SI`` endpoints as unconstrained.

Placement
---------

Two changes to the floorplan came out of routing attempts on this
placement (run 011), and the figures below are with both:

- The header and tag SRAMs stood at y = 1.08 um, which puts their M4 pins
  half a track off the M4 grid, and the router found no access point for 311
  pins. Every SRAM now stands on the first row, away from its edge, that
  centres its pins on M4 tracks (2.16 um for the south pair).
- The registers of the east reorder bank were packed against its pin edge, and
  the first global route overflowed there. An 8 um strip in front of each
  SRAM's pin edge is held to 60% density during global placement and dropped
  before legalization.

``buffer_ports`` now puts a buffer on every input and output (378 and 567),
and a tool setting keeps them through the repairs, since the sign-off wants a
buffer at each port that switches.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - after port buffers and design repair
     - -1.9
     - -1.9
     - ``u_ctrl.g_layer[0].ready_q`` (D)
   * - after setup repair (margin 30 ps) and legal placement
     - +66.1
     - 0
     - ``g_walker[1].u_walker.product_high[22]`` (D)

Worst endpoints before setup repair:

::

    u_ctrl.g_layer[0].ready_q$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)  878.75  880.66   -1.91 (VIOLATED)
    u_reorder.port_valid[1]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_SL)  873.83  871.74    2.09 (MET)
    u_ctrl.g_layer[1].ready_q$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)  883.98  869.64   14.34 (MET)
    g_walker[0].u_walker.walk_position[14]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  863.90  815.55   48.35 (MET)
    layer1_rsp_valid (output)             415.00  366.00   49.00 (MET)

and after it:

::

    g_walker[1].u_walker.product_high[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  878.17  812.10   66.07 (MET)
    g_walker[1].u_walker.product_high[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  871.85  805.00   66.85 (MET)
    layer1_rsp_valid (output)             415.00  331.57   83.43 (MET)
    u_tracker.slot_ok[0]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  890.70  796.71   93.99 (MET)
    layer0_req_ready (output)             415.00  318.81   96.19 (MET)

The worst paths of run 002, from ``layer1_rsp_ready`` into the enables of the
512 response data flops, are gone since the reorder buffer's ``rsp_ready``
loads only its port register. No path needed a change of the RTL, so the
bench was not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 010
   * - Synthesized cells
     - 25,158
     - 25,369
   * - Cells after placement
     - 29,497
     - 30,876
   * - Area, share of the core
     - 9,287 um\ :sup:`2` (52%)
     - 9,431 um\ :sup:`2` (52%)
   * - SLVT share after global placement
     - 3.6%
     - 14.5%
   * - WNS, TNS (ps, estimate)
     - -130, -34,700 (no setup repair)
     - +66.1, 0

Not checked here: the equivalence of the placed netlist, which stays open as
in run 002, and anything after the tree, which run 011 covers.
