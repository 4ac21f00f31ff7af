// Clock output buffer wrapper

module tpc_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx4f_ASAP7_75t_R u_buffer (.A(clk), .Y(buffered_clk));

endmodule
