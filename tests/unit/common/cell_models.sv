module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__nor2_2 (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !(A || B);

endmodule

module sky130_fd_sc_hd__clkinv_1 (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module sky130_fd_sc_hd__mux2i_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic Y
);

  assign Y = !(S ? A1 : A0);

endmodule

module sky130_fd_sc_hd__clkbuf_16 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule

module sky130_fd_sc_hd__mux2i_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic Y
);

  assign Y = !(S ? A1 : A0);

endmodule
