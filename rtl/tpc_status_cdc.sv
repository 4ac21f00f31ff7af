// Status crossing, core to fabric

module tpc_status_cdc (
  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  slice_asleep,
  input  logic        datapath_gated,
  input  logic [15:0] dropped_count,
  input  logic [7:0]  layer_error,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_alive,
  output logic [3:0]  status_asleep,
  output logic        status_gated,
  output logic        status_ready,
  output logic [15:0] status_dropped,
  output logic [7:0]  error_set
);

  // core side
  logic ready;
  logic [3:0] quiet;
  logic request;
  logic ack_synced;
  logic load;
  logic [29:0] held;

  // fabric side
  logic receive_rst_n;
  logic request_synced;
  logic ack;
  logic copy;
  logic [21:0] status;

  // mark the core ready after one transfer out of reset
  // The first transfer after a core reset carries ready = 0, so the fabric
  // side always sees ready rise again and sends the descriptors anew.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else if (request && ack_synced) begin
      ready <= 1'b1;
    end
  end

  // wait sixteen quiet cycles between transfers
  // A core reset can cut a request that the fabric side is still copying,
  // up to three fabric cycles after it falls. The held data stays put for
  // longer than that.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet <= '0;
    end else if (request || ack_synced) begin
      quiet <= '0;
    end else if (quiet != 4'd15) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign load = !request && !ack_synced && quiet == 4'd15;

  // raise the request with the held status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_synced) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      held <= {layer_error, dropped_count, ready, datapath_gated, slice_asleep};
    end
  end

  tpc_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // fabric side
  tpc_sync u_status_request_sync (
    .clk (fab_clk),
    .d   (request),
    .q   (request_synced)
  );

  // listen only once the core registers have seen a clock
  // Before the PLL locks, the core side has never been clocked and its
  // request is random. core_alive rises two core edges after the reset has
  // taken hold there.
  assign receive_rst_n = fab_rst_n & core_alive;

  // copy on the rising request
  assign copy = receive_rst_n & request_synced & ~ack;

  always_ff @(posedge fab_clk) begin
    if (!receive_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_synced;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!receive_rst_n) begin
      status <= '0;
    end else if (copy) begin
      status <= held[21:0];
    end
  end

  assign status_asleep  = status[3:0];
  assign status_gated   = status[4];
  assign status_ready   = status[5];
  assign status_dropped = status[21:6];

  // set the error bits that the core reports
  assign error_set = copy ? held[29:22] : 8'b0;

endmodule
