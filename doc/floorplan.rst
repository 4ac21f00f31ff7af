Floorplan
=========

The block is laid out in two levels. The slice, ``tpc_slice``, is placed and
abstracted once, and the top, ``tpc_top``, places four copies of it in a row
along its south edge, with its own logic, two staging SRAMs, the in-flight
register file and the PLL in the strip above them. The flow scripts in
``flow/tpc_slice`` and ``flow/tpc_top`` compute every size below from the
synthesized netlist and the macros' LEF, so the figures here move with it.
The slice's core size is that of run 054, and the other figures are those of
the first synthesis of the full RTL. You can rebuild them with
``make floorplan-top``.

Slice
-----

Core size
~~~~~~~~~

Utilization is the area of standard cells, taps and macros over the core.
The cells grow from the scan netlist to the routed slice, through timing
repair, the clock tree and hold buffers, so the core is sized from the
scan netlist's cell area times that growth. The floorplan script counts
every ``DFFHQN`` as the ``SDFH`` that replaces it after the floorplan,
which adds a quarter to each flop.

The first layout (runs 010 to 012) assumed a growth of 1.15 and came out
at 55.2%: its 4,239 um\ :sup:`2` of scan netlist became 5,100 um\ :sup:`2`
of cells and taps, a growth of 1.20. The slice with the header install rule
(run 054) grows by 1.19, from 4,295 to 5,103 um\ :sup:`2`, and is sized with
1.19, which keeps its die within the specification's goal of 19,100
um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells (``TRACKER_ENTRIES`` 24)
     - 26,106 cells, 7,400 flops
   * - Cell area of the scan netlist
     - 4,295 um\ :sup:`2`
   * - SRAM area (``fakeram7_128x64``, ``fakeram_256x128``, two ``fakeram7_64x256``)
     - 4,878 um\ :sup:`2`
   * - Core area, (1.19 x 4,295 + 4,878) / 0.54
     - 18,498 um\ :sup:`2`
   * - Core height: reorder bank (46.8 um) over header SRAM (84.0 um) and a 10 um channel
     - 140.9 um (522 rows)
   * - Core width
     - 131.3 um
   * - Die, with a 1.08 um margin on each side
     - 133.4 x 143.1 um

The core is as tall as the west stack of SRAMs needs, and square where the area
would make it taller. The stack decides.

SRAMs
~~~~~

The fakeram pins are all on M4 on the macro's west edge, so each SRAM stands
R0 or MY, flush with the core's west or east edge, with its pins facing the
centre: MY on the west edge, R0 on the east edge.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Edge and half
     - Orientation
     - Reason
   * - Reorder bank 0 (``fakeram7_64x256``)
     - west, north
     - MY
     - beside the multicast pins
   * - Reorder bank 1 (``fakeram7_64x256``)
     - east, north
     - R0
     - beside the multicast pins
   * - Header SRAM (``fakeram_256x128``)
     - west, south
     - MY
     - beside the walkers and layer ports
   * - Tag SRAM (``fakeram7_128x64``)
     - east, south
     - R0
     - beside the walkers and layer ports

Rows are cut 2 um around every SRAM, and row pieces under 14 um wide are
dropped, since the tap cells cannot serve them. Taps (``TAPCELL_ASAP7_75t_R``)
stand every 25 um, which keeps every cell within the kit's 30 um of a tap.

Pins
~~~~

Pins lie on M5 along the north and south edges, grouped by interface so that
the top's return bus (M6 and M7) and request buses (M4 and M5) use separate
stretches of the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (share of the width)
     - Ports
   * - North
     - 0.03 to 0.24
     - ``clk``, ``rst_n``, ``cfg_*``, ``err``, ``sleep_*``, ``scan_*``, ``test_mode``
   * - North
     - 0.26 to 0.74
     - ``ret_*`` (multicast)
   * - North
     - 0.76 to 0.97
     - ``req_*``, ``gnt_*``
   * - South
     - 0.03 to 0.48
     - ``layer0_*``
   * - South
     - 0.52 to 0.97
     - ``layer1_*``

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M2 to M6. The grid has rails on M1 and M2 under the rows, M5
straps (0.12 um, in pairs every 5.4 um) and M6 straps (0.288 um, every 5.4 um).
The M6 straps are the slice's supply pins, on which the top's M7 straps land.
Each SRAM's M4 supply pins join the M5 straps that cross it. The slice's share
of the static drop limit is 1% of the rail.

Top
---

Die size
~~~~~~~~

The die is 2:1. Its width comes from the row of slices, and its height must hold
the 20 um port band, the slices and a strip tall enough for the staging SRAMs.
Where the strip decides, as it does now, the die is wider than the row, and the
row stands in the middle of it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Slice pitch: slice width plus a channel of at least 10 um, on a 0.432 um grid
     - 143.4 um (channels of 10.3 um)
   * - Row of four slices
     - 563.4 um
   * - Height that the row gives, (563.4 + 2 x 2.16) / 2
     - 283.9 um
   * - Least height: 2 x 2.16 margin, 20 um band, 143.1 um slice, 120 um strip
     - 287.4 um
   * - Die (the strip decides)
     - 575.1 x 287.6 um
   * - Strip above the slices
     - 119.9 um, with a bus band of 35.6 um under the staging SRAMs

