module stream_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_flush,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       write_count;
  logic [4:0]       write_count_next;
  logic [4:0]       write_gray;
  logic [4:0]       write_gray_next;
  logic [4:0]       write_gray_synced;
  logic             push;
  logic             full_held;
  logic [4:0]       read_count;
  logic [4:0]       read_count_next;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_next;
  logic [4:0]       read_gray_synced;
  logic             pop;
  logic             empty_held;
  logic [4:0]       write_count_synced;
  logic [4:0]       discard_end;
  logic             discard;

  // Full and empty also follow the reset inputs directly, so that no word is
  // taken or offered while a side is in reset, whatever its flops hold.
  assign full = full_held || !wr_rst_n;
  assign empty = empty_held || discard || !rd_rst_n;

  // write side
  assign push = wr_en && !full;
  assign write_count_next = write_count + {4'd0, push};
  assign write_gray_next = write_count_next ^ (write_count_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      full_held <= 1'b1;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
      full_held <= write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[write_count[3:0]] <= wr_data;
    end
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_bit u_sync_write (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_synced[bit_index])
    );

    sync_bit u_sync_read (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_synced[bit_index])
    );
  end

  // read side
  assign pop = (rd_en && !empty) || discard;
  assign read_count_next = read_count + {4'd0, pop};
  assign read_gray_next = read_count_next ^ (read_count_next >> 1);

  // A flush drops every word that the read side has seen, one a cycle, so that
  // the read pointer still crosses in Gray steps. Words up to discard_end are
  // present, so the discard needs no empty test.
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_count_synced[bit_index] = ^(write_gray_synced >> bit_index);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      discard <= 1'b0;
      discard_end <= '0;
    end else if (rd_flush) begin
      discard <= read_count_next != write_count_synced;
      discard_end <= write_count_synced;
    end else if (read_count_next == discard_end) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      empty_held <= 1'b1;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_gray_next;
      empty_held <= read_gray_next == write_gray_synced;
    end
  end

  assign rd_data = storage[read_count[3:0]];

endmodule
