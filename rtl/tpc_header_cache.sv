// Header cache

module tpc_header_cache (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pin_rst_n,

  // lookups from the walkers
  input  logic [1:0]        lookup_valid,
  input  logic [1:0][35:0]  lookup_number,
  output logic [1:0]        lookup_grant,
  output logic [1:0]        result_valid,
  output logic              result_hit,
  output logic [33:0]       result_header,

  // descriptor word 0 loads
  input  logic              invalidate,

  // fill buffers, written by the tracker
  input  logic              alloc_valid,
  input  logic              alloc_buffer,
  input  logic [33:0]       alloc_line,
  input  logic              alloc_stale,
  input  logic              beat_valid,
  input  logic [1:0]        beat_buffers,
  input  logic              beat_index,
  input  logic [67:0]       beat_headers,
  input  logic              beat_error,
  input  logic [1:0]        beat_shared,
  output logic [1:0]        buffer_busy,
  output logic [1:0]        buffer_stale,
  output logic              buffer_release,

  // fill completion to the walkers
  output logic              fill_done,
  output logic [33:0]       fill_line,
  output logic              fill_error,
  output logic              fill_forward,
  output logic [3:0][33:0]  fill_headers,

  output logic              idle
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_WRITE
  } fill_state_t;

  // fill buffers
  logic [1:0]             buffer_error;
  logic [1:0]             buffer_shared;
  logic [1:0][1:0]        buffer_beats;
  logic [1:0][33:0]       buffer_line;
  logic [1:0][3:0][33:0]  buffer_headers;
  logic [1:0]             buffer_complete;

  // lookup pipeline
  logic        compare_valid;
  logic        compare_layer;
  logic [6:0]  compare_set;
  logic [28:0] compare_tag;
  logic        result_stage_valid;
  logic        result_layer;

  // fill sequencer
  fill_state_t fill_state;
  logic        fill_buffer;
  logic [1:0]  fill_step;
  logic        fill_start;
  logic        fill_skip;
  logic        fill_finish;
  logic        finish_buffer;

  // header valid bits, one per {set, way}
  logic [255:0] header_valid;

  // SRAM ports
  logic        tag_enable;
  logic        tag_write;
  logic [6:0]  tag_addr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_rdata;
  logic        header_enable;
  logic        header_write;
  logic [7:0]  header_addr;
  logic [127:0] header_wdata;
  logic [127:0] header_rdata;

  // grant lookups round robin, none while a fill waits
  logic favor;
  logic fill_block;
  logic lookup_layer;

  assign fill_block = (fill_state != FILL_IDLE) || (|buffer_complete);

  always_comb begin
    lookup_grant = 2'b00;
    if (!fill_block) begin
      if (lookup_valid[0] && (!lookup_valid[1] || !favor)) begin
        lookup_grant[0] = 1'b1;
      end else if (lookup_valid[1]) begin
        lookup_grant[1] = 1'b1;
      end
    end
  end

  assign lookup_layer = lookup_grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (|lookup_grant) begin
      favor <= lookup_grant[0];
    end
  end

  // register the lookup for the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= |lookup_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|lookup_grant) begin
      compare_layer <= lookup_layer;
      compare_set <= lookup_number[lookup_layer][6:0];
      compare_tag <= lookup_number[lookup_layer][35:7];
    end
  end

  // compare both ways and select the hit
  logic [28:0] way0_tag;
  logic [28:0] way1_tag;
  logic        way0_valid;
  logic        way1_valid;
  logic        hit0;
  logic        hit1;
  logic        hit;

  assign way0_tag = tag_rdata[30:2];
  assign way1_tag = tag_rdata[62:34];
  assign way0_valid = header_valid[{compare_set, 1'b0}];
  assign way1_valid = header_valid[{compare_set, 1'b1}];
  assign hit0 = way0_valid && (way0_tag == compare_tag);
  assign hit1 = way1_valid && (way1_tag == compare_tag);
  assign hit = compare_valid && (hit0 || hit1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_stage_valid <= 1'b0;
    end else begin
      result_stage_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      result_layer <= compare_layer;
      result_hit <= hit;
    end
  end

  assign result_valid[0] = result_stage_valid && !result_layer;
  assign result_valid[1] = result_stage_valid && result_layer;
  assign result_header = header_rdata[33:0];

  // fill buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic allocate;
    logic write;

    assign allocate = alloc_valid && (alloc_buffer == 1'(buffer));
    assign write = beat_valid && beat_buffers[buffer];
    assign buffer_complete[buffer] = buffer_busy[buffer] && (&buffer_beats[buffer]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_busy[buffer] <= 1'b0;
      end else if (allocate) begin
        buffer_busy[buffer] <= 1'b1;
      end else if (fill_finish && (finish_buffer == 1'(buffer))) begin
        buffer_busy[buffer] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        buffer_line[buffer] <= alloc_line;
        buffer_stale[buffer] <= alloc_stale || invalidate;
        buffer_error[buffer] <= 1'b0;
        buffer_shared[buffer] <= 1'b0;
        buffer_beats[buffer] <= 2'b00;
      end else begin
        if (invalidate) begin
          buffer_stale[buffer] <= 1'b1;
        end
        if (write) begin
          buffer_beats[buffer][beat_index] <= 1'b1;
          buffer_error[buffer] <= buffer_error[buffer] || beat_error;
          buffer_shared[buffer] <= buffer_shared[buffer] || beat_shared[buffer];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        buffer_headers[buffer][{beat_index, 1'b0}] <= beat_headers[33:0];
        buffer_headers[buffer][{beat_index, 1'b1}] <= beat_headers[67:34];
      end
    end
  end

  // sequence a fill, four sets of one header line
  logic        next_buffer;
  logic        installable;
  logic [6:0]  fill_set;
  logic [28:0] fill_tag;
  logic        fill_way;
  logic        same0;
  logic        same1;
  logic        fill_valid0;
  logic        fill_valid1;

  assign next_buffer = !buffer_complete[0];
  // A line that the top served from an earlier read can be older than the
  // last descriptor load, so it is not installed. Its headers go only to the
  // walkers that wait for it.
  assign installable = !buffer_stale[next_buffer] && !buffer_error[next_buffer] && !buffer_shared[next_buffer];
  assign fill_start = (fill_state == FILL_IDLE) && (|buffer_complete) && !compare_valid && !result_stage_valid;
  assign fill_skip = fill_start && !installable;
  assign fill_finish = fill_skip || ((fill_state == FILL_WRITE) && (fill_step == 2'd3));
  assign finish_buffer = fill_skip ? next_buffer : fill_buffer;

  assign fill_set = {buffer_line[fill_buffer][4:0], fill_step};
  assign fill_tag = buffer_line[fill_buffer][33:5];
  assign fill_valid0 = header_valid[{fill_set, 1'b0}];
  assign fill_valid1 = header_valid[{fill_set, 1'b1}];
  assign same0 = fill_valid0 && (way0_tag == fill_tag);
  assign same1 = fill_valid1 && (way1_tag == fill_tag);

  // Refill a way that already holds the tag, so a set never holds one tag twice; otherwise take an
  // invalid way, then the older way, whose number is kept in spare bit 0 of the tag word.
  always_comb begin
    if (same0) begin
      fill_way = 1'b0;
    end else if (same1) begin
      fill_way = 1'b1;
    end else if (!fill_valid0) begin
      fill_way = 1'b0;
    end else if (!fill_valid1) begin
      fill_way = 1'b1;
    end else begin
      fill_way = tag_rdata[0];
    end
  end

  always_comb begin
    tag_wdata = tag_rdata;
    if (fill_way) begin
      tag_wdata[63:32] = {1'b0, fill_tag, 2'b00};
    end else begin
      tag_wdata[31:0] = {1'b0, fill_tag, 2'b00};
    end
    tag_wdata[0] = !fill_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_start && installable) begin
            fill_state <= FILL_READ;
          end
        end
        FILL_READ: begin
          fill_state <= FILL_WRITE;
        end
        default: begin
          fill_state <= (fill_step == 2'd3) ? FILL_IDLE : FILL_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_buffer <= next_buffer;
      fill_step <= 2'd0;
    end else if (fill_state == FILL_WRITE) begin
      fill_step <= fill_step + 2'd1;
    end
  end

  // set and clear valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      header_valid <= '0;
    end else if ((fill_state == FILL_WRITE) && !buffer_stale[fill_buffer]) begin
      header_valid[{fill_set, fill_way}] <= 1'b1;
    end
  end

  // report the finished fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_finish) begin
      fill_line <= buffer_line[finish_buffer];
      fill_error <= buffer_error[finish_buffer];
      fill_forward <= buffer_shared[finish_buffer] && !buffer_stale[finish_buffer] && !buffer_error[finish_buffer];
    end
  end

  // headers of the fill that fill_done reports
  assign fill_headers = buffer_headers[fill_buffer];

  assign buffer_release = fill_done;

  // tag SRAM port
  assign tag_enable = (|lookup_grant) || (fill_state == FILL_READ) || (fill_state == FILL_WRITE);
  assign tag_write = (fill_state == FILL_WRITE);
  assign tag_addr = (fill_state == FILL_IDLE) ? lookup_number[lookup_layer][6:0] : fill_set;

  tpc_ram_sp #(.WORDS(128), .BITS(64)) u_tags (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // header SRAM port
  assign header_write = (fill_state == FILL_WRITE);
  assign header_enable = hit || header_write;
  assign header_addr = header_write ? {fill_set, fill_way} : {compare_set, !hit0};
  assign header_wdata = {94'd0, buffer_headers[fill_buffer][fill_step]};

  tpc_ram_sp #(.WORDS(256), .BITS(128)) u_headers (
    .clk(clk),
    .enable(header_enable),
    .write(header_write),
    .addr(header_addr),
    .wdata(header_wdata),
    .rdata(header_rdata)
  );

  assign idle = !(|buffer_busy) && (fill_state == FILL_IDLE) && !compare_valid && !result_stage_valid;

  // lookups and fills never share a cycle at the SRAMs
  // Wait for the slice's reset pin as well. rst_n is staged from it by a
  // register without a reset, so at the first clock edge it can read 1
  // while nothing has been reset yet.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) (fill_state == FILL_IDLE) || (!compare_valid && !(|lookup_grant)));

endmodule
