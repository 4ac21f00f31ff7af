Lutetium-TPC interface
======================

Lutetium-TPC turns scanline requests from eight layer pipes into 64-byte reads on
one AXI4 read port and returns each layer's data in request order. This page
specifies what you see at the ports and registers of ``tpc_top``, and at the
ports of the slice partition ``tpc_slice``, fully enough to verify the block from
them. Where two requests can meet on one line, entry or port, it states the
outcome or says that the order is free.

Clocks and resets
-----------------

The clock, reset and test ports are on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ref_clk``
     - in
     - 1
     - PLL reference clock
   * - ``core_clk_out``
     - out
     - 1
     - the core clock, for the trees of the AXI interconnect and the layer
       pipes
   * - ``fab_clk``
     - in
     - 1
     - fabric clock
   * - ``test_clk``
     - in
     - 1
     - test clock
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1
     - core and fabric resets
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``test_clk`` for every domain and bypasses the PLL
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains, slice k on bits 8k+7 to 8k and the top's own flops on
       bits 39 to 32

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - What it clocks
   * - ``ref_clk``
     - west pin
     - 26.04 ns
     - the PLL reference only
   * - ``core_clk``
     - PLL output, or ``test_clk`` when ``test_mode`` is 1
     - 0.943 ns
     - AXI port, layer ports, slices and the top datapath
   * - ``core_clk_out``
     - ``core_clk`` after the test mux, through a buffer of its own, never
       gated
     - that of ``core_clk``
     - nothing in the block, but the neighbours' trees start from it
   * - ``fab_clk``
     - west pin, or ``test_clk`` when ``test_mode`` is 1
     - 2.5 ns
     - AHB-Lite port, registers, PLL control
   * - ``test_clk``
     - west pin
     - 10 ns
     - scan shift, and every domain while ``test_mode`` is 1

The PLL output period is the ``ref_clk`` period times 5 / (DIV + 1), 943.5 ps
at DIV 137. ``fab_clk`` and ``core_clk`` are asynchronous to each other.
The AXI and layer ports are synchronous to ``core_clk``; the AHB port is
synchronous to ``fab_clk``.

``core_clk_out`` leaves the block ahead of the core clock's trunk and is never
gated, so it carries ``test_clk`` while ``test_mode`` is 1 and keeps running
while the slices and the top datapath sleep. Build the trees of the AXI
interconnect and of the layer pipes from it. The input and output delays of
the AXI ports (425 ps) and of the layer ports (380 ps) count from the mean
arrival of ``core_clk`` at the block's port registers, not from
``core_clk_out``, so your trees must track the block's own tree from the
point where ``core_clk_out`` leaves it to those registers. The integration
notes give that insertion at SS, TT and FF.

Change ``test_mode`` only while ``core_rst_n`` is low and every neighbour
clocked from ``core_clk_out`` is held in reset. The test mux is a plain mux,
and a change at any other time can give ``core_clk_out`` a short cycle.

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low. What each reset
does:

Power-up
  Both resets are low together. This clears the PLL control register (EN = 0,
  DIV = 137) and the count of outstanding AXI bursts, and resets every register.
  ARVALID is 0 from the moment both resets are low, even for an AR that
  ARREADY has not taken, so hold the AXI interconnect in reset with the block.
  PLL_CTRL clears at the first rising edge of ``fab_clk`` with both resets
  low, so the PLL, which samples EN on that clock, drops lock at the next
  edge, and the core clock stops with it: no edge of ``core_clk_out`` rises
  later than one core period after the second rising edge of ``fab_clk``
  with both resets low. The core clock does not run until you enable the PLL
  and it locks.

