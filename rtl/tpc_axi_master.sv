// AXI read master

module tpc_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         burst_clear,

  // AXI read address
  output logic [39:0]  araddr,
  output logic [7:0]   arid,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,

  // AXI read data
  input  logic [255:0] rdata,
  input  logic [7:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready,

  // new reads from the in-flight table
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_index,
  input  logic [33:0]  alloc_line,
  output logic         room,

  // read address accepted
  output logic         issue_valid,
  output logic [7:0]   issue_index,

  // R register
  output logic         beat_valid,
  output logic [7:0]   beat_index,
  output logic         beat_bad,
  output logic [255:0] beat_data,
  input  logic         beat_known,

  // two idle cycles for a replay
  input  logic         replay_hold,

  // the datapath clock may stop after the next edge
  input  logic         expire_all,

  output logic [15:0]  dropped_count,
  output logic         bursts_outstanding,
  output logic         address_busy
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][7:0]  queue_index;
  logic [DEPTH-1:0][33:0] queue_line;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             queue_count;
  logic                   queue_pop;
  logic                   arvalid_q;
  logic [33:0]            arline_q;
  logic [7:0]             arid_q;
  logic                   draining;
  logic [8:0]             burst_count;
  logic                   address_done;
  logic                   burst_done;
  logic                   beat_last;
  logic                   rready_q;
  logic                   hold_second;
  logic                   r_take;
  logic                   dropped;

  // read address queue
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      queue_index[write_pointer[2:0]] <= alloc_index;
      queue_line[write_pointer[2:0]] <= alloc_line;
    end
  end

  // pointers carry a wrap bit, so the count is their difference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (alloc_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign queue_count = write_pointer - read_pointer;

  // The arbiter stops while the queue could not take the three requests
  // already in the lookup plus one more.
  assign room = (queue_count <= 4'(DEPTH - 4));

  // Hold ARVALID low after a core reset until every burst issued before it
  // has ended, so that an old burst is never taken for a new entry. An AR
  // still waiting for ARREADY was issued before the reset too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
    end else if (burst_count == 9'd0 && !arvalid_q) begin
      draining <= 1'b0;
    end
  end

  // read address register
  // It takes no core reset, because AXI lets ARVALID fall only after
  // ARREADY and the interconnect runs on through a core reset alone. An AR
  // on the port at the reset holds until it is taken and then drains as an
  // old burst. Only the power-up flag clears it.
  assign queue_pop = rst_n & (queue_count != 4'd0) & ~draining & (~arvalid_q | arready);

  always_ff @(posedge clk) begin
    if (burst_clear) begin
      arvalid_q <= 1'b0;
    end else if (queue_pop) begin
      arvalid_q <= 1'b1;
    end else if (arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      arline_q <= queue_line[read_pointer[2:0]];
      arid_q <= queue_index[read_pointer[2:0]];
    end
  end

  // The power-up flag is set asynchronously, so ARVALID is 0 from the moment
  // both resets are low, before the first clock edge.
  assign arvalid = arvalid_q & ~burst_clear;
  assign araddr = {arline_q, 6'd0};
  assign arid = arid_q;
  assign arlen = 8'd1;
  assign arsize = 3'd5;
  assign arburst = 2'd1;

  // an AR taken during the drain is an old burst, unknown to the table
  assign address_done = arvalid & arready;
  assign issue_valid = address_done & ~draining;
  assign issue_index = arid_q;

  // The burst count has no core reset: a core reset alone must not forget
  // the bursts that memory still owes. Only the power-up flag clears it. A
  // burst ends on the RLAST beat in the R register, and only for an ID that
  // the in-flight table knows, because a stray beat ends nothing. The table
  // is cleared by the reset, so during the drain any RLAST ends a burst.
  assign burst_done = beat_valid & beat_last & (beat_known | draining);

  always_ff @(posedge clk) begin
    if (burst_clear) begin
      burst_count <= 9'd0;
    end else begin
      burst_count <= burst_count + 9'(address_done) - 9'(burst_done && burst_count != 9'd0);
    end
  end

  // RREADY falls for two cycles when a replay asks for room
  // It also falls at the last edge before the datapath clock stops, so no
  // beat is taken at the pins that no edge would register, and rises at the
  // first edge after the clock starts again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b1;
      hold_second <= 1'b0;
    end else begin
      hold_second <= replay_hold;
      rready_q <= ~(replay_hold | hold_second | expire_all);
    end
  end

  assign rready = rready_q & rst_n;
  assign r_take = rvalid & rready;

  // R register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= r_take;
    end
  end

  // SLVERR and DECERR both have bit 1 set, and EXOKAY counts as OKAY.
  always_ff @(posedge clk) begin
    if (r_take) begin
      beat_index <= rid;
      beat_last <= rlast;
      beat_bad <= rresp[1];
      beat_data <= rdata;
    end
  end

  // beats with no outstanding burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      dropped_count <= 16'd0;
    end else begin
      dropped <= beat_valid & ~beat_known;
      if (dropped && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  assign bursts_outstanding = (burst_count != 9'd0);
  assign address_busy = (queue_count != 4'd0) | arvalid_q;

  // design assumptions
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !alloc_valid || queue_count != 4'(DEPTH) || queue_pop);

endmodule
