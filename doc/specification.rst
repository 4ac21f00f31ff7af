Lutetium-TPC specification
==========================

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. Each
of the display's eight layers asks it for scanline spans of a tiled or
compressed surface. It turns those requests into 64-byte reads on one 256-bit
AXI4 read port and returns every layer's data in request order. The block is
built in ASAP7 for a 1.06 GHz core clock (943 ps) as two levels: the top level
``tpc_top`` and the slice partition ``tpc_slice``, which is hardened once and
placed four times. Slice k serves layers 2k and 2k+1.

The ports and registers, and the outcome wherever requests meet, are in the
interface specification (doc/interface.rst). This document describes how the
block is built. The floorplan is derived in doc/floorplan.rst, the slice port
budgets in doc/budgets.rst, and the PLL views in doc/pll.rst.

Data flow
---------

A span request enters a slice at its south edge. The layer's walker maps it to
line addresses and passes them to the row-window tracker, which merges lines
that the slice already has outstanding. A new line leaves the slice at its
north edge as a line request. The top arbitrates the four slices, looks the line
up in its in-flight table, and either joins an outstanding read, queues a replay
from its staging buffer or issues a new AXI read. Read data returns on the north
edge, is written to the staging buffer and multicast in the same cycle to every
slice that asked for the line. Each slice writes the beat into its reorder
buffer and drains it in request order onto the layer's response port.

Full load is one AXI read beat of 32 bytes in every core cycle, 33.9 GB/s at
1.06 GHz, with all eight layers reading distinct surfaces. A line is one burst
of two beats, so full load is one line request every two cycles at the top. A
memory round trip of 100 cycles keeps a tracker entry alive for about 115
cycles, so full load needs about 57 lines outstanding over the four slices.
Four slices of 24 tracker entries hold 96, which covers a round trip of up to
about 175 cycles. One slice alone cannot reach full load.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Storage
     - Function
   * - Slice control
     - flops
     - Descriptor shadows of the two layers, written over the configuration
       port. Layer request input registers and ``req_ready``. Sleep handshake.
   * - Layer walker (two)
     - flops
     - Copies the layer's descriptor when it takes a span, and emits up to one
       line a cycle. A compressed span first looks up each superblock's header
       in the header cache; a miss requests the header line through the tracker
       and stalls only that layer. When the line's fill ends, the walker looks
       the header up again, or takes it from the fill itself if the fill was
       granted with ``gnt_shared``.
   * - Header cache
     - tags ``fakeram7_128x64``, headers ``fakeram_256x128``, valid bits in
       flops
     - Two ways of 128 sets, shared by both layers. When both layers ask for a
       header lookup in the same cycle, the layer that was not granted last
       goes first (round robin between the two layers). A tag word holds both
       ways' 29-bit tags. The tag read, the two-way compare and the hit select
       take one cycle; the header row ``{set, way}`` is read in the next. A fill
       installs the four headers of a header line in four consecutive sets,
       writing both ways of each set from a fresh read of it, since the tag SRAM
       has no write mask. A fill is not installed if it was in flight at a
       descriptor load, came with an error or was granted with
       ``gnt_shared``.
   * - Row-window tracker
     - flops, ``TRACKER_ENTRIES``
     - Holds every line that the slice has asked for and not yet received. A
       new line is compared with all entries in one cycle and merged or
       allocated in the next; a request in the following cycle for the same
       line sees the allocation through a bypass. An entry records the line,
       its kind, the in-flight index and ``gnt_shared`` from the top's grant and
       its reorder slot, and is freed once both beats are written. A request
       that the top sends back is raised again as described for ``gnt_retry``
       under Slice ports.
   * - Reorder buffer
     - two ``fakeram7_64x256``
     - 64 slots of one line. Bank 0 holds beat 0 and bank 1 beat 1 of each slot.
       Slots are allocated in each layer's request order, and at least 16 are
       kept for each layer, and one layer holds at most 32. A merged line holds one slot, read once for each
       request merged into it. Writes have priority over drain reads. Each layer
       has a two-entry output buffer ahead of its registered response port.

The header cache's valid bits are in flops so that a reset and every
descriptor load clear them. A header line that the top serves by a join or a
replay may have been read before the slice's last load, which is why the cache
installs only lines from reads that the slice's own requests started. Those
reads are issued after the request, and so after any earlier load.

