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
  logic reset_meta_s75;
  logic reset_meta_s50;
  logic released_s75;
  logic released_s50;
  logic rst_s75_n;
  logic rst_s50_n;
  logic select_meta_s75;
  logic select_meta_s50;
  logic select_s75;
  logic select_s50;
  logic handover_s75;
  logic handover_s50;
  logic handover_s50_meta;
  logic handover_s75_meta;
  logic handover_s50_seen;
  logic handover_s75_seen;
  logic owner_s75;
  logic owner_s50;
  logic want_s75;
  logic want_s50;
  logic enable_s75;
  logic enable_s50;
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

  // branch resets
  always_ff @(negedge clk_s75_select or negedge rst_n) begin
    if (!rst_n) begin
      reset_meta_s75 <= 1'b0;
      released_s75 <= 1'b0;
    end else begin
      reset_meta_s75 <= 1'b1;
      released_s75 <= reset_meta_s75;
    end
  end

  always_ff @(negedge clk_s50_select or negedge rst_n) begin
    if (!rst_n) begin
      reset_meta_s50 <= 1'b0;
      released_s50 <= 1'b0;
    end else begin
      reset_meta_s50 <= 1'b1;
      released_s50 <= reset_meta_s50;
    end
  end

  assign rst_s75_n = test_mode ? rst_n : released_s75;
  assign rst_s50_n = test_mode ? rst_n : released_s50;

  // The rate_sel synchronizers leave reset with rst_n itself, so that they hold rate_sel by the
  // time the branch reset is released two edges later.
  always_ff @(negedge clk_s75_select or negedge rst_n) begin
    if (!rst_n) begin
      select_meta_s75 <= 1'b0;
      select_s75 <= 1'b0;
    end else begin
      select_meta_s75 <= rate_sel;
      select_s75 <= select_meta_s75;
    end
  end

  always_ff @(negedge clk_s50_select or negedge rst_n) begin
    if (!rst_n) begin
      select_meta_s50 <= 1'b0;
      select_s50 <= 1'b0;
    end else begin
      select_meta_s50 <= rate_sel;
      select_s50 <= select_meta_s50;
    end
  end

  // handover synchronizers
  always_ff @(negedge clk_s75_select or negedge rst_s75_n) begin
    if (!rst_s75_n) begin
      handover_s50_meta <= 1'b0;
      handover_s50_seen <= 1'b0;
    end else begin
      handover_s50_meta <= handover_s50;
      handover_s50_seen <= handover_s50_meta;
    end
  end

  always_ff @(negedge clk_s50_select or negedge rst_s50_n) begin
    if (!rst_s50_n) begin
      handover_s75_meta <= 1'b0;
      handover_s75_seen <= 1'b0;
    end else begin
      handover_s75_meta <= handover_s75;
      handover_s75_seen <= handover_s75_meta;
    end
  end

  // Break before make. Only the owner may open, and the clk_s75 branch owns after reset. An owner
  // that is no longer selected keeps its gate closed for a cycle before it toggles its handover
  // flop, and the other branch owns from the edge at which the toggle arrives.
  assign owner_s75 = handover_s75 == handover_s50_seen;
  assign owner_s50 = handover_s50 != handover_s75_seen;
  assign want_s75 = !select_s75;
  assign want_s50 = select_s50;

  // enables and handovers on the falling edge of each branch
  always_ff @(negedge clk_s75_select or negedge rst_s75_n) begin
    if (!rst_s75_n) begin
      enable_s75 <= 1'b0;
      handover_s75 <= 1'b0;
    end else begin
      enable_s75 <= owner_s75 && want_s75 && !test_mode;
      if (owner_s75 && !want_s75 && !enable_s75) begin
        handover_s75 <= !handover_s75;
      end
    end
  end

  always_ff @(negedge clk_s50_select or negedge rst_s50_n) begin
    if (!rst_s50_n) begin
      enable_s50 <= 1'b0;
      handover_s50 <= 1'b0;
    end else begin
      enable_s50 <= owner_s50 && want_s50 && !test_mode;
      if (owner_s50 && !want_s50 && !enable_s50) begin
        handover_s50 <= !handover_s50;
      end
    end
  end

  // The selected branch is held open while rst_n is asserted, so that clk_samp clocks the reset into
  // every flop of the sample domain. After the release it stays closed until its branch reset and
  // its enable have passed their synchronizers. The hold follows rate_sel directly, so rate_sel must
  // not change around the reset.
  assign hold_s75 = !rst_n && !rate_sel && !test_mode;
  assign hold_s50 = !rst_n && rate_sel && !test_mode;

  // Scan shift also loads the mux flops, so test_mode closes the converter branches and holds the
  // scan branch open through SCE, whatever they hold.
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
    .GATE(1'b0),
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

  // The mode bit is taken ahead of the test_mode term, so that the case analysis on the GATE pin
  // in the functional constraints does not hide its crossing into clk_samp.
  assign rate_enable = enable_s50 || hold_s50;

endmodule
