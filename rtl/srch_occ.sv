module srch_occ #(
  parameter int OCC_WAIT = 8
) (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic burst_len,
  output logic clk_out
);

  localparam int DONE = OCC_WAIT + 1;
  localparam int COUNT_BITS = $clog2(DONE + 1);

  // controller reset and scan_en sampling
  logic occ_rst_n;
  logic shift_sync;
  logic shift_seen;
  logic shift_fall;

  // the controller is not scanned, so its reset keeps the synchronizer in test
  srch_reset_sync u_rst (
    .clk       (func_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (occ_rst_n)
  );

  srch_sync u_shift_sync (
    .clk   (func_clk),
    .rst_n (occ_rst_n),
    .d     (scan_en),
    .q     (shift_sync)
  );

  assign shift_fall = shift_seen & ~shift_sync;

  // burst sequencer
  // The enable is registered once more before the ICG latch, so opening it at
  // count OCC_WAIT - 1 puts the first pulse OCC_WAIT cycles after the fall is
  // registered. A rise of scan_en cancels a burst that has not finished.
  logic [COUNT_BITS-1:0] count;
  logic                  burst_open;
  logic                  leg_open;

  always_ff @(posedge func_clk) begin
    if (!occ_rst_n) begin
      shift_seen <= 1'b0;
      count <= '0;
    end else begin
      shift_seen <= shift_sync;
      if (!test_mode || shift_sync) begin
        count <= '0;
      end else if (shift_fall) begin
        count <= COUNT_BITS'(1);
      end else if (count != '0 && count != COUNT_BITS'(DONE)) begin
        count <= count + 1'b1;
      end
    end
  end

  assign burst_open = (count == COUNT_BITS'(OCC_WAIT - 1)) || (burst_len && count == COUNT_BITS'(OCC_WAIT));

  // follows test_mode every cycle, so it needs no reset
  always_ff @(posedge func_clk) begin
    leg_open <= ~test_mode | (burst_open & ~shift_sync);
  end

  // clock path
  logic func_leg;
  logic scan_select;
  logic scan_leg;

  ICGx2_ASAP7_75t_L u_func_icg (
    .CLK  (func_clk),
    .ENA  (leg_open),
    .SE   (1'b0),
    .GCLK (func_leg)
  );

  assign scan_select = test_mode & scan_en;

  AND2x2_ASAP7_75t_L u_scan_and (
    .A (scan_clk),
    .B (scan_select),
    .Y (scan_leg)
  );

  OR2x6_ASAP7_75t_L u_root_or (
    .A (func_leg),
    .B (scan_leg),
    .Y (clk_out)
  );

endmodule