Core reset alone
  While the PLL is locked, the core domain enters reset at the third or fourth
  rising edge of ``core_clk`` after ``core_rst_n`` falls, and every port's
  logic at the same edge. While the PLL is not locked it enters reset at once. From that
  edge until release, RREADY, every ``layerN_req_ready`` and every
  ``layerN_rsp_valid`` are 0. Every span accepted before the reset is dropped
  without a response. Release waits for PLL lock and is synchronous. The
  descriptor registers on the fabric side are not touched; the fabric side
  sends every enabled layer's descriptor registers as they stand, words written
  since the last commit included, to the core again once the core reports
  ready (STATUS.CORE_READY), and each layer raises ``req_ready`` once its
  descriptor has arrived.

  The count of outstanding AXI bursts survives. An AR that is on the port
  after the edge at which the core enters reset stays there, unchanged, until
  ARREADY takes it, and counts as a burst issued before the reset. ARVALID
  rises at no later edge until every burst issued before the reset has ended
  with RLAST, and after release R beats are accepted and dropped until then.
  The block no longer knows the IDs of those bursts and counts any beat with
  RLAST as the end of one, so no beat with an ID that has no outstanding burst
  may come until they have all ended. Keep the AXI interconnect running and
  out of reset through a core reset alone, because it must take that AR and
  return those bursts.

Fabric reset alone
  All registers on the fabric side return to their reset values except
  PLL_CTRL, so the core clock keeps running. The core keeps its descriptor
  copies, and the layers keep serving requests. While ``fab_rst_n`` is low,
  HREADYOUT is 1 and no transfer is taken. Transfers are taken again from the
  first rising edge of ``fab_clk`` after ``fab_rst_n`` rises, provided that it
  rises at least 0.943 ns before that edge. A descriptor transfer to the core
  that is under way completes with either the old or the new descriptor, never
  with a mixture or with reset values. A sleeping block may wake or stay asleep
  until the next request or access.

Hold ``core_rst_n`` low for at least four ``core_clk`` cycles while the PLL is
locked; a shorter pulse may be missed. A loss of lock (EN cleared, or DIV
changed) puts the core in reset at once, as a core reset alone does, and the
core leaves reset once the PLL locks again. An AR on the port stays there while
the core clock is stopped, and can be taken from the first edge after the PLL
locks again. In ``test_mode`` the PLL lock is
taken as 1.

AXI4 read port (north)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``axi_araddr``
     - out
     - 40
     - line address times 64 (64-byte aligned)
   * - ``axi_arid``
     - out
     - 8
     - in-flight entry index
   * - ``axi_arlen``
     - out
     - 8
     - always 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - AR handshake
   * - ``axi_rdata``
     - in
     - 256
     - beat data, byte i on bits 8i+7 to 8i
   * - ``axi_rid``
     - in
     - 8
     - entry index
   * - ``axi_rresp``
     - in
     - 2
     - OKAY (0), or an error: SLVERR (2) or DECERR (3); EXOKAY (1) counts as OKAY
   * - ``axi_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - R handshake

The block issues at most one read of a line at a time: no AR is issued for a line
while an earlier read of the same line has not ended. Bursts of different IDs
may return in any order, and beats of different bursts may interleave. The first
beat of a burst is beat 0 (bytes 0 to 31), the second beat 1. RREADY is 1 except
in core reset, in windows of two cycles, one for each replay that has waited
64 cycles for an idle multicast cycle, and while the top datapath sleeps (Idle).
A beat whose ID has no outstanding burst is accepted, dropped and counted in
STATUS.DROPPED, and ends no burst, even with RLAST.

Layer ports (south)
-------------------

Each of the eight layers ``layer0_`` to ``layer7_`` has the same ports, placed
from west to east in layer order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - span request handshake
   * - ``req_row``
     - in
     - 12
     - scanline
   * - ``req_tile``
     - in
     - 10
     - first tile (tiled) or superblock (compressed) of the span
   * - ``req_count``
     - in
     - 4
     - number of tiles or superblocks minus one (1 to 16)
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - response beat handshake
   * - ``rsp_data``
     - out
     - 256
     - beat data, byte i on bits 8i+7 to 8i
   * - ``rsp_last``
     - out
     - 1
     - last beat of the span
   * - ``rsp_error``
     - out
     - 1
     - the line came with an AXI error

