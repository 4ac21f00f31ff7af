022: top route, ECO and GDS
===========================

The clock tree of run 021 was taken through global route with repair,
detailed route, an ECO on extracted wires, fill and the final database, and
streamed to a GDS with the four routed slices and the PLL placeholder. Slack
is the worst over SS and FF together. At global route it rests on the
router's estimates, and in the ECO on ``extract_parasitics`` with the
platform's rules, the fakeram views (typical only) and the routed slice's
Liberty, so every figure is an estimate.

Global route
------------

Global route leaves 10% to 50% of each layer's tracks to the cells' own pins
and to the detailed router (M2 half, M3 30%, above 15%). After the first route
the repair is run, and then every net is routed again with the congestion
rounds, since the incremental route left the repair's nets where they first
fitted (727 gcell edges over the adjusted capacity, against 114 after the
second route):

::

   [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 117 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (275.9, 177.8) (278.2, 180.1) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 795537 um

No gcell edge is short of tracks. The tightest spot is the in-flight register
file's pin column, not the bus band under the staging SRAMs or the channels.

The repair added 11,500 cells: 5,699 buffers on nets into or over the slices
that the router wants sharper edges on, which no sign-off limit asks for, and
6,586 hold buffers, most of them padding at endpoints that met hold narrowly.

Detailed route
--------------

The first detailed route stopped after four rounds with 309 markers, every one
at x = 275.2 um on M4 to M6, which is the register file's pin column. Its
signal pins end 24 nm short of its M4 supply pins, and the one M5 track over
the column was the router's way into every pin from above, so neighbouring
pins shorted on M5 and their vias broke M4 spacing to the supply pins:

::

   violation type: Metal Spacing
   	srcs: net:_08125_ net:VDD
   	bbox = (275.2190, 179.1360) - (275.2320, 179.1840) on Layer M4
   violation type: Short
   	srcs: net:net6230 net:net6231
   	bbox = (275.1840, 192.0530) - (275.2080, 192.0830) on Layer M5

The route stage now closes M5 in a strip 60 nm wide over the register file's
pin column, so the router reaches those pins on M4 from the west. The next
route ended with no marker in seven rounds, 666,816 um of wire and no antenna
violation.

ECO
---

``flow/tpc_top/eco.tcl`` extracts the routed wires, repairs setup and hold at
SS and FF with every unchanged cell locked, legalizes the new and resized
cells, destroys the wires of every net on a changed or moved cell, and routes
those again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Router markers
   * - Clock tree (run 021)
     - 50,827
     - -62.3
     - -1.72
     - 12.6
     - -
     - -
   * - Global route, before repair
     - 50,827
     - -144.3
     - -
     - -
     - 68 edges over the adjusted capacity
     - -
   * - Global route, after repair
     - 62,291
     - 0.05
     - 0
     - 3.4
     - 114 edges over the adjusted capacity, none short of tracks
     - -
   * - Detailed route, first
     - 62,291
     - -
     - -
     - -
     - -
     - 309
   * - Detailed route, M5 closed over the register file pins
     - 62,291
     - -23.4 (extracted)
     - -
     - 7.9
     - -
     - 0
   * - ECO
     - 68,647
     - 0.25
     - 0
     - 10.5
     - -
     - 0

The ECO changed 6,434 cells and routed 10,295 nets again. Hold repair added
6,356 buffers although no endpoint missed hold: the repair pads 3,869 endpoints
that meet hold by less than it allows for coupling.

Final database and GDS
----------------------

Fill takes each flavour's own DECAP and FILLER cells, since each threshold
flavour has its own implant. The final database, DEF and netlist are in
``build/tpc_top/final``: 90,329 um\ :sup:`2` of cells and macros, 56% of the
core. ``make gds-top`` streams the DEF with the kit's layer map and merges the
three cell libraries, ``build/pll/tpc_pll.gds`` and
``build/tpc_slice/final/tpc_slice.gds``. The fakerams have no layout and stay
empty cells, and the merge fails on any other cell without one.

Not checked here: DRC and LVS of the merged GDS, which only the sign-off runs
(run 023), and the top's own views (``make views-top``), which were not built.
