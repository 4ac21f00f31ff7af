// Core reset control

module tpc_core_reset (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  input  logic       lock_rst_n,
  output logic       rst_n,
  output logic       datapath_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       burst_clear
);

  logic pin_rst_n;
  logic power_up_n;
  logic datapath_release;
  logic [3:0] slice_release;

  // bring the pin into the core domain
  // While the PLL runs, the pin asserts the reset through these two stages
  // only, so every core register enters reset on the same edge. The
  // asynchronous path is lock_rst_n, which is low whenever the PLL is
  // unlocked and the core clock cannot be trusted.
  tpc_sync u_core_pin_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (pin_rst_n)
  );

  assign rst_n = lock_rst_n & pin_rst_n;

  // release the gated partitions together
  always_ff @(posedge clk) begin
    slice_release    <= {4{rst_n}};
    datapath_release <= rst_n;
  end

  assign slice_rst_n    = {4{rst_n}} & slice_release;
  assign datapath_rst_n = rst_n & datapath_release;

  // record a reset of both domains
  // The flag is set while both pins are low and falls two core clock edges
  // after either pin rises, so the burst count is cleared on the first
  // edges of a running core clock.
  tpc_reset_sync u_power_up_flag (
    .clk    (clk),
    .arst_n (core_rst_n | fab_rst_n),
    .rst_n  (power_up_n)
  );

  assign burst_clear = ~power_up_n;

endmodule
