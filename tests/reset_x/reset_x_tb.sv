`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 64.0;

  int misses = 0;
  bit skip_cfg_reset;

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

  // cfg_clk rises with every second core_clk edge, in the same time step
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
    forever #1.01725 cap_clk = ~cap_clk;
  end

  task automatic miss(input string what);
    if (misses < 20)
      $display("MISS %s at %0.3f ns", what, $realtime);
    misses++;
  endtask

  // $isunknown on a concatenation is unreliable in Icarus, so the reduction is used
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // control outputs, checked on every core edge once checking starts
  bit checking = 0;

  always @(posedge core_clk)
    if (checking) begin
      if (unknown({res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq}))
        miss($sformatf("control output unknown: res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq));
      if (axi_bvalid === 1'b1 && unknown(axi_bresp))
        miss("bresp unknown while bvalid");
      if (axi_rvalid === 1'b1 && unknown(axi_rresp))
        miss("rresp unknown while rvalid");
      if (unknown(scan_out))
        miss("scan_out unknown");
    end

  task automatic cfg_step();
    @(posedge cfg_clk);
    #0.2;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    cfg_step();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < 200);
    #0.2;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && waited < 400) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= 400)
      miss($sformatf("write to %03h not answered", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;
    cfg_step();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 200);
    #0.2;
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 400) begin
      @(posedge cfg_clk);
      waited++;
    end
    data = axi_rdata;
    if (waited >= 400)
      miss($sformatf("read of %03h not answered", addr));
  endtask

  initial begin
    logic [31:0] data;
    skip_cfg_reset = $test$plusargs("skip_cfg_reset");
    if (skip_cfg_reset)
      cfg_rst_n = 1'b1;

    // all resets from time zero for the minimum length
    #(RESET_NS);
    cfg_step();
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1;
    repeat (50)
      cfg_step();

    axi_read(12'h000, data);
    if (data !== 32'h5352_4348)
      miss($sformatf("ID reads %h", data));
    axi_read(12'h008, data);
    if (unknown(data))
      miss($sformatf("STATUS reads %h", data));
    axi_write(12'h034, 32'h1234);
    axi_read(12'h034, data);
    if (data !== 32'h1234)
      miss($sformatf("THRESHOLD reads %h", data));
    axi_read(12'h014, data);
    if (data !== 32'h0)
      miss($sformatf("ERROR reads %h", data));

    // a short capture of random samples, then each reset alone
    axi_write(12'h018, 32'h1);
    repeat (400) begin
      @(posedge cap_clk);
      #0.2;
      dfe_valid = ~dfe_valid & ($urandom_range(0, 3) == 0);
      dfe_i = $urandom;
      dfe_q = $urandom;
    end
    dfe_valid = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b0;
    #(RESET_NS);
    cap_rst_n = 1'b1;
    cfg_step();
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    repeat (200)
      cfg_step();
    axi_read(12'h008, data);
    if (unknown(data[7:0]))
      miss($sformatf("STATUS reads %h after the single resets", data));

    checking = 0;
    if (misses == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL: %0d misses", misses);
    $finish;
  end

  initial begin
    #50000;
    $display("RESET_X FAIL watchdog");
    $finish;
  end

endmodule
