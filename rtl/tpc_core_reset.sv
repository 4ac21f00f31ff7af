// Core reset control

module tpc_core_reset (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       fab_power_up_n,
  input  logic       core_lock,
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
  // and the partition stages below only, so the ports of every partition
  // enter reset on the same edge. The asynchronous path is core_lock,
  // which is low whenever the PLL is unlocked and the core clock cannot be
  // trusted.
  tpc_sync u_core_pin_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (pin_rst_n)
  );

  assign rst_n = lock_rst_n & pin_rst_n;

  // reset each partition from a stage beside it
  // The slices and the datapath take their reset from a register of their
  // own, placed next to each, so the reset path into a partition is short.
  // The stages follow rst_n one edge later, so the partitions enter and
  // leave reset on the same edge. They are cleared by the lock itself, as
  // lock_rst_n is, because a clear from lock_rst_n is seen in simulation
  // only if that register was 1 before, and a random start then let the
  // partitions out of reset at the first core edge.
  for (genvar k = 0; k < 4; k++) begin : g_slice_reset
    tpc_reset_stage u_slice_reset_stage (
      .clk    (clk),
      .arst_n (core_lock),
      .d      (rst_n),
      .q      (slice_release[k])
    );
  end

  tpc_reset_stage u_datapath_reset_stage (
    .clk    (clk),
    .arst_n (core_lock),
    .d      (rst_n),
    .q      (datapath_release)
  );

  assign slice_rst_n    = slice_release;
  assign datapath_rst_n = datapath_release;

  // record a reset of both domains
  // The flag is set with the fabric's power-up flag, while both pins are
  // low, and falls two core clock edges after it, so the burst count and the
  // AR register are cleared on the first edges of a running core clock. It
  // follows the fabric's flag and not the pins because a simulation that
  // starts with both pins low sees no edge on them, while the fabric's flag
  // still falls at the first fab_clk edge and sets this one.
  tpc_reset_sync u_power_up_flag (
    .clk    (clk),
    .arst_n (fab_power_up_n),
    .rst_n  (power_up_n)
  );

  assign burst_clear = ~power_up_n;

endmodule
