module lane_descrambler #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_word,
  input  logic        in_marker,
  input  logic        in_locked,
  output logic [31:0] out_word,
  output logic        out_marker,
  output logic        out_locked
);

  localparam logic [22:0] SEED = 23'h7FFFF0 + 23'(LANE);

  logic [22:0] state;
  logic [54:0] stream;

  // 55 keystream bits from the 23 held ones
  function automatic logic [54:0] extend(input logic [22:0] held);
    logic [54:0] bits;
    bits = {32'd0, held};
    for (int i = 23; i < 55; i++) begin
      bits[i] = bits[i - 23] ^ bits[i - 18];
    end
    return bits;
  endfunction

  assign stream = extend(state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
      out_word <= '0;
      out_marker <= 1'b0;
      out_locked <= 1'b0;
    end else begin
      if (in_marker) begin
        state <= SEED;
        out_word <= in_word;
      end else begin
        state <= stream[54:32];
        out_word <= in_word ^ stream[31:0];
      end
      out_marker <= in_marker;
      out_locked <= in_locked;
    end
  end

endmodule
