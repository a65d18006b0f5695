`timescale 1ns/1ps

module cfg_reset_tb;

  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR      = 12'h014;
  localparam logic [11:0] ADDR_COMMAND    = 12'h018;
  localparam logic [11:0] ADDR_START0     = 12'h020;
  localparam logic [11:0] ADDR_FREQ0      = 12'h024;
  localparam logic [11:0] ADDR_START1     = 12'h028;
  localparam logic [11:0] ADDR_FREQ1      = 12'h02C;
  localparam logic [11:0] ADDR_PASS_CTRL  = 12'h030;
  localparam logic [11:0] ADDR_REF_INDEX  = 12'h038;
  localparam logic [11:0] ADDR_REF_DATA   = 12'h03C;
  localparam logic [11:0] ADDR_SNAP_INDEX = 12'h040;
  localparam logic [11:0] ADDR_SNAP_DATA  = 12'h044;

  localparam logic [1:0] OKAY   = 2'd0;

  localparam int  LANES           = 16;
  localparam int  WORDS           = 2048;
  localparam real CAP_PERIOD      = 2.0345;
  localparam real CAP_FAST_PERIOD = 0.064;
  localparam real HOLD_NS         = 70.0;
  localparam int  AXI_LIMIT       = 200;
  localparam int  SHOWN           = 30;

  // commands under test
  localparam logic [9:0]  REF_TARGET   = 10'h21D;
  localparam logic [31:0] REF_VALUE    = 32'hA5A5_5A5A;
  localparam logic [13:0] START0       = 14'd1000;
  localparam logic [13:0] START1       = 14'd2000;
  localparam logic [31:0] FREQ0        = 32'h1234_5678;
  localparam logic [31:0] FREQ1        = 32'h0765_4321;
  localparam logic [31:0] CTRL_VALUE   = 32'h002A_000B;
  localparam logic [12:0] SNAP_TARGET  = 13'h048E;

  string test_case;
  int    seed;
  int    rounds = 0;
  int    failed_rounds = 0;
  string notes = "";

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

  // clocks, cfg_clk rising with every second core_clk edge
  real cap_half = CAP_PERIOD / 2.0;

  initial
    forever begin
      #0.5;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5;
      core_clk = 1'b0;
    end

  initial begin
    #0.731;
    forever begin
      #(cap_half);
      cap_clk = ~cap_clk;
    end
  end

  task automatic cap_period(input real period);
    @(negedge cap_clk);
    cap_half = period / 2.0;
  endtask

  // one line per failing point
  task automatic miss(input string where, input string what);
    if (notes == "")
      notes = {where, ": ", what};
    else
      notes = {notes, "; ", what};
  endtask

  task automatic close_round();
    rounds++;
    if (notes != "") begin
      failed_rounds++;
      if (failed_rounds <= SHOWN)
        $display("FAIL %s %s", test_case, notes);
      notes = "";
    end
  endtask

  // idle write and read channels either keep what the last transfer left on them or take new values
  // on every falling cfg_clk edge, from the run's seed
  logic [31:0] idle_state;
  bit          idle_hold = 0;

  function automatic logic [31:0] idle_next();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  always @(negedge cfg_clk)
    if (!idle_hold) begin
      if (!axi_awvalid)
        axi_awaddr = 12'(idle_next());
      if (!axi_wvalid) begin
        axi_wdata = idle_next();
        axi_wstrb = 4'(idle_next());
      end
      if (!axi_arvalid)
        axi_araddr = 12'(idle_next());
    end

  // responses
  int          b_count = 0;
  int          r_count = 0;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  always @(posedge cfg_clk) begin
    if (axi_bvalid === 1'b1 && axi_bready) begin
      b_count++;
      b_resp = axi_bresp;
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      r_count++;
      r_resp = axi_rresp;
      r_data = axi_rdata;
    end
  end

  // core side effects
  int          ref_writes = 0;
  string       ref_seen = "";
  logic [10:0] ref_where;
  logic [31:0] ref_value;
  int          pushes = 0;
  int          starts = 0;
  string       start_seen = "";
  logic [1:0]  start_enable;
  logic [13:0] start_window [2];
  logic [31:0] start_freq [2];
  logic [5:0]  start_base;
  logic [4:0]  start_shift;
  logic        start_overwrite;
  logic        start_scan;
  logic [7:0]  start_tag;
  int          captures = 0;
  int          snap_reads = 0;
  string       snap_seen = "";
  logic [12:0] snap_index;
  logic        dbg_req_last = 1'b0;
  int          records = 0;
  int          foreign_records = 0;
  logic [7:0]  foreign_tag;

  always @(posedge core_clk) begin
    for (int c = 0; c < 2; c++)
      if (dut.u_sched.ref_we[c] !== 1'b0) begin
        ref_writes++;
        ref_where = {dut.u_sched.ref_we[1 - c], 1'(c), dut.u_sched.ref_lane, dut.u_sched.ref_word};
        ref_value = dut.u_sched.ref_data;
        ref_seen = {ref_seen, $sformatf(" [we %b channel %0d lane %0d word %0d data %08h]", dut.u_sched.ref_we, c,
                                        dut.u_sched.ref_lane, dut.u_sched.ref_word, dut.u_sched.ref_data)};
      end
    if (dut.u_sched.push !== 1'b0)
      pushes++;
    if (dut.u_sched.pass_start !== 2'b00) begin
      starts++;
      start_enable = dut.u_sched.pass_start;
      start_window[0] = dut.u_sched.pass_win_start[0];
      start_window[1] = dut.u_sched.pass_win_start[1];
      start_freq[0] = dut.u_sched.pass_nco_freq[0];
      start_freq[1] = dut.u_sched.pass_nco_freq[1];
      start_base = dut.u_sched.pass_hyp_base;
      start_shift = dut.u_sched.pass_shift;
      start_overwrite = dut.u_sched.pass_overwrite;
      start_scan = dut.u_sched.pass_scan;
      start_tag = dut.u_sched.pass_tag;
      start_seen = {start_seen, $sformatf(
        " [enable %b starts %0d %0d freq %08h %08h base %0d shift %0d overwrite %b scan %b tag %02h]",
        start_enable, start_window[0], start_window[1], start_freq[0], start_freq[1], start_base, start_shift,
        start_overwrite, start_scan, start_tag)};
    end
    if (dut.u_sched.cap_start !== 1'b0)
      captures++;
    if (dut.u_sched.dbg_req !== 1'b0 && dbg_req_last !== 1'b1) begin
      snap_reads++;
      snap_index = dut.u_sched.dbg_index;
      snap_seen = {snap_seen, $sformatf(" [index %04h]", snap_index)};
    end
    dbg_req_last = dut.u_sched.dbg_req;
    if (res_valid === 1'b1 && res_ready) begin
      records++;
      if (res_data[34:27] !== CTRL_VALUE[23:16]) begin
        foreign_records++;
        foreign_tag = res_data[34:27];
      end
    end
  end

  task automatic clear_effects();
    ref_writes = 0;
    ref_seen = "";
    pushes = 0;
    starts = 0;
    start_seen = "";
    captures = 0;
    snap_reads = 0;
    snap_seen = "";
    records = 0;
    foreign_records = 0;
  endtask

  // lane references
  logic [255:0] lane_refs0 [LANES];
  logic [255:0] lane_refs1 [LANES];
  logic [31:0]  refs_before [2 * LANES * 8];

  for (genvar l = 0; l < LANES; l++) begin : g_refs
    assign lane_refs0[l] = dut.u_corr0.g_lane[l].u_lane.reference;
    assign lane_refs1[l] = dut.u_corr1.g_lane[l].u_lane.reference;
  end

  function automatic logic [31:0] ref_word(input int channel, input int lane, input int word);
    return channel == 0 ? lane_refs0[lane][32 * word +: 32] : lane_refs1[lane][32 * word +: 32];
  endfunction

  task automatic refs_keep();
    for (int c = 0; c < 2; c++)
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < 8; w++)
          refs_before[(c * LANES + l) * 8 + w] = ref_word(c, l, w);
  endtask

  // AXI master on falling edges
  bit withdraw = 0;

  task automatic write_offer(input logic [11:0] addr, input logic [31:0] data, output real accepted);
    int waited = 0;
    accepted = -1.0;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (accepted < 0.0 && !withdraw && waited < AXI_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
      if (axi_awready === 1'b1 && axi_wready === 1'b1 && !withdraw)
        accepted = $realtime;
    end
    if (accepted >= 0.0 && !withdraw)
      @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic read_offer(input logic [11:0] addr, output real accepted);
    int waited = 0;
    accepted = -1.0;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    while (accepted < 0.0 && !withdraw && waited < AXI_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
      if (axi_arready === 1'b1 && !withdraw)
        accepted = $realtime;
    end
    if (accepted >= 0.0 && !withdraw)
      @(negedge cfg_clk);
    axi_arvalid = 1'b0;
  endtask

  task automatic wait_count(input bit read, input int target);
    int waited = 0;
    while ((read ? r_count : b_count) < target && waited < AXI_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    @(negedge cfg_clk);
  endtask

  task automatic write_okay(input string where, input logic [11:0] addr, input logic [31:0] data);
    real accepted;
    int  base = b_count;
    write_offer(addr, data, accepted);
    if (accepted < 0.0) begin
      miss(where, $sformatf("write of %03h not accepted", addr));
      return;
    end
    wait_count(0, base + 1);
    if (b_count == base)
      miss(where, $sformatf("write of %03h not answered", addr));
    else if (b_resp !== OKAY)
      miss(where, $sformatf("write of %08h to %03h answered %0d", data, addr, b_resp));
  endtask

  task automatic read_okay(input string where, input logic [11:0] addr, output logic [31:0] data);
    real accepted;
    int  base = r_count;
    data = 'x;
    read_offer(addr, accepted);
    if (accepted < 0.0) begin
      miss(where, $sformatf("read of %03h not accepted", addr));
      return;
    end
    wait_count(1, base + 1);
    if (r_count == base)
      miss(where, $sformatf("read of %03h not answered", addr));
    else if (r_resp !== OKAY)
      miss(where, $sformatf("read of %03h answered %0d", addr, r_resp));
    else
      data = r_data;
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles)
      @(negedge cfg_clk);
  endtask

  task automatic wait_status(input string where, input logic [31:0] mask, input logic [31:0] value,
                             input int polls, input string what);
    logic [31:0] status;
    int          count = 0;
    do begin
      read_okay(where, ADDR_STATUS, status);
      count++;
    end while ((status & mask) !== value && count < polls);
    if ((status & mask) !== value)
      miss(where, $sformatf("STATUS stays %08h waiting for %s", status, what));
  endtask

  // DFE samples
  int sent = 0;

  function automatic logic [23:0] sample_value(input int n);
    bit [31:0] hash;
    hash = 32'h9e37_79b9 * (n + 1) ^ seed * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb_352d;
    hash = hash ^ (hash >> 15);
    return hash[23:0];
  endfunction

  task automatic send_samples(input int count);
    repeat (count) begin
      @(negedge cap_clk);
      {dfe_i, dfe_q} = sample_value(sent);
      sent++;
      dfe_valid = 1'b1;
      @(negedge cap_clk);
      dfe_valid = 1'b0;
      repeat (2)
        @(negedge cap_clk);
    end
  endtask

  // power-up, all resets together
  task automatic start_block();
    logic [31:0] config_value;
    #70.0;
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_wait(20);
    read_okay("start", ADDR_CONFIG, config_value);
    if (config_value[7:0] !== 8'(LANES))
      miss("start", $sformatf("CONFIG gives %0d lanes, the bench reads %0d", config_value[7:0], LANES));
  endtask

  task automatic reset_core_quietly();
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    #(HOLD_NS);
    core_rst_n = 1'b1;
    cfg_wait(20);
  endtask

  // a full capture on a fast cap_clk, references on both channels, each word its own value, and a
  // pass without a scan that overwrites both banks, whose words would otherwise stay unknown
  task automatic ready_for_passes();
    write_okay("setup", ADDR_COMMAND, 32'h1);
    cap_period(CAP_FAST_PERIOD);
    send_samples(16 * WORDS);
    cap_period(CAP_PERIOD);
    wait_status("setup", 32'h3, 32'h2, 100, "the end of the capture");
    load_refs();
    write_okay("setup", ADDR_PASS_CTRL, 32'h0000_0007);
    wait_status("setup", 32'h70, 32'h0, 10000, "the end of the overwriting pass");
  endtask

  task automatic load_refs();
    write_okay("setup", ADDR_REF_INDEX, 32'h0);
    for (int index = 0; index < 2 * LANES * 8; index++)
      write_okay("setup", ADDR_REF_DATA, 32'h9e37_79b9 * (index + 1) ^ seed);
    wait_status("setup", 32'hC, 32'hC, 4, "references valid on both channels");
  endtask

  function automatic logic [31:0] before_value();
    return 32'h0F1E_2D3C ^ seed * 32'h0101_0101;
  endfunction

  // round set-up
  task automatic prepare(input string name);
    logic [31:0] status;
    if (name == "ref_data") begin
      write_okay("before the round", ADDR_REF_INDEX, 32'(REF_TARGET));
      write_okay("before the round", ADDR_REF_DATA, before_value());
      write_okay("before the round", ADDR_REF_INDEX, 32'(REF_TARGET));
    end else if (name == "pass_ctrl") begin
      wait_status("before the round", 32'h7F, 32'h0E, 10000, "no pass queued or running");
      write_okay("before the round", ADDR_START0, 32'(START0));
      write_okay("before the round", ADDR_FREQ0, FREQ0);
      write_okay("before the round", ADDR_START1, 32'(START1));
      write_okay("before the round", ADDR_FREQ1, FREQ1);
    end else if (name == "capture") begin
      read_okay("before the round", ADDR_STATUS, status);
      if (status[0] === 1'b1)
        reset_core_quietly();
      wait_status("before the round", 32'h1, 32'h0, 4, "no capture running");
    end else if (name == "snap_read") begin
      write_okay("before the round", ADDR_SNAP_INDEX, 32'(SNAP_TARGET));
    end
    cfg_wait(4);
  endtask

  // registers the cfg reset clears
  localparam int CLEARED = 9;

  logic [11:0] cleared_addr [CLEARED] = '{ADDR_START0, ADDR_FREQ0, ADDR_START1, ADDR_FREQ1, ADDR_PASS_CTRL,
                                         ADDR_REF_INDEX, ADDR_SNAP_INDEX, ADDR_ERROR, ADDR_IRQ_STATUS};
  string       cleared_name [CLEARED] = '{"PASS_START0", "PASS_FREQ0", "PASS_START1", "PASS_FREQ1", "PASS_CTRL",
                                         "REF_INDEX", "SNAP_INDEX", "ERROR", "IRQ_STATUS"};

  task automatic check_cleared(input string where);
    logic [31:0] data;
    for (int i = 0; i < CLEARED; i++) begin
      read_okay(where, cleared_addr[i], data);
      if (data !== 32'h0)
        miss(where, $sformatf("%s reads %08h after the cfg reset", cleared_name[i], data));
    end
  endtask

  // one round of the sweep
  real handshake_ns = -1.0;

  task automatic command_round(input string name, input bit reset, input real offset, input bit held);
    string       where;
    real         drive;
    real         accepted;
    int          b_base;
    int          r_base;
    int          writes_answered;
    int          reads_answered;
    bit          done;
    bit          exact;
    bit          answered;
    logic [31:0] status;

    where = "without a reset";
    if (reset && held)
      where = $sformatf("fall %0.3f ns from the handshake, bus held", offset);
    else if (reset)
      where = $sformatf("fall %0.3f ns from the handshake, bus random", offset);
    idle_hold = held;
    prepare(name);
    refs_keep();
    clear_effects();
    b_base = b_count;
    r_base = r_count;
    @(negedge cfg_clk);
    drive = $realtime;
    fork
      if (name == "snap_read")
        read_offer(ADDR_SNAP_DATA, accepted);
      else if (name == "ref_data")
        write_offer(ADDR_REF_DATA, REF_VALUE, accepted);
      else if (name == "pass_ctrl")
        write_offer(ADDR_PASS_CTRL, CTRL_VALUE, accepted);
      else
        write_offer(ADDR_COMMAND, 32'h1, accepted);
      if (reset) begin
        #(handshake_ns + offset);
        cfg_rst_n = 1'b0;
        withdraw = 1;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        #(HOLD_NS);
        cfg_rst_n = 1'b1;
        withdraw = 0;
      end
    join
    cfg_wait(30);
    writes_answered = b_count - b_base;
    reads_answered = r_count - r_base;

    // a fall at the handshake edge itself may come before the slave or the bench sees it
    if (!reset) begin
      if (accepted < 0.0)
        miss(where, "the command was not accepted");
      handshake_ns = accepted - drive;
    end else if (offset > 0.0 && accepted != drive + handshake_ns)
      miss(where, $sformatf("the command was accepted %0.3f ns after the drive, not at the measured %0.3f ns",
                            accepted - drive, handshake_ns));
    if (writes_answered + reads_answered > 1)
      miss(where, $sformatf("%0d B and %0d R responses to one command", writes_answered, reads_answered));
    answered = writes_answered + reads_answered == 1;

    // the command as written, or nothing
    if (name == "ref_data") begin
      done = ref_writes == 1;
      exact = done && ref_where === {1'b0, REF_TARGET} && ref_value === REF_VALUE;
      if (ref_writes > 1 || (done && !exact))
        miss(where, $sformatf("%0d reference writes:%s", ref_writes, ref_seen));
      if (exact)
        refs_before[REF_TARGET[9] * LANES * 8 + REF_TARGET[8:0]] = REF_VALUE;
    end else if (ref_writes != 0)
      miss(where, $sformatf("%0d reference writes from a %s command:%s", ref_writes, name, ref_seen));
    for (int c = 0; c < 2; c++)
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < 8; w++)
          if (ref_word(c, l, w) !== refs_before[(c * LANES + l) * 8 + w])
            miss(where, $sformatf("reference channel %0d lane %0d word %0d is %08h, was %08h", c, l, w,
                                  ref_word(c, l, w), refs_before[(c * LANES + l) * 8 + w]));

    if (name == "pass_ctrl") begin
      done = pushes == 1;
      if (pushes > 1)
        miss(where, $sformatf("%0d passes pushed", pushes));
      if (starts != pushes)
        miss(where, $sformatf("%0d passes pushed, %0d started:%s", pushes, starts, start_seen));
      else if (starts == 1 && (start_enable !== CTRL_VALUE[1:0] || start_window[0] !== START0 ||
               start_window[1] !== START1 || start_freq[0] !== FREQ0 || start_freq[1] !== FREQ1 ||
               start_base !== CTRL_VALUE[15:10] || start_shift !== CTRL_VALUE[8:4] ||
               start_overwrite !== CTRL_VALUE[2] || start_scan !== CTRL_VALUE[3] ||
               start_tag !== CTRL_VALUE[23:16]))
        miss(where, $sformatf("the pass started is not the one written:%s", start_seen));
    end else if (pushes + starts != 0)
      miss(where, $sformatf("%0d passes pushed and %0d started from a %s command:%s", pushes, starts, name,
                            start_seen));

    if (name == "capture") begin
      done = captures == 1;
      if (captures > 1)
        miss(where, $sformatf("%0d captures started", captures));
      read_okay(where, ADDR_STATUS, status);
      if (status[0] !== done)
        miss(where, $sformatf("STATUS reads %02h after %0d capture starts", status[7:0], captures));
    end else if (captures != 0)
      miss(where, $sformatf("%0d captures started from a %s command", captures, name));

    if (name == "snap_read") begin
      done = snap_reads == 1;
      if (snap_reads > 1 || (done && snap_index !== SNAP_TARGET))
        miss(where, $sformatf("%0d snapshot reads:%s", snap_reads, snap_seen));
    end else if (snap_reads != 0)
      miss(where, $sformatf("%0d snapshot reads from a %s command:%s", snap_reads, name, snap_seen));

    if (!reset && !done)
      miss(where, "the core side did not carry out the command");
    if (answered && !done && (name == "snap_read" ? r_resp === OKAY : b_resp === OKAY))
      miss(where, "the command was answered OKAY and not carried out");
    $display("POINT %s %s: accepted %0d, %0d B %0d R, %0d reference writes%s, %0d pushes, %0d starts%s, %0d captures, %0d snapshot reads%s",
             name, where, accepted >= 0.0, writes_answered, reads_answered, ref_writes, ref_seen, pushes, starts,
             start_seen, captures, snap_reads, snap_seen);
    if (reset)
      check_cleared(where);

    // pass to its end
    if (name == "pass_ctrl") begin
      wait_status(where, 32'h70, 32'h0, 10000, "the end of the pass");
      if (foreign_records != 0)
        miss(where, $sformatf("%0d of %0d records with tag %02h", foreign_records, records, foreign_tag));
      if (done && records == 0)
        miss(where, "no record from the pass");
    end
  endtask

  // set-up and calibration
  bit broken = 0;

  task automatic sweep(input string name, input int first_ps, input int last_ps, input int step_ps);
    start_block();
    if (name == "pass_ctrl")
      ready_for_passes();
    else if (name == "ref_data")
      load_refs();
    command_round(name, 0, 0.0, 0);
    if (notes != "") begin
      $display("BROKEN %s %s", name, notes);
      broken = 1;
      return;
    end
    $display("CFG_RESET HANDSHAKE %0d", int'(handshake_ns * 1000.0));
    for (int offset = first_ps; offset <= last_ps; offset += step_ps)
      for (int held = 1; held >= 0; held--) begin
        command_round(name, 1, offset / 1000.0, held);
        close_round();
      end
  endtask

  initial begin
    int first_ps;
    int last_ps;
    int step_ps;

    if (!$value$plusargs("case=%s", test_case))
      test_case = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    idle_state = seed * 32'h9e37_79b9 | 1;
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = -1000;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 6000;
    if (!$value$plusargs("step_ps=%d", step_ps) || step_ps <= 0)
      step_ps = 250;
    $display("CFG_RESET SEED %0d", seed);

    if (test_case == "ref_data" || test_case == "pass_ctrl" || test_case == "capture" || test_case == "snap_read")
      sweep(test_case, first_ps, last_ps, step_ps);
    else begin
      $display("BROKEN %s no such case", test_case);
      broken = 1;
    end

    if (broken || rounds == 0)
      $display("CFG_RESET CASE BROKEN %s", test_case);
    else if (failed_rounds == 0)
      $display("CFG_RESET CASE PASS %s, %0d points", test_case, rounds);
    else
      $display("CFG_RESET CASE FAIL %s, %0d of %0d points", test_case, failed_rounds, rounds);
    $finish;
  end

  initial begin
    #5.0e6;
    $display("CFG_RESET CASE BROKEN %s, watchdog at %0.0f ns", test_case, $realtime);
    $finish;
  end

endmodule
