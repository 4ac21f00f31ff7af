023: top shift-mode timing and sign-off
=======================================

The routed top of run 022 went through the sign-off's timing checks
(``--only slack,electrical,clocks,sdc,constrained,exceptions``). Functional
mode passed setup and hold at SS, TT and FF (the least hold slack was 50 ps,
at FF). Two faults came up outside it:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: fab_clk, test_clk
   fail hold/shift/SS: -0.57585 ns (at least 0), u_desc_cdc.held_descriptor[62]$_DFFE_PP_/QN to u_desc_cdc.copy_descriptor[62]$_DFFE_PP_/D; 105 of 24488 endpoints miss, by 53.68 ns in all
   fail output_hold/shift/SS: -0.31499 ns (at least 0), u_ahb_regs.divider_q[6]$_DFFE_PP_/QN to ahb_hrdata[14]; 33 of 2196 endpoints miss, by 8.433 ns in all
   fail removal/shift/FF: -0.009237 ns (at least 0), core_rst_n to u_core_reset.u_power_up_flag.stage1$_DFF_PP0_/RESETN; 2 of 11 endpoints miss, by 0.01838 ns in all

The port buffering leaves out clock ports and ports under case analysis, so
``fab_clk`` and ``test_clk`` fed their test muxes straight from the pin. The
placement stage now puts a BUFx4 on each.

In shift mode both trees run on ``test_clk``. The fabric clock's tree was
180 ps deep against 800 ps for the core's, so the fabric's registers launched
620 ps before the core's synchronizers and the AHB outputs, which count from
the core's mean arrival, captured. The clock tree stage now brings the
fabric's tree to the core's target as well (20 BUFx2 ahead of it, 805.3 ps
against 803.2 ps at SS). In functional mode the two clocks are asynchronous
and bounded with ``-ignore_clock_latency``, so the added latency costs no
functional path.

Shift mode after the fix
------------------------

With the fabric tree balanced in functional mode, shift mode still misses,
because ``test_clk`` reaches the two test muxes over different wires. The
ECO's own report, on its extraction, worst over SS and FF:

::

   eco: shift mode worst slack min -112.76

.. list-table::
   :header-rows: 1

   * - Shift-mode endpoints
     - Hold or removal slack (ps)
   * - ``u_desc_cdc.copy_descriptor[*]`` from ``held_descriptor`` (fabric to core)
     - -112.8
   * - ``u_fab_reset_sync`` reset pins from ``fab_rst_n``
     - -31.9
   * - ``u_core_reset.u_power_up_flag`` reset pins from ``core_rst_n``
     - -20.3

A hold repair under the shift constraints alone met shift hold (+21.2 ps) but
put its buffers at the capture registers' D pins, which the functional paths
from ``u_desc_cdc.state`` share, and functional setup fell to -260.8 ps
(TNS -29.4 ns). That repair was taken out again. The misses stand open for a
repair that times both modes in one session.

.. list-table::
   :header-rows: 1

   * - Final database
     - Functional setup (ps)
     - Functional hold (ps)
     - Shift hold (ps)
     - Cells
   * - run 022
     - 0.25
     - 10.5
     - -576 (sign-off, SS)
     - 68,647
   * - fabric tree balanced, ports buffered
     - 0.3
     - 9.1
     - -112.8 (-98.8 at FF in the sign-off)
     - 70,564
   * - and hold repaired under shift alone (not kept)
     - -260.8
     - 29.8
     - 21.2
     -

Sign-off
--------

The full run ``signoff run signoff/tpc_top.toml -j 8 --out
build/be_top/signoff`` was started on the final database above, with the
routed slice's views and GDS. When this record was written it had finished
these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
   * - lock, design, size, placement, equiv
     - PASS
     - 2, 14, 2, 4 and 6 of as many
   * - structure
     - FAIL
     - 21 constant outputs and 4 unread inputs of the RTL not listed under ``[[allow]]``
   * - crossings
     - FAIL
     - 175 functional crossings and 1 shift crossing (the PLL output through the core test mux) with no ``[[crossing]]`` entry
   * - antenna, frozen, rebuilt
     - N/A
     - the kit has no antenna rules, nothing frozen, no rebuilt view

The ``rtl`` check passed too (6 of 6 items). Its timing sessions had ended
for every corner of functional mode and for TT and FF of shift mode, with
these worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - 118.9
     - 109.1
   * - func
     - TT
     - 339.0
     - 74.9
   * - func
     - FF
     - 460.3
     - 58.0
   * - shift
     - TT
     - 4,699
     - -27.3
   * - shift
     - FF
     - 4,763
     - -30.1

Functional mode meets setup and hold at every corner, with more setup margin
than the layout tool's own estimate (0.3 ps). Shift mode missed as the ECO
foretold:

::

   Startpoint: core_rst_n (input port clocked by test_clk)
   Endpoint: u_core_reset.u_power_up_flag.stage2$_DFF_PP0_
                                          -0.0301   slack (VIOLATED)
                                          -0.0988   slack (VIOLATED)

The rest of the run (the slack verdict with shift at SS, clocks, electrical,
sdc, constrained, exceptions, routing, grid, ir, power, drc, lvs, bench,
gatesim, mutants) was still running, and its verdict is not part of this
record. Every miss stands
in ``signoff/pending`` with its figure. The structure and crossing items
belong to the RTL and the sign-off settings, not to the layout.

Not checked: the top's own LEF and Liberty (``make views-top``) were written
for run 022's database and not again for this one.
