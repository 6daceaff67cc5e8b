module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic SCE,
  input  logic GATE,
  input  logic CLK,
  output logic GCLK
);

  logic enabled;

  // latch open while CLK is low, as in the kit model
  always_latch begin
    if (!CLK)
      enabled = GATE || SCE;
  end

  assign GCLK = enabled && CLK;

endmodule

module sky130_fd_sc_hd__clkinv_4 (
  input  logic A,
  output logic Y
);

  assign Y = !A;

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
