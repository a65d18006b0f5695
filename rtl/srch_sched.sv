module srch_sched #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slot_phase,

  input  logic         cmd_toggle,
  input  logic [2:0]   cmd_code,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] cmd_payload,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ack_toggle,
  output logic         ack_ok,
  output logic [31:0]  ack_data,
  output logic [3:0]   event_toggle,
  output logic [31:0]  status,
  output logic [31:0]  cycle,
  output logic [31:0]  pass_stamp_out,
  output logic [31:0]  latency [2],
  input  logic [15:0]  threshold_in,
  input  logic [15:0]  threshold1_in,

  output logic         cap_start,
  input  logic         capturing,
  input  logic         snap_valid,
  input  logic         cap_done,
  input  logic         cap_lost,
  input  logic         cap_reset_abort,
  output logic         dbg_req,
  output logic [12:0]  dbg_index,
  input  logic         dbg_ack,
  input  logic [31:0]  dbg_data,

  output logic [1:0]   pass_start,
  output logic [13:0]  pass_win_start [2],
  output logic [31:0]  pass_nco_freq [2],
  output logic [5:0]   pass_hyp_base,
  output logic [4:0]   pass_shift,
  output logic         pass_overwrite,
  output logic         pass_scan,
  output logic [15:0]  pass_threshold,
  output logic [15:0]  pass_threshold1,
  output logic [7:0]   pass_tag,
  output logic [28:0]  pass_stamp,
  input  logic [1:0]   pass_done,
  input  logic [1:0]   lat_grant,
  input  logic [1:0]   lat_window,

  output logic [1:0]   ref_we,
  output logic [5:0]   ref_lane,
  output logic [2:0]   ref_word,
  output logic [31:0]  ref_data
);

  localparam logic [2:0] CMD_CAPTURE = 3'd0;
  localparam logic [2:0] CMD_PASS    = 3'd1;
  localparam logic [2:0] CMD_REF     = 3'd2;
  localparam logic [2:0] CMD_SNAP    = 3'd3;

  localparam logic [5:0] LAST_LANE   = 6'(LANES - 1);
  localparam logic [6:0] BASE_LIMIT  = 7'(64 - LANES);

  typedef struct packed {
    logic [7:0]  tag;
    logic [5:0]  hyp_base;
    logic [4:0]  shift;
    logic        scan;
    logic        overwrite;
    logic [1:0]  enable;
    logic [13:0] start1;
    logic [13:0] start0;
    logic [31:0] freq1;
    logic [31:0] freq0;
  } descriptor_t;

  // cycle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // command detection
  // a command is pending while the two toggles differ, and the detection is
  // registered to keep the decision off the cfg-to-core path
  logic cmd_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      cmd_fresh <= 1'b0;
    end else begin
      cmd_fresh <= (cmd_toggle != ack_toggle) && !cmd_fresh && !dbg_req;
    end
  end

  // command fields
  descriptor_t cmd_descriptor;
  logic [9:0]  cmd_ref_index;
  logic [5:0]  cmd_ref_lane;
  logic        cmd_ref_channel;

  assign cmd_descriptor.freq0     = cmd_payload[63:32];
  assign cmd_descriptor.freq1     = cmd_payload[95:64];
  assign cmd_descriptor.start0    = cmd_payload[109:96];
  assign cmd_descriptor.start1    = cmd_payload[123:110];
  assign cmd_descriptor.enable    = cmd_payload[1:0];
  assign cmd_descriptor.overwrite = cmd_payload[2];
  assign cmd_descriptor.scan      = cmd_payload[3];
  assign cmd_descriptor.shift     = cmd_payload[8:4];
  assign cmd_descriptor.hyp_base  = cmd_payload[15:10];
  assign cmd_descriptor.tag       = cmd_payload[23:16];

  assign cmd_ref_index   = cmd_payload[41:32];
  assign cmd_ref_lane    = cmd_ref_index[8:3];
  assign cmd_ref_channel = cmd_ref_index[9];

  // queue and flight state
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  descriptor_t queue_entry0;
  descriptor_t queue_entry1;
  descriptor_t queue_head;
  logic        older_valid;
  logic [1:0]  older_pending;
  logic [7:0]  older_tag;
  logic        newer_valid;
  logic [1:0]  newer_pending;
  logic [7:0]  newer_tag;
  logic [1:0]  refs_valid;
  logic        pass_active;
  logic [1:0]  queued_enable;
  logic [1:0]  channel_busy;

  assign pass_active = older_valid;
  assign queue_head  = queue_read ? queue_entry1 : queue_entry0;

  always_comb begin
    case (queue_count)
      2'd1:    queued_enable = queue_head.enable;
      2'd2:    queued_enable = queue_entry0.enable | queue_entry1.enable;
      default: queued_enable = 2'b00;
    endcase
  end

  assign channel_busy = queued_enable | older_pending | newer_pending;

  // accept or refuse
  logic capture_ok;
  logic pass_ok;
  logic ref_ok;
  logic cmd_ok;

  assign capture_ok = !capturing && queue_count == 2'd0 && !pass_active;

  assign pass_ok = queue_count != 2'd2
                && !capturing
                && snap_valid
                && cmd_descriptor.enable != 2'b00
                && (cmd_descriptor.enable & ~refs_valid) == 2'b00
                && {1'b0, cmd_descriptor.hyp_base} <= BASE_LIMIT;

  assign ref_ok = cmd_ref_lane <= LAST_LANE && !channel_busy[cmd_ref_channel];

  always_comb begin
    case (cmd_code)
      CMD_CAPTURE: cmd_ok = capture_ok;
      CMD_PASS:    cmd_ok = pass_ok;
      CMD_REF:     cmd_ok = ref_ok;
      CMD_SNAP:    cmd_ok = 1'b1;
      default:     cmd_ok = 1'b0;
    endcase
  end

  logic capture_take;
  logic push;
  logic ref_take;
  logic snap_take;

  assign capture_take = cmd_fresh && cmd_code == CMD_CAPTURE && capture_ok;
  assign push         = cmd_fresh && cmd_code == CMD_PASS && pass_ok;
  assign ref_take     = cmd_fresh && cmd_code == CMD_REF && ref_ok;
  assign snap_take    = cmd_fresh && cmd_code == CMD_SNAP;

  // acknowledge
  // a snapshot read left over from before a link reset still completes towards
  // the store, but without its owner flag it cannot answer a later command
  logic dbg_owner;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
    end else if ((cmd_fresh && cmd_code != CMD_SNAP) || (dbg_ack && dbg_owner)) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fresh) begin
      ack_ok <= cmd_ok;
    end
  end

  logic ack_clk;

  srch_clock_gate u_ack_gate (
    .clk     (clk),
    .en      (dbg_ack),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_data <= dbg_data;
  end

  // capture start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
    end else begin
      cap_start <= capture_take;
    end
  end

  // snapshot debug read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_req <= 1'b0;
    end else if (dbg_ack) begin
      dbg_req <= 1'b0;
    end else if (snap_take) begin
      dbg_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      dbg_owner <= 1'b0;
    end else if (dbg_ack) begin
      dbg_owner <= 1'b0;
    end else if (snap_take) begin
      dbg_owner <= 1'b1;
    end
  end

  logic index_clk;

  srch_clock_gate u_index_gate (
    .clk     (clk),
    .en      (snap_take),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    dbg_index <= cmd_payload[12:0];
  end

  // reference writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_we <= 2'b00;
    end else begin
      ref_we[0] <= ref_take && !cmd_ref_channel;
      ref_we[1] <= ref_take && cmd_ref_channel;
    end
  end

  logic ref_clk;

  srch_clock_gate u_ref_gate (
    .clk     (clk),
    .en      (ref_take),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_lane <= cmd_ref_lane;
    ref_word <= cmd_ref_index[2:0];
    ref_data <= cmd_payload[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refs_valid <= 2'b00;
    end else if (ref_take && cmd_ref_lane == LAST_LANE && cmd_ref_index[2:0] == 3'd7) begin
      refs_valid[cmd_ref_channel] <= 1'b1;
    end
  end

  // start decision
  // decided in the phase-2 cycle so that the registered pulse falls in phase 3
  logic [12:0] interval_count;
  logic        interval_busy;
  logic        scan_hold;
  logic        start_go;

  assign start_go = slot_phase == 2'd2
                 && queue_count != 2'd0
                 && !interval_busy
                 && !(scan_hold && pass_active);

  // pass interval
  // busy falls after count 8191, so the next decision can come exactly 8192
  // cycles after the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_busy <= 1'b0;
    end else if (start_go) begin
      interval_busy <= 1'b1;
    end else if (&interval_count) begin
      interval_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      interval_count <= 13'd1;
    end else if (interval_busy) begin
      interval_count <= interval_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_hold <= 1'b0;
    end else if (start_go) begin
      scan_hold <= queue_head.scan;
    end
  end

  // descriptor queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (push && !start_go) begin
      queue_count <= queue_count + 2'd1;
    end else if (start_go && !push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= !queue_write;
      end
      if (start_go) begin
        queue_read <= !queue_read;
      end
    end
  end

  logic entry0_clk;
  logic entry1_clk;

  srch_clock_gate u_entry0_gate (
    .clk     (clk),
    .en      (push && !queue_write),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (entry0_clk)
  );

  srch_clock_gate u_entry1_gate (
    .clk     (clk),
    .en      (push && queue_write),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    queue_entry0 <= cmd_descriptor;
  end

  always_ff @(posedge entry1_clk) begin
    queue_entry1 <= cmd_descriptor;
  end

  // pass parameters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 2'b00;
    end else if (start_go) begin
      pass_start <= queue_head.enable;
    end else begin
      pass_start <= 2'b00;
    end
  end

  logic start_clk;

  srch_clock_gate u_start_gate (
    .clk     (clk),
    .en      (start_go),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    pass_win_start[0] <= queue_head.start0;
    pass_win_start[1] <= queue_head.start1;
    pass_nco_freq[0]  <= queue_head.freq0;
    pass_nco_freq[1]  <= queue_head.freq1;
    pass_hyp_base     <= queue_head.hyp_base;
    pass_shift        <= queue_head.shift;
    pass_overwrite    <= queue_head.overwrite;
    pass_scan         <= queue_head.scan;
    pass_tag          <= queue_head.tag;
  end

  assign pass_threshold  = threshold_in;
  assign pass_threshold1 = threshold1_in;

  // pass start stamp
  // channel 0's first grant ends the cycle after the pulse
  logic [31:0] stamp;
  logic        stamp_clk;

  srch_clock_gate u_stamp_gate (
    .clk     (clk),
    .en      (pass_start != 2'b00),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= cycle + 32'd1;
    end
  end

  assign pass_stamp     = stamp[28:0];
  assign pass_stamp_out = stamp;

  // passes in flight
  // each channel finishes its passes in order, so a done belongs to the older
  // entry while that entry still waits for the channel. retiring pauses for a
  // cycle after each retire because one cfg edge cannot tell apart two flips
  // of the pass-done toggle on neighbouring core edges.
  logic       retire;
  logic       retire_hold;
  logic [1:0] older_left;
  logic [1:0] newer_left;
  logic       older_valid_next;
  logic [1:0] older_pending_next;
  logic [7:0] older_tag_next;
  logic       newer_valid_next;
  logic [1:0] newer_pending_next;
  logic [7:0] newer_tag_next;

  assign retire     = older_valid && older_pending == 2'b00 && !retire_hold;
  assign older_left = older_pending & ~pass_done;
  assign newer_left = newer_pending & ~(pass_done & ~older_pending);

  always_comb begin
    older_valid_next   = older_valid;
    older_pending_next = older_left;
    older_tag_next     = older_tag;
    newer_valid_next   = newer_valid;
    newer_pending_next = newer_left;
    newer_tag_next     = newer_tag;

    if (retire) begin
      older_valid_next   = newer_valid;
      older_pending_next = newer_left;
      older_tag_next     = newer_tag;
      newer_valid_next   = 1'b0;
      newer_pending_next = 2'b00;
    end

    if (start_go) begin
      if (older_valid_next) begin
        newer_valid_next   = 1'b1;
        newer_pending_next = queue_head.enable;
        newer_tag_next     = queue_head.tag;
      end else begin
        older_valid_next   = 1'b1;
        older_pending_next = queue_head.enable;
        older_tag_next     = queue_head.tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid   <= 1'b0;
      older_pending <= 2'b00;
      newer_valid   <= 1'b0;
      newer_pending <= 2'b00;
      retire_hold   <= 1'b0;
    end else begin
      older_valid   <= older_valid_next;
      older_pending <= older_pending_next;
      newer_valid   <= newer_valid_next;
      newer_pending <= newer_pending_next;
      retire_hold   <= retire;
    end
  end

  always_ff @(posedge clk) begin
    older_tag <= older_tag_next;
    newer_tag <= newer_tag_next;
  end

  // last completed tag
  logic [7:0] done_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag <= 8'd0;
    end else if (retire) begin
      done_tag <= older_tag;
    end
  end

  // events to the register file
  logic [3:0] event_flip;

  assign event_flip = {cap_reset_abort, cap_lost, retire, cap_done};

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      event_toggle <= 4'b0000;
    end else begin
      event_toggle <= event_toggle ^ event_flip;
    end
  end

  // latency stamps
  for (genvar c = 0; c < 2; c++) begin : g_latency
    logic grant_clk;
    logic window_clk;

    srch_clock_gate u_grant_gate (
      .clk     (clk),
      .en      (lat_grant[c]),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (grant_clk)
    );

    srch_clock_gate u_window_gate (
      .clk     (clk),
      .en      (lat_window[c]),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (window_clk)
    );

    always_ff @(posedge grant_clk) begin
      if (!rst_n) begin
        latency[c][15:0] <= '0;
      end else begin
        latency[c][15:0] <= cycle[15:0];
      end
    end

    always_ff @(posedge window_clk) begin
      if (!rst_n) begin
        latency[c][31:16] <= '0;
      end else begin
        latency[c][31:16] <= cycle[15:0];
      end
    end
  end

  assign status = {16'd0, done_tag, 1'b0, queue_count, pass_active, refs_valid, snap_valid, capturing};

  // checks
  logic [3:0] event_flip_last;

  always_ff @(posedge clk) begin
    event_flip_last <= event_flip;
  end

  always @(posedge clk) begin
    if (rst_n && link_rst_n) begin
      event_spacing: assert ((event_flip & event_flip_last) == 4'b0000);
      fresh_pending: assert (!cmd_fresh || cmd_toggle != ack_toggle);
      start_in_phase3: assert (pass_start == 2'b00 || slot_phase == 2'd3);
      flight_room: assert (!start_go || !older_valid || !newer_valid || retire);
      done_expected: assert ((pass_done & ~(older_pending | newer_pending)) == 2'b00);
      debug_handshake: assert (!dbg_ack || dbg_req);
    end
  end

endmodule
