// Row-window tracker

module tpc_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // line items from the walkers
  input  logic [1:0]        item_valid,
  input  logic [1:0][1:0]   item_kind,
  input  logic [1:0][33:0]  item_line,
  input  logic [1:0]        item_last,
  output logic [1:0]        item_accept,

  // line requests and grants
  output logic              req_valid,
  input  logic              req_ready,
  output logic [33:0]       req_line,
  output logic              req_kind,
  input  logic              gnt_valid,
  input  logic [7:0]        gnt_index,
  input  logic              gnt_retry,
  input  logic              gnt_shared,

  // multicast returns
  input  logic              ret_valid,
  input  logic              ret_mask,
  input  logic [7:0]        ret_index,
  input  logic              ret_beat,
  input  logic              ret_error,
  input  logic [255:0]      ret_data,

  // header cache
  input  logic              invalidate,
  input  logic [1:0]        buffer_busy,
  input  logic [1:0]        buffer_stale,
  input  logic              buffer_release,
  output logic              alloc_valid,
  output logic              alloc_buffer,
  output logic [33:0]       alloc_line,
  output logic              alloc_stale,
  output logic              header_valid,
  output logic [1:0]        header_buffers,
  output logic              header_beat,
  output logic [67:0]       header_data,
  output logic              header_error,
  output logic [1:0]        header_shared,

  // reorder buffer
  input  logic              slot_available,
  input  logic [5:0]        slot_free,
  input  logic [1:0][1:0]   slot_released,
  input  logic [1:0]        queue_pop,
  output logic              push_valid,
  output logic              push_layer,
  output logic [5:0]        push_slot,
  output logic              push_last,
  output logic              push_error_only,
  output logic              push_new,
  output logic              push_merge,
  output logic              write_valid,
  output logic [5:0]        write_slot,
  output logic              write_beat,
  output logic              write_error,
  output logic              write_final,
  output logic [255:0]      write_data,

  output logic              idle
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int ID = $clog2(ENTRIES);
  localparam int SLOTS = 64;
  localparam int RESERVED = 16;
  localparam int QUEUE_DEPTH = 32;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_header;
  logic [ENTRIES-1:0] entry_granted;
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] entry_shared;
  logic [33:0]        entry_line [ENTRIES];
  logic [7:0]         entry_index [ENTRIES];
  logic [5:0]         entry_slot [ENTRIES];
  logic [1:0]         entry_beats [ENTRIES];
  logic [3:0]         entry_delay [ENTRIES];

  // compare stage
  logic        compare_valid;
  logic        compare_layer;
  logic [1:0]  compare_kind;
  logic [33:0] compare_line;
  logic        compare_last;
  logic        compare_stale;
  logic        compare_load;
  logic        compare_move;

  // place stage: merge or allocate
  logic               place_valid;
  logic               place_layer;
  logic [1:0]         place_kind;
  logic [33:0]        place_line;
  logic               place_last;
  logic               place_stale;
  logic [ENTRIES-1:0] place_match;
  logic               place_match_previous;
  logic               place_load;
  logic               place_done;
  logic               place_merge;
  logic               place_allocate;
  logic [ENTRIES-1:0] previous_target;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] placed;
  logic               target_hit;
  logic [ID-1:0]      free_entry;
  logic [ENTRIES-1:0] free_vector;
  logic               free_any;
  logic [5:0]         target_slot;
  logic               free_buffer;

  // credits
  logic [1:0][6:0] slot_used;
  logic [1:0][5:0] queue_used;
  logic [1:0]      fill_used;
  logic [1:0]      slot_ok;
  logic [1:0]      queue_ok;
  logic            fill_ok;

  // arbitrate the walkers, one item a cycle
  logic [1:0] eligible;
  logic       favor;
  logic       pick;
  logic       take;

  for (genvar layer = 0; layer < 2; layer++) begin : g_eligible
    always_comb begin
      case (item_kind[layer])
        KIND_DATA: eligible[layer] = item_valid[layer] && slot_ok[layer] && queue_ok[layer];
        KIND_HEADER: eligible[layer] = item_valid[layer] && fill_ok;
        default: eligible[layer] = item_valid[layer] && queue_ok[layer];
      endcase
    end
  end

  // The intake skid register takes an item whenever it is empty, so item_accept depends on registers
  // alone and the tracker's stalls do not ripple back into the walkers.
  logic        skid_valid;
  logic        skid_layer;
  logic [1:0]  skid_kind;
  logic [33:0] skid_line;
  logic        skid_last;
  logic        skid_stale;

  assign pick = eligible[1] && (!eligible[0] || favor);
  assign item_accept[0] = !skid_valid && eligible[0] && !pick;
  assign item_accept[1] = !skid_valid && eligible[1] && pick;
  assign take = |item_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (take) begin
      favor <= !pick;
    end
  end

  // compare register
  assign compare_move = compare_valid && place_load;
  assign compare_load = !compare_valid || compare_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      if (compare_load) begin
        compare_valid <= skid_valid || take;
      end
      if (compare_load) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !compare_load) begin
      skid_layer <= pick;
      skid_kind <= item_kind[pick];
      skid_line <= item_line[pick];
      skid_last <= item_last[pick];
      skid_stale <= invalidate;
    end else if (invalidate) begin
      skid_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_load && skid_valid) begin
      compare_layer <= skid_layer;
      compare_kind <= skid_kind;
      compare_line <= skid_line;
      compare_last <= skid_last;
      compare_stale <= skid_stale || invalidate;
    end else if (compare_load && take) begin
      compare_layer <= pick;
      compare_kind <= item_kind[pick];
      compare_line <= item_line[pick];
      compare_last <= item_last[pick];
      compare_stale <= invalidate;
    end else if (invalidate) begin
      compare_stale <= 1'b1;
    end
  end

  // compare with every entry and with the line being placed
  logic [ENTRIES-1:0] match;
  logic               match_previous;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = entry_valid[entry]
                       && (compare_kind != KIND_ERROR)
                       && (entry_header[entry] == compare_kind[0])
                       && (entry_line[entry] == compare_line)
                       && (!entry_header[entry] || !buffer_stale[entry_slot[entry][0]] || compare_stale);
  end

  assign match_previous = place_valid
                       && (compare_kind != KIND_ERROR)
                       && (place_kind == compare_kind)
                       && (place_line == compare_line)
                       && ((place_kind == KIND_DATA) || !place_stale || compare_stale);

  // place register
  assign place_load = !place_valid || place_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (place_load) begin
      place_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_move) begin
      place_layer <= compare_layer;
      place_kind <= compare_kind;
      place_line <= compare_line;
      place_last <= compare_last;
      place_stale <= compare_stale || invalidate;
      place_match <= match;
      place_match_previous <= match_previous;
    end else if (invalidate) begin
      place_stale <= 1'b1;
    end
  end

  // find the target entry and a free one
  always_comb begin
    free_entry = '0;
    free_vector = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = ID'(entry);
        free_vector = '0;
        free_vector[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    target_slot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (target[entry]) begin
        target_slot = target_slot | entry_slot[entry];
      end
    end
  end

  assign free_any = !(&entry_valid);
  assign free_buffer = buffer_busy[0];
  assign target = place_match_previous ? previous_target : place_match;
  assign target_hit = |(target & entry_valid);
  assign place_merge = place_valid && (place_kind != KIND_ERROR) && target_hit;
  assign place_allocate = place_valid && (place_kind != KIND_ERROR) && !target_hit;
  assign place_done = place_valid && !(place_allocate && (!free_any || ((place_kind == KIND_DATA) && !slot_available)));
  assign placed = place_allocate ? free_vector : target;

  always_ff @(posedge clk) begin
    if (place_done && (place_kind != KIND_ERROR)) begin
      previous_target <= placed;
    end
  end

  // queue the layer's response and claim storage
  assign push_valid = place_done && (place_kind != KIND_HEADER);
  assign push_layer = place_layer;
  assign push_slot = place_allocate ? slot_free : target_slot;
  assign push_last = place_last;
  assign push_error_only = (place_kind == KIND_ERROR);
  assign push_new = place_done && place_allocate && (place_kind == KIND_DATA);
  assign push_merge = place_done && place_merge && (place_kind == KIND_DATA);

  assign alloc_valid = place_done && place_allocate && (place_kind == KIND_HEADER);
  assign alloc_buffer = free_buffer;
  assign alloc_line = place_line;
  assign alloc_stale = place_stale;

  // grant input registers
  logic          grant_valid_q;
  logic [7:0]    grant_index_q;
  logic          grant_retry_q;
  logic          grant_shared_q;
  logic [ID-1:0] grant_head;
  logic          grant_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_index_q <= gnt_index;
    grant_retry_q <= gnt_retry;
    grant_shared_q <= gnt_shared;
  end

  // return input registers
  logic         return_valid_q;
  logic         return_mask_q;
  logic [7:0]   return_index_q;
  logic         return_beat_q;
  logic         return_error_q;
  logic [255:0] return_data_q;
  logic         return_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_mask_q <= ret_mask;
    return_index_q <= ret_index;
    return_beat_q <= ret_beat;
    return_error_q <= ret_error;
    if (ret_valid && ret_mask) begin
      return_data_q <= ret_data;
    end
  end

  assign return_take = return_valid_q && return_mask_q;

  // match the returned beat by in-flight index
  logic [ENTRIES-1:0] return_match;
  logic [ENTRIES-1:0] data_match;
  logic [ENTRIES-1:0] other_done;
  logic [5:0]         match_slot;
  logic [1:0]         match_buffers;
  logic [1:0]         match_shared;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_return
    assign return_match[entry] = return_take && entry_valid[entry] && entry_granted[entry]
                              && (entry_index[entry] == return_index_q);
    assign data_match[entry] = return_match[entry] && !entry_header[entry];
    assign other_done[entry] = entry_beats[entry][!return_beat_q];
  end

  always_comb begin
    match_slot = '0;
    match_buffers = '0;
    match_shared = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (data_match[entry]) begin
        match_slot = match_slot | entry_slot[entry];
      end
      if (return_match[entry] && entry_header[entry]) begin
        match_buffers[entry_slot[entry][0]] = 1'b1;
        match_shared[entry_slot[entry][0]] = entry_shared[entry];
      end
    end
  end

  // register the slot for the reorder write, and the entries it completes
  logic [ENTRIES-1:0] completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      header_valid <= 1'b0;
      completed <= '0;
    end else begin
      write_valid <= |data_match;
      header_valid <= |match_buffers;
      completed <= return_match & other_done;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= match_slot;
    write_beat <= return_beat_q;
    write_error <= return_error_q;
    write_final <= |(data_match & other_done);
    header_buffers <= match_buffers;
    header_beat <= return_beat_q;
    header_error <= return_error_q;
    header_shared <= match_shared;
    write_data <= return_data_q;
  end

  assign header_data = {write_data[161:128], write_data[33:0]};

  // send new lines in order, retries first
  logic               out_valid;
  logic [ID-1:0]      out_entry;
  logic               out_free;
  logic               sent;
  logic [ENTRIES-1:0] retry_due;
  logic               retry_any;
  logic [ID-1:0]      retry_entry;
  logic [ID-1:0]      send_head;
  logic               send_empty;
  logic               send_take;
  logic [ID-1:0]      source;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_due
    assign retry_due[entry] = entry_waiting[entry] && (entry_delay[entry] == 4'd0);
  end

  always_comb begin
    retry_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (retry_due[entry]) begin
        retry_entry = ID'(entry);
      end
    end
  end

  assign retry_any = |retry_due;
  assign req_valid = out_valid && port_rst_n;
  assign sent = out_valid && req_ready;
  assign out_free = !out_valid || req_ready;
  assign send_take = out_free && (retry_any || !send_empty);
  assign source = retry_any ? retry_entry : send_head;

  tpc_shift_queue #(.DEPTH(ENTRIES), .WIDTH(ID)) u_send_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(port_rst_n),
    .push(place_done && place_allocate),
    .push_data(free_entry),
    .pop(send_take && !retry_any),
    .head(send_head),
    .empty(send_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= send_take;
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      req_line <= entry_line[source];
      req_kind <= entry_header[source];
      out_entry <= source;
    end
  end

  // wait for each sent line's grant in order
  tpc_shift_queue #(.DEPTH(ENTRIES), .WIDTH(ID)) u_grant_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(port_rst_n),
    .push(sent),
    .push_data(out_entry),
    .pop(grant_valid_q),
    .head(grant_head),
    .empty(grant_empty)
  );

  // update the entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic allocate_here;
    logic grant_here;
    logic resend_here;

    assign allocate_here = place_done && place_allocate && free_vector[entry];
    assign grant_here = grant_valid_q && (grant_head == ID'(entry));
    assign resend_here = send_take && retry_any && (retry_entry == ID'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_granted[entry] <= 1'b0;
        entry_waiting[entry] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[entry] <= 1'b1;
        entry_granted[entry] <= 1'b0;
        entry_waiting[entry] <= 1'b0;
      end else begin
        if (grant_here && grant_retry_q) begin
          entry_waiting[entry] <= 1'b1;
        end else if (resend_here) begin
          entry_waiting[entry] <= 1'b0;
        end
        if (grant_here && !grant_retry_q) begin
          entry_granted[entry] <= 1'b1;
        end
        if (completed[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        entry_header[entry] <= (place_kind == KIND_HEADER);
        entry_line[entry] <= place_line;
        entry_slot[entry] <= (place_kind == KIND_HEADER) ? {5'd0, free_buffer} : slot_free;
        entry_beats[entry] <= 2'b00;
      end else if (return_match[entry]) begin
        entry_beats[entry][return_beat_q] <= 1'b1;
      end
      if (grant_here && !grant_retry_q) begin
        entry_index[entry] <= grant_index_q;
        entry_shared[entry] <= grant_shared_q;
      end
      if (grant_here && grant_retry_q) begin
        entry_delay[entry] <= 4'd15;
      end else if (entry_delay[entry] != 4'd0) begin
        entry_delay[entry] <= entry_delay[entry] - 4'd1;
      end
    end
  end

  // count credits for slots, queue words and fill buffers
  logic [1:0] accept_data;
  logic [1:0] accept_queue;
  logic       accept_header;
  logic [1:0] merge_data;
  logic       merge_header;

  for (genvar layer = 0; layer < 2; layer++) begin : g_accept
    assign accept_data[layer] = item_accept[layer] && (item_kind[layer] == KIND_DATA);
    assign accept_queue[layer] = item_accept[layer] && (item_kind[layer] != KIND_HEADER);
    assign merge_data[layer] = push_merge && (place_layer == 1'(layer));
  end

  assign accept_header = |(item_accept & {item_kind[1] == KIND_HEADER, item_kind[0] == KIND_HEADER});
  assign merge_header = place_done && place_merge && (place_kind == KIND_HEADER);

  logic [1:0][6:0] slot_next;
  logic [1:0][5:0] queue_next;
  logic [1:0]      fill_next;
  logic [1:0][6:0] slot_floor;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      slot_next[layer] = slot_used[layer] + 7'(accept_data[layer]) - 7'(merge_data[layer]) - 7'(slot_released[layer]);
      queue_next[layer] = queue_used[layer] + 6'(accept_queue[layer]) - 6'(queue_pop[layer]);
    end
    for (int layer = 0; layer < 2; layer++) begin
      slot_floor[layer] = (slot_next[1 - layer] > 7'(RESERVED)) ? slot_next[1 - layer] : 7'(RESERVED);
    end
    fill_next = fill_used + 2'(accept_header) - 2'(merge_header) - 2'(buffer_release);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      queue_used <= '0;
      fill_used <= '0;
      slot_ok <= 2'b11;
      queue_ok <= 2'b11;
      fill_ok <= 1'b1;
    end else begin
      slot_used <= slot_next;
      queue_used <= queue_next;
      fill_used <= fill_next;
      for (int layer = 0; layer < 2; layer++) begin
        slot_ok[layer] <= (8'(slot_next[layer]) + 8'(slot_floor[layer])) < 8'(SLOTS);
        queue_ok[layer] <= queue_next[layer] < 6'(QUEUE_DEPTH);
      end
      fill_ok <= fill_next < 2'd2;
    end
  end

  assign idle = !(|entry_valid) && !skid_valid && !compare_valid && !place_valid && !out_valid && !return_take
             && !write_valid && !header_valid && !grant_valid_q;

  // checks of the design's assumptions
  // Wait for the slice's reset pin as well. rst_n is staged from it by a
  // register without a reset, so at the first clock edge it can read 1
  // while nothing has been reset yet.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !grant_valid_q || !grant_empty);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) (data_match & (data_match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !place_valid || (((target & entry_valid) & ((target & entry_valid) - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !alloc_valid || !(&buffer_busy));

endmodule
