module rx_agc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] adc_sample,
    input  logic        rx_dir,
    input  logic        rx_frame,
    input  logic [3:0]  cfg_shift,
    input  logic [7:0]  cfg_holdoff,
    input  logic [5:0]  cfg_init_gain,
    input  logic        cfg_freeze,
    input  logic [10:0] cfg_low,
    input  logic [10:0] cfg_high,
    output logic [5:0]  gain,
    output logic [11:0] sample,
    output logic [7:0]  det_sample,
    output logic [31:0] index
);

// magnitude and detector copy
logic [10:0] magnitude_next;
logic [12:0] rounded;
logic [8:0]  scaled;
logic [7:0]  det_sample_next;

always_comb begin
    if (!adc_sample[11]) begin
        magnitude_next = adc_sample[10:0];
    end else if (adc_sample[10:0] == 11'd0) begin
        magnitude_next = 11'd2047;
    end else begin
        magnitude_next = ~adc_sample[10:0] + 11'd1;
    end
end

assign rounded = {adc_sample[11], adc_sample} + 13'd8;
assign scaled = rounded[12:4];
assign det_sample_next = (scaled[8] != scaled[7]) ? 8'd127 : scaled[7:0];

logic [10:0] magnitude;
logic [3:0]  filled;

// index reset to -2 so that the sample captured by the port flop at the first edge after reset is index 0.
// the port flop content from before that edge is not averaged
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        magnitude <= 11'd0;
        sample <= 12'd0;
        det_sample <= 8'd0;
        index <= 32'hFFFF_FFFE;
        filled <= 4'd0;
    end else begin
        magnitude <= filled[0] ? magnitude_next : 11'd0;
        sample <= adc_sample;
        det_sample <= det_sample_next;
        index <= index + 32'd1;
        filled <= {filled[2:0], 1'b1};
    end
end

// moving average, with SHIFT registered here because it heads the longest path of the block
logic [3:0]  shift;
logic [21:0] average;
logic [21:0] level;

assign level = average >> shift;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        shift <= 4'd0;
    end else begin
        shift <= cfg_shift;
    end
end

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        average <= 22'd0;
    end else begin
        average <= average + {11'd0, magnitude} - level;
    end
end

// compare
logic above_high;
logic below_low;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        above_high <= 1'b0;
        below_low <= 1'b0;
    end else begin
        above_high <= level > {11'd0, cfg_high};
        below_low <= level < {11'd0, cfg_low};
    end
end

// gain and hold-off, from the first compare of sample 0 on
logic [5:0] gain_register;
logic [7:0] holdoff;
logic       adapt;
logic       step_down;
logic       step_up;

// INIT_GAIN is a register field, so the gain shows it through a mux until the first edge after reset
assign gain = filled[0] ? gain_register : cfg_init_gain;
assign adapt = filled[3] && rx_dir && !rx_frame && !cfg_freeze && holdoff == 8'd0;
assign step_down = adapt && above_high && gain != 6'd0;
assign step_up = adapt && !step_down && below_low && gain != 6'd63;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        gain_register <= 6'd0;
        holdoff <= 8'd0;
    end else begin
        if (step_down) begin
            gain_register <= gain - 6'd1;
        end else if (step_up) begin
            gain_register <= gain + 6'd1;
        end else begin
            gain_register <= gain;
        end
        if (step_down || step_up) begin
            holdoff <= cfg_holdoff;
        end else if (holdoff != 8'd0) begin
            holdoff <= holdoff - 8'd1;
        end
    end
end

endmodule
