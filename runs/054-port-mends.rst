054: six port defects mended, both levels laid out again
========================================================

Six defects were seen at the block's ports on the RTL of run 053 (commit
6224941). Each was mended at its cause, each got a bench test that fails on
the old RTL and passes on the new one, and both levels were laid out again
from the new RTL with ``make views THREADS=8``. The layout of run 053 was not
patched: no ECO script or metal patch was written for these mends, so none
stays in the tree.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect at the ports
     - Cause
     - Mend
     - Test (run)
   * - AHB writes in the first two ``fab_clk`` cycles after ``fab_rst_n``
       rises were lost while HREADYOUT was 1
     - the transfer flag waited for the two-stage fabric reset synchronizer
     - the flag is cleared and released by the pin itself (a listed crossing
       with its reason, timed as recovery by the bound on the reset pins);
       a transfer taken while the registers are still in reset gets one wait
       state
     - writes and reads at E1 and E2 (``fabric_reset``)
   * - after a descriptor load, a header line read before the load was
       installed in the header cache
     - the top served a new request from the old read by a join or a replay,
       and its fill was not marked stale
     - a new grant bit, ``gnt_shared``, tells the slice that a grant shares an
       earlier read; the cache installs only fills of the slice's own reads,
       and a waiting walker takes a shared fill's header directly
     - cases A and B of a header rewrite (``stale``)
   * - an unknown-ID beat with RLAST ended one of the outstanding bursts, so
       ARVALID rose after a core reset while old bursts still owed beats
     - the burst count took any RLAST handshake
     - a burst ends only on an RLAST beat whose ID the in-flight table knows;
       during the drain after a core reset no unknown-ID beat may come
       (interface specification)
     - five unknown-ID beats, then a core reset (``core_reset``)
   * - the idle controller asked a slice to sleep while its lines were being
       read, closing both layers' ``req_ready`` for 8 cycles every 264
     - lines owed to a slice were not counted as activity
     - the datapath gives the controller a flag for each slice that is still
       owed a line
     - spans of 600 and 1,500 cycles of latency in slices 0 and 3 (``idle``)
   * - a core reset, or a loss of lock, withdrew ARVALID without ARREADY
     - the AR register took the core reset
     - the AR register is cleared only at power-up, holds through a core reset
       or a loss of lock until ARREADY, and its burst drains as one issued
       before the reset
     - ARREADY held 0 over a core reset (``core_reset``) and over a loss of
       lock (``lock_loss``)
   * - unknown-ID beats that came while the block slept were taken and never
       counted in STATUS.DROPPED
     - RREADY stayed 1 from a stopped register, and an R beat woke nothing
     - RVALID wakes the top datapath, and RREADY is 0 while its clock is
       stopped
     - 66 unknown-ID beats while asleep (``idle``)

The new bench was run in the simulator on the RTL of commit 6224941 and on
the mended RTL. On the old RTL five runs fail, each with the new tests'
errors, for example:

::

   fabric_reset: word write with its address phase at E1: LAYER5 word 3 (1ac) reads 00000000, expected 00010000
   core_reset:   core reset 1 cycles after ARVALID rose, 4 edges in: ARVALID 0 AR 40002c6400 ID e2, expected the AR ... held until ARREADY
   core_reset:   AR 4800101800 while 5 bursts from before the core reset are owed
   lock_loss:    core clock stopped by the loss of lock: ARVALID 0 AR 50003c9400 ID 6e, expected the AR ... held until ARREADY
   idle:         slice 0: req_ready 0 on layers 0 and 1 for 16 cycles in 2 runs between the span (4 lines, latency 600) and 256 cycles after its last beat
   idle:         STATUS.DROPPED went from 0 to 0, 3 us after 66 beats with unknown IDs were taken while the block slept
   stale:        layer 0 superblock 10 after the reload: no AR for header line 03c800002 since the load at cycle 49862

On the mended RTL all twelve runs pass in the simulator and in Verilator
(``make bench``), and the slice's own bench passes its ten runs
(``make bench-slice``).

Three checks of the bench changed with the rules: the AHB master allows
exactly the one wait state after a fabric reset, the memory model and port
monitor let an AR offered before a core reset hold until ARREADY (and fail
if ARVALID falls without it, across every reset but a power-up), and the
two-cycle RREADY rule applies while a read is outstanding, with a beat
offered when none is outstanding taken within 64 cycles. The slice bench
drives ``gnt_shared``.

Layout
------

The first layout from the new RTL met timing, but the slice's die came out
at 19,172 um\ :sup:`2`, over the goal of 19,100, and its recorded figures had
moved:

::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 19172 (at most 19100)
   FAIL  record       21 of 23 items passed, 0 s
           fail synth_cells: 26106, recorded as 25363 (within 507)
           fail wire_length_um: 2.7942e+05, recorded as 2.6654e+05 (within 5.33e+03)

