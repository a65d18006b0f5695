module srch_cap_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  dfe_i,
  input  logic [11:0]  dfe_q,
  input  logic         dfe_valid,
  output logic [127:0] word_data,
  output logic         word_gap,
  output logic         word_valid,
  input  logic         fifo_full
);

  // input registers
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic               in_valid;

  always_ff @(posedge clk) begin
    in_i <= dfe_i;
    in_q <= dfe_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dfe_valid;
    end
  end

  // sample spacing and gap tracking
  // Sample 15 of a word is the last input that its eighth output needs, so
  // a sample dropped after it marks the following word.
  logic [1:0] holdoff;
  logic [3:0] sample_count;
  logic       accept;
  logic       drop;
  logic       odd_accept;
  logic       word_accept;
  logic       gap_seen;
  logic       gap_word;
  logic       fifo_lost;

  assign accept = in_valid && holdoff == 2'd0;
  assign drop = in_valid && holdoff != 2'd0;
  assign odd_accept = accept && sample_count[0];
  assign word_accept = accept && sample_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
      sample_count <= 4'd0;
      gap_seen <= 1'b0;
      gap_word <= 1'b0;
    end else begin
      if (accept) begin
        holdoff <= 2'd3;
        sample_count <= sample_count + 1'b1;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 1'b1;
      end

      if (word_accept) begin
        gap_seen <= 1'b0;
        gap_word <= gap_seen;
      end else if (drop) begin
        gap_seen <= 1'b1;
      end
    end
  end

  // delay line
  // Zeros are shifted in during reset, and the gate is open then, so ten
  // reset cycles clear the line without a reset on every stage.
  logic               line_clk;
  logic signed [11:0] line_i [10];
  logic signed [11:0] line_q [10];

  srch_clock_gate u_line_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i[0] <= rst_n ? in_i : 12'sd0;
    line_q[0] <= rst_n ? in_q : 12'sd0;
    for (int k = 1; k < 10; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  // symmetric pairs, taken with the odd sample
  logic               pair_clk;
  logic signed [12:0] outer_i;
  logic signed [12:0] inner_i;
  logic signed [12:0] near_i;
  logic signed [11:0] centre_i;
  logic signed [12:0] outer_q;
  logic signed [12:0] inner_q;
  logic signed [12:0] near_q;
  logic signed [11:0] centre_q;
  logic               pair_last;

  srch_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (odd_accept),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    outer_i <= 13'(in_i) + 13'(line_i[9]);
    inner_i <= 13'(line_i[1]) + 13'(line_i[7]);
    near_i <= 13'(line_i[3]) + 13'(line_i[5]);
    centre_i <= line_i[4];
    outer_q <= 13'(in_q) + 13'(line_q[9]);
    inner_q <= 13'(line_q[1]) + 13'(line_q[7]);
    near_q <= 13'(line_q[3]) + 13'(line_q[5]);
    centre_q <= line_q[4];
    pair_last <= word_accept;
  end

  // term sequencer
  logic       term_run;
  logic [2:0] term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_run <= 1'b0;
      term <= 3'd0;
    end else if (odd_accept) begin
      term_run <= 1'b1;
      term <= 3'd0;
    end else if (term_run) begin
      term_run <= term != 3'd7;
      term <= term + 1'b1;
    end
  end

  // operand select
  // The centre tap enters doubled against a coefficient of 128 so that every
  // coefficient fits a 9-bit multiplier input.
  logic signed [12:0] operand;
  logic [1:0]         operand_tap;
  logic               operand_valid;
  logic               operand_rail;
  logic               operand_last;

  always_ff @(posedge clk) begin
    case (term)
      3'd0:    operand <= outer_i;
      3'd1:    operand <= inner_i;
      3'd2:    operand <= near_i;
      3'd3:    operand <= {centre_i, 1'b0};
      3'd4:    operand <= outer_q;
      3'd5:    operand <= inner_q;
      3'd6:    operand <= near_q;
      default: operand <= {centre_q, 1'b0};
    endcase
    operand_tap <= term[1:0];
    operand_rail <= term[2];
    operand_last <= pair_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= term_run;
    end
  end

  // multiply
  logic signed [8:0]  coefficient;
  logic signed [21:0] product;
  logic [1:0]         product_tap;
  logic               product_valid;
  logic               product_rail;
  logic               product_last;

  always_comb begin
    case (operand_tap)
      2'd0:    coefficient = 9'sd3;
      2'd1:    coefficient = -9'sd25;
      2'd2:    coefficient = 9'sd150;
      default: coefficient = 9'sd128;
    endcase
  end

  always_ff @(posedge clk) begin
    product <= operand * coefficient;
    product_tap <= operand_tap;
    product_rail <= operand_rail;
    product_last <= operand_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // accumulate with the rounding offset
  logic signed [21:0] sum;
  logic               sum_done;
  logic               sum_rail;
  logic               sum_last;
  logic signed [21:0] sum_base;

  assign sum_base = product_tap == 2'd0 ? 22'sd4096 : sum;

  always_ff @(posedge clk) begin
    sum <= sum_base + product;
    sum_rail <= product_rail;
    sum_last <= product_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_tap == 2'd3;
    end
  end

  // requantize
  logic [7:0] result;
  logic [7:0] result_i;

  assign result = sum[21] != sum[20] ? {sum[21], {7{~sum[21]}}} : sum[20:13];

  always_ff @(posedge clk) begin
    if (sum_done && !sum_rail) begin
      result_i <= result;
    end
  end

  // word packing
  logic word_clk;
  logic word_shift;

  assign word_shift = sum_done && sum_rail;

  srch_clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_shift),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {result, result_i, word_data[127:16]};
  end

  // push and overrun
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      fifo_lost <= 1'b0;
    end else begin
      word_valid <= word_shift && sum_last;
      if (word_valid) begin
        fifo_lost <= fifo_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_shift && sum_last) begin
      word_gap <= gap_word | fifo_lost;
    end
  end

  // a new pair set never lands before the last term of the previous one
  always @(posedge clk) begin
    if (rst_n && odd_accept) begin
      assert (!term_run || term == 3'd7);
    end
  end

endmodule
