module NAND2x1_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = ~(A & B);

endmodule