The tag SRAM's clock-to-output is 218 ps in its
Liberty, or 240 ps with the 10% derate applied to a view that has only a
typical corner, which leaves about 620 ps for the compare and the select.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Storage
     - Function
   * - Request arbiter
     - flops
     - Round robin over the four slices' line requests, one a cycle.
   * - In-flight table
     - ``fakeregfile_128x64``, state in flops
     - Two ways of 128 sets, 256 entries; the entry index ``{set, way}`` is the
       ARID. The set index is the XOR of byte-address bits 12:6, 19:13, 26:20
       and 33:27, so that surfaces 1 MB apart, or walked down a column, spread
       over the sets. The tag is line-address bits 33:7. Valid, state, slice
       mask, beats sent, error, pending replays and age are in flops, so the
       return path never reads the SRAM.
   * - AXI read master
     - flops
     - Issues AR with the entry index as ARID, and takes R beats. Counts the
       bursts issued and not yet ended.
   * - Staging buffer
     - two ``fakeram7_256x256``
     - Bank 0 holds beat 0 and bank 1 beat 1 of every entry. Every returned beat
       is written here while it is multicast, and replays read both beats back.
   * - Multicast
     - flops
     - Carries valid, slice mask, entry index, beat, error and data to all four
       slices. Returned beats go first; replays use idle cycles.
   * - Descriptor registers
     - flops, fabric clock
     - Eight layer descriptors, PLL control and status, idle control, error
       status, behind AHB-Lite.
   * - Idle controller
     - flops, ungated core clock
     - Root clock gates of each slice and of the top datapath, and the sleep
       handshake.

In-flight lookup
~~~~~~~~~~~~~~~~

The lookup is a three-stage pipeline that takes one request a cycle. Stage 1
reads the set. Stage 2 compares both ways; since a read at the edge of a write
to the same row returns the old row, every allocation of the last two cycles is
bypassed to this stage. Stage 3 joins, queues a replay, allocates or sends back.

A request joins an outstanding entry only while no beat of it has reached the R
register; a beat in the R register in the same cycle counts as sent, because
its slice mask has already been read. Otherwise a replay is queued and sent once
both beats are in staging. A way that is outstanding, has a beat not yet
multicast or has a replay pending is never chosen as the victim. When both ways
of the set are so, the request is sent back with ``gnt_retry``.

An entry whose data has returned stays valid for 768 to 1,024 cycles (its age
counts in steps of 256 cycles), so that a request for the same line in that
time is served by replaying both beats from staging. Older entries, and all of
them when the top datapath sleeps, no longer match, so a later request that
reaches the lookup reads memory again.

An error response marks the entry, travels with its beats as ``ret_error``, and
stops the entry from matching. The entry is freed once both beats and every
replay already queued for it have been sent, all with the error.

The master counts the bursts issued and not yet ended. A burst ends when its
RLAST beat is in the R register and the table knows its ID, so a beat with an
unknown ID ends nothing. The count survives a core reset alone. After such a
reset the master holds ARVALID low and drops R beats until the count is zero, so
that an old burst is never taken for a new entry with the same ID. The AR
register takes no core reset, so an AR on the port at the reset stays until
ARREADY, as AXI requires, and counts as an old burst when it is taken. The
drain ends once the count is zero and no such AR waits. The reset
has emptied the table, so during this drain any RLAST beat ends a burst. The
count and the AR register are cleared at power-up: a flop that is set
asynchronously while both resets are low clears them on the first core clock
edges and holds ARVALID at 0 until then.

Lookup rules
~~~~~~~~~~~~

The protocol models in doc/models.rst settled these rules, which the RTL
follows:

#. The compare stage takes each way's tag from stage 3's allocation in the
   same cycle, else from the previous cycle's allocation held in a register,
   else from the row that stage 1 read. A bypassed allocation replaces the
   way's tag in the compare; it does not only add a hit.
#. A way matches a line only when its tag is equal and the entry is valid,
   unexpired and free of error. An erred or expired way keeps its tag, so a
   line can sit in it and in a new way at once, but at most one way matches.
