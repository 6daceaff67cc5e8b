module clock_mux_formal #(
  parameter bit TEST_MODE = 1'b0,
  parameter int ROUNDS = 8
) (
  input logic clk_s75,
  input logic clk_s50,
  input logic clk_scan,
  input logic rst_n,
  input logic rate_sel
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] S75 = 2'd1;
  localparam logic [1:0] S50 = 2'd2;
  localparam logic [1:0] SCAN = 2'd3;

  logic clk_samp;
  logic rate_enable;

  // tied to the gated clocks inside the mux by the script
  (* keep *) logic probe_gated_s75;
  (* keep *) logic probe_gated_s50;
  (* keep *) logic probe_gated_scan;

  clock_mux_glitch_free u_mux (
    .clk_s75    (clk_s75),
    .clk_s50    (clk_s50),
    .clk_scan   (clk_scan),
    .rst_n      (rst_n),
    .rate_sel   (rate_sel),
    .test_mode  (TEST_MODE),
    .clk_samp   (clk_samp),
    .rate_enable(rate_enable)
  );

  // previous step
  logic started = 1'b0;
  logic s75_past;
  logic s50_past;
  logic scan_past;
  logic samp_past;
  logic rst_past;
  logic rate_past;

  always @($global_clock) begin
    started <= 1'b1;
    s75_past <= clk_s75;
    s50_past <= clk_s50;
    scan_past <= clk_scan;
    samp_past <= clk_samp;
    rst_past <= rst_n;
    rate_past <= rate_sel;
  end

  logic rose_s75;
  logic rose_s50;
  logic rose_scan;
  logic fell_s75;
  logic fell_s50;
  logic fell_scan;
  logic samp_rose;
  logic samp_fell;

  assign rose_s75 = started && !s75_past && clk_s75;
  assign rose_s50 = started && !s50_past && clk_s50;
  assign rose_scan = started && !scan_past && clk_scan;
  assign fell_s75 = started && s75_past && !clk_s75;
  assign fell_s50 = started && s50_past && !clk_s50;
  assign fell_scan = started && scan_past && !clk_scan;
  assign samp_rose = started && !samp_past && clk_samp;
  assign samp_fell = started && samp_past && !clk_samp;

  // environment
  // The reset hold follows rate_sel directly, so rate_sel keeps its value until the held clock has
  // fallen once after the release. Running clocks reach that edge long before the three edges that
  // the other branch needs to open, but a free clock here could stop while high.
  logic settled = 1'b0;

  always @($global_clock) begin
    if (rst_n && (rate_sel ? fell_s50 : fell_s75))
      settled <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!clk_s75 && !clk_s50 && !clk_scan);
      assume (!rst_n);
    end else begin
      assume (rst_n || !rst_past);
      if (!settled)
        assume (rate_sel == rate_past);
    end
  end

  // exclusion
  always @* begin
    assert (!(probe_gated_s75 && probe_gated_s50));
    assert (!probe_gated_s75 || clk_s75);
    assert (!probe_gated_s50 || clk_s50);
    assert (!probe_gated_scan || clk_scan);
  end

  // pulse shape
  logic [1:0] source = NONE;
  logic source_released = 1'b0;
  logic [3:0] rose_since = 4'b0;
  logic [3:0] fell_since = 4'b0;
  logic [1:0] rising_source;
  logic [3:0] rose_now;
  logic [3:0] fell_now;
  logic source_high;

  assign rose_now = {rose_scan, rose_s50, rose_s75, 1'b0};
  assign fell_now = {fell_scan, fell_s50, fell_s75, 1'b0};
  assign rising_source = probe_gated_s75 ? S75 : probe_gated_s50 ? S50 : probe_gated_scan ? SCAN : NONE;
  assign source_high = source == S75 ? clk_s75 : source == S50 ? clk_s50 : source == SCAN ? clk_scan : 1'b0;

  always @($global_clock) begin
    if (samp_rose) begin
      source <= rising_source;
      source_released <= rst_n && rst_past;
    end
    if (samp_fell) begin
      rose_since <= 4'b0;
      fell_since <= fell_now;
    end else begin
      rose_since <= rose_since | rose_now;
      fell_since <= fell_since | fell_now;
    end
  end

  always @* begin
    if (samp_rose) begin
      assert (probe_gated_s75 + probe_gated_s50 + probe_gated_scan == 1);
      assert (rose_now[rising_source]);
      // The low phase of clk_samp holds a whole low phase of the new source, and of the old one
      // unless the old pulse came from the reset hold, which ends without a handover.
      assert (source == NONE || fell_since[rising_source] || fell_now[rising_source]);
      assert (!source_released || rose_since[source] || rose_now[source]);
    end
    if (started && samp_past && clk_samp)
      assert (source_high);
    if (samp_fell)
      assert (fell_now[source]);
  end

  // bounded opening
  // A round ends once each converter clock has fallen since the last round ended. ROUNDS rounds
  // after the release or after the last change of rate_sel, the branch that rate_sel selects is open.
  logic [3:0] rounds = 4'd0;
  logic round_s75 = 1'b0;
  logic round_s50 = 1'b0;
  logic round_end;

  assign round_end = (round_s75 || fell_s75) && (round_s50 || fell_s50);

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
      round_s75 <= round_s75 || fell_s75;
      round_s50 <= round_s50 || fell_s50;
    end
  end

  always @* begin
    if (!TEST_MODE && rst_n && rounds == ROUNDS && rate_sel == rate_past) begin
      if (rate_sel) begin
        assert (probe_gated_s50 == clk_s50);
        assert (rate_enable);
      end else begin
        assert (probe_gated_s75 == clk_s75);
        assert (!rate_enable);
      end
    end
  end

  // test mode
  always @* begin
    if (TEST_MODE) begin
      assert (!probe_gated_s75 && !probe_gated_s50);
      assert (clk_samp == clk_scan);
      assert (!rate_enable);
    end
  end

  // reachability
  logic opened_s75 = 1'b0;
  logic opened_s50 = 1'b0;

  always @($global_clock) begin
    if (rst_n && probe_gated_s75)
      opened_s75 <= 1'b1;
    if (rst_n && probe_gated_s50)
      opened_s50 <= 1'b1;
  end

  always @* begin
    if (!TEST_MODE) begin
      cover (opened_s75 && probe_gated_s50);
      cover (opened_s50 && probe_gated_s75);
      cover (rounds == ROUNDS && rate_sel);
    end
  end

endmodule
