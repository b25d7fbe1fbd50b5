`timescale 1ns / 1ps

package milbank_rx_tb_pkg;

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam int FRAME_WORDS = 240;
  localparam int LANE_FRAME = 241;
  localparam int BEAT_WORDS = 223;

  // PHY power-up
  // The word clocks rest low for WORD_CLOCK_START after the resets are asserted. A word clock
  // edge that comes before the reset has reached the clock mux latches can close a latch on an
  // unknown enable and give clk_link an undefined edge. The latest arrival there is 12.0 ns at
  // ss (make power-up-reset), so 20 ns leaves 8 ns.
  localparam real WORD_CLOCK_START = 20.0;

  // +word_clocks_at_reset starts them with the resets, as the benches did before release 2.0
  function automatic real word_clock_start();
    return $test$plusargs("word_clocks_at_reset") ? 0.0 : WORD_CLOCK_START;
  endfunction

  // galois field 0x11d
  byte unsigned gf_exp[512];
  byte unsigned gf_log[256];
  byte unsigned generator[17];
  byte unsigned tap_product[256][16];
  logic [31:0] crc_table[256];
  logic [31:0] key_words[4][240];

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic void tables_init();
    int value;
    logic [31:0] crc;
    bit bits[4][7680];
    logic [22:0] seed;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = byte'(value);
      gf_log[value] = byte'(i);
      value = value << 1;
      if (value & 'h100) value = value ^ 'h11D;
    end
    for (int i = 255; i < 512; i++) gf_exp[i] = gf_exp[i - 255];

    // generator with roots alpha^0 .. alpha^15
    generator[0] = 1;
    for (int k = 1; k < 17; k++) generator[k] = 0;
    for (int i = 0; i < 16; i++) begin
      for (int k = i + 1; k >= 1; k--) generator[k] = generator[k] ^ gf_mul(generator[k - 1], gf_exp[i]);
    end

    for (int i = 0; i < 4096; i++) tap_product[i>>4][i&15] = gf_mul(byte'(i >> 4), generator[(i&15)+1]);

    // crc-32 table, reflected
    for (int i = 0; i < 256; i++) begin
      crc = 32'(i);
      for (int k = 0; k < 8; k++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      crc_table[i] = crc;
    end

    // scrambler keystreams, x^23 + x^18 + 1
    for (int lane = 0; lane < 4; lane++) begin
      seed = 23'h7FFFF0 + 23'(lane);
      for (int i = 0; i < 23; i++) bits[lane][i] = seed[i];
      for (int i = 23; i < 7680; i++) bits[lane][i] = bits[lane][i - 23] ^ bits[lane][i - 18];
      for (int i = 0; i < 7680; i++) key_words[lane][i/32][i%32] = bits[lane][i];
    end
  endfunction

  // parity of one block: 224 message bytes, highest degree first
  function automatic void rs_parity(input byte unsigned message[224], output byte unsigned parity[16]);
    byte unsigned remainder[16];
    byte unsigned feedback;
    for (int k = 0; k < 16; k++) remainder[k] = 0;
    for (int i = 0; i < 224; i++) begin
      feedback = message[i] ^ remainder[0];
      for (int k = 0; k < 15; k++) remainder[k] = remainder[k + 1] ^ tap_product[feedback][k];
      remainder[15] = tap_product[feedback][15];
    end
    parity = remainder;
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] crc, byte unsigned data);
    return (crc >> 8) ^ crc_table[(crc ^ 32'(data)) & 32'hFF];
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic bit beat_valid(int unsigned frame, int word, bit sparse);
    if (word == 0 || !sparse) return 1;
    return ((word * 7 + frame) % 13) != 5;
  endfunction

  function automatic bit beat_sof(int unsigned frame, int word);
    return word == 0 && frame % 3 == 0;
  endfunction

  // message word of frame word 0..222
  function automatic logic [127:0] pixel_word(int unsigned frame, int word, bit sparse);
    logic [31:0] seed;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] hash;
    logic [127:0] result;
    bit valid;
    bit line;
    seed = frame * 32'd2654435761 + 32'(word) * 32'd40503 + 32'd12345;
    low = mix32(seed);
    high = mix32(seed ^ 32'hA5A5_A5A5);
    hash = {high, low};
    valid = beat_valid(frame, word, sparse);
    line = (frame % 5 == 2) ? valid : (valid && word % 7 == 0);
    result = '0;
    result[31:0] = frame;
    result[39:32] = 8'(word);
    result[95:40] = hash[55:0];
    result[96] = valid;
    result[97] = valid && beat_sof(frame, word);
    result[98] = line;
    result[111:104] = 8'(frame);
    return result;
  endfunction

endpackage
