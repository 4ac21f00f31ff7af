Slice port budgets
==================

The slice ``tpc_slice`` is hardened once and placed four times, so you close it
against port budgets instead of against the top's logic. The budgets are the
input and output delays in ``constraints/tpc_slice.func.sdc`` and
``constraints/tpc_slice.shift.sdc``. Like the top's own budgets, each counts
from the mean clock arrival at the registers of its level (``at_mean_arrival``
in the SDC), so a budget is the share of the period that the other level uses.
This page derives them from the top's floorplan and port budgets.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Clocks
     - Held by case analysis
   * - ``constraints/tpc_top.func.sdc``
     - ``core_clk`` on ``u_pll/clk_out`` (943 ps), ``fab_clk`` (2.5 ns),
       ``ref_clk`` (26.04 ns)
     - ``test_mode``, ``scan_en`` and ``test_clk`` at 0
   * - ``constraints/tpc_top.shift.sdc``
     - ``test_clk`` (10 ns), ``ref_clk``
     - ``test_mode`` at 1, ``fab_clk`` at 0
   * - ``constraints/tpc_slice.func.sdc``
     - ``core_clk`` on ``clk`` (943 ps)
     - ``test_mode`` and ``scan_en`` at 0
   * - ``constraints/tpc_slice.shift.sdc``
     - ``test_clk`` on ``clk`` (10 ns)
     - ``test_mode`` at 1

Every file sets 28 ps of setup and 8 ps of hold uncertainty, 5% early and late
derates on cells and nets, 10% on the fakeram views (typical only), a BUFx4
driver on every input and 5 fF on every output. At the top, ``fab_clk`` and
``core_clk`` are bounded against each other by one core period with
``-ignore_clock_latency`` and without hold checks. The two reset pins and, in
``func``, the scan pins carry the same bound, because in that mode they are
asynchronous or static. Every exception has its reason beside it in the file.

How the top drives each edge
----------------------------

North edge
  The top registers every slice port in its own flops beside the slice: the
  multicast repeater register, the arbiter's input register and the grant
  register. A path crosses about 150 um of the strip. The repeater above the
  channel between two slices reaches the centre of either slice's north edge
  through about 71 um across and 25 um of bus band, and 150 um leaves room for
  detours.

South edge
  The layer ports have no register between the top pin and the slice pin, only
  the top's port buffer in the 20 um band. The top's own budget of 380 ps
  therefore falls on the slice, together with the band's buffer and wire.

Scan pins
  ``scan_in`` and ``scan_out`` run from the west pins to the slice with
  repeaters and no register, 600 um to the farthest slice's north edge.

The top's last buffer before a slice input is not counted here, because the
slice's SDC puts it in as the driving cell. The top's first buffer or register
after a slice output is the 5 fF load.

Figures used
------------

Cell figures are the kit's RVT Liberty, read in OpenSTA on a test netlist. Wire
figures use the platform's RC for the worse of M4 and M5 (20 ohm and 0.19 fF a
um) with an Elmore delay. Late figures carry the 5% derate and early ones the
5% early derate.

