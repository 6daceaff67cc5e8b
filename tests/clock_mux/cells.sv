module sky130_fd_sc_hd__and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A && B;

endmodule

module sky130_fd_sc_hd__dlxtn_1 (
  input  logic D,
  input  logic GATE_N,
  output logic Q
);

  // transparent while GATE_N is low, as in the kit model
  always_latch begin
    if (!GATE_N)
      Q = D;
  end

endmodule

module sky130_fd_sc_hd__nand3_4 (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = !(A && B && C);

endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
