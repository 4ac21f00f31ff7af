011: slice clock tree, route and ECO
====================================

The placed slice of run 010 was taken through the clock tree, global and
detailed routing, fill and two ECO rounds on extracted wires, to the final
database, GDS, abstract and Liberty at SS, TT and FF. Every stage from the
tree on times SS and FF together. Figures are setup and hold slack in ps over
both corners, and those of SRAM paths rest on the fakerams' typical views, so
they are estimates.

Clock tree
----------

The tree is built from ``clk`` with RVT buffers (BUFx4 to BUFx12f), a skew
bound of 30 ps and a sink slew aim of 60 ps. The SRAM clock pins are taken off
the clock first, since the tree builder otherwise puts them on a macro tree of
their own ahead of the registers. Each is then driven by a buffer of its own,
beside the nearest leaf buffer of the register tree and fed from the same
net. The first attempt hung each SRAM pin on a leaf net directly, and the
sign-off then read up to 67 ps of clock slew at TT on the 45 registers of
those three leaves (limit 60 ps), from the SRAM pin's 25 fF.

After the tree the constraints are read again with ``clock_tree_built`` set,
so each port budget counts from the mean register arrival, and setup and then
hold are repaired with a 10 ps hold margin for the top's flat timing.

::

    [INFO CTS-0901]  Latency 311.2 - 328.7 ps, skew 17.5 ps, largest slew at a register 38.5 ps, wire 14409 um
    [WARNING CTS-0928] By the timer the registers of core_clk lie 69.3 ps apart, over all ways and edges, derates included.

Insertion delay on the extracted final layout, without derates, is in the
sign-off record (run 012). The top balances its slice clock pins to it.

Routing
-------

Global routing leaves 30% of M2 and 15% of M3 to M6 for the detailed router.
With 50% and 30% the first route overflowed by one or two tracks in single
gcells at the reorder banks' pin edges, all with free tracks, while the die as
a whole used 28% of its tracks. The first route now leaves 2 gcell edges 1
track over the reduced capacity (all with free tracks), and the incremental
route after repair leaves none:

::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [WARNING GRT-1279] This global route stored no congestion markers.

Detailed routing ended with no marker, and ``check_antennas`` found none (the
kit's LEF has no antenna rules). Every gap in the rows is filled with filler
and decap cells of all three flavours. The first fill used RVT cells only and
stopped on the SLVT rows.

ECO
---

The flow times ``func`` alone, in which ``scan_en`` is held at 0 and
``scan_in`` has no input delay. The first sign-off of this layout therefore
found hold misses in ``shift`` from ``scan_in`` to the first flop of a chain
and from ``scan_en`` to scan enables (9 endpoints, -52 ps at SS), and
``scan_en`` meeting logic with no buffer. ``scan_en`` now gets a buffer at its
pin at placement (``buffer_ports`` leaves out inputs under case analysis), and
the ECO runs twice on the routed slice: under the ``shift`` constraints for
hold, then under ``func``. Each round reads extracted parasitics, repairs only
if something misses, routes again the nets of new, resized or moved cells, and
fills again.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted before (setup, hold)
     - Repair
     - Nets routed again
     - Router markers
     - After (setup, hold)
   * - shift
     - +3,194, -19.1
     - 735 hold buffers
     - 1,873
     - 0
     - +3,202, +10.4
   * - func
     - -62.2, +10.4
     - 5 cells resized, 262 hold buffers
     - 589
     - 0
     - +12.1, +11.6

The shift round padded the paths from ``rst_n`` to the layer handshake
outputs, which carry a hold check against the -40 ps early output budget, and
the func round then won the setup back on those outputs:

::

    layer0_req_ready (output)             687.03  749.26  -62.23 (VIOLATED)
    layer1_req_ready (output)             687.03  741.67  -54.64 (VIOLATED)
    layer0_rsp_valid (output)             687.03  728.78  -41.75 (VIOLATED)
    layer1_rsp_valid (output)             687.03  722.76  -35.73 (VIOLATED)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (share of the core)
     - Setup (ps)
     - Hold (ps)
   * - placement
     - 30,877
     - 9,431 um\ :sup:`2` (52%)
     - +66.1
     - (ideal clocks)
   * - clock tree, repaired
     - 35,135
     - 9,831 um\ :sup:`2` (54%)
     - +2.0
     - +10.0
   * - global route, repaired
     - 35,771
     - 9,898 um\ :sup:`2` (55%)
     - +13.9
     - +10.2
   * - ECO, extracted
     - 36,768 and 50,124 fill
     - 9,978 um\ :sup:`2` (55%)
     - +12.1
     - +11.6

Area is cells, taps and SRAMs without fill. The final views are written from
the ECO database: ``build/tpc_slice/final/`` holds the database, DEF, netlist,
SPEF, the GDS streamed by KLayout with the platform's layer map (pins on
datatype 251, so no copy is needed), the LEF abstract, and Liberty at each
corner from a session of its own with the constraints less
``set_driving_cell``.

The flow also had a fault of its own: make handed the two-corner and built-tree
settings of a stage to every stage that it rebuilt on the way, which timed a
placement on propagated clocks before the tree (-6.9 ns). Each stage now gets
them on its own command line.

Not checked here: shift hold after the func round, which the sign-off reads
(run 012), and the equivalence of the routed netlist, which the sign-off's
``equiv`` check covers.