.. list-table::
   :header-rows: 1

   * - Item
     - SS, late (ps)
     - FF, early (ps)
   * - DFFHQNx2 clock to QN, 2 fF
     - 92
     - 38
   * - DFFHQNx1 setup or hold, slow input
     - 40
     - 8
   * - strip, 150 um with BUFx12f every 100 um (0.69 ps a um)
     - 104
     - 19
   * - port buffer BUFx4 into 20 um and a pin (4.5 fF)
     - 54
     - 21
   * - port buffer BUFx4 into 20 um, a pin and 5 fF (9 fF)
     - 66
     - 27
   * - band wire, 20 um
     - 1
     - 0
   * - scan route, 600 um with BUFx12f every 100 um
     - 416
     -
   * - last repeater of the scan route (the slice's driving cell stands in)
     - 45
     -

The clock skew allowance is 50 ps at each crossing of the boundary, for setup
and hold alike. It is half of the 100 ps core clock skew allowed across both
levels, since either side of a crossing can be late.

Functional mode
---------------

Each figure below is rounded outwards to 10 ps. Shares are of the 943 ps period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input or output delay, max
     - Derivation
     - Min
     - Derivation
   * - north inputs
     - 250 ps (26.5%)
     - flop 92 + strip 104 + skew 50
     - 0 ps
     - flop 38 + strip 19 - skew 50
   * - ``rst_n``
     - 160 ps (17.0%)
     - flop 92 + wire 10 + skew 50, rounded up
     - 0 ps
     - flop 38 - skew 50, rounded up
   * - north outputs
     - 200 ps (21.2%)
     - strip 104 + setup 40 + skew 50
     - -40 ps
     - -(hold 8 + skew 50 - strip 19)
   * - ``req_valid``
     - 400 ps (42.4%)
     - the top's route to its arbiter, 387 ps in run 043, rounded up
     - -40 ps
     - as the north outputs
   * - layer inputs
     - 490 ps (52.0%)
     - top 380 + buffer 54 + wire 1 + skew 50
     - -30 ps
     - top 0 + buffer 21 - skew 50
   * - ``layerN_rsp_ready``
     - 520 ps (55.1%)
     - layer inputs + 30, from the top's layout (below)
     - -60 ps
     - layer inputs - 30, from the top's layout (below)
   * - layer outputs
     - 500 ps (53.0%)
     - buffer 66 + wire 2 + top 380 + skew 50
     - -30 ps
     - -(skew 50 - buffer 27)
   * - ``scan_in``
     - bound of 510 ps from the pin
     - 943 - top buffer 54 - (route 416 - last repeater 45)
     -
     - no hold check
   * - ``scan_out``
     - bound of 230 ps to the pin
     - 943 - route 416 - slice clock insertion 290
     -
     - no hold check

The north inputs are ``req_ready``, ``gnt_*``, ``ret_*``, ``cfg_*`` and
``sleep_req``, the north outputs ``req_valid``, ``req_line``, ``req_kind``,
``err`` and ``sleep_ack``. The layer ports are every ``layer0_*`` and
``layer1_*`` port. ``scan_en`` and ``test_mode`` are held by case analysis.

``scan_out`` took its budget from the top's layout in run 048. The bound of
520 ps that the slice had kept left out the slice's own clock insertion: the
top's bound on ``scan_out`` is taken from the slice's clock pin, and the
slice's timing view counts the insertion inside the slice (about 285 ps at
SS) into every arc to ``scan_out``. In run 046, ``scan_out[28]``, from the
farthest slice to the west pins, missed the top's bound by 1.3 ps at sign-off:
546 ps in the slice's view (260 ps of data path) and 398 ps of route. With
943 - 416 - 290 = 237 ps, rounded to 230, the slice's scan outputs take 202
to 223 ps, the view's arc for ``scan_out[28]`` shortens and the top reads
+43.8 ps on it in the layout tool's extraction (run 048).

Two ports took budgets from the top's layout in run 043, where the top read
the slice through its timing view:

- ``req_valid`` does not end on a register beside the slice, as the north
  outputs were planned to, but in the arbiter's queues across the die. From
  the slice's pin to the arbiter's register the top took 387 ps at SS, and the
  path from the top's reset stage through ``rst_n`` and ``req_valid`` missed
  functional setup by 0.11 ps at sign-off. ``req_valid`` takes 400 ps, which
  leaves the slice's own registers 212 ps of slack on it and makes the slice
  shorten the ``rst_n`` to ``req_valid`` path.
- At ``layerN_rsp_ready`` the top's functional setup at SS came out 25 to
  29 ps below the slice's own setup slack, since the top's port buffer and
  the clock offset between the top's registers and the slice's add up to more
  than the planned buffer and skew. Shift-mode hold at FF came out 32 ps below
  the slice's own hold slack, since in that mode the ports count from
  ``test_clk``'s mean arrival, which lies earlier against the slice's clock
  pin than ``core_clk``'s (-10.8 ps at FF). ``rsp_ready`` reaches the
  reorder buffer's pointer, valid and error registers and the clock gates'
  enables without a register, so both ends of its window bind. It takes
  520 ps and -60 ps. The other layer inputs kept 11 ps or more of setup and
  7.9 ps or more of hold at the top, and keep their budgets.

After the uncertainty, a north input leaves the slice 665 ps to its register
and a north output 715 ps from its register. A layer input leaves 425 ps and a
layer output 415 ps.