The header install rule adds 743 synthesized cells to the slice (1.3% of
its cell area), and the floorplan sizes the core from the scan netlist's
cell area times a growth of 1.20. The slice's cells in fact grow by 1.19
(4,295 to 5,103 um\ :sup:`2`), so the floorplan now uses 1.19
(commit cc53a41). The slice became 133.4 x 143.1 um (19,094 um\ :sup:`2`) at
53.7% utilization, and the top stays 575.1 x 287.55 um, since its height is
set by the strip above the slices. The slice's second sign-off then failed on routing alone:

::

   FAIL  routing      5 of 7 items passed, 1096 s
           fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _12035_ and inst:u_reorder.g_queue[0].u_queue.occupied[13]$_SDFFE_PP0P_ at 90.181 35.784 um, ...
           fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt: _12035_ and inst:u_reorder.g_queue[0].u_queue.occupied[13]$_SDFFE_PP0P_ at 90.181 35.793 um

The router had kept one pin access of that flop, which breaks an M2
end-of-line rule, through every iteration, and ended with three markers,
which the flow did not stop on. Routing the nets of the violation again gave
the same access. The route stage now moves each cell that a remaining
violation names two sites east, legalizes and routes every net on it again,
for up to three rounds (commit 09bdc3a). One round cleared it, and the route,
the shift ECO and the timing ECO of the slice end with no violation. The top
was laid out again on that slice. The sign-off of the top that had started on
the earlier slice was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 053
     - Run 054
   * - Slice synthesized cells
     - 25,363
     - 26,106
   * - Slice die
     - 133.164 x 143.1 um
     - 133.434 x 143.1 um
   * - Top die
     - 575.1 x 287.55 um
     - 575.1 x 287.55 um
   * - Top synthesized cells
     - 32,760
     - 33,621
   * - Top setup at SS, hold (sign-off)
     - +3.8 ps, +11.4 ps
     - +13.5 ps, +14.5 ps
   * - Slice setup at SS, hold (sign-off)
     - +7.2 ps, +10.2 ps
     - +9.4 ps, +11.0 ps
   * - Top VDD drop
     - 1.657%
     - 1.281%

Sign-off
--------

The slice, whole, with ``--record``:

::

   PASS  mutants      2 of 2 items passed, 1727 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   mutants pass all 96.667 % (at least 85), 29 of 30 caught
   mutants pass control 100 % (at least 70), 20 of 20 caught
   coverage pass lines 100 % (at least 90), 660 of 660 covered
   coverage pass branches 100 % (at least 90), 312 of 312 covered
   goals pass die_area_um2 19094 (at most 19100)

The survivor is ``rtl/tpc_reorder.sv:169`` (``head_valid[0]`` stuck at 0 in
the reorder buffer's idle flag). Since the top no longer asks a slice that is
owed lines to sleep, only the slice bench can reach it. A new slice-bench run,
``sleep_owed``, raises ``sleep_req`` while lines are owed or held and checks
the handshake every cycle; with the mutant applied by hand it fails in the
simulator (``sleep_ack with beats owed (layer 0 2, ...)``), and without it
``make bench-slice`` passes 12 of 12. A sign-off run of the slice with that
run was started but had not finished.

The top, every check but the timing audit, with ``--record``:

::

   PASS  mutants      3 of 3 items passed, 2651 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tpc_slice: no run of its own has judged this GDS
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL tpc_top (not signed off): 24 passed; failed: levels; not run: clocks, sdc, constrained, exceptions

The top's run started while the slice's own run was still going, so it found
no slice run on that GDS. ``signoff run signoff/tpc_top.toml --only levels``
after the slice's run passed (``PASS levels 1 of 1``). Mutants 30 of 30 and
20 of 20, coverage 99.7% of lines and 99.7% of branches (the idle
controller's decline path, ``tpc_idle.sv:132`` to ``135``, is no longer
reached), drop VDD 1.281% and VSS 1.527%, DRC and routing clean. The record
run wrote the top's power without the slices' runs, so ``runs/signoff.csv``
keeps the earlier 112.341 mW for it.

The project's own checks passed 11 of 11: scan shift through all 40 chains,
four-state outputs, flat timing (func SS setup +10.6 ps, FF hold +11.4 ps,
37,073 of 37,073 registers timed), skew 56.5 ps at SS and 32.7 ps at FF,
summed drop VDD 1.67% and VSS 1.92%, SLVT 6.0%, utilization 53.7%, channels
10.4 um, idle power 3.6% of full load and the top's constraints. Figures of
power, drop and the SRAM paths are estimates.

.. image:: 054-port-mends.png
   :width: 100%

Not run: the top's timing audit on these layouts (about four hours), so the
top is not signed off at this commit; a gate simulation with SDF delays.
