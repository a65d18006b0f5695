module srch_corr #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dec_valid,
  input  logic        dec_first,
  input  logic [9:0]  dec_i,
  input  logic [9:0]  dec_q,

  input  logic        ref_we,
  input  logic [5:0]  ref_lane,
  input  logic [2:0]  ref_word,
  input  logic [31:0] ref_data,

  output logic        drain_valid,
  output logic [5:0]  drain_lane,
  output logic [3:0]  drain_bin,
  output logic [17:0] drain_i,
  output logic [17:0] drain_q
);

  // sample index within the pass
  logic [10:0] position;
  logic [10:0] index;

  assign index = dec_first ? '0 : position;

  always_ff @(posedge clk)
    if (dec_valid)
      position <= index + 11'd1;

  // chip of the sample after this one, copied into every lane
  logic [6:0] chip_next;

  assign chip_next = index[6:0] + 7'd1;

  // broadcast register, zero between samples so that the flush step adds nothing
  logic [10:0] sample_i;
  logic [10:0] sample_q;
  logic        bcast_valid;
  logic        bcast_restart;
  logic        bcast_last;
  logic [3:0]  bcast_bin;
  logic [10:0] bcast_sum;
  logic [10:0] bcast_diff;

  assign sample_i = {dec_i[9], dec_i};
  assign sample_q = {dec_q[9], dec_q};

  always_ff @(posedge clk)
    if (!rst_n)
      bcast_valid <= 1'b0;
    else
      bcast_valid <= dec_valid;

  always_ff @(posedge clk) begin
    bcast_restart <= dec_valid && index[6:0] == 7'd0;
    bcast_last <= index[6:0] == 7'd127;
    bcast_bin <= index[10:7];
    bcast_sum <= dec_valid ? sample_i + sample_q : '0;
    bcast_diff <= dec_valid ? sample_i - sample_q : '0;
  end

  // reference write register
  logic [LANES-1:0] ref_select;
  logic [7:0]       ref_word_hot;
  logic [31:0]      ref_data_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      ref_select[l] <= ref_we && ref_lane == 6'(l);
    ref_word_hot <= 8'd1 << ref_word;
    ref_data_q <= ref_data;
  end

  // segment end, a flush step settles the pending low carries before the dump
  logic flush;
  logic segment_end;
  logic drain_busy;

  always_ff @(posedge clk)
    if (!rst_n) begin
      flush <= 1'b0;
      segment_end <= 1'b0;
    end else begin
      flush <= bcast_valid && bcast_last;
      segment_end <= flush;
    end

  always_ff @(posedge clk)
    if (bcast_valid && bcast_last)
      drain_bin <= bcast_bin;

  always_ff @(posedge clk)
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_busy <= 1'b0;
    end else if (segment_end) begin
      drain_valid <= 1'b1;
      drain_busy <= 1'b1;
    end else if (drain_valid) begin
      drain_valid <= 1'b0;
      if (drain_lane == 6'(LANES - 1))
        drain_busy <= 1'b0;
    end else if (drain_busy) begin
      drain_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (segment_end)
      drain_lane <= '0;
    else if (drain_busy && !drain_valid)
      drain_lane <= drain_lane + 6'd1;

  // lane clocks
  logic acc_clk;
  logic dump_clk;
  logic chip_clk;

  srch_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (bcast_valid | flush),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (acc_clk)
  );

  srch_clock_gate u_chip_gate (
    .clk     (clk),
    .en      (dec_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (chip_clk)
  );

  srch_clock_gate u_dump_gate (
    .clk     (clk),
    .en      (segment_end | drain_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (dump_clk)
  );

  // lanes and drain chain
  logic [17:0] dump_i [LANES+1];
  logic [17:0] dump_q [LANES+1];

  assign dump_i[LANES] = '0;
  assign dump_q[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    srch_corr_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .acc_clk      (acc_clk),
      .dump_clk     (dump_clk),
      .chip_clk     (chip_clk),
      .chip_first   (dec_first),
      .chip_next    (chip_next),
      .restart      (bcast_restart),
      .flush        (flush),
      .sample_sum   (bcast_sum),
      .sample_diff  (bcast_diff),
      .ref_write    (ref_select[l]),
      .ref_word_hot (ref_word_hot),
      .ref_data     (ref_data_q),
      .dump_load    (segment_end),
      .dump_next_i  (dump_i[l+1]),
      .dump_next_q  (dump_q[l+1]),
      .dump_i       (dump_i[l]),
      .dump_q       (dump_q[l])
    );
  end

  assign drain_i = dump_i[0];
  assign drain_q = dump_q[0];

  // a new dump must find the previous drain finished
  always @(posedge clk)
    if (rst_n && segment_end)
      assert (!drain_busy);

endmodule
