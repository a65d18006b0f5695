module srch_replay #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slot_phase,
  input  logic         pass_start,
  input  logic [13:0]  win_start,
  input  logic [31:0]  nco_freq,
  output logic         rd_req,
  output logic [10:0]  rd_addr,
  input  logic [127:0] rd_data,
  input  logic         rd_valid,
  output logic         lat_grant,
  output logic         lat_window,
  output logic         dec_valid,
  output logic         dec_first,
  output logic [9:0]   dec_i,
  output logic [9:0]   dec_q
);

  localparam logic [1:0] GRANT_PHASE = CHANNEL == 0 ? 2'd0 : 2'd2;

  function automatic logic signed [7:0] cosine(input logic [5:0] index);
    case (index)
      6'd0:  cosine = 8'sd127;
      6'd1:  cosine = 8'sd126;
      6'd2:  cosine = 8'sd125;
      6'd3:  cosine = 8'sd122;
      6'd4:  cosine = 8'sd117;
      6'd5:  cosine = 8'sd112;
      6'd6:  cosine = 8'sd106;
      6'd7:  cosine = 8'sd98;
      6'd8:  cosine = 8'sd90;
      6'd9:  cosine = 8'sd81;
      6'd10: cosine = 8'sd71;
      6'd11: cosine = 8'sd60;
      6'd12: cosine = 8'sd49;
      6'd13: cosine = 8'sd37;
      6'd14: cosine = 8'sd25;
      6'd15: cosine = 8'sd12;
      6'd16: cosine = 8'sd0;
      6'd17: cosine = -8'sd12;
      6'd18: cosine = -8'sd25;
      6'd19: cosine = -8'sd37;
      6'd20: cosine = -8'sd49;
      6'd21: cosine = -8'sd60;
      6'd22: cosine = -8'sd71;
      6'd23: cosine = -8'sd81;
      6'd24: cosine = -8'sd90;
      6'd25: cosine = -8'sd98;
      6'd26: cosine = -8'sd106;
      6'd27: cosine = -8'sd112;
      6'd28: cosine = -8'sd117;
      6'd29: cosine = -8'sd122;
      6'd30: cosine = -8'sd125;
      6'd31: cosine = -8'sd126;
      6'd32: cosine = -8'sd127;
      6'd33: cosine = -8'sd126;
      6'd34: cosine = -8'sd125;
      6'd35: cosine = -8'sd122;
      6'd36: cosine = -8'sd117;
      6'd37: cosine = -8'sd112;
      6'd38: cosine = -8'sd106;
      6'd39: cosine = -8'sd98;
      6'd40: cosine = -8'sd90;
      6'd41: cosine = -8'sd81;
      6'd42: cosine = -8'sd71;
      6'd43: cosine = -8'sd60;
      6'd44: cosine = -8'sd49;
      6'd45: cosine = -8'sd37;
      6'd46: cosine = -8'sd25;
      6'd47: cosine = -8'sd12;
      6'd48: cosine = 8'sd0;
      6'd49: cosine = 8'sd12;
      6'd50: cosine = 8'sd25;
      6'd51: cosine = 8'sd37;
      6'd52: cosine = 8'sd49;
      6'd53: cosine = 8'sd60;
      6'd54: cosine = 8'sd71;
      6'd55: cosine = 8'sd81;
      6'd56: cosine = 8'sd90;
      6'd57: cosine = 8'sd98;
      6'd58: cosine = 8'sd106;
      6'd59: cosine = 8'sd112;
      6'd60: cosine = 8'sd117;
      6'd61: cosine = 8'sd122;
      6'd62: cosine = 8'sd125;
      6'd63: cosine = 8'sd126;
      default: cosine = 8'sd0;
    endcase
  endfunction

  // samples[15:0] is the sample before the word, so odd offsets start one sample early
  function automatic logic [31:0] pick_window(input logic odd, input logic [1:0] slot, input logic [143:0] samples);
    pick_window = samples[{1'b0, slot, !odd, 4'd0} +: 32];
  endfunction

  // word requests
  logic [2:0]  pass_offset;
  logic [31:0] pass_freq;
  logic [10:0] word_count;
  logic        grant;

  assign grant = rd_req && slot_phase == GRANT_PHASE;
  assign lat_grant = grant && word_count == {10'd0, pass_offset == 3'd7};

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_req <= 1'b0;
    else if (pass_start)
      rd_req <= 1'b1;
    else if (grant && word_count == 11'd2047)
      rd_req <= 1'b0;
  end

  logic pass_clk;
  logic count_clk;

  srch_clock_gate u_pass_gate (
    .clk     (clk),
    .en      (pass_start),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (pass_clk)
  );

  srch_clock_gate u_count_gate (
    .clk     (clk),
    .en      (pass_start || grant),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (count_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_offset <= win_start[2:0];
    pass_freq <= nco_freq;
  end

  always_ff @(posedge count_clk) begin
    if (pass_start) begin
      rd_addr <= win_start[13:3];
      word_count <= 11'd0;
    end else begin
      rd_addr <= rd_addr + 11'd1;
      word_count <= word_count + 11'd1;
    end
  end

  // word tags, moved to the word's own slots when its data arrives
  logic [1:0] slot;
  logic       grant_valid;
  logic       grant_first;
  logic       grant_last;
  logic       word_valid;
  logic       word_first;
  logic       word_last;

  assign slot = slot_phase - GRANT_PHASE;

  // the slot phase stands still in reset, so the valid tags need their own reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (slot == 2'd0)
        grant_valid <= rd_req;
      if (slot == 2'd3)
        word_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 2'd0) begin
      grant_first <= word_count == 11'd0;
      grant_last <= word_count == 11'd2047;
    end
  end

  // one gate for every register taken in the last slot of a word
  logic slot3_clk;

  srch_clock_gate u_slot3_gate (
    .clk     (clk),
    .en      (slot == 2'd3),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (slot3_clk)
  );

  always_ff @(posedge slot3_clk) begin
    word_first <= grant_first;
    word_last <= grant_last;
  end

  // aligner stage 1
  logic [2:0]   offset;
  logic [2:0]   skip;
  logic [2:0]   packed_slot;
  logic [1:0]   pick;
  logic         packing;
  logic         straddle;
  logic         opening;
  logic         closing;
  logic [15:0]  last_sample;
  logic [111:0] kept;
  logic [31:0]  stage_window;
  logic         stage_first;
  logic         stage_last;
  logic         stage_packed;

  assign skip = {1'b0, offset[2:1]} + {2'd0, offset[0]};
  assign opening = word_valid && word_first && slot == 2'd0;
  assign closing = word_valid && word_last && slot == 2'd3;

  // the first word's windows are packed from slot 0 on, so window 0 is registered 5 edges after its grant
  assign packed_slot = {1'b0, slot} + skip;
  assign pick = word_first ? packed_slot[1:0] : slot;
  assign packing = word_valid && word_first && !packed_slot[2];

  always_ff @(posedge slot3_clk) begin
    if (grant_valid && grant_first)
      offset <= pass_offset;
  end

  // offset 7: window 0 straddles into the second word
  always_ff @(posedge clk) begin
    if (word_valid && slot == 2'd0)
      straddle <= opening && skip[2];
  end

  always_ff @(posedge clk) begin
    stage_first <= word_valid && slot == 2'd0 && (word_first ? !skip[2] : straddle);
    stage_last <= closing;
    stage_packed <= packing;
  end

  // held between passes, so the delay line and mixer stand still
  always_ff @(posedge clk) begin
    if (word_valid)
      stage_window <= pick_window(offset[0], pick, {rd_data, last_sample});
  end

  always_ff @(posedge slot3_clk) begin
    last_sample <= rd_data[127:112];
  end

  logic kept_clk;

  srch_clock_gate u_kept_gate (
    .clk     (clk),
    .en      (opening),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= rd_data[111:0];
  end

  assign lat_window = stage_first;

  // tail registers, loaded with the last word before the next pass overwrites kept
  logic [111:0] tail_kept;
  logic [15:0]  tail_last;
  logic [2:0]   tail_offset;
  logic [2:0]   tail_skip;

  logic tail_clk;

  srch_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (closing),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_kept <= kept;
    tail_last <= rd_data[127:112];
    tail_offset <= offset;
  end

  assign tail_skip = {1'b0, tail_offset[2:1]} + {2'd0, tail_offset[0]};

  // aligned-window register (entry 0) and delay line
  logic [31:0] window_line [5];
  logic [4:0]  last_line;
  logic [4:0]  packed_line;

  always_ff @(posedge clk) begin
    window_line[0] <= stage_window;
    last_line[0] <= stage_last;
    packed_line[0] <= stage_packed;
    for (int i = 1; i < 5; i++) begin
      window_line[i] <= window_line[i - 1];
      last_line[i] <= last_line[i - 1];
      packed_line[i] <= packed_line[i - 1];
    end
  end

  // mixer input: the delay line tapped at 4 for the packed windows of the first word and at
  // 4 - D after them, then the D tail windows, so that every pass reaches the mixer 9 cycles
  // after its first grant and back-to-back passes never overlap
  logic [2:0]  tap;
  logic [2:0]  start_line;
  logic        streaming;
  logic        regular;
  logic        ending;
  logic        tail_active;
  logic [1:0]  tail_index;
  logic        mixer_valid;
  logic [31:0] mixer_window;

  assign regular = streaming || start_line[2];
  assign ending = regular && last_line[tap];
  assign mixer_valid = regular || tail_active;
  assign mixer_window = tail_active ? pick_window(tail_offset[0], tail_index, {16'd0, tail_kept, tail_last}) : window_line[tap];

  // window 0 reaches the mixer 3 cycles after the last slot of the first word
  always_ff @(posedge clk) begin
    start_line[0] <= word_valid && word_first && slot == 2'd3;
    start_line[1] <= start_line[0];
    start_line[2] <= start_line[1];
  end

  // hold the tap while a pass streams, because skip takes the next pass's value before its last regular window
  always_ff @(posedge clk) begin
    if (packed_line[3])
      tap <= 3'd4;
    else if (!regular || ending || packed_line[4])
      tap <= 3'd4 - skip;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      tail_active <= 1'b0;
    end else begin
      streaming <= regular && !last_line[tap];
      if (ending)
        tail_active <= tail_skip != 3'd0;
      else if (tail_active && {1'b0, tail_index} == tail_skip - 3'd1)
        tail_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ending)
      tail_index <= 2'd0;
    else if (tail_active)
      tail_index <= tail_index + 2'd1;
  end

  // phase accumulators, even and odd sample, high half one cycle behind the low half
  logic [30:0] phase_step;
  logic [15:0] phase_low [2];
  logic [15:0] phase_high [2];
  logic [1:0]  phase_carry;

  // a zero step between passes stops the accumulators and the mixer
  logic step_clk;

  srch_clock_gate u_step_gate (
    .clk     (clk),
    .en      (start_line[0] || (!mixer_valid && start_line[2:1] == 2'd0)),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    phase_step <= start_line[0] ? pass_freq[30:0] : 31'd0;
  end

  always_ff @(posedge clk) begin
    if (start_line[0]) begin
      phase_low[0] <= 16'd0;
      phase_low[1] <= pass_freq[15:0];
      phase_carry <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++)
        {phase_carry[s], phase_low[s]} <= {1'b0, phase_low[s]} + {1'b0, phase_step[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (start_line[1]) begin
      phase_high[0] <= 16'd0;
      phase_high[1] <= pass_freq[31:16];
    end else begin
      for (int s = 0; s < 2; s++)
        phase_high[s] <= phase_high[s] + phase_step[30:15] + {15'd0, phase_carry[s]};
    end
  end

  // mixer stage 1: window and table
  logic [31:0]       mix_window;
  logic signed [7:0] mix_cos [2];
  logic signed [7:0] mix_sin [2];
  logic              mix_valid;
  logic              mix_first;

  always_ff @(posedge clk) begin
    mix_window <= mixer_window;
    mix_valid <= mixer_valid;
    mix_first <= start_line[2];
    for (int s = 0; s < 2; s++) begin
      mix_cos[s] <= cosine(phase_high[s][15:10]);
      mix_sin[s] <= cosine(phase_high[s][15:10] - 6'd16);
    end
  end

  // mixer stage 2: products with the low and high nibble of the table value, to halve the multiplier depth
  logic signed [7:0]  sample_i [2];
  logic signed [7:0]  sample_q [2];
  logic signed [4:0]  cos_low [2];
  logic signed [4:0]  sin_low [2];
  logic signed [3:0]  cos_high [2];
  logic signed [3:0]  sin_high [2];
  logic signed [12:0] low_ic [2];
  logic signed [12:0] low_qs [2];
  logic signed [12:0] low_qc [2];
  logic signed [12:0] low_is [2];
  logic signed [11:0] high_ic [2];
  logic signed [11:0] high_qs [2];
  logic signed [11:0] high_qc [2];
  logic signed [11:0] high_is [2];
  logic               product_valid;
  logic               product_first;

  assign sample_i[0] = mix_window[7:0];
  assign sample_q[0] = mix_window[15:8];
  assign sample_i[1] = mix_window[23:16];
  assign sample_q[1] = mix_window[31:24];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      cos_low[s] = {1'b0, mix_cos[s][3:0]};
      sin_low[s] = {1'b0, mix_sin[s][3:0]};
      cos_high[s] = mix_cos[s][7:4];
      sin_high[s] = mix_sin[s][7:4];
    end
  end

  always_ff @(posedge clk) begin
    product_valid <= mix_valid;
    product_first <= mix_first;
    for (int s = 0; s < 2; s++) begin
      low_ic[s] <= sample_i[s] * cos_low[s];
      low_qs[s] <= sample_q[s] * sin_low[s];
      low_qc[s] <= sample_q[s] * cos_low[s];
      low_is[s] <= sample_i[s] * sin_low[s];
      high_ic[s] <= sample_i[s] * cos_high[s];
      high_qs[s] <= sample_q[s] * sin_high[s];
      high_qc[s] <= sample_q[s] * cos_high[s];
      high_is[s] <= sample_i[s] * sin_high[s];
    end
  end

  // mixer stage 3: sums, |u| <= 180 fits 9 bits
  logic signed [15:0] sum_i [2];
  logic signed [15:0] sum_q [2];
  logic signed [8:0]  mixed_i [2];
  logic signed [8:0]  mixed_q [2];
  logic               mixed_valid;
  logic               mixed_first;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sum_i[s] = (16'(high_ic[s]) <<< 4) + 16'(low_ic[s]) + (16'(high_qs[s]) <<< 4) + 16'(low_qs[s]);
      sum_q[s] = (16'(high_qc[s]) <<< 4) + 16'(low_qc[s]) - (16'(high_is[s]) <<< 4) - 16'(low_is[s]);
    end
  end

  always_ff @(posedge clk) begin
    mixed_valid <= product_valid;
    mixed_first <= product_first;
    for (int s = 0; s < 2; s++) begin
      mixed_i[s] <= sum_i[s][15:7];
      mixed_q[s] <= sum_q[s][15:7];
    end
  end

  // decimate by 8
  logic [1:0]         group_position;
  logic [1:0]         position;
  logic               opening_group;
  logic signed [11:0] accumulate_i;
  logic signed [11:0] accumulate_q;
  logic signed [11:0] total_i;
  logic signed [11:0] total_q;

  assign position = mixed_first ? 2'd0 : group_position;
  assign total_i = (position == 2'd0 ? 12'sd0 : accumulate_i) + 12'(mixed_i[0]) + 12'(mixed_i[1]);
  assign total_q = (position == 2'd0 ? 12'sd0 : accumulate_q) + 12'(mixed_q[0]) + 12'(mixed_q[1]);

  always_ff @(posedge clk) begin
    if (mixed_valid) begin
      group_position <= position + 2'd1;
      accumulate_i <= total_i;
      accumulate_q <= total_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mixed_first)
      opening_group <= 1'b1;
    else if (mixed_valid && position == 2'd3)
      opening_group <= 1'b0;
  end

  always_ff @(posedge clk) begin
    dec_valid <= mixed_valid && position == 2'd3;
    dec_first <= mixed_valid && position == 2'd3 && opening_group;
  end

  logic dec_clk;

  srch_clock_gate u_dec_gate (
    .clk     (clk),
    .en      (mixed_valid && position == 2'd3),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_i <= {total_i[11], total_i[11:3]};
    dec_q <= {total_q[11], total_q[11:3]};
  end

  // checks: one window per cycle into the mixer, 5-cycle replay latency
  logic        stage_valid;
  logic [4:0]  lat_history;
  logic [4:0]  valid_line;
  logic [4:0]  first_line;
  logic [13:0] window_count;
  logic [13:0] window_now;
  logic [5:0]  grant_history;
  logic        stage_word_start;
  logic        aligned_word_start;

  assign window_now = start_line[2] ? 14'd0 : window_count;

  always_ff @(posedge clk) begin
    stage_valid <= word_valid && (!word_first || packing);
    valid_line[0] <= stage_valid;
    first_line[0] <= stage_first;
    for (int i = 1; i < 5; i++) begin
      valid_line[i] <= valid_line[i - 1];
      first_line[i] <= first_line[i - 1];
    end
    grant_history <= {grant_history[4:0], grant};
    lat_history <= {lat_history[3:0], lat_grant};
    stage_word_start <= word_valid && slot == 2'd0;
    aligned_word_start <= stage_word_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_count <= 14'd0;
    else if (mixer_valid)
      window_count <= window_now + 14'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      start_in_phase_3: assert (!pass_start || (slot_phase == 2'd3 && !rd_req));
      word_on_time: assert (rd_valid == (word_valid && slot == 2'd0));
      replay_latency: assert (aligned_word_start == grant_history[5]);
      window_latency: assert (lat_window == lat_history[4]);
      one_source: assert (!(regular && tail_active));
      tap_holds_window: assert (!regular || valid_line[tap]);
      tap_holds_first: assert (!start_line[2] || first_line[tap]);
      no_gap: assert (window_now == 14'd0 || window_now == 14'd8192 || mixer_valid);
      no_extra: assert (!mixer_valid || start_line[2] || (window_count != 14'd0 && window_count != 14'd8192));
      tail_on_time: assert (!ending || window_now == 14'd8191 - {11'd0, tail_skip});
    end
  end

endmodule
