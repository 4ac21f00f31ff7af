051: the top signed off whole, and three more survivors caught
=============================================================

The top's sign-off ran whole, in one run with ``-j 8 --record``, on the
layouts of run 050 (built from a clean checkout of commit 520aee7), from a
clean checkout of commit 70e3aa6, whose constraints, RTL and bench equal
those of run 050. The layout is unchanged: the picture below, drawn again
from the final DEF, is byte for byte the picture of run 050.

::

   PASS  slack        45 of 45 items passed, 611 s
   PASS  lvs          7 of 7 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 796 s
   PASS  ir           4 of 4 items passed, 1287 s
   PASS  mutants      3 of 3 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 3242 s
   PASS  exceptions   3 of 3 items passed, 13692 s
   PASS  clocks       13 of 13 items passed, 13692 s
   PASS  constrained  19 of 19 items passed, 13692 s
   PASS  sdc          24 of 24 items passed, 13696 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(lock, size, structure, placement, crossings, design, equiv, rtl, bench,
grid, coverage, electrical, parasitics, corners, macros, power and routing
pass too.) The figures of the checks that run 050 also ran are the same:
setup +3.8 ps at SS, functional hold +22.2 ps and shift hold +11.4 ps at FF,
165,370 um\ :sup:`2`, static drop 1.66% at the top (estimates on the fakeram
and PLL views). Together with the slice's SIGNOFF PASS of run 050 on the same
layouts, both levels are signed off.

The timing audit
----------------

From the four checks that share the audit:

::

   sdc pass target/ref_clk 26.04 ns (at most 26.04)
   exceptions pass reasons 0 of 13 exceptions have no reason
   exceptions pass paths 0 of 13 exceptions match no path in any mode
   clocks pass port_skew/func/SS/core_clk 0.038006 ns (at most 0.04715), 0 of 892 port registers over
   clocks pass port_skew/shift/SS/test_clk 0.04292 ns (at most 0.5), 0 of 7440 port registers over
   clocks pass slew/func/TT 27.345 ps (at most 60), 0 of 7442 pins over
   constrained pass endpoints/func 0 endpoints are unconstrained
   constrained pass endpoints/shift 0 endpoints are unconstrained
   constrained pass crossings/func every path between clocks is timed or bounded

The run recorded 13 exceptions covering 368 endpoints, 45,958 timed
endpoints, and no delay limit beyond 0.943 ns. The port registers of
``core_clk`` are the closest to a bar: 38.0 ps from their mean arrival
against 47.15 ps at SS.

The audit runs one timer session for each mode, each on one thread, and each
session sweeps the port bits twice, with the path exceptions held back and
then applied. Run 050 started the four checks with ``-j 1``, so the two
modes could only run one after the other. Here, with ``-j 8``, the shift
session started beside the functional one, and the whole run took 3 h 48 min.
Its pace, sampled every five minutes from the sessions' output:

.. list-table::
   :header-rows: 1

   * - Mode
     - Sweep
     - From, to
     - Minutes
   * - func
     - exceptions held back
     - 04:54 to 06:06
     - 72
   * - func
     - exceptions applied
     - 06:17 to 07:40
     - 83
   * - shift
     - exceptions held back
     - 04:56 to 06:45
     - 109
   * - shift
     - exceptions applied
     - 06:50 to 08:20
     - 90

Each sweep reads about 35 bits in five minutes, some 8 s a bit, through the
wide input groups (``axi_rdata``, the AHB and layer request inputs), and
several hundred in five minutes through the outputs. Run 050's figure of
7.5 s a bit came from the first of those stretches and was taken for the
whole sweep, which overstated the time left. The functional sessions here
took the same 72 minutes for their first sweep as in run 050.

The four 'tool:' rows are gone from ``signoff/pending``, which is now empty.
``make top-constraints`` stays among the project's own checks.

Tests for the survivors
-----------------------

Two checks were added to the bench, each from a rule now stated in the
specification:

- ``power_up``: PLL_CTRL clears at the first rising edge of ``fab_clk`` with
  both resets low, so no edge of ``core_clk_out`` rises later than one core
  period after the second such edge (interface specification, power-up).
  The design's last rising edge comes 3.0 to 3.7 ns after both resets fall,
  against a bound of 4.75 ns. Commit 65c9f0e.
- ``joins``: when both layers of a slice ask for a header lookup in the same
  cycle, the layer that was not granted last goes first (specification,
  slice units, header cache). Four rounds give layers 0 and 1 a compressed
  span in the same cycle after one of them was granted last; the other
  layer's first body line must reach AR first, which it does by one cycle
  in every round. Commit 0ea4b29.

The sign-off's bench, coverage, gate simulation and mutants checks were run
again at both levels with the bench of commit 0ea4b29, on the same layouts
(``--only bench,coverage,mutants,gatesim`` with their own ``--out``):

::

   tpc_top   mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   tpc_top   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   tpc_slice mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   tpc_slice mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   tpc_slice coverage lines 100 % (at least 90), 651 of 651 covered
   tpc_top   coverage branches 99.668 % (at least 90), 601 of 603 covered

Bench (15 and 17 items) and gate simulation (24 items) pass at both levels.
The top's survivor ``tpc_reset_sync.sv:12`` is now caught by ``power_up``,
and the slice's ``tpc_header_cache.sv:96`` (mutants 3 and 28) by ``joins``.
Four slice survivors remain, each with its reason in the README: word 22 of
the grant queue (``tpc_shift_queue.sv:44``), the lost resets of
``compare_valid`` (``tpc_tracker.sv:176``, ``tpc_header_cache.sv:117``) and
descriptor words 6 and 7 (``tpc_slice_ctrl.sv:105``). The slice's bench
drives it from the top, which never fills the grant queue past about seven
entries and never sends words 6 or 7. A slice reset of fewer than three
edges comes only from a ``core_rst_n`` pulse shorter than the four core
cycles that the interface specification asks for, which it says may be
missed, so no test of specified behaviour reaches them through the top's
ports.

What was not run: the slice's whole sign-off again (run 050's SIGNOFF PASS
stands on the same layouts; only its bench, coverage, gate simulation and
mutants ran with the new bench), the top's whole sign-off with the new bench
(the same four checks ran instead), and an SDF-annotated gate simulation.

.. image:: 050-closure.png
