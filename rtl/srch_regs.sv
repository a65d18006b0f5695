module srch_regs #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq,

  output logic         cmd_toggle,
  output logic [2:0]   cmd_code,
  output logic [127:0] cmd_payload,
  input  logic         ack_toggle,
  input  logic         ack_ok,
  input  logic [31:0]  ack_data,
  input  logic [3:0]   event_toggle,
  input  logic [31:0]  core_status,
  input  logic [31:0]  core_cycle,
  input  logic [31:0]  pass_stamp,
  input  logic [31:0]  latency [2],
  output logic [31:0]  threshold,
  output logic [31:0]  threshold1
);

  localparam logic [2:0] CMD_CAPTURE = 3'd0;
  localparam logic [2:0] CMD_PASS    = 3'd1;
  localparam logic [2:0] CMD_REF     = 3'd2;
  localparam logic [2:0] CMD_SNAP    = 3'd3;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] ADDR_ERROR       = 10'h005;
  localparam logic [9:0] ADDR_COMMAND     = 10'h006;
  localparam logic [9:0] ADDR_PASS_START0 = 10'h008;
  localparam logic [9:0] ADDR_PASS_FREQ0  = 10'h009;
  localparam logic [9:0] ADDR_PASS_START1 = 10'h00A;
  localparam logic [9:0] ADDR_PASS_FREQ1  = 10'h00B;
  localparam logic [9:0] ADDR_PASS_CTRL   = 10'h00C;
  localparam logic [9:0] ADDR_THRESHOLD   = 10'h00D;
  localparam logic [9:0] ADDR_REF_INDEX   = 10'h00E;
  localparam logic [9:0] ADDR_REF_DATA    = 10'h00F;
  localparam logic [9:0] ADDR_SNAP_INDEX  = 10'h010;
  localparam logic [9:0] ADDR_SNAP_DATA   = 10'h011;
  localparam logic [9:0] ADDR_CYCLE       = 10'h012;
  localparam logic [9:0] ADDR_PASS_STAMP  = 10'h013;
  localparam logic [9:0] ADDR_LATENCY0    = 10'h014;
  localparam logic [9:0] ADDR_LATENCY1    = 10'h015;
  localparam logic [9:0] ADDR_THRESHOLD1  = 10'h016;

  localparam logic [31:0] ID_VALUE     = 32'h5352_4348;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd2, 8'(LANES)};
  localparam logic [23:0] CTRL_FIELDS  = 24'hFF_FDFF;
  localparam logic [5:0]  LAST_LANE    = 6'(LANES - 1);

  localparam int ERR_PASS      = 0;
  localparam int ERR_CAPTURE   = 1;
  localparam int ERR_REF       = 2;
  localparam int ERR_CAP_RESET = 3;
  localparam int ERR_CAP_LOST  = 4;
  localparam int ERR_LINK      = 5;
  localparam int ERR_SNAP      = 6;

  // boundary registers
  logic [9:0]  aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [9:0]  ar_addr;
  logic        aw_valid;
  logic        w_valid;
  logic        ar_valid;

  always_ff @(posedge clk) begin
    aw_addr <= axi_awaddr[11:2];
    w_data  <= axi_wdata;
    w_strb  <= axi_wstrb;
    ar_addr <= axi_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= axi_awvalid;
      w_valid  <= axi_wvalid;
      ar_valid <= axi_arvalid;
    end
  end

  // command channel state
  logic       cmd_busy;
  logic       cmd_read;
  logic       write_cmd_wait;
  logic [2:0] write_cmd_code;
  logic       read_cmd_wait;
  logic       write_busy;
  logic       read_busy;
  logic       issue;
  logic       cmd_done;
  logic       write_done;
  logic       read_done;
  logic       write_abort;
  logic       read_abort;

  assign cmd_read   = cmd_code == CMD_SNAP;
  assign write_busy = write_cmd_wait || (cmd_busy && !cmd_read);
  assign read_busy  = read_cmd_wait || (cmd_busy && cmd_read);

  // handshakes
  // one register drives awready and wready. the handshake is confirmed a cycle
  // later from the registered valids, which then still hold the accepted beat.
  // the ready and response flops take the asynchronous copy of the cfg reset,
  // so the slave goes quiet at once, and they leave reset only with every
  // other register, so that no handshake is taken that the slave would drop.
  logic slave_rst_n;
  logic write_ready;
  logic write_accept;
  logic write_take;
  logic read_ready;
  logic read_accept;
  logic read_take;

  assign slave_rst_n = bus_rst_n && rst_n;

  always_ff @(posedge clk) begin
    if (!slave_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= aw_valid && w_valid && !write_ready && !write_accept && !write_busy && !axi_bvalid;
      read_ready  <= ar_valid && !read_ready && !read_accept && !read_busy && !axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      read_accept  <= 1'b0;
    end else begin
      write_accept <= write_ready;
      read_accept  <= read_ready;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_arready = read_ready;
  assign write_take  = write_accept && aw_valid && w_valid;
  assign read_take   = read_accept && ar_valid;

  // write decode
  logic [31:0] byte_mask;
  logic        write_known;
  logic        write_cmd;
  logic [2:0]  write_code;

  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  always_comb begin
    write_known = 1'b1;
    write_cmd   = 1'b0;
    write_code  = CMD_CAPTURE;
    case (aw_addr)
      ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ERROR,
      ADDR_PASS_START0, ADDR_PASS_FREQ0, ADDR_PASS_START1, ADDR_PASS_FREQ1,
      ADDR_THRESHOLD, ADDR_REF_INDEX, ADDR_SNAP_INDEX, ADDR_SNAP_DATA,
      ADDR_CYCLE, ADDR_PASS_STAMP, ADDR_LATENCY0, ADDR_LATENCY1, ADDR_THRESHOLD1: ;
      ADDR_COMMAND: begin
        write_cmd  = w_strb[0] && w_data[0];
      end
      ADDR_PASS_CTRL: begin
        write_cmd  = 1'b1;
        write_code = CMD_PASS;
      end
      ADDR_REF_DATA: begin
        write_cmd  = 1'b1;
        write_code = CMD_REF;
      end
      default: write_known = 1'b0;
    endcase
  end

  logic write_reg;
  logic write_queue;
  logic write_refuse;

  assign write_reg    = write_take && write_known && !write_cmd;
  assign write_queue  = write_take && write_cmd && link_rst_n;
  assign write_refuse = write_take && write_cmd && !link_rst_n;

  // read decode
  logic read_known;
  logic read_snap;

  assign read_known = ar_addr <= ADDR_THRESHOLD1 && ar_addr != 10'h007;
  assign read_snap  = ar_addr == ADDR_SNAP_DATA;

  logic read_immediate;
  logic read_queue;
  logic read_refuse;

  assign read_immediate = read_take && !read_snap;
  assign read_queue     = read_take && read_snap && link_rst_n;
  assign read_refuse    = read_take && read_snap && !link_rst_n;

  // command issue and completion
  // a link reset refuses whatever waits or is in flight, because the core side
  // has lost it. a cfg reset alone sends nothing new, and keeps the payload of
  // a command in flight until its acknowledge or the link reset, because the
  // core side can still take it.
  logic [31:0] cmd_word;
  logic [12:0] snap_word;
  logic [9:0]  ref_index;
  logic [12:0] snap_index;
  logic        payload_rst_n;

  assign issue         = !cmd_busy && rst_n && link_rst_n && (write_cmd_wait || read_cmd_wait);
  assign payload_rst_n = rst_n || cmd_busy;
  assign cmd_done    = cmd_busy && link_rst_n && cmd_toggle == ack_toggle;
  assign write_done  = cmd_done && !cmd_read;
  assign read_done   = cmd_done && cmd_read;
  assign write_abort = !link_rst_n && write_busy;
  assign read_abort  = !link_rst_n && read_busy;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_toggle <= 1'b0;
    end else if (issue) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_busy <= 1'b0;
    end else if (issue) begin
      cmd_busy <= 1'b1;
    end else if (cmd_done) begin
      cmd_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      write_cmd_wait <= 1'b0;
      read_cmd_wait  <= 1'b0;
    end else begin
      if (write_queue) begin
        write_cmd_wait <= 1'b1;
      end else if (issue) begin
        write_cmd_wait <= 1'b0;
      end
      if (read_queue) begin
        read_cmd_wait <= 1'b1;
      end else if (issue && !write_cmd_wait) begin
        read_cmd_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_code <= write_cmd_wait ? write_cmd_code : CMD_SNAP;
    end
  end

  logic queue_clk;

  srch_clock_gate u_queue_gate (
    .clk     (clk),
    .en      (write_queue),
    .test_en (scan_en),
    .rst_n   (payload_rst_n),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    write_cmd_code <= write_code;
  end

  // registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [6:0]  error;
  logic [13:0] pass_start0;
  logic [31:0] pass_freq0;
  logic [13:0] pass_start1;
  logic [31:0] pass_freq1;
  logic [23:0] pass_ctrl;
  logic [15:0] threshold_value;
  logic [15:0] threshold1_value;
  logic        snap_index_written;

  always_ff @(posedge queue_clk) begin
    if (write_code == CMD_PASS) begin
      cmd_word <= {8'd0, ((pass_ctrl & ~byte_mask[23:0]) | (w_data[23:0] & byte_mask[23:0])) & CTRL_FIELDS};
    end else begin
      cmd_word <= w_data & byte_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (read_queue) begin
      snap_word <= snap_index;
    end
  end

  // register file, written only by AXI
  logic write_clk;

  srch_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_reg),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      irq_enable      <= 4'd0;
      threshold_value <= 16'd0;
      threshold1_value <= 16'd0;
    end else begin
      case (aw_addr)
        ADDR_IRQ_ENABLE:  irq_enable      <= (irq_enable & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
        // a write of THRESHOLD sets both channels' thresholds, so that
        // firmware that knows only THRESHOLD sets one value for both
        ADDR_THRESHOLD: begin
          threshold_value  <= (threshold_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
          threshold1_value <= (threshold1_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        end
        ADDR_THRESHOLD1:  threshold1_value <= (threshold1_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        default: ;
      endcase
    end
  end

  // pass window and frequency, a command's payload
  logic pass_clk;

  srch_clock_gate u_pass_gate (
    .clk     (clk),
    .en      (write_reg),
    .test_en (scan_en),
    .rst_n   (payload_rst_n),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!payload_rst_n) begin
      pass_start0 <= 14'd0;
      pass_freq0  <= 32'd0;
      pass_start1 <= 14'd0;
      pass_freq1  <= 32'd0;
    end else begin
      case (aw_addr)
        ADDR_PASS_START0: pass_start0 <= (pass_start0 & ~byte_mask[13:0]) | (w_data[13:0] & byte_mask[13:0]);
        ADDR_PASS_FREQ0:  pass_freq0  <= (pass_freq0 & ~byte_mask) | (w_data & byte_mask);
        ADDR_PASS_START1: pass_start1 <= (pass_start1 & ~byte_mask[13:0]) | (w_data[13:0] & byte_mask[13:0]);
        ADDR_PASS_FREQ1:  pass_freq1  <= (pass_freq1 & ~byte_mask) | (w_data & byte_mask);
        default: ;
      endcase
    end
  end

  logic ctrl_clk;

  srch_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (write_done && ack_ok && cmd_code == CMD_PASS),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      pass_ctrl <= 24'd0;
    end else begin
      pass_ctrl <= cmd_word[23:0];
    end
  end

  // reference index
  logic [9:0] ref_index_next;

  always_comb begin
    ref_index_next = ref_index + 10'd1;
    if (ref_index[2:0] == 3'd7 && ref_index[8:3] == LAST_LANE) begin
      ref_index_next = {!ref_index[9], 9'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!payload_rst_n) begin
      ref_index <= 10'd0;
    end else if (write_reg && aw_addr == ADDR_REF_INDEX) begin
      ref_index <= (ref_index & ~byte_mask[9:0]) | (w_data[9:0] & byte_mask[9:0]);
    end else if (write_done && ack_ok && cmd_code == CMD_REF) begin
      ref_index <= ref_index_next;
    end
  end

  // snapshot index
  // a SNAP_INDEX write after a SNAP_DATA read was taken counts as later than
  // the read, so the index stays as written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_index <= 13'd0;
    end else if (write_reg && aw_addr == ADDR_SNAP_INDEX) begin
      snap_index <= (snap_index & ~byte_mask[12:0]) | (w_data[12:0] & byte_mask[12:0]);
    end else if (read_done && ack_ok && !snap_index_written) begin
      snap_index <= snap_index + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_index_written <= 1'b0;
    end else if (write_reg && aw_addr == ADDR_SNAP_INDEX) begin
      snap_index_written <= 1'b1;
    end else if (read_queue) begin
      snap_index_written <= 1'b0;
    end
  end

  // command payload
  always_comb begin
    cmd_payload = {4'd0, pass_start1, pass_start0, pass_freq1, pass_freq0, cmd_word};
    if (cmd_code == CMD_REF) begin
      cmd_payload[41:32] = ref_index;
    end
    if (cmd_code == CMD_SNAP) begin
      cmd_payload[12:0] = snap_word;
    end
  end

  // core events
  logic [3:0] event_seen;
  logic [3:0] event_hit;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      event_seen <= 4'd0;
    end else begin
      event_seen <= event_toggle;
    end
  end

  assign event_hit = (event_toggle ^ event_seen) & {4{link_rst_n}};

  // interrupt and error status
  logic [6:0] refusal;
  logic [3:0] irq_set;
  logic [6:0] error_set;
  logic [3:0] irq_clear;
  logic [6:0] error_clear;

  always_comb begin
    refusal = 7'd0;
    if (write_done && !ack_ok) begin
      case (cmd_code)
        CMD_CAPTURE: refusal[ERR_CAPTURE] = 1'b1;
        CMD_PASS:    refusal[ERR_PASS] = 1'b1;
        default:     refusal[ERR_REF] = 1'b1;
      endcase
    end
    if (read_refuse || read_abort || (read_done && !ack_ok)) begin
      refusal[ERR_SNAP] = 1'b1;
    end
    if (write_refuse || write_abort || read_refuse || read_abort) begin
      refusal[ERR_LINK] = 1'b1;
    end
  end

  assign irq_set = {refusal != 7'd0, event_hit[3] || event_hit[2], event_hit[1], event_hit[0]};

  always_comb begin
    error_set = refusal;
    error_set[ERR_CAP_LOST]  = event_hit[2];
    error_set[ERR_CAP_RESET] = event_hit[3];
  end

  assign irq_clear   = (write_reg && aw_addr == ADDR_IRQ_STATUS) ? w_data[3:0] & byte_mask[3:0] : 4'd0;
  assign error_clear = (write_reg && aw_addr == ADDR_ERROR) ? w_data[6:0] & byte_mask[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      error      <= 7'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      error      <= (error & ~error_clear) | error_set;
      irq        <= (irq_status & irq_enable) != 4'd0;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (ar_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONFIG:      read_value = CONFIG_VALUE;
      ADDR_STATUS:      read_value = core_status | {24'd0, !link_rst_n, 7'd0};
      ADDR_IRQ_STATUS:  read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
      ADDR_ERROR:       read_value = {25'd0, error};
      ADDR_PASS_START0: read_value = {18'd0, pass_start0};
      ADDR_PASS_FREQ0:  read_value = pass_freq0;
      ADDR_PASS_START1: read_value = {18'd0, pass_start1};
      ADDR_PASS_FREQ1:  read_value = pass_freq1;
      ADDR_PASS_CTRL:   read_value = {8'd0, pass_ctrl};
      ADDR_THRESHOLD:   read_value = {16'd0, threshold_value};
      ADDR_REF_INDEX:   read_value = {22'd0, ref_index};
      ADDR_SNAP_INDEX:  read_value = {19'd0, snap_index};
      ADDR_CYCLE:       read_value = core_cycle;
      ADDR_PASS_STAMP:  read_value = pass_stamp;
      ADDR_LATENCY0:    read_value = latency[0];
      ADDR_LATENCY1:    read_value = latency[1];
      ADDR_THRESHOLD1:  read_value = {16'd0, threshold1_value};
      default:          read_value = 32'd0;
    endcase
  end

  // write response
  logic       write_respond;
  logic [1:0] write_resp;

  assign write_respond = write_reg || write_refuse || (write_take && !write_known) || write_done || write_abort;

  always_comb begin
    if (!write_known && write_take) begin
      write_resp = RESP_DECERR;
    end else if (write_refuse || write_abort || (write_done && !ack_ok)) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!slave_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
    end else begin
      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= write_respond;
      end
      if (write_respond) begin
        axi_bresp <= write_resp;
      end
    end
  end

  // read response
  logic        read_respond;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  assign read_respond = read_immediate || read_refuse || read_done || read_abort;

  always_comb begin
    read_data = 32'd0;
    read_resp = RESP_OKAY;
    if (read_immediate) begin
      read_data = read_value;
      if (!read_known) begin
        read_resp = RESP_DECERR;
      end
    end else if (read_done && ack_ok) begin
      read_data = ack_data;
    end else begin
      read_resp = RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!slave_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
    end else begin
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= read_respond;
      end
      if (read_respond) begin
        axi_rresp <= read_resp;
      end
    end
  end

  logic respond_clk;

  srch_clock_gate u_respond_gate (
    .clk     (clk),
    .en      (read_respond),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    axi_rdata <= read_data;
  end

  assign threshold  = {16'd0, threshold_value};
  assign threshold1 = {16'd0, threshold1_value};

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      issue_after_ack: assert (!issue || cmd_toggle == ack_toggle);
      write_response_free: assert (!write_respond || !axi_bvalid);
      read_response_free: assert (!read_respond || !axi_rvalid);
    end
  end

endmodule
