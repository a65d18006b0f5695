module srch_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // the macro's clock pin draws its full energy on every edge, selected or
  // not, so the clock runs only in cycles that access the bank
  logic bank_clk;

  srch_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .rst_n   (1'b1),
    .gclk    (bank_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (bank_clk),
    .ce_in   (ce)
  );

endmodule
