module clock_mux_formal #(
  parameter bit TEST_MODE = 1'b0,
  parameter int ROUNDS = 8
) (
  input logic clk_s75,
  input logic clk_s50,
  input logic clk_scan,
  input logic rst_n,
  input logic rate_sel,
  input logic scan_en,
  input logic tx_enable,
  input logic rx_enable
);

  logic clk_tx;
  logic clk_rx;
  logic clk_common;
  logic rate_enable;

  // tied to the branch NAND outputs inside the mux by the script
  (* keep *) logic probe_tx_s75_n;
  (* keep *) logic probe_tx_s50_n;
  (* keep *) logic probe_tx_scan_n;
  (* keep *) logic probe_rx_s75_n;
  (* keep *) logic probe_rx_s50_n;
  (* keep *) logic probe_rx_scan_n;
  (* keep *) logic probe_common_s75_n;
  (* keep *) logic probe_common_s50_n;
  (* keep *) logic probe_common_scan_n;

  clock_mux_glitch_free u_mux (
    .clk_s75    (clk_s75),
    .clk_s50    (clk_s50),
    .clk_scan   (clk_scan),
    .rst_n      (rst_n),
    .rate_sel   (rate_sel),
    .test_mode  (TEST_MODE),
    .scan_en    (scan_en),
    .tx_enable  (tx_enable),
    .rx_enable  (rx_enable),
    .clk_tx     (clk_tx),
    .clk_rx     (clk_rx),
    .clk_common (clk_common),
    .rate_enable(rate_enable)
  );

  // previous step
  logic started = 1'b0;
  logic s75_past;
  logic s50_past;
  logic scan_past;
  logic tx_past;
  logic rx_past;
  logic common_past;
  logic tx_out_past;
  logic rx_out_past;
  logic rst_past;
  logic rate_past;

  always @($global_clock) begin
    started <= 1'b1;
    s75_past <= clk_s75;
    s50_past <= clk_s50;
    scan_past <= clk_scan;
    tx_past <= tx_enable;
    rx_past <= rx_enable;
    common_past <= clk_common;
    tx_out_past <= clk_tx;
    rx_out_past <= clk_rx;
    rst_past <= rst_n;
    rate_past <= rate_sel;
  end

  logic [3:0] clocks;
  logic [3:0] rose_now;
  logic [3:0] fell_now;
  logic common_rose;
  logic common_fell;
  logic tx_rose;
  logic tx_fell;
  logic rx_rose;
  logic rx_fell;

  assign clocks = {clk_scan, clk_s50, clk_s75, 1'b0};
  assign rose_now = {started && !scan_past && clk_scan, started && !s50_past && clk_s50, started && !s75_past && clk_s75, 1'b0};
  assign fell_now = {started && scan_past && !clk_scan, started && s50_past && !clk_s50, started && s75_past && !clk_s75, 1'b0};
  assign common_rose = started && !common_past && clk_common;
  assign common_fell = started && common_past && !clk_common;
  assign tx_rose = started && !tx_out_past && clk_tx;
  assign tx_fell = started && tx_out_past && !clk_tx;
  assign rx_rose = started && !rx_out_past && clk_rx;
  assign rx_fell = started && rx_out_past && !clk_rx;

  // environment
  // rate_sel and scan_en are free at every step. rst_n is asserted at any step, and its release
  // waits until both converter clocks have been low during the reset, as any reset of a few
  // cycles gives; a converter clock that stops high across a short reset could otherwise keep
  // its old pulse while the other branch opens.
  logic low_in_reset_s75 = 1'b0;
  logic low_in_reset_s50 = 1'b0;

  always @($global_clock) begin
    low_in_reset_s75 <= !rst_n && (low_in_reset_s75 || !clk_s75);
    low_in_reset_s50 <= !rst_n && (low_in_reset_s50 || !clk_s50);
  end

  // The group enables come from clk_samp flops (clk_common) and from the sample domain's reset
  // synchronizer, so each may change only while clk_common is high after a rising edge, or while
  // rst_n is asserted.
  always @* begin
    if (!started) begin
      assume (!clk_s75 && !clk_s50 && !clk_scan);
      assume (!rst_n);
    end else begin
      if (rst_n && !rst_past)
        assume (low_in_reset_s75 && low_in_reset_s50);
      if (tx_enable != tx_past)
        assume (!rst_n || clk_common);
      if (rx_enable != rx_past)
        assume (!rst_n || clk_common);
    end
  end

  // exclusion, whole phases and reset, each output
  clock_mux_phases #(.TEST_MODE(TEST_MODE)) u_tx (
    .started      (started),
    .rst_n        (rst_n),
    .clocks       (clocks),
    .rose_now     (rose_now),
    .fell_now     (fell_now),
    .branch_s75_n (probe_tx_s75_n),
    .branch_s50_n (probe_tx_s50_n),
    .branch_scan_n(probe_tx_scan_n),
    .clk_out      (clk_tx)
  );

  clock_mux_phases #(.TEST_MODE(TEST_MODE)) u_rx (
    .started      (started),
    .rst_n        (rst_n),
    .clocks       (clocks),
    .rose_now     (rose_now),
    .fell_now     (fell_now),
    .branch_s75_n (probe_rx_s75_n),
    .branch_s50_n (probe_rx_s50_n),
    .branch_scan_n(probe_rx_scan_n),
    .clk_out      (clk_rx)
  );

  clock_mux_phases #(.TEST_MODE(TEST_MODE)) u_common (
    .started      (started),
    .rst_n        (rst_n),
    .clocks       (clocks),
    .rose_now     (rose_now),
    .fell_now     (fell_now),
    .branch_s75_n (probe_common_s75_n),
    .branch_s50_n (probe_common_s50_n),
    .branch_scan_n(probe_common_scan_n),
    .clk_out      (clk_common)
  );

  // gated outputs pass whole clk_common pulses
  always @* begin
    assert (!clk_tx || clk_common);
    assert (!clk_rx || clk_common);
    assert (!tx_rose || common_rose);
    assert (!tx_fell || common_fell);
    assert (!rx_rose || common_rose);
    assert (!rx_fell || common_fell);
  end

  // group enables as seen by the latches
  logic tx_low_s75;
  logic tx_low_s50;
  logic tx_low_scan;
  logic rx_low_s75;
  logic rx_low_s50;
  logic rx_low_scan;

  always @($global_clock) begin
    if (!clk_s75) begin
      tx_low_s75 <= tx_enable;
      rx_low_s75 <= rx_enable;
    end
    if (!clk_s50) begin
      tx_low_s50 <= tx_enable;
      rx_low_s50 <= rx_enable;
    end
    if (!clk_scan) begin
      tx_low_scan <= tx_enable || scan_en;
      rx_low_scan <= rx_enable || scan_en;
    end
  end

  // bounded opening
  // A round ends once each converter clock has fallen since the last round ended. ROUNDS rounds
  // after the release or after the last change of rate_sel, the branch that rate_sel selects is
  // open, and each gated output passes the pulses that begin while its group enable is high.
  logic [3:0] rounds = 4'd0;
  logic round_s75 = 1'b0;
  logic round_s50 = 1'b0;
  logic round_end;

  assign round_end = (round_s75 || fell_now[1]) && (round_s50 || fell_now[2]);

  always @($global_clock) begin
    if (!rst_n || (started && rate_sel != rate_past)) begin
      rounds <= 4'd0;
      round_s75 <= 1'b0;
      round_s50 <= 1'b0;
    end else if (round_end) begin
      if (rounds < ROUNDS)
        rounds <= rounds + 4'd1;
      round_s75 <= 1'b0;
      round_s50 <= 1'b0;
    end else begin
      round_s75 <= round_s75 || fell_now[1];
      round_s50 <= round_s50 || fell_now[2];
    end
  end

  always @* begin
    if (!TEST_MODE && rst_n && rounds == ROUNDS && rate_sel == rate_past) begin
      if (rate_sel) begin
        assert (clk_common == clk_s50);
        assert (clk_tx == (clk_s50 && tx_low_s50));
        assert (clk_rx == (clk_s50 && rx_low_s50));
        assert (rate_enable);
      end else begin
        assert (clk_common == clk_s75);
        assert (clk_tx == (clk_s75 && tx_low_s75));
        assert (clk_rx == (clk_s75 && rx_low_s75));
        assert (!rate_enable);
      end
    end
  end

  // test mode
  // Shift (scan_en high) opens every group, and capture follows the group enables.
  always @* begin
    if (TEST_MODE) begin
      assert (probe_tx_s75_n && probe_tx_s50_n);
      assert (probe_rx_s75_n && probe_rx_s50_n);
      assert (probe_common_s75_n && probe_common_s50_n);
      assert (clk_common == clk_scan);
      if (started) begin
        assert (clk_tx == (clk_scan && tx_low_scan));
        assert (clk_rx == (clk_scan && rx_low_scan));
      end
      assert (!rate_enable);
    end
  end

  // reachability
  logic opened_s75 = 1'b0;
  logic opened_s50 = 1'b0;
  logic tx_ran = 1'b0;
  logic tx_stopped = 1'b0;
  logic rx_ran = 1'b0;
  logic rx_stopped = 1'b0;

  always @($global_clock) begin
    if (!rst_n) begin
      opened_s75 <= 1'b0;
      opened_s50 <= 1'b0;
      tx_ran <= 1'b0;
      tx_stopped <= 1'b0;
      rx_ran <= 1'b0;
      rx_stopped <= 1'b0;
    end else begin
      if (!probe_common_s75_n)
        opened_s75 <= 1'b1;
      if (!probe_common_s50_n)
        opened_s50 <= 1'b1;
      if (tx_rose)
        tx_ran <= 1'b1;
      if (tx_ran && common_rose && !clk_tx)
        tx_stopped <= 1'b1;
      if (rx_rose)
        rx_ran <= 1'b1;
      if (rx_ran && common_rose && !clk_rx)
        rx_stopped <= 1'b1;
    end
  end

  always @* begin
    if (!TEST_MODE) begin
      cover (rst_n && opened_s75 && !probe_common_s50_n);
      cover (rst_n && opened_s50 && !probe_common_s75_n);
      cover (rounds == ROUNDS && rate_sel);
      cover (rst_n && tx_stopped && tx_rose);
      cover (rst_n && rx_stopped && rx_rose);
    end
  end

endmodule
