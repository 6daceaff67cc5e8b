`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_HALF = 25.0;
  localparam real SETTLE = 5.0;
  // Without delays scan_in changes 5 ns after the rising edge. With the routed layout's delays
  // (+drive_ns=25, scripts/scan_shift_timed.sh) it changes at the falling edge, as a tester drives it,
  // so that no input hold is asked of the layout beyond its constraints.
  real drive_ns = SETTLE;
  localparam integer CHAINS = 8;
  localparam integer RESET_CYCLES = 4;
  localparam integer MOST_CYCLES = 16384;

  reg clk_s75 = 1'b0;
  reg clk_s50 = 1'b0;
  reg clk_phy = 1'b0;
  reg clk_host = 1'b0;
  reg clk_scan = 1'b0;
  reg rst_samp_n = 1'b0;
  reg rst_phy_n = 1'b0;
  reg rst_host_n = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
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
    .rx_ready  (1'b0),
    .clk_host  (clk_host),
    .rst_host_n(rst_host_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .mains_zc  (1'b0),
    .rate_sel  (1'b0),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  integer length [0:CHAINS-1];
  integer number;
  integer invert;
  integer cycles;
  integer seed = 1;
  integer cycle;
  integer chain;
  integer compared;
  integer wrong;
  integer failed;
  reg [7:0] sent [0:MOST_CYCLES-1];
  reg [7:0] seen [0:MOST_CYCLES-1];
  reg expected;
  reg [8*16-1:0] option;

  // one clk_scan cycle from its rising edge, with scan_out sampled just before the next one
  task shift_cycle(input [7:0] value, output [7:0] sample);
    begin
      clk_scan = 1'b1;
      #(drive_ns);
      scan_in = value;
      #(2.0 * SCAN_HALF - SETTLE - drive_ns);
      sample = scan_out;
      #SETTLE;
    end
  endtask

  // the falling edge of clk_scan, apart from the input changes
  always @(posedge clk_scan) begin
    #SCAN_HALF;
    clk_scan = 1'b0;
  end

`ifdef GATE_SDF
  initial
    $sdf_annotate(`GATE_SDF, dut);

  // the delay from a rising edge of clk_scan at its port to each change of scan_out, which shows that
  // the SDF took effect
  real edge_time = 0.0;
  real earliest_out = 1.0e9;
  real latest_out = 0.0;
  always @(posedge clk_scan)
    edge_time = $realtime;
  always @(scan_out)
    if (rst_samp_n && $realtime - edge_time < SCAN_HALF) begin
      if ($realtime - edge_time > latest_out)
        latest_out = $realtime - edge_time;
      if ($realtime - edge_time < earliest_out)
        earliest_out = $realtime - edge_time;
    end
`endif

  initial begin
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(option, "length%0d=%%d", chain);
      if (!$value$plusargs(option, number)) begin
        $display("SCAN_SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = number;
    end
    if ($value$plusargs("drive_ns=%f", drive_ns) && (drive_ns < SETTLE || drive_ns > 2.0 * SCAN_HALF - 2.0 * SETTLE)) begin
      $display("SCAN_SHIFT FAIL: +drive_ns is from %0.1f to %0.1f", SETTLE, 2.0 * SCAN_HALF - 2.0 * SETTLE);
      $finish;
    end
    $display("scan_shift: scan_in changes %0.1f ns after each rising edge of clk_scan", drive_ns);
    if (!$value$plusargs("invert=%d", invert) || !$value$plusargs("cycles=%d", cycles) || cycles > MOST_CYCLES) begin
      $display("SCAN_SHIFT FAIL: +invert and +cycles (at most %0d) are needed", MOST_CYCLES);
      $finish;
    end

    // reset in test mode, where each reset port reaches its flops directly
    #SCAN_HALF;
    repeat (RESET_CYCLES)
      shift_cycle(8'd0, seen[0]);
    rst_samp_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (2)
      shift_cycle(8'd0, seen[0]);

    // shift
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
      shift_cycle(sent[cycle], seen[cycle]);
    end

    // compare
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared = 0;
      wrong = 0;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        expected = sent[cycle - length[chain]][chain] ^ invert[chain];
        compared = compared + 1;
        if (seen[cycle][chain] !== expected) begin
          if (wrong == 0)
            $display("scan_shift: chain %0d first differs at cycle %0d: scan_out %b, expected %b", chain, cycle, seen[cycle][chain], expected);
          wrong = wrong + 1;
        end
      end
      $display("scan_shift: chain %0d length %0d: %0d bits compared, %0d wrong", chain, length[chain], compared, wrong);
      if (wrong != 0 || compared < length[chain])
        failed = 1;
    end
`ifdef GATE_SDF
    $display("scan_shift: scan_out changes from %0.3f to %0.3f ns after a rising edge of clk_scan", earliest_out, latest_out);
`endif
    if (failed)
      $display("SCAN_SHIFT FAIL");
    else
      $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
