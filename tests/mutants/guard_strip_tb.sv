`timescale 1ns / 1ps

module guard_strip_tb;

  localparam int N = 256;
  localparam int MAX_WRITES = 8192;
  localparam int FRAME_TIMEOUT = 20000;
  // frame start 24 samples after t_p, the detector's latency
  localparam int DETECTOR_LATENCY = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] index = 32'd0;
  logic [11:0] sample;
  logic start = 1'b0;
  logic [31:0] start_index = 32'd0;
  logic [11:0] cfg_n = 12'(N);
  logic [11:0] cfg_hdr_guard = 12'd0;
  logic [3:0] cfg_hdr_count = 4'd0;
  logic [11:0] cfg_lead_guard = 12'd0;
  logic [3:0] cfg_lead_count = 4'd0;
  logic [11:0] cfg_pay_guard = 12'd0;
  logic [11:0] cfg_pay_count = 12'd0;
  logic fifo_wr;
  logic [12:0] fifo_wdata;
  logic rx_frame;
  logic end_pulse;
  logic overflow_pulse;
  logic late_pulse;

  // samples 4096 apart differ, so a wait of a whole count period shows
  function automatic logic [11:0] sample_at(longint at);
    return 12'(at) ^ {4'(at >> 12), 8'd0};
  endfunction

  assign sample = sample_at(longint'(index));

  rx_guard_strip dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample),
    .index         (index),
    .start         (start),
    .start_index   (start_index),
    .cfg_n         (cfg_n),
    .cfg_hdr_guard (cfg_hdr_guard),
    .cfg_hdr_count (cfg_hdr_count),
    .cfg_lead_guard(cfg_lead_guard),
    .cfg_lead_count(cfg_lead_count),
    .cfg_pay_guard (cfg_pay_guard),
    .cfg_pay_count (cfg_pay_count),
    .pay_write     (1'b0),
    .abort         (1'b0),
    .fifo_full     (1'b0),
    .fifo_wr       (fifo_wr),
    .fifo_wdata    (fifo_wdata),
    .rx_frame      (rx_frame),
    .end_pulse     (end_pulse),
    .overflow_pulse(overflow_pulse),
    .late_pulse    (late_pulse)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    index <= index + 32'd1;
  end

  // written words and events
  logic [12:0] written [MAX_WRITES];
  int write_count = 0;
  int end_count = 0;
  int overflow_count = 0;

  always @(posedge clk) begin
    if (fifo_wr) begin
      written[write_count % MAX_WRITES] <= fifo_wdata;
      write_count <= write_count + 1;
    end
    if (end_pulse) begin
      end_count <= end_count + 1;
    end
    if (overflow_pulse) begin
      overflow_count <= overflow_count + 1;
    end
  end

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("guard_strip: %s", what);
    end
  endfunction

  // The start pulse sits at the input in one cycle, together with the sample of index start_at.
  // The first body sample is t_p + 1 + G, or the sample at the input if the start comes later.
  task automatic frame(string name, int distance, int header_guard, int header_count, int lead_guard, int lead_count, int payload_guard, int payload_count);
    longint start_at;
    longint frame_time;
    longint body;
    int symbols;
    int guard;
    int first_write;
    int first_end;
    int first_overflow;
    int writes;
    int expected;
    int waited;
    logic [12:0] wanted;

    @(negedge clk);
    cfg_hdr_guard = 12'(header_guard);
    cfg_hdr_count = 4'(header_count);
    cfg_lead_guard = 12'(lead_guard);
    cfg_lead_count = 4'(lead_count);
    cfg_pay_guard = 12'(payload_guard);
    cfg_pay_count = 12'(payload_count);
    repeat (3) @(negedge clk);

    if (header_count != 0) begin
      guard = header_guard;
    end else if (lead_count != 0) begin
      guard = lead_guard;
    end else begin
      guard = payload_guard;
    end
    start_at = longint'(index);
    frame_time = start_at - 1 - guard - distance;
    start_index = 32'(frame_time);
    start = 1'b1;
    first_write = write_count;
    first_end = end_count;
    first_overflow = overflow_count;
    @(negedge clk);
    start = 1'b0;

    waited = 0;
    while (rx_frame && waited < FRAME_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (rx_frame) begin
      fail($sformatf("%s: the frame did not end within %0d cycles", name, FRAME_TIMEOUT));
    end
    repeat (4) @(negedge clk);
    writes = write_count - first_write;

    symbols = header_count + lead_count + payload_count;
    expected = symbols * N;
    body = (distance > 0) ? start_at : frame_time + 1 + guard;
    if (writes != expected) begin
      fail($sformatf("%s: %0d samples written, expected %0d", name, writes, expected));
    end
    for (int symbol = 0; symbol < symbols; symbol++) begin
      for (int position = 0; position < N; position++) begin
        int number;
        number = symbol * N + position;
        wanted = {symbol == 0 && position == 0, sample_at(body + position)};
        if (number < writes && written[(first_write + number) % MAX_WRITES] !== wanted) begin
          fail($sformatf("%s: write %0d (symbol %0d, body sample %0d) is %h, expected %h", name, number, symbol, position, written[(first_write + number) % MAX_WRITES], wanted));
        end
      end
      if (symbol + 1 < header_count) begin
        guard = header_guard;
      end else if (symbol + 1 < header_count + lead_count) begin
        guard = lead_guard;
      end else begin
        guard = payload_guard;
      end
      body = body + N + guard;
    end
    if (end_count - first_end != 1) begin
      fail($sformatf("%s: %0d frame ends, expected 1", name, end_count - first_end));
    end
    if (overflow_count != first_overflow) begin
      fail($sformatf("%s: %0d overflows", name, overflow_count - first_overflow));
    end
    $display("guard_strip: %s, start distance %0d, %0d samples written", name, distance, writes);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // starts in time, from the detector's latency to the first body sample
    frame("detector latency", DETECTOR_LATENCY - 1 - 100, 100, 2, 60, 1, 30, 2);
    frame("payload only", DETECTOR_LATENCY - 1 - 40, 0, 0, 0, 0, 40, 2);
    frame("one before the body", -1, 100, 1, 0, 0, 0, 2);
    frame("at the body", 0, 100, 1, 0, 0, 7, 1);

    // late starts join the body at the sample at the input, over the whole 14-bit distance
    frame("late by 1", 1, 100, 1, 0, 0, 30, 1);
    frame("late by 4095", 4095, 100, 1, 0, 0, 30, 1);
    frame("late by 4096", 4096, 100, 1, 0, 0, 30, 1);
    frame("late by 5000", 5000, 100, 1, 0, 0, 30, 1);
    frame("late by 8191", 8191, 100, 1, 0, 0, 30, 1);

    if (errors == 0) begin
      $display("GUARD_STRIP PASS");
    end else if (errors == 1) begin
      $display("GUARD_STRIP FAIL: 1 error");
    end else begin
      $display("GUARD_STRIP FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("GUARD_STRIP FAIL: watchdog");
    $finish;
  end

endmodule
