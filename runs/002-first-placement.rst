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
71, with no failure.

The equivalence of the placed slice is not shown. An earlier draft of the slice
RTL, at 32 entries, was proved equal with its scan chains in a minute. On the
committed RTL at 24 entries every attempt ended with no answer
(``tools/logs/equiv-slice.txt``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Job
     - Result
   * - placed, with scan
     - reset held for two clocks, 1,800 s
     - no answer at 1,331 s
   * - placed, with scan
     - as above, clock gates read as enables (which synthesis asks for), 900 s
     - no answer at 771 s
   * - placed, with scan
     - as above, registers without reset free after it
     - no answer at 784 s
   * - synthesized
     - as above
     - no answer at 900 s
   * - synthesized without clock gating
     - reset held for two clocks, 900 s
     - no answer at 900 s

No run found a trace in which the designs part. On both synthesized netlists,
with and without clock gates, the checker could not relate only the data input
of the tracker's 34-bit ``req_line`` register and one more bit, so neither the
clock gates nor the scan swap are the cause. On the placed netlist it left
thousands of points unrelated, the layer ports first. The job in
``tools/equiv.sh`` now takes the keys that synthesis names and stops at 900 s,
and CI fails on it until a proof is found.

Not run: clock tree, routing, hold, and the sign-off command.
