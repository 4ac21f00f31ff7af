043: top with register-file straps, a hold ECO under both modes, and sign-off
=============================================================================

The top was laid out again from synthesis on the slice of runs 040 and 042,
at 8 threads, after the flow changes of commits efdbb2a to 4f1388a, each made
against a miss of run 041:

- Static drop on VSS (2.07% at the in-flight register file): the register
  file has M5 straps of its own every 1.344 um over its M4 rails
  (doc/floorplan.rst, Layers and power).
- Router markers at one flop: each ECO route now routes the nets of any
  marker that the router leaves once more from scratch, with every net on a
  cell that a marker names.
- Functional setup -0.17 ps behind a hold buffer of the routed ECO: the
  ECO's hold repair keeps 10 ps of setup, where it kept 2.
- Flat timing, -39.6 ps on four scan_in paths into slice 3: the functional
  bound from the scan_in ports counts the capturing flop's clock latency, as
  the slice's timing view does (commit 9e4479c).
- Shift-mode hold at inputs that functional paths share, which the
  shift-only hold cells may not pad: the AHB inputs take 30 ps of room in the
  functional hold repair, and a last ECO stage (``eco_modes.tcl``) times both
  modes at SS and FF in one session and repairs hold where every scene keeps
  10 ps of setup.

A second checkout also showed that a clean build laid the top out on the
placed slice's abstract (-1195 ps before repair): the top now always waits for
the routed slice's views (commit efdbb2a). The slice rebuilt there came out
byte for byte equal to run 040's, and the top of this record equal to the
trial layout that the choices below were judged on (same DEF hash).

Choices made on trial layouts
-----------------------------

Each trial was taken to the final database in a scratch checkout and judged
on the flow's own extraction, with both modes timed in one session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Functional setup, SS (ps)
     - Functional hold, FF (ps)
     - Shift hold, FF (ps)
     - Kept
   * - Hold room of 30 ps at every data input, no ``eco_modes``
     - -29.1 (layer response-ready into the slices)
     - +0.6 with the room
     - +14.6
     - no
   * - Room of 15 ps at the core clock's inputs, 30 at AHB
     - -11.0
     - -6.3 with the room
     - -
     - no
   * - Room at AHB alone, then ``eco_modes``
     - +8.0
     - +13.7
     - -3.7
     - yes
   * - As above, the functional ECO with 20 ps of setup in hand
     - +15.9
     - +8.1
     - -10.3, and -9.6 at SS
     - no

With 20 ps in hand the functional ECO sped up the ``axi_rvalid`` fan-out,
and shift-mode hold then missed at ``beat_data`` at SS and FF, where the
stage under both modes could not add delay without taking functional setup
under its margin. The third row's layout, which is this record's, was also
judged by the sign-off's timing alone (``--only slack,electrical``) before the
whole run: functional setup -0.11 ps at one endpoint and shift hold -10.8 ps
at FF, as the whole run then read.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Area (um\ :sup:`2`)
     - Setup (ps)
     - Hold (ps)
   * - placement
     - 90,276 (56%)
     - +30.5
     - +24.0
   * - clock tree
     - 90,661
     - -41.3
     - +6.0
   * - shift hold (shift constraints)
     - 90,698
     - -
     - -15.3
   * - global route
     - 91,563 (57%)
     - -31.6
     - +1.8
   * - detailed route
     - 91,563
     - +48.3
     - -40.2
   * - ECO, three rounds
     - 92,975
     - +7.9
     - +8.1
   * - ECO, shift (shift constraints)
     - 92,981
     - -
     - -7.5
   * - ECO under both modes
     - 93,151 (58%)
     - +8.0 (func, SS)
     - +13.7 (func, FF), -3.7 (shift, FF)

Slack is the flow's own, worst over the scenes loaded. The shift-hold stage
put two delay buffers ahead of the fabric mux's test input (fabric tree
864.4 ps against the core's 869.7 ps at SS) and 355 hold cells; the shift ECO
63 more. The stage under both modes added or resized 2,517 cells. Global route
left 3,156 gcell edges over the adjusted capacity, none short of tracks, and
no detailed route left a marker.

Sign-off
--------

The whole run ``signoff run signoff/tpc_top.toml -j 3 --record`` started on
the final database above, with the routed slice of run 042 and its views and
GDS, and the machine otherwise idle but for CI and the project's own checks
in its first hour. Every figure that rests on the SRAM or PLL views is an
estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -0.1
     - +48.6
   * - func
     - TT
     - +151.4
     - +25.1
   * - func
     - FF
     - +222.1
     - +2.9
   * - shift
     - SS
     - +3,264
     - +23.5
   * - shift
     - TT
     - +3,828
     - +8.5
   * - shift
     - FF
     - +4,129
     - -10.8

::

   FAIL  slack        43 of 45 items passed, 3144 s
     fail hold/shift/FF: -0.010811 ns (at least 0), layer5_rsp_ready to u_slice2/layer1_rsp_ready;
       3 of 24488 endpoints miss, by 0.01909 ns in all
     fail setup/func/SS: -0.000114 ns (at least 0), u_core_reset.g_slice_reset[0].u_slice_reset_stage.q$_DFF_PP0_/QN
       to u_datapath.u_arbiter.g_queue[0].u_queue.tail[10]$_DFFE_PP_/D; 1 of 17059 endpoints miss
   FAIL  ir           4 of 5 items passed, 2062 s
     fail pending/drop/VSS: nothing fails under the pending row tpc_top:ir:drop/VSS: remove the row
   FAIL  routing      6 of 7 items passed, 3983 s
     fail pending/rules/Lef58EolKeepOut/M2: nothing fails under the pending row ...: remove the row
   PASS  gatesim      22 of 22 items passed, 5030 s