#. A request joins only while the read is outstanding and no beat of it has
   passed or is in the R register. Otherwise it queues a replay, even while
   beat 1 is still outstanding.
#. The slice mask is read in the beat's R-register cycle. The beat count, the
   error and the match flags change at the end of that cycle, so a lookup in
   that cycle queues a replay, and the replay carries the error.
#. A request for a line whose erred read still owes a beat is sent back, so a
   line never has two reads outstanding.
#. ``ret_error`` is the entry's error flag or the beat's own response error.
   A slice drains beat 0 of a line only after beat 1 has arrived.
#. A replay starts only after beat 1 has been written to staging, reads
   staging only in a cycle with no write of a returned beat, and goes out only
   when the R register is empty.
#. A victim is free, or retained with no replay pending. An entry is freed only
   after beat 1 and its last queued replay; expiry and sleep never cancel a
   queued replay.
#. An allocation sets the mask to the requester alone, clears the error and
   the replays, and writes the tag at the end of stage 3.
#. A slice writes a grant's index at the end of the cycle in which the grant
   arrives, and matches beats against indices written before that cycle.

Return path
~~~~~~~~~~~

A slice learns the entry index of each line request from its grant, and from
``gnt_shared`` whether the request joined or replayed an earlier read (1) or
started the read (0). Grants and
multicast beats pass through the same number of registers from the lookup to
the slice, and a grant leaves at least one cycle before the first beat that it
announces, so the slice has written the index into its tracker before the beat
is matched. The path from the R handshake to the reorder SRAM write has this
fixed latency, within the bound of 8 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - R beat registered at the north port
   * - 2
     - staging write and multicast register at the top centre
   * - 3
     - multicast repeater register above each half of the slice row
   * - 4
     - slice input register at the slice's north edge
   * - 5
     - entry index matched against the tracker, slot registered
   * - 6
     - reorder SRAM write

A replay that has waited 64 cycles for an idle multicast cycle holds RREADY
low for two cycles to make room.

Slice ports
-----------

The slice is specified at its own pins as well, so that it can be tested
alone. The top uses a part of what is allowed here: for instance, it writes
only configuration words 0 to 5 and holds the slice's reset at least as long as
its own core reset. Every pin is sampled at the rising edge of ``clk``. The layer ports behave as the block's layer ports in the
interface specification, since the block's layer pins are the slices'.

.. list-table::
   :header-rows: 1

   * - Pins
     - Behaviour
   * - ``req_valid``, ``req_ready``, ``req_line``, ``req_kind``
     - A line request (``req_kind`` 1 for a header line) is taken at an edge
       where ``req_valid`` and ``req_ready`` are both 1. Once raised,
       ``req_valid`` stays 1 with the same line and kind until the request is
       taken. ``req_ready`` may stay 0 for any number of cycles.
   * - ``gnt_valid``, ``gnt_index``, ``gnt_retry``, ``gnt_shared``
     - One grant for each request taken, in the order taken, at most one a
       cycle, sampled no earlier than the edge after the one that took the
       request and with no upper bound on the delay, so that up to
       ``TRACKER_ENTRIES`` (24) requests may wait for their grants at once.
       With ``gnt_retry`` 1 the request is sent back, and the slice raises
       ``req_valid`` for the same line again, as a new request, at the 17th
       edge after the one that samples ``gnt_retry``, or later while an
       earlier request waits at its port. Otherwise ``gnt_index`` names the
       line's in-flight entry, which differs from that of every other line of
       this slice that has been granted and not yet returned in full. An index
       may be granted again from the edge after the one that takes the last
       beat of the line that held it. ``gnt_shared`` must be 1 when the line
       comes from a read that an earlier request started, may be 1 for any
       other grant, and is ignored with ``gnt_retry``. A header line granted
       with ``gnt_shared`` 1 serves only the superblocks waiting for it and is
       not installed in the header cache.
   * - ``ret_valid``, ``ret_mask``, ``ret_index``, ``ret_beat``,
       ``ret_error``, ``ret_data``
     - With ``ret_valid`` and ``ret_mask`` 1, one beat (``ret_beat``) of the
       granted line whose grant named ``ret_index``, with its error and data.
       Each of the two beats comes once, in either order, no earlier than the
       edge after the grant's. A line asked for as both a header line and a
       data line has two grants, and each request takes every beat with its
       index that comes after its grant, so the top sends both beats after
       each grant. With ``ret_mask`` 0 the beat is for other slices
       and is ignored, whatever its index.
   * - ``cfg_valid``, ``cfg_layer``, ``cfg_addr``, ``cfg_data``
     - One word a cycle of a layer's descriptor. Words 1 to 5 are the base
       (bits 31:0, then 33:32), the pitch (bits 19:0) and the header base (bits
       31:0, then 33:32); word 0 holds enable (bit 0) and compressed (bit 1)
       and commits the descriptor. The layer's ``req_ready`` falls at the
       edge after the one that takes the first of words 1 to 5 and rises at
       the edge after the one that takes word 0, so a span taken at that first
       edge keeps the old descriptor. Words 1 to 5 may come in any order and
       with gaps; word 0 comes last. Words 6 and 7 are not used: a
       write to them changes nothing.
   * - ``rst_n``
     - Synchronous, active low. The slice registers it once (the reset stage),
       so its logic is reset at the edge after each edge that samples
       ``rst_n`` low, and one cycle low resets all of it. While ``rst_n`` is
       low, ``req_valid``, ``layerN_req_ready`` and ``layerN_rsp_valid`` are
       forced to 0 through gates. The neighbours take no handshake and send no
       grant or beat from the first edge that samples ``rst_n`` low to the
       edge after the last one; after a single low cycle the handshake outputs
       of that following cycle are not defined. Grants and beats of requests
       taken before a reset are not sent after it. After a reset both layers
       are disabled until a word 0 enables them, and the slice sends no line
       request and gives no response beat until a layer has taken a span.
   * - ``sleep_req``, ``sleep_ack``
     - The sleep handshake of the section on idle.