``rst_n`` comes from a reset stage of the top that is placed beside the
slice's pin, one register for each slice, so its budget is that of a register
next to the pin. Inside the slice it also forces the handshake outputs
(``layerN_req_ready``, ``layerN_rsp_valid``, ``req_valid``) low through gates,
so that no port accepts a transfer in the cycle in which the reset asserts.
That path must fit between the ``rst_n`` budget and the layer output budget:
943 - 28 - 160 - 500 leaves 255 ps for the slice's driving cell, gates, wire
across the slice and output buffer.

In ``func`` the scan flops keep their timing check on the scan input, so the
chain ends are live paths although ``scan_en`` is 0. They carry no data in this
mode and the tester holds ``scan_in`` steady, so they are bounded like an
asynchronous pin, and the top's route is taken off the core period. A budget
at half the core period would leave the farthest slice less than nothing
(472 + 54 + 371 + 50 = 947 ps before its own pin buffer).

Shift mode
----------

In ``shift`` every domain runs on ``test_clk`` and the top's pins have half of
its 10 ns period. The registers beside the slice keep their delays in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input or output delay, max
     - Derivation
     - Min
   * - north inputs
     - 250 ps (2.5%)
     - as in ``func``
     - 0 ps
   * - ``rst_n``
     - 160 ps (1.6%)
     - as in ``func``
     - 0 ps
   * - north outputs
     - 200 ps (2.0%)
     - as in ``func``
     - -40 ps
   * - layer inputs
     - 5110 ps (51.1%)
     - top 5000 + buffer 54 + wire 1 + skew 50
     - -30 ps
   * - layer outputs
     - 5120 ps (51.2%)
     - buffer 66 + wire 2 + top 5000 + skew 50
     - -30 ps
   * - ``scan_in``, ``scan_en``
     - 5480 ps (54.8%)
     - top 5000 + buffer 54 + route 371 + skew 50
     - 0 ps
   * - ``scan_out``
     - 5470 ps (54.7%)
     - route 416 + top 5000 + skew 50
     - 0 ps

Port limits for the slice's sign-off
------------------------------------

The slice's limits file sets no port budget, so its configuration must state
these figures as ``[[timing.port]]`` entries, or the sign-off reports every
port as having no budget. In ns, with ``BUFx4_ASAP7_75t_R`` as the driver and
5 fF as the load:

.. list-table::
   :header-rows: 1

   * - Name
     - Modes
     - ``input_ns``
     - ``output_ns``
   * - ``layer*``
     - ``func``
     - [-0.03, 0.49]
     - [-0.03, 0.50]
   * - ``layer*``
     - ``shift``
     - [-0.03, 5.11]
     - [-0.03, 5.12]
   * - ``scan_*``
     - ``shift``
     - [0.0, 5.48]
     - [0.0, 5.47]
   * - ``*``
     - both
     - [0.0, 0.25]
     - [-0.04, 0.20]

What was checked
----------------

``signoff run --early`` passed the ``sdc``, ``constrained`` and ``exceptions``
checks at both levels and in both modes: on the placed slice with the port
limits above, and on the top after global placement with its locked limits.
The slice's own pin buffers were not yet in place.

A timing run of the placed slice before repair, with ideal clocks and
placement parasitics at SS, gave these worst slacks against the budgets:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
     - Path
   * - from north inputs
     - 134
     - ``req_ready`` to the send queue
   * - to north outputs
     - 262
     - ``rst_n`` to ``req_valid``
   * - to layer outputs
     - -36
     - ``rst_n`` to ``layer1_rsp_valid``, through three inverters and a NOR
   * - from layer inputs
     - -227
     - ``layer0_rsp_ready`` to the output buffer's 256 data flops, which it
       selects without a register
   * - from ``scan_in``
     - 305
     - to the first scan flop
   * - to ``scan_out``
     - 227
     - from the last scan flop

Both misses are paths that the slice must buffer or restructure. Neither
budget can move without taking the time from the top.

Not checked: timing with a built clock tree and extracted parasitics, hold
after the tree, and flat timing across both levels. The table above was
measured with ``rst_n`` at the earlier budget of 250 ps. The top first drove
every slice's ``rst_n`` from one synchronizer, about 350 um from the farthest
slice (92 + 96 + 243 = 431 ps against 200 ps); it now drives each slice from a
reset stage of its own beside the pin. The figures of this page rest on RVT cells at
SS and on estimated wires, and the fakeram figures on their typical views, so
they are estimates.
