`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CORE_PERIOD = 1.0;
  localparam real CAP_PERIOD  = 2.0345;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_NS    = 100.0;

  logic        core_clk = 1'b0;
  logic        cap_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  bit          clocks_on = 1'b1;

  barite_srch u_dut (
    .core_clk       (core_clk),
    .cap_clk        (cap_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (rst_n),
    .cap_rst_n      (rst_n),
    .cfg_rst_n      (rst_n),
    .dfe_i          (12'd0),
    .dfe_q          (12'd0),
    .dfe_valid      (1'b0),
    .res_data       (),
    .res_valid      (),
    .res_ready      (1'b1),
    .axi_awaddr     (12'd0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_bresp      (),
    .axi_bvalid     (),
    .axi_bready     (1'b1),
    .axi_araddr     (12'd0),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rvalid     (),
    .axi_rready     (1'b1),
    .irq            (),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_burst_len (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // functional clocks, stopped low on request
  initial forever begin
    #(CORE_PERIOD / 2);
    core_clk = clocks_on ? ~core_clk : 1'b0;
  end

  initial forever begin
    #(CAP_PERIOD / 2);
    cap_clk = clocks_on ? ~cap_clk : 1'b0;
  end

  always @(posedge core_clk)
    cfg_clk = ~cfg_clk;

  always @(negedge clocks_on)
    cfg_clk = 1'b0;

  // shift
  int          longest;
  int          margin;
  int          cycles;
  int unsigned seed;
  logic [31:0] stream [CHAINS];
  logic [15:0] sent [];
  logic [15:0] seen [];

  // murmur3 finalizer
  function automatic logic [31:0] scramble(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85ebca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2ae35;
    return value ^ (value >> 16);
  endfunction

  // xorshift32
  function automatic logic [31:0] advance(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;

    // Below 32 bits a flop stuck at one value is too likely to go unseen,
    // and a margin below zero would leave bits of the longest chain unchecked.
    if (margin < 32) begin
      $display("scan shift: margin %0d refused, 32 cycles at least", margin);
      $finish;
    end

    // One stream a chain, started from the seed and the chain's index. An
    // xorshift state of zero stays zero, so a zero start is moved to one.
    for (int k = 0; k < CHAINS; k++) begin
      stream[k] = scramble(scramble(seed) ^ (32'(k + 1) * 32'h9e3779b9));
      if (stream[k] == '0)
        stream[k] = 32'h1;
    end

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (chain_length(k) > longest)
        longest = chain_length(k);
    cycles = longest + margin;
    sent = new[cycles];
    seen = new[cycles];
    $display("scan shift: seed %0d, %0d chains at once, %0d cycles", seed, CHAINS, cycles);

    // test protocol: resets released in func, then test_mode and scan_en
    // with scan_clk low and the functional clocks running
    #(RESET_NS);
    rst_n = 1'b1;
    #(RESET_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(50.0);
    if ($test$plusargs("stop_clocks"))
      clocks_on = 1'b0;
    #(20.0);

    for (int t = 0; t < cycles; t++) begin
      #(SCAN_PERIOD / 4);
      seen[t] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        stream[k] = advance(stream[k]);
        scan_in[k] = stream[k][31];
      end
      sent[t] = scan_in;
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    check();
    $finish;
  end

  // bit t - length of the input leaves at scan_out in cycle t
  task automatic check();
    int    passed = 0;
    int    failed = 0;
    string found;
    for (int k = 0; k < CHAINS; k++) begin
      int length = chain_length(k);
      int wrong = 0;
      int first = -1;
      if (length == 0) begin
        best_match(k, found);
        $display("chain %2d FAIL, not traced%s", k, found);
        failed++;
        continue;
      end
      for (int t = length; t < cycles; t++)
        if (!follows(k, k, t, length, chain_invert(k))) begin
          wrong++;
          if (first < 0)
            first = t;
        end
      if (wrong == 0) begin
        $display("chain %2d length %5d invert %0d PASS, %0d bits", k, length, chain_invert(k), cycles - length);
        passed++;
      end else begin
        best_match(k, found);
        $display("chain %2d length %5d invert %0d FAIL, %0d of %0d bits wrong from cycle %0d%s", k, length,
                 chain_invert(k), wrong, cycles - length, first, found);
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
  endtask

  // scan_out[k] in cycle t against scan_in[source] in cycle t - length
  function automatic bit follows(int k, int source, int t, int length, bit invert);
    logic [15:0] out_word;
    logic [15:0] in_word;
    out_word = seen[t];
    in_word = sent[t - length];
    return out_word[k] === (in_word[source] ^ invert);
  endfunction

  // the scan input, length and polarity that the output does follow, if any
  task automatic best_match(input int k, output string found);
    int  source;
    int  lag;
    int  invert;
    bit  match;
    found = "";
    for (int offset = 0; offset < CHAINS; offset++) begin
      source = (k + offset) % CHAINS;
      for (lag = 1; lag < cycles - 16; lag++)
        for (invert = 0; invert < 2; invert++) begin
          match = 1'b1;
          for (int t = lag; t < cycles && match; t++)
            match = follows(k, source, t, lag, invert[0]);
          if (match) begin
            if (source == k)
              found = $sformatf("; output follows length %0d invert %0d", lag, invert);
            else
              found = $sformatf("; output follows scan_in[%0d] length %0d invert %0d", source, lag, invert);
            return;
          end
        end
    end
  endtask

endmodule
