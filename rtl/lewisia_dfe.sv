module lewisia_dfe (
  input  logic        clk_s75,
  input  logic        clk_s50,
  input  logic        rst_samp_n,
  input  logic [11:0] adc_data,
  output logic [11:0] dac_data,
  output logic [5:0]  agc_gain,
  input  logic        clk_phy,
  input  logic        rst_phy_n,
  input  logic [15:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_last,
  output logic        tx_ready,
  output logic [15:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sof,
  input  logic        rx_ready,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        mains_zc,
  input  logic        rate_sel,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAPS = 64;

  // clocks
  logic clk_samp;
  logic clk_tx;
  logic clk_rx;
  logic tx_gate_enable;
  logic rx_gate_enable;
  logic clk_phy_root;
  logic clk_host_root;
  logic rate_enable;

  clock_mux_glitch_free u_clock_mux (
    .clk_s75    (clk_s75),
    .clk_s50    (clk_s50),
    .clk_scan   (clk_scan),
    .rst_n      (rst_samp_n),
    .rate_sel   (rate_sel),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tx_enable  (tx_gate_enable),
    .rx_enable  (rx_gate_enable),
    .clk_tx     (clk_tx),
    .clk_rx     (clk_rx),
    .clk_common (clk_samp),
    .rate_enable(rate_enable)
  );

  clock_mux_test u_test_mux_phy (
    .clk_functional(clk_phy),
    .clk_test      (clk_scan),
    .test_mode     (test_mode),
    .clk_out       (clk_phy_root)
  );

  clock_mux_test u_test_mux_host (
    .clk_functional(clk_host),
    .clk_test      (clk_scan),
    .test_mode     (test_mode),
    .clk_out       (clk_host_root)
  );

  // resets
  logic samp_rst_n;
  logic phy_rst_n;
  logic host_rst_n;
  logic phy_reset_samp_n;
  logic samp_reset_phy_n;
  logic fifo_samp_rst_n;
  logic fifo_phy_rst_n;

  reset_sync u_reset_samp (
    .clk       (clk_samp),
    .rst_port_n(rst_samp_n),
    .test_mode (test_mode),
    .rst_n     (samp_rst_n)
  );

  reset_sync u_reset_phy (
    .clk       (clk_phy_root),
    .rst_port_n(rst_phy_n),
    .test_mode (test_mode),
    .rst_n     (phy_rst_n)
  );

  reset_sync u_reset_host (
    .clk       (clk_host_root),
    .rst_port_n(rst_host_n),
    .test_mode (test_mode),
    .rst_n     (host_rst_n)
  );

  // each FIFO side also follows the other side's reset
  reset_sync u_reset_phy_in_samp (
    .clk       (clk_samp),
    .rst_port_n(rst_phy_n),
    .test_mode (test_mode),
    .rst_n     (phy_reset_samp_n)
  );

  reset_sync u_reset_samp_in_phy (
    .clk       (clk_phy_root),
    .rst_port_n(rst_samp_n),
    .test_mode (test_mode),
    .rst_n     (samp_reset_phy_n)
  );

  assign fifo_samp_rst_n = samp_rst_n && phy_reset_samp_n;
  assign fifo_phy_rst_n = phy_rst_n && samp_reset_phy_n;

  // mode bit
  logic rate;
  logic rate_previous;
  logic started;
  logic reset_release;
  logic rate_change;

  // The mux opens its branch after rst_samp_n and the reset synchronizer holds
  // the domain for two more edges, so this synchronizer needs no reset and shows
  // the running branch in the first cycle after the release. Its reset input is
  // tied off.
  sync_bit u_sync_rate (
    .clk  (clk_samp),
    .rst_n(1'b1),
    .d    (rate_enable),
    .q    (rate)
  );

  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      started <= 1'b0;
      rate_previous <= 1'b0;
    end else begin
      started <= 1'b1;
      rate_previous <= rate;
    end
  end

  assign reset_release = !started;
  assign rate_change = started && (rate != rate_previous);

  // PHY reset seen as an abort
  logic phy_running;
  logic phy_running_previous;
  logic phy_abort;

  // The abort follows the FIFOs' copy of the PHY reset rather than the pin, because that copy stays
  // asserted until the second clk_samp edge after the release, so a pulse between two edges is seen.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_sync_phy_reset (
    .clk  (clk_samp),
    .rst_n(samp_rst_n),
    .d    (phy_reset_samp_n),
    .q    (phy_running)
  );

  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      phy_running_previous <= 1'b1;
    end else begin
      phy_running_previous <= phy_running;
    end
  end

  assign phy_abort = phy_running_previous && !phy_running;

  // mains zero crossing
  logic mains_synced;

  sync_bit u_sync_mains (
    .clk  (clk_samp),
    .rst_n(samp_rst_n),
    .d    (mains_zc),
    .q    (mains_synced)
  );

  // register port
  logic        req_level;
  logic        cap_we;
  logic [7:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        done_level;
  logic [31:0] samp_rdata;
  logic        irq_level;

  host_port u_host_port (
    .clk       (clk_host_root),
    .rst_n     (host_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .req_level (req_level),
    .cap_we    (cap_we),
    .cap_addr  (cap_addr),
    .cap_wdata (cap_wdata),
    .done_level(done_level),
    .samp_rdata(samp_rdata),
    .irq_level (irq_level)
  );

  // register fields
  logic             dir_req;
  logic             det_enable;
  logic             swap_req;
  logic             ctrl_abort;
  logic             pay_write;
  logic             lag_write;
  logic [3:0]       acq_shift;
  logic [7:0]       energy_min;
  logic [15:0]      arm_time;
  logic [18:0]      mf_thresh;
  logic [10:0]      agc_low;
  logic [10:0]      agc_high;
  logic [3:0]       agc_shift;
  logic [7:0]       agc_holdoff;
  logic [5:0]       agc_init_gain;
  logic             agc_freeze;
  logic [11:0]      sym_len;
  logic [11:0]      tx_pay_prefix;
  logic [8:0]       tx_overlap;
  logic [11:0]      tx_hdr_prefix;
  logic [3:0]       tx_hdr_count;
  logic [11:0]      tx_lead_prefix;
  logic [3:0]       tx_lead_count;
  logic [15:0]      win_step;
  logic [11:0]      hdr_guard;
  logic [3:0]       hdr_count;
  logic [11:0]      lead_guard;
  logic [3:0]       lead_count;
  logic [11:0]      pay_guard;
  logic [11:0]      pay_count;
  logic [10:0]      lag;
  logic [9:0]       window;
  logic [7:0][11:0] fir_coef;

  // template port 0
  logic        tpl_en0;
  logic        tpl_we0;
  logic [8:0]  tpl_addr0;
  logic [31:0] tpl_wdata0;
  logic [31:0] tpl_rdata0;

  // status and events
  logic        dir;
  logic        dir_pending;
  logic        tpl_bank;
  logic        swap_pending;
  logic        rx_frame;
  logic        tx_frame;
  logic        det_ready;
  logic        loading;
  logic [31:0] frame_time;
  logic [15:0] sfo;
  logic [15:0] sfo_index;
  logic [23:0] half_len;
  logic [2:0]  eighth;
  logic        frame_start;
  logic        rx_overflow;
  logic        guard_late;
  logic        tx_underrun;
  logic        rx_end;
  logic        tx_end;
  logic [12:0] frame_det_delay;

  // the SFO division ends 12 cycles after the frame start, so the event waits for it
  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      frame_det_delay <= '0;
    end else begin
      frame_det_delay <= {frame_det_delay[11:0], frame_start};
    end
  end

  reg_file u_reg_file (
    .clk               (clk_samp),
    .rst_n             (samp_rst_n),
    .req_level         (req_level),
    .cap_we            (cap_we),
    .cap_addr          (cap_addr),
    .cap_wdata         (cap_wdata),
    .done_level        (done_level),
    .samp_rdata        (samp_rdata),
    .irq_level         (irq_level),
    .rate              (rate),
    .dir               (dir),
    .tpl_bank          (tpl_bank),
    .swap_pending      (swap_pending),
    .rx_frame          (rx_frame),
    .tx_frame          (tx_frame),
    .det_ready         (det_ready),
    .dir_pending       (dir_pending),
    .loading           (loading),
    .frame_time        (frame_time),
    .sfo               (sfo),
    .sfo_index         (sfo_index),
    .half_len          (half_len),
    .eighth            (eighth),
    .frame_det         (frame_det_delay[12]),
    .rx_overflow       (rx_overflow),
    .guard_late        (guard_late),
    .tx_underrun       (tx_underrun),
    .rx_end            (rx_end),
    .tx_end            (tx_end),
    .dir_req           (dir_req),
    .det_enable        (det_enable),
    .swap_req          (swap_req),
    .abort             (ctrl_abort),
    .pay_write         (pay_write),
    .lag_write         (lag_write),
    .acq_shift         (acq_shift),
    .energy_min        (energy_min),
    .arm_time          (arm_time),
    .mf_thresh         (mf_thresh),
    .agc_low           (agc_low),
    .agc_high          (agc_high),
    .agc_shift         (agc_shift),
    .agc_holdoff       (agc_holdoff),
    .agc_init_gain     (agc_init_gain),
    .agc_freeze        (agc_freeze),
    .sym_len           (sym_len),
    .tx_pay_prefix     (tx_pay_prefix),
    .tx_overlap        (tx_overlap),
    .tx_hdr_prefix     (tx_hdr_prefix),
    .tx_hdr_count      (tx_hdr_count),
    .tx_lead_prefix    (tx_lead_prefix),
    .tx_lead_count     (tx_lead_count),
    .win_step          (win_step),
    .hdr_guard         (hdr_guard),
    .hdr_count         (hdr_count),
    .lead_guard        (lead_guard),
    .lead_count        (lead_count),
    .pay_guard         (pay_guard),
    .pay_count         (pay_count),
    .lag               (lag),
    .window            (window),
    .fir_coef          (fir_coef),
    .tpl_en0           (tpl_en0),
    .tpl_we0           (tpl_we0),
    .tpl_addr0         (tpl_addr0),
    .tpl_wdata0        (tpl_wdata0),
    .tpl_rdata0        (tpl_rdata0)
  );

  // direction and clock enables
  logic tx_clock_en;
  logic rx_clock_en;
  logic rx_return;
  logic tx_flush;
  logic tx_enable;
  logic rx_enable;

  dir_control u_dir_control (
    .clk        (clk_samp),
    .rst_n      (samp_rst_n),
    .dir_req    (dir_req),
    .frame_start(frame_start),
    .rx_frame   (rx_frame),
    .tx_frame   (tx_frame),
    .dir        (dir),
    .dir_pending(dir_pending),
    .tx_clock_en(tx_clock_en),
    .rx_clock_en(rx_clock_en),
    .rx_return  (rx_return),
    .tx_flush   (tx_flush)
  );

  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      tx_enable <= 1'b0;
      rx_enable <= 1'b1;
    end else begin
      tx_enable <= tx_clock_en;
      rx_enable <= rx_clock_en;
    end
  end

  mains_phase u_mains_phase (
    .clk     (clk_samp),
    .rst_n   (samp_rst_n),
    .zc      (mains_synced),
    .rate    (rate),
    .eighth  (eighth),
    .half_len(half_len)
  );

  // frame aborts and detector restarts
  logic abort_request;
  logic abort;
  logic restart_req;
  logic framer_abort_pending;
  logic framer_abort;

  assign abort_request = ctrl_abort || phy_abort || rate_change;

  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      abort <= 1'b0;
      restart_req <= 1'b0;
    end else begin
      abort <= abort_request;
      restart_req <= reset_release || rate_change || lag_write || rx_return;
    end
  end

  // An abort that arrives while the framer's clock is stopped is held and
  // given to it with its first edge, so that its ring is still emptied.
  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      framer_abort_pending <= 1'b0;
    end else begin
      framer_abort_pending <= (framer_abort_pending || abort) && !tx_enable;
    end
  end

  assign framer_abort = abort || framer_abort_pending;

  // The TX and RX outputs of the mux stay open for the first edges after the
  // branch opens, while the sample domain is still in reset, so that each of
  // their flops and SRAM port registers sees its reset on a clock edge as well.
  assign tx_gate_enable = tx_enable || !samp_rst_n;
  assign rx_gate_enable = rx_enable || !samp_rst_n;

  // converter port flops
  logic [11:0] adc_q;
  logic [11:0] dac_q;
  logic [5:0]  gain_q;
  logic [5:0]  agc_gain_next;
  logic [11:0] fir_out;

  always_ff @(posedge clk_samp) begin
    adc_q <= adc_data;
  end

  // gain_q resets to the INIT_GAIN reset value, which the AGC shows after reset
  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      dac_q <= '0;
      gain_q <= 6'd32;
    end else begin
      dac_q <= fir_out & {12{tx_enable}};
      gain_q <= agc_gain_next;
    end
  end

  assign dac_data = dac_q;
  assign agc_gain = gain_q;

  // receive gain and sample index
  logic [11:0] rx_sample;
  logic [7:0]  det_sample;
  logic [31:0] sample_index;

  rx_agc u_rx_agc (
    .clk          (clk_samp),
    .rst_n        (samp_rst_n),
    .adc_sample   (adc_q),
    .rx_dir       (!dir),
    .rx_frame     (rx_frame),
    .cfg_shift    (agc_shift),
    .cfg_holdoff  (agc_holdoff),
    .cfg_init_gain(agc_init_gain),
    .cfg_freeze   (agc_freeze),
    .cfg_low      (agc_low),
    .cfg_high     (agc_high),
    .gain         (agc_gain_next),
    .sample       (rx_sample),
    .det_sample   (det_sample),
    .index        (sample_index)
  );

  // detector SRAM ports
  logic        delay_en0;
  logic        delay_we0;
  logic [8:0]  delay_addr0;
  logic [31:0] delay_wdata0;
  logic [31:0] delay_rdata0;
  logic        delay_en1;
  logic [8:0]  delay_addr1;
  logic [31:0] delay_rdata1;
  logic        prod0_en0;
  logic        prod0_we0;
  logic [8:0]  prod0_addr0;
  logic [31:0] prod0_wdata0;
  logic [31:0] prod0_rdata0;
  logic        prod0_en1;
  logic [8:0]  prod0_addr1;
  logic [31:0] prod0_rdata1;
  logic        prod1_en0;
  logic        prod1_we0;
  logic [8:0]  prod1_addr0;
  logic [31:0] prod1_wdata0;
  logic [31:0] prod1_rdata0;
  logic        prod1_en1;
  logic [8:0]  prod1_addr1;
  logic [31:0] prod1_rdata1;
  logic        prod2_en0;
  logic        prod2_we0;
  logic [8:0]  prod2_addr0;
  logic [31:0] prod2_wdata0;
  logic [31:0] prod2_rdata0;
  logic        prod2_en1;
  logic [8:0]  prod2_addr1;
  logic [31:0] prod2_rdata1;

  // autocorrelator
  logic signed [25:0] metric_m2_gated;
  logic signed [25:0] metric_m1_gated;
  logic signed [25:0] metric_0_gated;
  logic signed [25:0] metric_p1_gated;
  logic signed [25:0] metric_p2_gated;
  logic [24:0]        energy_avg_gated;
  logic [31:0]        ac_index_gated;
  logic               ac_ready_gated;
  logic               ac_restart;

  det_autocorr u_det_autocorr (
    .clk         (clk_rx),
    .rst_n       (samp_rst_n),
    .restart     (ac_restart),
    .sample      (det_sample),
    .index       (sample_index),
    .cfg_l       (lag),
    .cfg_k       (window),
    .delay_en0   (delay_en0),
    .delay_we0   (delay_we0),
    .delay_addr0 (delay_addr0),
    .delay_wdata0(delay_wdata0),
    .delay_rdata0(delay_rdata0),
    .delay_en1   (delay_en1),
    .delay_addr1 (delay_addr1),
    .delay_rdata1(delay_rdata1),
    .prod0_en0   (prod0_en0),
    .prod0_we0   (prod0_we0),
    .prod0_addr0 (prod0_addr0),
    .prod0_wdata0(prod0_wdata0),
    .prod0_rdata0(prod0_rdata0),
    .prod0_en1   (prod0_en1),
    .prod0_addr1 (prod0_addr1),
    .prod0_rdata1(prod0_rdata1),
    .prod1_en0   (prod1_en0),
    .prod1_we0   (prod1_we0),
    .prod1_addr0 (prod1_addr0),
    .prod1_wdata0(prod1_wdata0),
    .prod1_rdata0(prod1_rdata0),
    .prod1_en1   (prod1_en1),
    .prod1_addr1 (prod1_addr1),
    .prod1_rdata1(prod1_rdata1),
    .prod2_en0   (prod2_en0),
    .prod2_we0   (prod2_we0),
    .prod2_addr0 (prod2_addr0),
    .prod2_wdata0(prod2_wdata0),
    .prod2_rdata0(prod2_rdata0),
    .prod2_en1   (prod2_en1),
    .prod2_addr1 (prod2_addr1),
    .prod2_rdata1(prod2_rdata1),
    .metric_m2   (metric_m2_gated),
    .metric_m1   (metric_m1_gated),
    .metric_0    (metric_0_gated),
    .metric_p1   (metric_p1_gated),
    .metric_p2   (metric_p2_gated),
    .energy_avg  (energy_avg_gated),
    .out_index   (ac_index_gated),
    .ready       (ac_ready_gated)
  );

  sram_512x32 u_delay (
    .clk0  (clk_rx),
    .clk1  (clk_rx),
    .rst_n (samp_rst_n),
    .en0   (delay_en0),
    .we0   (delay_we0),
    .addr0 (delay_addr0),
    .wdata0(delay_wdata0),
    .rdata0(delay_rdata0),
    .en1   (delay_en1),
    .addr1 (delay_addr1),
    .rdata1(delay_rdata1)
  );

  sram_512x32 u_prod0 (
    .clk0  (clk_rx),
    .clk1  (clk_rx),
    .rst_n (samp_rst_n),
    .en0   (prod0_en0),
    .we0   (prod0_we0),
    .addr0 (prod0_addr0),
    .wdata0(prod0_wdata0),
    .rdata0(prod0_rdata0),
    .en1   (prod0_en1),
    .addr1 (prod0_addr1),
    .rdata1(prod0_rdata1)
  );

  sram_512x32 u_prod1 (
    .clk0  (clk_rx),
    .clk1  (clk_rx),
    .rst_n (samp_rst_n),
    .en0   (prod1_en0),
    .we0   (prod1_we0),
    .addr0 (prod1_addr0),
    .wdata0(prod1_wdata0),
    .rdata0(prod1_rdata0),
    .en1   (prod1_en1),
    .addr1 (prod1_addr1),
    .rdata1(prod1_rdata1)
  );

  sram_512x32 u_prod2 (
    .clk0  (clk_rx),
    .clk1  (clk_rx),
    .rst_n (samp_rst_n),
    .en0   (prod2_en0),
    .we0   (prod2_we0),
    .addr0 (prod2_addr0),
    .wdata0(prod2_wdata0),
    .rdata0(prod2_rdata0),
    .en1   (prod2_en1),
    .addr1 (prod2_addr1),
    .rdata1(prod2_rdata1)
  );

  // matched filter
  logic signed [18:0] mf_y_gated;
  logic [31:0]        mf_index_gated;
  logic               coef_wr;
  logic [4:0]         coef_word;
  logic [31:0]        coef_data;

  det_matched #(
    .TAPS(TAPS)
  ) u_det_matched (
    .clk      (clk_rx),
    .rst_n    (samp_rst_n),
    .sample   (det_sample),
    .index    (sample_index),
    .coef_wr  (coef_wr),
    .coef_word(coef_word),
    .coef_data(coef_data),
    .y        (mf_y_gated),
    .y_index  (mf_index_gated)
  );

  // template SRAM
  logic        tpl_en1;
  logic [8:0]  tpl_addr1;
  logic [31:0] tpl_rdata1_gated;

  sram_512x32 u_template (
    .clk0  (clk_samp),
    .clk1  (clk_rx),
    .rst_n (samp_rst_n),
    .en0   (tpl_en0),
    .we0   (tpl_we0),
    .addr0 (tpl_addr0),
    .wdata0(tpl_wdata0),
    .rdata0(tpl_rdata0),
    .en1   (tpl_en1),
    .addr1 (tpl_addr1),
    .rdata1(tpl_rdata1_gated)
  );

  // receive group outputs idle while its clocks are stopped
  logic signed [25:0] metric_m2;
  logic signed [25:0] metric_m1;
  logic signed [25:0] metric_0;
  logic signed [25:0] metric_p1;
  logic signed [25:0] metric_p2;
  logic [24:0]        energy_avg;
  logic [31:0]        ac_index;
  logic               ac_ready;
  logic signed [18:0] mf_y;
  logic [31:0]        mf_index;
  logic [31:0]        tpl_rdata1;

  assign metric_m2 = metric_m2_gated & {26{rx_enable}};
  assign metric_m1 = metric_m1_gated & {26{rx_enable}};
  assign metric_0 = metric_0_gated & {26{rx_enable}};
  assign metric_p1 = metric_p1_gated & {26{rx_enable}};
  assign metric_p2 = metric_p2_gated & {26{rx_enable}};
  assign energy_avg = energy_avg_gated & {25{rx_enable}};
  assign ac_index = ac_index_gated & {32{rx_enable}};
  assign ac_ready = ac_ready_gated && rx_enable;
  assign mf_y = mf_y_gated & {19{rx_enable}};
  assign mf_index = mf_index_gated & {32{rx_enable}};
  assign tpl_rdata1 = tpl_rdata1_gated & {32{rx_enable}};

  // detection decision
  det_control #(
    .TAPS(TAPS)
  ) u_det_control (
    .clk           (clk_samp),
    .rst_n         (samp_rst_n),
    .rx_dir        (!dir),
    .dir_pending   (dir_pending),
    .rx_frame      (rx_frame),
    .abort_request (abort_request),
    .det_enable    (det_enable),
    .cfg_acq_shift (acq_shift),
    .cfg_energy_min(energy_min),
    .cfg_arm_time  (arm_time),
    .cfg_mf_thresh (mf_thresh),
    .metric_m2     (metric_m2),
    .metric_m1     (metric_m1),
    .metric_0      (metric_0),
    .metric_p1     (metric_p1),
    .metric_p2     (metric_p2),
    .energy_avg    (energy_avg),
    .ac_index      (ac_index),
    .ac_ready      (ac_ready),
    .y             (mf_y),
    .y_index       (mf_index),
    .eighth        (eighth),
    .swap_req      (swap_req),
    .restart_req   (restart_req),
    .tpl_rdata1    (tpl_rdata1),
    .ac_restart    (ac_restart),
    .tpl_en1       (tpl_en1),
    .tpl_addr1     (tpl_addr1),
    .coef_wr       (coef_wr),
    .coef_word     (coef_word),
    .coef_data     (coef_data),
    .frame_start   (frame_start),
    .frame_time    (frame_time),
    .sfo           (sfo),
    .sfo_index     (sfo_index),
    .det_ready     (det_ready),
    .loading       (loading),
    .tpl_bank      (tpl_bank),
    .swap_pending  (swap_pending)
  );

  // receive FIFO
  logic        rx_fifo_wr;
  logic [12:0] rx_fifo_wdata;
  logic        rx_fifo_full;
  logic [12:0] rx_fifo_rdata;
  logic        rx_fifo_empty;

  rx_guard_strip u_rx_guard_strip (
    .clk           (clk_samp),
    .rst_n         (samp_rst_n),
    .sample        (rx_sample),
    .index         (sample_index),
    .start         (frame_start),
    .start_index   (frame_time),
    .cfg_n         (sym_len),
    .cfg_hdr_guard (hdr_guard),
    .cfg_hdr_count (hdr_count),
    .cfg_lead_guard(lead_guard),
    .cfg_lead_count(lead_count),
    .cfg_pay_guard (pay_guard),
    .cfg_pay_count (pay_count),
    .pay_write     (pay_write),
    .abort         (abort),
    .fifo_full     (rx_fifo_full),
    .fifo_wr       (rx_fifo_wr),
    .fifo_wdata    (rx_fifo_wdata),
    .rx_frame      (rx_frame),
    .end_pulse     (rx_end),
    .overflow_pulse(rx_overflow),
    .late_pulse    (guard_late)
  );

  stream_fifo #(
    .WIDTH(13)
  ) u_rx_fifo (
    .wr_clk  (clk_samp),
    .wr_rst_n(fifo_samp_rst_n),
    .wr_en   (rx_fifo_wr),
    .wr_data (rx_fifo_wdata),
    .full    (rx_fifo_full),
    .rd_clk  (clk_phy_root),
    .rd_rst_n(fifo_phy_rst_n),
    .rd_flush(1'b0),
    .rd_en   (rx_ready),
    .rd_data (rx_fifo_rdata),
    .empty   (rx_fifo_empty)
  );

  // rx_data and rx_sof read zero while no word is offered
  assign rx_valid = !rx_fifo_empty;
  assign rx_data = {{4{rx_fifo_rdata[11]}}, rx_fifo_rdata[11:0]} & {16{rx_valid}};
  assign rx_sof = rx_fifo_rdata[12] && rx_valid;

  // transmit FIFO, bits 15:12 of tx_data are not stored
  logic        tx_fifo_full;
  logic        tx_fifo_rd;
  logic [12:0] tx_fifo_rdata;
  logic        tx_fifo_empty;

  stream_fifo #(
    .WIDTH(13)
  ) u_tx_fifo (
    .wr_clk  (clk_phy_root),
    .wr_rst_n(fifo_phy_rst_n),
    .wr_en   (tx_valid),
    .wr_data ({tx_last, tx_data[11:0]}),
    .full    (tx_fifo_full),
    .rd_clk  (clk_samp),
    .rd_rst_n(fifo_samp_rst_n),
    .rd_flush(abort),
    .rd_en   (tx_fifo_rd),
    .rd_data (tx_fifo_rdata),
    .empty   (tx_fifo_empty)
  );

  assign tx_ready = !tx_fifo_full;

  // transmit SRAM ports
  logic        txbuf0_en0;
  logic        txbuf0_we0;
  logic [8:0]  txbuf0_addr0;
  logic [31:0] txbuf0_wdata0;
  logic [31:0] txbuf0_rdata0;
  logic        txbuf0_en1;
  logic [8:0]  txbuf0_addr1;
  logic [31:0] txbuf0_rdata1;
  logic        txbuf1_en0;
  logic        txbuf1_we0;
  logic [8:0]  txbuf1_addr0;
  logic [31:0] txbuf1_wdata0;
  logic [31:0] txbuf1_rdata0;
  logic        txbuf1_en1;
  logic [8:0]  txbuf1_addr1;
  logic [31:0] txbuf1_rdata1;
  logic        txbuf2_en0;
  logic        txbuf2_we0;
  logic [8:0]  txbuf2_addr0;
  logic [31:0] txbuf2_wdata0;
  logic [31:0] txbuf2_rdata0;
  logic        txbuf2_en1;
  logic [8:0]  txbuf2_addr1;
  logic [31:0] txbuf2_rdata1;
  logic        txbuf3_en0;
  logic        txbuf3_we0;
  logic [8:0]  txbuf3_addr0;
  logic [31:0] txbuf3_wdata0;
  logic [31:0] txbuf3_rdata0;
  logic        txbuf3_en1;
  logic [8:0]  txbuf3_addr1;
  logic [31:0] txbuf3_rdata1;

  // framer
  logic        framer_fifo_rd;
  logic [11:0] framer_sample;
  logic        framer_frame;
  logic        framer_end;
  logic        framer_underrun;

  tx_framer u_tx_framer (
    .clk            (clk_tx),
    .rst_n          (samp_rst_n),
    .fifo_empty     (tx_fifo_empty),
    .fifo_rdata     ({tx_fifo_rdata[12], 4'd0, tx_fifo_rdata[11:0]}),
    .cfg_n          (sym_len),
    .cfg_hdr_prefix (tx_hdr_prefix),
    .cfg_hdr_count  (tx_hdr_count),
    .cfg_lead_prefix(tx_lead_prefix),
    .cfg_lead_count (tx_lead_count),
    .cfg_pay_prefix (tx_pay_prefix),
    .cfg_r          (tx_overlap),
    .cfg_win_step   (win_step),
    .abort          (framer_abort),
    .txbuf0_en0     (txbuf0_en0),
    .txbuf0_we0     (txbuf0_we0),
    .txbuf0_addr0   (txbuf0_addr0),
    .txbuf0_wdata0  (txbuf0_wdata0),
    .txbuf0_rdata0  (txbuf0_rdata0),
    .txbuf0_en1     (txbuf0_en1),
    .txbuf0_addr1   (txbuf0_addr1),
    .txbuf0_rdata1  (txbuf0_rdata1),
    .txbuf1_en0     (txbuf1_en0),
    .txbuf1_we0     (txbuf1_we0),
    .txbuf1_addr0   (txbuf1_addr0),
    .txbuf1_wdata0  (txbuf1_wdata0),
    .txbuf1_rdata0  (txbuf1_rdata0),
    .txbuf1_en1     (txbuf1_en1),
    .txbuf1_addr1   (txbuf1_addr1),
    .txbuf1_rdata1  (txbuf1_rdata1),
    .txbuf2_en0     (txbuf2_en0),
    .txbuf2_we0     (txbuf2_we0),
    .txbuf2_addr0   (txbuf2_addr0),
    .txbuf2_wdata0  (txbuf2_wdata0),
    .txbuf2_rdata0  (txbuf2_rdata0),
    .txbuf2_en1     (txbuf2_en1),
    .txbuf2_addr1   (txbuf2_addr1),
    .txbuf2_rdata1  (txbuf2_rdata1),
    .txbuf3_en0     (txbuf3_en0),
    .txbuf3_we0     (txbuf3_we0),
    .txbuf3_addr0   (txbuf3_addr0),
    .txbuf3_wdata0  (txbuf3_wdata0),
    .txbuf3_rdata0  (txbuf3_rdata0),
    .txbuf3_en1     (txbuf3_en1),
    .txbuf3_addr1   (txbuf3_addr1),
    .txbuf3_rdata1  (txbuf3_rdata1),
    .fifo_rd        (framer_fifo_rd),
    .sample         (framer_sample),
    .tx_frame       (framer_frame),
    .end_pulse      (framer_end),
    .underrun_pulse (framer_underrun)
  );

  sram_512x32 u_txbuf0 (
    .clk0  (clk_tx),
    .clk1  (clk_tx),
    .rst_n (samp_rst_n),
    .en0   (txbuf0_en0),
    .we0   (txbuf0_we0),
    .addr0 (txbuf0_addr0),
    .wdata0(txbuf0_wdata0),
    .rdata0(txbuf0_rdata0),
    .en1   (txbuf0_en1),
    .addr1 (txbuf0_addr1),
    .rdata1(txbuf0_rdata1)
  );

  sram_512x32 u_txbuf1 (
    .clk0  (clk_tx),
    .clk1  (clk_tx),
    .rst_n (samp_rst_n),
    .en0   (txbuf1_en0),
    .we0   (txbuf1_we0),
    .addr0 (txbuf1_addr0),
    .wdata0(txbuf1_wdata0),
    .rdata0(txbuf1_rdata0),
    .en1   (txbuf1_en1),
    .addr1 (txbuf1_addr1),
    .rdata1(txbuf1_rdata1)
  );

  sram_512x32 u_txbuf2 (
    .clk0  (clk_tx),
    .clk1  (clk_tx),
    .rst_n (samp_rst_n),
    .en0   (txbuf2_en0),
    .we0   (txbuf2_we0),
    .addr0 (txbuf2_addr0),
    .wdata0(txbuf2_wdata0),
    .rdata0(txbuf2_rdata0),
    .en1   (txbuf2_en1),
    .addr1 (txbuf2_addr1),
    .rdata1(txbuf2_rdata1)
  );

  sram_512x32 u_txbuf3 (
    .clk0  (clk_tx),
    .clk1  (clk_tx),
    .rst_n (samp_rst_n),
    .en0   (txbuf3_en0),
    .we0   (txbuf3_we0),
    .addr0 (txbuf3_addr0),
    .wdata0(txbuf3_wdata0),
    .rdata0(txbuf3_rdata0),
    .en1   (txbuf3_en1),
    .addr1 (txbuf3_addr1),
    .rdata1(txbuf3_rdata1)
  );

  // transmit group outputs idle while its clocks are stopped
  assign tx_fifo_rd = framer_fifo_rd && tx_enable;
  assign tx_frame = framer_frame && tx_enable;
  assign tx_end = framer_end && tx_enable;
  assign tx_underrun = framer_underrun && tx_enable;

  // transmit filter, fed zeros during the flush
  logic [11:0] fir_in;

  assign fir_in = framer_sample & {12{!tx_flush}};

  tx_fir u_tx_fir (
    .clk  (clk_tx),
    .rst_n(samp_rst_n),
    .sample(fir_in),
    .coef0(fir_coef[0]),
    .coef1(fir_coef[1]),
    .coef2(fir_coef[2]),
    .coef3(fir_coef[3]),
    .coef4(fir_coef[4]),
    .coef5(fir_coef[5]),
    .coef6(fir_coef[6]),
    .coef7(fir_coef[7]),
    .out  (fir_out)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
