module rs_syndrome
  import rs_gf_pkg::*;
(
  input  logic         clk,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,

  output logic [127:0] syndromes
);

  // each word steps the sum S_j = c(alpha^j) by alpha^(16j), and byte b of the word
  // weighs alpha^(j(15-b)), so the recurrence closes through one constant multiplier.
  logic [7:0] sums [16];

  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    localparam logic [63:0] STEP = gf_matrix(gf_power(16 * j));

    logic [7:0] weighted [16];
    logic [7:0] next_sum;

    for (genvar b = 0; b < 16; b++) begin : g_byte
      localparam logic [63:0] WEIGHT = gf_matrix(gf_power(j * (15 - b)));
      assign weighted[b] = gf_apply(WEIGHT, in_data[8 * b +: 8]);
    end

    always_comb begin
      next_sum = in_first ? 8'h00 : gf_apply(STEP, sums[j]);
      for (int b = 0; b < 16; b++) begin
        next_sum = next_sum ^ weighted[b];
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        sums[j] <= next_sum;
      end
    end

    assign syndromes[8 * j +: 8] = sums[j];
  end

endmodule
