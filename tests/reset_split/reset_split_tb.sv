`timescale 1ns/1ps

module reset_split_tb;

  import reset_split_pkg::*;

  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ERROR      = 12'h014;
  localparam logic [11:0] ADDR_COMMAND    = 12'h018;
  localparam logic [11:0] ADDR_SNAP_INDEX = 12'h040;
  localparam logic [11:0] ADDR_SNAP_DATA  = 12'h044;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int WRITE = 1;
  localparam int READ  = 2;

  localparam real CAP_PERIOD      = 2.0345;
  localparam real CAP_FAST_PERIOD = 0.064;
  localparam int  WORDS           = 2048;
  localparam int  HISTORY         = 40000;
  localparam int  AXI_LIMIT       = 200;
  localparam real ANSWER_NS       = 20.0;
  localparam int  SHOWN           = 30;

  // capture front taps, and the snapshot words read back after a capture
  int halfband [11] = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};
  int full_words [11] = '{0, 1, 2, 7, 8, 9, 15, 16, 1023, 2046, 2047};
  int first_words [11] = '{0, 1, 2, 3, 7, 8, 9, 15, 16, 17, 23};

  string test_case;
  int    data_seed;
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

  // clocks, cfg_clk rising with every second core_clk edge in the same time step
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

  // split delays, drawn anew for every armed reset
  task automatic arm();
    round++;
    scale = 1.0;
  endtask

  task automatic disarm();
    scale = 0.0;
  endtask

  // one line for each failing round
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

  // responses and internal events as they happen
  int          b_count = 0;
  int          r_count = 0;
  int          b_expected = 0;
  int          r_expected = 0;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;
  real         b_time;
  real         r_time;

  always @(posedge cfg_clk) begin
    if (axi_bvalid === 1'b1 && axi_bready) begin
      b_count++;
      b_resp = axi_bresp;
      b_time = $realtime;
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      r_count++;
      r_resp = axi_rresp;
      r_data = axi_rdata;
      r_time = $realtime;
    end
  end

  int  done_pulses = 0;
  int  abort_pulses = 0;
  int  lost_pulses = 0;
  int  watch_word = -1;
  real word_time = -1.0;

  always @(posedge core_clk) begin
    if (dut.u_snap.cap_done === 1'b1)
      done_pulses++;
    if (dut.u_snap.cap_reset_abort === 1'b1)
      abort_pulses++;
    if (dut.u_snap.cap_lost === 1'b1)
      lost_pulses++;
    if (dut.u_snap.capture_write === 1'b1 && dut.u_snap.capture_word == watch_word)
      word_time = $realtime;
  end

  int  pushes = 0;
  int  watch_push = -1;
  real push_time = -1.0;

  always @(posedge cap_clk)
    if (dut.u_fifo.push === 1'b1) begin
      pushes++;
      if (pushes == watch_push)
        push_time = $realtime;
    end

  task automatic clear_events();
    done_pulses = 0;
    abort_pulses = 0;
    lost_pulses = 0;
  endtask

  // AXI, driven on falling cfg_clk edges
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

  task automatic reg_write(input string where, input logic [11:0] addr, input logic [31:0] data,
                           output logic [1:0] resp);
    real accepted;
    int  base = b_count;
    resp = 2'bxx;
    write_offer(addr, data, accepted);
    if (accepted < 0.0) begin
      miss(where, $sformatf("write of %03h not accepted", addr));
      return;
    end
    b_expected++;
    wait_count(0, base + 1);
    if (b_count == base)
      miss(where, $sformatf("write of %03h not answered", addr));
    else
      resp = b_resp;
  endtask

  task automatic reg_read(input string where, input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    real accepted;
    int  base = r_count;
    data = 'x;
    resp = 2'bxx;
    read_offer(addr, accepted);
    if (accepted < 0.0) begin
      miss(where, $sformatf("read of %03h not accepted", addr));
      return;
    end
    r_expected++;
    wait_count(1, base + 1);
    if (r_count == base)
      miss(where, $sformatf("read of %03h not answered", addr));
    else begin
      data = r_data;
      resp = r_resp;
    end
  endtask

  task automatic write_okay(input string where, input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    reg_write(where, addr, data, resp);
    if (resp !== OKAY && resp !== 2'bxx)
      miss(where, $sformatf("write of %03h answered %0d", addr, resp));
  endtask

  task automatic read_okay(input string where, input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_read(where, addr, data, resp);
    if (resp !== OKAY && resp !== 2'bxx)
      miss(where, $sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic expect_register(input string where, input string name, input logic [11:0] addr,
                                 input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_okay(where, addr, data);
    if ((data & mask) !== (expected & mask))
      miss(where, $sformatf("%s reads %02h, expected %02h", name, data & mask, expected & mask));
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles)
      @(negedge cfg_clk);
  endtask

  // every response belongs to a transfer that the bench made
  task automatic check_responses(input string where);
    cfg_wait(4);
    if (b_count != b_expected || r_count != r_expected)
      miss(where, $sformatf("%0d B and %0d R responses more than transfers", b_count - b_expected,
                            r_count - r_expected));
    b_expected = b_count;
    r_expected = r_count;
  endtask

  function automatic real hold_ns();
    bit [31:0] hash;
    hash = seed * 32'h9e37_79b9 ^ round * 32'h85eb_ca6b ^ 32'h2545_f491;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hc2b2_ae35;
    hash = hash ^ (hash >> 16);
    return 70.0 + (hash % 10001) / 1000.0;
  endfunction

  // DFE samples, every one accepted, and the capture front model
  logic [23:0] history [HISTORY];
  int          sent = 0;
  bit          stream_stop = 0;

  function automatic logic [23:0] sample_value(input int n);
    bit [31:0] hash;
    hash = 32'h9e37_79b9 * (n + 1) ^ data_seed * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb_352d;
    hash = hash ^ (hash >> 15);
    return hash[23:0];
  endfunction

  task automatic send_sample();
    @(negedge cap_clk);
    {dfe_i, dfe_q} = sample_value(sent);
    history[sent] = {dfe_i, dfe_q};
    sent++;
    dfe_valid = 1'b1;
    @(negedge cap_clk);
    dfe_valid = 1'b0;
    repeat (2)
      @(negedge cap_clk);
  endtask

  task automatic send_words(input int count);
    repeat (16 * count)
      send_sample();
  endtask

  task automatic stream();
    while (!stream_stop || sent % 16 != 0)
      send_sample();
  endtask

  function automatic logic [7:0] front_output(input int m, input bit rail_q);
    longint      sum = 0;
    logic [23:0] x;
    for (int k = 0; k < 11; k++)
      if (2 * m + 1 - k >= 0) begin
        x = history[2 * m + 1 - k];
        sum += halfband[k] * (rail_q ? longint'($signed(x[11:0])) : longint'($signed(x[23:12])));
      end
    sum = (sum + 4096) >>> 13;
    if (sum > 127)
      sum = 127;
    if (sum < -128)
      sum = -128;
    return 8'(sum);
  endfunction

  function automatic logic [127:0] front_word(input int w);
    logic [127:0] word;
    for (int k = 0; k < 8; k++) begin
      word[16 * k +: 8] = front_output(8 * w + k, 0);
      word[16 * k + 8 +: 8] = front_output(8 * w + k, 1);
    end
    return word;
  endfunction

  task automatic read_snap_word(input string where, input int word, output logic [127:0] value);
    logic [31:0] part;
    write_okay(where, ADDR_SNAP_INDEX, word << 2);
    for (int p = 0; p < 4; p++) begin
      read_okay(where, ADDR_SNAP_DATA, part);
      value[32 * p +: 32] = part;
    end
  endtask

  task automatic check_snap_word(input string where, input int word, input int front);
    logic [127:0] value;
    read_snap_word(where, word, value);
    if (value !== front_word(front))
      miss(where, $sformatf("snapshot word %0d is %032h, the DFE input gives %032h", word, value,
                            front_word(front)));
  endtask

  // power-up: all resets together with the clocks running
  task automatic start_block();
    disarm();
    #70.0;
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_wait(20);
    write_okay("start", ADDR_IRQ_ENABLE, 32'hF);
  endtask

  task automatic reset_core_quietly();
    disarm();
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    #70.0;
    core_rst_n = 1'b1;
    cfg_wait(20);
  endtask

  // a command in flight when the core or the cfg side resets alone
  real handshake_ns;
  real life_ns;
  bit  flagged = 1;
  bit  index_known = 0;
  int  snap_index;

  task automatic offer_command(input int kind, output real write_at, output real read_at);
    write_at = -1.0;
    read_at = -1.0;
    fork
      if (kind & WRITE)
        write_offer(ADDR_COMMAND, 32'h1, write_at);
      if (kind & READ)
        read_offer(ADDR_SNAP_DATA, read_at);
    join
  endtask

  task automatic calibrate_command(input int kind);
    real drive;
    real write_at;
    real read_at;
    int  b_base = b_count;
    int  r_base = r_count;
    @(negedge cfg_clk);
    drive = $realtime;
    offer_command(kind, write_at, read_at);
    cfg_wait(60);
    handshake_ns = (kind & WRITE ? write_at : read_at) - drive;
    life_ns = 0.0;
    if (kind & WRITE)
      life_ns = b_time - write_at;
    if (kind & READ && r_time - read_at > life_ns)
      life_ns = r_time - read_at;
    if (b_count - b_base != (kind & WRITE ? 1 : 0) || r_count - r_base != (kind & READ ? 1 : 0))
      miss("without a reset", "the command is not answered once");
    b_expected = b_count;
    r_expected = r_count;
    $display("RESET_SPLIT LIFE %0d", int'(life_ns * 1000.0));
    reset_core_quietly();
  endtask

  task automatic check_answer(input string where, input string what, input int answers, input real at,
                              input logic [1:0] resp, input real fall);
    if (answers == 0)
      miss(where, $sformatf("no %s response", what));
    else if (answers > 1)
      miss(where, $sformatf("%0d %s responses", answers, what));
    else if (at > fall + ANSWER_NS)
      miss(where, $sformatf("%s response %0.3f ns after the fall", what, at - fall));
    else if (resp !== OKAY && resp !== SLVERR)
      miss(where, $sformatf("%s response %0d", what, resp));
  endtask

  task automatic core_reset_round(input int kind, input real offset);
    string       where;
    real         drive;
    real         fall;
    real         hold;
    real         write_at;
    real         read_at;
    int          b_base;
    int          r_base;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] expected_error;
    logic [31:0] data;
    bit          refused;

    if (flagged) begin
      write_okay("before the round", ADDR_ERROR, 32'h7F);
      write_okay("before the round", ADDR_IRQ_STATUS, 32'hF);
    end
    if (!index_known) begin
      write_okay("before the round", ADDR_SNAP_INDEX, 32'h0);
      snap_index = 0;
    end
    cfg_wait(4);

    arm();
    hold = hold_ns();
    where = $sformatf("fall %0.3f ns from the handshake, held %0.1f ns, round %0d", offset, hold, round);
    b_base = b_count;
    r_base = r_count;
    drive = $realtime;
    fork
      offer_command(kind, write_at, read_at);
      begin
        #(handshake_ns + offset);
        fall = $realtime;
        core_rst_n = 1'b0;
        #(hold);
        core_rst_n = 1'b1;
      end
    join
    cfg_wait(20);
    disarm();

    if ((kind & WRITE && write_at != drive + handshake_ns) ||
        (kind & READ && read_at != drive + handshake_ns))
      miss(where, "the command was not accepted at the measured edge");
    write_resp = b_resp;
    read_resp = r_resp;
    expected_error = 0;
    refused = 0;
    b_expected += kind & WRITE ? 1 : 0;
    r_expected += kind & READ ? 1 : 0;
    if (kind & WRITE) begin
      check_answer(where, "B", b_count - b_base, b_time, write_resp, fall);
      if (write_resp === SLVERR) begin
        expected_error |= 32'h20;
        refused = 1;
      end
    end
    if (kind & READ) begin
      check_answer(where, "R", r_count - r_base, r_time, read_resp, fall);
      if (read_resp === SLVERR) begin
        expected_error |= 32'h60;
        refused = 1;
      end
    end

    // a lost command is refused, and nothing else is flagged
    expect_register(where, "ERROR", ADDR_ERROR, 32'h7F, expected_error);
    expect_register(where, "IRQ_STATUS", ADDR_IRQ_STATUS, 32'hF, refused ? 32'h8 : 32'h0);
    if (refused && irq !== 1'b1)
      miss(where, "irq low after a refusal");
    if (!refused && irq !== 1'b0)
      miss(where, "irq high without a refusal");
    if (kind & READ && read_resp === OKAY)
      snap_index++;
    expect_register(where, "SNAP_INDEX", ADDR_SNAP_INDEX, 32'h1FFF, snap_index);
    expect_register(where, "STATUS", ADDR_STATUS, 32'hFF, 32'h0);
    read_okay({where, ", next snapshot read"}, ADDR_SNAP_DATA, data);
    check_responses(where);
    snap_index++;
    flagged = refused || notes != "";
    index_known = notes == "";
  endtask

  task automatic cfg_reset_round(input int kind, input real offset);
    string       where;
    real         drive;
    real         fall;
    real         first_edge;
    real         hold;
    real         write_at;
    real         read_at;
    int          b_base;
    int          r_base;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [31:0] data;

    // ends the capture of the round before, whose command stays the last one issued
    reset_core_quietly();

    arm();
    hold = hold_ns();
    where = $sformatf("fall %0.3f ns from the handshake, held %0.1f ns, round %0d", offset, hold, round);
    b_base = b_count;
    r_base = r_count;
    drive = $realtime;
    fork
      offer_command(kind, write_at, read_at);
      begin
        #(handshake_ns + offset);
        fall = $realtime;
        cfg_rst_n = 1'b0;
        withdraw = 1;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        @(posedge cfg_clk);
        first_edge = $realtime;
        #(hold - (first_edge - fall));
        cfg_rst_n = 1'b1;
        withdraw = 0;
      end
    join
    cfg_wait(20);
    disarm();

    if (b_count - b_base > 1 || r_count - r_base > 1)
      miss(where, $sformatf("%0d B and %0d R responses to one command", b_count - b_base, r_count - r_base));
    b_expected += b_count > b_base ? 1 : 0;
    r_expected += r_count > r_base ? 1 : 0;
    // a response flop may take the reset one edge late, so a response can show at the second edge
    if ((b_count > b_base && b_time > first_edge + 2.0) || (r_count > r_base && r_time > first_edge + 2.0))
      miss(where, "a response after the cfg reset");
    if (b_count > b_base && b_resp !== OKAY)
      miss(where, $sformatf("capture answered %0d before the cfg reset", b_resp));

    expect_register(where, "ERROR", ADDR_ERROR, 32'h7F, 32'h0);
    expect_register(where, "IRQ_STATUS", ADDR_IRQ_STATUS, 32'hF, 32'h0);
    if (irq !== 1'b0)
      miss(where, "irq high after the cfg reset");
    read_okay(where, ADDR_STATUS, status);
    if (status[7:1] !== 7'd0)
      miss(where, $sformatf("STATUS reads %02h after the cfg reset", status[7:0]));
    if (status[0] && !(kind & WRITE && write_at >= 0.0))
      miss(where, "a capture runs that no accepted command started");
    if (!status[0] && kind & WRITE && b_count > b_base)
      miss(where, "the capture answered OKAY is not running");

    // the link after the reset: a read, then a capture that the next round's core reset ends
    read_okay({where, ", next snapshot read"}, ADDR_SNAP_DATA, data);
    reg_write({where, ", next capture"}, ADDR_COMMAND, 32'h1, resp);
    if (status[0] === 1'b0 && resp !== OKAY)
      miss(where, $sformatf("capture after the reset answered %0d", resp));
    if (status[0] === 1'b1) begin
      if (resp !== SLVERR)
        miss(where, $sformatf("capture during a capture answered %0d", resp));
      expect_register(where, "ERROR", ADDR_ERROR, 32'h7F, 32'h2);
      write_okay(where, ADDR_ERROR, 32'h7F);
      write_okay(where, ADDR_IRQ_STATUS, 32'hF);
    end
    expect_register({where, ", next capture"}, "STATUS", ADDR_STATUS, 32'h83, 32'h1);
    check_responses(where);
  endtask

  // the sweep ends a nanosecond after the command's life
  task automatic command_sweep(input bit cfg, input int kind, input int first_ps, input int last_ps,
                               input int step_ps, input int limit_ps);
    int window;
    start_block();
    calibrate_command(kind);
    window = int'(life_ns * 1000.0) + 1000;
    if (window > limit_ps)
      miss("without a reset", $sformatf("the command lives %0.3f ns, longer than the sweep", life_ns));
    if (last_ps > window)
      last_ps = window;
    close_round();
    for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
      if (cfg)
        cfg_reset_round(kind, offset / 1000.0);
      else
        core_reset_round(kind, offset / 1000.0);
      close_round();
    end
  endtask

  // a capture word in flight when one side resets alone, the fall at an absolute time that a run
  // without the reset has measured
  task automatic fall_at(input real at, input bit core, output real hold);
    hold = hold_ns();
    if (at - 20.0 < $realtime) begin
      miss("start", "the fall time has passed");
      return;
    end
    #(at - 20.0 - $realtime);
    arm();
    #(20.0);
    if (core)
      core_rst_n = 1'b0;
    else
      cap_rst_n = 1'b0;
    #(hold);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
  endtask

  task automatic cap_reset_case(input int word, input real at, input real offset);
    string       where;
    real         hold;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] error;
    bit          done;

    start_block();
    write_okay("start", ADDR_COMMAND, 32'h1);
    cfg_wait(4);
    clear_events();
    cap_period(CAP_FAST_PERIOD);
    send_words(word);
    #100.0;
    cap_period(CAP_PERIOD);
    watch_word = word;
    fork
      send_words(1);
      if (at > 0.0)
        fall_at(at, 0, hold);
    join
    #200.0;
    cfg_wait(20);
    disarm();

    if (at <= 0.0) begin
      $display("RESET_SPLIT CALIBRATE %0d", longint'(word_time * 1000.0));
      where = "without a reset";
      if (word < WORDS - 1)
        return;
    end else
      where = $sformatf("fall %0.3f ns from the write of word %0d, held %0.1f ns", offset, word, hold);

    // one event: done with the snapshot valid, or the reset abort with the snapshot invalid
    read_okay(where, ADDR_STATUS, status);
    read_okay(where, ADDR_IRQ_STATUS, irq_status);
    read_okay(where, ADDR_ERROR, error);
    done = irq_status[0];
    if (done_pulses + abort_pulses != 1 || lost_pulses != 0)
      miss(where, $sformatf("%0d done, %0d reset abort and %0d lost-word events in one capture",
                            done_pulses, abort_pulses, lost_pulses));
    if (done && (irq_status[3:0] !== 4'h1 || error[6:0] !== 7'h0 || status[1:0] !== 2'b10))
      miss(where, $sformatf("capture done with IRQ_STATUS %01h ERROR %02h STATUS %02h",
                            irq_status[3:0], error[6:0], status[7:0]));
    if (!done && (irq_status[3:0] !== 4'h4 || error[6:0] !== 7'h08 || status[1:0] !== 2'b00))
      miss(where, $sformatf("capture cut with IRQ_STATUS %01h ERROR %02h STATUS %02h",
                            irq_status[3:0], error[6:0], status[7:0]));
    if (irq !== 1'b1)
      miss(where, "irq low after the capture ended");
    if (done && word < WORDS - 1)
      miss(where, "capture done before its last word");
    if (done) begin
      check_snap_word(where, word, word);
      check_snap_word(where, word - 1, word - 1);
    end
    check_responses(where);
  endtask

  // the capture is commanded as soon as STATUS shows the core side out of reset, with the DFE
  // samples running on, so words left over from before the reset would be captured
  task automatic core_reset_case(input int word, input real at, input real offset, input bit full);
    string        where;
    real          hold;
    int           fall_word;
    int           command_word;
    int           first;
    int           waited;
    logic [31:0]  status;
    logic [127:0] value;

    start_block();
    write_okay("start", ADDR_COMMAND, 32'h1);
    cfg_wait(4);
    clear_events();
    watch_push = word + 1;
    if (at <= 0.0) begin
      fork
        stream();
        begin
          wait (push_time > 0.0);
          stream_stop = 1;
        end
      join
      $display("RESET_SPLIT CALIBRATE %0d", longint'(push_time * 1000.0));
      return;
    end

    where = $sformatf("fall %0.3f ns from the push of word %0d", offset, word);
    fork
      stream();
      begin
        fork
          fall_at(at, 1, hold);
          begin
            #(at - $realtime);
            fall_word = sent / 16;
          end
        join
        disarm();
        where = $sformatf("%s, held %0.1f ns", where, hold);
        waited = 0;
        do begin
          read_okay(where, ADDR_STATUS, status);
          waited++;
        end while (status[7] !== 1'b0 && waited < 50);
        if (status[7:0] !== 8'h0)
          miss(where, $sformatf("STATUS reads %02h after the core reset", status[7:0]));
        if (done_pulses + abort_pulses + lost_pulses != 0)
          miss(where, $sformatf("%0d done, %0d reset abort and %0d lost-word events from the capture %s",
                                done_pulses, abort_pulses, lost_pulses, "that the core reset ended"));
        clear_events();
        write_okay(where, ADDR_COMMAND, 32'h1);
        command_word = sent / 16;
        cap_period(CAP_FAST_PERIOD);
        wait (sent >= 16 * (command_word + (full ? WORDS : 24) + 4));
        stream_stop = 1;
      end
    join
    cap_period(CAP_PERIOD);
    where = {where, ", next capture"};
    waited = 0;
    do begin
      read_okay(where, ADDR_STATUS, status);
      waited++;
    end while (full && status[1:0] !== 2'b10 && waited < 100);
    if (status[1:0] !== (full ? 2'b10 : 2'b01))
      miss(where, $sformatf("STATUS reads %02h", status[7:0]));
    expect_register(where, "ERROR", ADDR_ERROR, 32'h7F, 32'h0);
    expect_register(where, "IRQ_STATUS", ADDR_IRQ_STATUS, 32'hF, full ? 32'h1 : 32'h0);
    if (done_pulses != full || abort_pulses + lost_pulses != 0)
      miss(where, $sformatf("%0d done, %0d reset abort and %0d lost-word events",
                            done_pulses, abort_pulses, lost_pulses));

    // word 0 is one that the front made after the fall, and the rest follow it
    read_snap_word(where, 0, value);
    first = -1;
    for (int w = fall_word; w <= command_word + 2; w++)
      if (value === front_word(w))
        first = w;
    if (first < 0)
      miss(where, $sformatf("snapshot word 0 is %032h, no word that the DFE input gave from %0d to %0d",
                            value, fall_word, command_word + 2));
    else
      for (int i = 1; i < 11; i++)
        if (full)
          check_snap_word(where, full_words[i], first + full_words[i]);
        else
          check_snap_word(where, first_words[i], first + first_words[i]);
    check_responses(where);
  endtask

  initial begin
    int first_ps;
    int last_ps;
    int step_ps;
    int split_seed;
    int word;
    int at_ps;
    int offset_ps;
    int full;
    int limit_ps;

    if (!$value$plusargs("case=%s", test_case))
      test_case = "none";
    if (!$value$plusargs("seed=%d", data_seed))
      data_seed = 1;
    if (!$value$plusargs("split_seed=%d", split_seed))
      split_seed = data_seed;
    seed = split_seed;
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = -1000;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 40000;
    if (!$value$plusargs("step_ps=%d", step_ps) || step_ps <= 0)
      step_ps = 50;
    if (!$value$plusargs("word=%d", word))
      word = WORDS - 1;
    if (!$value$plusargs("at_ps=%d", at_ps))
      at_ps = 0;
    if (!$value$plusargs("offset_ps=%d", offset_ps))
      offset_ps = 0;
    if (!$value$plusargs("full=%d", full))
      full = 0;
    if (!$value$plusargs("limit_ps=%d", limit_ps))
      limit_ps = 40000;

    if (test_case == "core_write")
      command_sweep(0, WRITE, first_ps, last_ps, step_ps, limit_ps);
    else if (test_case == "core_read")
      command_sweep(0, READ, first_ps, last_ps, step_ps, limit_ps);
    else if (test_case == "core_both")
      command_sweep(0, WRITE | READ, first_ps, last_ps, step_ps, limit_ps);
    else if (test_case == "cfg_write")
      command_sweep(1, WRITE, first_ps, last_ps, step_ps, limit_ps);
    else if (test_case == "cfg_read")
      command_sweep(1, READ, first_ps, last_ps, step_ps, limit_ps);
    else if (test_case == "cfg_both")
      command_sweep(1, WRITE | READ, first_ps, last_ps, step_ps, limit_ps);
    else if (test_case == "cap_word")
      cap_reset_case(word, at_ps / 1000.0, offset_ps / 1000.0);
    else if (test_case == "core_word")
      core_reset_case(word, at_ps / 1000.0, offset_ps / 1000.0, full != 0);
    else
      miss("start", "no such case");
    if (rounds == 0 || notes != "")
      close_round();

    if (failed_rounds == 0)
      $display("RESET_SPLIT CASE PASS %s, %0d rounds", test_case, rounds);
    else
      $display("RESET_SPLIT CASE FAIL %s, %0d of %0d rounds", test_case, failed_rounds, rounds);
    $finish;
  end

  initial begin
    #1.0e6;
    $display("RESET_SPLIT CASE FAIL %s, watchdog at %0.0f ns", test_case, $realtime);
    $finish;
  end

endmodule
