`timescale 1ns/1ps

module barite_srch_tb;

  // register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ERROR      = 12'h014;
  localparam logic [11:0] ADDR_COMMAND    = 12'h018;
  localparam logic [11:0] ADDR_START0     = 12'h020;
  localparam logic [11:0] ADDR_FREQ0      = 12'h024;
  localparam logic [11:0] ADDR_START1     = 12'h028;
  localparam logic [11:0] ADDR_FREQ1      = 12'h02C;
  localparam logic [11:0] ADDR_PASS_CTRL  = 12'h030;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h034;
  localparam logic [11:0] ADDR_REF_INDEX  = 12'h038;
  localparam logic [11:0] ADDR_REF_DATA   = 12'h03C;
  localparam logic [11:0] ADDR_SNAP_INDEX = 12'h040;
  localparam logic [11:0] ADDR_SNAP_DATA  = 12'h044;
  localparam logic [11:0] ADDR_CYCLE      = 12'h048;
  localparam logic [11:0] ADDR_PASS_STAMP = 12'h04C;
  localparam logic [11:0] ADDR_LATENCY0   = 12'h050;
  localparam logic [11:0] ADDR_LATENCY1   = 12'h054;
  localparam logic [11:0] ADDR_THRESHOLD1 = 12'h058;
  localparam logic [11:0] ADDR_LAST       = ADDR_THRESHOLD1;

  localparam logic [31:0] ID_VALUE       = 32'h5352_4348;
  localparam logic [31:0] PASS_CTRL_MASK = 32'h00FF_FDFF;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // error and interrupt bits
  localparam int ERR_PUSH       = 0;
  localparam int ERR_CAPTURE    = 1;
  localparam int ERR_REF        = 2;
  localparam int ERR_CAP_RESET  = 3;
  localparam int ERR_LOST_WORDS = 4;
  localparam int ERR_CORE_RESET = 5;
  localparam int ERR_SNAP_READ  = 6;
  localparam int IRQ_CAPTURE_DONE  = 0;
  localparam int IRQ_PASS_DONE     = 1;
  localparam int IRQ_CAPTURE_ABORT = 2;
  localparam int IRQ_REFUSED       = 3;

  localparam int SAMPLES     = 32768;
  localparam int WORDS       = 2048;
  localparam int MAX_PASSES  = 64;
  localparam int MAX_RECORDS = 4096;
  localparam int AXI_TIMEOUT = 4000;
  localparam int PASS_CYCLES = 8192;
  localparam int MAX_LATENCY = 5;
  localparam real RESET_NS   = 64.0;

  // A cap_clk of 64 ps brings a word every 4.1 core cycles, just slower than the core side takes
  // them, so one or two words are in flight at every pointer value of the capture FIFO.
  localparam real FULL_RATE_CAP_PERIOD = 0.064;

  // run settings
  string test_name;
  int    seed;
  real   core_period = 1.0;
  real   cap_period  = 2.0345;
  real   cap_period_now = 2.0345;
  bit    fast_captures = 1;
  real   watchdog_ns = 3.0e6;

  // ports
  logic        core_clk = 1'b0;
  logic        cap_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cap_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [11:0] dfe_i = '0;
  logic [11:0] dfe_q = '0;
  logic        dfe_valid = 1'b0;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic        irq;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_burst_len = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  barite_srch dut (.*);

  // vectors
  logic [31:0]  config_words [4];
  logic [23:0]  dfe_samples [SAMPLES];
  logic [127:0] snap_words [WORDS];
  logic [31:0]  ref_words [2*48*8];
  logic [127:0] workload_passes [MAX_PASSES];
  logic [127:0] offsets_passes [MAX_PASSES];
  logic [31:0]  workload_threshold [1];
  logic [31:0]  offsets_threshold [1];
  logic [31:0]  workload_counts [MAX_PASSES];
  logic [31:0]  offsets_counts [MAX_PASSES];
  logic [63:0]  workload_records [MAX_RECORDS];
  logic [63:0]  offsets_records [MAX_RECORDS];
  int           record_first [2][MAX_PASSES];
  int           lanes;
  int           pass_total [2];

  // register lists
  logic [11:0] read_only_addrs [7] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_CYCLE, ADDR_PASS_STAMP,
                                       ADDR_LATENCY0, ADDR_LATENCY1};
  logic [31:0] rw_patterns [7] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0, 32'h0, 32'h0};
  logic [11:0] cfg_reset_addrs [9] = '{ADDR_IRQ_ENABLE, ADDR_START0, ADDR_FREQ0, ADDR_START1, ADDR_FREQ1,
                                       ADDR_PASS_CTRL, ADDR_REF_INDEX, ADDR_SNAP_INDEX, ADDR_IRQ_STATUS};
  int snap_check_words [8] = '{7, 8, 15, 255, 256, 1023, 1024, 2046};

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      cap_period = 2.0345 * core_period;
    cap_period_now = cap_period;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // cap_clk starts at a seeded phase because it is asynchronous to the pair
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(0.001 * ((phase_seed * 7919) % 2000));
    forever begin
      #(cap_period_now / 2.0);
      cap_clk = ~cap_clk;
    end
  end

  longint core_cycle = 0;
  longint cfg_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // verdict
  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    failed = 1;
    $finish;
    // the calling process stops here, so nothing it would print follows the verdict
    forever
      @(posedge core_clk);
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail("watchdog expired");
    end
  end

  task automatic expect_value(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s is %0h, expected %0h", what, got, expected));
  endtask

  // the bench drives its inputs on falling edges, which need no extra time step in the simulator
  task automatic cfg_step();
    @(negedge cfg_clk);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    @(negedge core_clk);
  endtask

  // ready patterns, with 1,1,0 and 0,1,1 among them
  function automatic void next_pattern(output logic [15:0] bits, output int length);
    case ($urandom_range(0, 6))
      0: begin bits = 16'b011; length = 3; end
      1: begin bits = 16'b110; length = 3; end
      2: begin bits = 16'($urandom); length = 8; end
      3: begin bits = 16'hFFFF; length = $urandom_range(1, 6); end
      4: begin bits = 16'h0000; length = $urandom_range(1, 6); end
      5: begin bits = 16'b0101; length = 4; end
      default: begin bits = 16'b011011; length = 6; end
    endcase
  endfunction

  int bready_mode = 0;
  int rready_mode = 0;
  int res_ready_mode = 0;

  initial begin
    logic [15:0] bits_b;
    logic [15:0] bits_r;
    int length_b = 0;
    int length_r = 0;
    forever begin
      if (bready_mode == 0 && rready_mode == 0) begin
        axi_bready = 1'b1;
        axi_rready = 1'b1;
        wait (bready_mode != 0 || rready_mode != 0);
      end
      @(negedge cfg_clk);
      if (bready_mode == 0)
        axi_bready = 1'b1;
      else begin
        if (length_b == 0)
          next_pattern(bits_b, length_b);
        axi_bready = bits_b[0];
        bits_b = bits_b >> 1;
        length_b--;
      end
      if (rready_mode == 0)
        axi_rready = 1'b1;
      else begin
        if (length_r == 0)
          next_pattern(bits_r, length_r);
        axi_rready = bits_r[0];
        bits_r = bits_r >> 1;
        length_r--;
      end
    end
  end

  // res_ready modes: 0 high, 1 patterns, 2 low, 3 driven by the test, 4 low for a stall from the first record
  int res_stall_cycles = 0;

  initial begin
    logic [15:0] bits;
    int length = 0;
    int stalled = 0;
    forever begin
      case (res_ready_mode)
        0: begin
          res_ready = 1'b1;
          wait (res_ready_mode != 0);
        end
        2: begin
          res_ready = 1'b0;
          wait (res_ready_mode != 2);
        end
        3:
          wait (res_ready_mode != 3);
        4: begin
          @(negedge core_clk);
          if (res_valid && stalled < res_stall_cycles) begin
            res_ready = 1'b0;
            stalled++;
          end else if (stalled >= res_stall_cycles) begin
            if (length == 0)
              next_pattern(bits, length);
            res_ready = bits[0];
            bits = bits >> 1;
            length--;
          end else
            res_ready = 1'b1;
        end
        default: begin
          @(negedge core_clk);
          if (length == 0)
            next_pattern(bits, length);
          res_ready = bits[0];
          bits = bits >> 1;
          length--;
        end
      endcase
    end
  end

  // AXI monitor
  bit          monitor_on = 0;
  int          write_pending = 0;
  int          read_pending = 0;
  int          cfg_reset_edges = 0;
  bit          b_stalled = 0;
  bit          r_stalled = 0;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  logic [1:0]  b_log [$];
  logic [33:0] r_log [$];

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      write_pending = 0;
      read_pending = 0;
      b_stalled = 0;
      r_stalled = 0;
      // the first edge may still show the registers from before the reset
      if (monitor_on && cfg_reset_edges >= 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("AXI slave active during the cfg reset");
    end else if (monitor_on) begin
      cfg_reset_edges = 0;
      if (axi_awready != axi_wready)
        fail("awready and wready differ");
      if (axi_awready && !(axi_awvalid && axi_wvalid))
        fail("write accepted that was not offered");
      if (axi_arready && !axi_arvalid)
        fail("read accepted that was not offered");
      if (axi_awready && write_pending != 0)
        fail("write accepted while a write response is pending");
      if (axi_arready && read_pending != 0)
        fail("read accepted while read data is pending");
      if (b_stalled && (!axi_bvalid || axi_bresp != b_held))
        fail("write response changed before bready");
      if (r_stalled && (!axi_rvalid || {axi_rresp, axi_rdata} != r_held))
        fail("read data changed before rready");
      if (axi_bvalid && write_pending == 0)
        fail("write response without a write");
      if (axi_rvalid && read_pending == 0)
        fail("read data without a read");
      if (axi_bvalid && axi_bready) begin
        write_pending--;
        b_log.push_back(axi_bresp);
      end
      if (axi_rvalid && axi_rready) begin
        read_pending--;
        r_log.push_back({axi_rresp, axi_rdata});
      end
      if (axi_awready)
        write_pending++;
      if (axi_arready)
        read_pending++;
      b_stalled = axi_bvalid && !axi_bready;
      b_held = axi_bresp;
      r_stalled = axi_rvalid && !axi_rready;
      r_held = {axi_rresp, axi_rdata};
    end
  end

  // result stream monitor
  int          core_reset_edges = 0;
  bit          res_stalled = 0;
  logic [63:0] res_held;
  logic [63:0] records_seen [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      res_stalled = 0;
      if (monitor_on && core_reset_edges >= 2 && res_valid)
        fail("res_valid during the core reset");
    end else if (monitor_on) begin
      core_reset_edges = 0;
      if (res_stalled && (!res_valid || res_data != res_held))
        fail("record changed or withdrawn before res_ready");
      if (res_valid && res_ready)
        records_seen.push_back(res_data);
      res_stalled = res_valid && !res_ready;
      res_held = res_data;
    end
  end

  // AXI master
  bit     axi_abort = 0;
  longint write_accept_cycle;
  longint read_accept_cycle;
  event   write_accepted;

  // one agent process for each direction carries out the transfers that the test code requests,
  // so that the transfer loops are compiled once and not at every call
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          write_aligned;
  bit          write_go = 0;
  logic [1:0]  write_answer;
  logic [11:0] read_addr;
  bit          read_aligned;
  bit          read_go = 0;
  logic [31:0] read_answer_data;
  logic [1:0]  read_answer;

  initial begin
    int waited;
    forever begin
      wait (write_go);
      waited = 0;
      write_answer = 2'bxx;
      if (!write_aligned)
        cfg_step();
      axi_awaddr = write_addr;
      axi_wdata = write_data;
      axi_wstrb = write_strobe;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      do begin
        @(posedge cfg_clk);
        if (++waited > AXI_TIMEOUT)
          fail($sformatf("write to %03h never accepted", write_addr));
      end while (!axi_abort && !(axi_awready && axi_wready));
      if (!axi_abort) begin
        write_accept_cycle = cfg_cycle;
        ->write_accepted;
        @(negedge cfg_clk);
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      waited = 0;
      while (!axi_abort && !(axi_bvalid && axi_bready)) begin
        @(posedge cfg_clk);
        if (++waited > AXI_TIMEOUT)
          fail($sformatf("write to %03h never answered", write_addr));
      end
      if (!axi_abort)
        write_answer = axi_bresp;
      write_go = 0;
    end
  end

  initial begin
    int waited;
    forever begin
      wait (read_go);
      waited = 0;
      read_answer = 2'bxx;
      read_answer_data = 'x;
      if (!read_aligned)
        cfg_step();
      axi_araddr = read_addr;
      axi_arvalid = 1'b1;
      do begin
        @(posedge cfg_clk);
        if (++waited > AXI_TIMEOUT)
          fail($sformatf("read of %03h never accepted", read_addr));
      end while (!axi_abort && !axi_arready);
      if (!axi_abort) begin
        read_accept_cycle = cfg_cycle;
        @(negedge cfg_clk);
      end
      axi_arvalid = 1'b0;
      waited = 0;
      while (!axi_abort && !(axi_rvalid && axi_rready)) begin
        @(posedge cfg_clk);
        if (++waited > AXI_TIMEOUT)
          fail($sformatf("read of %03h never answered", read_addr));
      end
      if (!axi_abort) begin
        read_answer_data = axi_rdata;
        read_answer = axi_rresp;
      end
      read_go = 0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input bit aligned = 0);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    write_aligned = aligned;
    write_go = 1;
    wait (!write_go);
    resp = write_answer;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit aligned = 0);
    read_addr = addr;
    read_aligned = aligned;
    read_go = 1;
    wait (!read_go);
    data = read_answer_data;
    resp = read_answer;
  endtask

  task automatic write_resp(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected,
                            input bit aligned = 0);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp, aligned);
    if (resp !== expected)
      fail($sformatf("write %08h to %03h answered %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    write_resp(addr, data, OKAY);
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, expected, mask));
  endtask

  // error and interrupt bookkeeping
  task automatic expect_errors(input logic [31:0] error, input logic [31:0] irq_status, input string when);
    logic [31:0] data;
    rd(ADDR_ERROR, data);
    if (data !== error)
      fail($sformatf("ERROR is %02h %s, expected %02h", data, when, error));
    rd(ADDR_IRQ_STATUS, data);
    if (data !== irq_status)
      fail($sformatf("IRQ_STATUS is %01h %s, expected %01h", data, when, irq_status));
  endtask

  task automatic clear_errors();
    wr(ADDR_ERROR, 32'h7F);
    wr(ADDR_IRQ_STATUS, 32'hF);
    expect_errors(0, 0, "after clearing");
  endtask

  task automatic check_irq_pin();
    logic [31:0] status;
    logic [31:0] enable;
    rd(ADDR_IRQ_STATUS, status);
    rd(ADDR_IRQ_ENABLE, enable);
    cfg_wait(2);
    if (irq !== |(status[3:0] & enable[3:0]))
      fail($sformatf("irq is %b with IRQ_STATUS %0h and IRQ_ENABLE %0h", irq, status, enable));
  endtask

  // resets
  task automatic reset_pulse(input bit core, input bit cap, input bit cfg, input real length = RESET_NS);
    if (cfg) begin
      axi_abort = 1'b1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end
    if (core)
      core_rst_n = 1'b0;
    if (cap)
      cap_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (cap)
      cap_rst_n = 1'b1;
    if (cfg)
      cfg_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // DFE samples, the vectors repeating after the last one
  bit          dfe_abort = 0;
  bit          dfe_constant = 0;
  logic [23:0] stim_constant = '0;
  int          dfe_sent = 0;
  int          dfe_streams = 0;

  task automatic dfe_stream(input int first, input int count, input int spacing, input bit random_data = 0);
    dfe_streams++;
    dfe_sent = 0;
    for (int n = 0; n < count && !dfe_abort; n++) begin
      @(negedge cap_clk);
      dfe_valid = 1'b1;
      {dfe_i, dfe_q} = random_data ? 24'($urandom) : dfe_constant ? stim_constant : dfe_samples[(first + n) % SAMPLES];
      dfe_sent = n + 1;
      if (spacing > 1) begin
        @(negedge cap_clk);
        dfe_valid = 1'b0;
        repeat (spacing - 2)
          @(negedge cap_clk);
      end
    end
    @(negedge cap_clk);
    dfe_valid = 1'b0;
    dfe_streams--;
  endtask

  task automatic dfe_stop();
    dfe_abort = 1'b1;
    wait (dfe_streams == 0);
    dfe_abort = 1'b0;
  endtask

  // vectors
  function automatic logic [127:0] pass_desc(input int set, input int pass);
    return set == 0 ? workload_passes[pass] : offsets_passes[pass];
  endfunction

  function automatic logic [31:0] pass_counts(input int set, input int pass);
    return set == 0 ? workload_counts[pass] : offsets_counts[pass];
  endfunction

  function automatic logic [63:0] record_at(input int set, input int index);
    return set == 0 ? workload_records[index] : offsets_records[index];
  endfunction

  task automatic load_vectors();
    int total;
    $readmemh("tests/cases/srch/config.hex", config_words);
    $readmemh("tests/cases/srch/dfe.hex", dfe_samples);
    $readmemh("tests/cases/srch/snap.hex", snap_words);
    $readmemh("tests/cases/srch/refs.hex", ref_words);
    $readmemh("tests/cases/srch/workload_passes.hex", workload_passes);
    $readmemh("tests/cases/srch/offsets_passes.hex", offsets_passes);
    $readmemh("tests/cases/srch/workload_threshold.hex", workload_threshold);
    $readmemh("tests/cases/srch/offsets_threshold.hex", offsets_threshold);
    $readmemh("tests/cases/srch/workload_counts.hex", workload_counts);
    $readmemh("tests/cases/srch/offsets_counts.hex", offsets_counts);
    $readmemh("tests/cases/srch/workload_records.hex", workload_records);
    $readmemh("tests/cases/srch/offsets_records.hex", offsets_records);
    lanes = int'(config_words[0]);
    if (lanes < 16 || lanes > 48)
      fail($sformatf("config.hex gives %0d lanes", lanes));
    if (config_words[1] != SAMPLES)
      fail("config.hex gives an unexpected sample count");
    pass_total[0] = int'(config_words[2]);
    pass_total[1] = int'(config_words[3]);
    for (int set = 0; set < 2; set++) begin
      if (pass_total[set] < 1 || pass_total[set] > MAX_PASSES)
        fail("config.hex gives an unexpected pass count");
      total = 0;
      for (int pass = 0; pass < pass_total[set]; pass++) begin
        record_first[set][pass] = total;
        total += int'(pass_counts(set, pass)[15:0]) + int'(pass_counts(set, pass)[31:16]);
      end
      if (total > MAX_RECORDS)
        fail("too many expected records");
    end
  endtask

  // capture front model: accepted sample n counts from the end of the cap reset
  localparam int HALFBAND [11] = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};
  localparam int STIM_VECTORS  = 0;
  localparam int STIM_CONSTANT = 1;
  localparam int STIM_SKIP     = 2;

  int stim_kind = STIM_VECTORS;
  int stim_skip = 0;

  function automatic logic [23:0] stim_sample(input int n);
    if (stim_kind == STIM_CONSTANT)
      return stim_constant;
    if (stim_kind == STIM_SKIP && n >= stim_skip)
      return dfe_samples[(n + 1) % SAMPLES];
    return dfe_samples[n % SAMPLES];
  endfunction

  function automatic logic [7:0] front_output(input int m, input bit rail_q);
    longint      acc = 0;
    logic [23:0] x;
    for (int k = 0; k < 11; k++)
      if (2 * m + 1 - k >= 0) begin
        x = stim_sample(2 * m + 1 - k);
        acc += HALFBAND[k] * (rail_q ? longint'($signed(x[11:0])) : longint'($signed(x[23:12])));
      end
    acc = (acc + 4096) >>> 13;
    if (acc > 127)
      acc = 127;
    if (acc < -128)
      acc = -128;
    return 8'(acc);
  endfunction

  function automatic logic [127:0] front_word(input int w);
    logic [127:0] word;
    for (int k = 0; k < 8; k++) begin
      word[16 * k +: 8] = front_output(8 * w + k, 0);
      word[16 * k + 8 +: 8] = front_output(8 * w + k, 1);
    end
    return word;
  endfunction

  task automatic check_front_model();
    logic [127:0] word;
    stim_kind = STIM_VECTORS;
    for (int w = 0; w < WORDS; w++) begin
      word = front_word(w);
      if (word !== snap_words[w])
        fail($sformatf("front model gives %032h for word %0d, snap.hex %032h", word, w, snap_words[w]));
    end
  endtask

  // block start: every reset held from time zero for the minimum length
  task automatic start_block();
    logic [31:0] data;
    #(RESET_NS);
    cfg_step();
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    monitor_on = 1'b1;
    cfg_wait(8);
    rd_expect(ADDR_ID, ID_VALUE);
    rd(ADDR_CONFIG, data);
    if (data[7:0] != lanes)
      fail($sformatf("CONFIG gives %0d lanes, the vectors %0d", data[7:0], lanes));
    if (data[11:8] != 2)
      fail($sformatf("CONFIG gives a queue depth of %0d", data[11:8]));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      rd(ADDR_STATUS, status);
      if (++polls > limit)
        fail($sformatf("STATUS stays %08h waiting for %s", status, what));
    end while ((status & mask) != value);
  endtask

  // capture from x[0] after a cap reset
  task automatic capture_start();
    reset_pulse(0, 1, 0);
    cfg_step();
    write_resp(ADDR_COMMAND, 1, OKAY);
    cfg_wait(4);
  endtask

  // a full capture is streamed on a cap_clk four times faster, because at the nominal rate it
  // would take most of the bench time. Resets, partial captures and the registers run keep the
  // nominal period.
  task automatic set_cap_speed(input bit fast);
    @(posedge cap_clk);
    cap_period_now = fast ? cap_period / 4.0 : cap_period;
  endtask

  task automatic set_cap_period(input real period);
    @(posedge cap_clk);
    cap_period_now = period;
  endtask

  task automatic capture_full();
    logic [31:0] data;
    capture_start();
    rd_expect(ADDR_STATUS, 32'h1, 32'h3);
    if (fast_captures)
      set_cap_speed(1);
    dfe_stream(0, SAMPLES, 4);
    set_cap_speed(0);
    wait_status(32'h3, 32'h2, 2000, "the end of the capture");
    rd(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_CAPTURE_DONE])
      fail("capture done not flagged in IRQ_STATUS");
    wr(ADDR_IRQ_STATUS, 1 << IRQ_CAPTURE_DONE);
    cfg_wait(20);
    rd_expect(ADDR_IRQ_STATUS, 0, 1 << IRQ_CAPTURE_DONE);
  endtask

  task automatic read_snap_word(input int word, input bit set_index, output logic [127:0] value);
    logic [31:0] part;
    if (set_index)
      wr(ADDR_SNAP_INDEX, word << 2);
    for (int p = 0; p < 4; p++) begin
      rd(ADDR_SNAP_DATA, part);
      value[32*p +: 32] = part;
    end
  endtask

  task automatic check_snap_word(input int word, input int expected_word, input bit set_index);
    logic [127:0] value;
    read_snap_word(word, set_index, value);
    if (value !== snap_words[expected_word])
      fail($sformatf("snapshot word %0d is %032h, expected %032h", word, value, snap_words[expected_word]));
  endtask

  task automatic check_snapshot();
    int word;
    check_snap_word(0, 0, 1);
    for (int w = 1; w < 5; w++)
      check_snap_word(w, w, 0);
    rd_expect(ADDR_SNAP_INDEX, 5 << 2);
    foreach (snap_check_words[i])
      check_snap_word(snap_check_words[i], snap_check_words[i], 1);
    for (int i = 0; i < 6; i++) begin
      word = $urandom_range(5, WORDS - 2);
      check_snap_word(word, word, 1);
    end
    check_snap_word(WORDS - 1, WORDS - 1, 1);
    rd_expect(ADDR_SNAP_INDEX, 0);
  endtask

  // references in write order, with REF_INDEX advancing by itself
  task automatic load_refs(input logic [1:0] channels);
    logic [31:0] status;
    wr(ADDR_REF_INDEX, channels == 2'b10 ? 32'h200 : 32'h0);
    for (int channel = 0; channel < 2; channel++)
      if (channels[channel])
        for (int index = 0; index < lanes * 8; index++)
          write_resp(ADDR_REF_DATA, ref_words[channel * lanes * 8 + index], OKAY);
    rd_expect(ADDR_REF_INDEX, channels == 2'b01 ? 32'h200 : 32'h0);
    rd(ADDR_STATUS, status);
    if ((status[3:2] & channels) != channels)
      fail($sformatf("references not valid after loading, STATUS %08h", status));
  endtask

  task automatic push_pass(input logic [127:0] desc, input logic [1:0] expected);
    wr(ADDR_START0, 32'(desc[15:0]));
    wr(ADDR_FREQ0, desc[47:16]);
    wr(ADDR_START1, 32'(desc[63:48]));
    wr(ADDR_FREQ1, desc[95:64]);
    write_resp(ADDR_PASS_CTRL, desc[127:96], expected);
  endtask

  function automatic logic [127:0] with_ctrl(input logic [127:0] desc, input int enables,
                                             input int base, input int tag);
    logic [127:0] changed = desc;
    if (enables >= 0)
      changed[97:96] = 2'(enables);
    if (base >= 0)
      changed[111:106] = 6'(base);
    if (tag >= 0)
      changed[119:112] = 8'(tag);
    return changed;
  endfunction

  // pass runner, pushing as soon as the queue has room and following PASS_STAMP
  logic [127:0] run_desc [$];
  int           run_set [$];
  int           run_pass [$];
  logic [31:0]  run_stamp [$];
  logic [31:0]  run_latency0 [MAX_PASSES];
  logic [31:0]  run_latency1 [MAX_PASSES];
  bit           run_latency_seen [MAX_PASSES];
  int           run_pushed = 0;
  logic [31:0]  run_last_stamp = 0;
  logic [31:0]  run_status;
  bit           run_measure = 0;
  logic [63:0]  expected_records [2][$];

  task automatic run_add(input int set, input int pass, input logic [127:0] desc);
    run_desc.push_back(desc);
    run_set.push_back(set);
    run_pass.push_back(pass);
  endtask

  task automatic run_clear();
    run_desc.delete();
    run_set.delete();
    run_pass.delete();
    run_stamp.delete();
    run_pushed = 0;
    for (int i = 0; i < MAX_PASSES; i++)
      run_latency_seen[i] = 0;
  endtask

  task automatic run_sync_stamp();
    rd(ADDR_PASS_STAMP, run_last_stamp);
  endtask

  task automatic run_poll();
    logic [31:0] stamp;
    logic [31:0] latency0;
    logic [31:0] latency1;
    logic [31:0] stamp_again;
    int started;
    rd(ADDR_STATUS, run_status);
    if (run_pushed < run_desc.size() && run_status[6:5] < 2) begin
      push_pass(run_desc[run_pushed], OKAY);
      rd_expect(ADDR_PASS_CTRL, run_desc[run_pushed][127:96], PASS_CTRL_MASK);
      run_pushed++;
      rd(ADDR_STATUS, run_status);
    end
    rd(ADDR_PASS_STAMP, stamp);
    if (stamp != run_last_stamp) begin
      run_stamp.push_back(stamp);
      run_last_stamp = stamp;
      if (run_stamp.size() > run_pushed)
        fail("a pass started that was never pushed");
    end
    started = run_stamp.size();
    if (run_measure && started > 0) begin
      rd(ADDR_LATENCY0, latency0);
      rd(ADDR_LATENCY1, latency1);
      rd(ADDR_PASS_STAMP, stamp_again);
      if (stamp_again == stamp) begin
        run_latency0[started - 1] = latency0;
        run_latency1[started - 1] = latency1;
        run_latency_seen[started - 1] = 1;
      end
    end
  endtask

  function automatic bit run_idle();
    return run_pushed == run_desc.size() && run_stamp.size() == run_desc.size() && run_status[6:4] == 0;
  endfunction

  task automatic run_until_idle(input int limit_cycles);
    longint deadline = cfg_cycle + limit_cycles;
    do begin
      run_poll();
      if (cfg_cycle > deadline)
        fail($sformatf("passes not done: %0d pushed, %0d started, STATUS %08h",
                       run_pushed, run_stamp.size(), run_status));
    end while (!run_idle());
    expect_value("tag of the last completed pass", run_status[15:8], run_desc[run_desc.size() - 1][119:112]);
  endtask

  task automatic run_until_started(input int count, input int limit_cycles);
    longint deadline = cfg_cycle + limit_cycles;
    do begin
      run_poll();
      if (cfg_cycle > deadline)
        fail($sformatf("pass %0d never started", count - 1));
    end while (run_stamp.size() < count);
  endtask

  // expected records of one pass, with its tag, base, enables and stamp; a channel's records at or below
  // its floor are left out, which gives the records of a threshold above the vector set's
  task automatic expect_pass(input int set, input int pass, input logic [127:0] desc, input logic [31:0] stamp,
                             input int floor0 = -1, input int floor1 = -1);
    logic [31:0] counts = pass_counts(set, pass);
    logic [31:0] ctrl = desc[127:96];
    int          first = record_first[set][pass];
    int          hyp_shift = int'(ctrl[15:10]) - int'(pass_desc(set, pass)[111:106]);
    logic [63:0] record;
    for (int channel = 0; channel < 2; channel++) begin
      int count = channel == 0 ? int'(counts[15:0]) : int'(counts[31:16]);
      for (int i = 0; i < count; i++) begin
        record = record_at(set, first + i);
        if (record[26] != channel)
          fail("vector records out of channel order");
        record[25:20] = 6'(int'(record[25:20]) + hyp_shift);
        record[34:27] = ctrl[23:16];
        record[63:35] = stamp[28:0];
        if (ctrl[channel] && int'(record[15:0]) > (channel == 0 ? floor0 : floor1))
          expected_records[channel].push_back(record);
      end
      if (channel == 0)
        first += count;
    end
  endtask

  task automatic expect_run();
    for (int i = 0; i < run_desc.size(); i++)
      expect_pass(run_set[i], run_pass[i], run_desc[i], run_stamp[i]);
  endtask

  // records compare per channel because the interleaving of the channels is free
  task automatic check_records(input string what);
    logic [63:0] seen [2][$];
    core_wait(200);
    foreach (records_seen[i])
      seen[records_seen[i][26]].push_back(records_seen[i]);
    for (int channel = 0; channel < 2; channel++) begin
      for (int i = 0; i < seen[channel].size() && i < expected_records[channel].size(); i++)
        if (seen[channel][i] !== expected_records[channel][i])
          fail($sformatf("%s: channel %0d record %0d is %016h, expected %016h", what, channel, i,
                         seen[channel][i], expected_records[channel][i]));
      if (seen[channel].size() != expected_records[channel].size())
        fail($sformatf("%s: channel %0d gave %0d records, expected %0d", what, channel,
                       seen[channel].size(), expected_records[channel].size()));
    end
    $display("note: %s: %0d + %0d records match", what, seen[0].size(), seen[1].size());
    records_seen.delete();
    expected_records[0].delete();
    expected_records[1].delete();
  endtask

  // latency of the last passes, from LATENCY0/1
  function automatic int latency_of(input logic [31:0] value);
    return int'(16'(value[31:16] - value[15:0]));
  endfunction

  task automatic check_latency(output int worst);
    int latency;
    int lead;
    worst = 0;
    for (int i = 0; i < run_desc.size(); i++)
      for (int channel = 0; channel < 2; channel++)
        if (run_desc[i][96 + channel]) begin
          logic [31:0] value = channel == 0 ? run_latency0[i] : run_latency1[i];
          if (!run_latency_seen[i])
            fail($sformatf("no LATENCY reading during pass %0d", i));
          latency = latency_of(value);
          lead = int'(16'(value[15:0] - run_stamp[i][15:0]));
          if (lead > 16)
            fail($sformatf("LATENCY%0d %08h of pass %0d does not belong to stamp %08h", channel, value, i, run_stamp[i]));
          if (latency < 1 || latency > MAX_LATENCY)
            fail($sformatf("replay latency %0d on channel %0d, pass %0d (LATENCY %08h)", latency, channel, i, value));
          if (latency > worst)
            worst = latency;
        end
  endtask

  // sets of passes from the vectors
  task automatic run_set_passes(input int set, input int first, input int count, input int limit_cycles);
    run_clear();
    run_sync_stamp();
    for (int pass = first; pass < first + count; pass++)
      run_add(set, pass, pass_desc(set, pass));
    run_until_idle(limit_cycles);
    expect_run();
  endtask

  task automatic prepare_passes(input int set);
    capture_full();
    check_snapshot();
    load_refs(2'b11);
    wr(ADDR_THRESHOLD, set == 0 ? workload_threshold[0] : offsets_threshold[0]);
  endtask

  // back-to-back passes on shared references
  task automatic test_workload();
    int worst;
    int interval = 0;
    prepare_passes(0);
    rd_expect(ADDR_THRESHOLD1, workload_threshold[0]);
    wr(ADDR_IRQ_ENABLE, 32'hF);
    $display("FIGURE passes_start_ns %0d", longint'($realtime));
    run_measure = 1;
    run_set_passes(0, 0, pass_total[0], 60 * PASS_CYCLES);
    check_records("workload");
    for (int i = 0; i + 1 < run_desc.size(); i++)
      if (!run_desc[i][99]) begin
        int gap = int'(run_stamp[i + 1] - run_stamp[i]);
        if (gap != PASS_CYCLES)
          fail($sformatf("pass %0d started %0d cycles after pass %0d", i + 1, gap, i));
        if (gap > interval)
          interval = gap;
      end
    if (interval == 0)
      fail("no pair of back-to-back passes");
    check_latency(worst);
    rd_expect(ADDR_IRQ_STATUS, 1 << IRQ_PASS_DONE);
    rd_expect(ADDR_ERROR, 0);
    check_irq_pin();
    $display("FIGURE pass_interval_cycles %0d", interval);
    $display("FIGURE replay_latency_cycles %0d", worst);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // the offsets set follows on the same snapshot and references
    wr(ADDR_THRESHOLD, offsets_threshold[0]);
    rd_expect(ADDR_THRESHOLD1, offsets_threshold[0]);
    test_offsets();
    test_split_thresholds();
  endtask

  // The first pass of the offsets set overwrites, so it repeats with other thresholds. The higher
  // one is a record energy that leaves records of both channels on both sides, and thresholds at or
  // above the set's threshold leave a subset of the set's records.
  task automatic test_split_thresholds();
    logic [31:0]  counts = pass_counts(1, 0);
    int           first = record_first[1][0];
    int           total = int'(counts[15:0]) + int'(counts[31:16]);
    int           low = int'(offsets_threshold[0]);
    int           high = -1;
    int           best = 0;
    int           above [2];
    int           between [2];
    int           spread;
    logic [127:0] desc;
    logic [63:0]  record;
    logic [31:0]  data;

    for (int candidate = 0; candidate < total; candidate++) begin
      int threshold = int'(record_at(1, first + candidate)[15:0]);
      above = '{0, 0};
      between = '{0, 0};
      for (int i = 0; i < total; i++) begin
        record = record_at(1, first + i);
        if (int'(record[15:0]) > threshold)
          above[record[26]]++;
        else
          between[record[26]]++;
      end
      spread = above[0] < above[1] ? above[0] : above[1];
      spread = between[0] < spread ? between[0] : spread;
      spread = between[1] < spread ? between[1] : spread;
      if (spread > best) begin
        best = spread;
        high = threshold;
      end
    end
    if (best == 0)
      fail("no record energy splits the records of both channels");
    $display("note: split thresholds %0d and %0d, at least %0d records of each channel on each side", low, high,
             best);
    run_measure = 0;

    // channel 0 high, channel 1 low, both written before the push
    wr(ADDR_THRESHOLD, high);
    wr(ADDR_THRESHOLD1, low);
    rd_expect(ADDR_THRESHOLD, high);
    rd_expect(ADDR_THRESHOLD1, low);
    desc = with_ctrl(pass_desc(1, 0), -1, -1, 8'hC0);
    run_clear();
    run_sync_stamp();
    run_add(1, 0, desc);
    run_until_idle(4 * PASS_CYCLES);
    expect_pass(1, 0, desc, run_stamp[0], high, low);
    check_records("channel 0 above the channel 1 threshold");

    // channel 0 low, channel 1 high, written while the pass runs ahead of its scan
    desc = with_ctrl(pass_desc(1, 0), -1, -1, 8'hC1);
    run_clear();
    run_sync_stamp();
    run_add(1, 0, desc);
    run_until_started(1, 4 * PASS_CYCLES);
    wr(ADDR_THRESHOLD, low);
    wr(ADDR_THRESHOLD1, high);
    rd(ADDR_CYCLE, data);
    if (data - run_stamp[0] > PASS_CYCLES / 2)
      fail($sformatf("thresholds written %0d cycles into the pass", data - run_stamp[0]));
    run_until_idle(4 * PASS_CYCLES);
    rd_expect(ADDR_THRESHOLD, low);
    rd_expect(ADDR_THRESHOLD1, high);
    expect_pass(1, 0, desc, run_stamp[0], low, high);
    check_records("channel 1 above the channel 0 threshold");
    rd_expect(ADDR_ERROR, 0);
  endtask

  // every window start offset on both channels, 7 followed by 0
  task automatic test_offsets();
    bit [7:0] seen_offsets [2] = '{8'h00, 8'h00};
    bit       seven_then_zero = 0;
    int       worst;
    for (int pass = 0; pass < pass_total[1]; pass++)
      for (int channel = 0; channel < 2; channel++) begin
        int offset = int'(pass_desc(1, pass)[48 * channel +: 3]);
        seen_offsets[channel][offset] = 1;
        if (pass > 0 && offset == 0 && pass_desc(1, pass - 1)[48 * channel +: 3] == 7)
          seven_then_zero = 1;
      end
    if (seen_offsets[0] != 8'hFF || seen_offsets[1] != 8'hFF || !seven_then_zero)
      fail("offsets vectors miss a window offset");
    run_measure = 1;
    run_set_passes(1, 0, pass_total[1], 40 * PASS_CYCLES * pass_total[1] / 8);
    check_records("offsets");
    check_latency(worst);
    if (worst > MAX_LATENCY)
      fail("replay latency over the limit in the offsets set");
    rd_expect(ADDR_ERROR, 0);
  endtask

  // registers
  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
  } rw_field_t;

  task automatic test_registers();
    rw_field_t   fields [9];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0]  resp;
    logic [3:0]  strobe;
    longint      first_accept;
    bit          mapped;

    fields[0] = '{ADDR_IRQ_ENABLE, 32'h0000_000F};
    fields[1] = '{ADDR_START0,     32'h0000_3FFF};
    fields[2] = '{ADDR_FREQ0,      32'hFFFF_FFFF};
    fields[3] = '{ADDR_START1,     32'h0000_3FFF};
    fields[4] = '{ADDR_FREQ1,      32'hFFFF_FFFF};
    fields[5] = '{ADDR_THRESHOLD,  32'h0000_FFFF};
    fields[6] = '{ADDR_THRESHOLD1, 32'h0000_FFFF};
    fields[7] = '{ADDR_REF_INDEX,  32'h0000_03FF};
    fields[8] = '{ADDR_SNAP_INDEX, 32'h0000_1FFF};

    // reset values
    rd_expect(ADDR_STATUS, 0, 32'hFF);
    expect_errors(0, 0, "after reset");
    foreach (fields[i])
      rd_expect(fields[i].addr, 0);
    rd_expect(ADDR_PASS_CTRL, 0);
    rd_expect(ADDR_PASS_STAMP, 0);
    rd_expect(ADDR_LATENCY0, 0);
    rd_expect(ADDR_LATENCY1, 0);
    rd_expect(ADDR_COMMAND, 0);
    rd_expect(ADDR_REF_DATA, 0);
    if (irq !== 1'b0)
      fail("irq high after reset");

    // CYCLE runs at the core rate
    rd(ADDR_CYCLE, value);
    first_accept = read_accept_cycle;
    cfg_wait(37);
    rd(ADDR_CYCLE, data);
    if (data - value != 2 * (read_accept_cycle - first_accept))
      fail($sformatf("CYCLE advanced %0d over %0d cfg cycles", data - value, read_accept_cycle - first_accept));

    // every address
    for (int addr = 0; addr < 4096; addr += 4) begin
      mapped = addr <= ADDR_LAST && addr != 12'h01C;
      axi_read(12'(addr), data, resp);
      if (resp !== (mapped ? OKAY : DECERR))
        fail($sformatf("read of %03h answered %0d", addr, resp));
    end
    rd_expect(ADDR_SNAP_INDEX, 1);
    for (int addr = ADDR_LAST + 4; addr < 4096; addr += 4) begin
      axi_write(12'(addr), 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== DECERR)
        fail($sformatf("write to unmapped %03h answered %0d", addr, resp));
    end
    write_resp(12'h01C, 32'hFFFF_FFFF, DECERR);
    foreach (fields[i])
      rd_expect(fields[i].addr, fields[i].addr == ADDR_SNAP_INDEX ? 32'h1 : 32'h0);

    // read-only registers ignore writes
    foreach (read_only_addrs[i])
      write_resp(read_only_addrs[i], 32'hFFFF_FFFF, OKAY);
    rd_expect(ADDR_ID, ID_VALUE);
    rd_expect(ADDR_CONFIG, lanes | 32'h200, 32'hFFF);
    rd_expect(ADDR_STATUS, 0, 32'hFF);
    rd_expect(ADDR_PASS_STAMP, 0);
    rd_expect(ADDR_LATENCY0, 0);
    rd_expect(ADDR_SNAP_INDEX, 1);

    // read-write fields
    foreach (fields[i])
      foreach (rw_patterns[j]) begin
        value = j < 4 ? rw_patterns[j] : $urandom;
        wr(fields[i].addr, value);
        rd_expect(fields[i].addr, value & fields[i].mask);
      end

    // byte lanes
    foreach (fields[i]) begin
      wr(fields[i].addr, 0);
      expected = 0;
      for (int n = 0; n < 10; n++) begin
        value = $urandom;
        strobe = n < 4 ? 4'(1 << n) : 4'($urandom);
        axi_write(fields[i].addr, value, strobe, resp);
        expect_value("write response", resp, OKAY);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            expected[8*b +: 8] = value[8*b +: 8];
        rd_expect(fields[i].addr, expected & fields[i].mask);
      end
      wr(fields[i].addr, 0);
    end

    // read and write accepted in the same cycle
    for (int i = 1; i < 7; i++) begin
      expected = $urandom & fields[i].mask;
      value = $urandom;
      wr(fields[i].addr, expected);
      cfg_step();
      fork
        write_resp(fields[i].addr, value, OKAY, 1);
        axi_read(fields[i].addr, data, resp, 1);
      join
      if (write_accept_cycle != read_accept_cycle)
        fail("a read and a write offered together were not accepted in the same cycle");
      expect_value("read response", resp, OKAY);
      expect_value("register read together with its write", data, expected);
      rd_expect(fields[i].addr, value & fields[i].mask);
      wr(fields[i].addr, 0);
    end

    threshold_registers();

    // a refused push changes no register and sets its flags
    expect_errors(0, 0, "before the refused push");
    write_resp(ADDR_PASS_CTRL, 32'h0000_0003, SLVERR);
    rd_expect(ADDR_PASS_CTRL, 0);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after a push without a snapshot");
    check_irq_pin();
    wr(ADDR_IRQ_ENABLE, 1 << IRQ_REFUSED);
    check_irq_pin();
    expect_value("irq with the refusal enabled", irq, 1);

    // write one to clear
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_ERROR, 32'h7E);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after clearing other bits");
    axi_write(ADDR_IRQ_STATUS, 32'hF, 4'h0, resp);
    expect_value("write response", resp, OKAY);
    axi_write(ADDR_ERROR, 32'h7F, 4'hE, resp);
    expect_value("write response", resp, OKAY);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after writes without byte 0");
    wr(ADDR_IRQ_STATUS, 1 << IRQ_REFUSED);
    check_irq_pin();
    expect_value("irq after clearing", irq, 0);
    wr(ADDR_ERROR, 1 << ERR_PUSH);
    expect_errors(0, 0, "after clearing");

    // reference write to a lane that does not exist
    wr(ADDR_REF_INDEX, lanes << 3);
    write_resp(ADDR_REF_DATA, 32'hA5A5_A5A5, SLVERR);
    rd_expect(ADDR_REF_INDEX, lanes << 3);
    expect_errors(1 << ERR_REF, 1 << IRQ_REFUSED, "after a reference write beyond the lanes");
    wr(ADDR_REF_INDEX, 32'h200 | (63 << 3) | 7);
    write_resp(ADDR_REF_DATA, 32'h5A5A_5A5A, SLVERR);
    rd_expect(ADDR_REF_INDEX, 32'h200 | (63 << 3) | 7);
    clear_errors();
    wr(ADDR_REF_INDEX, 32'h0);
    write_resp(ADDR_REF_DATA, 32'h0, OKAY);
    rd_expect(ADDR_REF_INDEX, 32'h1);

    // empty capture commands
    wr(ADDR_COMMAND, 0);
    axi_write(ADDR_COMMAND, 1, 4'hE, resp);
    expect_value("write response", resp, OKAY);
    cfg_wait(20);
    rd_expect(ADDR_STATUS, 0, 32'h1);
    expect_errors(0, 0, "after empty commands");

    // capture refused while one runs, aborted by the cap reset
    wr(ADDR_IRQ_ENABLE, 32'hF);
    wr(ADDR_COMMAND, 1);
    cfg_wait(4);
    rd_expect(ADDR_STATUS, 1, 32'h3);
    write_resp(ADDR_COMMAND, 1, SLVERR);
    write_resp(ADDR_PASS_CTRL, 32'h0000_0001, SLVERR);
    expect_errors((1 << ERR_CAPTURE) | (1 << ERR_PUSH), 1 << IRQ_REFUSED, "after commands during a capture");
    clear_errors();
    reset_pulse(0, 1, 0);
    cfg_wait(40);
    rd_expect(ADDR_STATUS, 0, 32'h3);
    expect_errors(1 << ERR_CAP_RESET, 1 << IRQ_CAPTURE_ABORT, "after a cap reset during a capture");
    check_irq_pin();
    expect_value("irq after the abort", irq, 1);
    clear_errors();
    check_irq_pin();

    // random ready patterns on streams of back-to-back transfers
    bready_mode = 1;
    rready_mode = 1;
    ready_streams();
    bready_mode = 0;
    rready_mode = 0;
    expect_errors(0, 0, "after the streams");
  endtask

  // THRESHOLD writes set both thresholds, THRESHOLD1 writes channel 1's alone
  task automatic threshold_pair_expect(input logic [15:0] expected [2], input string when);
    logic [31:0] data;
    rd(ADDR_THRESHOLD, data);
    if (data !== {16'h0, expected[0]})
      fail($sformatf("THRESHOLD reads %08h %s, expected %04h", data, when, expected[0]));
    rd(ADDR_THRESHOLD1, data);
    if (data !== {16'h0, expected[1]})
      fail($sformatf("THRESHOLD1 reads %08h %s, expected %04h", data, when, expected[1]));
  endtask

  task automatic threshold_registers();
    logic [15:0] expected [2] = '{16'h0, 16'h0};
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0]  strobe;
    logic [1:0]  resp;
    bit          second;
    string       name;

    threshold_pair_expect(expected, "before the strobed writes");
    for (int n = 0; n < 40; n++) begin
      second = n < 8 ? n % 2 : $urandom_range(0, 1);
      name = "THRESHOLD";
      if (second)
        name = "THRESHOLD1";
      value = $urandom;
      strobe = n < 8 ? 4'(1 << (n / 2)) : 4'($urandom);
      axi_write(second ? ADDR_THRESHOLD1 : ADDR_THRESHOLD, value, strobe, resp);
      expect_value("threshold write response", resp, OKAY);
      for (int b = 0; b < 2; b++)
        if (strobe[b]) begin
          expected[1][8*b +: 8] = value[8*b +: 8];
          if (!second)
            expected[0][8*b +: 8] = value[8*b +: 8];
        end
      threshold_pair_expect(expected, $sformatf("after writing %08h to %s with strobes %04b", value, name, strobe));
    end

    // the offset above THRESHOLD1 has no register
    wr(ADDR_THRESHOLD, 32'h0000_1234);
    wr(ADDR_THRESHOLD1, 32'h0000_ABCD);
    expected = '{16'h1234, 16'hABCD};
    write_resp(ADDR_LAST + 4, 32'h0000_5A5A, DECERR);
    axi_write(ADDR_LAST + 4, 32'h0000_C3C3, 4'h3, resp);
    expect_value("strobed write above THRESHOLD1", resp, DECERR);
    axi_read(ADDR_LAST + 4, data, resp);
    expect_value("read above THRESHOLD1", resp, DECERR);
    threshold_pair_expect(expected, "after the accesses above THRESHOLD1");
    wr(ADDR_THRESHOLD, 0);
    expected = '{16'h0, 16'h0};
    threshold_pair_expect(expected, "after a THRESHOLD write of 0");
  endtask

  // writes and reads issued without a gap, so that responses follow each other closely
  task automatic ready_streams();
    logic [11:0] stream_write_addr [$];
    logic [31:0] write_data [$];
    logic [1:0]  write_expected [$];
    logic [11:0] stream_read_addr [$];
    logic [33:0] read_expected [$];
    logic [31:0] threshold = 0;
    logic [31:0] freq1 = 32'h0BAD_CAFE;
    int          choice;

    wr(ADDR_FREQ1, freq1);
    wr(ADDR_THRESHOLD, 0);
    for (int n = 0; n < 160; n++) begin
      choice = $urandom_range(0, 3);
      case (choice)
        0: begin
          stream_write_addr.push_back(12'h100 + 12'(4 * n));
          write_data.push_back($urandom);
          write_expected.push_back(DECERR);
        end
        default: begin
          threshold = $urandom;
          stream_write_addr.push_back(ADDR_THRESHOLD);
          write_data.push_back(threshold);
          write_expected.push_back(OKAY);
        end
      endcase
      choice = $urandom_range(0, 3);
      case (choice)
        0: begin
          stream_read_addr.push_back(ADDR_ID);
          read_expected.push_back({OKAY, ID_VALUE});
        end
        1: begin
          stream_read_addr.push_back(ADDR_FREQ1);
          read_expected.push_back({OKAY, freq1});
        end
        2: begin
          stream_read_addr.push_back(ADDR_CONFIG);
          read_expected.push_back({OKAY, 20'h0, 4'h2, 8'(lanes)});
        end
        default: begin
          stream_read_addr.push_back(12'h800 + 12'(4 * n));
          read_expected.push_back({DECERR, 32'h0});
        end
      endcase
    end

    // the monitor logs the previous response on the edge that ends wr, so clear a cycle later
    cfg_wait(2);
    b_log.delete();
    r_log.delete();
    fork
      begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_wstrb = 4'hF;
        foreach (stream_write_addr[i]) begin
          int waited = 0;
          axi_awaddr = stream_write_addr[i];
          axi_wdata = write_data[i];
          do begin
            @(posedge cfg_clk);
            if (++waited > AXI_TIMEOUT)
              fail("write stream stalled");
          end while (!axi_awready);
          @(negedge cfg_clk);
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      begin
        axi_arvalid = 1'b1;
        foreach (stream_read_addr[i]) begin
          int waited = 0;
          axi_araddr = stream_read_addr[i];
          do begin
            @(posedge cfg_clk);
            if (++waited > AXI_TIMEOUT)
              fail("read stream stalled");
          end while (!axi_arready);
          @(negedge cfg_clk);
        end
        axi_arvalid = 1'b0;
      end
    join
    cfg_wait(200);
    if (b_log.size() != stream_write_addr.size())
      fail($sformatf("%0d write responses for %0d writes", b_log.size(), stream_write_addr.size()));
    if (r_log.size() != stream_read_addr.size())
      fail($sformatf("%0d read responses for %0d reads", r_log.size(), stream_read_addr.size()));
    foreach (b_log[i])
      if (b_log[i] !== write_expected[i])
        fail($sformatf("write %0d of the stream to %03h answered %0d, expected %0d", i, stream_write_addr[i], b_log[i],
                       write_expected[i]));
    foreach (r_log[i])
      if (r_log[i][33:32] !== read_expected[i][33:32] ||
          (r_log[i][33:32] == OKAY && r_log[i][31:0] !== read_expected[i][31:0]))
        fail($sformatf("read %0d of the stream gave %09h, expected %09h", i, r_log[i], read_expected[i]));
    rd_expect(ADDR_THRESHOLD, threshold & 32'hFFFF);
    rd_expect(ADDR_THRESHOLD1, threshold & 32'hFFFF);
  endtask

  // core reset in the middle of a pass
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      release_cycle;
    prepare_passes(1);
    run_clear();
    run_sync_stamp();
    run_add(1, 0, pass_desc(1, 0));
    run_add(1, 1, pass_desc(1, 1));
    run_until_started(1, 4 * PASS_CYCLES);
    while (run_pushed < 2)
      run_poll();
    core_wait(3000);

    cfg_step();
    fork
      reset_pulse(1, 0, 0);
      begin
        cfg_wait(4);
        rd(ADDR_STATUS, data);
        if (!data[7])
          fail($sformatf("STATUS %08h does not show the core side in reset", data));
      end
    join
    release_cycle = core_cycle;

    // a push in the first cycle after the reset, refused for one reason or the other
    axi_write(ADDR_PASS_CTRL, pass_desc(1, 0)[127:96], 4'hF, resp, 1);
    expect_value("push right after the core reset", resp, SLVERR);
    rd(ADDR_ERROR, data);
    if (data[ERR_PUSH] == 0 && data[ERR_CORE_RESET] == 0 || (data & ~32'h21) != 0)
      fail($sformatf("ERROR %02h after a push right after the core reset", data));
    rd(ADDR_CYCLE, data);
    if (data > core_cycle - release_cycle)
      fail($sformatf("CYCLE is %0d, %0d cycles after the core reset", data, core_cycle - release_cycle));
    rd_expect(ADDR_STATUS, 0, 32'hFF);
    clear_errors();

    // no pass comes back and passes are refused until references and capture are redone
    core_wait(PASS_CYCLES);
    if (records_seen.size() != 0)
      fail("records after the core reset");
    rd_expect(ADDR_STATUS, 0, 32'hFF);
    push_pass(pass_desc(1, 0), SLVERR);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after a push without references");
    clear_errors();
    load_refs(2'b11);
    push_pass(pass_desc(1, 0), SLVERR);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after a push without a snapshot");
    clear_errors();
    capture_full();
    check_snapshot();
    run_set_passes(1, 0, 1, 8 * PASS_CYCLES);
    check_records("pass after the core reset");
    rd_expect(ADDR_ERROR, 0);
  endtask

  // cap reset in the middle of a capture
  task automatic test_reset_cap();
    logic [31:0] data;
    load_refs(2'b11);
    wr(ADDR_THRESHOLD, offsets_threshold[0]);
    wr(ADDR_IRQ_ENABLE, 32'hF);
    capture_start();
    if (fast_captures)
      set_cap_speed(1);
    dfe_sent = 0;
    fork
      dfe_stream(0, SAMPLES, 4);
    join_none
    wait (dfe_sent >= 500 * 16);
    set_cap_speed(0);
    wait (dfe_sent >= 500 * 16 + 21);
    cfg_step();
    fork
      reset_pulse(0, 1, 0);
      begin
        #(RESET_NS / 2);
        dfe_stop();
      end
    join

    // a new capture in the first cycle after the reset
    write_resp(ADDR_COMMAND, 1, OKAY, 1);
    if (fast_captures)
      set_cap_speed(1);
    dfe_stream(0, SAMPLES, 4);
    set_cap_speed(0);
    wait_status(32'h3, 32'h2, 2000, "the end of the capture");
    expect_errors(1 << ERR_CAP_RESET, (1 << IRQ_CAPTURE_ABORT) | (1 << IRQ_CAPTURE_DONE), "after the second capture");
    clear_errors();
    check_snapshot();
    run_set_passes(1, 0, 2, 8 * PASS_CYCLES);
    check_records("passes after the cap reset");
    rd_expect(ADDR_ERROR, 0);
  endtask

  // cfg reset in the middle of a pass
  task automatic test_reset_cfg();
    logic [31:0] data;
    prepare_passes(1);
    wr(ADDR_IRQ_ENABLE, 32'hF);
    run_clear();
    run_sync_stamp();
    run_add(1, 0, pass_desc(1, 0));
    run_add(1, 1, pass_desc(1, 1));
    run_until_started(1, 4 * PASS_CYCLES);
    while (run_pushed < 2)
      run_poll();
    core_wait(2000);

    cfg_step();
    reset_pulse(0, 0, 1);

    // the threshold again in the first cycle after the reset, before the scan takes it
    write_resp(ADDR_THRESHOLD, offsets_threshold[0], OKAY, 1);
    expect_errors(0, 0, "after the cfg reset");
    rd_expect(ADDR_THRESHOLD1, offsets_threshold[0]);
    foreach (cfg_reset_addrs[i])
      rd_expect(cfg_reset_addrs[i], 0);
    rd(ADDR_STATUS, data);
    if (data[4:1] != 4'hF)
      fail($sformatf("STATUS %08h after the cfg reset, the pass should be running", data));
    wr(ADDR_IRQ_ENABLE, 32'hF);
    run_sync_stamp();
    run_until_idle(6 * PASS_CYCLES);
    if (run_stamp.size() != 2)
      fail("passes lost or added by the cfg reset");
    expect_run();
    check_records("passes across the cfg reset");
    expect_errors(0, 1 << IRQ_PASS_DONE, "after the passes");
    check_irq_pin();
    clear_errors();

    // nothing follows
    core_wait(PASS_CYCLES);
    rd_expect(ADDR_STATUS, 0, 32'h70);
    rd(ADDR_PASS_STAMP, data);
    expect_value("PASS_STAMP after the passes", data, run_last_stamp);
    expect_errors(0, 0, "long after the passes");
    if (records_seen.size() != 0)
      fail("records after the passes");

    // both thresholds cleared by the cfg reset alone
    wr(ADDR_THRESHOLD1, 32'h0000_4321);
    cfg_step();
    reset_pulse(0, 0, 1);
    cfg_wait(4);
    rd_expect(ADDR_THRESHOLD, 0);
    rd_expect(ADDR_THRESHOLD1, 0);
  endtask

  // random traffic on every port, stopped by a reset of everything
  bit traffic_stop = 0;
  int traffic_running = 0;

  task automatic random_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] addr;
    traffic_running++;
    while (!traffic_stop) begin
      addr = $urandom_range(0, 3) == 0 ? 12'($urandom) & 12'hFFC : 12'(4 * $urandom_range(0, ADDR_LAST / 4));
      if ($urandom_range(0, 1))
        axi_write(addr, $urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 3), 4'($urandom), resp);
      else
        axi_read(addr, data, resp);
    end
    traffic_running--;
  endtask

  task automatic random_dfe();
    traffic_running++;
    while (!traffic_stop)
      dfe_stream(0, $urandom_range(1, 200), $urandom_range(1, 6), 1);
    traffic_running--;
  endtask

  task automatic random_start(input int length_ns);
    traffic_stop = 0;
    bready_mode = 1;
    rready_mode = 1;
    res_ready_mode = 1;
    fork
      random_axi();
      random_dfe();
    join_none
    #(length_ns);
  endtask

  task automatic reset_everything();
    traffic_stop = 1;
    dfe_abort = 1;
    reset_pulse(1, 1, 1);
    wait (traffic_running == 0);
    dfe_abort = 0;
    bready_mode = 0;
    rready_mode = 0;
    res_ready_mode = 0;
  endtask

  task automatic check_after_full_reset();
    logic [31:0] data;
    rd_expect(ADDR_STATUS, 0, 32'hFF);
    expect_errors(0, 0, "after resetting everything");
    foreach (cfg_reset_addrs[i])
      rd_expect(cfg_reset_addrs[i], 0);
    rd_expect(ADDR_THRESHOLD, 0);
    rd_expect(ADDR_THRESHOLD1, 0);
    rd_expect(ADDR_PASS_STAMP, 0);
    rd_expect(ADDR_LATENCY0, 0);
    rd_expect(ADDR_LATENCY1, 0);
    if (irq !== 1'b0 || res_valid !== 1'b0)
      fail("irq or res_valid high after resetting everything");
  endtask

  // partial captures, aborted by the next reset
  localparam int SWEEP_WORDS = 4;

  task automatic check_partial_capture(input int first_expected);
    check_snap_word(0, first_expected, 1);
    check_snap_word(1, first_expected + 1, 0);
    check_snap_word(SWEEP_WORDS - 1, first_expected + SWEEP_WORDS - 1, 1);
  endtask

  // resets together at the minimum length from random states
  task automatic test_reset_all();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int round = 0; round < 5; round++) begin
      random_start($urandom_range(2000, 20000));
      // align the end of the reset with a cfg edge for the access that follows
      cfg_step();
      reset_everything();
      axi_read(ADDR_ID, data, resp, 1);
      expect_value("ID read right after the resets", {resp, data}, {OKAY, ID_VALUE});
      records_seen.delete();
      cfg_wait(8);
      check_after_full_reset();
    end
    capture_start();
    dfe_stream(0, 16 * (SWEEP_WORDS + 2), 4);
    check_partial_capture(0);
    reset_pulse(0, 1, 0);
    cfg_wait(40);
    expect_errors(1 << ERR_CAP_RESET, 1 << IRQ_CAPTURE_ABORT, "after the partial capture");
  endtask

  // resets swept over the cycles of a capture word transfer and of a command round trip

  task automatic find_first_word(input int near, output int first);
    logic [127:0] value;
    read_snap_word(0, 1, value);
    first = -1;
    for (int w = near - 40; w <= near + 4; w++)
      if (w >= 0 && w < WORDS && snap_words[w] == value)
        first = w;
    if (first < 0)
      fail($sformatf("snapshot word 0 %032h is none of the words sent near word %0d", value, near));
  endtask

  task automatic sweep_fifo(input int mode);
    logic [31:0] data;
    int          target;
    int          first;
    string       name = mode == 0 ? "cap" : mode == 1 ? "core" : "all";
    capture_start();
    dfe_sent = 0;
    fork
      dfe_stream(0, SAMPLES, 4);
    join_none
    for (int k = 0; k < 24; k++) begin
      target = (dfe_sent / 16 + 2) * 16;
      wait (dfe_sent >= target);
      repeat (k)
        @(posedge cap_clk);
      @(negedge cap_clk);
      if (mode == 1)
        reset_pulse(1, 0, 0);
      else begin
        reset_pulse(0, 1, mode == 2);
        dfe_stop();
      end
      cfg_wait(40);
      rd(ADDR_ERROR, data);
      if (mode == 0 && data != (1 << ERR_CAP_RESET) || mode != 0 && (data & ~(32'h1 << ERR_CAP_RESET)) != 0)
        fail($sformatf("ERROR %02h after the %s reset at offset %0d", data, name, k));
      rd_expect(ADDR_STATUS, 0, 32'h3);
      clear_errors();

      if (mode == 1) begin
        // the word after a drop carries the gap mark, so let it pass before the next capture
        target = dfe_sent + 48;
        wait (dfe_sent >= target);
        write_resp(ADDR_COMMAND, 1, OKAY);
        target = dfe_sent + 16 * (SWEEP_WORDS + 2);
        wait (dfe_sent >= target);
        find_first_word(target / 16 - SWEEP_WORDS - 2, first);
        check_partial_capture(first);
        expect_errors(0, 0, $sformatf("after the partial capture at offset %0d", k));
      end else begin
        write_resp(ADDR_COMMAND, 1, OKAY);
        dfe_sent = 0;
        fork
          dfe_stream(0, SAMPLES, 4);
        join_none
        wait (dfe_sent >= 16 * (SWEEP_WORDS + 2));
        check_partial_capture(0);
      end
    end
    reset_pulse(0, 1, 0);
    dfe_stop();
    cfg_wait(40);
    clear_errors();
  endtask

  logic [1:0] background_resp;
  bit         background_done;

  task automatic background_push();
    background_done = 0;
    axi_write(ADDR_PASS_CTRL, 32'h0000_0003, 4'hF, background_resp);
    background_done = 1;
  endtask

  task automatic sweep_command(input int mode);
    logic [31:0] data;
    logic [1:0]  resp;
    string       name = mode == 0 ? "cfg" : mode == 1 ? "core" : "all";
    for (int k = 0; k < 24; k++) begin
      fork
        background_push();
      join_none
      @(write_accepted);
      repeat (k)
        @(posedge core_clk);
      @(negedge core_clk);
      reset_pulse(mode != 0, 0, mode != 1);
      cfg_wait(100);
      if (mode == 1) begin
        if (!background_done || background_resp !== SLVERR)
          fail($sformatf("push answered %0d (done %0d) across a core reset at offset %0d", background_resp,
                         background_done, k));
        rd(ADDR_ERROR, data);
        if (data[ERR_PUSH] == 0 && data[ERR_CORE_RESET] == 0 || (data & ~32'h21) != 0)
          fail($sformatf("ERROR %02h after a push across a core reset at offset %0d", data, k));
        rd_expect(ADDR_IRQ_STATUS, 1 << IRQ_REFUSED);
        clear_errors();
      end else
        expect_errors(0, 0, $sformatf("after the %s reset at offset %0d", name, k));
      cfg_wait(200);
      expect_errors(0, 0, $sformatf("long after the %s reset at offset %0d", name, k));
      rd_expect(ADDR_STATUS, 0, 32'h71);
      write_resp(ADDR_PASS_CTRL, 32'h0000_0003, SLVERR);
      expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, $sformatf("after the push following offset %0d", k));
      clear_errors();
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [1:0]  resp;
    random_start($urandom_range(2000, 10000));
    cfg_step();
    reset_everything();
    axi_read(ADDR_ID, data, resp, 1);
    expect_value("ID read right after the resets", {resp, data}, {OKAY, ID_VALUE});
    records_seen.delete();
    cfg_wait(8);
    check_after_full_reset();
    for (int mode = 0; mode < 3; mode++)
      sweep_fifo(mode);
    for (int mode = 0; mode < 3; mode++)
      sweep_command(mode);
  endtask

  // result stream backpressure with a queued pass behind a stalled scan
  localparam int SCAN_STALL = 3000;

  task automatic test_backpressure();
    bready_mode = 1;
    rready_mode = 1;
    res_stall_cycles = SCAN_STALL;
    res_ready_mode = 4;
    run_measure = 0;
    run_set_passes(1, 0, 3, 40 * PASS_CYCLES);
    check_records("passes under backpressure");
    if (run_stamp[1] - run_stamp[0] < PASS_CYCLES + SCAN_STALL)
      fail($sformatf("the queued pass started %0d cycles after the stalled one", run_stamp[1] - run_stamp[0]));
    rd_expect(ADDR_ERROR, 0);
    bready_mode = 0;
    rready_mode = 0;
    res_ready_mode = 0;
  endtask

  // refused commands and capture errors
  task automatic test_refused();
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [127:0] desc = pass_desc(1, 0);
    logic [127:0] only0 = with_ctrl(desc, 1, -1, 8'hA0);
    int           base_top = 64 - lanes;
    logic [31:0]  reset_bits = (32'h1 << ERR_CORE_RESET) | (32'h1 << ERR_SNAP_READ);

    wr(ADDR_IRQ_ENABLE, 32'hF);
    push_pass(desc, SLVERR);
    rd_expect(ADDR_PASS_CTRL, 0);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after a push without a snapshot");
    clear_errors();

    // every command while the core side is held in reset
    cfg_step();
    core_rst_n = 1'b0;
    cfg_wait(8);
    rd_expect(ADDR_STATUS, 32'h80, 32'h80);
    write_resp(ADDR_COMMAND, 1, SLVERR);
    write_resp(ADDR_PASS_CTRL, desc[127:96], SLVERR);
    write_resp(ADDR_REF_DATA, 32'h1234_5678, SLVERR);
    expect_errors(1 << ERR_CORE_RESET, 1 << IRQ_REFUSED, "after commands during the core reset");
    clear_errors();
    axi_read(ADDR_SNAP_DATA, data, resp);
    expect_value("SNAP_DATA read during the core reset", resp, SLVERR);
    rd(ADDR_ERROR, data);
    if ((data & reset_bits) == 0 || (data & ~reset_bits) != 0)
      fail($sformatf("ERROR %02h after a snapshot read during the core reset", data));
    rd_expect(ADDR_REF_INDEX, 0);
    rd_expect(ADDR_SNAP_INDEX, 0);
    rd_expect(ADDR_PASS_CTRL, 0);
    clear_errors();
    core_wait(100);
    core_rst_n = 1'b1;
    cfg_wait(20);
    rd_expect(ADDR_STATUS, 0, 32'hFF);

    // lost words: one sample too early aborts the capture
    capture_start();
    write_resp(ADDR_COMMAND, 1, SLVERR);
    write_resp(ADDR_PASS_CTRL, desc[127:96], SLVERR);
    expect_errors((1 << ERR_CAPTURE) | (1 << ERR_PUSH), 1 << IRQ_REFUSED, "after commands during a capture");
    clear_errors();
    dfe_stream(0, 40 * 16, 4);
    rd_expect(ADDR_STATUS, 1, 32'h3);
    dfe_stream(40 * 16, 64, 3);
    wait_status(32'h3, 32'h0, 200, "the capture to abort");
    expect_errors(1 << ERR_LOST_WORDS, 1 << IRQ_CAPTURE_ABORT, "after samples too close together");
    clear_errors();

    // pushes refused for missing references, enables and base
    capture_full();
    wr(ADDR_THRESHOLD, offsets_threshold[0]);
    push_pass(desc, SLVERR);
    load_refs(2'b01);
    rd_expect(ADDR_STATUS, 32'h6, 32'hE);
    push_pass(with_ctrl(desc, 3, -1, -1), SLVERR);
    push_pass(with_ctrl(desc, 0, -1, -1), SLVERR);
    push_pass(with_ctrl(only0, -1, base_top + 1, -1), SLVERR);
    push_pass(with_ctrl(only0, -1, 63, -1), SLVERR);
    rd_expect(ADDR_PASS_CTRL, 0);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after refused pushes");
    clear_errors();

    // channel 0 alone, with a full queue and refused writes behind it
    run_clear();
    run_sync_stamp();
    push_pass(only0, OKAY);
    run_add(1, 0, only0);
    run_pushed = 1;
    rd_expect(ADDR_PASS_CTRL, only0[127:96], PASS_CTRL_MASK);
    write_resp(ADDR_COMMAND, 1, SLVERR);
    for (int n = 1; n < 4; n++) begin
      logic [127:0] next = with_ctrl(only0, -1, -1, 8'hA0 + n);
      rd(ADDR_STATUS, data);
      if (data[6:5] == 2) begin
        push_pass(next, SLVERR);
        break;
      end
      push_pass(next, OKAY);
      run_add(1, 0, next);
      run_pushed++;
      if (n == 3)
        fail("queue of two never full");
    end
    rd_expect(ADDR_STATUS, 32'h10, 32'h10);
    wr(ADDR_REF_INDEX, 0);
    write_resp(ADDR_REF_DATA, ~ref_words[0], SLVERR);
    rd_expect(ADDR_REF_INDEX, 0);
    expect_errors((1 << ERR_CAPTURE) | (1 << ERR_PUSH) | (1 << ERR_REF), 1 << IRQ_REFUSED,
                  "after commands during passes");
    clear_errors();
    run_until_idle(10 * PASS_CYCLES);
    expect_run();
    check_records("channel 0 passes");
    expect_errors(0, 1 << IRQ_PASS_DONE, "after the channel 0 passes");
    clear_errors();

    // both channels at the top of the region, with a refused write mid-pass
    wr(ADDR_REF_INDEX, 32'h200);
    for (int index = 0; index < lanes * 8; index++)
      write_resp(ADDR_REF_DATA, ref_words[lanes * 8 + index], OKAY);
    rd_expect(ADDR_STATUS, 32'hE, 32'hE);
    run_clear();
    run_sync_stamp();
    run_add(1, 0, with_ctrl(desc, -1, base_top, 8'hB0));
    run_add(1, 0, with_ctrl(desc, -1, 0, 8'hB1));
    run_until_started(1, 4 * PASS_CYCLES);
    wr(ADDR_REF_INDEX, 32'h200 | (3 << 3));
    write_resp(ADDR_REF_DATA, 32'hFFFF_0000, SLVERR);
    rd_expect(ADDR_REF_INDEX, 32'h200 | (3 << 3));
    expect_errors(1 << ERR_REF, 1 << IRQ_REFUSED, "after a reference write mid-pass");
    clear_errors();
    run_until_idle(8 * PASS_CYCLES);
    expect_run();
    check_records("passes at both ends of the region");
    rd_expect(ADDR_ERROR, 0);
  endtask

  // one push gives one pass, one completion one interrupt
  task automatic finish_at_parity(input int expected, input bit aligned);
    int waited = 0;
    res_ready_mode = 3;
    res_ready = 1'b1;
    while (records_seen.size() < expected - 4) begin
      @(posedge core_clk);
      if (++waited > 20 * PASS_CYCLES)
        fail("records missing");
    end
    @(negedge core_clk);
    res_ready = 1'b0;
    core_wait(4);
    // one record at a time up to the last one
    while (records_seen.size() < expected - 1) begin
      if (++waited > 20 * PASS_CYCLES)
        fail("records missing");
      if (res_valid) begin
        res_ready = 1'b1;
        core_wait(1);
        res_ready = 1'b0;
      end
      core_wait(1);
    end
    while (!res_valid) begin
      if (++waited > 20 * PASS_CYCLES)
        fail("last record missing");
      core_wait(1);
    end
    core_wait(7);
    // the next core edge coincides with a cfg rising edge when cfg_clk is low here
    while (cfg_clk != !aligned)
      core_wait(1);
    res_ready = 1'b1;
    core_wait(1);
    res_ready = 1'b0;
    res_ready_mode = 0;
  endtask

  task automatic pass_once(input int index, input bit aligned);
    logic [31:0]  data;
    logic [127:0] desc = with_ctrl(pass_desc(1, 0), -1, -1, 8'h80 + index);
    int           expected = int'(pass_counts(1, 0)[15:0]) + int'(pass_counts(1, 0)[31:16]);
    int           started = run_stamp.size();
    if (index % 2)
      cfg_step();
    push_pass(desc, OKAY);
    run_add(1, 0, desc);
    run_pushed++;
    run_until_started(started + 1, 4 * PASS_CYCLES);
    finish_at_parity(expected, aligned);
    run_until_idle(4 * PASS_CYCLES);
    if (run_stamp.size() != started + 1)
      fail("one push gave more than one pass");
    expect_pass(1, 0, desc, run_stamp[started]);
    check_records($sformatf("crossing pass %0d", index));
    expect_errors(0, 1 << IRQ_PASS_DONE, $sformatf("after crossing pass %0d", index));
    check_irq_pin();
    wr(ADDR_IRQ_STATUS, 1 << IRQ_PASS_DONE);
    cfg_wait(300);
    expect_errors(0, 0, $sformatf("after clearing crossing pass %0d", index));
  endtask

  task automatic quiet_after_reset(input string what);
    logic [31:0] data;
    core_wait(1000);
    rd_expect(ADDR_STATUS, 0, 32'h71);
    expect_errors(0, 0, what);
    if (records_seen.size() != 0)
      fail($sformatf("records %s", what));
  endtask

  // core reset released in a core cycle that starts with a cfg rising edge, or in the one after
  task automatic core_reset_at(input bit cfg_edge_first);
    core_rst_n = 1'b0;
    #(RESET_NS);
    if (cfg_edge_first)
      @(posedge cfg_clk);
    else
      @(negedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // CYCLE is read at cfg edges, so its parity shows the cfg/core alignment since the core reset
  task automatic cycle_parity(output logic parity);
    logic [31:0] first;
    logic [31:0] again;
    rd(ADDR_CYCLE, first);
    rd(ADDR_CYCLE, again);
    if (first[0] != again[0])
      fail("CYCLE parity at cfg edges changes without a core reset");
    parity = first[0];
  endtask

  // The core reset spans the push of stream word 12, so word 13 reaches the FIFO with the gap
  // mark and becomes word 0 of a capture that starts as soon as the core side takes it.
  localparam int RESTART_WORD = 13;

  task automatic capture_after_core_reset(input bit cfg_edge_first, output logic parity);
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [127:0] value;
    int           attempts = 0;
    int           first = -1;
    int           word;

    reset_pulse(0, 1, 0);
    cfg_wait(4);
    stim_kind = STIM_VECTORS;
    dfe_sent = 0;
    fork
      dfe_stream(0, 2 * SAMPLES, 4);
    join_none
    wait (dfe_sent >= 16 * RESTART_WORD - 2);
    core_reset_at(cfg_edge_first);
    do begin
      axi_write(ADDR_COMMAND, 1, 4'hF, resp, 1);
      attempts++;
    end while (resp === SLVERR && attempts < 4);
    expect_value("capture command after the core reset", resp, OKAY);
    rd(ADDR_ERROR, data);
    if (data != (attempts > 1 ? 32'h1 << ERR_CORE_RESET : 0))
      fail($sformatf("ERROR %02h after %0d capture commands following the core reset", data, attempts));
    clear_errors();

    if (fast_captures)
      set_cap_period(FULL_RATE_CAP_PERIOD * core_period);
    wait (dfe_sent >= 16 * (RESTART_WORD + WORDS + 2));
    wait_status(32'h3, 32'h2, 200, "the end of the capture after the core reset");
    dfe_stop();
    set_cap_speed(0);

    // exactly one capture done event
    expect_errors(0, 1 << IRQ_CAPTURE_DONE, "after the capture following the core reset");
    check_irq_pin();
    wr(ADDR_IRQ_STATUS, 1 << IRQ_CAPTURE_DONE);
    cfg_wait(100);
    expect_errors(0, 0, "after clearing capture done");

    // words against the model, from the first word after the reset
    read_snap_word(0, 1, value);
    for (int w = RESTART_WORD - 4; w <= RESTART_WORD + 4; w++)
      if (front_word(w) == value)
        first = w;
    if (first != RESTART_WORD)
      fail($sformatf("snapshot word 0 is stream word %0d, expected word %0d after the core reset", first, RESTART_WORD));
    foreach (snap_check_words[i]) begin
      word = snap_check_words[i];
      read_snap_word(word, 1, value);
      if (value !== front_word(first + word))
        fail($sformatf("snapshot word %0d is %032h, expected %032h", word, value, front_word(first + word)));
    end
    for (int w = 1; w < 5; w++) begin
      read_snap_word(w, 1, value);
      if (value !== front_word(first + w))
        fail($sformatf("snapshot word %0d is %032h, expected %032h", w, value, front_word(first + w)));
    end
    read_snap_word(WORDS - 1, 1, value);
    if (value !== front_word(first + WORDS - 1))
      fail($sformatf("last snapshot word is %032h, expected %032h", value, front_word(first + WORDS - 1)));

    cycle_parity(parity);
    $display("note: capture after a core reset, %0d command(s), CYCLE parity %0d", attempts, parity);
  endtask

  task automatic test_crossing();
    logic [31:0] data;
    logic        parity [2];
    wr(ADDR_IRQ_ENABLE, 32'hF);
    prepare_passes(1);
    expect_errors(0, 0, "after the capture");
    cycle_parity(parity[0]);
    run_clear();
    run_sync_stamp();
    pass_once(0, 1);

    // cfg reset alone after one pass done event
    cfg_step();
    reset_pulse(0, 0, 1);
    write_resp(ADDR_THRESHOLD, offsets_threshold[0], OKAY, 1);
    wr(ADDR_IRQ_ENABLE, 32'hF);
    quiet_after_reset("after the cfg reset with odd toggles");
    rd(ADDR_PASS_STAMP, data);
    run_last_stamp = data;

    pass_once(1, 0);
    pass_once(2, 1);
    pass_once(3, 0);

    // two snapshot reads make the command count odd where it was even
    rd(ADDR_SNAP_DATA, data);
    rd(ADDR_SNAP_DATA, data);
    cfg_step();
    reset_pulse(0, 0, 1);
    write_resp(ADDR_THRESHOLD, offsets_threshold[0], OKAY, 1);
    wr(ADDR_IRQ_ENABLE, 32'hF);
    quiet_after_reset("after the second cfg reset");
    rd(ADDR_PASS_STAMP, data);
    run_last_stamp = data;
    pass_once(4, 1);
    clear_errors();
    test_backpressure();
    expect_errors(0, 1 << IRQ_PASS_DONE, "after the passes under backpressure");
    clear_errors();

    // core resets after an odd and an even number of events
    cfg_step();
    reset_pulse(1, 0, 0);
    quiet_after_reset("after the core reset");
    write_resp(ADDR_PASS_CTRL, 32'h0000_0003, SLVERR);
    expect_errors(1 << ERR_PUSH, 1 << IRQ_REFUSED, "after a push following the core reset");
    clear_errors();
    cfg_step();
    reset_pulse(1, 0, 0);
    quiet_after_reset("after the second core reset");

    // capture done at the other alignment, the capture starting right after a core reset
    core_reset_at(0);
    cfg_wait(8);
    cycle_parity(parity[1]);
    capture_after_core_reset(parity[1] == parity[0], parity[1]);
    if (parity[1] == parity[0])
      fail("the capture after the core reset has the alignment of the first one");
  endtask

  // energy sums near 2^24
  // A constant sample of (384, 352) gives y = (24, 22) and decimated samples of (23, 21) with
  // F = 0. Each lane then sees (23 P + 21 Q, 21 P - 23 Q), P and Q being the sums of its I and Q
  // chips. The counts of -1 chips below put most lanes just above 2^24, where the carry into
  // bit 24 of the energy sum matters, and a few just below it.
  localparam logic [23:0] LIMIT_SAMPLE = {12'd384, 12'd352};
  localparam int          LIMIT_SETS   = 32;

  int limit_negative_i [LIMIT_SETS] = '{122, 124, 1, 14, 115, 5, 96, 30, 46, 123, 112, 128, 122, 128, 116, 90,
                                         6, 121, 123, 38, 33, 89, 123, 37, 38, 0, 104, 6, 0, 39, 12, 0};
  int limit_negative_q [LIMIT_SETS] = '{95, 37, 83, 107, 22, 94, 6, 121, 0, 33, 109, 37, 21, 79, 25, 4,
                                         97, 29, 96, 126, 4, 1, 30, 127, 0, 94, 0, 9, 0, 4, 104, 49};

  function automatic logic [31:0] limit_ref(input int channel, input int lane, input int word);
    int          set = (channel * lanes + lane) % LIMIT_SETS;
    int          negative = word < 4 ? limit_negative_i[set] : limit_negative_q[set];
    logic [31:0] chips;
    for (int c = 0; c < 32; c++)
      chips[c] = 32 * (word % 4) + c < negative;
    return chips;
  endfunction

  // phase index 0 throughout, so C = 127 and S = 0
  function automatic longint constant_sum(input longint chips_i, input longint chips_q);
    longint x_i;
    longint x_q;
    longint d_i;
    longint d_q;
    longint a_i;
    longint a_q;
    stim_kind = STIM_CONSTANT;
    x_i = longint'($signed(front_output(100, 0)));
    x_q = longint'($signed(front_output(100, 1)));
    d_i = (8 * ((x_i * 127) >>> 7)) >>> 3;
    d_q = (8 * ((x_q * 127) >>> 7)) >>> 3;
    a_i = d_i * chips_i + d_q * chips_q;
    a_q = d_q * chips_i - d_i * chips_q;
    return a_i * a_i + a_q * a_q;
  endfunction

  function automatic longint limit_sum(input int channel, input int lane);
    int set = (channel * lanes + lane) % LIMIT_SETS;
    return constant_sum(128 - 2 * limit_negative_i[set], 128 - 2 * limit_negative_q[set]);
  endfunction

  function automatic int limit_energy(input int channel, input int lane, input int shift);
    longint energy = limit_sum(channel, lane) >> shift;
    return energy > 65535 ? 65535 : int'(energy);
  endfunction

  function automatic logic [127:0] limit_desc(input int tag, input int shift, input bit overwrite);
    logic [31:0] ctrl = (32'(tag) << 16) | (32'(shift) << 4) | (32'h1 << 3) | (32'(overwrite) << 2) | 32'h3;
    return {ctrl, 32'h0, 16'd1029, 32'h0, 16'd0};
  endfunction

  task automatic limit_expect(input int tag, input int shift, input bit overwrite, input int threshold0,
                              input int threshold1, input int stored_shift, input logic [31:0] stamp);
    logic [63:0] record;
    int          energy;
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < lanes; lane++)
        for (int bin = 0; bin < 16; bin++) begin
          energy = limit_energy(channel, lane, shift);
          if (!overwrite)
            energy += limit_energy(channel, lane, stored_shift);
          if (energy > 65535)
            energy = 65535;
          if (energy > (channel == 0 ? threshold0 : threshold1)) begin
            record = {stamp[28:0], 8'(tag), 1'(channel), 6'(lane), 4'(bin), 16'(energy)};
            expected_records[channel].push_back(record);
          end
        end
  endtask

  // THRESHOLD alone, which sets both channels' thresholds
  task automatic limit_pass(input int tag, input int shift, input bit overwrite, input int threshold,
                            input int stored_shift);
    logic [127:0] desc = limit_desc(tag, shift, overwrite);
    wr(ADDR_THRESHOLD, threshold);
    rd_expect(ADDR_THRESHOLD1, threshold);
    run_clear();
    run_sync_stamp();
    run_add(0, 0, desc);
    run_until_idle(6 * PASS_CYCLES);
    limit_expect(tag, shift, overwrite, threshold, threshold, stored_shift, run_stamp[0]);
    check_records($sformatf("pass %02h on the constant snapshot", tag));
  endtask

  // two lane energies of an overwrite pass that leave lanes of both channels below, between and above
  task automatic limit_split(input int shift, output int low, output int high);
    int energies [$];
    int count [3];
    int spread;
    int best = 0;
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < lanes; lane++)
        energies.push_back(limit_energy(channel, lane, shift));
    foreach (energies[i])
      foreach (energies[j])
        if (energies[j] > energies[i]) begin
          spread = lanes;
          for (int channel = 0; channel < 2; channel++) begin
            count = '{0, 0, 0};
            for (int lane = 0; lane < lanes; lane++) begin
              int energy = energies[channel * lanes + lane];
              count[energy <= energies[i] ? 0 : energy <= energies[j] ? 1 : 2]++;
            end
            for (int k = 0; k < 3; k++)
              if (count[k] < spread)
                spread = count[k];
          end
          if (spread > best) begin
            best = spread;
            low = energies[i];
            high = energies[j];
          end
        end
    if (best == 0)
      fail("no pair of lane energies splits the lanes of both channels");
    $display("note: split thresholds %0d and %0d, at least %0d lanes of each channel in each band", low, high, best);
  endtask

  // Pass 63 scans with channel 0 high and channel 1 low. Its scan is held by res_ready low while
  // pass 64 waits in the queue, and the thresholds written then, the other way round, must reach
  // pass 64 and not the scan already running.
  task automatic limit_threshold_swap();
    logic [127:0] desc [2];
    logic [31:0]  status;
    int           low;
    int           high;
    int           waited = 0;

    desc[0] = limit_desc(8'h63, 9, 1);
    desc[1] = limit_desc(8'h64, 9, 1);
    limit_split(9, low, high);
    wr(ADDR_THRESHOLD, high);
    wr(ADDR_THRESHOLD1, low);
    res_ready_mode = 2;
    run_clear();
    run_sync_stamp();
    for (int i = 0; i < 2; i++) begin
      push_pass(desc[i], OKAY);
      run_add(0, 0, desc[i]);
      run_pushed++;
    end

    // the channels run two cycles apart, so both scans have started well after the first record
    while (!res_valid) begin
      if (++waited > 4 * PASS_CYCLES)
        fail("no record from pass 63");
      core_wait(1);
    end
    core_wait(1000);
    run_poll();
    if (run_stamp.size() != 1 || run_status[6:4] != 3'b011)
      fail($sformatf("pass 64 not queued behind the held scan, STATUS %08h", run_status));
    wr(ADDR_THRESHOLD, low);
    wr(ADDR_THRESHOLD1, high);
    rd_expect(ADDR_THRESHOLD, low);
    rd_expect(ADDR_THRESHOLD1, high);
    rd(ADDR_STATUS, status);
    if (status[6:4] != 3'b011 || !res_valid)
      fail($sformatf("the scan of pass 63 ended before the thresholds changed, STATUS %08h", status));
    res_ready_mode = 0;
    run_until_idle(4 * PASS_CYCLES);
    limit_expect(8'h63, 9, 1, high, low, 0, run_stamp[0]);
    limit_expect(8'h64, 9, 1, low, high, 0, run_stamp[1]);
    check_records("thresholds swapped during a held scan");
  endtask

  task automatic test_limits();
    logic [127:0] value;
    logic [127:0] expected;
    int           mark;

    // a core reset and a cap reset among words in flight, then the capture, all at the full rate
    wr(ADDR_IRQ_ENABLE, 32'hF);
    reset_pulse(0, 1, 0);
    cfg_wait(4);
    set_cap_period(FULL_RATE_CAP_PERIOD * core_period);
    stim_constant = LIMIT_SAMPLE;
    dfe_constant = 1;
    dfe_sent = 0;
    fork
      dfe_stream(0, 16 * (WORDS + 160), 4);
    join_none
    wait (dfe_sent >= 16 * 40 + 5);
    reset_pulse(1, 0, 0);
    mark = dfe_sent + 16 * 30 + 9;
    wait (dfe_sent >= mark);
    reset_pulse(0, 1, 0);

    // the filter settles within the first word after the cap reset
    mark = dfe_sent + 40;
    wait (dfe_sent >= mark);
    write_resp(ADDR_COMMAND, 1, OKAY);
    wait (dfe_streams == 0);
    dfe_constant = 0;
    set_cap_period(cap_period);
    wait_status(32'h3, 32'h2, 200, "the end of the capture at the full rate");
    expect_errors(0, 1 << IRQ_CAPTURE_DONE, "after the capture at the full rate");
    clear_errors();
    stim_kind = STIM_CONSTANT;
    expected = front_word(100);
    for (int i = -1; i <= $size(snap_check_words); i++) begin
      int word = i < 0 ? 0 : i == $size(snap_check_words) ? WORDS - 1 : snap_check_words[i];
      read_snap_word(word, 1, value);
      if (value !== expected)
        fail($sformatf("constant snapshot word %0d is %032h, expected %032h", word, value, expected));
    end

    // overwrite at shift 9, then add at shift 10 with saturation
    wr(ADDR_REF_INDEX, 0);
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < lanes; lane++)
        for (int word = 0; word < 8; word++)
          write_resp(ADDR_REF_DATA, limit_ref(channel, lane, word), OKAY);
    rd_expect(ADDR_STATUS, 32'hE, 32'hF);
    run_measure = 0;
    limit_pass(8'h61, 9, 1, 0, 0);
    limit_pass(8'h62, 10, 0, 49200, 9);
    limit_threshold_swap();
    rd_expect(ADDR_ERROR, 0);
  endtask

  // references kept through a core reset
  // A core reset clears references valid but leaves the ring words, and a write of word 7 of the
  // last lane sets references valid again, so the next pass runs on the words from before the
  // reset. The ring may stand at any rotation after the reset, which a constant snapshot cannot
  // show, but it must not lose a chip. Each word holds +1 chips in its lowest 1 to 6 bits and -1
  // chips above them, so one word that held while the rest of its rail advanced would change the
  // chip sums of its lane.
  function automatic int keep_zeros(input int channel, input int lane, input int word);
    return 1 + (lane * (word + 1) + 3 * channel) % 6;
  endfunction

  function automatic logic [31:0] keep_ref(input int channel, input int lane, input int word);
    return ~((32'h1 << keep_zeros(channel, lane, word)) - 32'h1);
  endfunction

  function automatic int keep_energy(input int channel, input int lane, input int shift);
    longint chips [2] = '{0, 0};
    longint energy;
    for (int word = 0; word < 8; word++)
      chips[word / 4] += 2 * keep_zeros(channel, lane, word) - 32;
    energy = constant_sum(chips[0], chips[1]) >> shift;
    return energy > 65535 ? 65535 : int'(energy);
  endfunction

  task automatic test_reset_refs();
    logic [127:0] value;
    logic [127:0] expected;
    logic [127:0] desc = limit_desc(8'h71, 9, 1);
    int           energy;

    // every reference word, then a core reset
    wr(ADDR_REF_INDEX, 0);
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < lanes; lane++)
        for (int word = 0; word < 8; word++)
          write_resp(ADDR_REF_DATA, keep_ref(channel, lane, word), OKAY);
    rd_expect(ADDR_STATUS, 32'hC, 32'hC);
    cfg_step();
    reset_pulse(1, 0, 0);
    wait_status(32'h8C, 32'h0, 20, "references valid cleared by the core reset");

    // constant snapshot at the full rate
    reset_pulse(0, 1, 0);
    cfg_wait(4);
    set_cap_period(FULL_RATE_CAP_PERIOD * core_period);
    stim_constant = LIMIT_SAMPLE;
    dfe_constant = 1;
    dfe_sent = 0;
    fork
      dfe_stream(0, 16 * (WORDS + 16), 4);
    join_none
    wait (dfe_sent >= 40);
    write_resp(ADDR_COMMAND, 1, OKAY);
    wait (dfe_streams == 0);
    dfe_constant = 0;
    set_cap_period(cap_period);
    wait_status(32'h3, 32'h2, 200, "the end of the constant capture");
    expect_errors(0, 1 << IRQ_CAPTURE_DONE, "after the constant capture");
    clear_errors();
    stim_kind = STIM_CONSTANT;
    expected = front_word(100);
    foreach (snap_check_words[i]) begin
      read_snap_word(snap_check_words[i], 1, value);
      if (value !== expected)
        fail($sformatf("constant snapshot word %0d is %032h, expected %032h", snap_check_words[i], value, expected));
    end

    // the last word of each channel alone makes its references valid again
    for (int channel = 0; channel < 2; channel++) begin
      wr(ADDR_REF_INDEX, (channel << 9) | ((lanes - 1) << 3) | 7);
      write_resp(ADDR_REF_DATA, keep_ref(channel, lanes - 1, 7), OKAY);
      rd_expect(ADDR_STATUS, channel == 0 ? 32'h4 : 32'hC, 32'hC);
    end
    rd_expect(ADDR_REF_INDEX, 0);

    // every energy of one overwrite pass
    wr(ADDR_THRESHOLD, 0);
    run_measure = 0;
    run_clear();
    run_sync_stamp();
    run_add(0, 0, desc);
    run_until_idle(6 * PASS_CYCLES);
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < lanes; lane++)
        for (int bin = 0; bin < 16; bin++) begin
          energy = keep_energy(channel, lane, 9);
          if (energy > 0)
            expected_records[channel].push_back({run_stamp[0][28:0], 8'h71, 1'(channel), 6'(lane), 4'(bin),
                                                 16'(energy)});
        end
    check_records("pass on the references kept through the core reset");
    rd_expect(ADDR_ERROR, 0);
  endtask

  // scan and capture modes at the ports
  task automatic scan_clk_pulse();
    scan_clk = 1'b1;
    #5;
    scan_clk = 1'b0;
    #5;
  endtask

  // One visit to capture mode, with a burst of one (0) or two (1) pulses, or none (-1) when scan_en
  // stays low. An offered sample is held through the burst, so each pulse registers it once.
  // test_mode and scan_en change on core falling edges, clear of the edges that sample them.
  task automatic capture_visit(input int burst, input bit offer, input logic [23:0] sample);
    cfg_step();
    @(negedge core_clk);
    test_burst_len = burst == 1;
    test_mode = 1'b1;
    #10;
    scan_en = burst >= 0;
    #20;
    scan_en = 1'b0;
    if (offer) begin
      @(negedge cap_clk);
      {dfe_i, dfe_q} = sample;
      dfe_valid = 1'b1;
      repeat (16)
        @(negedge cap_clk);
      dfe_valid = 1'b0;
      #10;
    end else
      #40;
    scan_clk_pulse();
    test_mode = 1'b0;
    #10;
  endtask

  task automatic cycle_across_visit(input int burst, output int advance, output int cycles);
    logic [31:0] first;
    logic [31:0] last;
    longint      accepted;
    rd(ADDR_CYCLE, first);
    accepted = read_accept_cycle;
    capture_visit(burst, 0, '0);
    rd(ADDR_CYCLE, last);
    advance = int'(last - first);
    cycles = int'(read_accept_cycle - accepted);
  endtask

  // the capture in progress sees the held sample as often as the cap burst registers it
  localparam int VISIT_WORD = 3;

  task automatic sample_across_visit(input int burst);
    logic [127:0] value;
    int           check_words = burst == 1 ? VISIT_WORD : VISIT_WORD + 3;
    reset_pulse(0, 1, 0);
    cfg_step();
    write_resp(ADDR_COMMAND, 1, OKAY);
    dfe_stream(0, 16 * VISIT_WORD, 4);
    repeat (40)
      @(negedge cap_clk);
    capture_visit(burst, 1, dfe_samples[16 * VISIT_WORD]);
    repeat (8)
      @(negedge cap_clk);
    dfe_stream(16 * VISIT_WORD + 1, 48, 4);
    cfg_wait(60);

    // one pulse takes the sample, two take it and drop its copy, none leaves it out
    stim_kind = burst == -1 ? STIM_SKIP : STIM_VECTORS;
    stim_skip = 16 * VISIT_WORD;
    if (burst == 1) begin
      rd_expect(ADDR_STATUS, 0, 32'h3);
      expect_errors(1 << ERR_LOST_WORDS, 1 << IRQ_CAPTURE_ABORT, "after a sample registered twice in capture mode");
    end else begin
      rd_expect(ADDR_STATUS, 1, 32'h3);
      expect_errors(0, 0, $sformatf("after a capture visit with burst %0d", burst));
    end
    for (int w = 0; w < check_words; w++) begin
      read_snap_word(w, 1, value);
      if (value !== front_word(w))
        fail($sformatf("burst %0d: snapshot word %0d is %032h, expected %032h", burst, w, value, front_word(w)));
    end
    reset_pulse(0, 1, 0);
    cfg_wait(40);
    clear_errors();
  endtask

  task automatic test_scan_modes();
    logic [31:0] data;
    logic [1:0]  resp;
    int          advance [3];
    int          cycles [3];

    // shift pulses, then every reset; the chains exist only in the netlist, so only recovery is judged
    monitor_on = 0;
    cfg_step();
    @(negedge core_clk);
    test_mode = 1'b1;
    #10;
    scan_en = 1'b1;
    #10;
    repeat (8) begin
      scan_in = 16'($urandom);
      scan_clk_pulse();
    end
    scan_en = 1'b0;
    #40;
    scan_clk_pulse();
    test_mode = 1'b0;
    #10;
    cfg_step();
    reset_pulse(1, 1, 1);
    monitor_on = 1;
    axi_read(ADDR_ID, data, resp, 1);
    expect_value("ID read after the shift", {resp, data}, {OKAY, ID_VALUE});
    records_seen.delete();
    cfg_wait(8);
    check_after_full_reset();

    // CYCLE gains exactly the burst over a visit without one
    for (int burst = -1; burst <= 1; burst++)
      cycle_across_visit(burst, advance[burst + 1], cycles[burst + 1]);
    $display("note: CYCLE advanced %0d, %0d and %0d over %0d cfg cycles", advance[0], advance[1], advance[2], cycles[0]);
    if (cycles[1] != cycles[0] || cycles[2] != cycles[0])
      fail("capture visits of different lengths");
    if (advance[0] < 2 * cycles[0] - 84 || advance[0] > 2 * cycles[0] - 76)
      fail($sformatf("CYCLE advanced %0d over %0d cfg cycles with 80 ns in test mode", advance[0], cycles[0]));
    if (advance[1] != advance[0] + 1 || advance[2] != advance[0] + 2)
      fail($sformatf("core bursts of %0d and %0d pulses, expected 1 and 2", advance[1] - advance[0],
                     advance[2] - advance[0]));

    // the cap burst seen through a capture
    for (int burst = -1; burst <= 1; burst++)
      sample_across_visit(burst);
    rd_expect(ADDR_ERROR, 0);
  endtask

  // main
  bit block_started = 0;

  task automatic finish_pass();
    cfg_wait(50);
    $display("note: %s done at %0.1f us", test_name, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    fast_captures = !$test$plusargs("nominal_captures");
    load_vectors();
    check_front_model();
    case (test_name)
      "workload":     watchdog_ns = 1.5e6;
      "reset_core":   watchdog_ns = 2.0e6;
      "reset_sweep":  watchdog_ns = 2.0e6;
      "registers", "reset_cap", "reset_cfg", "reset_all", "refused", "crossing", "limits", "reset_refs",
      "scan_modes":
        watchdog_ns = 1.5e6;
      default:
        fail("unknown test");
    endcase
    start_block();
    block_started = 1;
  end

  // one process for each test keeps the compiled functions small
  initial begin
    wait (block_started);
    if (test_name == "workload") begin
      test_workload();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "registers") begin
      test_registers();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "reset_cap") begin
      test_reset_cap();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "refused") begin
      test_refused();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "crossing") begin
      test_crossing();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "limits") begin
      test_limits();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "reset_refs") begin
      test_reset_refs();
      finish_pass();
    end
  end

  initial begin
    wait (block_started);
    if (test_name == "scan_modes") begin
      test_scan_modes();
      finish_pass();
    end
  end

endmodule
