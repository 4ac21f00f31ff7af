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

  // active descriptors
  output logic [1:0]        desc_compressed,
  output logic [1:0][33:0]  desc_base,
  output logic [1:0][19:0]  desc_pitch,
  output logic [1:0][33:0]  desc_header_base,
  output logic [1:0]        desc_loading,
  output logic [1:0]        desc_load,

  // layer request ports
  input  logic [1:0]        port_req_valid,
  output logic [1:0]        port_req_ready,
  input  logic [1:0][11:0]  port_req_row,
  input  logic [1:0][9:0]   port_req_tile,
  input  logic [1:0][3:0]   port_req_count,

  // spans to the walkers
  output logic [1:0]        span_valid,
  input  logic [1:0]        span_accept,
  output logic [1:0][9:0]   span_tile_row,
  output logic [1:0][9:0]   span_tile,
  output logic [1:0][3:0]   span_count,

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
  logic [1:0] desc_enable;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic        write;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        ready_q;
    logic        push;
    logic        pop;
    logic [23:0] entry0;
    logic [23:0] entry1;
    logic [23:0] incoming;

    assign write = cfg_valid_q && (cfg_layer_q == 1'(layer));
    assign desc_load[layer] = write && (cfg_addr_q == 3'd0);

    // control word and load window
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        desc_enable[layer] <= 1'b0;
        desc_compressed[layer] <= 1'b0;
        desc_loading[layer] <= 1'b0;
      end else if (write) begin
        if (cfg_addr_q == 3'd0) begin
          desc_enable[layer] <= cfg_data_q[0];
          desc_compressed[layer] <= cfg_data_q[1];
          desc_loading[layer] <= 1'b0;
        end else if (cfg_addr_q <= 3'd5) begin
          desc_loading[layer] <= 1'b1;
        end
      end
    end

    // address words
    always_ff @(posedge clk) begin
      if (write) begin
        case (cfg_addr_q)
          3'd1: desc_base[layer][31:0] <= cfg_data_q;
          3'd2: desc_base[layer][33:32] <= cfg_data_q[1:0];
          3'd3: desc_pitch[layer] <= cfg_data_q[19:0];
          3'd4: desc_header_base[layer][31:0] <= cfg_data_q;
          3'd5: desc_header_base[layer][33:32] <= cfg_data_q[1:0];
          default: ;
        endcase
      end
    end

    // two-entry span input queue
    assign port_req_ready[layer] = ready_q & rst_n;
    assign push = port_req_valid[layer] & ready_q;
    assign pop = span_accept[layer];
    assign incoming = {port_req_row[layer][11:2], port_req_tile[layer], port_req_count[layer]};
    assign count_next = count + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= 2'd0;
        ready_q <= 1'b0;
      end else begin
        count <= count_next;
        ready_q <= desc_enable[layer] && !sleep_req_q && (count_next != 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (pop && (count == 2'd2)) begin
        entry0 <= entry1;
      end else if (push && ((count == 2'd0) || pop)) begin
        entry0 <= incoming;
      end
      if (push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop))) begin
        entry1 <= incoming;
      end
    end

    assign span_valid[layer] = (count != 2'd0);
    assign span_tile_row[layer] = entry0[23:14];
    assign span_tile[layer] = entry0[13:4];
    assign span_count[layer] = entry0[3:0];
    assign queue_empty[layer] = (count == 2'd0);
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
