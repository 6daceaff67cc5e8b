module clock_mux_phases #(
  parameter bit TEST_MODE = 1'b0
) (
  input logic       started,
  input logic       rst_n,
  input logic [3:0] clocks,
  input logic [3:0] rose_now,
  input logic [3:0] fell_now,
  input logic       branch_s75_n,
  input logic       branch_s50_n,
  input logic       branch_scan_n,
  input logic       clk_out
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] S75 = 2'd1;
  localparam logic [1:0] S50 = 2'd2;
  localparam logic [1:0] SCAN = 2'd3;

  logic [3:0] passing;
  logic out_past;
  logic out_rose;
  logic out_fell;

  assign passing = {!branch_scan_n, !branch_s50_n, !branch_s75_n, 1'b0};

  always @($global_clock) begin
    out_past <= clk_out;
  end

  assign out_rose = started && !out_past && clk_out;
  assign out_fell = started && out_past && !clk_out;

  // exclusion
  always @* begin
    assert (passing[1] + passing[2] + passing[3] <= 2'd1);
    assert (!passing[S75] || clocks[S75]);
    assert (!passing[S50] || clocks[S50]);
    assert (!passing[SCAN] || clocks[SCAN]);
    assert (clk_out == |passing);
  end

  // whole phases
  logic [1:0] source = NONE;
  logic reset_seen = 1'b0;
  logic [3:0] rose_since = 4'b0;
  logic [3:0] fell_since = 4'b0;
  logic [1:0] rising_source;

  assign rising_source = passing[S75] ? S75 : passing[S50] ? S50 : passing[SCAN] ? SCAN : NONE;

  always @($global_clock) begin
    if (out_rose) begin
      source <= rising_source;
      reset_seen <= !rst_n;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (out_fell) begin
      rose_since <= 4'b0;
      fell_since <= fell_now;
    end else begin
      rose_since <= rose_since | rose_now;
      fell_since <= fell_since | fell_now;
    end
  end

  // The low phase before a rise holds a whole low phase of the new source, and of the old one
  // unless rst_n was asserted in between, since a reset ends the old pulse without a handover.
  always @* begin
    if (out_rose) begin
      assert (rising_source != NONE);
      assert (rose_now[rising_source]);
      assert (source == NONE || fell_since[rising_source] || fell_now[rising_source]);
      assert (source == NONE || reset_seen || rose_since[source] || rose_now[source]);
    end
    if (started && out_past && clk_out) begin
      assert (source != NONE);
      assert (passing[source]);
    end
    if (out_fell)
      assert (fell_now[source]);
  end

  // closed in reset
  logic [3:0] fell_in_reset = 4'b0;
  logic rst_past;

  always @($global_clock) begin
    rst_past <= rst_n;
    fell_in_reset <= rst_n ? 4'b0 : fell_in_reset | fell_now;
  end

  always @* begin
    if (!TEST_MODE && started && !rst_n) begin
      if (!rst_past)
        assert (!out_rose);
      assert (!(fell_in_reset[S75] && passing[S75]));
      assert (!(fell_in_reset[S50] && passing[S50]));
      assert (!passing[SCAN]);
    end
  end

endmodule
