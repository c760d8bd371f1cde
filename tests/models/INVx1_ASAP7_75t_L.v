// simulation model of the kit's INVx1 cell
module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
