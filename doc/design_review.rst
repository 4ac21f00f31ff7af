Design review
=============

The plan was reviewed before design work by working concrete cases through it:
areas and pin counts against the floorplan, timing budgets across the level
boundary and the corners, the clock and power plans, and the design's own
hazards. A second review of the plan followed with five more cases, and a later
review worked four cases through the core clock output. Each finding below was
fixed in the specification, or is listed as open with its reason. The
last column names the testbench run (``+test=NAME`` of ``tb/tpc_tb.sv``), model
or flow check that covers it; doc/models.rst lists the model runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slices 0 and 2 ask for line X two cycles apart. The second lookup reads
       the set at the edge of the first allocation's write, sees the old row,
       misses and allocates X again: a second read and two ways with one tag,
       after which a request for the evicted line can match a stale tag.
     - high
     - Every allocation of the last two cycles is bypassed to the compare
       stage. The register file model returns the old row on a read at the
       edge of a write.
     - ``joins`` (same line from slices 0 and 1 to 3, 0 to 3 cycles apart,
       read count and data); lookup model with the bypass removed
   * - R2
     - Entry i has a replay queued behind full-load returns when another slice
       allocates in its set and takes i as the victim: the replay is lost or
       sends the new line's data.
     - high
     - A way that is outstanding, has a beat not yet multicast or has a replay
       pending is never a victim.
     - ``full_sets`` and ``workload`` (late duplicates, conflicting
       allocations, latencies 100 and 20); lookup model with the rule removed
   * - R3
     - A buffer read once stays resident; software rewrites it, and the next
       frame is replayed from staging with the old image.
     - high
     - Replay only within 1,024 cycles of the return; retained entries stop
       matching when the top datapath sleeps.
     - ``stale`` (reread after a gap of more than 1,100 cycles and after
       sleep, checking the new data)
   * - R4
     - Beat 0 of entry E is in the R register while slice B's join is in stage
       3; beat 0 goes out without B and B's line never completes. A grant that
       arrives with its beat is matched too late.
     - high
     - A beat in the R register counts as sent, so such a request is replayed.
       A grant leaves at least one cycle before its first beat.
     - ``joins`` (join from 3 cycles before to 3 after beat 0); lookup model
       with the rule removed
   * - R5
     - Eight surfaces on 1 MB-aligned bases fall into the same sets, both ways
       stay busy, and the in-order lookup stalls every slice or reuses a busy
       way. One slice alone peaks at 0.56 beats a cycle.
     - medium
     - The set index folds four 7-bit fields of the address. A full set sends
       the request back (``gnt_retry``) without stalling others. Full load is
       defined on distinct surfaces. ``TRACKER_ENTRIES`` is at least 24.
     - ``workload`` (read beats per 1,000 cycles, and layers 0 and 1 alone);
       ``full_sets`` (three surfaces 1 MB apart, data and throughput)
   * - R6
     - A core reset alone clears the in-flight table while memory owes 128
       bursts; a new line reuses ARID 0x22 and gets the old burst's data.
     - high
     - The count of bursts not yet ended survives a core reset alone; after the
       reset ARVALID stays low and R beats are dropped until it is zero.
     - ``core_reset`` (reset at half the memory latency with the memory still
       returning, every response checked by address)
   * - R7
     - The core reset asserts just before an edge while ``req_ready`` is high,
       and the slices' reset arrives later, so a request is taken in reset and
       lost. After release, a request in the first cycle is walked with a
       zero descriptor.
     - high
     - Handshake outputs are forced inactive while the logic behind them is in
       reset. The slices' reset asserts at once and releases through
       registers. A layer accepts requests only after its descriptor has been
       copied since the reset.
     - ``core_reset`` (requests on all layers in every cycle around the reset,
       port monitor, first-cycle access after release)
   * - R8
     - The fabric reset asserts between the core's synchronizer stages and
       clears the held descriptor just before the core copies it.
     - high
     - Crossing data is held in registers without reset, loaded only while
       request and acknowledge are low; the fabric reset clears only the
       request.
     - ``fabric_reset`` (reset in each of the first three fabric cycles after
       the request rises, at several phases; old or new descriptor)
   * - R9
     - Line X returns with SLVERR to layer 2; layer 6 later gets X by replay
       with no error, and the top cannot tell which layers of a slice merged
       into X.
     - high
     - An error bit per entry; an errored entry is not kept for replay.
       ``ret_error`` on the multicast, ``rsp_error`` on each beat, and
       ``err[1:0]`` from each slice to the sticky ERR register.
     - ``errors`` (error reaching layers by join, merge and replay; all eight
       sticky bits)
   * - R10
     - ``sleep_req`` rises, ``req_ready`` is still high for a cycle, a last
       span is taken and the gate closes with it in the input register.
     - medium
     - The slice acknowledges only after ``req_ready`` has been low at the port
       for a cycle and every unit is empty; otherwise it declines.
     - ``idle`` (a request on each layer in each cycle around sleep entry,
       and an answer to an erred header line finishing in each cycle around
       it)
   * - R11
     - The PLL's keep-out is blocked on every layer and its pins lie on the
       body inside it, so ``clk_out`` cannot be routed.
     - high
     - The PLL abstract is the body with its keep-out, 50 x 50 um, with the
       signal pins on its east edge.
     - PLL pin routing check (``make pll-check``); floorplan check of the top
       (keep-out free of cells and straps)
   * - R12
     - The 2:1 die with 146 um slices leaves a strip lower than the 84 um
       staging SRAMs, with no room for the trunk and buses; turning the SRAMs
       would turn their M4 pins off their preferred direction.
     - medium
     - The outline is derived so that the strip holds the staging SRAMs
       upright with a bus band of about 25 um beneath. Macros are R0 or MY.
     - floorplan check of the top (macros inside the core, no overlap,
       orientation); top global route without overflow
   * - R13
     - The slice core sized at 54% from synthesized area lands at 56 to 60%
       after routing.
     - medium
     - The first core is sized from 1.15 times the synthesized area, and the
       outline is fixed from the first routed slice.
     - utilization in the slice's floorplan check and run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Nothing invalidated the header cache: a rewritten compressed surface is
       read through its old headers, and the valid bits in the tag SRAM
       survive a reset with random or stale contents.
     - high
     - Valid bits in flops, cleared at reset and at every descriptor load; a
       header line in flight at a load is not installed. Software commits the
       descriptor again after rewriting a surface.
     - ``stale`` (header rewritten, descriptor committed again, new header
       used)
   * - S2
     - The AXI and layer ports are synchronous to ``core_clk``, which never
       leaves the block, so a neighbour cannot meet the port timing.
     - medium
     - The block now drives ``core_clk_out``, from which the neighbours build
       their trees. The port budgets still count from the core clock's mean
       arrival at the port registers, as the specification's limits state.
     - C1 to C4 of the core clock output review
   * - S3
     - An error frees an entry that still has a replay queued from a late
       request, and the waiting layer hangs.
     - high
     - The error stops the entry from matching, and it is freed only after
       every queued replay has been sent with the error.
     - ``errors`` (error on beat 1 after a replay was queued at beat 0);
       lookup model
   * - S4
     - PLL control under the fabric reset: the core clock stops on a fabric
       reset alone, and the burst count is never cleared at power-up because
       no core clock edge sees both resets low.
     - high
     - PLL control is cleared only when both resets are low. A flop set
       asynchronously in that state clears the burst count on the first core
       clock edges.
     - ``fabric_reset`` (core keeps running); random-start gate simulation
   * - S5
     - The core reset gates RREADY asynchronously, so the interconnect can
       retire a beat that the burst count does not see.
     - high
     - While the PLL is locked the core reset asserts through its
       synchronizer, so the ports, the count and the logic enter reset at one
       edge.
     - ``core_reset``

