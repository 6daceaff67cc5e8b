module tx_fir (
    input  logic               clk,
    input  logic               rst_n,
    input  logic        [11:0] sample,
    input  logic signed [11:0] coef0,
    input  logic signed [11:0] coef1,
    input  logic signed [11:0] coef2,
    input  logic signed [11:0] coef3,
    input  logic signed [11:0] coef4,
    input  logic signed [11:0] coef5,
    input  logic signed [11:0] coef6,
    input  logic signed [11:0] coef7,
    output logic        [11:0] out
);

localparam int TAPS = 16;
localparam int PAIRS = TAPS / 2;
localparam int DIGITS = 6;
localparam int WIDTH = 28;
localparam int ROWS = PAIRS * (DIGITS + 1) + 1;
localparam int LEVELS_A = 5;
localparam int LEVELS_B = 4;

function automatic int rows_after(input int rows, input int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
        remaining = remaining - remaining / 3;
    end
    return remaining;
endfunction

// sign bits of the partial products are inverted, so each row carries -2^13 that is returned here
// together with the rounding constant (0.5 at the output lsb)
function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = WIDTH'(1024);
    for (int pair = 0; pair < PAIRS; pair++) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            value = value - (WIDTH'(1) << (13 + 2 * digit));
        end
    end
    return value;
endfunction

localparam int ROWS_A = rows_after(ROWS, LEVELS_A);

// delay line, pre-adders and coefficient registers
logic signed [11:0] taps [TAPS];
logic signed [12:0] pre [PAIRS];
logic signed [11:0] coef_in [PAIRS];
logic signed [11:0] coef [PAIRS];

assign coef_in[0] = coef0;
assign coef_in[1] = coef1;
assign coef_in[2] = coef2;
assign coef_in[3] = coef3;
assign coef_in[4] = coef4;
assign coef_in[5] = coef5;
assign coef_in[6] = coef6;
assign coef_in[7] = coef7;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            taps[tap] <= 12'sd0;
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
            pre[pair] <= 13'sd0;
            coef[pair] <= 12'sd0;
        end
    end else begin
        taps[0] <= sample;
        for (int tap = 1; tap < TAPS; tap++) begin
            taps[tap] <= taps[tap - 1];
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
            pre[pair] <= 13'(taps[pair]) + 13'(taps[TAPS - 1 - pair]);
            coef[pair] <= coef_in[pair];
        end
    end
end

// radix-4 booth partial products, one group of rows per coefficient
logic [WIDTH-1:0] partial [ROWS];

for (genvar pair = 0; pair < PAIRS; pair++) begin : multiplier
    logic [12:0] recoded;
    logic [DIGITS-1:0] negative;

    assign recoded = {coef[pair], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_row
        logic [2:0] bits;
        logic       one;
        logic       two;
        logic [13:0] magnitude;
        logic [13:0] signed_row;

        assign bits = recoded[2 * digit +: 3];
        assign one = bits[1] ^ bits[0];
        assign two = (bits == 3'b100) || (bits == 3'b011);
        assign negative[digit] = bits[2];
        assign magnitude = one ? {pre[pair][12], pre[pair]} : (two ? {pre[pair], 1'b0} : 14'd0);
        assign signed_row = magnitude ^ {14{bits[2]}};
        assign partial[pair * (DIGITS + 1) + digit] = WIDTH'({~signed_row[13], signed_row[12:0]}) << (2 * digit);
    end

    // the +1 of every negated row
    logic [WIDTH-1:0] increments;

    always_comb begin
        increments = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            increments[2 * digit] = negative[digit];
        end
    end

    assign partial[pair * (DIGITS + 1) + DIGITS] = increments;
end

assign partial[ROWS - 1] = correction();

// carry-save levels before the first register
for (genvar level = 0; level < LEVELS_A; level++) begin : level_a
    localparam int IN = rows_after(ROWS, level);
    localparam int OUT = rows_after(ROWS, level + 1);
    logic [WIDTH-1:0] source [IN];
    logic [WIDTH-1:0] result [OUT];

    for (genvar row = 0; row < IN; row++) begin : take
        if (level == 0) begin : first
            assign source[row] = partial[row];
        end else begin : next
            assign source[row] = level_a[level - 1].result[row];
        end
    end

    for (genvar group = 0; group < IN / 3; group++) begin : compress
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = source[3 * group];
        assign y = source[3 * group + 1];
        assign z = source[3 * group + 2];
        assign result[2 * group] = x ^ y ^ z;
        assign result[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < IN % 3; row++) begin : pass
        assign result[2 * (IN / 3) + row] = source[3 * (IN / 3) + row];
    end
end

logic [WIDTH-1:0] staged [ROWS_A];

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        for (int row = 0; row < ROWS_A; row++) begin
            staged[row] <= '0;
        end
    end else begin
        for (int row = 0; row < ROWS_A; row++) begin
            staged[row] <= level_a[LEVELS_A - 1].result[row];
        end
    end
end

// carry-save levels down to two rows
for (genvar level = 0; level < LEVELS_B; level++) begin : level_b
    localparam int IN = rows_after(ROWS_A, level);
    localparam int OUT = rows_after(ROWS_A, level + 1);
    logic [WIDTH-1:0] source [IN];
    logic [WIDTH-1:0] result [OUT];

    for (genvar row = 0; row < IN; row++) begin : take
        if (level == 0) begin : first
            assign source[row] = staged[row];
        end else begin : next
            assign source[row] = level_b[level - 1].result[row];
        end
    end

    for (genvar group = 0; group < IN / 3; group++) begin : compress
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = source[3 * group];
        assign y = source[3 * group + 1];
        assign z = source[3 * group + 2];
        assign result[2 * group] = x ^ y ^ z;
        assign result[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < IN % 3; row++) begin : pass
        assign result[2 * (IN / 3) + row] = source[3 * (IN / 3) + row];
    end
end

logic [WIDTH-1:0] sum_row;
logic [WIDTH-1:0] carry_row;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_row <= '0;
        carry_row <= '0;
    end else begin
        sum_row <= level_b[LEVELS_B - 1].result[0];
        carry_row <= level_b[LEVELS_B - 1].result[1];
    end
end

// final add and scale
logic [WIDTH-1:0] total;
logic [WIDTH-12:0] scaled;

assign total = sum_row + carry_row;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        scaled <= '0;
    end else begin
        scaled <= total[WIDTH-1:11];
    end
end

// saturate
logic overflow;

assign overflow = scaled[WIDTH-12:11] != {(WIDTH - 22){scaled[11]}};

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        out <= 12'd0;
    end else if (overflow) begin
        out <= scaled[WIDTH-12] ? 12'h800 : 12'h7FF;
    end else begin
        out <= scaled[11:0];
    end
end

endmodule
