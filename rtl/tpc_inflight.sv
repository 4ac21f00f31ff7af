// In-flight table

module tpc_inflight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        expire_all,

  // lookup stage 1
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_slice,
  input  logic [33:0] lookup_line,
  input  logic [6:0]  lookup_set,

  // stage 3 answer
  output logic        answer_valid,
  output logic [1:0]  answer_slice,
  output logic [7:0]  answer_index,
  output logic        answer_retry,
  output logic        answer_shared,

  // new reads
  output logic        alloc_valid,
  output logic [7:0]  alloc_index,
  output logic [33:0] alloc_line,

  // read address accepted
  input  logic        issue_valid,
  input  logic [7:0]  issue_index,

  // beat in the R register
  input  logic        beat_valid,
  input  logic [7:0]  beat_index,
  input  logic        beat_bad,
  output logic        beat_known,
  output logic        beat_number,
  output logic [3:0]  beat_mask,
  output logic        beat_error,

  // replay selection
  output logic        pick_valid,
  output logic [7:0]  pick_index,
  output logic [3:0]  pick_mask,
  output logic        pick_error,
  input  logic        pick_take,
  input  logic        replay_busy,
  input  logic [7:0]  replay_index,

  output logic        lookup_busy,
  output logic        replay_pending,
  output logic [3:0]  slice_waiting
);

  localparam logic [1:0] WAITING  = 2'd0;
  localparam logic [1:0] ISSUED   = 2'd1;
  localparam logic [1:0] HALF     = 2'd2;
  localparam logic [1:0] COMPLETE = 2'd3;

  // entry state
  logic [255:0][1:0] state;
  logic [255:0]      live;
  logic [255:0]      error;
  logic [255:0][3:0] slice_mask;
  logic [255:0][3:0] replay_mask;
  logic [255:0][1:0] age;
  logic [255:0]      pending;
  logic [255:0]      complete;

  // stage 2
  logic        s2_valid;
  logic [1:0]  s2_slice;
  logic [33:0] s2_line;
  logic [6:0]  s2_set;
  logic [63:0] row;

  // stage 3
  logic         s3_valid;
  logic [1:0]   s3_slice;
  logic [33:0]  s3_line;
  logic [6:0]   s3_set;
  logic [127:0] s3_set_hot;
  logic [1:0]   s3_tag_match;
  logic         s3_ahead_line;
  logic         s3_ahead_set;
  logic         s3_older_line;
  logic         s3_older_set;

  // allocations of the last two cycles
  logic        a1_alloc;
  logic        a1_way;
  logic [33:0] a1_line;
  logic [6:0]  a1_set;
  logic        a2_alloc;
  logic        a2_way;

  // stage 3 decision
  logic [1:0]      tag_current;
  logic [1:0]      way_live;
  logic [1:0]      way_complete;
  logic [1:0]      way_error;
  logic [1:0]      way_pending;
  logic [1:0]      way_seen;
  logic [1:0]      way_engine;
  logic [1:0]      way_in_r;
  logic [1:0][1:0] way_age;
  logic [1:0]      way_hit;
  logic [1:0]      way_wait;
  logic [1:0]      way_free;
  logic [1:0]      way_join;
  logic            hit;
  logic            hit_way;
  logic            victim_way;
  logic            allocate;
  logic            join_read;
  logic            queue_replay;
  logic [1:0]      alloc_way;
  logic [1:0]      join_way;
  logic [1:0]      replay_way;
  logic [3:0]      slice_bit;

  // index decodes
  logic [255:0] beat_hot;
  logic [255:0] issue_hot;
  logic [255:0] take_hot;
  logic [255:0] engine_hot;

  // retention tick
  logic [7:0] tick_count;
  logic       tick;

  // replay scan
  logic [255:0] candidate;
  logic [7:0]   scan;
  logic [15:0]  group_bits;
  logic         group_found;
  logic [3:0]   group_first;
  logic         pick_valid_q;
  logic [7:0]   pick_q;
  logic [3:0]   pick_mask_q;
  logic         pick_error_q;

  // Way w keeps its 27-bit tag (line bits 33:7) in row bits 32w+31 to
  // 32w+5. The five low bits of each way are spare and written 0.
  tpc_regfile_128x64 u_tags (
    .clk(clk),
    .read(lookup_valid),
    .read_addr(lookup_set),
    .read_data(row),
    .write(allocate),
    .write_addr(s3_set),
    .write_data({s3_line[33:7], 5'd0, s3_line[33:7], 5'd0}),
    .write_mask(victim_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

  // stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      s2_slice <= lookup_slice;
      s2_line <= lookup_line;
      s2_set <= lookup_set;
    end
  end

  // stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Compare both ways, and compare with the two allocations that the row
  // read missed: the one stage 3 makes now and the one it made last cycle.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_slice <= s2_slice;
      s3_line <= s2_line;
      s3_set <= s2_set;
      s3_set_hot <= 128'(1) << s2_set;
      s3_tag_match[0] <= (row[31:5] == s2_line[33:7]);
      s3_tag_match[1] <= (row[63:37] == s2_line[33:7]);
      s3_ahead_line <= (s2_line == s3_line);
      s3_ahead_set <= (s2_set == s3_set);
      s3_older_line <= (s2_line == a1_line);
      s3_older_set <= (s2_set == a1_set);
    end
  end

  // allocation history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_alloc <= 1'b0;
      a2_alloc <= 1'b0;
    end else begin
      a1_alloc <= allocate;
      a2_alloc <= a1_alloc;
    end
  end

  always_ff @(posedge clk) begin
    a1_way <= victim_way;
    a1_line <= s3_line;
    a1_set <= s3_set;
    a2_way <= a1_way;
  end

  // index decodes
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      beat_hot[e] = beat_valid && beat_index == 8'(e);
      issue_hot[e] = issue_valid && issue_index == 8'(e);
      take_hot[e] = pick_take && pick_q == 8'(e);
      engine_hot[e] = replay_busy && replay_index == 8'(e);
      pending[e] = |replay_mask[e];
      complete[e] = (state[e] == COMPLETE);
    end
  end

  // way state of the stage 3 set
  always_comb begin
    way_live = '0;
    way_complete = '0;
    way_error = '0;
    way_pending = '0;
    way_seen = '0;
    way_age = '0;
    way_engine = '0;
    way_in_r = '0;
    for (int set = 0; set < 128; set++) begin
      for (int w = 0; w < 2; w++) begin
        way_live[w] |= s3_set_hot[set] & live[2 * set + w];
        way_complete[w] |= s3_set_hot[set] & complete[2 * set + w];
        way_error[w] |= s3_set_hot[set] & error[2 * set + w];
        way_pending[w] |= s3_set_hot[set] & pending[2 * set + w];
        way_seen[w] |= s3_set_hot[set] & state[2 * set + w][1];
        way_age[w] |= {2{s3_set_hot[set]}} & age[2 * set + w];
        way_engine[w] |= s3_set_hot[set] & engine_hot[2 * set + w];
        way_in_r[w] |= s3_set_hot[set] & beat_hot[2 * set + w];
      end
    end
  end

  // A newer allocation to the same way overrides the tag read from the row,
  // so a stale tag never matches.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (a1_alloc && s3_ahead_set && a1_way == 1'(w)) begin
        tag_current[w] = s3_ahead_line;
      end else if (a2_alloc && s3_older_set && a2_way == 1'(w)) begin
        tag_current[w] = s3_older_line;
      end else begin
        tag_current[w] = s3_tag_match[w];
      end
    end
  end

  // join, replay, allocate or send back
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = tag_current[w] & way_live[w];
      way_wait[w] = tag_current[w] & way_error[w] & ~way_complete[w];
      way_free[w] = way_complete[w] & ~way_pending[w] & ~way_engine[w];
      way_join[w] = ~way_seen[w] & ~way_in_r[w];
    end
  end

  assign hit = |way_hit;
  assign hit_way = way_hit[1];

  // victim: a way that no longer matches, else the older retained way
  always_comb begin
    if (way_free == 2'b11) begin
      if (!way_live[0]) begin
        victim_way = 1'b0;
      end else if (!way_live[1]) begin
        victim_way = 1'b1;
      end else begin
        victim_way = (way_age[1] > way_age[0]);
      end
    end else begin
      victim_way = way_free[1];
    end
  end

  // An errored read that has not ended answers with a send-back, so a line
  // never has two reads outstanding.
  assign join_read = s3_valid & hit & way_join[hit_way];
  assign queue_replay = s3_valid & hit & ~way_join[hit_way];
  assign allocate = s3_valid & ~hit & ~(|way_wait) & (|way_free);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      alloc_way[w] = allocate & (victim_way == 1'(w));
      join_way[w] = join_read & (hit_way == 1'(w));
      replay_way[w] = queue_replay & (hit_way == 1'(w));
    end
  end

  assign answer_valid = s3_valid;
  assign answer_slice = s3_slice;
  assign answer_index = {s3_set, hit ? hit_way : victim_way};
  assign answer_retry = ~hit & ~allocate;
  assign answer_shared = hit;

  assign alloc_valid = allocate;
  assign alloc_index = {s3_set, victim_way};
  assign alloc_line = s3_line;

  assign slice_bit = 4'(1) << s3_slice;

  // retention tick every 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 8'd0;
    end else begin
      tick_count <= tick_count + 8'd1;
    end
  end

  assign tick = &tick_count;

  // Entry control state. A reset entry looks like an expired one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {256{COMPLETE}};
      live <= '0;
      error <= '0;
      replay_mask <= '0;
    end else begin
      for (int e = 0; e < 256; e++) begin
        logic alloc_here;
        logic beat_here;
        logic [3:0] added;
        alloc_here = s3_set_hot[e / 2] & alloc_way[e % 2];
        beat_here = beat_hot[e] & (state[e] == ISSUED || state[e] == HALF);
        added = (s3_set_hot[e / 2] & replay_way[e % 2]) ? slice_bit : 4'd0;

        if (alloc_here) begin
          state[e] <= WAITING;
          live[e] <= 1'b1;
          error[e] <= 1'b0;
        end else begin
          if (issue_hot[e]) begin
            state[e] <= ISSUED;
          end else if (beat_here) begin
            state[e] <= {1'b1, state[e][1]};
          end
          if (beat_here && beat_bad) begin
            error[e] <= 1'b1;
            live[e] <= 1'b0;
          end else if (complete[e] && (expire_all || (tick && age[e] == 2'd3))) begin
            live[e] <= 1'b0;
          end
        end

        if (take_hot[e]) begin
          replay_mask[e] <= (replay_mask[e] & ~pick_mask_q) | added;
        end else begin
          replay_mask[e] <= replay_mask[e] | added;
        end
      end
    end
  end

  // Slice mask and age need no reset: both are written before they are read.
  // An entry that completes in a tick cycle starts at age 1, so it never
  // matches more than 1,024 cycles after its last beat.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 256; e++) begin
      if (s3_set_hot[e / 2] && alloc_way[e % 2]) begin
        slice_mask[e] <= slice_bit;
      end else if (s3_set_hot[e / 2] && join_way[e % 2]) begin
        slice_mask[e] <= slice_mask[e] | slice_bit;
      end

      if (beat_hot[e] && state[e] == HALF) begin
        age[e] <= {1'b0, tick};
      end else if (tick && complete[e] && live[e] && age[e] != 2'd3) begin
        age[e] <= age[e] + 2'd1;
      end
    end
  end

  // beat lookup for the return path
  assign beat_known = beat_valid & (state[beat_index] == ISSUED || state[beat_index] == HALF);
  assign beat_number = state[beat_index][1];
  assign beat_mask = slice_mask[beat_index];
  assign beat_error = error[beat_index] | beat_bad;

  // Scan one group of 16 entries a cycle for a replay whose beats are both
  // in staging, starting after the last pick, so every entry is served in turn.
  assign candidate = pending & complete & ~engine_hot;

  always_comb begin
    group_bits = candidate[scan[7:4] * 16 +: 16] & ({16{1'b1}} << scan[3:0]);
    group_found = |group_bits;
    group_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (group_bits[i]) begin
        group_first = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      scan <= 8'd0;
    end else if (pick_valid_q) begin
      if (pick_take) begin
        pick_valid_q <= 1'b0;
      end
    end else if (group_found) begin
      pick_valid_q <= 1'b1;
      scan <= {scan[7:4], group_first} + 8'd1;
    end else begin
      scan <= {scan[7:4] + 4'd1, 4'd0};
    end
  end

  // Copy the slices to replay when the entry is picked. Slices added before
  // the engine takes it stay pending for a later replay.
  always_ff @(posedge clk) begin
    if (!pick_valid_q && group_found) begin
      pick_q <= {scan[7:4], group_first};
      pick_mask_q <= replay_mask[{scan[7:4], group_first}];
      pick_error_q <= error[{scan[7:4], group_first}];
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_index = pick_q;
  assign pick_mask = pick_mask_q;
  assign pick_error = pick_error_q;

  assign lookup_busy = s2_valid | s3_valid;
  assign replay_pending = (|pending) | pick_valid_q;

  // slices owed a line by a lookup, a read or a replay
  // A complete entry keeps the slice mask of its last read, so only the
  // masks of incomplete entries count. A send-back starts nothing.
  always_comb begin
    slice_waiting = '0;
    if (lookup_valid) begin
      slice_waiting |= 4'(1) << lookup_slice;
    end
    if (s2_valid) begin
      slice_waiting |= 4'(1) << s2_slice;
    end
    if (s3_valid && !answer_retry) begin
      slice_waiting |= slice_bit;
    end
    for (int e = 0; e < 256; e++) begin
      slice_waiting |= (slice_mask[e] & {4{~complete[e]}}) | replay_mask[e];
    end
  end

  // design assumptions
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(s3_valid && way_hit[0] && way_hit[1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pick_take || pick_valid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !issue_valid || state[issue_index] == WAITING);

endmodule
