`timescale 1ns/1ps

module cfg_reset_split_tb;

  import reset_split_pkg::*;

  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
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

  localparam logic [1:0] OKAY = 2'd0;

  localparam int  LANES           = 16;
  localparam int  WORDS           = 2048;
  localparam real CAP_PERIOD      = 2.0345;
  localparam real CAP_FAST_PERIOD = 0.064;
  localparam real HOLD_NS         = 70.0;
  localparam int  AXI_LIMIT       = 200;
  localparam int  SHOWN           = 40;
  localparam int  PASS_POLLS      = 3000;

  // commands under test
  localparam logic [9:0]  REF_TARGET  = 10'h21D;
  localparam logic [31:0] REF_VALUE   = 32'hA5A5_5A5A;
  localparam logic [13:0] START0      = 14'd1000;
  localparam logic [13:0] START1      = 14'd2000;
  localparam logic [31:0] FREQ0       = 32'h1234_5678;
  localparam logic [31:0] FREQ1       = 32'h0765_4321;
  localparam logic [31:0] CTRL_VALUE  = 32'h002A_000B;
  localparam logic [12:0] SNAP_TARGET = 13'h048E;

  // commands sent just before, so that a code kept from them shows
  localparam logic [9:0]  PRIOR_REF_INDEX = 10'h05A;
  localparam logic [31:0] PRIOR_REF_VALUE = 32'h3C3C_C3C3;
  localparam logic [31:0] PRIOR_CTRL      = 32'h0055_000B;
  localparam logic [12:0] PRIOR_SNAP      = 13'h0123;
  localparam logic [2:0]  CMD_PASS        = 3'd1;

  string test_case;
  int    data_seed;
  int    draws;
  int    outer_draws;
  int    points [4] = '{0, 0, 0, 0};
  int    failed_points [4] = '{0, 0, 0, 0};
  int    point_draws_failed [4] = '{0, 0, 0, 0};
  string point_first [4] = '{"", "", "", ""};
  real   send_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
  string case_names [4] = '{"ref_data", "pass_ctrl", "capture", "snap_read"};

  function automatic int case_index(input string name);
    for (int i = 0; i < 4; i++)
      if (case_names[i] == name)
        return i;
    return 0;
  endfunction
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

  // split delays, drawn anew for every draw of a point
  int split_round = 0;

  task automatic redraw(input int spread);
    split_round++;
    spread_ps = spread;
    round = split_round;
    scale = 1.0;
  endtask

  // misses of one draw, then one line per failing point
  task automatic miss(input string where, input string what);
    if (notes == "")
      notes = {where, ": ", what};
    else
      notes = {notes, "; ", what};
  endtask

  task automatic close_draw(input string name, input int draw);
    if (notes != "") begin
      $display("DRAW FAIL %s draw %0d round %0d %s", name, draw, split_round, notes);
      if (point_draws_failed[case_index(name)] == 0)
        point_first[case_index(name)] = $sformatf("draw %0d: %s", draw, notes);
      point_draws_failed[case_index(name)]++;
      notes = "";
    end
  endtask

  task automatic close_point(input string name, input int offset_ps, input int point_draws);
    points[case_index(name)]++;
    if (point_draws_failed[case_index(name)] != 0) begin
      failed_points[case_index(name)]++;
      if (failed_points[case_index(name)] <= SHOWN)
        $display("FAIL %s fall %0d ps from the send edge, %0d of %0d draws, %s", name, offset_ps,
                 point_draws_failed[case_index(name)], point_draws, point_first[case_index(name)]);
    end
    point_draws_failed[case_index(name)] = 0;
    point_first[case_index(name)] = "";
  endtask

  // idle write and read channels either keep what the last transfer left on them or take new values
  // on every falling cfg_clk edge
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

  // send edges, not counting the link reset clearing cmd_toggle
  int  sends = 0;
  real send_at = -1.0;

  always @(dut.u_regs.cmd_toggle)
    if (dut.link_rst_n !== 1'b0) begin
      sends++;
      send_at = $realtime;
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
  int          prior_records = 0;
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
      if (res_data[34:27] === CTRL_VALUE[23:16])
        records++;
      else if (res_data[34:27] === PRIOR_CTRL[23:16])
        prior_records++;
      else begin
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
    sends = 0;
    send_at = -1.0;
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
    hash = 32'h9e37_79b9 * (n + 1) ^ data_seed * 32'h85eb_ca6b;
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
      write_okay("setup", ADDR_REF_DATA, 32'h9e37_79b9 * (index + 1) ^ data_seed);
    wait_status("setup", 32'hC, 32'hC, 4, "references valid on both channels");
  endtask

  function automatic logic [31:0] before_value();
    return 32'h0F1E_2D3C ^ data_seed * 32'h0101_0101;
  endfunction

  // a SNAP_DATA read answered, refused or not, so that its code is the last one sent
  task automatic snap_read_answered(input string where);
    real accepted;
    int  base = r_count;
    write_okay(where, ADDR_SNAP_INDEX, 32'(PRIOR_SNAP));
    read_offer(ADDR_SNAP_DATA, accepted);
    wait_count(1, base + 1);
    if (accepted < 0.0 || r_count == base)
      miss(where, "the SNAP_DATA read before the command was not answered");
  endtask

  // round set-up, each command after one of another kind
  bit prior_pushed = 0;

  task automatic prepare(input string name);
    logic [31:0] status;
    string       where = "before the round";
    if (name == "ref_data") begin
      write_okay(where, ADDR_REF_INDEX, 32'(REF_TARGET));
      write_okay(where, ADDR_REF_DATA, before_value());
      snap_read_answered(where);
      write_okay(where, ADDR_REF_INDEX, 32'(REF_TARGET));
    end else if (name == "pass_ctrl") begin
      wait_status(where, 32'h7F, 32'h0E, 10000, "no pass queued or running");
      write_okay(where, ADDR_REF_INDEX, 32'(PRIOR_REF_INDEX));
      write_okay(where, ADDR_REF_DATA, PRIOR_REF_VALUE);
      write_okay(where, ADDR_START0, 32'(START0));
      write_okay(where, ADDR_FREQ0, FREQ0);
      write_okay(where, ADDR_START1, 32'(START1));
      write_okay(where, ADDR_FREQ1, FREQ1);
    end else if (name == "capture") begin
      read_okay(where, ADDR_STATUS, status);
      if (status[0] === 1'b1)
        reset_core_quietly();
      wait_status(where, 32'h1, 32'h0, 4, "no capture running");
      write_okay(where, ADDR_REF_INDEX, 32'(PRIOR_REF_INDEX));
      write_okay(where, ADDR_REF_DATA, PRIOR_REF_VALUE);
    end else if (name == "snap_read") begin
      // the read follows the pass under test, still running, and a pass of its own is pushed only
      // when that one was not sent, since a pass takes about 9 us
      if (dut.u_regs.cmd_code !== CMD_PASS) begin
        wait_status(where, 32'h7F, 32'h0E, 10000, "no pass queued or running");
        write_okay(where, ADDR_PASS_CTRL, PRIOR_CTRL);
        wait_status(where, 32'h60, 32'h0, 100, "the pass before the read to start");
        prior_pushed = 1;
      end
      write_okay(where, ADDR_SNAP_INDEX, 32'(SNAP_TARGET));
    end
    cfg_wait(4);
  endtask

  // one draw: the command, with or without a cfg reset near its send edge
  task automatic command_round(input string name, input bit reset, input int offset_ps, output bit done);
    string       where;
    real         drive;
    real         accepted;
    int          b_base;
    int          r_base;
    int          writes_answered;
    int          reads_answered;
    bit          exact;
    bit          answered;
    logic [31:0] status;

    done = 0;
    where = "without a reset";
    if (reset)
      where = $sformatf("fall %0d ps from the send edge", offset_ps);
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
        #(send_ns[case_index(name)] + offset_ps / 1000.0);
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

    // the sweep is placed from the send edge of the run without a reset
    if (!reset) begin
      if (sends != 1)
        miss(where, $sformatf("the command flipped cmd_toggle %0d times", sends));
      send_ns[case_index(name)] = send_at - drive;
    end else begin
      if (sends > 1)
        miss(where, $sformatf("cmd_toggle flipped %0d times", sends));
      else if (sends == 1 && $rtoi((send_at - drive) * 1000.0 + 0.5) != $rtoi(send_ns[case_index(name)] * 1000.0 + 0.5))
        miss(where, $sformatf("cmd_toggle flipped %0.3f ns after the drive, not at the measured %0.3f ns",
                              send_at - drive, send_ns[case_index(name)]));
      else if (sends == 0 && offset_ps >= 0)
        miss(where, "the command was not sent at the measured edge before the fall");
    end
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
    $display("POINT %s %s round %0d at %0.0f ns: sent %0d, %0d B %0d R, %0d reference writes%s, %0d pushes, %0d starts%s, %0d captures, %0d snapshot reads%s",
             name, where, split_round, $realtime, sends, writes_answered, reads_answered, ref_writes, ref_seen, pushes, starts,
             start_seen, captures, snap_reads, snap_seen);
  endtask

  // a pass under test, then a SNAP_DATA read that follows it, then the passes to their end
  task automatic pass_pair(input bit reset, input int offset_ps, input int spread, input int draw);
    string       where = "without a reset";
    string       pass_notes;
    bit          pass_done;
    bit          snap_done;
    logic [31:0] status;
    if (reset)
      where = $sformatf("fall %0d ps from the send edge", offset_ps);
    records = 0;
    prior_records = 0;
    foreign_records = 0;
    prior_pushed = 0;
    command_round("pass_ctrl", reset, offset_ps, pass_done);
    pass_notes = notes;
    notes = "";
    if (reset)
      redraw(spread);
    command_round("snap_read", reset, offset_ps, snap_done);
    if (reset)
      close_draw("snap_read", draw);
    else if (notes != "")
      pass_notes = pass_notes == "" ? notes : {pass_notes, "; ", notes};
    notes = pass_notes;
    wait_status(where, 32'h70, 32'h0, PASS_POLLS, "the end of the passes");
    read_okay(where, ADDR_STATUS, status);

    // a core side left hanging by a command not as written is reset and made ready again, so that
    // the sweep goes on
    if (status[6:4] !== 3'b000) begin
      reset_core_quietly();
      ready_for_passes();
    end
    if (foreign_records != 0)
      miss(where, $sformatf("%0d records with tag %02h", foreign_records, foreign_tag));
    if (prior_records != 0 && !prior_pushed)
      miss(where, $sformatf("%0d records with the tag of a pass not pushed in the round", prior_records));
    if (pass_done && records == 0)
      miss(where, "no record from the pass");
    if (reset)
      close_draw("pass_ctrl", draw);
  endtask

  // set-up, the run that places the send edge, then the sweep
  bit broken = 0;

  task automatic sweep(input string name, input int first_ps, input int last_ps, input int step_ps,
                       input int spread);
    bit pair;
    bit done;
    int point_draws;
    pair = name == "pass_ctrl+snap_read";
    redraw(spread);
    start_block();
    if (pair)
      ready_for_passes();
    else if (name == "ref_data")
      load_refs();
    if (pair)
      pass_pair(0, 0, spread, 0);
    else
      command_round(name, 0, 0, done);
    if (notes != "") begin
      $display("BROKEN %s %s", name, notes);
      broken = 1;
      return;
    end
    for (int i = 0; i < 4; i++)
      if (send_ns[i] >= 0.0)
        $display("CFG_RESET_SPLIT SEND %s %0d", case_names[i], int'(send_ns[i] * 1000.0));

    // only a fall less than the longest delay before the edge can put readers on both sides of it;
    // elsewhere every draw gives the same edge for all of them
    for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
      point_draws = offset >= -spread && offset < 0 ? draws : outer_draws;
      for (int draw = 0; draw < point_draws; draw++) begin
        redraw(spread);
        idle_hold = draw % 2 == 0;
        if (pair)
          pass_pair(1, offset, spread, draw);
        else begin
          command_round(name, 1, offset, done);
          close_draw(name, draw);
        end
      end
      if (pair) begin
        close_point("pass_ctrl", offset, point_draws);
        close_point("snap_read", offset, point_draws);
      end else
        close_point(name, offset, point_draws);
    end
  endtask

  task automatic verdict(input string name);
    if (broken || points[case_index(name)] == 0)
      $display("CFG_RESET_SPLIT CASE BROKEN %s", name);
    else if (failed_points[case_index(name)] == 0)
      $display("CFG_RESET_SPLIT CASE PASS %s, %0d points", name, points[case_index(name)]);
    else
      $display("CFG_RESET_SPLIT CASE FAIL %s, %0d of %0d points", name, failed_points[case_index(name)], points[case_index(name)]);
  endtask

  initial begin
    int first_ps;
    int last_ps;
    int step_ps;
    int spread;
    int split_seed;

    if (!$value$plusargs("case=%s", test_case))
      test_case = "none";
    if (!$value$plusargs("seed=%d", data_seed))
      data_seed = 1;
    if (!$value$plusargs("split_seed=%d", split_seed))
      split_seed = data_seed;
    seed = split_seed;
    idle_state = data_seed * 32'h9e37_79b9 | 1;
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = -60;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 20;
    if (!$value$plusargs("step_ps=%d", step_ps) || step_ps <= 0)
      step_ps = 2;
    if (!$value$plusargs("draws=%d", draws) || draws <= 0)
      draws = 3;
    if (!$value$plusargs("outer_draws=%d", outer_draws) || outer_draws <= 0)
      outer_draws = draws;
    if (!$value$plusargs("spread_ps=%d", spread) || spread <= 0)
      spread = 40;
    $display("CFG_RESET_SPLIT SEED %0d, split seed %0d, delays 1 to %0d ps", data_seed, split_seed, spread);

    if (test_case == "ref_data" || test_case == "capture" || test_case == "pass_ctrl+snap_read")
      sweep(test_case, first_ps, last_ps, step_ps, spread);
    else begin
      $display("BROKEN %s no such case", test_case);
      broken = 1;
    end

    if (test_case == "pass_ctrl+snap_read") begin
      verdict("pass_ctrl");
      verdict("snap_read");
    end else
      verdict(test_case);
    $finish;
  end

  initial begin
    #5.0e6;
    $display("CFG_RESET_SPLIT CASE BROKEN %s, watchdog at %0.0f ns", test_case, $realtime);
    $finish;
  end

endmodule