A request is taken at a rising edge where ``req_valid`` and ``req_ready`` are both
1. ``req_valid`` may fall before the request is taken; only a taken request is
answered. A layer takes at most one span every two cycles. ``req_ready`` is 0 in core reset, until the layer's descriptor has been loaded
with ENABLE = 1 since the last reset, while the layer is disabled, while its
slice sleeps, and whenever the slice has no room. A response beat is taken where
``rsp_valid`` and ``rsp_ready`` are both 1; while ``rsp_valid`` is 1 and
``rsp_ready`` is 0, the beat holds.

A span maps to lines with the layer's descriptor as it was when the span was
taken.

Tiled surface
  A line is one 4 x 4-pixel tile at 32 bits a pixel. The span's lines are
  BASE + (row >> 2) x PITCH + tile, for tile = ``req_tile`` to ``req_tile`` +
  ``req_count``, in that order.

Compressed surface
  A superblock is 8 x 8 pixels. Superblock s of the span has the header number
  h = (row >> 3) x PITCH + s. Its 16-byte header is word h[1:0] of the header
  line HDR + (h >> 2). The header's bits 31 to 0 give the body offset in lines
  from BASE, bits 33 and 32 the body size in lines minus one; the other bits are
  ignored. The superblock's lines are BASE + offset to BASE + offset + size - 1,
  in that order, and the span's lines are those of its superblocks in order.

Line addresses wrap at 2^34. Each line gives two beats, beat 0 then beat 1. The
beats of a span follow the beats of the layer's previous span, and
``rsp_last`` is 1 on the span's last beat. ``rsp_error`` is 1 on both beats of a
line whose read returned an error on either beat, for every layer that received
the line from that read. Header lines give no beats. If a header line returns
with an error, it is not installed, and each superblock that needed it is
answered as one line of zeros with ``rsp_error`` on both beats.

The latency from a request to its first beat is not fixed. Each layer's
responses are in its own request order; the order between layers is free.

