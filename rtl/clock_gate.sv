// One branch gate of the sample clock mux. The latch is open while its own clock is low, so the
// enable can only change while the NAND is shut. The clock enters the NAND on the pin that the
// branch takes at the combining NAND, so that the two gates' edge mismatches cancel.
module clock_gate #(
  parameter int PIN = 0
) (
  input  logic clk,
  input  logic enable,
  input  logic group_enable,
  output logic gated_clk_n
);

  logic latch_d;
  logic latch_q;

  sky130_fd_sc_hd__and2_1 u_enable (
    .A(enable),
    .B(group_enable),
    .X(latch_d)
  );

  sky130_fd_sc_hd__dlxtn_1 u_latch (
    .D     (latch_d),
    .GATE_N(clk),
    .Q     (latch_q)
  );

  sky130_fd_sc_hd__nand3_4 u_nand (
    .A(PIN == 0 ? clk : latch_q),
    .B(PIN == 1 ? clk : 1'b1),
    .C(PIN == 2 ? clk : PIN == 0 ? latch_q : 1'b1),
    .Y(gated_clk_n)
  );

endmodule
