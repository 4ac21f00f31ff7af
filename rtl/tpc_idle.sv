// Idle controller

module tpc_idle (
  input  logic       clk,
  input  logic       rst_n,

  // fabric side, asynchronous
  input  logic       gating_enable,
  input  logic       access_toggle,

  // activity
  input  logic [7:0] layer_req_valid,
  input  logic [7:0] layer_rsp_valid,
  input  logic [3:0] slice_req_valid,
  input  logic [3:0] slice_waiting,
  input  logic [3:0] config_wake,
  input  logic       datapath_busy,
  input  logic       read_valid,

  // sleep handshake and gates
  output logic [3:0] sleep_req,
  input  logic [3:0] sleep_ack,
  output logic [3:0] slice_clock_enable,
  output logic       datapath_clock_enable,
  output logic       expire_all,

  // state
  output logic [3:0] slice_asleep,
  output logic [3:0] slice_running,
  output logic       datapath_gated
);

  typedef enum logic [1:0] {
    SLICE_AWAKE,
    SLICE_REQUEST,
    SLICE_ASLEEP,
    SLICE_WAKING
  } slice_state_t;

  typedef enum logic [1:0] {
    DATAPATH_OPEN,
    DATAPATH_EXPIRE,
    DATAPATH_CLOSED
  } datapath_state_t;

  logic gating_synced;
  logic access_synced;
  logic access_previous;
  logic access_wake;
  logic [3:0] activity;
  logic any_activity;
  logic read_wake;
  logic datapath_activity;
  logic all_asleep;
  logic [3:0] sleep_req_q;
  logic [3:0] slice_gate_q;
  datapath_state_t datapath_state;
  logic datapath_gate_q;
  logic expire_q;

  // bring in the fabric controls
  tpc_sync u_gating_sync (
    .clk (clk),
    .d   (gating_enable),
    .q   (gating_synced)
  );

  tpc_sync u_access_sync (
    .clk (clk),
    .d   (access_toggle),
    .q   (access_synced)
  );

  always_ff @(posedge clk) begin
    access_previous <= access_synced;
  end

  // wake everything on an AHB access
  assign access_wake = access_synced ^ access_previous;

  // gather activity per slice
  for (genvar k = 0; k < 4; k++) begin : g_activity
    assign activity[k] = layer_req_valid[2*k]
                       | layer_req_valid[2*k+1]
                       | layer_rsp_valid[2*k]
                       | layer_rsp_valid[2*k+1]
                       | slice_req_valid[k]
                       | slice_waiting[k]
                       | config_wake[k]
                       | access_wake;
  end

  assign any_activity = |activity;

  // run each slice's sleep handshake
  for (genvar k = 0; k < 4; k++) begin : g_slice
    slice_state_t state;
    logic [7:0] count;
    logic request;
    logic gate_open;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state     <= SLICE_AWAKE;
        count     <= '0;
        request   <= 1'b0;
        gate_open <= 1'b1;
      end else begin
        case (state)
          SLICE_AWAKE: begin
            if (activity[k] || !gating_synced) begin
              count <= '0;
            end else if (count == 8'd255) begin
              count   <= '0;
              request <= 1'b1;
              state   <= SLICE_REQUEST;
            end else begin
              count <= count + 8'd1;
            end
          end

          // Activity beats a sleep_ack of the same cycle, so a request at
          // the layer port never meets a closing gate.
          SLICE_REQUEST: begin
            if (activity[k] || !gating_synced) begin
              count   <= '0;
              request <= 1'b0;
              state   <= SLICE_AWAKE;
            end else if (sleep_ack[k]) begin
              gate_open <= 1'b0;
              state     <= SLICE_ASLEEP;
            end else if (count == 8'd7) begin
              count   <= '0;
              request <= 1'b0;
              state   <= SLICE_AWAKE;
            end else begin
              count <= count + 8'd1;
            end
          end

          SLICE_ASLEEP: begin
            if (activity[k]) begin
              gate_open <= 1'b1;
              state     <= SLICE_WAKING;
            end
          end

          // keep sleep_req high for the first edge after the gate opens
          default: begin
            count   <= '0;
            request <= 1'b0;
            state   <= SLICE_AWAKE;
          end
        endcase
      end
    end

    assign sleep_req_q[k]   = request;
    assign slice_gate_q[k]  = gate_open;
    assign slice_asleep[k]  = state == SLICE_ASLEEP;
    assign slice_running[k] = state == SLICE_AWAKE;

    // a closed gate always has sleep_req high
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) gate_open || request);
  end

  assign all_asleep = &slice_asleep;

  // wake the datapath alone on an R beat
  always_ff @(posedge clk) begin
    read_wake <= read_valid;
  end

  assign datapath_activity = any_activity | read_wake;

  // close the datapath gate after every slice
  // expire_all is sent one cycle ahead of the gate, because the gate blocks
  // the edge after the one that closes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_state  <= DATAPATH_OPEN;
      datapath_gate_q <= 1'b1;
      expire_q        <= 1'b0;
    end else begin
      case (datapath_state)
        DATAPATH_OPEN: begin
          if (all_asleep && !datapath_busy && !datapath_activity) begin
            expire_q       <= 1'b1;
            datapath_state <= DATAPATH_EXPIRE;
          end
        end

        DATAPATH_EXPIRE: begin
          expire_q <= 1'b0;
          if (datapath_activity) begin
            datapath_state <= DATAPATH_OPEN;
          end else begin
            datapath_gate_q <= 1'b0;
            datapath_state  <= DATAPATH_CLOSED;
          end
        end

        default: begin
          if (datapath_activity) begin
            datapath_gate_q <= 1'b1;
            datapath_state  <= DATAPATH_OPEN;
          end
        end
      endcase
    end
  end

  assign datapath_gated = datapath_state == DATAPATH_CLOSED;

  // open every gate while the core is in reset
  // A gate that is closed when the reset asserts must pass the next edge,
  // so the sleeping partition sees even a reset of one cycle.
  assign slice_clock_enable    = slice_gate_q | {4{~rst_n}};
  assign datapath_clock_enable = datapath_gate_q | ~rst_n;

  // outputs
  assign sleep_req  = sleep_req_q;
  assign expire_all = expire_q;

  // the datapath sleeps only behind the slices
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !datapath_gated || all_asleep);

endmodule
