`timescale 1ns / 1ps

module sample_reset_tb;

  localparam real S75_HALF = 6.6665;
  localparam real S50_HALF = 10.0;
  localparam real PHY_HALF = 5.0;
  localparam real HOST_HALF = 10.0;

  localparam int ACK_TIMEOUT = 64;
  localparam int DIRECTION_TIMEOUT = 400;
  localparam int RESET_CYCLES = 8;

  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;

  logic clk_s75 = 1'b0;
  logic clk_s50 = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_host = 1'b0;
  logic rst_samp_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;

  logic [11:0] dac_data;
  logic [5:0] agc_gain;
  logic tx_ready;
  logic [15:0] rx_data;
  logic rx_valid;
  logic rx_sof;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [7:0] scan_out;

  lewisia_dfe dut (
    .clk_s75   (clk_s75),
    .clk_s50   (clk_s50),
    .rst_samp_n(rst_samp_n),
    .adc_data  (12'd0),
    .dac_data  (dac_data),
    .agc_gain  (agc_gain),
    .clk_phy   (clk_phy),
    .rst_phy_n (rst_phy_n),
    .tx_data   (16'd0),
    .tx_valid  (1'b0),
    .tx_last   (1'b0),
    .tx_ready  (tx_ready),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_sof    (rx_sof),
    .rx_ready  (1'b1),
    .clk_host  (clk_host),
    .rst_host_n(rst_host_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .mains_zc  (1'b0),
    .rate_sel  (1'b0),
    .clk_scan  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    #0.9;
    forever begin
      #S75_HALF;
      clk_s75 = ~clk_s75;
    end
  end

  initial begin
    #3.1;
    forever begin
      #S50_HALF;
      clk_s50 = ~clk_s50;
    end
  end

  initial begin
    #1.7;
    forever begin
      #PHY_HALF;
      clk_phy = ~clk_phy;
    end
  end

  initial begin
    #4.3;
    forever begin
      #HOST_HALF;
      clk_host = ~clk_host;
    end
  end

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("sample_reset: %s", what);
  endfunction

  int samp_edges = 0;

  always @(posedge dut.clk_samp) begin
    samp_edges++;
  end

  // register port
  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge clk_host);
    #2;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge clk_host);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for register 0x%02h", address));
    end
    read_data = reg_rdata;
    #2;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge clk_host);
      waited++;
    end
    #2;
    reg_we = 1'b0;
  endtask

  task automatic expect_direction(string when, logic wanted);
    logic [31:0] status;
    register_access(1'b0, REG_STATUS, 32'd0, status);
    if (status[0] !== wanted) begin
      fail($sformatf("%s: STATUS.DIR is %b, expected %b", when, status[0], wanted));
    end
  endtask

  // tx_enable is the registered transmit clock enable. It opens the transmit clock gate and lets
  // the framer's strobes out, and every path that it feeds is also held by the reset itself, so
  // it is watched here inside the top.
  task automatic wait_transmit_enable();
    int waited;
    waited = 0;
    while (dut.tx_enable !== 1'b1 && waited < DIRECTION_TIMEOUT) begin
      @(posedge clk_s75);
      waited++;
    end
    if (dut.tx_enable !== 1'b1) begin
      fail($sformatf("tx_enable did not rise within %0d cycles of the transmit request", DIRECTION_TIMEOUT));
    end
  endtask

  logic [31:0] ignored;
  int edges_in_reset;

  initial begin
    repeat (20) @(posedge clk_host);
    #3.3;
    rst_samp_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_host_n = 1'b1;

    register_access(1'b1, REG_CTRL, 32'h0000_0001, ignored);
    wait_transmit_enable();
    expect_direction("transmit requested", 1'b1);

    // The reset is asserted just after a clk_samp edge, and the enable must fall with it. A flop
    // left out of the reset would hold its value until the next clk_samp edge, and that edge need
    // not come before the release.
    @(posedge dut.clk_samp);
    #1;
    rst_samp_n = 1'b0;
    #1;
    if (dut.tx_enable !== 1'b0) begin
      fail($sformatf("tx_enable is %b 1 ns after rst_samp_n fell, before any clk_samp edge", dut.tx_enable));
    end
    edges_in_reset = samp_edges;
    repeat (RESET_CYCLES) begin
      @(negedge clk_s75);
      if (dut.tx_enable !== 1'b0) begin
        fail($sformatf("tx_enable is %b while rst_samp_n is asserted", dut.tx_enable));
      end
    end
    edges_in_reset = samp_edges - edges_in_reset;
    rst_samp_n = 1'b1;

    // back in receive, and a new request is followed again
    expect_direction("after the reset", 1'b0);
    if (dut.tx_enable !== 1'b0) begin
      fail("tx_enable is set after the reset");
    end
    register_access(1'b1, REG_CTRL, 32'h0000_0001, ignored);
    wait_transmit_enable();
    expect_direction("transmit requested again", 1'b1);

    $display("sample_reset: %0d clk_samp edges in %0d clk_s75 cycles of reset", edges_in_reset, RESET_CYCLES);
    if (errors == 0) begin
      $display("SAMPLE_RESET PASS");
    end else if (errors == 1) begin
      $display("SAMPLE_RESET FAIL: 1 error");
    end else begin
      $display("SAMPLE_RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("SAMPLE_RESET FAIL: watchdog");
    $finish;
  end

endmodule
