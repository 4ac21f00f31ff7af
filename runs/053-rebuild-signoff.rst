053: both levels rebuilt on a new machine, and make signoff whole
================================================================

The machine that had built the layouts of run 050 was replaced, and every
build result was lost with it. A clean checkout of commit a850a30 rebuilt
both levels with ``make views THREADS=8`` in 5 min 34 s. The commits since
520aee7 change only the bench, scripts, sign-off configuration and documents,
so the layouts should be those of run 050, and they are: the pictures drawn
from the rebuilt final DEFs (``make picture-top-stage TOP_PICTURE_WIDTH=1200``
and ``make picture-slice-final``) equal those of runs 050 and 052 byte for
byte, and every sign-off figure below equals run 050's.

``make signoff THREADS=8`` then ran from the same checkout, moved on to commit
2e87c33 (documents only): the slice's sign-off, the top's whole sign-off with
its timing audit, and the project's own checks.

The slice
---------

::

   PASS  coverage     3 of 3 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   coverage pass lines 100 % (at least 90), 651 of 651 covered
   coverage pass branches 100 % (at least 90), 310 of 310 covered
   mutants pass all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   goals pass die_area_um2 19056 (at most 19100)

The notes under coverage and mutants give the figures of the top's bench
alone, which is what a ``--release`` run judges: lines 100.0%, branches
99.7%, mutants 93.3% of all and 90.0% of control. Setup +7.2 ps at SS, hold
+10.2 ps at FF, 20.379 mW (an estimate on the fakeram and PLL views), 25,363
synthesized cells, 40,695 timed endpoints.

The top
-------

::

   PASS  mutants      3 of 3 items passed, 2241 s
   PASS  drc          3 of 3 items passed, 3106 s
   PASS  clocks       13 of 13 items passed, 14769 s
   PASS  exceptions   3 of 3 items passed, 14769 s
   PASS  constrained  19 of 19 items passed, 14769 s
   PASS  sdc          24 of 24 items passed, 14771 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(lock, size, structure, placement, design, crossings, equiv, rtl, grid,
coverage, bench, parasitics, electrical, slack, corners, power, lvs, gatesim,
ir, routing and macros pass too.) The run took about 4 h 6 min (14,771 s), the timing audit
most of it. The recorded figures equal run 051's: setup +3.8 ps at SS, hold
+11.4 ps at FF (shift mode), 165,370 um\ :sup:`2`, 45,958 timed endpoints, 13
exceptions over 368 endpoints. The worst path of each mode and corner:

::

   setup/func/SS 0.003795 ns (at least 0), u_core_reset.u_datapath_reset_stage.q$_DFF_PP0_/QN to u_slice0/req_ready
   hold/func/FF 0.022198 ns (at least 0), u_datapath.u_axi_master.beat_data[211]$_DFFE_PP_/QN to u_datapath.u_axi_master.beat_data[24]$_DFFE_PP_/SI
   setup/shift/SS 3.5412 ns (at least 0), scan_en to u_datapath.u_inflight.age[504]$_DFFE_PP_/SE
   hold/shift/FF 0.011441 ns (at least 0), axi_rvalid to u_datapath.u_axi_master.beat_data[148]$_DFFE_PP_/D
   clocks pass port_skew/func/SS/core_clk 0.038006 ns (at most 0.04715), u_core_reset.g_slice_reset[1].u_slice_reset_stage.q$_DFF_PP0_/CLK at 0.8054, mean 0.7673; 0 of 892 port registers over
   constrained pass endpoints/func 0 endpoints are unconstrained
   constrained pass endpoints/shift 0 endpoints are unconstrained

The audit's two timer sessions started at 12:33, one for each mode, and each
swept the port bits twice. Their pace, sampled every five minutes from the
sessions' output (the starts of second sweeps lie between two samples):

.. list-table::
   :header-rows: 1

   * - Mode
     - Sweep
     - From, to
     - Minutes (run 051)
   * - func
     - exceptions held back
     - 12:33 to 14:04
     - about 91 (72)
   * - func
     - exceptions applied
     - 14:04 to 15:24
     - about 80 (83)
   * - shift
     - exceptions held back
     - 12:33 to 14:27
     - about 114 (109)
   * - shift
     - exceptions applied
     - 14:40 to 16:31
     - about 111 (90)

The slow stretch of each sweep is again the wide input groups, about 35 bits
in five minutes; the outputs go at several hundred bits in five minutes. The
machine also ran CI for 17 minutes at the start of the audit.

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the same layouts:

::

   scan: PASS every chain shifts its pattern out after its length
   unknown: PASS 20 control outputs known in all 10630 checks from 20.0 ns to 2677.5 ns
   flat: PASS func SS: setup +9.9 ps (TNS 0.0 ps), hold +27.7 ps, 0 of 36942 registers untimed
   flat: PASS func FF: setup +209.3 ps (TNS 0.0 ps), hold +9.8 ps, 0 of 36942 registers untimed
   flat: PASS shift SS: setup +2721.7 ps (TNS 0.0 ps), hold +19.0 ps, 0 of 36942 registers untimed
   flat: PASS shift FF: setup +3873.2 ps (TNS 0.0 ps), hold +9.8 ps, 0 of 36942 registers untimed
   flat: PASS core clock skew SS: 54.0 ps over 36030 registers of both levels (at most 100 ps)
   flat: PASS core clock skew FF: 33.2 ps over 36030 registers of both levels (at most 100 ps)
   ir: PASS VDD: 2.078% (0.421% at tpc_slice + 1.657% at tpc_top, at most 3%)
   ir: PASS VSS: 1.904% (0.387% at tpc_slice + 1.517% at tpc_top, at most 3%)
   ir: PASS VDD_PLL: 0.000% at tpc_top (at most 2%)
   slvt: PASS all levels: 12,434 SLVT of 213,708 cells, 5.8% (at most 35%)
   area: PASS slice utilization 53.7% (target 54%, 53.5% to 54.5% at its precision)
   area: PASS channel u_slice2 to u_slice3 10.260 um (at most 12 um)
   power: PASS idle standard-cell power 1.796 mW is 3.6% of full load 49.561 mW (at most 15%)
   constraints: PASS func: 4 clocks, 5444 port delays against the limits, 8 exceptions, 82 ports bounded by set_max_delay
   constraints: PASS shift: 3 clocks, 5610 port delays against the limits, 0 exceptions, 0 ports bounded by set_max_delay
   checks: 11 passed, 0 failed

The flat and constraints lines are shortened. Every figure equals run 050's
but the top's share of the VDD drop, which the check reads from the top's sign-off report:
1.657% here and 1.66% in run 051, against 1.296% from the report that run 050
read. Its cause was not looked into. The summed drop of 2.08% stays under the
3% of the specification.

``make signoff`` ended with status 0 after 4 h 54 min. One rebuild from a
clean checkout has thus given SIGNOFF PASS at both levels with every own check
passing. Figures of power, drop and the SRAM paths rest on the fakeram and PLL
views and are estimates.

The picture, drawn from the rebuilt final DEF, is run 050's byte for byte:

.. image:: 050-closure.png
   :width: 100%

Not run: a gate simulation with SDF delays, as before.
