module srch_snap_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cap_rst_n,
  input  logic         scan_en,
  output logic [1:0]   slot_phase,
  input  logic [128:0] fifo_data,
  input  logic         fifo_valid,
  output logic         fifo_pop,
  input  logic         cap_start,
  output logic         capturing,
  output logic         snap_valid,
  output logic         cap_done,
  output logic         cap_lost,
  output logic         cap_reset_abort,
  input  logic         dbg_req,
  input  logic [12:0]  dbg_index,
  output logic         dbg_ack,
  output logic [31:0]  dbg_data,
  input  logic [1:0]   rd_req,
  input  logic [10:0]  rd_addr [2],
  output logic [127:0] rd_data [2],
  output logic [1:0]   rd_valid
);

  // slot schedule
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_phase <= 2'd0;
    else
      slot_phase <= slot_phase + 2'd1;
  end

  // capture
  logic [10:0] capture_word;
  logic        capture_write;

  assign fifo_pop = fifo_valid && slot_phase == 2'd1;
  assign capture_write = fifo_pop && capturing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      snap_valid <= 1'b0;
      cap_done <= 1'b0;
      cap_lost <= 1'b0;
      cap_reset_abort <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      cap_lost <= 1'b0;
      cap_reset_abort <= 1'b0;
      if (cap_start) begin
        capturing <= 1'b1;
        snap_valid <= 1'b0;
      end else if (capturing && !cap_rst_n) begin
        capturing <= 1'b0;
        cap_reset_abort <= 1'b1;
      // a gap on word 0 lies before the capture, as after a core reset
      end else if (capture_write && fifo_data[128] && capture_word != 11'd0) begin
        capturing <= 1'b0;
        cap_lost <= 1'b1;
      end else if (capture_write && capture_word == 11'd2047) begin
        capturing <= 1'b0;
        snap_valid <= 1'b1;
        cap_done <= 1'b1;
      end
    end
  end

  logic word_clk;

  srch_clock_gate u_word_gate (
    .clk     (clk),
    .en      (cap_start || capture_write),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    capture_word <= cap_start ? 11'd0 : capture_word + 11'd1;
  end

  // request of the current slot
  logic        request_valid;
  logic [10:0] request_word;
  logic        debug_read;

  // the ack cycle is a phase-3 cycle in which dbg_req is still high
  assign debug_read = dbg_req && !dbg_ack;

  always_comb begin
    case (slot_phase)
      2'd0: begin
        request_valid = rd_req[0];
        request_word = rd_addr[0];
      end
      2'd1: begin
        request_valid = capture_write;
        request_word = capture_word;
      end
      2'd2: begin
        request_valid = rd_req[1];
        request_word = rd_addr[1];
      end
      default: begin
        request_valid = debug_read;
        request_word = dbg_index[12:2];
      end
    endcase
  end

  // read owner and arm, pipelined with the access
  logic [2:0] owner [3];
  logic [2:0] arm_of_read;

  always_ff @(posedge clk) begin
    owner[0][0] <= rd_req[0] && slot_phase == 2'd0;
    owner[0][1] <= rd_req[1] && slot_phase == 2'd2;
    owner[0][2] <= debug_read && slot_phase == 2'd3;
    owner[1] <= owner[0];
    owner[2] <= owner[1];
    arm_of_read[0] <= request_word[2];
    arm_of_read[1] <= arm_of_read[0];
    arm_of_read[2] <= arm_of_read[1];
  end

  // banks with their own address and enable registers
  logic [1:0][127:0] write_data;
  logic [127:0]      bank_rdata [8];
  logic [7:0]        bank_read;

  for (genvar b = 0; b < 8; b++) begin : bank
    logic       select;
    logic       ce;
    logic       we;
    logic [7:0] row;

    assign select = request_valid && request_word[2:0] == b;

    always_ff @(posedge clk) begin
      ce <= select;
    end

    always_ff @(posedge clk) begin
      if (select) begin
        we <= slot_phase == 2'd1;
        row <= request_word[10:3];
      end
    end

    always_ff @(posedge clk) begin
      bank_read[b] <= ce && !we;
    end

    srch_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (row),
      .wdata   (write_data[b / 4]),
      .rdata   (bank_rdata[b])
    );
  end

  // arm registers, one write-data and one read register per arm
  // both arrays are packed, because yosys turns an unpacked array written on two gated clocks into a memory
  logic [1:0][127:0] arm_data;

  for (genvar a = 0; a < 2; a++) begin : arm
    logic [127:0] bank_select;
    logic         write_clk;
    logic         read_clk;

    srch_clock_gate u_write_gate (
      .clk     (clk),
      .en      (capture_write && capture_word[2] == a),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data[a] <= fifo_data[127:0];
    end

    always_comb begin
      bank_select = '0;
      for (int i = 0; i < 4; i++) begin
        if (bank_read[4 * a + i])
          bank_select = bank_select | bank_rdata[4 * a + i];
      end
    end

    srch_clock_gate u_read_gate (
      .clk     (clk),
      .en      (bank_read[4 * a +: 4] != 4'd0),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      arm_data[a] <= bank_select;
    end
  end

  // channel input registers and debug read
  logic [127:0] read_word;

  assign read_word = arm_of_read[2] ? arm_data[1] : arm_data[0];

  for (genvar c = 0; c < 2; c++) begin : channel
    logic data_clk;

    srch_clock_gate u_data_gate (
      .clk     (clk),
      .en      (owner[2][c]),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      rd_data[c] <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    rd_valid <= owner[2][1:0];
    dbg_ack <= owner[2][2];
  end

  logic debug_clk;

  srch_clock_gate u_debug_gate (
    .clk     (clk),
    .en      (owner[2][2]),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (debug_clk)
  );

  always_ff @(posedge debug_clk) begin
    case (dbg_index[1:0])
      2'd0: dbg_data <= read_word[31:0];
      2'd1: dbg_data <= read_word[63:32];
      2'd2: dbg_data <= read_word[95:64];
      default: dbg_data <= read_word[127:96];
    endcase
  end

  // every read reaches exactly one bank
  logic [7:0] bank_enable;

  for (genvar b = 0; b < 8; b++) begin : enable_map
    assign bank_enable[b] = bank[b].ce;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_bank: assert ((bank_enable & (bank_enable - 8'd1)) == 8'd0);
      read_reaches_bank: assert ((owner[1] != 3'd0) == (bank_read != 8'd0));
    end
  end

endmodule
