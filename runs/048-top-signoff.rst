048: the slice's scan_out bound counts its own clock insertion, and both levels' sign-off
=========================================================================================

On a new machine (15 cores, 47 GB), ``make views THREADS=8`` first rebuilt
both levels at commit 813efbf in about 7 minutes. That build reproduced the
layouts of run 046: the layout tool's extraction read +9.5 ps on
scan_out[28], the path that missed by 1.3 ps at sign-off in run 046.

Where the scan_out[28] path lost its time
-----------------------------------------

Read on that build (SS, functional constraints, the final extraction):

- In the slice, the path from the last flop of chain 4 to ``scan_out[4]``
  took 260.4 ps, against the slice's bound of 520 ps: the flop's QN at
  130.6 ps, the output buffer and two hold buffers (BUFx2). The slice's
  view gave 545.8 ps from its clock pin, so the slice's clock insertion
  (about 285 ps) is in the arc.
- In the top, 17 repeaters (BUFx6f and BUFx12f, slews of 13 to 21 ps) took
  397 ps over 490 um, from slice 3 to the west scan pins. The layout tool's
  own estimate of the best wiring for that distance was 164 ps.

The slice's bound was wrong, not the top's route: the top's bound of 943 ps
on ``scan_out`` ignores the top's clock latency up to the slice's clock pin,
but the slice's view counts its own insertion into the arc, and the slice's
budget (943 - route 416 = 520) had left that insertion out. With it, the
bound is 943 - 416 - 290 = 237 ps, rounded to 230 (commit 647bbf4,
doc/budgets.rst).

A repair of the routed top alone was tried on a copy of the last ECO stage
and not kept: the layout tool's routed-timing repair (two rounds, setup
margin 20 ps) gained 5.4 ps on scan_out[28] by upsizing the first repeater,
and left the chain as it was.

The layouts of run 048
----------------------

With the 230 ps bound, ``make views THREADS=8`` rebuilt both levels in the
same way (commit 647bbf4; a build in a second folder gave the same final
DEF of each level). The slice's scan outputs take 201.7 to 222.7 ps (the
slice's worst setup slack, 7.3 ps in the flow, is now on ``scan_out[1]``);
at the top, the layout tool's extraction reads +43.8 ps on scan_out[28], and
the worst scan output is scan_out[17] at +30.5 ps.

Slice: signed off
-----------------

Whole run, ``-j 4``, then again with ``-j 6 --record`` (the lines below are the second's):

::

   PASS  slack        36 of 36 items passed, 71 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 820 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +7.2 ps at SS, hold +10.2 ps at FF, power 20.36 mW and static drop
0.42% (estimates, on the fakeram and PLL views), 25,363 synthesized cells,
cell area 4,989.4 um\ :sup:`2`. The first of the two runs failed only
``record``, on the sum of the slice's max delays (0.74 ns, recorded as 1.03
ns before the new bound); the second wrote the new figures to
``runs/signoff.csv``.

Top: every check but the timing audit
-------------------------------------

First the slack and electrical checks alone (``--only slack,electrical
-j 6``): 45 of 45 slack items pass, and the pending row for scan_out[28]
failed because nothing failed under it any more. Then every check except
the four of the timing audit, with ``-j 6`` and its own ``--out``:

::

   PASS  equiv        6 of 6 items passed, 548 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  electrical   13 of 13 items passed, 668 s
   PASS  slack        45 of 45 items passed, 671 s
   PASS  power        5 of 5 items passed, 674 s
   PASS  bench        16 of 16 items passed, 718 s
   PASS  coverage     3 of 3 items passed, 1057 s
   PASS  rtl          6 of 6 items passed, 1119 s
   PASS  ir           4 of 4 items passed, 1200 s
   PASS  gatesim      22 of 22 items passed, 1346 s
   PASS  routing      6 of 6 items passed, 1394 s
   PASS  mutants      3 of 3 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 3230 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 8383.7, recorded as 8008.4 (within 160)
   SIGNOFF FAIL tpc_top (not signed off): 25 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults; not run: clocks, sdc, constrained, exceptions

(lock, size, structure, design, placement, grid, crossings, macros,
parasitics and corners pass too.) ``record`` compared with the top's figures
of run 043, which were never recorded again; the same checks were run once
more, with ``-j 8 --record``, to write this run's figures:

