module OR2x6_ASAP7_75t_L (Y, A, B);
  output Y;
  input A, B;

  assign Y = A | B;

endmodule
