package rs_gf_pkg;

  import milbank_rx_pkg::GF_POLY;

  typedef logic [7:0] symbol_table_t [256];

  // multiply by alpha
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  // alpha to any integer power
  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = 8'h01;
    for (int n = 0; n < reduced; n++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // general product, partial products then a flat reduction
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    logic [7:0] reduction;
    logic [7:0] result;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        product[i + k] = product[i + k] ^ (a[i] & b[k]);
      end
    end
    result = product[7:0];
    reduction = GF_POLY[7:0];
    for (int n = 8; n < 15; n++) begin
      result = result ^ ({8{product[n]}} & reduction);
      reduction = gf_times_alpha(reduction);
    end
    return result;
  endfunction

  // column k of the matrix of constant c is c * alpha^k
  function automatic logic [63:0] gf_matrix(input logic [7:0] constant);
    logic [63:0] matrix;
    logic [7:0] column;
    column = constant;
    for (int k = 0; k < 8; k++) begin
      matrix[8 * k +: 8] = column;
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  // product with a constant given as its matrix
  function automatic logic [7:0] gf_apply(input logic [63:0] matrix, input logic [7:0] value);
    logic [7:0] result;
    result = 8'h00;
    for (int k = 0; k < 8; k++) begin
      result = result ^ ({8{value[k]}} & matrix[8 * k +: 8]);
    end
    return result;
  endfunction

  // inverse as value^254, zero maps to zero
  function automatic symbol_table_t gf_inverse_table();
    symbol_table_t table_out;
    logic [7:0] square;
    logic [7:0] inverse;
    for (int value = 0; value < 256; value++) begin
      square = gf_multiply(8'(value), 8'(value));
      inverse = 8'h01;
      for (int bit_index = 1; bit_index < 8; bit_index++) begin
        inverse = gf_multiply(inverse, square);
        square = gf_multiply(square, square);
      end
      table_out[value] = inverse;
    end
    return table_out;
  endfunction

endpackage