::

   PASS  slack        45 of 45 items passed, 594 s
   PASS  drc          3 of 3 items passed, 2666 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tpc_top (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

Every check that ran passed again, with the same slack.

From the slack check: functional setup at SS +4.3 ps (``axi_rvalid`` to the
AXI master's burst count), the worst scan output +14.3 ps (scan_out[17],
from slice 2), functional hold at FF +22.9 ps, shift-mode hold at FF
+15.6 ps. Mutants: one survivor over all modules (``tpc_reset_sync.sv:12``,
the fabric power-up flag's second stage never reset) and two in control
(``tpc_inflight.sv:221``, ``complete[129]`` stuck at 0, and
``tpc_slice_ctrl.sv:157``, layer 1's ``push`` inverted in the logic of
slice 1's ``span_header_base``).

The timing audit
----------------

The four checks that share the timing audit (sdc, exceptions, clocks,
constrained) were run alone on the rebuild of run 046's layouts
(``--only sdc,exceptions,clocks,constrained -j 2``, sign-off 1.6d), to see
whether the new version ends at this size. Its functional-mode session
began 18 minutes into the run and, 35 minutes later, had read 388 port bits
of its first sweep, about 3.8 s a bit over the last 4.5 minutes, of some
2,681; shift mode had not begun. With the 17 s a bit of the second sweep in
run 046, the audit needs far more than a working session, so it was stopped
and the four items stand as 'tool:' rows in ``signoff/pending``.
``make top-constraints`` stands in for them (seen to fail on a functional
SDC with an eased AXI output budget and an exception without its reason):

::

   constraints: PASS func: 3 clocks, 5444 port delays against the limits, 8 exceptions, 82 ports bounded by set_max_delay; 0 findings
   constraints: PASS shift: 2 clocks, 5610 port delays against the limits, 0 exceptions, 0 ports bounded by set_max_delay; 0 findings

It does not judge unconstrained register endpoints. In shift mode the
timer's list of them held about 35,000 register data pins: the five root
clock gates (the four slices' and the datapath's) have their test enable held
at 1 in that mode, and the open timer passes no clock edge through such a
gate, so the registers behind them are untimed there (a D pin in slice 2:
no path, constrained or not). Sign-off times them, and its slack check
passes in shift mode. The project's flat timing has the same gap in shift
mode: it times only the registers outside those gates, which is listed as a
weakness in the README.

The project's own checks
------------------------

On the same layouts, each target with ``THREADS=4`` (``ir-drop`` on the
top's report of this run), all pass:

::

   flat: PASS func SS: setup +5.7 ps (TNS 0.0 ps), hold +27.7 ps
   flat: PASS func FF: setup +198.8 ps (TNS 0.0 ps), hold +9.8 ps
   flat: PASS shift SS: setup +3610.2 ps (TNS 0.0 ps), hold +50.5 ps
   flat: PASS shift FF: setup +4313.1 ps (TNS 0.0 ps), hold +19.8 ps
   flat: PASS core clock skew SS: 66.4 ps over 36030 registers of both levels (at most 100 ps)
   flat: PASS core clock skew FF: 35.1 ps over 36030 registers of both levels (at most 100 ps)
   ir: PASS VDD: 2.075% (0.421% at tpc_slice + 1.655% at tpc_top, at most 3%)
   ir: PASS VSS: 1.921% (0.387% at tpc_slice + 1.534% at tpc_top, at most 3%)
   ir: PASS VDD_PLL: 0.000% at tpc_top (at most 2%)
   slvt: PASS all levels: 13,057 SLVT of 214,432 cells, 6.1% (at most 35%)
   area: PASS slice utilization 53.7% (target 54%, 53.5% to 54.5% at its precision)
   area: PASS channel u_slice2 to u_slice3 10.260 um (at most 12 um)
   power: PASS idle standard-cell power 1.812 mW is 3.6% of full load 49.794 mW (at most 15%)
   scan: PASS every chain shifts its pattern out after its length
   unknown: PASS 20 control outputs known in all 10630 checks from 20.0 ns to 2677.5 ns
   constraints: PASS, 0 of 2 modes failed

``make own-check-cases`` (each check on its bad input) then passed 7 of 8:
the channel case failed because it expected the 14.044 um of an older
floorplan, while the check had failed as it must at 14.260 um; with the
expected text widened to any width from 14 um (commit 29c26ed), the case
passes.

Flat shift-mode hold at FF rose from +0.5 ps (run 046) to +19.8 ps. Drop,
power and the paths through the SRAMs are estimates.

Next
----

The top's timing audit needs a run that ends; the three surviving mutants
need tests that catch them: a second fabric reset after the power-up flag
has risen, a run that keeps more than 129 reads in flight so that entry 129
completes, and compressed spans on slice 1's layer 1 whose header bases
differ from one span to the next.

.. image:: 048-top-signoff.png
