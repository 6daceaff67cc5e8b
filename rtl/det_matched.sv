module det_matched #(
  parameter int TAPS = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         sample,
  input  logic [31:0]        index,
  input  logic               coef_wr,
  input  logic [4:0]         coef_word,
  input  logic [31:0]        coef_data,
  output logic signed [18:0] y,
  output logic [31:0]        y_index
);

  localparam int WIDTH = 19;
  localparam int WORDS = TAPS / 8;

  // each tap gives two booth rows of nine bits, at weights 1 and 4, and a
  // negate bit for each. The rows are kept unsigned by inverting their sign
  // bits, which leaves a constant of -1280 a tap to add once
  localparam int TERMS = 20;
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-1280 * TAPS);

  // terms a tap gives to each column
  function automatic int tap_height(int column);
    if (column == 0)
      return 2;
    else if (column == 2)
      return 3;
    else if (column >= 3 && column <= 8)
      return 2;
    else if (column == 1 || column == 9 || column == 10)
      return 1;
    else
      return 0;
  endfunction

  function automatic int column_start(int column);
    int count;
    count = 0;
    for (int c = 0; c < column; c++)
      count += tap_height(c);
    return count;
  endfunction

  // column heights at every level. Every full group of three bits goes
  // through a full adder, and only the last level, where no column is taller
  // than three, also puts half adders on pairs
  localparam int MAX_LEVELS = 24;
  localparam int FIELD = 12;

  function automatic logic [MAX_LEVELS*WIDTH*FIELD-1:0] height_table();
    logic [MAX_LEVELS*WIDTH*FIELD-1:0] heights;
    int current [WIDTH];
    int next [WIDTH];
    int tallest;
    int pairs;
    heights = '0;
    for (int c = 0; c < WIDTH; c++)
      current[c] = TAPS * tap_height(c) + int'(OFFSET[c]);
    for (int l = 0; l < MAX_LEVELS; l++) begin
      tallest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        heights[FIELD*(WIDTH*l + c) +: FIELD] = FIELD'(current[c]);
        if (current[c] > tallest)
          tallest = current[c];
        next[c] = 0;
      end
      for (int c = 0; c < WIDTH; c++) begin
        pairs = (tallest <= 3 && current[c] % 3 == 2) ? 1 : 0;
        next[c] += current[c] / 3 + current[c] % 3 - pairs;
        if (c + 1 < WIDTH)
          next[c + 1] += current[c] / 3 + pairs;
      end
      for (int c = 0; c < WIDTH; c++)
        current[c] = next[c];
    end
    return heights;
  endfunction

  localparam logic [MAX_LEVELS*WIDTH*FIELD-1:0] HEIGHTS = height_table();

  function automatic int height(int level, int column);
    if (column < 0 || column >= WIDTH)
      return 0;
    return int'(HEIGHTS[FIELD*(WIDTH*level + column) +: FIELD]);
  endfunction

  function automatic int tallest(int level);
    int value;
    value = 0;
    for (int c = 0; c < WIDTH; c++)
      if (height(level, c) > value)
        value = height(level, c);
    return value;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (tallest(level) > 2)
      level++;
    return level;
  endfunction

  // TAPS from 64 to 192 needs 12 to 15 levels. Registers after levels 3, 6,
  // 9 and 12 leave at most three levels for the last stage with the final
  // adder, so the latency is six cycles for every TAPS
  localparam int LEVELS = level_count();
  localparam int STAGE_LEVELS = 3;
  localparam int STAGES = 4;
  localparam int LATENCY = STAGES + 2;

  // sample history and coefficients
  logic [8*TAPS-1:0] history;
  logic [4*TAPS-1:0] coefficients;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      history <= '0;
    else
      history <= {history[8*TAPS-9:0], sample};

  always_ff @(posedge clk)
    if (coef_wr)
      for (int w = 0; w < WORDS; w++)
        if (coef_word == 5'(w))
          coefficients[32*w +: 32] <= coef_data;

  // booth rows, each tap's terms ordered by column
  logic [TERMS*TAPS-1:0] terms;

  always_comb
    for (int k = 0; k < TAPS; k++) begin
      logic [8:0] value;
      logic [3:0] coefficient;
      logic       low_single;
      logic       low_double;
      logic       high_single;
      logic       high_double;
      logic [8:0] low;
      logic [8:0] high;

      value = {history[8*k + 7], history[8*k +: 8]};
      coefficient = coefficients[4*k +: 4];

      // digits of c[1:0] with a zero below, and of c[3:1]
      low_single = coefficient[0];
      low_double = coefficient[1] & ~coefficient[0];
      high_single = coefficient[2] ^ coefficient[1];
      high_double = (coefficient[3] & ~coefficient[2] & ~coefficient[1]) | (~coefficient[3] & coefficient[2] & coefficient[1]);

      low = (value & {9{low_single}}) | ({value[7:0], 1'b0} & {9{low_double}});
      low = low ^ {9{coefficient[1]}};
      low[8] = ~low[8];

      high = (value & {9{high_single}}) | ({value[7:0], 1'b0} & {9{high_double}});
      high = high ^ {9{coefficient[3]}};
      high[8] = ~high[8];

      terms[TERMS*k +: TERMS] = {high[8:6], low[8], high[5], low[7], high[4], low[6], high[3], low[5], high[2], low[4], high[1], low[3], coefficient[3], high[0], low[2:1], coefficient[1], low[0]};
    end

  // carry-save reduction by columns. A column of height H is split into
  // three planes of H / 3 bits and the rest, so that the full adders of a
  // level are plain vector operations on the planes
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int HEIGHT = height(l, c);

      if (HEIGHT > 0 && l == 0) begin : present
        localparam int PER_TAP = tap_height(c);
        localparam int START = column_start(c);
        logic [HEIGHT-1:0] bits;

        always_comb begin
          bits = '0;
          for (int k = 0; k < TAPS; k++)
            for (int i = 0; i < PER_TAP; i++)
              bits[k * PER_TAP + i] = terms[TERMS*k + START + i];
          if (OFFSET[c])
            bits[HEIGHT - 1] = 1'b1;
        end
      end else if (HEIGHT > 0) begin : present
        localparam bit LAST = tallest(l - 1) <= 3;
        localparam int OWN = height(l - 1, c);
        localparam int SUMS = OWN / 3;
        localparam int REST = OWN % 3;
        localparam bit HALF = LAST && REST == 2;
        localparam int LOWER = height(l - 1, c - 1);
        localparam int CARRIES = LOWER / 3;
        localparam bit LOWER_HALF = LAST && LOWER % 3 == 2;
        localparam int MIDDLE = HALF ? 1 : REST;
        logic [HEIGHT-1:0] next;
        logic [HEIGHT-1:0] bits;

        if (SUMS > 0) begin : full
          logic [SUMS-1:0] first;
          logic [SUMS-1:0] second;
          logic [SUMS-1:0] third;
          assign first = level[l - 1].column[c].present.bits[0 +: SUMS];
          assign second = level[l - 1].column[c].present.bits[SUMS +: SUMS];
          assign third = level[l - 1].column[c].present.bits[2*SUMS +: SUMS];
          assign next[0 +: SUMS] = first ^ second ^ third;
        end

        if (HALF) begin : half
          assign next[SUMS] = level[l - 1].column[c].present.bits[3*SUMS] ^ level[l - 1].column[c].present.bits[3*SUMS + 1];
        end else if (REST > 0) begin : rest
          assign next[SUMS +: REST] = level[l - 1].column[c].present.bits[3*SUMS +: REST];
        end

        if (CARRIES > 0) begin : carry
          logic [CARRIES-1:0] first;
          logic [CARRIES-1:0] second;
          logic [CARRIES-1:0] third;
          assign first = level[l - 1].column[c - 1].present.bits[0 +: CARRIES];
          assign second = level[l - 1].column[c - 1].present.bits[CARRIES +: CARRIES];
          assign third = level[l - 1].column[c - 1].present.bits[2*CARRIES +: CARRIES];
          assign next[SUMS + MIDDLE +: CARRIES] = (first & second) | (first & third) | (second & third);
        end

        if (LOWER_HALF) begin : half_carry
          assign next[HEIGHT - 1] = level[l - 1].column[c - 1].present.bits[3*CARRIES] & level[l - 1].column[c - 1].present.bits[3*CARRIES + 1];
        end

        if (l % STAGE_LEVELS == 0 && l <= STAGE_LEVELS * STAGES) begin : stage
          always_ff @(posedge clk)
            bits <= next;
        end else begin : pass
          assign bits = next;
        end
      end
    end
  end

  // final adder
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  for (genvar c = 0; c < WIDTH; c++) begin : final_rows
    localparam int HEIGHT = height(LEVELS, c);

    if (HEIGHT > 0) begin : one
      assign first[c] = level[LEVELS].column[c].present.bits[0];
    end else begin : none
      assign first[c] = 1'b0;
    end

    if (HEIGHT > 1) begin : two
      assign second[c] = level[LEVELS].column[c].present.bits[1];
    end else begin : single
      assign second[c] = 1'b0;
    end
  end

  always_ff @(posedge clk)
    y <= first + second;

  // index beside the samples
  logic [31:0] index_line [LATENCY];

  always_ff @(posedge clk) begin
    index_line[0] <= index;
    for (int s = 1; s < LATENCY; s++)
      index_line[s] <= index_line[s - 1];
  end

  assign y_index = index_line[LATENCY - 1];

endmodule
