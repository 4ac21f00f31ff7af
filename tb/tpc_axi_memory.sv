// AXI4 read memory model

module tpc_axi_memory (
  input  logic         clk,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [7:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import tpc_tb_pkg::*;

  typedef struct packed {
    logic [7:0]   id;
    line_t        line;
    logic [63:0]  due;
    logic [511:0] content;
    logic [1:0]   error_beats;
    logic [1:0]   error_code;
    logic         stale;
    logic         next_beat;
  } burst_t;

  burst_t bursts[$];
  bit id_outstanding[256];
  bit line_outstanding[line_t];

  // the block's outputs as they were just before each rising edge
  clocking port @(posedge clk);
    default input #1step;
    input araddr, arid, arlen, arsize, arburst, arvalid, rready;
  endclocking

  logic [63:0] random_state;
  bit ar_waiting;
  bit ar_before_reset;
  logic [60:0] ar_held;
  bit r_presenting;
  int r_burst;
  bit r_stray;
  int r_low_run;

  // bench state as it was at the falling edge before a rising edge
  longint unsigned edge_cycle;
  bit edge_window;
  bit edge_running;

  initial begin
    random_state = 64'h0;
    ar_waiting = 0;
    ar_before_reset = 0;
    ar_held = '0;
    r_presenting = 0;
    r_burst = 0;
    r_stray = 0;
    r_low_run = 0;
    edge_cycle = 0;
    edge_window = 1;
    edge_running = 0;
    for (int id = 0; id < 256; id++) begin
      id_outstanding[id] = 0;
    end
    arready = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
  end

  function automatic int find_burst(logic [7:0] id);
    for (int index = 0; index < bursts.size(); index++) begin
      if (bursts[index].id == id) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Check and record one AR
  function automatic void take_address(logic [39:0] araddr, logic [7:0] arid, logic [7:0] arlen,
                                       logic [2:0] arsize, logic [1:0] arburst, longint unsigned cycle);
    burst_t burst;
    line_t line;
    line = araddr[39:6];
    if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1) begin
      fail($sformatf("AR %010h: ARLEN %0d ARSIZE %0d ARBURST %0d, expected 1, 5, 1",
                     araddr, arlen, arsize, arburst));
    end
    if (araddr[5:0] !== 6'd0) begin
      fail($sformatf("AR %010h is not 64-byte aligned", araddr));
    end
    if (bursts_owed_before_reset > 0 && !ar_before_reset) begin
      fail($sformatf("AR %010h while %0d bursts from before the core reset are owed",
                     araddr, bursts_owed_before_reset));
    end
    if (id_outstanding[arid]) begin
      fail($sformatf("AR %010h reuses ID %02h, which is still outstanding", araddr, arid));
    end
    if (line_outstanding.exists(line)) begin
      fail($sformatf("second read of line %09h while one is outstanding", line));
    end
    burst.id = arid;
    burst.line = line;
    burst.due = cycle + 64'(memory_latency);
    if (line_extra_latency.exists(line)) begin
      burst.due = burst.due + 64'(line_extra_latency[line]);
    end
    burst.content = line_content(line);
    burst.error_beats = line_error_beats.exists(line) ? line_error_beats[line] : 2'b00;
    burst.error_code = line_error_code.exists(line) ? line_error_code[line] : 2'b10;
    if (line_error_reads.exists(line)) begin
      if (line_error_reads[line] == 0) begin
        burst.error_beats = 2'b00;
      end else begin
        line_error_reads[line] = line_error_reads[line] - 1;
      end
    end
    // an AR left on the port at a core reset is a burst from before it
    burst.stale = ar_before_reset;
    if (ar_before_reset) begin
      bursts_owed_before_reset = bursts_owed_before_reset + 1;
      ar_before_reset = 0;
    end
    burst.next_beat = 1'b0;
    bursts.push_back(burst);
    id_outstanding[arid] = 1;
    line_outstanding[line] = 1;
    ar_count = ar_count + 1;
    bursts_owed = bursts_owed + 1;
    line_ar_cycle[line] = cycle;
    if (reads_of_line.exists(line)) begin
      reads_of_line[line] = reads_of_line[line] + 1;
    end else begin
      reads_of_line[line] = 1;
    end
  endfunction

  // Choose the burst whose beat goes next, or -1
  function automatic int choose_burst();
    int due[$];
    if (bursts.size() == 0) begin
      return -1;
    end
    if (!memory_out_of_order && !memory_interleave) begin
      return (bursts[0].due <= core_cycle) ? 0 : -1;
    end
    // a started burst finishes first unless beats may interleave
    if (!memory_interleave) begin
      for (int index = 0; index < bursts.size(); index++) begin
        if (bursts[index].next_beat) begin
          return (bursts[index].due <= core_cycle) ? index : -1;
        end
      end
    end
    for (int index = 0; index < bursts.size() && due.size() < 8; index++) begin
      if (bursts[index].due <= core_cycle) begin
        due.push_back(index);
      end
    end
    if (due.size() == 0) begin
      return -1;
    end
    return due[draw(random_state, due.size())];
  endfunction

  // Present a beat of a burst
  function automatic void present_beat(int index);
    burst_t burst;
    burst = bursts[index];
    rvalid = 1'b1;
    rid = burst.id;
    rlast = burst.next_beat;
    rdata = burst.next_beat ? burst.content[511:256] : burst.content[255:0];
    if (burst.error_beats[burst.next_beat]) begin
      rresp = burst.error_code;
    end else if (memory_exokay && draw(random_state, 4) == 0) begin
      rresp = 2'b01;
    end else begin
      rresp = 2'b00;
    end
  endfunction

  // Present a beat whose ID has no outstanding burst
  function automatic void present_stray();
    int id;
    id = 0;
    while (id < 255 && id_outstanding[id]) begin
      id = id + 1;
    end
    rvalid = 1'b1;
    rid = 8'(id);
    rlast = stray_beats_last;
    rresp = 2'b00;
    rdata = {4{mix64(64'(id) ^ 64'h57A7)}};
  endfunction

  // Record a beat taken at a rising edge
  function automatic void retire_beat(longint unsigned cycle);
    burst_t burst;
    r_beat_count = r_beat_count + 1;
    if (r_stray) begin
      stray_beats_pending = stray_beats_pending - 1;
      return;
    end
    burst = bursts[r_burst];
    if (burst.next_beat) begin
      line_end_cycle[burst.line] = cycle;
      id_outstanding[burst.id] = 0;
      line_outstanding.delete(burst.line);
      bursts_owed = bursts_owed - 1;
      if (burst.stale) begin
        bursts_owed_before_reset = bursts_owed_before_reset - 1;
      end
      bursts.delete(r_burst);
    end else begin
      bursts[r_burst].next_beat = 1'b1;
      if (line_beat_gap.exists(burst.line)) begin
        bursts[r_burst].due = cycle + 64'(line_beat_gap[burst.line]);
      end
    end
  endfunction

  // Take the handshakes at the rising edge of core_clk_out, from the values
  // that the ports held just before it, as the interconnect's flops do. A
  // clock that stops gives no edge, so nothing offered before the stop is
  // taken; the first edge after it samples the block in reset.
  always @(port) begin
    // an AR not taken must hold
    if (ar_waiting && !edge_window) begin
      if (port.arvalid !== 1'b1 || {port.araddr, port.arid, port.arlen, port.arsize, port.arburst} !== ar_held) begin
        fail("ARVALID or AR fields changed before ARREADY");
      end
    end
    if (edge_running && !edge_window && $isunknown({port.arvalid, port.rready})) begin
      fail("ARVALID or RREADY unknown");
    end

    // AR channel
    ar_waiting = 0;
    if (port.arvalid === 1'b1) begin
      if ($isunknown({port.araddr, port.arid, port.arlen, port.arsize, port.arburst})) begin
        fail("ARVALID with unknown address or control");
      end
      ar_held = {port.araddr, port.arid, port.arlen, port.arsize, port.arburst};
      if (arready) begin
        take_address(port.araddr, port.arid, port.arlen, port.arsize, port.arburst, edge_cycle);
      end else begin
        ar_waiting = 1;
      end
    end

    // R channel: a presented beat holds until taken
    r_presenting = 0;
    if (rvalid) begin
      if (port.rready === 1'b1) begin
        retire_beat(edge_cycle);
      end else begin
        r_presenting = 1;
      end
    end

    // RREADY stays high outside reset but for two-cycle pauses, and while
    // the top datapath sleeps, which it does only with no burst owed
    if (port.rready !== 1'b1 && !edge_window && edge_running && bursts_owed > 0) begin
      r_low_run = r_low_run + 1;
      rready_low_cycles = rready_low_cycles + 1;
      if (r_low_run == 3) begin
        fail("RREADY low for more than two cycles outside reset");
      end
    end else begin
      r_low_run = 0;
    end
  end

  // Drive at the falling edge, half a cycle after the edge
  always @(negedge clk) begin
    if (random_state == 0) begin
      random_state = stream_seed(8);
    end
    edge_cycle = core_cycle;
    edge_window = core_reset_window;
    edge_running = core_clock_running;

    // AR channel; an interconnect held in reset takes nothing
    arready = 1'b1;
    if (!core_ports_live || core_cycle < ar_block_until) begin
      arready = 1'b0;
    end else if (ar_stall_percent > 0 && draw(random_state, 100) < ar_stall_percent) begin
      arready = 1'b0;
    end

    // R channel: choose the next beat once the last one is taken
    if (!r_presenting) begin
      rvalid = 1'b0;
      r_stray = 0;
      if (core_ports_live && (r_gap_percent == 0 || draw(random_state, 100) >= r_gap_percent)) begin
        if (stray_beats_pending > 0) begin
          r_stray = 1;
          present_stray();
        end else begin
          r_burst = choose_burst();
          if (r_burst >= 0) begin
            present_beat(r_burst);
          end
        end
      end
    end
  end

  // Mark every owed burst, and an AR still on the port, as issued before a
  // core reset
  function automatic void mark_reset();
    ar_before_reset = (arvalid === 1'b1);
    bursts_owed_before_reset = 0;
    for (int index = 0; index < bursts.size(); index++) begin
      bursts[index].stale = 1'b1;
      bursts_owed_before_reset = bursts_owed_before_reset + 1;
    end
  endfunction

  // Forget every owed burst, as the whole system starts again
  function automatic void power_up();
    bursts.delete();
    line_outstanding.delete();
    for (int id = 0; id < 256; id++) begin
      id_outstanding[id] = 0;
    end
    bursts_owed = 0;
    bursts_owed_before_reset = 0;
    r_presenting = 0;
    ar_waiting = 0;
    ar_before_reset = 0;
    rvalid = 1'b0;
    arready = 1'b0;
  endfunction

  function automatic int owed();
    return bursts.size();
  endfunction

endmodule