Clocks and resets
-----------------

The PLL ``tpc_pll`` makes ``core_clk`` from the 38.4 MHz ``ref_clk``. The SDC
creates ``core_clk`` on the PLL's ``clk_out`` pin at 0.943 ns. A clock mux
behind the wrapper ``tpc_clock_mux`` selects ``test_clk`` in place of the PLL
output when ``test_mode`` is 1, and a second one does the same for ``fab_clk``.
The mux is a plain one because ``test_mode`` is a strap that changes only in
reset, and a handshaking mux could not leave a stopped PLL output at power-up.

The core clock also leaves the block on ``core_clk_out``, beside ``ref_clk`` on
the west edge, so that the AXI interconnect and the layer pipes can build their
clock trees from it. It is taken at the core test mux's output and driven by a
clock buffer of its own (``tpc_clock_buffer``) ahead of the trunk, with no
clock gate in its path. It therefore carries ``test_clk`` while ``test_mode``
is 1 and keeps running in panel self-refresh. The SDC of each mode creates
``core_clk_out`` on the port as a clock generated from the test mux output,
divided by 1. It clocks no register of the block and has no output delay in
either mode.

The AXI and layer port budgets, 425 ps and 380 ps, count from the mean arrival
of ``core_clk`` at the port registers, as before. The neighbours' trees are
built from ``core_clk_out`` and must track the insertion from the clock root to
those registers, whose figures the integration notes give. Because the test
mux is a plain mux, a change of ``test_mode`` gives ``core_clk_out`` a short
cycle, so ``test_mode`` changes only while ``core_rst_n`` is low and the
neighbours are held in reset.

The top's Liberty model cannot carry arcs for the ports on ``core_clk``. That
clock starts on the PLL's inner pin, and the model writer relates arcs only to
clock ports. The AXI and layer ports are therefore handed over for timing as
netlist, SPEF and SDC.

A clock forwarded from the balanced tree at the north and south edges was
weighed and not chosen. The layer port registers sit inside the slices, behind
about 285 ps of slice insertion at SS, so a clock taken at a tap of the top's
tree would reach the south pins about 235 ps ahead of them, and the layer
outputs would lose that much of their 380 ps budget.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``core_clk`` 0.943 ns, ``core_clk_out`` generated from it, ``fab_clk``
       2.5 ns, ``ref_clk`` 26.04 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free
     - ``test_clk`` 10 ns on every domain, ``core_clk_out`` generated from it

