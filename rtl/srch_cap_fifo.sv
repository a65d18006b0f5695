module srch_cap_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_ptr_rst_n,
  input  logic         scan_en,
  input  logic [128:0] wr_data,
  input  logic         wr_valid,
  output logic         wr_full,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic [128:0] rd_data,
  output logic         rd_valid,
  input  logic         rd_pop
);

  // packed, because yosys turns an unpacked array written on eight gated clocks into a memory
  logic [7:0][128:0] entry;
  logic [3:0]        wr_gray;
  logic [3:0]        rd_gray;

  // write pointer
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_wr;
  logic       push;

  // The pointers reset with the core side only. A cap reset alone stops the
  // writes and leaves both pointers running, so the core side never sees the
  // write pointer jump; it drains and discards the words that the FIFO holds.
  // A core reset clears the read side at once and the write side once
  // core_rst_n has passed into the cap clock; the read side stays in reset
  // longer than that (integration notes, Resets).
  srch_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_ptr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  // held full through either reset on the write side, so the front drops and
  // marks words
  assign wr_full = !wr_rst_n || wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]};
  assign push = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_ptr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // one gate per entry
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    srch_clock_gate u_entry_gate (
      .clk     (wr_clk),
      .en      (push && wr_bin[2:0] == 3'(e)),
      .test_en (scan_en),
      .rst_n   (wr_ptr_rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= wr_data;
    end
  end

  // read pointer
  // An entry is muxed out only after the synchronized write pointer shows it
  // written, so its flops are static while the core domain reads them.
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_rd;

  srch_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign rd_valid = rd_rst_n && rd_gray != wr_gray_rd;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = entry[rd_bin[2:0]];

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_pop) begin
      assert (rd_valid);
    end
  end

endmodule
