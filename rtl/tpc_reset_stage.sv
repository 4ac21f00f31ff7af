// Reset distribution stage

module tpc_reset_stage (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
