041: top shift-mode clocking, ECO rounds and sign-off
=====================================================

The top was synthesized and laid out again after the reset-stage change of
commit f248df2, on the slice of run 040, at 8 threads. Two things changed in
its flow, both for scan shift, where run 023 had left hold and removal misses
of up to 99 ps.

Shift-mode clocking
-------------------

In ``shift`` the test clock reaches the core tree through the core's test mux
by the PLL and the fabric tree through its own mux by the ports. The two trees
share only the test clock's port buffer. A probe of the clock-tree database
under the shift constraints at FF showed the fabric's registers 43 ps earlier
than the core's, and on-chip variation over the 450 ps of unshared tree took
another 45 ps from every path between them:

::

   Startpoint: u_desc_cdc.held_descriptor[53]$_DFFE_PP_ (test_clk)
   Endpoint: u_desc_cdc.copy_descriptor[53]$_DFFE_PP_ (test_clk)
     355.7 ^ held_descriptor[53]/CLK     465.2 ^ copy_descriptor[53]/CLK
                                       -69.6   slack (VIOLATED)

A hold repair under the shift constraints alone had met this in run 023 but
cost 260 ps of functional setup, since it padded the capture registers' data
pins, which functional paths share. A new stage after the clock tree
(``flow/tpc_top/shift_hold.tcl``) now times the shift constraints alone at SS
and FF. It puts two buffers ahead of the fabric mux's test input, which only
``shift`` selects, to bring the fabric tree level with the core's (862.0 ps
against 859.9 ps at SS), and then ``HB4xp67`` hold cells ahead of pins that no
functional path needs: the first gate after a crossing's launching register,
scan inputs, reset pins, pins behind the reset and scan ports, and output
buffers. It placed 385 cells. A last round after the functional ECO
(``eco_shift.tcl``) adds cells where the extraction still misses (28 in this
run) and repairs the design once more.

The first version of the stage also padded data pins behind input ports. The
sign-off of that layout then missed functional setup by 101 ps at
``axi_rdata[115]`` to ``beat_data[115]``, behind one such cell, and the rule
was dropped. Paths from the reset and scan ports keep 45 ps of margin, since
flat timing of both levels, whose budgets count from a register nearer the
mean of all, had missed them by up to 40 ps where the top alone met them.

ECO rounds
----------

The functional ECO now repeats in up to three rounds while setup is under
10 ps, and its hold repair keeps 6 ps. The sign-off of the layout before had
missed setup by 1.5 ps on two endpoints (a slice reset stage into the
arbiter), and slew by 8 ps on a scan-enable branch that a weak repair buffer
drove.

.. list-table::
   :header-rows: 1

   * - Stage
     - Area (um\ :sup:`2`)
     - Setup (ps)
     - Hold (ps)
   * - placement
     - 90,270 (56%)
     - -1.3
     - +27.9
   * - clock tree
     - 90,587
     - -34.3
     - +5.9
   * - shift hold (shift constraints)
     - 90,627
     - -
     - -10.3
   * - global route
     - 91,651 (57%)
     - -63.1
     - +7.7
   * - detailed route
     - 91,651
     - +1.6
     - -26.5
   * - ECO, three rounds
     - 92,784
     - +7.5
     - +20.6
   * - ECO, shift (shift constraints)
     - 92,788
     - -
     - +10.2

Slack here is the flow's own, worst over SS and FF on its extraction. Global
route left 2,907 gcell edges over the adjusted capacity, none short of tracks,
and the detailed route left two end-of-line markers on M2 at one flop of the
in-flight table.

Sign-off
--------

The whole run ``signoff run signoff/tpc_top.toml -j 3 --record`` was made on
the final database above, with the routed slice of run 040 and its views and
GDS. Every figure that rests on the SRAM or PLL views is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -0.2
     - +43.3
   * - func
     - TT
     - +139.5
     - +32.3
   * - func
     - FF
     - +208.5
     - +13.5
   * - shift
     - SS
     - +3,257
     - +21.1
   * - shift
     - TT
     - +3,828
     - +15.9
   * - shift
     - FF
     - +4,137
     - +0.2

Shift mode now meets hold and removal at every corner, where run 023 missed
by 99 ps. Three layout items miss:

