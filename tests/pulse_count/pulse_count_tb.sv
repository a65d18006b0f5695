`timescale 1ns/1ps

module pulse_count_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real CAP_PERIOD  = 2.0345;
  localparam real CFG_PERIOD  = 2.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_NS    = 64.0;

  string mode;
  int    mode_code;
  int    seed;
  int    random_state;
  int    bursts;
  bit    scan_en_while_high;
  int    failures = 0;

  logic core_clk = 1'b0;
  logic cap_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic burst_len = 1'b0;
  logic core_root;
  logic cap_root;
  logic cfg_root;

`ifdef NETLIST
  // the whole block at gate level, roots taken at the OR gates' outputs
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
    .test_burst_len (burst_len),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  assign core_root = u_dut.\u_core_occ/u_root_or .Y;
  assign cap_root = u_dut.\u_cap_occ/u_root_or .Y;
  assign cfg_root = u_dut.\u_cfg_cmux/u_root_or .Y;
`else
  srch_occ u_core_occ (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .burst_len (burst_len),
    .clk_out   (core_root)
  );

  srch_occ u_cap_occ (
    .func_clk  (cap_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .burst_len (burst_len),
    .clk_out   (cap_root)
  );

  srch_clock_mux u_cfg_cmux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_root)
  );
`endif

  task automatic miss(input string what);
    $display("MISS %s at %0.3f ns", what, $realtime);
    failures++;
  endtask

  // functional clocks from random phases
  real core_phase;
  real cap_phase;

  initial begin
    #(core_phase);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(cap_phase);
    forever #(CAP_PERIOD / 2) cap_clk = ~cap_clk;
  end

  // cfg_clk rises with every second core_clk edge
  always @(posedge core_clk)
    cfg_clk = ~cfg_clk;

  // pulse widths and counts at one root
  int  core_pulses;
  int  cap_pulses;
  int  cfg_pulses;
  int  core_func_pulses = 0;
  int  cap_func_pulses = 0;
  int  cfg_func_pulses = 0;
  int  scan_pulses = 0;
  bit  measuring = 0;

  always @(posedge core_clk)
    if (measuring)
      core_func_pulses++;

  always @(posedge cap_clk)
    if (measuring)
      cap_func_pulses++;

  always @(posedge cfg_clk)
    if (measuring)
      cfg_func_pulses++;

  always @(posedge scan_clk)
    if (measuring)
      scan_pulses++;

  int core_misses;
  int cap_misses;
  int cfg_misses;

  pulse_monitor #(.NAME("core"), .HALF(CORE_PERIOD / 2)) u_core_monitor (
    .root (core_root), .measuring (measuring), .pulses (core_pulses), .misses (core_misses));
  pulse_monitor #(.NAME("cap"), .HALF(CAP_PERIOD / 2)) u_cap_monitor (
    .root (cap_root), .measuring (measuring), .pulses (cap_pulses), .misses (cap_misses));
  pulse_monitor #(.NAME("cfg"), .HALF(CFG_PERIOD / 2)) u_cfg_monitor (
    .root (cfg_root), .measuring (measuring), .pulses (cfg_pulses), .misses (cfg_misses));

  event clear_roots;

  task automatic clear_counts();
    ->clear_roots;
    #0;
    core_func_pulses = 0;
    cap_func_pulses = 0;
    cfg_func_pulses = 0;
    scan_pulses = 0;
  endtask

  task automatic expect_count(input string root, input int got, input int expected);
    if (got != expected)
      miss($sformatf("%s root gave %0d pulses, expected %0d", root, got, expected));
  endtask

  // test protocol: scan_en moves only in the middle of a low scan_clk phase
  task automatic scan_pulses_out(input int count);
    repeat (count) begin
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
  endtask

  task automatic set_scan_en(input logic value);
    if (scan_en_while_high) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      scan_en = value;
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;
    end else begin
      #(SCAN_PERIOD / 4);
      scan_en = value;
      #(SCAN_PERIOD / 4);
    end
  endtask

  task automatic shift_window(input int count);
    clear_counts();
    scan_pulses_out(count);
    expect_count("core", core_pulses, scan_pulses);
    expect_count("cap", cap_pulses, scan_pulses);
    expect_count("cfg", cfg_pulses, scan_pulses);
  endtask

  task automatic capture_window();
    clear_counts();
    set_scan_en(1'b0);
    // two synchronizer stages, OCC_WAIT and the burst at the slower clock, with margin
    #(40.0 + $urandom_range(0, 40));
    scan_pulses_out(1);
    #($urandom_range(0, 20));
    set_scan_en(1'b1);
    expect_count("core", core_pulses, burst_len + 1);
    expect_count("cap", cap_pulses, burst_len + 1);
    expect_count("cfg", cfg_pulses, scan_pulses);
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("bursts=%d", bursts))
      bursts = 6;
    scan_en_while_high = $test$plusargs("scan_en_while_high");
    // string compares are avoided because Icarus mishandles them on plusarg strings
    mode_code = $test$plusargs("mode=func") ? 0 : $test$plusargs("mode=shift") ? 1 :
                $test$plusargs("mode=capture") ? 2 : 3;
    random_state = seed;
    void'($urandom(random_state));
    burst_len = $test$plusargs("burst=1");
    core_phase = $urandom_range(0, 999) / 1000.0;
    cap_phase = $urandom_range(0, 2000) / 1000.0;
    test_mode = mode_code != 0;
    scan_en = mode_code != 0;

    #(RESET_NS + $urandom_range(0, 50));
    rst_n = 1'b1;
    #(20.0 + $urandom_range(0, 30));
    measuring = 1;

    case (mode_code)
      0: begin
        // scan_en and scan_clk move freely because test_mode is low
        for (int n = 0; n < 40; n++) begin
          #($urandom_range(1, 17) * 0.37);
          scan_en = $urandom;
          scan_clk = $urandom;
        end
        scan_clk = 1'b0;
        #(0.3);
        clear_counts();
        #(500.0);
        // the counts of a root and its source may differ by one at the window edges
        if (core_pulses < core_func_pulses - 1 || core_pulses > core_func_pulses + 1)
          miss($sformatf("core root gave %0d pulses for %0d of core_clk", core_pulses, core_func_pulses));
        if (cap_pulses < cap_func_pulses - 1 || cap_pulses > cap_func_pulses + 1)
          miss($sformatf("cap root gave %0d pulses for %0d of cap_clk", cap_pulses, cap_func_pulses));
        if (cfg_pulses < cfg_func_pulses - 1 || cfg_pulses > cfg_func_pulses + 1)
          miss($sformatf("cfg root gave %0d pulses for %0d of cfg_clk", cfg_pulses, cfg_func_pulses));
        if (core_func_pulses < 450)
          miss("core_clk did not run");
      end
      1: begin
        for (int n = 0; n < bursts; n++) begin
          shift_window($urandom_range(1, 24));
          #($urandom_range(0, 50));
        end
      end
      2: begin
        for (int n = 0; n < bursts; n++) begin
          shift_window($urandom_range(1, 24));
          capture_window();
        end
        shift_window(4);
      end
      default:
        miss("unknown mode");
    endcase

    measuring = 0;
    failures += core_misses + cap_misses + cfg_misses;
    if (failures == 0)
      $display("PULSE PASS mode %s burst %0d seed %0d", mode, burst_len, seed);
    else
      $display("PULSE FAIL mode %s burst %0d seed %0d: %0d misses", mode, burst_len, seed, failures);
    $finish;
  end

  initial begin
    #(100000.0);
    $display("PULSE FAIL watchdog");
    $finish;
  end

endmodule

// every high phase is a whole functional or scan pulse, every low phase at least half a functional period
module pulse_monitor #(
  parameter string NAME = "root",
  parameter real   HALF = 0.5
) (
  input  logic root,
  input  logic measuring,
  output int   pulses,
  output int   misses
);

  localparam real SCAN_HALF = 5.0;
  // rounding to the time precision may shorten a phase by a few ps
  localparam real SLACK     = 0.002;

  real rise = -1.0;
  real fall = -1.0;
  real width;

  initial begin
    pulses = 0;
    misses = 0;
  end

  always @(pulse_count_tb.clear_roots)
    pulses = 0;

  task automatic miss(input string what);
    $display("MISS %s root %s at %0.3f ns", NAME, what, $realtime);
    misses++;
  endtask

  always @(root)
    if (!measuring) begin
      rise = -1.0;
      fall = -1.0;
    end else if (root === 1'b1) begin
      pulses++;
      if (fall >= 0 && $realtime - fall < HALF - SLACK)
        miss($sformatf("low for %0.3f ns", $realtime - fall));
      rise = $realtime;
    end else if (root === 1'b0) begin
      width = $realtime - rise;
      if (rise >= 0 && (width < HALF - SLACK || width > HALF + SLACK && width < SCAN_HALF - SLACK))
        miss($sformatf("pulse of %0.3f ns", width));
      fall = $realtime;
    end else
      miss("unknown");

endmodule
