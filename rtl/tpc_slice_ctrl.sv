// Slice control

module tpc_slice_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  output logic              reset_n,

  // configuration port
  input  logic              cfg_valid,
  input  logic              cfg_layer,
  input  logic [2:0]        cfg_addr,
  input  logic [31:0]       cfg_data,

  // layer request ports
  input  logic [1:0]        port_req_valid,
  output logic [1:0]        port_req_ready,
  input  logic [1:0][11:0]  port_req_row,
  input  logic [1:0][9:0]   port_req_tile,
  input  logic [1:0][3:0]   port_req_count,

  // spans to the walkers, with the descriptor they were taken under
  output logic [1:0]        span_valid,
  input  logic [1:0]        span_accept,
  output logic [1:0][9:0]   span_tile_row,
  output logic [1:0][9:0]   span_tile,
  output logic [1:0][3:0]   span_count,
  output logic [1:0]        span_compressed,
  output logic [1:0][33:0]  span_base,
  output logic [1:0][19:0]  span_pitch,
  output logic [1:0][33:0]  span_header_base,
  output logic [1:0]        desc_load,

  // sleep handshake
  input  logic              sleep_req,
  output logic              sleep_ack,
  input  logic              units_idle
);

  // stage the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration input registers
  logic        cfg_valid_q;
  logic        cfg_layer_q;
  logic [2:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_layer_q <= cfg_layer;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // sleep request register
  logic sleep_req_q;
  logic sleep_check;
  logic sleep_declined;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sleep_req_q <= 1'b0;
    end else begin
      sleep_req_q <= sleep_req;
    end
  end

  logic [1:0] queue_empty;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic        write;
    logic        enable;
    logic        compressed;
    logic        loading;
    logic        enable_next;
    logic        loading_next;
    logic [33:0] base;
    logic [19:0] pitch;
    logic [33:0] header_base;
    logic        ready_q;
    logic        push;
    logic        held;
    logic        held_next;

    assign write = cfg_valid_q && (cfg_layer_q == 1'(layer));
    assign desc_load[layer] = write && (cfg_addr_q == 3'd0);

    // control word and load window
    always_comb begin
      enable_next = enable;
      loading_next = loading;
      if (write) begin
        if (cfg_addr_q == 3'd0) begin
          enable_next = cfg_data_q[0];
          loading_next = 1'b0;
        end else if (cfg_addr_q <= 3'd5) begin
          loading_next = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        enable <= 1'b0;
        loading <= 1'b0;
        compressed <= 1'b0;
      end else begin
        enable <= enable_next;
        loading <= loading_next;
        if (desc_load[layer]) begin
          compressed <= cfg_data_q[1];
        end
      end
    end

    // address words
    always_ff @(posedge clk) begin
      if (write) begin
        case (cfg_addr_q)
          3'd1: base[31:0] <= cfg_data_q;
          3'd2: base[33:32] <= cfg_data_q[1:0];
          3'd3: pitch <= cfg_data_q[19:0];
          3'd4: header_base[31:0] <= cfg_data_q;
          3'd5: header_base[33:32] <= cfg_data_q[1:0];
          default: ;
        endcase
      end
    end

    // span input register
    // req_ready stays low from the first word of a load to its word 0, so every span is taken
    // under one whole descriptor, which it keeps.
    assign port_req_ready[layer] = ready_q & rst_n;
    assign push = port_req_valid[layer] & ready_q;
    assign held_next = push || (held && !span_accept[layer]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        held <= held_next;
        ready_q <= enable_next && !loading_next && !sleep_req_q && !held_next;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        span_tile_row[layer] <= port_req_row[layer][11:2];
        span_tile[layer] <= port_req_tile[layer];
        span_count[layer] <= port_req_count[layer];
        span_compressed[layer] <= compressed;
        span_base[layer] <= base;
        span_pitch[layer] <= pitch;
        span_header_base[layer] <= header_base;
      end
    end

    assign span_valid[layer] = held;
    assign queue_empty[layer] = !held;
  end

  // sleep handshake
  // The check runs in the first cycle in which req_ready is low at both ports, so a span taken in the
  // cycle before sleep_req was seen is still counted as work.
  logic slice_empty;

  assign slice_empty = units_idle && (&queue_empty) && !cfg_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n || !sleep_req_q) begin
      sleep_check <= 1'b0;
      sleep_ack <= 1'b0;
      sleep_declined <= 1'b0;
    end else if (!sleep_check && !sleep_ack && !sleep_declined) begin
      sleep_check <= 1'b1;
    end else if (sleep_check) begin
      sleep_check <= 1'b0;
      sleep_ack <= slice_empty;
      sleep_declined <= !slice_empty;
    end
  end

endmodule
