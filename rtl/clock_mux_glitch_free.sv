module clock_mux_glitch_free (
  input  logic clk_s75,
  input  logic clk_s50,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic scan_en,
  input  logic tx_enable,
  input  logic rx_enable,
  output logic clk_tx,
  output logic clk_rx,
  output logic clk_common,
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
  logic gate_s75;
  logic gate_s50;
  logic tx_scan;
  logic rx_scan;
  logic tx_s75_n;
  logic tx_s50_n;
  logic tx_scan_n;
  logic rx_s75_n;
  logic rx_s50_n;
  logic rx_scan_n;
  logic common_s75_n;
  logic common_s50_n;
  logic common_scan_n;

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

  // Every branch stays closed while rst_n is asserted, since the enables reset to 0. Scan shift
  // also loads the mux flops, so test_mode closes the converter branches whatever they hold.
  assign gate_s75 = enable_s75 && !test_mode;
  assign gate_s50 = enable_s50 && !test_mode;
  assign tx_scan = test_mode && (tx_enable || scan_en);
  assign rx_scan = test_mode && (rx_enable || scan_en);

  // branch gates
  clock_gate #(.PIN(0)) u_tx_s75 (
    .clk         (clk_s75),
    .enable      (gate_s75),
    .group_enable(tx_enable),
    .gated_clk_n (tx_s75_n)
  );

  clock_gate #(.PIN(1)) u_tx_s50 (
    .clk         (clk_s50),
    .enable      (gate_s50),
    .group_enable(tx_enable),
    .gated_clk_n (tx_s50_n)
  );

  clock_gate #(.PIN(2)) u_tx_scan (
    .clk         (clk_scan),
    .enable      (tx_scan),
    .group_enable(1'b1),
    .gated_clk_n (tx_scan_n)
  );

  clock_gate #(.PIN(0)) u_rx_s75 (
    .clk         (clk_s75),
    .enable      (gate_s75),
    .group_enable(rx_enable),
    .gated_clk_n (rx_s75_n)
  );

  clock_gate #(.PIN(1)) u_rx_s50 (
    .clk         (clk_s50),
    .enable      (gate_s50),
    .group_enable(rx_enable),
    .gated_clk_n (rx_s50_n)
  );

  clock_gate #(.PIN(2)) u_rx_scan (
    .clk         (clk_scan),
    .enable      (rx_scan),
    .group_enable(1'b1),
    .gated_clk_n (rx_scan_n)
  );

  clock_gate #(.PIN(0)) u_common_s75 (
    .clk         (clk_s75),
    .enable      (gate_s75),
    .group_enable(1'b1),
    .gated_clk_n (common_s75_n)
  );

  clock_gate #(.PIN(1)) u_common_s50 (
    .clk         (clk_s50),
    .enable      (gate_s50),
    .group_enable(1'b1),
    .gated_clk_n (common_s50_n)
  );

  clock_gate #(.PIN(2)) u_common_scan (
    .clk         (clk_scan),
    .enable      (test_mode),
    .group_enable(1'b1),
    .gated_clk_n (common_scan_n)
  );

  // combining gates
  sky130_fd_sc_hd__nand3_4 u_combine_tx (
    .A(tx_s75_n),
    .B(tx_s50_n),
    .C(tx_scan_n),
    .Y(clk_tx)
  );

  sky130_fd_sc_hd__nand3_4 u_combine_rx (
    .A(rx_s75_n),
    .B(rx_s50_n),
    .C(rx_scan_n),
    .Y(clk_rx)
  );

  sky130_fd_sc_hd__nand3_4 u_combine_common (
    .A(common_s75_n),
    .B(common_s50_n),
    .C(common_scan_n),
    .Y(clk_common)
  );

  // The mode bit is taken ahead of the test_mode term and the gates, so that the case analysis
  // on the branch gates in the functional constraints does not hide its crossing into clk_samp.
  assign rate_enable = enable_s50;

endmodule
