// Test clock mux wrapper

module tpc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // Select with a plain mux. test_mode is a static strap that changes only
  // while the block is held in reset, and a handshaking mux would never let
  // go of a stopped PLL output at power-up.
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
