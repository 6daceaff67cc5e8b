module clock_mux_glitch_free (
  input  logic clk_s75,
  input  logic clk_s50,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic test_mode,
  output logic clk_samp,
  output logic rate_enable
);

  logic clk_s75_select;
  logic clk_s50_select;
  logic request_s75;
  logic request_s50;
  logic request_scan;
  logic pending_s75;
  logic pending_s50;
  logic pending_scan;
  logic enable_s75;
  logic enable_s50;
  logic enable_scan;
  logic busy_s75;
  logic busy_s50;
  logic busy_scan;
  logic hold_s75;
  logic hold_s50;
  logic gate_s75;
  logic gate_s50;
  logic gated_s75;
  logic gated_s50;
  logic gated_scan;
  logic inverted_s75;
  logic inverted_s50;
  logic inverted_scan;

  // enable flop clocks
  clock_mux_test u_test_mux_s75 (
    .clk_functional(clk_s75),
    .clk_test      (clk_scan),
    .test_mode     (test_mode),
    .clk_out       (clk_s75_select)
  );

  clock_mux_test u_test_mux_s50 (
    .clk_functional(clk_s50),
    .clk_test      (clk_scan),
    .test_mode     (test_mode),
    .clk_out       (clk_s50_select)
  );

  // Break before make. A branch counts as busy from the first stage of its
  // synchronizer on, because a request already in flight still completes
  // after the select has moved, and another branch must not open meanwhile.
  assign busy_s75 = pending_s75 || enable_s75;
  assign busy_s50 = pending_s50 || enable_s50;
  assign busy_scan = pending_scan || enable_scan;
  assign request_s75 = !test_mode && !rate_sel && !busy_s50 && !busy_scan;
  assign request_s50 = !test_mode && rate_sel && !busy_s75 && !busy_scan;
  assign request_scan = test_mode && !busy_s75 && !busy_s50;

  // enables on the falling edge of each branch
  always_ff @(negedge clk_s75_select or negedge rst_n) begin
    if (!rst_n) begin
      pending_s75 <= 1'b0;
      enable_s75 <= 1'b0;
    end else begin
      pending_s75 <= request_s75;
      enable_s75 <= pending_s75;
    end
  end

  always_ff @(negedge clk_s50_select or negedge rst_n) begin
    if (!rst_n) begin
      pending_s50 <= 1'b0;
      enable_s50 <= 1'b0;
    end else begin
      pending_s50 <= request_s50;
      enable_s50 <= pending_s50;
    end
  end

  always_ff @(negedge clk_scan or negedge rst_n) begin
    if (!rst_n) begin
      pending_scan <= 1'b0;
      enable_scan <= 1'b0;
    end else begin
      pending_scan <= request_scan;
      enable_scan <= pending_scan;
    end
  end

  // The selected branch is held open while rst_samp_n is asserted, so that
  // clk_samp clocks the reset into every flop of the sample domain. After the
  // release it pauses until its own enable has passed the synchronizer.
  assign hold_s75 = !rst_n && !rate_sel;
  assign hold_s50 = !rst_n && rate_sel;

  // Scan shift also loads the enable flops, so test_mode closes the converter
  // branches and holds the scan branch open through SCE, whatever they hold.
  assign gate_s75 = (enable_s75 || hold_s75) && !test_mode;
  assign gate_s50 = (enable_s50 || hold_s50) && !test_mode;

  // branch gates
  sky130_fd_sc_hd__sdlclkp_4 u_gate_s75 (
    .CLK (clk_s75),
    .GATE(gate_s75),
    .SCE (1'b0),
    .GCLK(gated_s75)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_gate_s50 (
    .CLK (clk_s50),
    .GATE(gate_s50),
    .SCE (1'b0),
    .GCLK(gated_s50)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_gate_scan (
    .CLK (clk_scan),
    .GATE(enable_scan),
    .SCE (test_mode),
    .GCLK(gated_scan)
  );

  // or of the gated clocks with matched edges
  sky130_fd_sc_hd__clkinv_4 u_invert_s75 (
    .A(gated_s75),
    .Y(inverted_s75)
  );

  sky130_fd_sc_hd__clkinv_4 u_invert_s50 (
    .A(gated_s50),
    .Y(inverted_s50)
  );

  sky130_fd_sc_hd__clkinv_4 u_invert_scan (
    .A(gated_scan),
    .Y(inverted_scan)
  );

  sky130_fd_sc_hd__nand3_4 u_combine (
    .A(inverted_s75),
    .B(inverted_s50),
    .C(inverted_scan),
    .Y(clk_samp)
  );

  assign rate_enable = gate_s50;

endmodule
