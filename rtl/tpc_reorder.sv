// Reorder buffer

module tpc_reorder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // response words from the tracker
  input  logic              push_valid,
  input  logic              push_layer,
  input  logic [5:0]        push_slot,
  input  logic              push_last,
  input  logic              push_error_only,
  input  logic              push_new,
  input  logic              push_merge,
  output logic              slot_available,
  output logic [5:0]        slot_free,
  output logic [1:0][1:0]   slot_released,
  output logic [1:0]        queue_pop,

  // returned beats
  input  logic              write_valid,
  input  logic [5:0]        write_slot,
  input  logic              write_beat,
  input  logic              write_error,
  input  logic              write_final,
  input  logic [255:0]      write_data,

  // sticky errors
  input  logic [1:0]        error_clear,
  output logic [1:0]        error,

  // layer response ports
  output logic [1:0]        rsp_valid,
  input  logic [1:0]        rsp_ready,
  output logic [1:0][255:0] rsp_data,
  output logic [1:0]        rsp_last,
  output logic [1:0]        rsp_error,

  output logic              idle
);

  localparam int SLOTS = 64;
  localparam int DEPTH = 32;

  // slot state
  logic [6:0]       slot_readers [SLOTS];
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0] slot_owner;
  logic [SLOTS-1:0] slot_idle;

  // queue heads and drain state
  logic [1:0]       head_valid;
  logic [1:0][5:0]  head_slot;
  logic [1:0]       head_last;
  logic [1:0]       head_error_only;
  logic [1:0]       head_filled;
  logic [1:0]       next_beat;
  logic [1:0]       head_pop;
  logic [1:0]       reader_release;
  logic [1:0]       ready;
  logic [1:0]       room;
  logic [1:0]       issue;
  logic [1:0][1:0]  read_bank;
  logic [1:0]       queue_empty;

  // reads in flight and output stages
  logic [1:0]       inflight_valid;
  logic [1:0]       inflight_bank;
  logic [1:0]       inflight_zero;
  logic [1:0]       inflight_error;
  logic [1:0]       inflight_last;
  logic [1:0]       port_valid;
  logic [1:0][1:0]  buffer_count;
  logic [1:0]       output_empty;

  // banks
  logic [1:0]        bank_write;
  logic [1:0][255:0] bank_rdata;

  // register the tracker's push
  logic       pushed_valid;
  logic       pushed_layer;
  logic [5:0] pushed_slot;
  logic       pushed_last;
  logic       pushed_error_only;
  logic       pushed_new;
  logic       pushed_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_valid <= 1'b0;
      pushed_new <= 1'b0;
      pushed_merge <= 1'b0;
    end else begin
      pushed_valid <= push_valid;
      pushed_new <= push_new;
      pushed_merge <= push_merge;
    end
  end

  always_ff @(posedge clk) begin
    pushed_layer <= push_layer;
    pushed_slot <= push_slot;
    pushed_last <= push_last;
    pushed_error_only <= push_error_only;
  end

  // catch a slot filled in the cycle its word reaches the head
  logic       filling;
  logic [5:0] filling_slot;

  assign filling = write_valid && write_final;
  assign filling_slot = write_slot;

  // per-layer response queue with its head register
  for (genvar layer = 0; layer < 2; layer++) begin : g_queue
    logic       push_here;
    logic       push_to_head;
    logic       push_to_queue;
    logic       queue_to_head;
    logic [7:0] queue_head;
    logic       queue_is_empty;

    assign push_here = pushed_valid && (pushed_layer == 1'(layer));
    assign push_to_head = push_here && (!head_valid[layer] || (head_pop[layer] && queue_is_empty));
    assign push_to_queue = push_here && !push_to_head;
    assign queue_to_head = head_pop[layer] && !queue_is_empty;

    tpc_shift_queue #(.DEPTH(DEPTH), .WIDTH(8)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(port_rst_n),
      .push(push_to_queue),
      .push_data({pushed_error_only, pushed_last, pushed_slot}),
      .pop(queue_to_head),
      .head(queue_head),
      .empty(queue_is_empty)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[layer] <= 1'b0;
      end else if (push_to_head || queue_to_head) begin
        head_valid[layer] <= 1'b1;
      end else if (head_pop[layer]) begin
        head_valid[layer] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_to_head) begin
        {head_error_only[layer], head_last[layer], head_slot[layer]} <= queue_head;
      end else if (push_to_head) begin
        {head_error_only[layer], head_last[layer], head_slot[layer]} <= {pushed_error_only, pushed_last, pushed_slot};
      end
      // A merge can land in the cycle after its slot filled, so a merged word takes the slot's filled
      // bit; a new slot's bit still belongs to its last use.
      if (queue_to_head) begin
        head_filled[layer] <= slot_filled[queue_head[5:0]] || (filling && (filling_slot == queue_head[5:0]));
      end else if (push_to_head) begin
        head_filled[layer] <= (!pushed_new && slot_filled[pushed_slot]) || (filling && (filling_slot == pushed_slot));
      end else if (filling && (filling_slot == head_slot[layer])) begin
        head_filled[layer] <= 1'b1;
      end
    end

    assign queue_empty[layer] = !head_valid[layer] && queue_is_empty;
  end

  // pick reads: a line is read once both beats are in, one beat a cycle
  logic favor;
  logic conflict;
  logic [1:0] wants_bank;
  logic [1:0] bank_open;

  for (genvar layer = 0; layer < 2; layer++) begin : g_ready
    assign room[layer] = (2'(port_valid[layer]) + buffer_count[layer] + 2'(inflight_valid[layer])) != 2'd3;
    assign ready[layer] = head_valid[layer] && room[layer] && (head_error_only[layer] || head_filled[layer]);
    assign wants_bank[layer] = ready[layer] && !head_error_only[layer];
    assign bank_open[layer] = !bank_write[next_beat[layer]];
  end

  assign bank_write[0] = write_valid && !write_beat;
  assign bank_write[1] = write_valid && write_beat;
  assign conflict = wants_bank[0] && wants_bank[1] && (next_beat[0] == next_beat[1]) && bank_open[0];

  assign issue[0] = ready[0] && (head_error_only[0] || (bank_open[0] && !(conflict && favor)));
  assign issue[1] = ready[1] && (head_error_only[1] || (bank_open[1] && !(conflict && !favor)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (conflict) begin
      favor <= issue[0];
    end
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_drain
    assign head_pop[layer] = issue[layer] && next_beat[layer];
    assign reader_release[layer] = head_pop[layer] && !head_error_only[layer];
    assign read_bank[layer][0] = issue[layer] && !head_error_only[layer] && !next_beat[layer];
    assign read_bank[layer][1] = issue[layer] && !head_error_only[layer] && next_beat[layer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_beat[layer] <= 1'b0;
        inflight_valid[layer] <= 1'b0;
      end else begin
        if (issue[layer]) begin
          next_beat[layer] <= !next_beat[layer];
        end
        inflight_valid[layer] <= issue[layer];
      end
    end

    always_ff @(posedge clk) begin
      if (issue[layer]) begin
        inflight_bank[layer] <= next_beat[layer];
        inflight_zero[layer] <= head_error_only[layer];
        inflight_error[layer] <= head_error_only[layer] || slot_error[head_slot[layer]];
        inflight_last[layer] <= head_last[layer] && next_beat[layer];
      end
    end
  end

  // two banks, beat 0 and beat 1, writes first
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       enable;
    logic [5:0] addr;

    assign enable = bank_write[bank] || read_bank[0][bank] || read_bank[1][bank];
    assign addr = bank_write[bank] ? write_slot : (read_bank[1][bank] ? head_slot[1] : head_slot[0]);

    tpc_ram_sp #(.WORDS(64), .BITS(256)) u_bank (
      .clk(clk),
      .enable(enable),
      .write(bank_write[bank]),
      .addr(addr),
      .wdata(write_data),
      .rdata(bank_rdata[bank])
    );
  end

  // output queue and port register
  // Every read beat is written into the two-entry queue, and a beat that
  // finds the queue empty goes on to the port register in the same cycle.
  // Only the port register and the read pointer follow rsp_ready, so the
  // layer's ready input loads few flops.
  for (genvar layer = 0; layer < 2; layer++) begin : g_output
    logic [255:0]      data_in;
    logic [1:0][255:0] buffer_data;
    logic [1:0]        buffer_last;
    logic [1:0]        buffer_error;
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer;
    logic              buffered;
    logic              port_load;
    logic              port_take;
    logic [255:0]      next_data;
    logic              next_last;
    logic              next_error;

    assign data_in = inflight_zero[layer] ? '0 : bank_rdata[inflight_bank[layer]];
    assign buffer_count[layer] = write_pointer - read_pointer;
    assign buffered = (buffer_count[layer] != 2'd0);

    // pick the oldest beat
    assign next_data = buffered ? buffer_data[read_pointer[0]] : data_in;
    assign next_last = buffered ? buffer_last[read_pointer[0]] : inflight_last[layer];
    assign next_error = buffered ? buffer_error[read_pointer[0]] : inflight_error[layer];

    assign rsp_valid[layer] = port_valid[layer] && port_rst_n;
    assign port_load = !port_valid[layer] || rsp_ready[layer];
    assign port_take = port_load && (buffered || inflight_valid[layer]);

    always_ff @(posedge clk) begin
      if (inflight_valid[layer]) begin
        buffer_data[write_pointer[0]] <= data_in;
        buffer_last[write_pointer[0]] <= inflight_last[layer];
        buffer_error[write_pointer[0]] <= inflight_error[layer];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        port_valid[layer] <= 1'b0;
        error[layer] <= 1'b0;
      end else begin
        if (inflight_valid[layer]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (port_take) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if (port_load) begin
          port_valid[layer] <= port_take;
        end
        error[layer] <= (error[layer] && !error_clear[layer]) || (port_take && next_error);
      end
    end

    always_ff @(posedge clk) begin
      if (port_take) begin
        rsp_data[layer] <= next_data;
        rsp_last[layer] <= next_last;
        rsp_error[layer] <= next_error;
      end
    end

    assign output_empty[layer] = !inflight_valid[layer] && !buffered && !port_valid[layer];

    // the read pick leaves a free entry for every beat in flight
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !inflight_valid[layer] || buffer_count[layer] != 2'd2);
  end

  // count readers of each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       new_here;
    logic       merge_here;
    logic [1:0] release_count;

    assign new_here = pushed_new && (pushed_slot == 6'(slot));
    assign merge_here = pushed_merge && (pushed_slot == 6'(slot));
    assign release_count = 2'(reader_release[0] && (head_slot[0] == 6'(slot)))
                         + 2'(reader_release[1] && (head_slot[1] == 6'(slot)));
    assign slot_idle[slot] = (slot_readers[slot] == 7'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_readers[slot] <= 7'd0;
      end else if (new_here) begin
        slot_readers[slot] <= 7'd1;
      end else begin
        slot_readers[slot] <= slot_readers[slot] + 7'(merge_here) - 7'(release_count);
      end
    end

    always_ff @(posedge clk) begin
      if (new_here) begin
        slot_filled[slot] <= 1'b0;
        slot_error[slot] <= 1'b0;
        slot_owner[slot] <= pushed_layer;
      end else if (write_valid && (write_slot == 6'(slot))) begin
        if (write_final) begin
          slot_filled[slot] <= 1'b1;
        end
        if (write_error) begin
          slot_error[slot] <= 1'b1;
        end
      end
    end
  end

  // pick a free slot a cycle ahead
  // The pick skips the slot offered now and the slot whose allocation is still in the push register,
  // so one slot is never handed out twice.
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] candidates;
  logic [5:0]       pick;

  always_comb begin
    taken = '0;
    if (slot_available) begin
      taken[slot_free] = 1'b1;
    end
    if (pushed_new) begin
      taken[pushed_slot] = 1'b1;
    end
    candidates = slot_idle & ~taken;
    pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (candidates[slot]) begin
        pick = 6'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available <= 1'b0;
    end else begin
      slot_available <= |candidates;
    end
  end

  always_ff @(posedge clk) begin
    slot_free <= pick;
  end

  // report freed slots and popped words a cycle late, which only delays credit
  logic same_slot;
  logic frees0;
  logic frees1;

  assign same_slot = reader_release[0] && reader_release[1] && (head_slot[0] == head_slot[1]);
  assign frees0 = reader_release[0] && (slot_readers[head_slot[0]] == (same_slot ? 7'd2 : 7'd1));
  assign frees1 = reader_release[1] && !same_slot && (slot_readers[head_slot[1]] == 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_released <= '0;
      queue_pop <= '0;
    end else begin
      for (int layer = 0; layer < 2; layer++) begin
        slot_released[layer] <= 2'(frees0 && (slot_owner[head_slot[0]] == 1'(layer)))
                              + 2'(frees1 && (slot_owner[head_slot[1]] == 1'(layer)));
      end
      queue_pop <= head_pop;
    end
  end

  assign idle = (&slot_idle) && (&queue_empty) && (&output_empty) && !pushed_valid && (slot_released == '0)
             && (queue_pop == '0);

  // a merge lands on a slot in use, and no slot is read past its last reader
  // Wait for the slice's reset pin as well. rst_n is staged from it by a
  // register without a reset, so at the first clock edge it can read 1
  // while nothing has been reset yet.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !(pushed_merge && slot_idle[pushed_slot]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !pushed_new || slot_idle[pushed_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1) !reader_release[0] || !slot_idle[head_slot[0]]);

endmodule
