module srch_pcs #(
  parameter int LANES = 32,
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drain_valid,
  input  logic [5:0]  drain_lane,
  input  logic [3:0]  drain_bin,
  input  logic [17:0] drain_i,
  input  logic [17:0] drain_q,

  input  logic [5:0]  hyp_base,
  input  logic [4:0]  shift,
  input  logic        overwrite,
  input  logic        scan,
  input  logic [15:0] threshold,
  input  logic [7:0]  tag,
  input  logic [28:0] stamp,
  output logic        pass_done,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready
);

  // drain item register
  logic        item_valid;
  logic [5:0]  item_lane;
  logic [3:0]  item_bin;
  logic [17:0] item_i;
  logic [17:0] item_q;

  always_ff @(posedge clk)
    if (!rst_n)
      item_valid <= 1'b0;
    else
      item_valid <= drain_valid;

  logic item_clk;

  srch_clock_gate u_item_gate (
    .clk     (clk),
    .en      (drain_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_lane <= drain_lane;
    item_bin <= drain_bin;
    item_i <= drain_i;
    item_q <= drain_q;
  end

  // pass parameters, taken with the first item of a pass
  logic [5:0]  pass_base;
  logic [4:0]  pass_shift;
  logic        pass_overwrite;
  logic        pass_scan;
  logic [7:0]  pass_tag;
  logic [28:0] pass_stamp;

  logic pass_clk;

  srch_clock_gate u_pass_gate (
    .clk     (clk),
    .en      (drain_valid && drain_lane == 6'd0 && drain_bin == 4'd0),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_base <= hyp_base;
    pass_shift <= shift;
    pass_overwrite <= overwrite;
    pass_scan <= scan;
    pass_tag <= tag;
    pass_stamp <= stamp;
  end

  // item pipeline, stage k is valid k cycles after the item register
  logic [6:2] rmw_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      rmw_valid <= '0;
    else
      rmw_valid <= {rmw_valid[5:2], item_valid};

  // item address, two copies because the write comes 4 cycles after the read stage
  logic [5:0] item_hyp;
  logic [7:0] read_address;
  logic [1:0] read_field;
  logic       read_last;
  logic [7:0] write_address;
  logic [1:0] write_field;
  logic       write_last;

  assign item_hyp = pass_base + item_lane;

  logic read_clk;
  logic write_clk;

  srch_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rmw_valid[2]),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (read_clk)
  );

  srch_clock_gate u_write_gate (
    .clk     (clk),
    .en      (rmw_valid[4]),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (write_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= {item_hyp, item_bin[3:2]};
    read_field <= item_bin[1:0];
    read_last <= item_lane == 6'(LANES - 1) && item_bin == 4'd15;
  end

  always_ff @(posedge write_clk) begin
    write_address <= read_address;
    write_field <= read_field;
    write_last <= read_last;
  end

  // squarer operand, I then Q, as one's complement and sign
  logic [17:0] operand_raw;
  logic [16:0] ones;
  logic        sign;

  assign operand_raw = item_valid ? item_i : item_q;

  always_ff @(posedge clk) begin
    ones <= operand_raw[16:0] ^ {17{operand_raw[17]}};
    sign <= operand_raw[17];
  end

  // partial products of (ones + sign)^2, with the I square fed back in the Q cycle
  logic [35:0] rows [20];
  logic [35:0] square_sum;
  logic [35:0] square_carry;

  for (genvar i = 0; i < 16; i++) begin : g_cross
    logic [16:0] upper;

    assign upper = (ones >> (i + 1)) & {17{ones[i]}};
    assign rows[i] = {19'd0, upper} << (2 * i + 2);
  end

  for (genvar i = 0; i < 17; i++) begin : g_diagonal
    assign rows[16][2*i] = ones[i];
    assign rows[16][2*i+1] = 1'b0;
  end

  assign rows[16][35:34] = 2'd0;
  assign rows[17] = {18'd0, {ones, 1'b1} & {18{sign}}};
  assign rows[18] = square_sum & {36{rmw_valid[3]}};
  assign rows[19] = square_carry & {36{rmw_valid[3]}};

  // carry-save tree, 20 rows to 2 in seven levels
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [35:0] level1 [14];
  logic [35:0] level2 [10];
  logic [35:0] level3 [7];
  logic [35:0] level4 [5];
  logic [35:0] level5 [4];
  logic [35:0] level6 [3];
  logic [35:0] level7 [2];

  always_comb begin
    for (int g = 0; g < 6; g++)
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    level1[12] = rows[18];
    level1[13] = rows[19];

    for (int g = 0; g < 4; g++)
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    level2[8] = level1[12];
    level2[9] = level1[13];

    for (int g = 0; g < 3; g++)
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    level3[6] = level2[9];

    for (int g = 0; g < 2; g++)
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    level4[4] = level3[6];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level5[3] = level4[4];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];

    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    square_sum <= level7[0];
    square_carry <= level7[1];
  end

  // energy sum, carry select on 12-bit blocks
  logic [12:0] sum_low;
  logic [12:0] sum_middle [2];
  logic [11:0] sum_high [2];
  logic        carry_middle;
  logic        carry_high;
  logic [35:0] energy_sum;

  assign sum_low = {1'b0, square_sum[11:0]} + {1'b0, square_carry[11:0]};
  assign sum_middle[0] = {1'b0, square_sum[23:12]} + {1'b0, square_carry[23:12]};
  assign sum_middle[1] = {1'b0, square_sum[23:12]} + {1'b0, square_carry[23:12]} + 13'd1;
  assign sum_high[0] = square_sum[35:24] + square_carry[35:24];
  assign sum_high[1] = square_sum[35:24] + square_carry[35:24] + 12'd1;
  assign carry_middle = sum_low[12];
  assign carry_high = carry_middle ? sum_middle[1][12] : sum_middle[0][12];

  always_ff @(posedge clk)
    energy_sum <= {carry_high ? sum_high[1] : sum_high[0], carry_middle ? sum_middle[1][11:0] : sum_middle[0][11:0], sum_low[11:0]};

  // scale and clamp
  logic [35:0] energy_scaled;
  logic [15:0] energy;

  assign energy_scaled = energy_sum >> pass_shift;

  always_ff @(posedge clk)
    energy <= |energy_scaled[35:16] ? 16'hffff : energy_scaled[15:0];

  // bank
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_address;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;
  logic        bank_read_done;
  logic [63:0] word;

  srch_sram_256x64 bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_address),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  always_ff @(posedge clk)
    bank_read_done <= bank_ce && !bank_we;

  logic word_clk;

  srch_clock_gate u_word_gate (
    .clk     (clk),
    .en      (bank_read_done),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= bank_rdata;

  // saturating add into the addressed field, an overwrite adds to zero
  logic [15:0] field_old;
  logic [16:0] field_sum;
  logic [15:0] field_new;
  logic [63:0] word_merged;

  assign field_old = word[16*write_field +: 16] & {16{!pass_overwrite}};
  assign field_sum = {1'b0, field_old} + {1'b0, energy};
  assign field_new = field_sum[16] ? 16'hffff : field_sum[15:0];

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign word_merged[16*k +: 16] = write_field == 2'(k) ? field_new : word[16*k +: 16];
  end

  // peak scan
  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_LOAD,
    SCAN_CHECK,
    SCAN_EMIT
  } scan_state_t;

  scan_state_t scan_state;
  logic        scan_start;
  logic [7:0]  scan_address;
  logic [7:0]  scan_left;
  logic [15:0] scan_threshold;
  logic [3:0]  scan_hits;
  logic [1:0]  scan_pick;
  logic        scan_emit;
  logic        scan_end;

  assign scan_start = rmw_valid[6] && write_last && pass_scan;
  assign scan_emit = scan_state == SCAN_EMIT && scan_hits != 4'd0 && !rec_valid;
  assign scan_end = scan_state == SCAN_EMIT && scan_hits == 4'd0 && scan_left == 8'd0 && !rec_valid;

  always_comb begin
    scan_pick = 2'd3;
    for (int k = 2; k >= 0; k--)
      if (scan_hits[k])
        scan_pick = 2'(k);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      scan_state <= SCAN_IDLE;
    else
      case (scan_state)
        SCAN_IDLE:
          if (scan_start)
            scan_state <= SCAN_READ;
        SCAN_READ:
          scan_state <= SCAN_WAIT;
        SCAN_WAIT:
          scan_state <= SCAN_LOAD;
        SCAN_LOAD:
          scan_state <= SCAN_CHECK;
        SCAN_CHECK:
          scan_state <= SCAN_EMIT;
        SCAN_EMIT:
          if (scan_hits == 4'd0 && scan_left != 8'd0)
            scan_state <= SCAN_READ;
          else if (scan_end)
            scan_state <= SCAN_IDLE;
        default:
          scan_state <= SCAN_IDLE;
      endcase

  logic scan_step;
  logic start_clk;
  logic step_clk;

  assign scan_step = scan_state == SCAN_EMIT && scan_hits == 4'd0 && scan_left != 8'd0;

  srch_clock_gate u_start_gate (
    .clk     (clk),
    .en      (scan_start),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (start_clk)
  );

  srch_clock_gate u_step_gate (
    .clk     (clk),
    .en      (scan_start || scan_step),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (step_clk)
  );

  always_ff @(posedge start_clk)
    scan_threshold <= threshold;

  always_ff @(posedge step_clk)
    if (scan_start) begin
      scan_address <= {pass_base, 2'd0};
      scan_left <= 8'(4 * LANES - 1);
    end else begin
      scan_address <= scan_address + 8'd1;
      scan_left <= scan_left - 8'd1;
    end

  always_ff @(posedge clk)
    if (scan_state == SCAN_CHECK)
      for (int k = 0; k < 4; k++)
        scan_hits[k] <= word[16*k +: 16] > scan_threshold;
    else if (scan_emit)
      scan_hits[scan_pick] <= 1'b0;

  // bank commands
  // an item writes 3 cycles after its read, so items 2 cycles apart alternate reads and writes
  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= rmw_valid[3] || rmw_valid[6] || scan_state == SCAN_READ;
      bank_we <= rmw_valid[6];
    end

  always_ff @(posedge clk) begin
    if (rmw_valid[6])
      bank_address <= write_address;
    else if (rmw_valid[3])
      bank_address <= read_address;
    else
      bank_address <= scan_address;
    bank_wdata <= word_merged;
  end

  // record register, rec_ready only clears it to keep the port path short
  always_ff @(posedge clk)
    if (!rst_n)
      rec_valid <= 1'b0;
    else if (rec_valid)
      rec_valid <= !rec_ready;
    else
      rec_valid <= scan_emit;

  // the pass fields hold until pass_done, which waits for the last record
  logic [15:0] rec_energy;
  logic [3:0]  rec_bin;
  logic [5:0]  rec_hyp;

  logic record_clk;

  srch_clock_gate u_record_gate (
    .clk     (clk),
    .en      (scan_emit),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_energy <= word[16*scan_pick +: 16];
    rec_bin <= {scan_address[1:0], scan_pick};
    rec_hyp <= scan_address[7:2];
  end

  assign rec_data = {pass_stamp, pass_tag, 1'(CHANNEL), rec_hyp, rec_bin, rec_energy};

  // pass done
  always_ff @(posedge clk)
    if (!rst_n)
      pass_done <= 1'b0;
    else
      pass_done <= (rmw_valid[6] && write_last && !pass_scan) || scan_end;

  // ordering checks
  always @(posedge clk)
    if (rst_n) begin
      assert (!(rmw_valid[3] && rmw_valid[6]));
      assert (!(drain_valid && item_valid));
      assert (!(drain_valid && scan_state != SCAN_IDLE));
      assert (!(drain_valid && drain_lane == 6'd0 && (item_valid || rmw_valid != '0)));
    end

endmodule
