050: core clock output, tests for the survivors, the own checks' gaps, and the release run
==========================================================================================

The AXI and layer ports were timed on ``core_clk``, which never left the
block, so no neighbour could meet them (review case S2). The block now drives
``core_clk_out`` on the west edge beside ``ref_clk``: the core clock after the
test mux, through a clock buffer of its own (``u_core_clock_out.u_buffer``,
BUFx4f), ahead of the trunk and never gated (commit 69c7a24). Each mode's SDC
defines it as a generated clock on the port, divide by 1, sourced at the test
mux output, with no output delay; the shift SDC now names its data outputs,
so that the clock output gets none (commit 30bec8c). The testbench clocks its
AXI memory and layer agents from the port (commit 5a6fbcf).

Layout
------

The first layout with the port failed the flow's own check after global
placement:

::

   checks: FAIL timing: unconstrained endpoint core_clk_out

An output that is the source of a generated clock ends no data path, so the
check now counts it as a clock output (commit 4077355). The next layout put
a second buffer in series with the clock buffer: port buffering had treated
``core_clk_out`` as a data output (``output652``, BUFx2). Its net is now kept
from port buffering and repair (commit 9104e24), and the buffer drives the
pin alone. The tree builder leaves the buffer on the root net ahead of the
trunk (``flow/tpc_top/cts.tcl``).

``make views THREADS=8`` then rebuilt both levels from a clean checkout of
commit 520aee7 in about 8 minutes, the same layouts as a build of the same
inputs in a second folder. The slice is unchanged. The top's flow reads
+4.6 ps of setup on its own paths and +2.4 ps into the slices (run 048: +6.9
and +14.6 ps).

The release run
---------------

Every sign-off run below is on those layouts, from the clean checkout, with
the bench of commit cb91120 (the commits after 520aee7 change only the bench,
scripts and documents). The slice, whole, with ``-j 8 --record``:

::

   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed, 524 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.2 ps at SS, hold +10.2 ps at FF, outline 133.164 x 143.1 um
(19,055.8 um\ :sup:`2` against the goal of 19,100), drop 0.42%, power
20.38 mW (estimates on the fakeram and PLL views). An earlier whole run
with the bench of commit 520aee7, before the ``power_up`` test, also passed.