The slice origins sit on a 0.432 um grid in x, which is a multiple of the site
width and of the M1, M3 and M5 track pitches, so the slices' pins meet the top's
tracks. The strip of at least 120 um holds a staging SRAM (84 um) upright at the
north edge, a bus band of at least 25 um beneath it for the multicast and request
buses, and room for the trunk of the clock above the slices.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - ``u_slice0`` to ``u_slice3``
     - in a row above the 20 um port band, slice 0 at the west
     - R0
   * - Staging bank 0 (``fakeram7_256x256``)
     - north edge, 30 um west of the centre
     - MY
   * - Staging bank 1 (``fakeram7_256x256``)
     - north edge, 30 um east of the centre
     - R0
   * - In-flight table (``fakeregfile_128x64``)
     - middle of the strip, 12 um above the slices, beside the arbiter
     - R0
   * - PLL (``tpc_pll``, 50 x 50 um abstract with its keep-out)
     - west end of the strip, 4 um above the slices
     - R0

The channels between the slices hold placement blockages, and the rows in them
are dropped. The band below the slices holds the buffers of the layer ports,
which ``buffer_ports`` puts on every port of the top.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North, the 56 um between the staging SRAMs
     - ``axi_*``
   * - South, under the west half of slice k
     - ``layer{2k}_*``
   * - South, under the east half of slice k
     - ``layer{2k+1}_*``
   * - West, beside the PLL
     - ``ref_clk``, ``core_clk_out``
   * - West, above the PLL
     - ``ahb_*``
   * - West, beside the slice row
     - ``fab_clk``, ``test_clk``, ``core_rst_n``, ``fab_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power alone. The top's rows have
the slice's rails and M5 and M6 straps. Above them, M7 straps of 0.544 um stand
every 10.8 um and land on the slices' M6 pins, M8 straps of 1.6 um stand every
25 um, and M9 straps of 1.6 um every 50 um for each rail.

The in-flight register file is 8.4 um wide, so the core's M5 straps, 5.4 um
apart, cross its M4 supply rails only once or twice, and its VSS drop stood at
2.07% against the top's 2% (run 041). It has M5 straps of its own, 0.12 um
every 1.344 um, joined to its M4 rails and to the M6 straps above.

The mesh is fed at flip-chip bumps. Each rail has bumps on a 50 um grid, VDD
and VSS columns 25 um apart, and each bump lands on an M9 strap of its net. The
M9 straps are the top's supply pins, so the bump locations are the crossings of
those straps with rows of bumps every 50 um. The top's share of the static drop
limit is 2% of the rail.

The PLL has its own pair, ``VDD_PLL`` and ``VSS_PLL``, from a dedicated bump pair
above it. The flow makes the PLL's own M9 supply pins the top-level pins of those
two nets, and the core straps stop at the PLL's abstract, which includes its
10 um keep-out. The PLL rail's drop limit is 2%.

The PLL rail's drop in the sign-off of run 048, 0.0003% (2 uV) on VDD_PLL and
on VSS_PLL, which ``make ir-drop`` prints as 0.000%, is an estimate that covers
only the PLL's two M9 stripes of each net, since the bump lands on these
stripes and no wire of the top lies between them. The analysis holds each
stripe at the supply along its whole length and draws the PLL's stated 3 mW at
0.7 V (3.02 mW with its leakage, about 4.3 mA) at one node of the PLL. The
PLL's M8 stripes and inner grid are not in its abstract, so the drop from the
stripes to the PLL's circuits is neither modelled nor held to the 2% limit.

Scan
----

Every flop but those of the reset synchronizers and the AHB transfer flag is a
scan flop. The floorplan stage swaps each ``DFFHQN`` for the ``SDFH`` of the
same size and flavour, under the same name, and ties the test enable of each
inferred clock gate to ``scan_en``. The first global placement then stitches the chains by location.
Flops are grouped by their clock root, the chains are shared among the roots
by size, and each root's flops are cut into strips across the die, one chain a
strip, ordered down one half of the strip and back up the other. A chain that
passes from one root to another does so through a ``DLLx1`` lockup latch, and
no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops a chain (first synthesis)
   * - Slice
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 902
   * - Top, own flops
     - 8 (7 on the core clock, 1 on the fabric clock)
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - 888 to 935

In ``shift`` the test clock reaches the core tree through the core's test mux,
which stands by the PLL at the end of the trunk, and the fabric tree through
its own mux by the ports, so the two trees share only the test clock's port
buffer. After the clock tree, the flow times the top under the shift
constraints alone. It puts buffers ahead of the fabric mux's test input, which
only ``shift`` selects, until the fabric tree's mean arrival is within 8 ps of
the core's. On-chip variation over the unshared trees still takes about 45 ps
of hold at FF from every path between them, so each path that misses gets hold
cells (``HB4xp67``) ahead of a pin that no functional path needs: the first
gate after the launching register of a crossing, a scan input, a reset pin, a
pin behind a reset or scan port, or an output port's buffer. A last round on
the routed database adds cells where the extraction still misses.

Paths from data inputs that functional mode also uses take none of these
cells. The functional hold repair gives the AHB inputs, which have 2.5 ns for
setup, 30 ps of room for shift mode, and a last ECO times both modes at SS
and FF in one session and pads the rest only where every scene keeps 10 ps of
setup. The layer response-ready inputs into the slices meet neither window
from the top alone (run 043): through the slice's timing view their
shift-mode hold at FF needs more delay than their functional setup leaves.

Slice k takes ``scan_in[8k+7:8k]`` at the top. SDFH has only an inverted
output, so every chain inverts at each flop. The order of each chain, from
``scan_in`` to ``scan_out``, is written to ``build/LEVEL/scan_chains.tsv`` for
the scan shift simulation.

Checks
------

``make floorplan-check-slice`` and ``make floorplan-check-top`` hold the placed
design to this floorplan: utilization, the SRAMs' edges, halves and
orientations, the slice row, channels, port band and bus band, the PLL's
keep-out and supply, pin sides, routing layers and the scan chains as stitched
in the netlist. ``make floorplan-check-cases`` runs the check on a slice with a
turned SRAM, a stray pin and a cut chain, and passes only if the check fails on
each.
