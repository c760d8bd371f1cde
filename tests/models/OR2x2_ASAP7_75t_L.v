// simulation model of the kit's OR2x2 cell
module OR2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A | B;

endmodule
