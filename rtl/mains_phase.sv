module mains_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        zc,
  input  logic        rate,
  output logic [2:0]  eighth,
  output logic [23:0] half_len
);

  logic        zc_previous;
  logic        crossing;
  logic        crossing_seen;
  logic        length_valid;
  logic [23:0] count;
  logic [24:0] count_sum;
  logic [23:0] count_next;
  logic [25:0] step;
  logic [25:0] threshold;
  logic [25:0] threshold_second;
  logic [25:0] threshold_third;
  logic [25:0] threshold_fourth;
  logic        reach_first;
  logic        reach_second;
  logic        reach_third;

  assign crossing = zc != zc_previous;

  // 1/150 us units: 2 a cycle at 75 MHz, 3 at 50 MHz
  assign count_sum = {1'b0, count} + (rate ? 25'd3 : 25'd2);
  assign count_next = count_sum[24] ? '1 : count_sum[23:0];

  // The count grows by at most 3 a cycle, so with a step (length >> 3) of 1
  // the index passes up to three thresholds in one cycle. threshold is
  // (eighth + 1) * step. A step of 0 puts the index at 7 from the crossing on.
  assign step = {5'd0, half_len[23:3]};
  assign threshold_second = threshold + step;
  assign threshold_third = threshold + {step[24:0], 1'b0};
  assign threshold_fourth = threshold_second + {step[24:0], 1'b0};
  assign reach_first = length_valid && (eighth != 3'd7) && ({2'd0, count_next} >= threshold);
  assign reach_second = reach_first && (eighth != 3'd6) && ({2'd0, count_next} >= threshold_second);
  assign reach_third = reach_second && (eighth != 3'd5) && ({2'd0, count_next} >= threshold_third);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zc_previous <= 1'b0;
      crossing_seen <= 1'b0;
      length_valid <= 1'b0;
      count <= '0;
      half_len <= '0;
      eighth <= 3'd0;
      threshold <= '0;
    end else begin
      zc_previous <= zc;
      if (crossing) begin
        count <= '0;
        half_len <= count;
        eighth <= (crossing_seen && (count[23:3] == 21'd0)) ? 3'd7 : 3'd0;
        threshold <= {5'd0, count[23:3]};
        crossing_seen <= 1'b1;
        length_valid <= crossing_seen;
      end else begin
        count <= count_next;
        if (reach_third) begin
          eighth <= eighth + 3'd3;
          threshold <= threshold_fourth;
        end else if (reach_second) begin
          eighth <= eighth + 3'd2;
          threshold <= threshold_third;
        end else if (reach_first) begin
          eighth <= eighth + 3'd1;
          threshold <= threshold_second;
        end
      end
    end
  end

endmodule
