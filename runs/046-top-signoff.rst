046: slice budgets from the top's layout, setup repair under both modes, and sign-off of both levels
====================================================================================================

Both levels were built from a clean checkout with ``make views THREADS=8``
at commit 92c07c4, on a new machine, and the sign-off command was run whole
on each, side by side (``-j 4`` for the slice, ``-j 6`` for the top, each with
``--record`` and its own ``--out``). The changes since run 043, each made
against a miss of that run:

- Slice budgets (commit 51c1296, doc/budgets.rst): ``req_valid`` takes
  400 ps, since it ends in the arbiter across the die, and
  ``layerN_rsp_ready`` takes 520 ps and -60 ps, since the top lost 25 to 29 ps
  of setup and 32 ps of shift-mode hold there against the slice's own slack.
  The slice's view now gives ``rsp_ready`` about 31 ps of hold time at FF
  (78 ps before), and the slice shortened ``rst_n`` to ``req_valid``.
- The top's last ECO stage, which times both modes at SS and FF in one
  session, also repairs functional setup to 10 ps (commit 92c07c4); the
  flow's extraction sets the kit's cut resistances in ohms, as sign-off's
  does, which left the slice's wires unchanged.

The flow read, on the routed top, functional setup +4.6 ps at SS and hold
+31.9 ps at FF, shift-mode hold +16.4 ps at SS and +11.0 ps at FF in that
session, and +8.0 ps of setup in the single-mode session of the final stage.
An earlier top build of the same session, without the setup repair, had read
-0.9 ps of functional setup at SS in sign-off's slack check alone.

Slice: signed off
-----------------

::

   PASS  slack        36 of 36 items passed, 391 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  mutants      2 of 2 items passed, 2456 s
   SIGNOFF PASS tpc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +11.4 ps at SS, hold +9.6 ps at FF, power 20.46 mW and static drop
0.42% (estimates, on the fakeram and PLL views), 25,363 synthesized cells,
cell area 4,979.9 um\ :sup:`2`.

Top: one miss, and the audit had not reported
---------------------------------------------

Every check that had reported when this record was written passes, but one
slack item:

::

   PASS  equiv        6 of 6 items passed, 267 s
   PASS  crossings    14 of 14 items passed, 323 s
   PASS  grid         11 of 11 items passed, 1135 s
   PASS  coverage     3 of 3 items passed, 1393 s
   PASS  lvs          7 of 7 items passed, 1461 s
   OPEN  slack        44 of 45 items passed, 1562 s
           fail output_setup/func/SS: -0.001274 ns (at least 0), u_slice3/scan_out[4] to scan_out[28]; 1 of 2196 endpoints miss
   PASS  power        5 of 5 items passed, 2084 s
   PASS  ir           4 of 4 items passed, 3034 s
   PASS  gatesim      22 of 22 items passed, 3243 s
   PASS  routing      6 of 6 items passed, 3670 s
   PASS  mutants      3 of 3 items passed, 6083 s
   PASS  drc          3 of 3 items passed, 8088 s

(lock, size, structure, design, placement, electrical, parasitics, corners,
bench and macros pass too.) From the timing reports of this run:

- Functional setup at SS, the miss of runs 043 and 044, now passes. The
  worst paths at SS all end on scan outputs: scan_out[28] -1.3 ps,
  scan_out[30] +10.0 ps, scan_out[22] +11.0 ps.
- Shift-mode hold at FF, the miss of run 043, passes by +82.2 ps; functional
  hold at FF by +35.2 ps.
- Mutants: one survivor over all modules (``tpc_reset_sync.sv:12``, the
  fabric power-up flag's second stage never reset) and one in control
  (``tpc_inflight.sv:221``, ``complete[129]`` stuck at 0).

The timing audit behind sdc, exceptions, clocks and constrained, and levels
after it, had not reported 2 h 45 min into the run; they stand undecided in
``signoff/pending``, and there is no verdict of a whole top run yet. Counted
from the audit's tables 3 h 20 min into the run, its functional-mode session
had swept 2,681 pins once and 209 a second time, the second sweep at about
17 s a pin (35 pins in 10 minutes, one core busy), and shift mode had ended
its first sweep of 2,705 pins. At that rate the second sweep alone needs
about 12 hours.

The project's own checks
------------------------

On the same layouts (each target with ``THREADS=4``), all pass;
``ir-drop`` needs the top's finished report and was not run:

::

   flat: PASS func SS: setup +8.6 ps (TNS 0.0 ps), hold +30.9 ps
   flat: PASS func FF: setup +213.4 ps (TNS 0.0 ps), hold +9.7 ps
   flat: PASS shift SS: setup +3608.1 ps (TNS 0.0 ps), hold +16.2 ps
   flat: PASS shift FF: setup +4300.0 ps (TNS 0.0 ps), hold +0.5 ps
   flat: PASS core clock skew SS: 85.7 ps over 36030 registers of both levels (at most 100 ps)
   flat: PASS core clock skew FF: 33.2 ps over 36030 registers of both levels (at most 100 ps)
   slvt: PASS all levels: 13,123 SLVT of 214,658 cells, 6.1% (at most 35%)
   area: PASS slice utilization 53.7% (target 54%, 53.5% to 54.5% at its precision)
   area: PASS channel u_slice0 to u_slice1 10.260 um (at most 12 um)
   power: PASS idle standard-cell power 1.848 mW is 3.6% of full load 50.644 mW (at most 15%)
   scan: PASS every chain shifts its pattern out after its length
   unknown: PASS 20 control outputs known in all 10630 checks from 20.0 ns to 2677.5 ns

Flat timing meets the scan_out[28] path that the top misses through the
slice's view. Flat shift-mode hold at FF is down to +0.5 ps (+12.5 ps in run
043), since the slice now gives ``rsp_ready`` less hold room. Drop, power
and the paths through the SRAMs are estimates.

Next
----

The scan outputs carry nothing in functional mode, but the bound on them
stands. On the failing path the slice's view gives 546.6 ps from its clock
pin to ``scan_out[4]``: 254.9 ps of data path inside the slice (two hold
buffers among it) and the slice's clock insertion, which the view counts in
while the top's bound ignores the top's own latency. The top's 17 repeaters
then take 397.7 ps across 464 um, from slice 3 at the east end to the scan
pins on the west edge. The flow's four-scene session reads +9.5 ps on this
path, under its 10 ps setup margin, so its repair ran on it and left it
there. Every stage of that chain has a slew of 13 to 21 ps and takes 22 to 28 ps,
about 27 um apart, which reads as more repeaters than the wire needs; the
layouts were not probed further in this run. The next change is in the top's
layout, for the long scan-output nets: fewer repeaters, or upper layers or
wider wires. The audit needs a whole run that ends.

.. image:: 046-top-signoff.png
