module rs_chien_forney
  import rs_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [71:0]  locator,
  input  logic [63:0]  evaluator,
  input  logic [3:0]   degree,
  input  logic         overflow,
  input  logic [3:0]   slot,
  input  logic [3:0]   block,

  output logic         read_enable,
  output logic [7:0]   read_row,

  output logic         correction_valid,
  output logic [127:0] correction_data,
  output logic         correction_first,
  output logic         correction_last,
  output logic         correction_block_last,
  output logic [3:0]   correction_errors,
  output logic         correction_fail
);

  localparam symbol_table_t INVERSE = gf_inverse_table();

  typedef struct packed {
    logic [3:0] slot;
    logic [3:0] block;
    logic [3:0] degree;
    logic       overflow;
  } block_tag_t;

  // position b of word w is block byte i = 16w + b, whose inverse locator is
  // y = alpha^(i + 16). the registers hold the coefficients scaled to word w, so
  // position b weighs term j by the constant alpha^(jb).
  logic       searching;
  logic [3:0] search_word;
  block_tag_t search_tag;
  logic [7:0] locator_terms [9];
  logic [7:0] evaluator_terms [8];

  // search stage results
  logic        found_valid;
  logic        found_message;
  logic [3:0]  found_word;
  block_tag_t found_tag;
  logic [15:0] found_root;
  logic [7:0]  found_numerator [16];
  logic [7:0]  found_denominator [16];

  // inversion stage results
  logic        inverted_valid;
  logic [3:0]  inverted_word;
  logic [3:0]  inverted_block;
  logic [3:0]  inverted_degree;
  logic        inverted_overflow;
  logic [15:0] inverted_root;
  logic [7:0]  inverted_numerator [16];
  logic [7:0]  inverted_denominator [16];

  // a locator of degree eight or less with a nonzero constant term has at most
  // eight roots, so four bits hold every count
  logic [3:0] word_roots;
  logic [3:0] inverted_roots;
  logic [3:0] error_count;
  logic [3:0] error_total;
  logic       block_fail;

  // word sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_word <= 4'd0;
      search_tag <= '0;
    end else if (load) begin
      searching <= 1'b1;
      search_word <= 4'd0;
      search_tag <= '{slot: slot, block: block, degree: degree, overflow: overflow};
    end else if (searching) begin
      search_word <= search_word + 4'd1;
      if (search_word == 4'd14) begin
        searching <= 1'b0;
      end
    end
  end

  // coefficient registers, loaded already scaled to word 0
  for (genvar j = 0; j <= 8; j++) begin : g_locator_term
    localparam logic [63:0] STEP = gf_matrix(gf_power(16 * j));
    always_ff @(posedge clk) begin
      if (load || searching) begin
        locator_terms[j] <= gf_apply(STEP, load ? locator[8 * j +: 8] : locator_terms[j]);
      end
    end
  end

  // forney numerator for the high-order evaluator, y^16 * Omega(y)
  for (genvar j = 0; j < 8; j++) begin : g_evaluator_term
    localparam logic [63:0] STEP = gf_matrix(gf_power(16 * (j + 16)));
    always_ff @(posedge clk) begin
      if (load || searching) begin
        evaluator_terms[j] <= gf_apply(STEP, load ? evaluator[8 * j +: 8] : evaluator_terms[j]);
      end
    end
  end

  // sixteen positions a cycle
  for (genvar b = 0; b < 16; b++) begin : g_position
    logic [7:0] locator_weighted [9];
    logic [7:0] evaluator_weighted [8];
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] numerator;

    for (genvar j = 0; j <= 8; j++) begin : g_locator_weight
      localparam logic [63:0] WEIGHT = gf_matrix(gf_power(j * b));
      assign locator_weighted[j] = gf_apply(WEIGHT, locator_terms[j]);
    end

    for (genvar j = 0; j < 8; j++) begin : g_evaluator_weight
      localparam logic [63:0] WEIGHT = gf_matrix(gf_power((j + 16) * b));
      assign evaluator_weighted[j] = gf_apply(WEIGHT, evaluator_terms[j]);
    end

    always_comb begin
      even_sum = locator_weighted[0] ^ locator_weighted[2] ^ locator_weighted[4] ^ locator_weighted[6] ^ locator_weighted[8];
      odd_sum = locator_weighted[1] ^ locator_weighted[3] ^ locator_weighted[5] ^ locator_weighted[7];
      numerator = 8'h00;
      for (int j = 0; j < 8; j++) begin
        numerator = numerator ^ evaluator_weighted[j];
      end
    end

    // the odd part is y * Lambda'(y), the forney denominator
    always_ff @(posedge clk) begin
      found_root[b] <= even_sum == odd_sum;
      found_numerator[b] <= numerator;
      found_denominator[b] <= odd_sum;
    end

    always_ff @(posedge clk) begin
      inverted_root[b] <= found_root[b];
      inverted_numerator[b] <= found_numerator[b];
      inverted_denominator[b] <= INVERSE[found_denominator[b]];
    end

    always_ff @(posedge clk) begin
      if (inverted_root[b]) begin
        correction_data[8 * b +: 8] <= gf_multiply(inverted_numerator[b], inverted_denominator[b]);
      end else begin
        correction_data[8 * b +: 8] <= 8'h00;
      end
    end
  end

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_message <= 1'b0;
      found_word <= 4'd0;
      found_tag <= '0;
      inverted_valid <= 1'b0;
      inverted_word <= 4'd0;
      inverted_block <= 4'd0;
      inverted_degree <= 4'd0;
      inverted_overflow <= 1'b0;
      inverted_roots <= 4'd0;
    end else begin
      found_valid <= searching;
      found_message <= searching && search_word != 4'd14;
      found_word <= search_word;
      found_tag <= search_tag;
      inverted_valid <= found_valid;
      inverted_word <= found_word;
      inverted_block <= found_tag.block;
      inverted_degree <= found_tag.degree;
      inverted_overflow <= found_tag.overflow;
      inverted_roots <= word_roots;
    end
  end

  // buffer read, two cycles ahead of the correction
  assign read_enable = found_message;
  assign read_row = {found_tag.slot, found_word};

  // roots of each word
  always_comb begin
    word_roots = 4'd0;
    for (int b = 0; b < 16; b++) begin
      word_roots = word_roots + 4'(found_root[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 4'd0;
    end else if (inverted_valid) begin
      error_count <= (inverted_word == 4'd0 ? 4'd0 : error_count) + inverted_roots;
    end
  end

  // while word 13 stands in the correction registers, word 14 has reached the count.
  // the block result is therefore sent unregistered, beside word 13.
  assign error_total = error_count + inverted_roots;
  assign block_fail = inverted_overflow || error_total != inverted_degree;
  assign correction_errors = correction_block_last && !block_fail ? inverted_degree : 4'd0;
  assign correction_fail = correction_block_last && block_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_first <= 1'b0;
      correction_last <= 1'b0;
      correction_block_last <= 1'b0;
    end else begin
      correction_valid <= inverted_valid && inverted_word != 4'd14;
      correction_first <= inverted_valid && inverted_word == 4'd0 && inverted_block == 4'd0;
      correction_last <= inverted_valid && inverted_word == 4'd13 && inverted_block == 4'd15;
      correction_block_last <= inverted_valid && inverted_word == 4'd13;
    end
  end

endmodule
