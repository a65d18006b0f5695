module barite_srch #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        cap_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cap_rst_n,
  input  logic        cfg_rst_n,

  input  logic [11:0] dfe_i,
  input  logic [11:0] dfe_q,
  input  logic        dfe_valid,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        test_burst_len,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // clock roots
  logic core_root;
  logic cap_root;
  logic cfg_root;

  srch_occ u_core_occ (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .burst_len (test_burst_len),
    .clk_out   (core_root)
  );

  srch_occ u_cap_occ (
    .func_clk  (cap_clk),
    .scan_clk  (scan_clk),
    .rst_n     (cap_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .burst_len (test_burst_len),
    .clk_out   (cap_root)
  );

  srch_clock_mux u_cfg_cmux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_root)
  );

  // reset synchronizers
  // Every domain takes each reset pin that acts on it through a copy of its
  // own (srch_reset_edge), so all of its flops see that reset fall and rise at
  // one edge of its clock. The cfg domain also takes its own pin through a
  // second copy with an asynchronous clear (srch_reset_sync), read only by the
  // AXI slave's ready and response flops, which must go quiet from the first
  // cfg_clk edge of the cfg reset. A net that falls at the pin's time would
  // let the flops that send a command take the fall at different edges. The
  // cfg/core link reset is one core-clock signal that both sides read, so the
  // two ends of each toggle pair enter and leave it one core cycle apart at
  // most.
  logic core_rst_sync_n;     // core domain: core_rst_n
  logic cap_rst_core_n;      // core domain: cap_rst_n
  logic cfg_rst_core_n;      // core domain: cfg_rst_n
  logic cap_rst_sync_n;      // cap domain: cap_rst_n
  logic core_rst_cap_n;      // cap domain: core_rst_n
  logic cfg_rst_sync_n;      // cfg domain: cfg_rst_n
  logic cfg_rst_bus_n;       // cfg domain: cfg_rst_n, asynchronous fall
  logic link_rst_n;          // core clock: core_rst_n and cfg_rst_n
  logic fifo_wr_rst_n;       // cap domain: core_rst_n and cap_rst_n

  srch_reset_edge u_core_rst (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  srch_reset_edge u_cap_core_rst (
    .clk       (core_root),
    .rst_n_in  (cap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cap_rst_core_n)
  );

  srch_reset_edge u_cfg_core_rst (
    .clk       (core_root),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_core_n)
  );

  srch_reset_edge u_cap_rst (
    .clk       (cap_root),
    .rst_n_in  (cap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cap_rst_sync_n)
  );

  srch_reset_edge u_core_cap_rst (
    .clk       (cap_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_cap_n)
  );

  srch_reset_edge u_cfg_rst (
    .clk       (cfg_root),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  srch_reset_sync u_cfg_bus_rst (
    .clk       (cfg_root),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_bus_n)
  );

  assign link_rst_n    = core_rst_sync_n & cfg_rst_core_n;
  assign fifo_wr_rst_n = cap_rst_sync_n & core_rst_cap_n;

  // capture front and FIFO
  logic [127:0] front_word;
  logic         front_gap;
  logic         front_valid;
  logic         fifo_full;
  logic [128:0] fifo_rd_data;
  logic         fifo_rd_valid;
  logic         fifo_rd_pop;

  srch_cap_front u_front (
    .clk        (cap_root),
    .rst_n      (cap_rst_sync_n),
    .scan_en    (scan_en),
    .dfe_i      (dfe_i),
    .dfe_q      (dfe_q),
    .dfe_valid  (dfe_valid),
    .word_data  (front_word),
    .word_gap   (front_gap),
    .word_valid (front_valid),
    .fifo_full  (fifo_full)
  );

  srch_cap_fifo u_fifo (
    .wr_clk       (cap_root),
    .wr_rst_n     (fifo_wr_rst_n),
    .wr_ptr_rst_n (core_rst_cap_n),
    .scan_en      (scan_en),
    .wr_data      ({front_gap, front_word}),
    .wr_valid     (front_valid),
    .wr_full      (fifo_full),
    .rd_clk       (core_root),
    .rd_rst_n     (core_rst_sync_n),
    .rd_data      (fifo_rd_data),
    .rd_valid     (fifo_rd_valid),
    .rd_pop       (fifo_rd_pop)
  );

  // snapshot store
  logic [1:0]   slot_phase;
  logic         cap_start;
  logic         capturing;
  logic         snap_valid;
  logic         cap_done;
  logic         cap_lost;
  logic         cap_reset_abort;
  logic         dbg_req;
  logic [12:0]  dbg_index;
  logic         dbg_ack;
  logic [31:0]  dbg_data;
  logic [1:0]   rd_req;
  logic [10:0]  rd_addr [2];
  logic [127:0] rd_data [2];
  logic [1:0]   rd_valid;

  srch_snap_store u_snap (
    .clk             (core_root),
    .rst_n           (core_rst_sync_n),
    .cap_rst_n       (cap_rst_core_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .fifo_data       (fifo_rd_data),
    .fifo_valid      (fifo_rd_valid),
    .fifo_pop        (fifo_rd_pop),
    .cap_start       (cap_start),
    .capturing       (capturing),
    .snap_valid      (snap_valid),
    .cap_done        (cap_done),
    .cap_lost        (cap_lost),
    .cap_reset_abort (cap_reset_abort),
    .dbg_req         (dbg_req),
    .dbg_index       (dbg_index),
    .dbg_ack         (dbg_ack),
    .dbg_data        (dbg_data),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid)
  );

  // pass scheduler and register file
  logic [1:0]   pass_start;
  logic [13:0]  pass_win_start [2];
  logic [31:0]  pass_nco_freq [2];
  logic [5:0]   pass_hyp_base;
  logic [4:0]   pass_shift;
  logic         pass_overwrite;
  logic         pass_scan;
  logic [15:0]  pass_threshold;
  logic [15:0]  pass_threshold1;
  logic [7:0]   pass_tag;
  logic [28:0]  pass_stamp;
  logic [1:0]   pass_done;
  logic [1:0]   lat_grant;
  logic [1:0]   lat_window;
  logic [1:0]   ref_we;
  logic [5:0]   ref_lane;
  logic [2:0]   ref_word;
  logic [31:0]  ref_data;

  logic         cmd_toggle;
  logic [2:0]   cmd_code;
  logic [127:0] cmd_payload;
  logic         ack_toggle;
  logic         ack_ok;
  logic [31:0]  ack_data;
  logic [3:0]   event_toggle;
  logic [31:0]  core_status;
  logic [31:0]  core_cycle;
  logic [31:0]  core_pass_stamp;
  logic [31:0]  core_latency [2];
  logic [31:0]  threshold_cfg;
  logic [31:0]  threshold1_cfg;

  srch_sched #(.LANES(LANES)) u_sched (
    .clk             (core_root),
    .rst_n           (core_rst_sync_n),
    .link_rst_n      (link_rst_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .cmd_toggle      (cmd_toggle),
    .cmd_code        (cmd_code),
    .cmd_payload     (cmd_payload),
    .ack_toggle      (ack_toggle),
    .ack_ok          (ack_ok),
    .ack_data        (ack_data),
    .event_toggle    (event_toggle),
    .status          (core_status),
    .cycle           (core_cycle),
    .pass_stamp_out  (core_pass_stamp),
    .latency         (core_latency),
    .threshold_in    (threshold_cfg[15:0]),
    .threshold1_in   (threshold1_cfg[15:0]),
    .cap_start       (cap_start),
    .capturing       (capturing),
    .snap_valid      (snap_valid),
    .cap_done        (cap_done),
    .cap_lost        (cap_lost),
    .cap_reset_abort (cap_reset_abort),
    .dbg_req         (dbg_req),
    .dbg_index       (dbg_index),
    .dbg_ack         (dbg_ack),
    .dbg_data        (dbg_data),
    .pass_start      (pass_start),
    .pass_win_start  (pass_win_start),
    .pass_nco_freq   (pass_nco_freq),
    .pass_hyp_base   (pass_hyp_base),
    .pass_shift      (pass_shift),
    .pass_overwrite  (pass_overwrite),
    .pass_scan       (pass_scan),
    .pass_threshold  (pass_threshold),
    .pass_threshold1 (pass_threshold1),
    .pass_tag        (pass_tag),
    .pass_stamp      (pass_stamp),
    .pass_done       (pass_done),
    .lat_grant       (lat_grant),
    .lat_window      (lat_window),
    .ref_we          (ref_we),
    .ref_lane        (ref_lane),
    .ref_word        (ref_word),
    .ref_data        (ref_data)
  );

  srch_regs #(.LANES(LANES)) u_regs (
    .clk          (cfg_root),
    .rst_n        (cfg_rst_sync_n),
    .bus_rst_n    (cfg_rst_bus_n),
    .link_rst_n   (link_rst_n),
    .scan_en      (scan_en),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .irq          (irq),
    .cmd_toggle   (cmd_toggle),
    .cmd_code     (cmd_code),
    .cmd_payload  (cmd_payload),
    .ack_toggle   (ack_toggle),
    .ack_ok       (ack_ok),
    .ack_data     (ack_data),
    .event_toggle (event_toggle),
    .core_status  (core_status),
    .core_cycle   (core_cycle),
    .pass_stamp   (core_pass_stamp),
    .latency      (core_latency),
    .threshold    (threshold_cfg),
    .threshold1   (threshold1_cfg)
  );

  // replay channels
  logic [1:0] dec_valid;
  logic [1:0] dec_first;
  logic [9:0] dec_i [2];
  logic [9:0] dec_q [2];

  logic [1:0]  drain_valid;
  logic [5:0]  drain_lane [2];
  logic [3:0]  drain_bin [2];
  logic [17:0] drain_i [2];
  logic [17:0] drain_q [2];

  logic [1:0]  rec_valid;
  logic [1:0]  rec_ready;
  logic [63:0] rec_data [2];

  srch_replay #(.CHANNEL(0)) u_replay0 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .pass_start (pass_start[0]),
    .win_start  (pass_win_start[0]),
    .nco_freq   (pass_nco_freq[0]),
    .rd_req     (rd_req[0]),
    .rd_addr    (rd_addr[0]),
    .rd_data    (rd_data[0]),
    .rd_valid   (rd_valid[0]),
    .lat_grant  (lat_grant[0]),
    .lat_window (lat_window[0]),
    .dec_valid  (dec_valid[0]),
    .dec_first  (dec_first[0]),
    .dec_i      (dec_i[0]),
    .dec_q      (dec_q[0])
  );

  srch_replay #(.CHANNEL(1)) u_replay1 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .pass_start (pass_start[1]),
    .win_start  (pass_win_start[1]),
    .nco_freq   (pass_nco_freq[1]),
    .rd_req     (rd_req[1]),
    .rd_addr    (rd_addr[1]),
    .rd_data    (rd_data[1]),
    .rd_valid   (rd_valid[1]),
    .lat_grant  (lat_grant[1]),
    .lat_window (lat_window[1]),
    .dec_valid  (dec_valid[1]),
    .dec_first  (dec_first[1]),
    .dec_i      (dec_i[1]),
    .dec_q      (dec_q[1])
  );

  // correlators
  srch_corr #(.LANES(LANES)) u_corr0 (
    .clk         (core_root),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid[0]),
    .dec_first   (dec_first[0]),
    .dec_i       (dec_i[0]),
    .dec_q       (dec_q[0]),
    .ref_we      (ref_we[0]),
    .ref_lane    (ref_lane),
    .ref_word    (ref_word),
    .ref_data    (ref_data),
    .drain_valid (drain_valid[0]),
    .drain_lane  (drain_lane[0]),
    .drain_bin   (drain_bin[0]),
    .drain_i     (drain_i[0]),
    .drain_q     (drain_q[0])
  );

  srch_corr #(.LANES(LANES)) u_corr1 (
    .clk         (core_root),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid[1]),
    .dec_first   (dec_first[1]),
    .dec_i       (dec_i[1]),
    .dec_q       (dec_q[1]),
    .ref_we      (ref_we[1]),
    .ref_lane    (ref_lane),
    .ref_word    (ref_word),
    .ref_data    (ref_data),
    .drain_valid (drain_valid[1]),
    .drain_lane  (drain_lane[1]),
    .drain_bin   (drain_bin[1]),
    .drain_i     (drain_i[1]),
    .drain_q     (drain_q[1])
  );

  // partial-correlation stores
  srch_pcs #(.LANES(LANES), .CHANNEL(0)) u_pcs0 (
    .clk         (core_root),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .drain_valid (drain_valid[0]),
    .drain_lane  (drain_lane[0]),
    .drain_bin   (drain_bin[0]),
    .drain_i     (drain_i[0]),
    .drain_q     (drain_q[0]),
    .hyp_base    (pass_hyp_base),
    .shift       (pass_shift),
    .overwrite   (pass_overwrite),
    .scan        (pass_scan),
    .threshold   (pass_threshold),
    .tag         (pass_tag),
    .stamp       (pass_stamp),
    .pass_done   (pass_done[0]),
    .rec_valid   (rec_valid[0]),
    .rec_data    (rec_data[0]),
    .rec_ready   (rec_ready[0])
  );

  srch_pcs #(.LANES(LANES), .CHANNEL(1)) u_pcs1 (
    .clk         (core_root),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .drain_valid (drain_valid[1]),
    .drain_lane  (drain_lane[1]),
    .drain_bin   (drain_bin[1]),
    .drain_i     (drain_i[1]),
    .drain_q     (drain_q[1]),
    .hyp_base    (pass_hyp_base),
    .shift       (pass_shift),
    .overwrite   (pass_overwrite),
    .scan        (pass_scan),
    .threshold   (pass_threshold1),
    .tag         (pass_tag),
    .stamp       (pass_stamp),
    .pass_done   (pass_done[1]),
    .rec_valid   (rec_valid[1]),
    .rec_data    (rec_data[1]),
    .rec_ready   (rec_ready[1])
  );

  // result stream
  srch_result u_result (
    .clk       (core_root),
    .rst_n     (core_rst_sync_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

endmodule
