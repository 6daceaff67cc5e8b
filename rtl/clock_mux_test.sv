module clock_mux_test (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0(clk_functional),
    .A1(clk_test),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