::

   fail setup/func/SS: -0.000174 ns (at least 0), u_core_reset.g_slice_reset[0].u_slice_reset_stage.q$_DFF_PP0_/QN
     to u_datapath.u_arbiter.g_queue[0].u_queue.tail[15]$_DFFE_PP_/D; 1 of 17059 endpoints miss
   fail drop/VSS: 2.07 % (at most 2), 14.5 mV at u_datapath.u_inflight.u_tags.u_ram (279.364, 193.68)
   fail rules/Lef58EolKeepOut/M2: 3 in routing/violations.txt: _26805_ and inst:u_datapath.u_inflight.live[232]$_SDFFE_PP0P_

The setup path runs from slice 0's reset stage through the slice (its
``rst_n`` to ``req_valid`` arc, 344 ps) and across the die to the arbiter's
queue for that slice, and a hold buffer that the routed ECO put at the
capture pin adds 31 ps; the layout tool's extraction had read +7.5 ps there.
The ECO's next change is a setup margin on its hold repair, so that it pads
no path within 10 ps of its setup limit. The drop on VSS sits at the in-flight
register file, whose power is the stated figure of its view; VDD drops 1.77%
and the PLL rails nothing. It needs more strap width over that macro. The routing markers are the two
that the ECO's detailed route reported at the end of its rounds; the ECO
should route the nets of any such marker again. All three stand in
``signoff/pending``.

``gatesim`` failed all 22 items: every run, from every start and on both
netlists, stopped at the first core edge after lock (1785 ns) on a slice
assertion (``tpc_tracker.sv:601``, ``tpc_walker.sv:304``). A traced rebuild of
the check showed the slice pin held low, as the top's reset stage should, but
the slice's assertions are disabled only by its staged reset, a register
without a reset that can start at 1 and follows the pin one edge later. The
hardware is reset one edge later and gates its ports with the pin, so only the
checks were wrong. Commit 64c9be9 also holds them off while the pin is low; a
copy of the check's build then passed 44 of 44 runs on the routed netlist, and
the RTL bench from random starts, which had failed 44 of 44, passes too. The
check run again on its own (``--only gatesim``) passes:

::

   PASS  gatesim      22 of 22 items passed, 499 s

The run ended with this verdict:

::

   PASS  drc          3 of 3 items passed, 13582 s
   PASS  mutants      3 of 3 items passed, 10815 s
   ERROR sdc          0 of 1 items passed, 9789 s
           error run: openroad had not finished after 60 minutes
   FAIL  levels       0 of 1 items passed, 0 s
           fail tpc_slice: build/signoff/tpc_slice/report.json says PASS, but changed since: rtl/tpc_shift_queue.sv, ...
   SIGNOFF FAIL tpc_top (not signed off): 20 passed; failed: gatesim, routing, ir, slack, clocks, sdc,
     constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

``sdc``, ``exceptions``, ``clocks`` and ``constrained`` share one timing
audit session, which did not end within the command's time-out while the
machine ran three other jobs; in the partial runs before this one on the same
constraints they passed (22, 3, 10 and 19 items). ``levels`` fails because
the slice's assertion correction of commit 64c9be9 came after the slice's
run of record 040, so the slice must be run whole again on the same layout.
These checks pass: lock, size, structure, placement, design, equiv, rtl,
crossings, grid, lvs, parasitics, electrical, corners, power, coverage, bench,
macros, drc, mutants and goals; antenna, frozen and rebuilt do not apply. The
figures went to ``runs/signoff.csv``.

A trial after the run
---------------------

A layout with M5 straps every 1.344 um over the register file, which took its
M4-M5 vias from 123 to 519 and its M5-M6 vias from 16 to 70, and with the
routed ECO routing the nets of any router marker again, was taken to its final
database but not kept. Under the shift constraints the flow's extraction then
missed hold by up to 27.6 ps at data pins behind ``ahb_hwdata`` and
``axi_rvalid``, which the shift-hold cells may not pad since functional paths
share them. In the kept layout those paths meet shift-mode hold only through
the margin of the functional hold repair (+0.2 ps at FF in the sign-off), a
weakness of the flow: shift-mode input holds need a repair that times both
modes. The trial's drop was not measured.
