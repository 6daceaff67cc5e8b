module det_control #(
  parameter int TAPS = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rx_dir,
  input  logic               dir_pending,
  input  logic               rx_frame,
  input  logic               abort_request,
  input  logic               det_enable,
  input  logic [3:0]         cfg_acq_shift,
  input  logic [7:0]         cfg_energy_min,
  input  logic [15:0]        cfg_arm_time,
  input  logic [18:0]        cfg_mf_thresh,
  input  logic signed [25:0] metric_m2,
  input  logic signed [25:0] metric_m1,
  input  logic signed [25:0] metric_0,
  input  logic signed [25:0] metric_p1,
  input  logic signed [25:0] metric_p2,
  input  logic [24:0]        energy_avg,
  input  logic [31:0]        ac_index,
  input  logic               ac_ready,
  input  logic signed [18:0] y,
  input  logic [31:0]        y_index,
  input  logic [2:0]         eighth,
  input  logic               swap_req,
  input  logic               restart_req,
  input  logic [31:0]        tpl_rdata1,
  output logic               ac_restart,
  output logic               tpl_en1,
  output logic [8:0]         tpl_addr1,
  output logic               coef_wr,
  output logic [4:0]         coef_word,
  output logic [31:0]        coef_data,
  output logic               frame_start,
  output logic [31:0]        frame_time,
  output logic [15:0]        sfo,
  output logic [15:0]        sfo_index,
  output logic               det_ready,
  output logic               loading,
  output logic               tpl_bank,
  output logic               swap_pending
);

  localparam int WORDS = TAPS / 8;

  // det_autocorr gives the metrics of a sample 12 cycles after the sample
  // and det_matched gives y after 6, so y is held 6 cycles to meet them
  localparam int AUTOCORR_LATENCY = 12;
  localparam int MATCHED_LATENCY = 6;
  localparam int SKEW = AUTOCORR_LATENCY - MATCHED_LATENCY;

  // the decision on sample t is taken AUTOCORR_LATENCY + 1 cycles after
  // the sample and uses y(t - 2), whose products are formed in the cycle
  // after sample t - 2. Decisions therefore wait SETTLE cycles after the
  // last coefficient word, so that no y of a partly loaded template counts.
  localparam int SETTLE = AUTOCORR_LATENCY + 2;

  // restart forwarding
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ac_restart <= 1'b0;
      det_ready <= 1'b0;
    end else begin
      ac_restart <= restart_req;
      det_ready <= ac_ready;
    end

  // coefficient loads
  logic       load_wanted;
  logic       load_start;
  logic       load_wait;
  logic [2:0] eighth_seen;
  logic [2:0] load_eighth;
  logic [4:0] read_word;
  logic [2:0] returning;
  logic [4:0] returning_word [3];
  logic       last_return;
  logic [4:0] settle;

  assign load_start = load_wanted && !loading && rx_dir;
  assign last_return = returning[2] && returning_word[2] == 5'(WORDS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_wanted <= 1'b1;
      eighth_seen <= '0;
      swap_pending <= 1'b0;
      tpl_bank <= 1'b0;
      loading <= 1'b0;
      load_wait <= 1'b0;
      load_eighth <= '0;
      tpl_en1 <= 1'b0;
      read_word <= '0;
    end else begin
      eighth_seen <= eighth;

      if (eighth != eighth_seen || swap_req || restart_req || (loading && !rx_dir))
        load_wanted <= 1'b1;
      else if (load_start)
        load_wanted <= 1'b0;

      if (swap_req)
        swap_pending <= 1'b1;
      else if (load_start)
        swap_pending <= 1'b0;

      if (load_start) begin
        tpl_bank <= tpl_bank ^ swap_pending;
        load_eighth <= eighth;
        loading <= 1'b1;
        load_wait <= 1'b1;
        read_word <= '0;
      end else if (loading && !rx_dir) begin
        loading <= 1'b0;
        load_wait <= 1'b0;
        tpl_en1 <= 1'b0;
      end else if (load_wait) begin
        load_wait <= 1'b0;
        tpl_en1 <= 1'b1;
      end else if (tpl_en1) begin
        read_word <= read_word + 5'd1;
        if (read_word == 5'(WORDS - 1))
          tpl_en1 <= 1'b0;
      end else if (last_return) begin
        loading <= 1'b0;
      end
    end

  // reads start one cycle after the bank changes, so that a template write
  // approved against the old bank in the cycle of the change reaches the
  // macro ahead of the first read
  assign tpl_addr1 = {tpl_bank, load_eighth, read_word};

  // read data is valid three cycles after its request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      returning <= '0;
      for (int s = 0; s < 3; s++)
        returning_word[s] <= '0;
    end else begin
      returning <= (loading && !rx_dir) ? 3'd0 : {returning[1:0], tpl_en1};
      returning_word[0] <= read_word;
      returning_word[1] <= returning_word[0];
      returning_word[2] <= returning_word[1];
    end

  assign coef_wr = returning[2];
  assign coef_word = returning_word[2];
  assign coef_data = tpl_rdata1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      settle <= '0;
    else if (loading)
      settle <= 5'(SETTLE);
    else if (settle != 0)
      settle <= settle - 5'd1;

  // matched filter magnitudes, held to meet the metrics of the same sample
  logic [18:0] magnitude [SKEW + 2];

  always_ff @(posedge clk) begin
    magnitude[0] <= y[18] ? 19'(-y) : 19'(y);
    for (int s = 1; s < SKEW + 2; s++)
      magnitude[s] <= magnitude[s - 1];
  end

  // per-sample tests
  logic signed [25:0] metric [5];
  logic signed [26:0] arm_level;
  logic               after_zero;
  logic               after_minus;
  logic               plus_over_minus;
  logic               take_plus;
  logic               arm_test;
  logic               peak_test;

  assign metric[0] = metric_m2;
  assign metric[1] = metric_m1;
  assign metric[2] = metric_0;
  assign metric[3] = metric_p1;
  assign metric[4] = metric_p2;

  assign arm_level = 27'(metric_0) + signed'({2'b0, energy_avg >> cfg_acq_shift});
  assign arm_test = arm_level >= 0 && energy_avg >= {9'b0, cfg_energy_min, 8'b0};

  assign peak_test = magnitude[SKEW] >= cfg_mf_thresh && magnitude[SKEW] >= magnitude[SKEW - 1] && magnitude[SKEW] > magnitude[SKEW + 1];

  // best of lags -1, 0 and +1, the earlier lag winning a tie
  assign after_zero = metric_0 > metric_m1;
  assign after_minus = metric_p1 > metric_m1;
  assign plus_over_minus = metric_p1 > metric_0;
  assign take_plus = after_zero ? plus_over_minus : after_minus;

  logic               sample_ready;
  logic               arm_hit;
  logic               peak_hit;
  logic signed [25:0] best_metric;
  logic [1:0]         best_lag;
  logic signed [25:0] held_metric [5];
  logic [31:0]        sample_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sample_ready <= 1'b0;
    else
      sample_ready <= ac_ready;

  always_ff @(posedge clk) begin
    arm_hit <= arm_test;
    peak_hit <= peak_test;
    best_metric <= take_plus ? metric_p1 : (after_zero ? metric_0 : metric_m1);
    best_lag <= take_plus ? 2'b01 : (after_zero ? 2'b00 : 2'b11);
    for (int j = 0; j < 5; j++)
      held_metric[j] <= metric[j];
    sample_index <= ac_index;
  end

  // decision
  logic [3:0]         step;
  logic               allow;
  logic               armed;
  logic               arming;
  logic               armed_sample;
  logic [23:0]        elapsed;
  logic [23:0]        elapsed_next;
  logic signed [25:0] peak_value;
  logic               replace;
  logic               decide;

  // No decision is made where its frame could not run (a change to transmit at
  // this edge, an abort at the next, a detector restart), so that every
  // decision starts a frame.
  assign allow = det_enable && sample_ready && rx_dir && !dir_pending && !rx_frame && !frame_start && !abort_request && !restart_req && !loading && !load_wanted && settle == 0;
  assign arming = !armed && arm_hit;
  assign armed_sample = allow && (armed || arm_hit);
  assign replace = best_metric > (arming ? held_metric[2] : peak_value);
  assign elapsed_next = arming ? 24'd1 : elapsed + 24'd1;
  assign decide = armed_sample && peak_hit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed <= 1'b0;
      elapsed <= '0;
      frame_start <= 1'b0;
      frame_time <= '0;
    end else begin
      frame_start <= decide;
      if (decide)
        frame_time <= sample_index - 32'd1;
      if (!armed_sample || decide || elapsed_next >= {cfg_arm_time, 8'b0})
        armed <= 1'b0;
      else
        armed <= 1'b1;
      if (armed_sample)
        elapsed <= elapsed_next;
    end

  // the peak keeps its lag and the held_metric of the lags beside it
  logic [1:0]         peak_lag;
  logic [1:0]         chosen_lag;
  logic signed [25:0] lower;
  logic signed [25:0] centre;
  logic signed [25:0] upper;
  logic [15:0]        peak_index;

  assign chosen_lag = replace ? best_lag : 2'b00;

  always_ff @(posedge clk)
    if (armed_sample && (replace || arming)) begin
      peak_value <= replace ? best_metric : held_metric[2];
      peak_lag <= chosen_lag;
      lower <= held_metric[1];
      centre <= held_metric[2];
      upper <= held_metric[3];
      if (chosen_lag == 2'b11) begin
        lower <= held_metric[0];
        centre <= held_metric[1];
        upper <= held_metric[2];
      end else if (chosen_lag == 2'b01) begin
        lower <= held_metric[2];
        centre <= held_metric[3];
        upper <= held_metric[4];
      end
      peak_index <= sample_index[15:0];
    end

  // sfo is trunc(128 (m- - m+) / (m- - 2 m0 + m+)) by restoring division,
  // one quotient bit a cycle, clipped to 128 and 0 for a zero denominator.
  // Every metric lies between -2^24 and 2^23, so 27 bits carry the whole
  // division.

  // the division adds in three chunks of nine bits, the upper two formed
  // for both carries in and chosen by the carry from below, so that no step
  // waits on a 27-bit carry chain
  function automatic logic [27:0] add_select(logic [26:0] left, logic [26:0] right, logic carry);
    logic [9:0] low;
    logic [9:0] middle [2];
    logic [9:0] high [2];
    low = {1'b0, left[8:0]} + {1'b0, right[8:0]} + 10'(carry);
    middle[0] = {1'b0, left[17:9]} + {1'b0, right[17:9]};
    middle[1] = {1'b0, left[17:9]} + {1'b0, right[17:9]} + 10'd1;
    high[0] = {1'b0, left[26:18]} + {1'b0, right[26:18]};
    high[1] = {1'b0, left[26:18]} + {1'b0, right[26:18]} + 10'd1;
    return {high[middle[low[9]][9]], middle[low[9]][8:0], low[8:0]};
  endfunction

  // carry out of left - right
  function automatic logic at_least(logic [26:0] left, logic [26:0] right);
    return 1'(add_select(left, ~right, 1'b1) >> 27);
  endfunction

  logic signed [26:0] numerator;
  logic signed [26:0] outer;
  logic signed [26:0] denominator;
  logic [25:0]        dividend;
  logic [25:0]        divisor;
  logic               numerator_negative;
  logic               negative;
  logic               zero;
  logic               clipped;
  logic [25:0]        remainder;
  logic [26:0]        doubled;
  logic [27:0]        trial;
  logic [6:0]         quotient;
  logic [7:0]         fraction;
  logic signed [15:0] offset;
  logic [1:0]         division_lag;
  logic [15:0]        division_index;

  assign doubled = {remainder, 1'b0};
  assign trial = add_select(doubled, ~{1'b0, divisor}, 1'b1);
  assign fraction = clipped ? 8'd128 : {1'b0, quotient};
  assign offset = zero ? 16'sd0 : (negative ? -signed'({8'b0, fraction}) : signed'({8'b0, fraction}));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step <= '0;
      sfo <= '0;
      sfo_index <= '0;
    end else if (decide) begin
      step <= 4'd1;
    end else if (step == 4'd12) begin
      step <= '0;
      sfo <= {{6{division_lag[1]}}, division_lag, 8'b0} + offset;
      sfo_index <= division_index;
    end else if (step != 0) begin
      step <= step + 4'd1;
    end

  // A frame cut short inside the division lets the detector arm again, which
  // reloads the peak, so its lag and index are kept from the first step.
  always_ff @(posedge clk)
    if (step == 4'd1) begin
      division_lag <= peak_lag;
      division_index <= peak_index;
      numerator <= 27'(add_select(27'(lower), ~27'(upper), 1'b1));
      outer <= 27'(add_select(27'(lower), 27'(upper), 1'b0));
    end else if (step == 4'd2) begin
      denominator <= 27'(add_select(outer, ~27'(signed'({centre, 1'b0})), 1'b1));
      dividend <= 26'(numerator[26] ? add_select('0, ~numerator, 1'b1) : 28'(numerator));
      numerator_negative <= numerator[26];
    end else if (step == 4'd3) begin
      divisor <= 26'(denominator[26] ? add_select('0, ~denominator, 1'b1) : 28'(denominator));
      negative <= numerator_negative ^ denominator[26];
      zero <= denominator == 0;
    end else if (step == 4'd4) begin
      clipped <= at_least({1'b0, dividend}, {1'b0, divisor});
      remainder <= dividend;
      quotient <= '0;
    end else if (step >= 4'd5 && step <= 4'd11) begin
      remainder <= 26'(trial[27] ? trial[26:0] : doubled);
      quotient <= {quotient[5:0], trial[27]};
    end

endmodule
