052: a bench of the slice alone, and the last four survivors caught
===================================================================

After run 051 four slice mutants survived the top's bench. None of them can be
reached through the top's ports, which is where that bench drives the slice:

.. list-table::
   :header-rows: 1

   * - Mutant's place
     - What it changes
     - Why the top's bench cannot reach it
   * - ``tpc_shift_queue.sv:44``
     - word 22 of the grant queue
     - the top never lets more than about 7 grants wait
   * - ``tpc_tracker.sv:176``
     - the reset of ``compare_valid``
     - shows only under a slice reset of fewer than three edges
   * - ``tpc_header_cache.sv:117``
     - the reset of ``compare_valid``
     - as above
   * - ``tpc_slice_ctrl.sv:105``
     - descriptor words 6 and 7
     - the top never writes them

The specification now states the slice at its own pins (specification,
section "Slice ports"): grants in request order with no bound on their delay,
so that up to 24 requests may wait; beats in either order, a cycle or more
after their grant, and beats for other slices ignored; configuration words 6
and 7 unused; a synchronous reset that one low cycle completes. The new bench
``tb/tpc_slice_tb.sv`` drives one slice that way, with the top bench's layer
pipes, span mapping and scoreboard, in four runs, and sign-off runs it as the
slice's extra bench (``signoff/tpc_slice.toml``) for coverage and mutants. The
design is unchanged (commit a850a30).

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Catches
   * - ``slice_traffic`` (seeds 1 and 2)
     - both layers, tiled and compressed spans, grants late and sent back,
       beats in either order, beats for other slices, ready stalls
     - -
   * - ``grant_backlog``
     - 23 requests wait for their grants while ``req_ready`` holds the 24th,
       which must be taken in the cycle of the first grant
     - ``tpc_shift_queue.sv:44``
   * - ``unused_words``
     - writes words 6 and 7 of both layers between spans; both layers must
       stay ready and serve their spans
     - ``tpc_slice_ctrl.sv:105``
   * - ``short_reset``
     - ``rst_n`` low for one cycle at 40 points of a tiled and of a
       compressed span; no line request or beat may follow until a new span
       is taken, which must then be served
     - ``tpc_tracker.sv:176``, ``tpc_header_cache.sv:117``

Each catch was first seen by hand, on the mutated slice netlists that run 051's
sign-off left: every run passes on the unmutated netlist, and the run named
above fails on each mutant. ``make bench-slice`` runs the five runs in
Verilator and in the simulator (10 of 10 pass, about 12 s), and CI runs it as
its tenth step.

Sign-off
--------

The slice's function checks, ``--only`` with their own ``--out``, on the
sources of commit a850a30:

.. list-table::
   :header-rows: 1

   * - Figure
     - Both benches
     - The top's bench alone (run 051)
     - Bar
   * - Mutants, all
     - 30 of 30
     - 28 of 30 (93.3%)
     - 85%
   * - Mutants, control
     - 20 of 20
     - 18 of 20 (90.0%)
     - 70%
   * - Line coverage
     - 100% (651 of 651)
     - 100%
     - 90%
   * - Branch coverage
     - 100% (310 of 310)
     - 99.7%
     - 90%

An extra bench counts for coverage and mutants but not in a ``--release`` run,
where the top's bench alone is judged; it meets the bars there too.

The slice's whole sign-off then ran with ``-j 8 --record`` from a clean
checkout of commit a850a30, on the layouts of run 050 (a clean checkout of
commit 520aee7 builds them; the later commits change only the bench, scripts,
sign-off configuration and documents). It gave ``SIGNOFF PASS tpc_slice: 28
passed`` in about 12 minutes, the mutants check taking 721 s. Every other
figure equals run 050's: setup +7.2 ps at SS, hold +10.2 ps at FF, 19,056
um\ :sup:`2` against the goal of 19,100, 20.379 mW (an estimate on the
fakeram and PLL views), 25,363 synthesized cells, 40,695 timed endpoints and
5 exceptions over 16 endpoints. The recorded figures equal the rows already in
``runs/signoff.csv``. The top's ``levels`` check passed with this slice run.

The layout picture, drawn again from the final DEF, is that of run 050:

.. image:: 052-slice-signoff.png
   :width: 50%

Not run here: a gate simulation with SDF delays, as before; the report lines of
this run were not kept, since the machine that ran it was replaced. Run 053
rebuilds both levels on the new machine and runs ``make signoff`` whole.
