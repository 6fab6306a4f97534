// Behavioural model of the kit's two-input OR, for own simulations.
module OR2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule
