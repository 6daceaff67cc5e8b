`timescale 1ns / 1ps

module framer_abort_tb;

  localparam int N = 128;
  localparam int PREFIX = 40;
  localparam int SYMBOLS = 2;
  localparam int FIFO_DEPTH = 4096;
  localparam int MAX_CAPTURE = 4096;
  localparam int FRAME_TIMEOUT = 4000;
  localparam int ABORT_AFTER = 100;
  localparam int QUIET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;
  logic fifo_empty;
  logic [16:0] fifo_rdata;
  logic fifo_rd;
  logic [11:0] sample;
  logic tx_frame;
  logic end_pulse;
  logic underrun_pulse;

  logic [3:0] write_enable;
  logic [3:0] write_select;
  logic [8:0] write_address [4];
  logic [31:0] write_data [4];
  logic [31:0] unused_data [4];
  logic [3:0] read_enable;
  logic [8:0] read_address [4];
  logic [31:0] read_data [4];

  tx_framer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_empty    (fifo_empty),
    .fifo_rdata    (fifo_rdata),
    .cfg_n         (12'(N)),
    .cfg_hdr_prefix(12'd0),
    .cfg_hdr_count (4'd0),
    .cfg_lead_prefix(12'd0),
    .cfg_lead_count(4'd0),
    .cfg_pay_prefix(12'(PREFIX)),
    .cfg_r         (9'd0),
    .cfg_win_step  (16'd0),
    .abort         (abort),
    .txbuf0_en0    (write_enable[0]),
    .txbuf0_we0    (write_select[0]),
    .txbuf0_addr0  (write_address[0]),
    .txbuf0_wdata0 (write_data[0]),
    .txbuf0_rdata0 (unused_data[0]),
    .txbuf0_en1    (read_enable[0]),
    .txbuf0_addr1  (read_address[0]),
    .txbuf0_rdata1 (read_data[0]),
    .txbuf1_en0    (write_enable[1]),
    .txbuf1_we0    (write_select[1]),
    .txbuf1_addr0  (write_address[1]),
    .txbuf1_wdata0 (write_data[1]),
    .txbuf1_rdata0 (unused_data[1]),
    .txbuf1_en1    (read_enable[1]),
    .txbuf1_addr1  (read_address[1]),
    .txbuf1_rdata1 (read_data[1]),
    .txbuf2_en0    (write_enable[2]),
    .txbuf2_we0    (write_select[2]),
    .txbuf2_addr0  (write_address[2]),
    .txbuf2_wdata0 (write_data[2]),
    .txbuf2_rdata0 (unused_data[2]),
    .txbuf2_en1    (read_enable[2]),
    .txbuf2_addr1  (read_address[2]),
    .txbuf2_rdata1 (read_data[2]),
    .txbuf3_en0    (write_enable[3]),
    .txbuf3_we0    (write_select[3]),
    .txbuf3_addr0  (write_address[3]),
    .txbuf3_wdata0 (write_data[3]),
    .txbuf3_rdata0 (unused_data[3]),
    .txbuf3_en1    (read_enable[3]),
    .txbuf3_addr1  (read_address[3]),
    .txbuf3_rdata1 (read_data[3]),
    .fifo_rd       (fifo_rd),
    .sample        (sample),
    .tx_frame      (tx_frame),
    .end_pulse     (end_pulse),
    .underrun_pulse(underrun_pulse)
  );

  // transmit ring, as the top connects it
  for (genvar bank = 0; bank < 4; bank++) begin : ring
    sram_512x32 u_bank (
      .clk0  (clk),
      .clk1  (clk),
      .rst_n (rst_n),
      .en0   (write_enable[bank]),
      .we0   (write_select[bank]),
      .addr0 (write_address[bank]),
      .wdata0(write_data[bank]),
      .rdata0(unused_data[bank]),
      .en1   (read_enable[bank]),
      .addr1 (read_address[bank]),
      .rdata1(read_data[bank])
    );
  end

  always #5 clk = ~clk;

  // show-ahead transmit FIFO, filled by the bench at the falling edge
  logic [16:0] fifo [FIFO_DEPTH];
  int fifo_head = 0;
  int fifo_tail = 0;

  assign fifo_empty = fifo_head == fifo_tail;
  assign fifo_rdata = fifo[fifo_head % FIFO_DEPTH];

  always @(posedge clk) begin
    if (fifo_rd) begin
      fifo_head <= fifo_head + 1;
    end
  end

  int errors = 0;
  int end_count = 0;
  int underrun_count = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("framer_abort: %s", what);
    end
  endfunction

  always @(posedge clk) begin
    if (end_pulse) begin
      end_count <= end_count + 1;
    end
    if (underrun_pulse) begin
      underrun_count <= underrun_count + 1;
    end
  end

  // nonzero, so that the first output sample of a frame is found after the leading zeros
  function automatic logic [11:0] symbol_sample(int frame_number, int symbol, int position);
    return 12'((frame_number * 1000 + symbol * 300 + position * 7) % 4095 + 1);
  endfunction

  task automatic push_frame(int frame_number);
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int position = 0; position < N; position++) begin
        fifo[fifo_tail % FIFO_DEPTH] = {symbol == SYMBOLS - 1 && position == N - 1, 4'd0, symbol_sample(frame_number, symbol, position)};
        fifo_tail++;
      end
    end
  endtask

  task automatic wait_frame_start(string name);
    int waited;
    waited = 0;
    while (!tx_frame && waited < FRAME_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!tx_frame) begin
      fail($sformatf("%s: no frame started within %0d cycles", name, FRAME_TIMEOUT));
    end
  endtask

  // With no overlap every symbol leaves as its last P samples followed by its N samples.
  task automatic play_frame(string name, int frame_number);
    logic [11:0] captured [MAX_CAPTURE];
    int count;
    int first;
    int expected;
    int number;
    int first_end;
    logic [11:0] wanted;

    @(negedge clk);
    first_end = end_count;
    push_frame(frame_number);
    wait_frame_start(name);
    count = 0;
    while (tx_frame && count < MAX_CAPTURE) begin
      captured[count] = sample;
      count++;
      @(negedge clk);
    end
    if (tx_frame) begin
      fail($sformatf("%s: the frame did not end", name));
    end

    first = 0;
    while (first < count && captured[first] == 12'd0) begin
      first++;
    end
    expected = SYMBOLS * (PREFIX + N);
    if (count - first < expected) begin
      fail($sformatf("%s: %0d samples after the leading zeros, expected %0d", name, count - first, expected));
    end
    number = first;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int position = N - PREFIX; position < 2 * N; position++) begin
        wanted = symbol_sample(frame_number, symbol, position % N);
        if (number < count && captured[number] !== wanted) begin
          fail($sformatf("%s: output %0d (symbol %0d, sample %0d) is %h, expected %h", name, number - first, symbol, position % N, captured[number], wanted));
        end
        number++;
      end
    end
    for (; number < count; number++) begin
      if (captured[number] !== 12'd0) begin
        fail($sformatf("%s: output %0d after the last symbol is %h", name, number - first, captured[number]));
      end
    end
    repeat (8) @(negedge clk);
    if (end_count - first_end != 1) begin
      fail($sformatf("%s: %0d frame ends, expected 1", name, end_count - first_end));
    end
    $display("framer_abort: %s, %0d samples after %0d leading zeros", name, count - first, first);
  endtask

  // An abort in the middle of a symbol ends the frame at once and empties the ring. No read of the
  // ring may follow until a new symbol starts, and the output stays at zero.
  task automatic abort_frame(string name, int frame_number);
    int first_end;
    int seen;

    @(negedge clk);
    first_end = end_count;
    push_frame(frame_number);
    wait_frame_start(name);
    seen = 0;
    while ((seen < ABORT_AFTER || !fifo_empty) && tx_frame) begin
      @(negedge clk);
      if (sample != 12'd0) begin
        seen++;
      end
    end
    if (!tx_frame) begin
      fail($sformatf("%s: the frame ended before the abort", name));
    end

    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    for (int cycle = 1; cycle <= QUIET_CYCLES; cycle++) begin
      if (read_enable !== 4'b0000) begin
        fail($sformatf("%s: ring read (banks %b) in cycle %0d after the abort", name, read_enable, cycle));
      end
      if (tx_frame !== 1'b0 || sample !== 12'd0) begin
        fail($sformatf("%s: tx_frame %b and sample %h in cycle %0d after the abort", name, tx_frame, sample, cycle));
      end
      @(negedge clk);
    end
    if (end_count - first_end != 1) begin
      fail($sformatf("%s: %0d frame ends, expected 1", name, end_count - first_end));
    end
    $display("framer_abort: %s, aborted after %0d output samples", name, seen);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    play_frame("frame after reset", 1);
    abort_frame("aborted frame", 2);
    play_frame("frame after the abort", 3);
    if (underrun_count != 0) begin
      fail($sformatf("%0d underruns", underrun_count));
    end

    if (errors == 0) begin
      $display("FRAMER_ABORT PASS");
    end else if (errors == 1) begin
      $display("FRAMER_ABORT FAIL: 1 error");
    end else begin
      $display("FRAMER_ABORT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FRAMER_ABORT FAIL: watchdog");
    $finish;
  end

endmodule
