055: the whole sign-off of run 054's layouts
============================================

Run 054 laid both levels out again with six port mends, but the top's timing
audit was not run on those layouts, and the slice's sign-off had one surviving
mutant that only the slice bench's new ``sleep_owed`` run reaches. This run
signs off the same layouts whole at both levels, from commit ffe870a, which
changes only the slice bench and documents after run 054's layouts. On the
same machine, ``make final-slice views-slice gds-top views-top THREADS=8``
first found nothing to rebuild, since no stage's inputs had changed.

The slice
---------

``signoff run signoff/tpc_slice.toml -j 14 --record``, about 10 minutes:

::

   PASS  coverage     3 of 3 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 600 s
   SIGNOFF PASS tpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   mutants pass all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   coverage pass lines 100 % (at least 90), 660 of 660 covered
   coverage pass branches 100 % (at least 90), 312 of 312 covered

The survivor of run 054, ``rtl/tpc_reorder.sv:169``, is now caught, by the
``sleep_owed`` run of the slice bench. The top's bench alone gives 90.0% of
all mutants and of control ones, and 100.0% of lines and 99.7% of branches
(the notes under those checks). Every recorded figure equals run 054's:
setup +9.4 ps at SS, hold +11.0 ps at FF, 19,094 um\ :sup:`2`, 26,106
synthesized cells, 20.363 mW (an estimate on the fakeram views).

The top
-------

``signoff run signoff/tpc_top.toml -j 8 --record``, started once the
slice's run had ended, so that ``levels`` finds it. It took 4 h 17 min
(15,405 s), the timing audit most of it, with its two modes side by side:

::

   PASS  mutants      3 of 3 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3818 s
   PASS  clocks       13 of 13 items passed, 15401 s
   PASS  exceptions   3 of 3 items passed, 15401 s
   PASS  constrained  19 of 19 items passed, 15401 s
   PASS  sdc          24 of 24 items passed, 15405 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(lock, placement, size, design, structure, crossings, equiv, rtl, bench,
power, grid, lvs, coverage, parasitics, electrical, slack, corners, routing,
ir, gatesim and macros pass too.) The worst path of each mode and corner, and
the audit's main items:

::

   setup/func/SS 0.013535 ns (at least 0), axi_rdata[62] to u_datapath.u_axi_master.beat_data[62]$_DFFE_PP_/D
   hold/func/FF 0.023616 ns (at least 0), u_datapath.u_axi_master.beat_data[137]$_DFFE_PP_/QN to u_datapath.u_axi_master.beat_data[133]$_DFFE_PP_/SI
   setup/shift/SS 3.5296 ns (at least 0), scan_en to u_datapath.u_staging.replay_data0[195]$_DFFE_PP_/SE
   hold/shift/FF 0.01445 ns (at least 0), u_desc_cdc.held_descriptor[79]$_DFFE_PP_/QN to u_desc_cdc.copy_descriptor[79]$_DFFE_PP_/D
   clocks pass port_skew/func/SS/core_clk 0.034771 ns (at most 0.04715), 0 of 895 port registers over
   constrained pass endpoints/func 0 endpoints are unconstrained
   constrained pass endpoints/shift 0 endpoints are unconstrained
   exceptions pass paths 0 of 13 exceptions match no path in any mode

Against run 054's partial run, three recorded figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 054 (every check but the audit)
     - Run 055 (whole)
   * - Timed endpoints
     - 45,958 (recorded in run 053)
     - 46,022
   * - Excepted endpoints
     - 368 (recorded in run 053)
     - 370
   * - Power, with each slice at its own run's power (estimate)
     - 112.341 mW (recorded in run 053)
     - 112.246 mW
   * - Top drop, VDD and VSS
     - 1.281%, 1.527%
     - 1.655%, 1.532%

The endpoint counts come from the audit, which run 054 did not run, so the
table kept run 053's, and they grow with the mended RTL. Run 054's top run
started before the slice's own run had ended, so it found no power for the
slices, and its VDD drop of 1.281% left their load out. This run counts each
slice at 20.36 mW, as run 053 did, and reads 1.655%, close to run 053's
1.657%. The README and the integration guide now give this run's drop.

The project's own checks
------------------------

The ten checks other than ``ir-drop`` ran from 16:11 to 17:12 beside the top's
audit, on the same layouts (``make own-checks`` with that list), and
``make ir-drop`` ran after the top's run, since it reads the top's report:

::

   scan: PASS every chain shifts its pattern out after its length
   unknown: PASS 20 control outputs known in all 10630 checks from 20.0 ns to 2677.5 ns
   flat: PASS func SS: setup +10.6 ps (TNS 0.0 ps), hold +30.2 ps, 0 of 37073 registers untimed
   flat: PASS func FF: setup +210.0 ps (TNS 0.0 ps), hold +11.4 ps, 0 of 37073 registers untimed
   flat: PASS shift SS: setup +2537.0 ps (TNS 0.0 ps), hold +14.4 ps, 0 of 37073 registers untimed
   flat: PASS shift FF: setup +3785.8 ps (TNS 0.0 ps), hold +11.4 ps, 0 of 37073 registers untimed
   flat: PASS core clock skew SS: 56.5 ps over 36161 registers of both levels (at most 100 ps)
   flat: PASS core clock skew FF: 32.7 ps over 36161 registers of both levels (at most 100 ps)
   slvt: PASS all levels: 12,811 SLVT of 214,754 cells, 6.0% (at most 35%)
   area: PASS slice utilization 53.7% (target 54%, 53.5% to 54.5% at its precision)
   area: PASS channel u_slice2 to u_slice3 10.422 um (at most 12 um)
   power: PASS idle standard-cell power 1.774 mW is 3.6% of full load 49.386 mW (at most 15%)
   constraints: PASS, 0 of 2 modes failed
   checks: 10 passed, 0 failed
   ir: PASS VDD: 2.042% (0.387% at tpc_slice + 1.655% at tpc_top, at most 3%)
   ir: PASS VSS: 1.925% (0.393% at tpc_slice + 1.532% at tpc_top, at most 3%)
   ir: PASS VDD_PLL: 0.000% at tpc_top (at most 2%)
   ir: PASS VSS_PLL: 0.000% at tpc_top (at most 2%)

The flat lines are shortened. Every figure but the drop equals run 054's.
Both levels are thus signed off whole on the layouts of run 054, and all 11
own checks pass on them. ``make signoff`` as one command was not run; its
three parts ran one after the other as above.

.. image:: 054-port-mends.png
   :width: 100%

The picture is run 054's top, since this run judged the same layouts.

CI
--

``.ci/run`` in a fresh clone of commit ffe870a with an empty HOME passed 10 of
10 steps in about 25 minutes, while the top's sign-off ran beside it.

Not run: a gate simulation with SDF delays. Figures of power, drop and the
SRAM paths rest on the fakeram and PLL views and are estimates.
