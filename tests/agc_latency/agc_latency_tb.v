`timescale 1ns / 1ps

module agc_latency_tb;

  localparam real S75_HALF = 6.6665;
  localparam real S50_HALF = 10.0;
  localparam real PHY_HALF = 5.0;
  localparam real HOST_HALF = 10.0;
  localparam real SCAN_HALF = 25.0;

  // ADC data changes this long after the converter clock edge, the latest valid time of the port
  localparam real ADC_DELAY = 8.7;

  localparam integer LIMIT = 7;
  localparam integer TIMEOUT = 32;
  localparam integer QUIET_CYCLES = 64;
  localparam integer REST_TIMEOUT = 4096;
  localparam integer ACK_TIMEOUT = 64;

  localparam [7:0] REG_CTRL = 8'h01;
  localparam [7:0] REG_STATUS = 8'h02;
  localparam [7:0] REG_AGC_LEVEL = 8'h0C;
  localparam [7:0] REG_AGC_CTRL = 8'h0D;

  // LOW 16 and HIGH 512 around a resting level of 64, so that the gain holds until the loud sample
  localparam [31:0] AGC_LEVEL = {5'd0, 11'd512, 5'd0, 11'd16};
  // SHIFT 0, HOLDOFF 0, INIT_GAIN 32, FREEZE 0
  localparam [31:0] AGC_CTRL = 32'h0020_0000;
  localparam [11:0] RESTING = 12'd64;
  localparam [11:0] LOUD = 12'd1024;

  reg clk_s75 = 1'b0;
  reg clk_s50 = 1'b0;
  reg clk_phy = 1'b0;
  reg clk_host = 1'b0;
  reg clk_scan = 1'b0;
  reg rst_samp_n = 1'b0;
  reg rst_phy_n = 1'b0;
  reg rst_host_n = 1'b0;
  reg [11:0] adc_data = RESTING;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg rate_sel = 1'b0;

  wire [11:0] dac_data;
  wire [5:0] agc_gain;
  wire tx_ready;
  wire [15:0] rx_data;
  wire rx_valid;
  wire rx_sof;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [7:0] scan_out;

  lewisia_dfe dut (
    .clk_s75   (clk_s75),
    .clk_s50   (clk_s50),
    .rst_samp_n(rst_samp_n),
    .adc_data  (adc_data),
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
    .rate_sel  (rate_sel),
    .clk_scan  (clk_scan),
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

  initial begin
    #2.2;
    forever begin
      #SCAN_HALF;
      clk_scan = ~clk_scan;
    end
  end

  integer errors = 0;
  integer worst = 0;

  // converter clock of the rate in effect
  wire clk_converter = rate_sel ? clk_s50 : clk_s75;

  integer samp_edges = 0;

  always @(posedge dut.clk_samp)
    samp_edges = samp_edges + 1;

  // register port
  task register_access(input write, input [7:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    begin
      @(posedge clk_host);
      #2;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
        @(posedge clk_host);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        errors = errors + 1;
        $display("agc_latency: no reg_ack for register 0x%02h", address);
      end
      read_data = reg_rdata;
      #2;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
        @(posedge clk_host);
        waited = waited + 1;
      end
      #2;
      reg_we = 1'b0;
    end
  endtask

  reg [31:0] read_value;

  task expect_register(input [7:0] address, input [31:0] mask, input [31:0] wanted);
    begin
      register_access(1'b0, address, 32'd0, read_value);
      if ((read_value & mask) !== (wanted & mask)) begin
        errors = errors + 1;
        $display("agc_latency: register 0x%02h reads %h, expected %h under mask %h", address, read_value, wanted, mask);
      end
    end
  endtask

  // One loud sample sits at adc_data for one converter cycle. Cycle 1 is the one that ends with
  // the edge that captures it, and the count ends with the cycle at whose closing edge agc_gain
  // changes. agc_gain is read in the middle of each cycle, clear of every edge.
  task measure(input [8*4-1:0] mode);
    reg [5:0] resting_gain;
    integer cycles;
    integer quiet;
    integer waited;
    integer samp_start;
    reg changed;
    begin
      // the gain must rest before the loud sample
      resting_gain = agc_gain;
      quiet = 0;
      waited = 0;
      while (quiet < QUIET_CYCLES && waited < REST_TIMEOUT) begin
        @(negedge clk_converter);
        waited = waited + 1;
        if (agc_gain !== resting_gain) begin
          resting_gain = agc_gain;
          quiet = 0;
        end else begin
          quiet = quiet + 1;
        end
      end
      if (quiet < QUIET_CYCLES) begin
        errors = errors + 1;
        $display("agc_latency: %0s agc_gain does not rest within %0d cycles", mode, REST_TIMEOUT);
      end
      if (^resting_gain === 1'bx || resting_gain == 6'd0) begin
        errors = errors + 1;
        $display("agc_latency: %0s agc_gain rests at %b, which cannot step down", mode, resting_gain);
      end

      @(posedge clk_converter);
      #ADC_DELAY;
      adc_data = LOUD;
      samp_start = samp_edges;
      @(posedge clk_converter);
      cycles = 1;
      adc_data <= #ADC_DELAY RESTING;

      changed = 1'b0;
      while (!changed && cycles < TIMEOUT) begin
        @(negedge clk_converter);
        if (agc_gain !== resting_gain) begin
          changed = 1'b1;
        end else begin
          @(posedge clk_converter);
          cycles = cycles + 1;
        end
      end

      if (!changed) begin
        errors = errors + 1;
        $display("agc_latency: %0s agc_gain did not change within %0d cycles", mode, TIMEOUT);
      end else begin
        $display("agc_latency: %0s %0d cycles of the converter clock, agc_gain %0d to %0d", mode, cycles, resting_gain, agc_gain);
        if (agc_gain !== resting_gain - 6'd1) begin
          errors = errors + 1;
          $display("agc_latency: %0s agc_gain stepped to %0d, expected %0d", mode, agc_gain, resting_gain - 6'd1);
        end
        // clk_samp must have followed the converter clock edge for edge
        if (samp_edges - samp_start != cycles) begin
          errors = errors + 1;
          $display("agc_latency: %0s clk_samp gave %0d edges in %0d converter cycles", mode, samp_edges - samp_start, cycles);
        end
        if (cycles > worst)
          worst = cycles;
      end
    end
  endtask

  initial begin
    repeat (20) @(posedge clk_host);
    #3.3;
    rst_samp_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_host_n = 1'b1;

    // detection off, so that no receive frame holds the gain
    register_access(1'b1, REG_CTRL, 32'd0, read_value);
    register_access(1'b1, REG_AGC_LEVEL, AGC_LEVEL, read_value);
    register_access(1'b1, REG_AGC_CTRL, AGC_CTRL, read_value);
    expect_register(REG_AGC_CTRL, 32'hFFFF_FFFF, AGC_CTRL);
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0000);
    measure("av");

    rate_sel = 1'b1;
    repeat (40) @(posedge clk_host);
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0002);
    measure("ghn");

    if (errors == 0 && worst > 0) begin
      $display("agc_loop_cycles %0d", worst);
      if (worst > LIMIT)
        $display("AGC_LATENCY FAIL: %0d cycles, limit %0d", worst, LIMIT);
      else
        $display("AGC_LATENCY PASS");
    end else begin
      $display("AGC_LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