The top, every check outside the timing audit, ``-j 8 --record`` and its
own ``--out`` (``make signoff-session``'s list):

::

   PASS  bench        17 of 17 items passed, 460 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  electrical   13 of 13 items passed, 632 s
   PASS  slack        45 of 45 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  ir           4 of 4 items passed, 1041 s
   PASS  mutants      3 of 3 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tpc_top (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

(lock, size, structure, design, placement, crossings, grid, rtl, equiv,
parasitics, corners, power, macros and routing pass too.) An earlier run of
the physical checks alone on the same layouts, before the bench was final,
gave the same slack, drop and DRC, and failed only ``goals``, for want of
the bench's throughput figure.

From the slack check: functional setup at SS +3.8 ps (the datapath's reset
stage to ``u_slice0/req_ready``), the worst scan output +30.9 ps
(``scan_out[21]``), functional hold at FF +22.2 ps, shift-mode hold at FF
+11.4 ps. The outline is 575.1 x 287.55 um (165,370 um\ :sup:`2` against
the goal of 165,500). Static drop at the top: VDD 1.30%, VSS 1.51%, the PLL
rail 0.0003% (estimates).

Mutants and tests
-----------------

New tests from the interface specification: ``set_ways`` (in ``full_sets``)
holds a line outstanding in each of the 128 in-flight sets and checks that a
second line of the set is read while the first is outstanding and a third
waits, which catches ``tpc_inflight.sv:221``; ``held_spans`` (in ``stale``)
holds spans inside a slice across a commit of a descriptor whose header base
differs, which catches ``tpc_slice_ctrl.sv:157``; ``power_up`` repeats the
power-up of both domains in mid-traffic and into and out of test mode. No
new test fails on the design.

::

   mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines 100 % (at least 90), 1303 of 1303 covered
   coverage branches 99.668 % (at least 90), 601 of 603 covered; not rtl/tpc_ahb_regs.sv:68 (else), rtl/tpc_slice_ctrl.sv:105 (else)

The slice's draw gives 26 of 30 and 18 of 20, as in run 048.

Surviving, each listed in the README with its reason: at the top,
``tpc_reset_sync.sv:12`` (the fabric power-up flag's second stage never
reset). The sign-off's mutant still copies the first stage at each fabric
clock edge, so the PLL control is still cleared at every power-up, one edge
later (the core clock stops about 2 ns later); the specification gives no
time within which it must clear. In the slice the six of run 048 stand, for
the reasons run 040 gives: a lookup priority and a grant queue depth that no
specified rule bounds, a reset of ``compare_valid`` that only a reset of
fewer than three edges would show, and descriptor words that the top never
sends.

The timing audit, third attempt
-------------------------------

Before this attempt the pace of the audit's kind of search was measured in
a timer session of the project's own (``make search-pace``, one thread,
sign-off's analysis settings, on the routed top of run 048 and on these
layouts). Seconds for one search from, or to, one port bit, functional mode:

.. list-table::
   :header-rows: 1

   * - Constraints applied
     - From an input bit
     - To an output bit
   * - clocks, uncertainty and case analysis
     - 0.3 to 0.6
     - 0.01
   * - and the 5% derates
     - 4.3
     - 0.01
   * - and the scan and reset bounds
     - 4.5
     - 0.01
   * - and the crossing exceptions (as committed)
     - 5.3 to 5.4
     - 0.01
   * - the same, bounds started at the launching registers
     - 4.3
     - 0.01

Most of the time is the derates: with them the timer keeps the arrivals of
some 15,000 launching clock pins apart for clock reconvergence, 39 million
arrivals in place of 4 million (0.09 s a search with reconvergence off). The
derates are the specification's 5% margin, and reconvergence is a setting of
the timer, not of the constraints. The exceptions written between clocks
cost about 1 s a search from an input. Bounds that start at the crossings'
launching registers (``scripts/pace_crossings.func.sdc``) gave the same 289
crossing paths, the same slack at each of 19,300 endpoints, and about 20%
less per search, which puts the whole audit at about 4.3 hours against 4.5.
They were not taken into the constraints: they do not bring the audit within
a session, and a crossing register left off their hand-kept lists would be
timed as synchronous.

The four audit checks were started on the release layouts in a run of their
own (``--only sdc,exceptions,clocks,constrained -j 1 --out``), at the head
of the session, beside the other sign-off runs. Its first functional sweep (2,681 port bits) ran from 01:44 to 02:56, 72
minutes, most of it beside the layout checks; its second sweep had read 359
bits 45 minutes later, about 7.5 s a bit; shift mode had not begun. At that
pace the second sweep alone needs about five hours more, so the audit cannot
report within the session, and the four items stay as 'tool:' rows in
``signoff/pending``, with ``make top-constraints`` standing in.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Where it stopped
   * - run 043
     - first attempt, six times the tools' time-out, beside other runs
     - about 2,100 of 2,813 pins of the first functional sweep after two
       hours, 3.4 s a pin
   * - run 048
     - sign-off 1.6d, the four checks alone, ``-j 2``
     - 388 bits of the first functional sweep after 35 minutes, about 3.8 s
       a bit; stopped, since run 046's second sweep had taken 17 s a bit
   * - run 050
     - the layout with ``core_clk_out``, at the head of the session, the
       pace measured beforehand (above)
     - the first functional sweep done in 72 minutes; 359 bits of the second
       after a further 45 minutes

The project's own checks
------------------------

The clock gate's Liberty lets the open timer pass no rising edge through a
gate whose test enable is held at 1: the condition ``(ENA) + (!ENA * SE)`` on
the falling arc from CLK to GCLK disables the rising arc that has none. Flat
timing and ``make top-constraints`` now load a copy of the kit's view made at
run time without that condition, and count the registers that see their
edge (commits 4d67264 and 520aee7). In shift mode 1,141 of 36,942 registers
were timed before and every one after. ``make top-constraints`` now also
fails on unconstrained endpoints in both modes. On the release layouts, with
``THREADS=4`` (``ir-drop`` on the top's report of this run):

::

   flat: PASS func SS: setup +9.9 ps (TNS 0.0 ps), hold +27.7 ps, 0 of 36942 registers untimed
   flat: PASS func FF: setup +209.3 ps (TNS 0.0 ps), hold +9.8 ps, 0 of 36942 registers untimed
   flat: PASS shift SS: setup +2721.7 ps (TNS 0.0 ps), hold +19.0 ps, 0 of 36942 registers untimed
   flat: PASS shift FF: setup +3873.2 ps (TNS 0.0 ps), hold +9.8 ps, 0 of 36942 registers untimed
   flat: PASS core clock skew SS: 54.0 ps over 36030 registers of both levels (at most 100 ps)
   flat: PASS core clock skew FF: 33.2 ps over 36030 registers of both levels (at most 100 ps)
   ir: PASS VDD: 1.717% (0.421% at tpc_slice + 1.296% at tpc_top, at most 3%)
   ir: PASS VSS: 1.900% (0.387% at tpc_slice + 1.512% at tpc_top, at most 3%)
   ir: PASS VDD_PLL: 0.000% at tpc_top (at most 2%)
   slvt: PASS all levels: 12,434 SLVT of 213,708 cells, 5.8% (at most 35%)
   area: PASS slice utilization 53.7% (target 54%, 53.5% to 54.5% at its precision)
   area: PASS channel u_slice2 to u_slice3 10.260 um (at most 12 um)
   power: PASS idle standard-cell power 1.796 mW is 3.6% of full load 49.561 mW (at most 15%)
   scan: PASS every chain shifts its pattern out after its length
   unknown: PASS 20 control outputs known in all 10630 checks from 20.0 ns to 2677.5 ns
   constraints: PASS func: 4 clocks, 5444 port delays against the limits, 8 exceptions, 82 ports bounded by set_max_delay
   constraints: PASS shift: 3 clocks, 5610 port delays against the limits, 0 exceptions, 0 ports bounded by set_max_delay
   checks: 11 passed, 0 failed

``make own-check-cases`` then passed 8 of 8: each own check failed on its
bad input, the new ones included (shift-mode flat timing with the kit's
clock gate view, with 35,801 registers untimed, and a shift SDC that gives
``axi_rready`` no output delay, listed as an unconstrained endpoint).

Flat setup at SS rose from +5.7 to +9.9 ps and the skew fell from 66.4 to
54.0 ps, now that the registers behind the gates count in the mean arrival
as well. ``make clock-insertion`` measured, on the same layouts, the
insertion from ``core_clk_out`` to the mean arrival at the port registers:
650 ps (AXI) and 646 ps (layers) at SS, 351 and 367 ps at FF, 78 to 92% of
it in cells (doc/integration.rst). The review's estimate had been 610 and
180 ps, half in wires. ``make top-liberty-arcs`` lists 139 arcs on 86 pins
of the top's Liberty at each corner, all on ``fab_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 048
     - Run 050
   * - Top setup at SS (sign-off)
     - +4.3 ps
     - +3.8 ps
   * - Top hold at FF (sign-off, func and shift)
     - +22.9 ps, +15.6 ps
     - +22.2 ps, +11.4 ps
   * - Flat shift-mode registers timed
     - 1,141 of 36,942
     - 36,942 of 36,942
   * - Core clock skew, SS
     - 66.4 ps
     - 54.0 ps
   * - Static drop, VDD over both levels
     - 2.08%
     - 1.72%
   * - Top mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20

What was not run: the whole top in one sign-off run (the audit's four are
in a run of their own), and an SDF-annotated gate simulation.

.. image:: 050-closure.png
