module srch_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // functional leg
  // The enable register follows test_mode alone and carries no reset. A reset
  // to the open state would add both legs together whenever the reset pin is
  // pulsed in test mode.
  logic leg_open;
  logic func_leg;

  always_ff @(posedge func_clk) begin
    leg_open <= ~test_mode;
  end

  ICGx2_ASAP7_75t_L u_func_icg (
    .CLK  (func_clk),
    .ENA  (leg_open),
    .SE   (1'b0),
    .GCLK (func_leg)
  );

  // scan leg
  logic scan_leg;

  AND2x2_ASAP7_75t_L u_scan_and (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_leg)
  );

  OR2x6_ASAP7_75t_L u_root_or (
    .A (func_leg),
    .B (scan_leg),
    .Y (clk_out)
  );

endmodule
