module host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        req_level,
  output logic        cap_we,
  output logic [7:0]  cap_addr,
  output logic [31:0] cap_wdata,
  input  logic        done_level,
  input  logic [31:0] samp_rdata,
  input  logic        irq_level
);

  logic       done_synced;
  logic [2:0] settle;
  logic       settled;
  logic       accept;

  sync_bit u_sync_done (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (done_level),
    .q    (done_synced)
  );

  sync_bit u_sync_irq (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (irq_level),
    .q    (reg_irq)
  );

  // A done level from an access that a host reset cut short can still be on
  // its way here, so no request is taken for eight cycles after reset.
  assign settled = settle == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  // four-phase handshake
  assign accept = settled && reg_req && !req_level && !reg_ack && !done_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
      end else if (req_level && done_synced) begin
        req_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= samp_rdata;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The held fields have no reset, because the sample domain may still start an
  // access from them while a host reset cuts the request short.
  always_ff @(posedge clk) begin
    if (accept) begin
      cap_we <= reg_we;
      cap_addr <= reg_addr;
      cap_wdata <= reg_wdata;
    end
  end

endmodule
