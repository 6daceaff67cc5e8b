`timescale 1ns / 1ps
`include "points.vh"

module rate_switch_gate_probe #(parameter NAME = "", parameter real LIMIT = 6.6) (input wire clk);
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime at_min_high = 0.0;
  realtime at_min_low = 0.0;
  integer highs = 0;
  integer lows = 0;
  integer short = 0;
  integer unknown = 0;
  integer changes = 0;
  integer last_class = 0;
  realtime last_period_rise = -1.0;

  function automatic int period_class(realtime period);
    if (period > 13.0 && period < 13.7)
      return 1;
    if (period > 19.6 && period < 20.4)
      return 2;
    return 0;
  endfunction

  always @(clk) begin
    if (lewisia_dfe_tb.phase_on && lewisia_dfe_tb.rst_samp_n) begin
      if (clk === 1'b1) begin
        if (last_fall >= 0.0) begin
          lows = lows + 1;
          if ($realtime - last_fall < min_low) begin
            min_low = $realtime - last_fall;
            at_min_low = $realtime;
          end
          if ($realtime - last_fall < LIMIT) begin
            short = short + 1;
            if (short <= 20)
              $display("GATE FAIL %0.3f ns: %s low phase of %0.3f ns", $realtime, NAME, $realtime - last_fall);
          end
        end
        // a change of clock shows as a change of period between the two converter periods
        if (last_rise >= 0.0) begin
          if (period_class($realtime - last_rise) != 0) begin
            if (last_class != 0 && period_class($realtime - last_rise) != last_class)
              changes = changes + 1;
            last_class = period_class($realtime - last_rise);
          end
        end
        last_rise = $realtime;
      end else if (clk === 1'b0) begin
        if (last_rise >= 0.0) begin
          highs = highs + 1;
          if ($realtime - last_rise < min_high) begin
            min_high = $realtime - last_rise;
            at_min_high = $realtime;
          end
          if ($realtime - last_rise < LIMIT) begin
            short = short + 1;
            if (short <= 20)
              $display("GATE FAIL %0.3f ns: %s high phase of %0.3f ns", $realtime, NAME, $realtime - last_rise);
          end
        end
        last_fall = $realtime;
      end else begin
        unknown = unknown + 1;
        if (unknown <= 20)
          $display("GATE FAIL %0.3f ns: %s is %b", $realtime, NAME, clk);
        last_rise = -1.0;
        last_fall = -1.0;
      end
    end
  end

  task report();
    $display("GATE PHASES %s highs %0d lows %0d min_high %0.4f at %0.3f min_low %0.4f at %0.3f short %0d unknown %0d clock_changes %0d",
             NAME, highs, lows, min_high, at_min_high, min_low, at_min_low, short, unknown, changes);
  endtask
endmodule

// delays seen in the simulation: the mux output after the latest converter clock rise, and the
// latest sink after the mux output, which show that the SDF took effect
module rate_switch_gate_delays #(parameter GROUP = "") (input wire mux, input wire sink);
  realtime mux_rise = -1.0;
  realtime sink_lag_min = 1.0e9;
  realtime sink_lag_max = -1.0;
  realtime mux_lag_min = 1.0e9;
  realtime mux_lag_max = -1.0;
  realtime latest_source;

  always @(posedge mux) begin
    if (lewisia_dfe_tb.phase_on) begin
      latest_source = lewisia_dfe_tb.rise_s75 > lewisia_dfe_tb.rise_s50 ? lewisia_dfe_tb.rise_s75 : lewisia_dfe_tb.rise_s50;
      if ($realtime - latest_source < mux_lag_min)
        mux_lag_min = $realtime - latest_source;
      if ($realtime - latest_source > mux_lag_max)
        mux_lag_max = $realtime - latest_source;
    end
    mux_rise = $realtime;
  end

  always @(posedge sink) begin
    if (lewisia_dfe_tb.phase_on && mux_rise >= 0.0) begin
      if ($realtime - mux_rise < sink_lag_min)
        sink_lag_min = $realtime - mux_rise;
      if ($realtime - mux_rise > sink_lag_max)
        sink_lag_max = $realtime - mux_rise;
    end
  end

  task report();
    $display("GATE DELAYS %s mux_after_source %0.4f %0.4f sink_after_mux %0.4f %0.4f", GROUP, mux_lag_min, mux_lag_max, sink_lag_min, sink_lag_max);
  endtask
endmodule

// second top module beside lewisia_dfe_tb, with the pins of points.vh
module rate_switch_gate_monitor;
  rate_switch_gate_probe #(.NAME("mux_tx")) u_mux_tx (.clk(`GATE_MUX_TX));
  rate_switch_gate_probe #(.NAME("sink_tx")) u_sink_tx (.clk(`GATE_SINK_TX));
  rate_switch_gate_probe #(.NAME("mux_rx")) u_mux_rx (.clk(`GATE_MUX_RX));
  rate_switch_gate_probe #(.NAME("sink_rx")) u_sink_rx (.clk(`GATE_SINK_RX));
  rate_switch_gate_probe #(.NAME("mux_common")) u_mux_common (.clk(`GATE_MUX_COMMON));
  rate_switch_gate_probe #(.NAME("sink_common")) u_sink_common (.clk(`GATE_SINK_COMMON));

  rate_switch_gate_delays #(.GROUP("tx")) u_delays_tx (.mux(`GATE_MUX_TX), .sink(`GATE_SINK_TX));
  rate_switch_gate_delays #(.GROUP("rx")) u_delays_rx (.mux(`GATE_MUX_RX), .sink(`GATE_SINK_RX));
  rate_switch_gate_delays #(.GROUP("common")) u_delays_common (.mux(`GATE_MUX_COMMON), .sink(`GATE_SINK_COMMON));

  initial begin
    $sdf_annotate(`GATE_SDF, lewisia_dfe_tb.dut);
  end

  // The rate_switch run transmits through every flip, so rx_gate_enable is low and the mux would keep
  // clk_rx stopped with its tree unmeasured. The group enable of both RX branch gates is therefore
  // held asserted while phase_on is set, and clk_rx runs and follows the flips as it does in receive.
  // The force and its release are applied 1 ns after a rise of the common output, while the latch of
  // the open branch is shut, because a change at an open latch near a rising edge cuts a phase short.
  always @(posedge lewisia_dfe_tb.phase_on) begin
    @(posedge `GATE_MUX_COMMON);
    #1.0;
    force `GATE_ENABLE_RX_S75 = 1'b1;
    force `GATE_ENABLE_RX_S50 = 1'b1;
  end

  always @(negedge lewisia_dfe_tb.phase_on) begin
    @(posedge `GATE_MUX_COMMON);
    #1.0;
    release `GATE_ENABLE_RX_S75;
    release `GATE_ENABLE_RX_S50;
  end

  // the bench ends with $finish after its verdict, so the figures are printed when the flips end
  bit reported = 1'b0;
  always @(negedge lewisia_dfe_tb.phase_on) begin
    if (!reported) begin
      reported = 1'b1;
      u_mux_tx.report();
      u_sink_tx.report();
      u_mux_rx.report();
      u_sink_rx.report();
      u_mux_common.report();
      u_sink_common.report();
      u_delays_tx.report();
      u_delays_rx.report();
      u_delays_common.report();
    end
  end
endmodule
