module sram_512x32 (
  input  logic        clk0,
  input  logic        clk1,
  input  logic        rst_n,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic        select0_n;
  logic        write0_n;
  logic [8:0]  address0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        read0_pending;
  logic        select1_n;
  logic        macro_select0_n;
  logic        macro_select1_n;
  logic [8:0]  address1;
  logic [31:0] dout1;
  logic        read1_pending;

  // port 0 request
  always_ff @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) begin
      select0_n <= 1'b1;
      write0_n <= 1'b1;
      read0_pending <= 1'b0;
    end else begin
      select0_n <= !en0;
      write0_n <= !(en0 && we0);
      read0_pending <= !select0_n && write0_n;
      // the macro gives no defined result for a write and a read of one word on one edge
      if (!write0_n && !select1_n) begin
        assert (address0 != address1);
      end
    end
  end

  // write data loads only with a request, because the template's data is held
  // host data that may be taken only after its synchronized request
  always_ff @(posedge clk0) begin
    address0 <= addr0;
    if (en0) begin
      din0 <= wdata0;
    end
  end

  // port 0 read data
  always_ff @(posedge clk0) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

  // port 1 request
  always_ff @(posedge clk1 or negedge rst_n) begin
    if (!rst_n) begin
      select1_n <= 1'b1;
      read1_pending <= 1'b0;
    end else begin
      select1_n <= !en1;
      read1_pending <= !select1_n;
    end
  end

  always_ff @(posedge clk1) begin
    address1 <= addr1;
  end

  // port 1 read data
  always_ff @(posedge clk1) begin
    if (read1_pending) begin
      rdata1 <= dout1;
    end
  end

  // Both ports stay deselected through reset, whatever the flops held at power-up.
  assign macro_select0_n = select0_n || !rst_n;
  assign macro_select1_n = select1_n || !rst_n;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk0),
    .csb0  (macro_select0_n),
    .web0  (write0_n),
    .wmask0(4'hF),
    .addr0 (address0),
    .din0  (din0),
    .dout0 (dout0),
    .clk1  (clk1),
    .csb1  (macro_select1_n),
    .addr1 (address1),
    .dout1 (dout1)
  );

endmodule
