`timescale 1ns / 1ps

module four_state_tb;

  localparam real S75_HALF = 6.6665;
  localparam real S50_HALF = 10.0;
  localparam real PHY_HALF = 5.0;
  localparam real HOST_HALF = 10.0;
  localparam real SCAN_HALF = 25.0;
  localparam real ADC_DELAY = 8.7;

  // Outputs are watched from this many clk_host cycles after the resets are asserted, so through
  // the rest of the reset, the release and every cycle after it.
  localparam integer WATCH_IN_RESET = 2;
  localparam integer RESET_CYCLES = 20;
  localparam integer SWITCH_CYCLES = 40;
  localparam integer ACK_TIMEOUT = 64;

  // idle stretches in converter clock cycles, each past the detector refill and template load
  localparam integer QUIET_AV = 1200;
  localparam integer QUIET_GHN = 1000;
  localparam integer OFFSET_GHN = 1000;
  localparam integer OFFSET_AV = 1200;
  localparam [11:0] ADC_OFFSET = 12'd256;

  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_STATUS = 8'h02;
  localparam [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam [31:0] ID_VALUE = 32'h4C44_4645;
  localparam [31:0] IRQ_ALL = 32'h0000_007F;

  reg clk_s75 = 1'b0;
  reg clk_s50 = 1'b0;
  reg clk_phy = 1'b0;
  reg clk_host = 1'b0;
  reg clk_scan = 1'b0;
  reg rst_samp_n = 1'b1;
  reg rst_phy_n = 1'b1;
  reg rst_host_n = 1'b1;
  reg [11:0] adc_data = 12'd0;
  reg [15:0] tx_data = 16'd0;
  reg tx_valid = 1'b0;
  reg tx_last = 1'b0;
  reg rx_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg mains_zc = 1'b0;
  reg rate_sel = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;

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
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_last   (tx_last),
    .tx_ready  (tx_ready),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_sof    (rx_sof),
    .rx_ready  (rx_ready),
    .clk_host  (clk_host),
    .rst_host_n(rst_host_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .mains_zc  (mains_zc),
    .rate_sel  (rate_sel),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks, started at unrelated phases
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

  // output watch
  localparam integer OUTPUTS = 10;

  reg watching = 1'b0;
  integer edges_checked = 0;
  integer errors = 0;
  integer unknown_events = 0;
  reg [8*16-1:0] phase = "power-up";
  reg [8*16-1:0] first_phase [0:OUTPUTS-1];
  time first_time [0:OUTPUTS-1];
  reg [31:0] first_value [0:OUTPUTS-1];
  integer unknown_count [0:OUTPUTS-1];
  integer output_index;

  initial
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
      unknown_count[output_index] = 0;

  function [8*16-1:0] output_name(input integer index);
    case (index)
      0: output_name = "tx_ready";
      1: output_name = "rx_valid";
      2: output_name = "rx_sof";
      3: output_name = "reg_ack";
      4: output_name = "reg_irq";
      5: output_name = "agc_gain";
      6: output_name = "dac_data";
      7: output_name = "scan_out";
      8: output_name = "rx_data";
      default: output_name = "reg_rdata";
    endcase
  endfunction

  task note_unknown(input integer index, input [31:0] value);
    begin
      unknown_events = unknown_events + 1;
      if (unknown_count[index] == 0) begin
        first_time[index] = $time;
        first_phase[index] = phase;
        first_value[index] = value;
      end
      unknown_count[index] = unknown_count[index] + 1;
    end
  endtask

  task check_outputs;
    begin
      if (^tx_ready === 1'bx)
        note_unknown(0, {31'd0, tx_ready});
      if (^rx_valid === 1'bx)
        note_unknown(1, {31'd0, rx_valid});
      if (^rx_sof === 1'bx)
        note_unknown(2, {31'd0, rx_sof});
      if (^reg_ack === 1'bx)
        note_unknown(3, {31'd0, reg_ack});
      if (^reg_irq === 1'bx)
        note_unknown(4, {31'd0, reg_irq});
      if (^agc_gain === 1'bx)
        note_unknown(5, {26'd0, agc_gain});
      if (^dac_data === 1'bx)
        note_unknown(6, {20'd0, dac_data});
      if (^scan_out === 1'bx)
        note_unknown(7, {24'd0, scan_out});
      if (^rx_data === 1'bx)
        note_unknown(8, {16'd0, rx_data});
      if (^reg_rdata === 1'bx)
        note_unknown(9, reg_rdata);
    end
  endtask

  // every change of an output and every edge of its clock is looked at
  always @(tx_ready or rx_valid or rx_sof or reg_ack or reg_irq or agc_gain or dac_data or scan_out or rx_data or reg_rdata or watching)
    if (watching)
      check_outputs;

  always @(posedge clk_phy or posedge clk_host or posedge clk_s75 or posedge clk_s50 or posedge clk_scan)
    if (watching) begin
      edges_checked = edges_checked + 1;
      check_outputs;
    end

  // clk_samp edges, to show that the idle stretches really ran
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
        $display("four_state: no reg_ack within %0d clk_host cycles for register 0x%02h", ACK_TIMEOUT, address);
      end
      read_data = reg_rdata;
      #2;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
        @(posedge clk_host);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0) begin
        errors = errors + 1;
        $display("four_state: reg_ack stays high after the request for register 0x%02h", address);
      end
      #2;
      reg_we = 1'b0;
      reg_addr = 8'd0;
      reg_wdata = 32'd0;
    end
  endtask

  task expect_register(input [7:0] address, input [31:0] mask, input [31:0] wanted);
    reg [31:0] value;
    begin
      register_access(1'b0, address, 32'd0, value);
      if ((value & mask) !== (wanted & mask)) begin
        errors = errors + 1;
        $display("four_state: register 0x%02h reads %h, expected %h under mask %h", address, value, wanted, mask);
      end
    end
  endtask

  task idle(input integer cycles);
    integer start;
    begin
      start = samp_edges;
      if (rate_sel)
        repeat (cycles) @(posedge clk_s50);
      else
        repeat (cycles) @(posedge clk_s75);
      if (samp_edges - start < cycles - 8) begin
        errors = errors + 1;
        $display("four_state: [%0s] clk_samp gave %0d edges in %0d converter cycles", phase, samp_edges - start, cycles);
      end
    end
  endtask

  task set_adc(input [11:0] value);
    begin
      if (rate_sel)
        @(posedge clk_s50);
      else
        @(posedge clk_s75);
      #ADC_DELAY;
      adc_data = value;
    end
  endtask

  task switch_rate(input value);
    begin
      rate_sel = value;
      repeat (SWITCH_CYCLES) @(posedge clk_host);
    end
  endtask

  reg [31:0] unused;

  initial begin
    // power-up with every flop unknown, then all three resets
    #40;
    phase = "reset";
    rst_samp_n = 1'b0;
    rst_phy_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (WATCH_IN_RESET) @(posedge clk_host);
    watching = 1'b1;
    repeat (RESET_CYCLES - WATCH_IN_RESET) @(posedge clk_host);
    #3.3;
    rst_samp_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_host_n = 1'b1;

    phase = "quiet av";
    idle(QUIET_AV);

    phase = "registers av";
    register_access(1'b1, REG_IRQ_ENABLE, IRQ_ALL, unused);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0000);

    phase = "rate to ghn";
    switch_rate(1'b1);

    phase = "quiet ghn";
    idle(QUIET_GHN);

    phase = "registers ghn";
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0002);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL);

    // A constant ADC level, as from a converter offset, arms the autocorrelator, after which
    // the matched filter's output takes part in the decision.
    phase = "offset ghn";
    set_adc(ADC_OFFSET);
    idle(OFFSET_GHN);

    phase = "rate to av";
    switch_rate(1'b0);

    phase = "offset av";
    idle(OFFSET_AV);

    phase = "registers av";
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0000);

    watching = 1'b0;
    $display("four_state: %0d edges checked, %0d clk_samp edges, %0d other errors", edges_checked, samp_edges, errors);
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
      if (unknown_count[output_index] != 0)
        $display("four_state: %0s unknown at %0d checks, first at %0t ps [%0s] as %h", output_name(output_index), unknown_count[output_index], first_time[output_index], first_phase[output_index], first_value[output_index]);
    if (unknown_events == 0 && errors == 0 && edges_checked > 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