Core clock output review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The insertion from the clock root to the port registers is about 610 ps
       at SS and 180 ps at FF, half in wires and half in cells, and
       ``core_clk_out`` leaves ahead of it. A layer pipe whose tree is mostly
       cells tracks it at one corner only. Balanced at SS, it clocks about
       35 ps late at FF and misses hold on ``layer0_rsp_*`` by about 30 ps.
       Balanced at FF, it clocks 90 ps early at SS.
     - medium
     - The budgets stay and count from the mean arrival at the port
       registers. The integration notes give the insertion at SS, TT and FF
       with its wire and cell shares and its spread, so that the parent's
       tree can track it, and the residual is the parent's to close. A clock
       forwarded from each slice's own tree was weighed and not chosen.
     - ``make clock-insertion``, which measures the insertion and its spread
       at SS, TT and FF on the routed layouts for the integration notes. In
       run 050 it is 650 ps (AXI) and 646 ps (layers) at SS and 351 and
       367 ps at FF, 78 to 92% in cells, so the case is sharper than the
       review's estimate.
   * - C2
     - The top's Liberty model relates setup, hold and clock-to-output arcs
       to clock ports only. ``core_clk`` starts on the PLL's inner pin and
       ``core_clk_out`` clocks no register, so the model holds no arc for the
       2,636 AXI and layer pins, and a parent that times the block with it
       sees nothing fail.
     - high
     - The ports on the core clock are handed over as netlist, SPEF and SDC,
       and the integration notes say which arcs the top's Liberty model holds.
     - ``make top-liberty-arcs``, which lists the arcs of the top's Liberty
       model for the integration notes to match
   * - C3
     - The shift-mode SDC set its output delays on ``[all_outputs]``, which
       now takes in ``core_clk_out``. Its hold check against the mean arrival
       misses by about 500 ps at SS, and hold repair would pad the clock
       output.
     - medium
     - ``core_clk_out`` has no output delay in either mode, and the shift
       mode lists its data outputs by name.
     - shift-mode sign-off and ``make top-constraints``, which show no delay
       on ``core_clk_out``
   * - C4
     - ``test_mode`` rises 200 ps into the PLL clock's high phase while
       ``test_clk`` is low, and the neighbours get a 200 ps cycle on
       ``core_clk_out``.
     - low
     - ``test_mode`` changes only while ``core_rst_n`` is low and the
       neighbours are held in reset, as the interface specification and the
       integration notes state.
     - none beyond the rule. The testbench changes ``test_mode`` only while
       ``core_rst_n`` is low and its core-side agents are held in reset, and
       its port monitor fails any run in which ``test_mode`` changes
       otherwise.

The same review found these sound:

- an ungated clock output in panel self-refresh, because the layer pipes need
  a clock to raise a request, and it costs tens of microwatts
- the static drop and the clock skew, which the output leaves unchanged
- scan shift, which runs on the same test mux and tree
- the sign-off's port and constraint checks, which exempt a port that is the
  source of a clock