Uncertainty is 28 ps for setup and 8 ps for hold on every clock, with 5% OCV on
cells and nets. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

Descriptors cross from ``fab_clk`` to ``core_clk`` as held data qualified by a
four-phase request and acknowledge pair through two-flop synchronizers. The
held data sits in registers without reset, loaded only while request and
acknowledge are both low, and the fabric reset clears only the request, so a
fabric reset during a transfer cannot change what the core copies. The core
copies the descriptor in the cycle that it sees the request rise. Status crosses
the same way in the other direction. Every bound on a crossing is at most
0.943 ns.

Both resets are asynchronous inputs synchronized in their own domain. The AHB
port's transfer flag is cleared by ``fab_rst_n`` itself, so that a transfer at
the first ``fab_clk`` edge after release is taken, and that transfer's data
phase waits until the registers leave reset. All other flops use a synchronous
reset, so every one of them has a scan equivalent. While
the PLL is locked, the core reset asserts through its synchronizer, so the port
handshakes, the burst count and the rest of the core enter reset at one clock
edge; while it is unlocked the core reset asserts at once. The slices' reset
asserts with the core reset and is released through registers, so all four
slices leave reset in the same cycle. The core reset is held until the PLL
reports lock. Every handshake output but ARVALID is forced inactive while the
logic behind it is in reset. ARVALID is forced to 0 only at power-up (In-flight
lookup).

The PLL control register is cleared only when both resets are low, so a fabric
reset alone does not stop the core clock.

Idle
----

In panel self-refresh the layer pipes stop asking, and the block can idle for
seconds with the PLL locked. When a slice has had no request, no outstanding
line and nothing to drain for 256 cycles, and idle gating is enabled, the idle
controller raises ``sleep_req``. The controller counts a cycle as busy for a
slice when either of its layers has ``req_valid`` or ``rsp_valid`` at 1, when
the slice requests a line, when the top still owes the slice a line (in the
arbiter's queue, in the lookup, being read, waiting for a replay or in the
multicast registers), when a configuration word goes to the slice, and on any
AHB access. A response beat held in the reorder buffer for ``rsp_ready`` keeps
``rsp_valid`` at 1. Work inside the slice between these events takes far fewer
than 256 cycles, and the slice's own check at ``sleep_req`` covers it. The slice
drops ``req_ready`` on both layers and acknowledges only once ``req_ready`` has
been low at the port for a cycle and all its units are empty; otherwise it
declines, and the controller counts again. The controller closes the slice's
root clock gate after ``sleep_ack``. The top datapath's gate closes when all
four slices sleep and no read is outstanding. A ``req_valid`` at a layer port,
or an AHB access, opens the gates. RVALID, registered on the ungated clock,
opens the top datapath's gate alone. The master drops RREADY at the last edge
before that gate closes, in the cycle of ``expire_all``, and raises it at the
first edge after the gate opens, so that no beat is taken at the pins while no
clock edge can register it. The always-on logic is the idle controller, the
reset synchronizers and the crossing receivers. Idle standard-cell power, with
the PLL running, must be at most 15% of full-load power.

Scan
----

Every flop except those of the reset synchronizers and the AHB transfer flag is
a scan flop. A slice has 8 chains and the top's own flops another 8, 40 in all,
none longer than 1,000 flops. Chains are stitched by placement, cross between clock domains only
through a lockup latch, and never end on a synchronizer's first stage. In
``shift`` every domain is clocked by ``test_clk`` and the PLL is bypassed.

Sizes
-----

The table gives the cells and registers of each unit of the top, of one slice
and of the block with its four slices. Cells are standard cells, counted apart
from the SRAMs, the PLL and the slices, and registers are the register bits
that synthesis kept. The figures are those of the synthesized netlists of run
048 (commit 647bbf4), whose RTL differs from the current one by the core clock
output buffer and by the datapath's record of the lines owed to each slice. The
table is generated: ``make unit-sizes`` reads the two synthesized netlists,
their results and the top's register record, fails unless the units add up to
the cells and registers that synthesis reported, and writes the table here.

