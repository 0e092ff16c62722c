// Behavioural model of the kit's inverter, for the project's own simulations
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
