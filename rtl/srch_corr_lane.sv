module srch_corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_clk,
  input  logic        dump_clk,
  input  logic        advance,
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

  // reference ring, chip of the current sample in bit 0 of each rail
  logic [255:0] ring;
  logic [255:0] rotated;

  assign rotated = {ring[128], ring[255:129], ring[0], ring[127:1]};

  // one gate per 32-chip word, so a write needs no hold path in the ring
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [31:0] chips;

    srch_clock_gate u_ref_gate (
      .clk     (clk),
      .en      (advance | (ref_write & ref_word_hot[w])),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      chips <= ref_write ? ref_data : rotated[32*w +: 32];

    assign ring[32*w +: 32] = chips;
  end

  // product with the conjugate chip, the flush step adds zero
  logic        chip_i;
  logic        chip_q;
  logic        chips_differ;
  logic [10:0] pick_i;
  logic [10:0] pick_q;
  logic        negate_i;
  logic        negate_q;
  logic [11:0] term_i;
  logic [11:0] term_q;

  assign chip_i = ring[0];
  assign chip_q = ring[128];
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
