module sram_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  // port 1 stays deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~wr_en),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wr_data),
    .dout0  (rd_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
