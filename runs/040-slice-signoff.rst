040: slice at 54% and its sign-off
==================================

The slice was laid out again from its synthesis (25,369 cells after the
constraint changes of run 012) with the core sized from the growth that run
011 showed, 1.20 in place of 1.15, and taken to its final views and GDS at 8
threads. The sign-off command then ran whole on it
(``signoff run signoff/tpc_slice.toml -j 4``). Paths that touch the SRAMs,
and the power and drop, rest on the fakerams' typical views and stated power,
so those figures are estimates.

A first layout of this run also tied the test enable of the 475 inferred
clock gates to ``test_mode``, so that the slice would read that port. Its
sign-off showed the idea wrong: the ``bypass`` run failed from every start on
the routed netlist, because with ``test_mode`` high the block also runs its
function on ``test_clk``, the gates then stood open, and the flops behind
them, which have no hold multiplexer, took every edge:

::

   fail final/test=bypass: fails from seed1, seed2, seed3, ones: BENCH FAIL,
     after: ERROR at 15895.810 ns, cycle 1590: layer 3 line 00a010000 beat 0: data 7070352d...

The gates keep ``scan_en`` as their test enable, and ``test_mode`` stands in
the slice's ``[[allow]]`` list as an unread input with that reason. The layout
below is the second one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func`` (ps)
     - +36.1
     - +109.0
     - +137.4
   * - Hold slack, ``func`` and ``shift`` (ps)
     - +28.5
     - +19.4
     - +10.4
   * - Register clock arrival (ps)
     - 279.5
     - 199.8
     - 155.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 133.1 x 143.1 um, 130.95 x 140.94 um
   * - Utilization (cells, taps and SRAMs over the core)
     - 54.0%
   * - Placed cells, registers
     - 34,816, 7,370
   * - Clock skew, port register skew, clock pin slew
     - 20.1 ps, 10.3 ps, 25.9 ps
   * - Router markers, DRC markers (stock rules aside)
     - 0, 0
   * - Wire, vias
     - 267,048 um, 326,800
   * - Power at TT (estimate), of it the SRAMs
     - 20.5 mW, 15.0 mW
   * - Static drop (estimate)
     - 3.9 mV (0.56%, limit 1%)
   * - Mutants caught (all, control)
     - 26 of 30 (86.7%), 18 of 20 (90%)
   * - Coverage (lines, branches)
     - 100%, 99.7%

Verdict
-------

The first whole run on this layout failed three checks:

::

   SIGNOFF FAIL tpc_slice (not signed off): 25 passed; failed: mutants, gatesim, record

``mutants`` failed only because its pending row had nothing left under it,
and ``record`` compared with figures recorded before this layout. ``gatesim``
failed every run from seed 1 and from all ones, on both netlists, since the
bench again held the reset pins low from time 0: with no falling edge, the
core's power-up flag kept its random start value, the burst count was never
cleared, and no AR went out. The bench now drops the pins before the first
clock edge again, and every gate run passes from all four start states. A run
with ``--record`` wrote the figures to ``runs/signoff.csv``, and the next whole
run passed:

::

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Survivors
---------

Four of the 30 mutants over all modules survive, and two of the 20 in control
logic. None was proved equivalent, and each is listed as a weakness of the
bench:

- ``tpc_header_cache.sv:95``, two mutants that give walker 0 strict priority
  for header lookups. A walker cannot look up in the cycle after a grant, so
  the other waits one cycle more at each collision; the interface
  specification gives no lookup latency bound that a test could hold.
- ``tpc_shift_queue.sv:43``, which changes word 22 of the grant queue only.
  Probes over all runs never saw more than 7 requests waiting in a slice,
  since the top holds at most two queued requests ahead of its pipeline. A
  bench of the slice alone that holds grants back would reach it.
- ``tpc_tracker.sv:176`` and ``tpc_header_cache.sv:116`` (control), a lost
  reset of ``compare_valid``. Both registers are cleared by their sources at
  the second reset edge, and a core reset gives the slice at least three
  edges. Only a one-edge reset would show them, which the specification
  leaves as possibly missed.
- ``tpc_slice_ctrl.sv:105`` (control), which changes only descriptor words 6
  and 7. A formal run of the top's descriptor sender (not committed) showed it
  never sends them after reset, so no test at the top reaches it.