The drop and the router markers of run 041 are gone: VDD drops 1.29% and VSS
1.51% (an estimate), where VSS stood at 2.07%, and the router left no
violation. ``ir`` and ``routing`` failed here only on their pending rows of
run 041, which stood at the run's start; with the rows removed, both pass on
the same layout (``--only routing,ir``, own folder):

::

   PASS  routing      6 of 6 items passed, 1641 s
   PASS  ir           4 of 4 items passed, 2203 s

Also passed in the whole run: lock, size, placement, structure, design,
equiv, crossings, power, lvs, grid, rtl, coverage, bench, parasitics,
electrical, corners and gatesim.

The two timing misses:

- Functional setup, -0.11 ps: the same path family as run 041. Slice 0's
  reset stage, clocked on the slice's tap with its delay buffers, drives the
  slice's ``rst_n``, whose arc to ``req_valid`` takes 338 ps inside the
  slice, and the path crosses the die to the arbiter's queue, where three
  hold buffers stand at the capturing pin. The flow's extraction and flat
  timing of both levels read +8.0 ps there; the sign-off's extraction of the
  top reads 8 ps less. A functional ECO with 20 ps of setup in hand met it in
  the flow (+15.9 ps) but cost shift-mode hold at ``beat_data`` (see the
  trials above), so it was not kept.
- Shift-mode hold, -10.8 ps at FF, on the layer response-ready inputs into
  slices 2, 3 and 0: the slice's timing view puts a hold time of 78 ps on
  that pin at FF, and the top's path from the port is one port buffer and a
  short wire. Functional setup binds on the same paths (+8.8 ps in the
  flow), so the ECO under both modes could not pad them. Flat timing of both
  levels on the same layouts, which follows the path to the slice's
  registers, meets shift-mode hold at FF by +12.5 ps. The next change is hold
  room inside the slice at those inputs, where the slice's setup has more.

The project's own checks
------------------------

Run on the same final layouts (``make own-checks``, each check on its own;
the drop sum read the routing and drop run above, since the whole run's
report is written only at its end):

::

   flat: PASS func SS: setup +8.0 ps (TNS 0.0 ps), hold +29.1 ps
   flat: PASS func FF: setup +218.3 ps (TNS 0.0 ps), hold +10.7 ps
   flat: PASS shift SS: setup +3794.2 ps (TNS 0.0 ps), hold +35.6 ps
   flat: PASS shift FF: setup +4389.2 ps (TNS 0.0 ps), hold +12.5 ps
   flat: PASS core clock skew SS: 69.2 ps over 36030 registers of both levels (at most 100 ps)
   flat: PASS core clock skew FF: 33.5 ps over 36030 registers of both levels (at most 100 ps)
   ir: PASS VDD: 1.851% (0.562% at tpc_slice + 1.289% at tpc_top, at most 3%)
   ir: PASS VSS: 2.037% (0.531% at tpc_slice + 1.506% at tpc_top, at most 3%)
   slvt: PASS tpc_top: 7,406 SLVT of 76,605 cells, 9.7% (at most 35%)
   slvt: PASS all levels: 11,762 SLVT of 215,869 cells, 5.4% (at most 35%)
   power: PASS idle standard-cell power 1.850 mW is 3.6% of full load 51.050 mW (at most 15%)
   scan: PASS every chain shifts its pattern out after its length
   unknown: PASS 20 control outputs known in all 10630 checks from 20.0 ns to 2677.5 ns

Flat timing now meets the functional bound from the scan_in ports, which it
missed by 39.6 ps in run 041. The drop, idle power and the flat paths through
the SRAMs rest on the SRAMs' and PLL's views, so they are estimates.

Checks that had not ended
-------------------------

When this record was first written, three hours into the whole run, its
mutants, drc, macros, levels and timing-audit checks had not reported. Two ran on
their own:

- drc, on the same GDS (``--only drc -j 10``, own folder), passes:

  ::

     PASS  drc          3 of 3 items passed, 3294 s
             note: the deck ran on 337 of the die's 1682 windows; --seed draws others

- The timing audit behind sdc, exceptions, clocks and constrained reached
  about 2,100 of the top's 2,813 pins in functional mode, at 3.4 s a pin,
  before its two hours (twice the tools' time) ran out, as it had run past
  one hour in run 041. The configuration now gives every tool six times its
  time, and a run of those four checks alone with it had started. All four
  stand undecided in ``signoff/pending``. On the synthesized netlist, with
  ideal clocks and no parasitics (``--early``, as CI runs it), the same
  constraints pass them in 90 s:

  ::

     PASS  constrained  19 of 19 items passed, 88 s
     PASS  exceptions   3 of 3 items passed, 88 s
     PASS  sdc          24 of 24 items passed, 91 s

  An early run leaves out what the layout adds, so this does not stand in
  for the audit of the routed top.

The whole run's mutants then passed, three hours and 19 minutes in, with one
survivor over all modules (``tpc_reset_sync.sv:12``, the fabric power-up
flag's second stage never reset), as in CI on the same RTL (29 of 30, and 18
of 20 in control, commits 69ec9d7 and 2764410):

::

   PASS  mutants      3 of 3 items passed, 11920 s

``levels`` reads the slice's run 042, made on the same RTL and GDS; it is not
yet a result of this run.
