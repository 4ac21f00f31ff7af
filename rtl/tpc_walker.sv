// Layer walker

module tpc_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,

  // spans from the port registers
  input  logic        span_valid,
  output logic        span_accept,
  input  logic [9:0]  span_tile_row,
  input  logic [9:0]  span_tile,
  input  logic [3:0]  span_count,
  input  logic        span_compressed,
  input  logic [33:0] span_base,
  input  logic [19:0] span_pitch,
  input  logic [33:0] span_header_base,

  // header lookups
  output logic        lookup_valid,
  output logic [35:0] lookup_number,
  input  logic        lookup_grant,
  input  logic        result_valid,
  input  logic        result_hit,
  input  logic [33:0] result_header,
  input  logic        fill_done,
  input  logic [33:0] fill_line,
  input  logic        fill_error,
  input  logic        fill_forward,
  input  logic [3:0][33:0] fill_headers,

  // line items to the tracker
  output logic        item_valid,
  output logic [1:0]  item_kind,
  output logic [33:0] item_line,
  output logic        item_last,
  input  logic        item_accept,

  output logic        idle
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // span snapshot
  logic        take_valid;
  logic        take_compressed;
  logic [9:0]  take_row;
  logic [3:0]  take_count;
  logic [19:0] take_pitch;
  logic [35:0] take_origin;
  logic [33:0] take_body;
  logic [35:0] origin;

  // partial products
  logic        product_valid;
  logic        product_compressed;
  logic [22:0] product_low;
  logic [22:0] product_middle;
  logic [23:0] product_high;
  logic [3:0]  product_count;
  logic [35:0] product_origin;
  logic [33:0] product_body;

  // span walk
  logic        walk_valid;
  logic        walk_compressed;
  logic [35:0] walk_position;
  logic [3:0]  walk_left;
  logic [33:0] walk_body;
  logic        walk_busy;
  logic        walk_wait;
  logic        walk_request;
  logic        walk_error;

  // pending run of lines
  logic        pending_valid;
  logic        pending_error;
  logic [33:0] pending_line;
  logic [33:0] pending_base;
  logic [3:0]  pending_left;
  logic        pending_last;

  // emitting run of lines
  logic        emit_valid;
  logic        emit_error;
  logic [33:0] emit_line;
  logic [3:0]  emit_left;
  logic        emit_last;

  logic take_move;
  logic product_move;
  logic walk_done;
  logic walk_advance;
  logic pending_load;
  logic pending_move;
  logic emit_accept;
  logic emit_done;
  logic request_accept;
  logic fill_match;
  logic fill_take;
  logic [33:0] header;

  // pipeline moves
  // The span stages load only into an empty stage, which costs a cycle a span but keeps the ready
  // signals from rippling back through the walker.
  assign walk_done = walk_advance && (!walk_compressed || (walk_left == 4'd0));
  assign product_move = product_valid && !walk_valid;
  assign take_move = take_valid && !product_valid;
  assign span_accept = span_valid && !take_valid;

  // take a span
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else if (span_accept) begin
      take_valid <= 1'b1;
    end else if (take_move) begin
      take_valid <= 1'b0;
    end
  end

  assign origin = span_compressed ? {span_header_base, 2'b00} : {2'b00, span_base};

  always_ff @(posedge clk) begin
    if (span_accept) begin
      take_compressed <= span_compressed;
      take_row <= span_compressed ? {1'b0, span_tile_row[9:1]} : span_tile_row;
      take_count <= span_count;
      take_pitch <= span_pitch;
      take_origin <= origin + 36'(span_tile);
      take_body <= span_base;
    end
  end

  // multiply row by pitch in three parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (take_move) begin
      product_valid <= 1'b1;
    end else if (product_move) begin
      product_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_move) begin
      product_compressed <= take_compressed;
      product_low <= take_row[2:0] * take_pitch;
      product_middle <= take_row[5:3] * take_pitch;
      product_high <= take_row[9:6] * take_pitch;
      product_count <= take_count;
      product_origin <= take_origin;
      product_body <= take_body;
    end
  end

  // walk tiles or superblocks
  assign lookup_valid = walk_valid && walk_compressed && !walk_busy && !walk_wait && !walk_error && !pending_valid;
  assign lookup_number = walk_position;
  assign fill_match = fill_done && walk_wait && (fill_line == walk_position[35:2]);
  assign fill_take = fill_match && fill_forward;
  assign header = fill_take ? fill_headers[walk_position[1:0]] : result_header;
  assign pending_load = !pending_valid;

  always_comb begin
    walk_advance = 1'b0;
    if (walk_valid) begin
      if (!walk_compressed) begin
        walk_advance = pending_load;
      end else if ((result_valid && result_hit) || fill_take) begin
        walk_advance = 1'b1;
      end else if (walk_error) begin
        walk_advance = pending_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_busy <= 1'b0;
      walk_wait <= 1'b0;
      walk_request <= 1'b0;
      walk_error <= 1'b0;
    end else begin
      if (product_move) begin
        walk_valid <= 1'b1;
      end else if (walk_done) begin
        walk_valid <= 1'b0;
      end

      if (lookup_valid && lookup_grant) begin
        walk_busy <= 1'b1;
      end else if (result_valid) begin
        walk_busy <= 1'b0;
      end

      if (result_valid && !result_hit) begin
        walk_wait <= 1'b1;
        walk_request <= 1'b1;
      end else begin
        if (fill_match) begin
          walk_wait <= 1'b0;
        end
        if (fill_match || request_accept) begin
          walk_request <= 1'b0;
        end
      end

      if (fill_match && fill_error) begin
        walk_error <= 1'b1;
      end else if (walk_advance) begin
        walk_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_move) begin
      walk_compressed <= product_compressed;
      walk_position <= product_origin + 36'(product_low) + 36'({product_middle, 3'd0}) + 36'({product_high, 6'd0});
      walk_left <= product_count;
      walk_body <= product_body;
    end else if (walk_advance) begin
      walk_position <= walk_position + 36'd1;
      walk_left <= walk_left - 4'd1;
    end
  end

  // pending run from a tile span, a header hit or a header error
  assign pending_move = pending_valid && (!emit_valid || emit_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (walk_advance) begin
      pending_valid <= 1'b1;
    end else if (pending_move) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_advance) begin
      pending_error <= walk_error;
      pending_last <= (walk_left == 4'd0) || !walk_compressed;
      if (!walk_compressed) begin
        pending_base <= '0;
        pending_line <= walk_position[33:0];
        pending_left <= walk_left;
      end else if (walk_error) begin
        pending_base <= '0;
        pending_line <= walk_body;
        pending_left <= 4'd0;
      end else begin
        pending_base <= walk_body;
        pending_line <= {2'b00, header[31:0]};
        pending_left <= {2'b00, header[33:32]};
      end
    end
  end

  // emit one line a cycle
  assign request_accept = item_accept && walk_request;
  assign emit_accept = item_accept && !walk_request;
  assign emit_done = emit_accept && (emit_error || (emit_left == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (pending_move) begin
      emit_valid <= 1'b1;
    end else if (emit_done) begin
      emit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_move) begin
      emit_error <= pending_error;
      emit_line <= pending_base + pending_line;
      emit_left <= pending_left;
      emit_last <= pending_last;
    end else if (emit_accept) begin
      emit_line <= emit_line + 34'd1;
      emit_left <= emit_left - 4'd1;
    end
  end

  // offer a header request ahead of body lines
  always_comb begin
    if (walk_request) begin
      item_valid = 1'b1;
      item_kind = KIND_HEADER;
      item_line = walk_position[35:2];
      item_last = 1'b0;
    end else begin
      item_valid = emit_valid;
      item_kind = emit_error ? KIND_ERROR : KIND_DATA;
      item_line = emit_line;
      item_last = emit_last && (emit_error || (emit_left == 4'd0));
    end
  end

  assign idle = !take_valid && !product_valid && !walk_valid && !pending_valid && !emit_valid;

  // a lookup result only comes back for a lookup that is in flight
  // Wait for the slice's reset pin as well. rst_n is staged from it by a
  // register without a reset, so at the first clock edge it can read 1
  // while nothing has been reset yet.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !result_valid || walk_busy);

endmodule
