// Simulation model of the kit's clock output buffer cell

module BUFx4f_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
