module srch_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst_n,
  output logic gclk
);

  // held open during reset so synchronous resets reach the gated flops
  logic enable;

  assign enable = en | ~rst_n;

  ICGx5_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
