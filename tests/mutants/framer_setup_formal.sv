module framer_setup_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        fifo_empty,
  input logic [16:0] fifo_rdata,
  input logic [11:0] cfg_n,
  input logic [11:0] cfg_hdr_prefix,
  input logic [3:0]  cfg_hdr_count,
  input logic [11:0] cfg_lead_prefix,
  input logic [3:0]  cfg_lead_count,
  input logic [11:0] cfg_pay_prefix,
  input logic [8:0]  cfg_r,
  input logic [15:0] cfg_win_step,
  input logic        abort,
  input logic [31:0] rdata0,
  input logic [31:0] rdata1,
  input logic [31:0] rdata2,
  input logic [31:0] rdata3
);

  localparam logic [1:0] IDLE = 2'd0;

  // tied to the framer's state and division flag by the script
  (* keep *) logic [1:0] probe_state;
  (* keep *) logic       probe_setup_active;

  tx_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .fifo_empty     (fifo_empty),
    .fifo_rdata     (fifo_rdata),
    .cfg_n          (cfg_n),
    .cfg_hdr_prefix (cfg_hdr_prefix),
    .cfg_hdr_count  (cfg_hdr_count),
    .cfg_lead_prefix(cfg_lead_prefix),
    .cfg_lead_count (cfg_lead_count),
    .cfg_pay_prefix (cfg_pay_prefix),
    .cfg_r          (cfg_r),
    .cfg_win_step   (cfg_win_step),
    .abort          (abort),
    .txbuf0_en0     (),
    .txbuf0_we0     (),
    .txbuf0_addr0   (),
    .txbuf0_wdata0  (),
    .txbuf0_rdata0  (32'd0),
    .txbuf0_en1     (),
    .txbuf0_addr1   (),
    .txbuf0_rdata1  (rdata0),
    .txbuf1_en0     (),
    .txbuf1_we0     (),
    .txbuf1_addr0   (),
    .txbuf1_wdata0  (),
    .txbuf1_rdata0  (32'd0),
    .txbuf1_en1     (),
    .txbuf1_addr1   (),
    .txbuf1_rdata1  (rdata1),
    .txbuf2_en0     (),
    .txbuf2_we0     (),
    .txbuf2_addr0   (),
    .txbuf2_wdata0  (),
    .txbuf2_rdata0  (32'd0),
    .txbuf2_en1     (),
    .txbuf2_addr1   (),
    .txbuf2_rdata1  (rdata2),
    .txbuf3_en0     (),
    .txbuf3_we0     (),
    .txbuf3_addr0   (),
    .txbuf3_wdata0  (),
    .txbuf3_rdata0  (32'd0),
    .txbuf3_en1     (),
    .txbuf3_addr1   (),
    .txbuf3_rdata1  (rdata3),
    .fifo_rd        (),
    .sample         (),
    .tx_frame       (),
    .end_pulse      (),
    .underrun_pulse ()
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the first cycle is in reset, every later input is free
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the decision's idle term never meets a running division
  always_comb begin
    if (started && probe_state == IDLE) begin
      assert (!probe_setup_active);
    end
  end

endmodule
