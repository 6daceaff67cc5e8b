module det_autocorr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [7:0]         sample,
  input  logic [31:0]        index,
  input  logic [10:0]        cfg_l,
  input  logic [9:0]         cfg_k,

  output logic               delay_en0,
  output logic               delay_we0,
  output logic [8:0]         delay_addr0,
  output logic [31:0]        delay_wdata0,
  input  logic [31:0]        delay_rdata0,
  output logic               delay_en1,
  output logic [8:0]         delay_addr1,
  input  logic [31:0]        delay_rdata1,

  output logic               prod0_en0,
  output logic               prod0_we0,
  output logic [8:0]         prod0_addr0,
  output logic [31:0]        prod0_wdata0,
  input  logic [31:0]        prod0_rdata0,
  output logic               prod0_en1,
  output logic [8:0]         prod0_addr1,
  input  logic [31:0]        prod0_rdata1,

  output logic               prod1_en0,
  output logic               prod1_we0,
  output logic [8:0]         prod1_addr0,
  output logic [31:0]        prod1_wdata0,
  input  logic [31:0]        prod1_rdata0,
  output logic               prod1_en1,
  output logic [8:0]         prod1_addr1,
  input  logic [31:0]        prod1_rdata1,

  output logic               prod2_en0,
  output logic               prod2_we0,
  output logic [8:0]         prod2_addr0,
  output logic [31:0]        prod2_wdata0,
  input  logic [31:0]        prod2_rdata0,
  output logic               prod2_en1,
  output logic [8:0]         prod2_addr1,
  input  logic [31:0]        prod2_rdata1,

  output logic signed [25:0] metric_m2,
  output logic signed [25:0] metric_m1,
  output logic signed [25:0] metric_0,
  output logic signed [25:0] metric_p1,
  output logic signed [25:0] metric_p2,
  output logic [24:0]        energy_avg,
  output logic [31:0]        out_index,
  output logic               ready
);

  // cycles from a sample at the input to its results at the outputs
  localparam int LATENCY = 12;

  // the low halves of the moving sums take LOW bits
  localparam int LOW = 12;

  // restart and settings, with position counting u of the sample in the
  // first stage
  logic        fresh;
  logic        begin_run;
  logic [10:0] position;
  logic [10:0] lag_offset;
  logic [10:0] tail_offset;
  logic [1:0]  lag_byte;
  logic [1:0]  tail_byte;
  logic [8:0]  history_offset;
  logic [10:0] enter_mark;
  logic [10:0] leave_mark;
  logic [10:0] ready_mark;

  // the first cycle after reset counts as a restart, so that the sample
  // captured then has u = 0 and the settings are taken
  assign begin_run = restart | fresh;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fresh <= 1'b1;
      position <= '0;
    end else begin
      fresh <= 1'b0;
      position <= begin_run ? 11'd0 : position + 11'd1;
    end

  // taps at L - 2 and L - 2 + K, as word address offsets (plus one word
  // ahead) and byte offsets within a two-word window
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lag_offset <= '0;
      tail_offset <= '0;
      lag_byte <= '0;
      tail_byte <= '0;
      history_offset <= '0;
      enter_mark <= '0;
      leave_mark <= '0;
      ready_mark <= '0;
    end else if (begin_run) begin
      lag_offset <= 11'd6 - cfg_l;
      tail_offset <= 11'd6 - cfg_l - 11'(cfg_k);
      lag_byte <= 2'd2 - cfg_l[1:0];
      tail_byte <= 2'd0 - cfg_l[1:0] - cfg_k[1:0];
      history_offset <= 9'd509 - cfg_k[8:0];
      enter_mark <= cfg_l + 11'd1;
      leave_mark <= cfg_l + 11'(cfg_k) + 11'd1;
      ready_mark <= cfg_l + 11'(cfg_k) + 11'd5;
    end

  // refill flags of the sample in the first stage
  logic enter_on;
  logic leave_on;
  logic ready_on;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enter_on <= 1'b0;
      leave_on <= 1'b0;
      ready_on <= 1'b0;
    end else if (begin_run) begin
      enter_on <= 1'b0;
      leave_on <= 1'b0;
      ready_on <= 1'b0;
    end else begin
      enter_on <= enter_on | (position == enter_mark);
      leave_on <= leave_on | (position == leave_mark);
      ready_on <= ready_on | (position == ready_mark);
    end

  // delay line, four samples a word
  logic signed [7:0] sample_in;
  logic [23:0] pack;

  always_ff @(posedge clk) begin
    sample_in <= sample;
    pack <= {sample_in, pack[23:8]};
  end

  assign delay_en0 = position[1:0] == 2'd3;
  assign delay_we0 = position[1:0] == 2'd3;
  assign delay_addr0 = position[10:2];
  assign delay_wdata0 = {sample_in, pack};

  // port 1 reads the lag word in the cycle with position 0 mod 4 and the
  // tail word with position 2 mod 4. Each word arrives three cycles later
  // and is shifted into its own window.
  logic [10:0] read_position;
  logic [63:0] lag_window;
  logic [63:0] tail_window;

  assign read_position = position + (position[1] ? tail_offset : lag_offset);
  assign delay_en1 = !position[0];
  assign delay_addr1 = read_position[10:2];

  always_ff @(posedge clk) begin
    if (position[1:0] == 2'd3)
      lag_window <= {delay_rdata1, lag_window[63:32]};
    if (position[1:0] == 2'd1)
      tail_window <= {delay_rdata1, tail_window[63:32]};
  end

  // tap samples, beside the sample delayed to the same stage
  logic [2:0] lag_select;
  logic [2:0] tail_select;
  logic signed [7:0] sample_line [5];
  logic signed [7:0] lag_line [5];
  logic signed [7:0] tail_sample;

  assign lag_select = {1'b0, lag_byte} + {1'b0, position[1:0]};
  assign tail_select = {1'b0, tail_byte} + {1'b0, position[1] ^ 1'b1, position[0]};

  always_ff @(posedge clk) begin
    sample_line[0] <= sample_in;
    for (int s = 1; s < 5; s++)
      sample_line[s] <= sample_line[s - 1];
    lag_line[0] <= lag_window[8*lag_select +: 8];
    for (int s = 1; s < 5; s++)
      lag_line[s] <= lag_line[s - 1];
    tail_sample <= tail_window[8*tail_select +: 8];
  end

  // products
  logic signed [7:0] sample_now;
  logic signed [15:0] product [5];
  logic signed [15:0] square [3];
  logic [14:0] square_new;
  logic [14:0] square_enter;
  logic [14:0] square_leave;

  assign sample_now = sample_line[4];

  always_comb begin
    square[0] = sample_now * sample_now;
    square[1] = lag_line[0] * lag_line[0];
    square[2] = tail_sample * tail_sample;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++)
      product[j] <= sample_now * lag_line[j];
    square_new <= square[0][14:0];
    square_enter <= square[1][14:0];
    square_leave <= square[2][14:0];
  end

  // product history, written at u mod 512 and read K - 3 samples back, so
  // that a word leaves exactly when its sample is K old and no cycle writes
  // and reads one address
  logic [8:0] history_position;
  logic [15:0] leaving [6];

  assign history_position = position[8:0] - 9'd6;

  assign prod0_en0 = 1'b1;
  assign prod0_we0 = 1'b1;
  assign prod0_addr0 = history_position;
  assign prod0_wdata0 = {product[1], product[0]};
  assign prod0_en1 = 1'b1;
  assign prod0_addr1 = position[8:0] + history_offset;

  assign prod1_en0 = 1'b1;
  assign prod1_we0 = 1'b1;
  assign prod1_addr0 = history_position;
  assign prod1_wdata0 = {product[3], product[2]};
  assign prod1_en1 = 1'b1;
  assign prod1_addr1 = position[8:0] + history_offset;

  assign prod2_en0 = 1'b1;
  assign prod2_we0 = 1'b1;
  assign prod2_addr0 = history_position;
  assign prod2_wdata0 = {1'b0, square_new, product[4]};
  assign prod2_en1 = 1'b1;
  assign prod2_addr1 = position[8:0] + history_offset;

  assign leaving[0] = prod0_rdata1[15:0];
  assign leaving[1] = prod0_rdata1[31:16];
  assign leaving[2] = prod1_rdata1[15:0];
  assign leaving[3] = prod1_rdata1[31:16];
  assign leaving[4] = prod2_rdata1[15:0];
  assign leaving[5] = prod2_rdata1[31:16];

  // flags down the pipeline
  logic [5:0] leave_line;
  logic [7:0] enter_line;
  logic [10:0] ready_line;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      leave_line <= '0;
      enter_line <= '0;
      ready_line <= '0;
    end else begin
      leave_line <= {leave_line[4:0], leave_on};
      enter_line <= {enter_line[6:0], enter_on};
      ready_line <= restart ? 11'd0 : {ready_line[9:0], ready_on};
    end

  // entering minus leaving terms
  logic leave_now;
  logic signed [16:0] change [5];
  logic signed [15:0] change_new;
  logic signed [15:0] change_old;

  assign leave_now = leave_line[5];

  // the flag selects after the subtraction so that its fanout stays off
  // the carry chains
  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++)
      change[j] <= leave_now ? 17'(product[j]) - 17'(signed'(leaving[j])) : 17'(product[j]);
    change_new <= leave_now ? signed'({1'b0, square_new}) - signed'(leaving[5]) : signed'({1'b0, square_new});
    change_old <= leave_now ? signed'({1'b0, square_enter}) - signed'({1'b0, square_leave}) : signed'({1'b0, square_enter});
  end

  // moving sums, split so that each loop holds one short adder. The low
  // half adds the change and registers its carry, and the high half adds
  // the carry and the rest of the change one cycle later.
  logic enter_low;
  logic enter_high;
  logic [LOW:0] low_sum [7];
  logic [LOW-1:0] low_held [5];
  logic [4:0] high_change [7];
  logic [12:0] high_sum [7];
  logic [LOW:0] low_next [7];

  assign enter_low = enter_line[6];
  assign enter_high = enter_line[7];

  always_comb begin
    for (int j = 0; j < 5; j++)
      low_next[j] = {1'b0, low_sum[j][LOW-1:0]} + {1'b0, change[j][LOW-1:0]};
    low_next[5] = {1'b0, low_sum[5][LOW-1:0]} + {1'b0, change_new[LOW-1:0]};
    low_next[6] = {1'b0, low_sum[6][LOW-1:0]} + {1'b0, change_old[LOW-1:0]};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++)
      low_sum[j] <= enter_low ? low_next[j] : '0;
    for (int j = 0; j < 5; j++)
      high_change[j] <= change[j][16:12];
    high_change[5] <= {change_new[15], change_new[15:12]};
    high_change[6] <= {change_old[15], change_old[15:12]};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++)
      low_held[j] <= low_sum[j][LOW-1:0];
    for (int j = 0; j < 7; j++)
      high_sum[j] <= enter_high ? high_sum[j] + 13'(signed'(high_change[j])) + 13'(low_sum[j][LOW]) : '0;
  end

  // the energy sums E_n + E_o,j are split the same way. The low halves add
  // beside the low sums and the high halves beside the high sums, with the
  // older energy of the four samples before for lags -1 to +2 kept in
  // halves too.
  logic [LOW-1:0] older_low [4];
  logic [11:0]    older_high [4];
  logic [LOW:0]   energy_low [5];
  logic [12:0]    energy_high [5];

  always_ff @(posedge clk) begin
    older_low[0] <= low_sum[6][LOW-1:0];
    for (int k = 1; k < 4; k++)
      older_low[k] <= older_low[k - 1];
    energy_low[0] <= {1'b0, low_sum[5][LOW-1:0]} + {1'b0, low_sum[6][LOW-1:0]};
    for (int j = 1; j < 5; j++)
      energy_low[j] <= {1'b0, low_sum[5][LOW-1:0]} + {1'b0, older_low[j - 1]};
  end

  always_ff @(posedge clk) begin
    older_high[0] <= high_sum[6][11:0];
    for (int k = 1; k < 4; k++)
      older_high[k] <= older_high[k - 1];
  end

  always_comb begin
    energy_high[0] = {1'b0, high_sum[5][11:0]} + {1'b0, high_sum[6][11:0]} + 13'(energy_low[0][LOW]);
    for (int j = 1; j < 5; j++)
      energy_high[j] = {1'b0, high_sum[5][11:0]} + {1'b0, older_high[j - 1]} + 13'(energy_low[j][LOW]);
  end

  // metrics, split like the sums. The low twelve bits of M subtract first,
  // which needs only the lowest bit of the high energy half, and the high
  // bits follow with the borrow a cycle later.
  logic [11:0]        half_low [5];
  logic [LOW:0]       metric_low [5];
  logic [LOW:0]       metric_low_held [5];
  logic signed [12:0] correlation_high [5];
  logic [11:0]        half_high [5];
  logic [11:0]        average_low;

  always_comb
    for (int j = 0; j < 5; j++) begin
      half_low[j] = {energy_high[j][0], energy_low[j][LOW-1:1]};
      metric_low[j] = {1'b0, low_held[j]} - {1'b0, half_low[j]};
    end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      metric_low_held[j] <= metric_low[j];
      correlation_high[j] <= high_sum[j];
      half_high[j] <= energy_high[j][12:1];
    end
    average_low <= half_low[2];
  end

  always_ff @(posedge clk) begin
    metric_m2 <= {14'(correlation_high[0]) - 14'(half_high[0]) - 14'(metric_low_held[0][LOW]), metric_low_held[0][LOW-1:0]};
    metric_m1 <= {14'(correlation_high[1]) - 14'(half_high[1]) - 14'(metric_low_held[1][LOW]), metric_low_held[1][LOW-1:0]};
    metric_0 <= {14'(correlation_high[2]) - 14'(half_high[2]) - 14'(metric_low_held[2][LOW]), metric_low_held[2][LOW-1:0]};
    metric_p1 <= {14'(correlation_high[3]) - 14'(half_high[3]) - 14'(metric_low_held[3][LOW]), metric_low_held[3][LOW-1:0]};
    metric_p2 <= {14'(correlation_high[4]) - 14'(half_high[4]) - 14'(metric_low_held[4][LOW]), metric_low_held[4][LOW-1:0]};
    energy_avg <= {1'b0, half_high[2], average_low};
  end

  // the index runs one a cycle, so the outputs' index is the input's index
  // less LATENCY - 1. This holds whenever ready is set, because ready needs
  // far more than LATENCY samples since the restart.
  always_ff @(posedge clk)
    out_index <= index - 32'(LATENCY - 1);

  assign ready = ready_line[10];

endmodule