.. unit-sizes begin

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
     - Macros
   * - In-flight table
     - ``u_datapath.u_inflight``
     - 19,013
     - 3,881
     - ``fakeregfile_128x64``
   * - Staging buffer
     - ``u_datapath.u_staging``
     - 1,591
     - 526
     - two ``fakeram7_256x256``
   * - Multicast
     - ``u_datapath.u_multicast``
     - 3,927
     - 830
     - -
   * - AXI read master
     - ``u_datapath.u_axi_master``
     - 2,094
     - 682
     - -
   * - Request arbiter
     - ``u_datapath.u_arbiter``
     - 1,215
     - 330
     - -
   * - Grant repeaters and busy flag
     - ``u_datapath``, own
     - 243
     - 53
     - -
   * - Logic shared by the datapath's units
     - ``u_datapath``
     - 564
     - 0
     - -
   * - Top datapath
     - ``u_datapath``
     - 28,647
     - 6,302
     - two ``fakeram7_256x256``, ``fakeregfile_128x64``
   * - Descriptor registers
     - ``u_ahb_regs``
     - 2,249
     - 754
     - -
   * - Descriptor crossing
     - ``u_desc_cdc``
     - 946
     - 206
     - -
   * - Status crossing
     - ``u_status_cdc``
     - 193
     - 63
     - -
   * - Configuration sender
     - ``u_cfg_sender``
     - 179
     - 43
     - -
   * - Idle controller
     - ``u_idle``
     - 317
     - 57
     - -
   * - Core reset
     - ``u_core_reset``
     - 25
     - 9
     - -
   * - Core lock reset synchronizer
     - ``u_core_reset_sync``
     - 3
     - 2
     - -
   * - Fabric reset synchronizer
     - ``u_fab_reset_sync``
     - 4
     - 2
     - -
   * - Fabric power-up flag
     - ``u_fab_power_up_flag``
     - 3
     - 2
     - -
   * - Core ready synchronizer
     - ``u_core_alive_sync``
     - 5
     - 2
     - -
   * - Root clock gates
     - ``u_*_clock_gate``
     - 5
     - 0
     - -
   * - Test clock muxes
     - ``u_core_clock_mux``, ``u_fab_clock_mux``
     - 3
     - 0
     - -
   * - Logic shared by the other units
     - -
     - 73
     - 0
     - -
   * - Buffers of constant outputs
     - -
     - 29
     - 0
     - -
   * - Top, own logic
     - ``tpc_top``
     - 32,681
     - 7,442
     - 3 SRAMs, ``tpc_pll``
   * - One slice
     - ``tpc_slice``
     - 25,363
     - 7,370
     - 4 SRAMs
   * - Block, with 4 slices
     - -
     - 134,133
     - 36,922
     - 19 SRAMs, ``tpc_pll``

.. unit-sizes end

The top is synthesized flat, so its netlist names only registers, clock gates
and macros by their place in the hierarchy. Each other cell is given to a unit
by its connections: to the unit whose registers it feeds, or, where it feeds
several units or only the slices and ports, to the unit whose registers drive
it. Logic between two units therefore counts with the unit that receives it,
and the few cells that several units both feed and drive are listed as shared.

``TRACKER_ENTRIES`` is the sizing parameter. The first synthesis tried 24 to 48
entries, and 24, the least that the throughput budget allows, brings the slice
nearest its planned 25,000 cells; each entry costs about 250 cells. Below 24
there is too little room for replays and retries at full load.

The plan gave each slice 25,000 cells, the top 15,000 of its own and the block
115,000. The slice came out close to its plan at 25,363 cells, but the top has
more than twice as many as planned. The planned sizes are therefore the
synthesized ones: 32,681 cells and 7,442 registers for the top's own logic, and
134,133 cells and 36,922 registers for the block. Nothing was added or removed
to reach a size.

The first estimate went wrong on the in-flight table. Its per-entry state is
kept in flops so that the return path never reads the SRAM: a slice mask, a
replay mask, state, age, a live flag and an error flag for each of 256
entries, 3,584 of the table's 3,881 registers. The logic that updates every entry and picks
replays among them brings the table to 19,013 cells, more than the estimate
for the whole top. Most of the rest is the 256-bit return path (the R beat in
the AXI read master, the centre and two repeater registers of the multicast,
and the two replay beats of the staging buffer) and the descriptors: eight of
90 bits in the descriptor registers on the fabric side, and the held and the
copied descriptor of the crossing.
