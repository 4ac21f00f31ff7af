002: first placement of both levels
===================================

Both levels were taken from the netlists of run 001 (commit 545a202, 24
tracker entries) through the floorplan, the scan swap, the power grid, global
placement with scan stitching, repair and legal placement, and the slice's
abstract was written at SS, TT and FF in between.

The flow checks stopped the first attempt after global placement at both
levels. The committed constraints bound the scan inputs only by a
``set_max_delay -from`` with no input delay, so the first flop of every chain
has an unconstrained scan input: 8 endpoints in the slice, and 40 at the top
(8 of its own chains, 32 slice ``scan_in`` pins), where the first stage of the
core reset pin's synchronizer is unconstrained too. These are faults of the
constraints and stand open. To reach placement, the run read each committed
SDC through a file outside the project that added only
``set_input_delay 0 -clock core_clk`` on ``scan_in*`` (at the top also on
``core_rst_n``, and on ``fab_rst_n`` against ``fab_clk``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Die (um)
     - 129.4 x 143.1
     - 575.1 x 287.6
   * - Utilization after the floorplan and scan swap
     - 51%
     - 54%
   * - Utilization after placement and repair
     - 52%
     - 54%
   * - Cells after placement
     - 29,497
     - 47,520
   * - SLVT share
     - 3.6%
     - 2.6%
   * - Scan chains (flops)
     - 8 x 902
     - 7 x 934 to 935 on the core clock, 888 on the fabric clock
   * - Lockup latches
     - 0
     - 0
   * - WNS, TNS (ns, estimate)
     - -0.130, -34.7
     - -0.405, -133.4

Setup timing was not repaired in this run: placement only sized and buffered
for slew and load, so the slacks show where repair must start. The slice's worst
paths run from ``layer1_rsp_ready``, whose budget leaves 453 ps, into the enable
of the 512 response data flops. The top's worst paths end at the layer port
outputs behind the slice release stage.

``make floorplan-check-slice`` passed 52 checks and ``make floorplan-check-top``
71, with no failure. The placed slice with scan was proved equal to its RTL at
32 tracker entries without a reset in the job. At 25 entries the proof found
no relation between the registers until the reset was named, and at 24 entries
with the reset held for two clocks it ran out of its 1,800 s budget with no
answer (``tools/logs/equiv-slice.txt``), so the equivalence of this netlist is
not shown yet.

Not run: clock tree, routing, hold, and the sign-off command.
