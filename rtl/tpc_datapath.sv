// Top datapath

module tpc_datapath (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             burst_clear,
  input  logic             expire_all,

  // AXI read address
  output logic [39:0]      araddr,
  output logic [7:0]       arid,
  output logic [7:0]       arlen,
  output logic [2:0]       arsize,
  output logic [1:0]       arburst,
  output logic             arvalid,
  input  logic             arready,

  // AXI read data
  input  logic [255:0]     rdata,
  input  logic [7:0]       rid,
  input  logic [1:0]       rresp,
  input  logic             rlast,
  input  logic             rvalid,
  output logic             rready,

  // slice line requests and grants
  input  logic [3:0]       slice_req_valid,
  output logic [3:0]       slice_req_ready,
  input  logic [3:0][33:0] slice_req_line,
  input  logic [3:0]       slice_req_kind,
  output logic [3:0]       gnt_valid,
  output logic [3:0][7:0]  gnt_index,
  output logic [3:0]       gnt_retry,
  output logic [3:0]       gnt_shared,

  // multicast to slices 0 and 1
  output logic             ret_west_valid,
  output logic [3:0]       ret_west_mask,
  output logic [7:0]       ret_west_index,
  output logic             ret_west_beat,
  output logic             ret_west_error,
  output logic [255:0]     ret_west_data,

  // multicast to slices 2 and 3
  output logic             ret_east_valid,
  output logic [3:0]       ret_east_mask,
  output logic [7:0]       ret_east_index,
  output logic             ret_east_beat,
  output logic             ret_east_error,
  output logic [255:0]     ret_east_data,

  output logic             busy,
  output logic [3:0]       slice_waiting,
  output logic [15:0]      dropped_count
);

  // lookup stage 1
  logic        lookup_valid;
  logic [1:0]  lookup_slice;
  logic [33:0] lookup_line;
  logic [6:0]  lookup_set;
  logic        arbiter_busy;
  logic [3:0]  arbiter_queued;
  logic        room;

  // stage 3 answer
  logic        answer_valid;
  logic [1:0]  answer_slice;
  logic [7:0]  answer_index;
  logic        answer_retry;
  logic        answer_shared;

  // reads and beats
  logic         alloc_valid;
  logic [7:0]   alloc_index;
  logic [33:0]  alloc_line;
  logic         issue_valid;
  logic [7:0]   issue_index;
  logic         beat_valid;
  logic [7:0]   beat_index;
  logic         beat_bad;
  logic [255:0] beat_data;
  logic         beat_known;
  logic         beat_number;
  logic [3:0]   beat_mask;
  logic         beat_error;
  logic         bursts_outstanding;
  logic         address_busy;

  // replays
  logic         pick_valid;
  logic [7:0]   pick_index;
  logic [3:0]   pick_mask;
  logic         pick_error;
  logic         pick_take;
  logic         replay_busy;
  logic [7:0]   replay_index;
  logic         replay_hold;
  logic         fetch_start;
  logic [7:0]   fetch_index;
  logic [1:0]   fetched;
  logic [255:0] replay_data0;
  logic [255:0] replay_data1;
  logic         lookup_busy;
  logic         replay_pending;
  logic         multicast_busy;
  logic [3:0]   inflight_waiting;
  logic [3:0]   multicast_waiting;

  // grant registers
  logic        grant_valid_q;
  logic [1:0]  grant_slice_q;
  logic [7:0]  grant_index_q;
  logic        grant_retry_q;
  logic        grant_shared_q;
  logic [3:0]  gnt_valid_q;

  // The request kind is not needed here: a header line and a data line at
  // one address share an entry.
  tpc_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .slice_req_valid(slice_req_valid),
    .slice_req_ready(slice_req_ready),
    .slice_req_line(slice_req_line),
    .enable(room),
    .lookup_valid(lookup_valid),
    .lookup_slice(lookup_slice),
    .lookup_line(lookup_line),
    .lookup_set(lookup_set),
    .busy(arbiter_busy),
    .queued(arbiter_queued)
  );

  tpc_inflight u_inflight (
    .clk(clk),
    .rst_n(rst_n),
    .expire_all(expire_all),
    .lookup_valid(lookup_valid),
    .lookup_slice(lookup_slice),
    .lookup_line(lookup_line),
    .lookup_set(lookup_set),
    .answer_valid(answer_valid),
    .answer_slice(answer_slice),
    .answer_index(answer_index),
    .answer_retry(answer_retry),
    .answer_shared(answer_shared),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_line(alloc_line),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_bad(beat_bad),
    .beat_known(beat_known),
    .beat_number(beat_number),
    .beat_mask(beat_mask),
    .beat_error(beat_error),
    .pick_valid(pick_valid),
    .pick_index(pick_index),
    .pick_mask(pick_mask),
    .pick_error(pick_error),
    .pick_take(pick_take),
    .replay_busy(replay_busy),
    .replay_index(replay_index),
    .lookup_busy(lookup_busy),
    .replay_pending(replay_pending),
    .slice_waiting(inflight_waiting)
  );

  tpc_axi_master u_axi_master (
    .clk(clk),
    .rst_n(rst_n),
    .burst_clear(burst_clear),
    .araddr(araddr),
    .arid(arid),
    .arlen(arlen),
    .arsize(arsize),
    .arburst(arburst),
    .arvalid(arvalid),
    .arready(arready),
    .rdata(rdata),
    .rid(rid),
    .rresp(rresp),
    .rlast(rlast),
    .rvalid(rvalid),
    .rready(rready),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_line(alloc_line),
    .room(room),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_bad(beat_bad),
    .beat_data(beat_data),
    .beat_known(beat_known),
    .replay_hold(replay_hold),
    .expire_all(expire_all),
    .dropped_count(dropped_count),
    .bursts_outstanding(bursts_outstanding),
    .address_busy(address_busy)
  );

  tpc_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(beat_known),
    .write_beat(beat_number),
    .write_index(beat_index),
    .write_data(beat_data),
    .fetch_start(fetch_start),
    .fetch_index(fetch_index),
    .fetched(fetched),
    .replay_data0(replay_data0),
    .replay_data1(replay_data1)
  );

  tpc_multicast u_multicast (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_known(beat_known),
    .beat_index(beat_index),
    .beat_number(beat_number),
    .beat_mask(beat_mask),
    .beat_error(beat_error),
    .beat_data(beat_data),
    .pick_valid(pick_valid),
    .pick_index(pick_index),
    .pick_mask(pick_mask),
    .pick_error(pick_error),
    .pick_take(pick_take),
    .replay_busy(replay_busy),
    .replay_index(replay_index),
    .fetch_start(fetch_start),
    .fetch_index(fetch_index),
    .fetched(fetched),
    .replay_data0(replay_data0),
    .replay_data1(replay_data1),
    .replay_hold(replay_hold),
    .ret_west_valid(ret_west_valid),
    .ret_west_mask(ret_west_mask),
    .ret_west_index(ret_west_index),
    .ret_west_beat(ret_west_beat),
    .ret_west_error(ret_west_error),
    .ret_west_data(ret_west_data),
    .ret_east_valid(ret_east_valid),
    .ret_east_mask(ret_east_mask),
    .ret_east_index(ret_east_index),
    .ret_east_beat(ret_east_beat),
    .ret_east_error(ret_east_error),
    .ret_east_data(ret_east_data),
    .busy(multicast_busy),
    .slice_waiting(multicast_waiting)
  );

  // Grants take the same two registers to the slice as multicast beats take
  // from the R register: one at the top centre and one above the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      grant_slice_q <= answer_slice;
      grant_index_q <= answer_index;
      grant_retry_q <= answer_retry;
      grant_shared_q <= answer_shared;
    end
  end

  // grant repeaters, one for each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid_q <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        gnt_valid_q[s] <= grant_valid_q && grant_slice_q == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (grant_valid_q && grant_slice_q == 2'(s)) begin
        gnt_index[s] <= grant_index_q;
        gnt_retry[s] <= grant_retry_q;
        gnt_shared[s] <= grant_shared_q;
      end
    end
  end

  assign gnt_valid = gnt_valid_q & {4{rst_n}};

  // busy for the idle controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|slice_req_valid) | arbiter_busy | lookup_busy | grant_valid_q | (|gnt_valid_q)
            | address_busy | bursts_outstanding | beat_valid | replay_pending | multicast_busy;
    end
  end

  // slices still owed a line, for the idle controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_waiting <= 4'd0;
    end else begin
      slice_waiting <= arbiter_queued | inflight_waiting | multicast_waiting;
    end
  end

endmodule
