// Descriptor crossing, fabric to core

module tpc_desc_cdc (
  // fabric side
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic             core_alive,
  input  logic [7:0]       commit,
  input  logic             core_ready,
  input  logic [7:0][89:0] descriptor,
  output logic [7:0]       commit_pending,

  // core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             send_valid,
  output logic [2:0]       send_layer,
  output logic [89:0]      send_descriptor,
  input  logic             send_done
);

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_SEND,
    RECEIVE_ACK
  } receive_state_t;

  // fabric side
  logic [7:0] layer_enable;
  logic [7:0] queued;
  logic ready_previous;
  logic [1:0] quiet;
  logic request;
  logic [2:0] held_layer;
  logic [89:0] held_descriptor;
  logic ack_synced;
  logic [2:0] next_layer;
  logic load;

  // core side
  logic request_synced;
  receive_state_t state;
  logic ack;
  logic cut;
  logic [2:0] copy_layer;
  logic [89:0] copy_descriptor;

  // queue commits, and every enabled layer when the core comes out of reset
  for (genvar n = 0; n < 8; n++) begin : g_enable
    assign layer_enable[n] = descriptor[n][0];
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ready_previous <= 1'b0;
    end else begin
      ready_previous <= core_ready;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      queued <= '0;
    end else begin
      queued <= (queued & ~(load ? 8'b1 << next_layer : 8'b0))
              | commit
              | ((core_ready & ~ready_previous) ? layer_enable : 8'b0);
    end
  end

  // take the lowest queued layer
  always_comb begin
    next_layer = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (queued[n]) begin
        next_layer = 3'(n);
      end
    end
  end

  // wait four quiet cycles before each load
  // A fabric reset can cut a request just as the core sees it, and the core
  // may copy up to three core cycles after the request falls. The held data
  // must not change before that.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      quiet <= '0;
    end else if (request || ack_synced) begin
      quiet <= '0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  // The acknowledge is random until the core has been clocked, so nothing
  // is loaded before core_alive.
  assign load = core_alive && !request && !ack_synced && quiet == 2'd3 && |queued;

  // raise the request with the held data
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_synced) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (load) begin
      held_layer      <= next_layer;
      held_descriptor <= descriptor[next_layer];
    end
  end

  assign commit_pending = queued | (request ? 8'b1 << held_layer : 8'b0);

  tpc_sync u_desc_ack_sync (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // core side
  tpc_sync u_desc_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  // copy on the rising request, send, then acknowledge
  // A request that falls while the words go out was cut by a fabric reset.
  // It gets no acknowledge, so a later request is never answered by an
  // acknowledge meant for the cut one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= RECEIVE_IDLE;
      ack   <= 1'b0;
      cut   <= 1'b0;
    end else begin
      case (state)
        RECEIVE_IDLE: begin
          cut <= 1'b0;
          if (request_synced) begin
            state <= RECEIVE_SEND;
          end
        end

        RECEIVE_SEND: begin
          if (!request_synced) begin
            cut <= 1'b1;
          end
          if (send_done) begin
            if (cut || !request_synced) begin
              state <= RECEIVE_IDLE;
            end else begin
              ack   <= 1'b1;
              state <= RECEIVE_ACK;
            end
          end
        end

        default: begin
          if (!request_synced) begin
            ack   <= 1'b0;
            state <= RECEIVE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == RECEIVE_IDLE && request_synced) begin
      copy_layer      <= held_layer;
      copy_descriptor <= held_descriptor;
    end
  end

  assign send_valid      = state == RECEIVE_SEND;
  assign send_layer      = copy_layer;
  assign send_descriptor = copy_descriptor;

endmodule
