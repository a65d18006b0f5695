module srch_corr_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        acc_clk,
  input  logic        dump_clk,
  input  logic        chip_clk,
  input  logic        chip_first,
  input  logic [6:0]  chip_next,
  input  logic        restart,
  input  logic        flush,
  input  logic [10:0] sample_sum,
  input  logic [10:0] sample_diff,
  input  logic        ref_write,
  input  logic [7:0]  ref_word_hot,
  input  logic [31:0] ref_data,
  input  logic        dump_load,
  input  logic [17:0] dump_next_i,
  input  logic [17:0] dump_next_q,
  output logic [17:0] dump_i,
  output logic [17:0] dump_q
);

  // standing reference, I chips in the low half
  logic [255:0] reference;

  // the word gates take no reset: the words have none to reach, and a gate
  // held open through a core reset would load ref_data over the reference
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [31:0] chips;

    srch_clock_gate u_ref_gate (
      .clk     (clk),
      .en      (ref_write & ref_word_hot[w]),
      .test_en (scan_en),
      .rst_n   (1'b1),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      chips <= ref_data;

    assign reference[32*w +: 32] = chips;
  end

  // chips of the coming sample, read from the standing reference
  // The lane keeps its own copy of the chip index, loaded a sample ahead, so
  // that the index reaches the 128-to-1 multiplexers from a register inside
  // the lane. The first sample of a pass reads chip 0 whatever the copy holds.
  logic [6:0] chip_index;
  logic       chip_i;
  logic       chip_q;

  always_ff @(posedge chip_clk) begin
    chip_index <= chip_next;
    chip_i <= chip_first ? reference[0] : reference[chip_index];
    chip_q <= chip_first ? reference[128] : reference[128 + chip_index];
  end

  // product with the conjugate chip, the flush step adds zero
  logic        chips_differ;
  logic [10:0] pick_i;
  logic [10:0] pick_q;
  logic        negate_i;
  logic        negate_q;
  logic [11:0] term_i;
  logic [11:0] term_q;

  assign chips_differ = chip_i ^ chip_q;
  assign pick_i = chips_differ ? sample_diff : sample_sum;
  assign pick_q = chips_differ ? sample_sum : sample_diff;
  assign negate_i = chip_i & !flush;
  assign negate_q = !chip_q & !flush;
  assign term_i = {pick_i[10], pick_i} ^ {12{negate_i}};
  assign term_q = {pick_q[10], pick_q} ^ {12{negate_q}};

  // accumulators in two 9-bit halves, the low carry enters the high half one step later
  logic [8:0] low_i;
  logic [8:0] low_q;
  logic [8:0] high_i;
  logic [8:0] high_q;
  logic       carry_i;
  logic       carry_q;

  always_ff @(posedge acc_clk)
    if (restart) begin
      {carry_i, low_i} <= {1'b0, term_i[8:0]} + {9'd0, negate_i};
      {carry_q, low_q} <= {1'b0, term_q[8:0]} + {9'd0, negate_q};
      high_i <= {{6{term_i[11]}}, term_i[11:9]};
      high_q <= {{6{term_q[11]}}, term_q[11:9]};
    end else begin
      {carry_i, low_i} <= {1'b0, low_i} + {1'b0, term_i[8:0]} + {9'd0, negate_i};
      {carry_q, low_q} <= {1'b0, low_q} + {1'b0, term_q[8:0]} + {9'd0, negate_q};
      high_i <= high_i + {{6{term_i[11]}}, term_i[11:9]} + {8'd0, carry_i};
      high_q <= high_q + {{6{term_q[11]}}, term_q[11:9]} + {8'd0, carry_q};
    end

  // dump register, one link of the drain chain
  always_ff @(posedge dump_clk) begin
    dump_i <= dump_load ? {high_i, low_i} : dump_next_i;
    dump_q <= dump_load ? {high_q, low_q} : dump_next_q;
  end

endmodule