AHB-Lite port (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ or SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - 2 (word); writes of other sizes are ignored, and reads of every size
       return the whole word
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - 0 only in the wait state after a fabric reset
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, in the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - always 0 (OKAY)

Every access completes with no wait state, except one whose address phase ends
at the first rising edge of ``fab_clk`` after ``fab_rst_n`` rises. The
registers are still in reset then, so HREADYOUT is 0 for one cycle of its data
phase, and the access completes at the third rising edge after the release.
Reads of unmapped addresses return 0, and writes to them are ignored. An access
to the block also wakes it from sleep.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - PLL_CTRL
     - rw
     - [0] EN, [15:8] DIV. Reset 0 and 137, at power-up only. DIV must be 137;
       other values are not supported.
   * - 0x004
     - PLL_STATUS
     - ro
     - [0] LOCK, the PLL's own lock, also in ``test_mode``
   * - 0x008
     - IDLE_CTRL
     - rw
     - [0] GATING_EN, reset 0
   * - 0x00C
     - STATUS
     - ro
     - [3:0] slice asleep, [4] top datapath gated, [8] CORE_READY, [31:16]
       DROPPED. DROPPED counts unknown-ID beats and the beats that drain bursts
       issued before a core reset; it saturates at 65,535 and clears at a core
       reset.
   * - 0x010
     - ERR
     - w1c
     - [7:0] layer sticky errors
   * - 0x014
     - COMMIT
     - w, r
     - write: bit n commits layer n; read: [7:0] commits not yet sent
   * - 0x100 + 0x20 n + 4 w
     - LAYERn word w
     - rw
     - layer n's descriptor, words 0 to 5

Descriptor words:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Bits
   * - 0
     - CTRL
     - [0] ENABLE, [1] COMPRESSED
   * - 1
     - BASE_LO
     - surface base line address [31:0] (the body base when compressed)
   * - 2
     - BASE_HI
     - [1:0] base line address [33:32]
   * - 3
     - PITCH
     - [19:0] lines between tile rows (tiled), or superblocks per superblock row
       (compressed)
   * - 4
     - HDR_LO
     - header base line address [31:0]
   * - 5
     - HDR_HI
     - [1:0] header base line address [33:32]

Descriptor words reset to 0, and unused bits read 0. The descriptor registers
take effect only when you commit them. Writing 1 to
COMMIT bit n queues layer n; the queued layers are sent to the core one at a
time, lowest layer first, with the register values at the time of sending. A
commit of a layer that is already queued is sent once; a commit of a layer whose
words are being sent queues it again. COMMIT bit n reads 1 until the slice has
received the last word of layer n's descriptor. After a core reset, the bits of
the layers being sent again read 1 until each descriptor has arrived. A layer is ready for requests
once its descriptor has arrived in the core with ENABLE = 1; this takes a few
fabric and core cycles after the commit leaves the queue, and you can follow it
on COMMIT and on ``req_ready``.

Commit a layer's descriptor only while the layer has no span outstanding, or
accept that spans already taken keep the old descriptor. Loading any
descriptor clears the slice's header cache, which then installs only header
lines read from memory for a request that the slice made after the load. A
header line request that the top serves from an earlier read, by a join or a
replay from staging (see Sharing and ordering), gives that read's headers to
the superblocks waiting for the line, but the line is not installed. A
superblock of a span taken after a load can therefore still use headers read
before the load, but only through a header request that reaches the top while
that read is outstanding or at most 1,024 core cycles after its last beat. A
request after that window reads the header line from memory again.

After you rewrite a compressed surface's headers, commit its descriptor again;
without that, the block may keep using the old headers.

STATUS and ERR follow the core within 24 fabric cycles. After a fabric reset
STATUS reads 0, so CORE_READY reads 0, until the core's next report, which comes
within the same delay. ERR bit n
is set when layer n receives a line with an error. Writing 1 clears it, but it
is set again while the core still holds that layer's error, which clears when
the layer's descriptor is loaded.

Bring-up:

#. Hold both resets low, then release ``fab_rst_n``.
#. Write PLL_CTRL with EN = 1 and DIV = 137, and poll PLL_STATUS.LOCK.
#. Release ``core_rst_n``, and wait for STATUS.CORE_READY.
#. Write each layer's descriptor words and commit the layers.

Sharing and ordering
--------------------

Same line from the two layers of one slice
  If the second request reaches the slice's tracker while the first's line is
  outstanding, it merges: one read, both layers get the data. Otherwise it is
  served by a replay from the top's staging buffer or by a new read. A line
  that one layer needs as a header line and the other as a data line is not
  merged: the slice asks for it twice, and each request gets a grant of its
  own.

Same line from two slices
  The second request joins the outstanding read if no beat of it has reached
  the top's R register, and is otherwise served by a replay of both beats from
  staging once both have arrived. Requests within a few cycles of each other
  see each other: there is never a second read of a line while one is
  outstanding.

Recently returned line
  A request that reaches the top's lookup at most 1,024 core cycles after the
  line's last beat returned may be served from staging without a read, if the
  entry has not been reused. A request that reaches the lookup later, or after
  the top datapath has slept, reads memory again. A request that merges in its
  slice with an earlier one gets that request's data and error, however long
  its replay waits. So data that software has rewritten is read again by every
  request taken more than 1,024 cycles after each earlier request for the line
  has been answered.

Full set
  When both entries of the line's in-flight set are busy, the request is sent
  back to its slice, which sends it again 16 cycles later. Other requests go on.

Read error
  The error marks the line for every layer that received it from that read:
  by merge in a slice, by join, or by a replay queued before the error arrived.
  A request for the line that reaches the top while the erred read still owes
  a beat is sent back, and sent again by its slice. The line is not kept for
  later replays, so a request that reaches the lookup later reads memory again.
  After a read error the line is read again by every request taken after each
  earlier request for it has been answered.

Layer port order
  Each layer's beats follow its request order. Between layers, and between
  slices, the order is free.

Idle
----

When idle gating is enabled (IDLE_CTRL.GATING_EN) and a slice has had no
request, nothing outstanding and nothing to drain for 256 core cycles, the block
puts that slice to sleep and stops its clock. A line is outstanding from the
request until its last beat has reached the slice, so a slice that waits for
memory stays awake with ``req_ready`` 1, however long the read takes. If the
slice's last response beat is taken in core cycle t and nothing else happens,
the slice is asked to sleep in cycle t + 257, and both its layers have
``req_ready`` 0 from cycle t + 259. A slice that is sleeping has ``req_ready`` 0
on both layers. The top datapath's clock stops once all four slices sleep and no
read is outstanding. Raise ``req_valid`` on any layer, or make any AHB access,
to wake the block; the request is taken once the slice runs again, within 5
cycles, and is answered with the normal latency. A raised ``req_valid`` counts
as a request for the idle count, also on a disabled layer. Whether a slice
sleeps while bursts issued before a core reset drain is free. A request raised
at any time around sleep entry is never lost. Lines that the top had kept for
replay before it slept are read from memory again.

RREADY falls at the rising edge of ``core_clk`` at which the top datapath
starts to sleep, which is the last edge of its clock, and rises at the first
edge of that clock after it wakes. If activity in the cycle before that edge
keeps the top datapath awake, RREADY is 0 for one cycle. An R beat wakes the
top datapath but not the slices: RVALID held high while the top datapath
sleeps raises RREADY at the second rising edge after the first edge that
samples RVALID high, and the beat is taken at the next edge, then dropped and
counted in STATUS.DROPPED if its ID has no outstanding burst.

Slice partition ports
---------------------

``tpc_slice`` is placed four times. Slice k serves layers 2k and 2k+1 on its
``layer0_`` and ``layer1_`` ports, which behave as the top's layer ports. Its
scan ports are ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` of the top. Every
port but ``clk``, ``rst_n`` and the test ports is registered inside the slice
near its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - the slice's gated core clock and synchronous reset
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1
     - line request handshake
   * - ``req_line``
     - out
     - 34
     - line address
   * - ``req_kind``
     - out
     - 1
     - 0 data line, 1 header line
   * - ``gnt_valid``, ``gnt_index``, ``gnt_retry``
     - in
     - 1, 8, 1
     - one grant for each request taken, in request order: the entry index,
       or a send-back
   * - ``gnt_shared``
     - in
     - 1
     - with the grant: 1 when the request joins or replays a read that an
       earlier request started
   * - ``ret_valid``, ``ret_mask``
     - in
     - 1, 1
     - a multicast beat, and whether it is for this slice
   * - ``ret_index``, ``ret_beat``, ``ret_error``, ``ret_data``
     - in
     - 8, 1, 1, 256
     - entry index, beat number, error, data
   * - ``cfg_valid``, ``cfg_layer``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 1, 3, 32
     - one descriptor word: layer within the slice, word number, value
   * - ``err``
     - out
     - 2
     - the layers' sticky errors: set when an erred beat enters the layer's
       port register, cleared when the layer's descriptor word 0 is loaded
   * - ``sleep_req``, ``sleep_ack``
     - in, out
     - 1
     - sleep handshake
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

The top sends a grant for a request at least one cycle before the first
multicast beat that it announces. A slice takes a multicast beat only where
``ret_valid`` and ``ret_mask`` are both 1. The descriptor words arrive as words 1
to 5, then word 0, whose load completes the descriptor.

On ``sleep_req`` the slice drops ``req_ready`` on both layers. Once
``req_ready`` has been 0 at its ports for a cycle and its input registers,
walkers, tracker, reorder buffer, output buffers and response port registers
are empty, it raises ``sleep_ack`` and holds
it while ``sleep_req`` is 1. Otherwise it leaves ``sleep_ack`` at 0, which
declines; the top then drops ``sleep_req`` after 8 cycles and counts the idle
time again. On wake the top opens the slice's clock and then drops
``sleep_req``; the slice drops ``sleep_ack`` and raises ``req_ready``.
