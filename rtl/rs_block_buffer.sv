module rs_block_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic [7:0]   read_row,

  input  logic         correction_valid,
  input  logic [127:0] correction_data,
  input  logic         correction_first,
  input  logic         correction_last,
  input  logic         correction_block_last,
  input  logic [3:0]   correction_errors,
  input  logic         correction_fail,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         out_block_last,
  output logic [3:0]   out_block_errors,
  output logic         out_block_fail
);

  logic [127:0] read_data;
  logic [127:0] read_word;

  // one memory per lane, one block word a row
  for (genvar n = 0; n < 4; n++) begin : g_lane
    sram_256x32 u_sram (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data[32 * n +: 32]),
      .rd_en   (read_enable),
      .rd_addr (read_row),
      .rd_data (read_data[32 * n +: 32])
    );
  end

  // read data arrive after the falling edge, so they are registered as they come
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // correction
  always_ff @(posedge clk) begin
    out_data <= read_word ^ correction_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_block_last <= 1'b0;
      out_block_errors <= 4'd0;
      out_block_fail <= 1'b0;
    end else begin
      out_valid <= correction_valid;
      out_first <= correction_first;
      out_last <= correction_last;
      out_block_last <= correction_block_last;
      out_block_errors <= correction_errors;
      out_block_fail <= correction_fail;
    end
  end

endmodule
