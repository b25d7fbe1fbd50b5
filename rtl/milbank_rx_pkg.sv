package milbank_rx_pkg;

  // lanes and link frame
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 32;
  localparam int WORD_WIDTH = LANES * LANE_WIDTH;
  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam int LANE_FRAME_WORDS = 241;
  localparam int FRAME_DATA_WORDS = 240;

  // scrambler x^23 + x^18 + 1, seed 7FFFF0 + lane
  localparam int SCRAMBLER_LENGTH = 23;
  localparam int SCRAMBLER_TAP = 18;
  localparam logic [22:0] SCRAMBLER_SEED = 23'h7F_FFF0;

  // reed-solomon block and frame
  localparam int BLOCK_WORDS = 15;
  localparam int MESSAGE_WORDS = 14;
  localparam int FRAME_BLOCKS = 16;
  localparam int FRAME_MESSAGE_WORDS = 224;
  localparam int BLOCK_SYMBOLS = 240;
  localparam int PARITY_SYMBOLS = 16;
  localparam int CORRECTABLE = 8;
  localparam logic [8:0] GF_POLY = 9'h11D;

  // message word tag
  localparam int TAG_VALID = 96;
  localparam int TAG_FRAME_START = 97;
  localparam int TAG_LINE_START = 98;
  localparam int TAG_SEQUENCE = 104;
  localparam int BEAT_WIDTH = 96;
  localparam int BEAT_WORDS = 223;

  // frame crc-32, reflected
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_FINAL_XOR = 32'hFFFF_FFFF;

  // history and failure window
  localparam int HISTORY_ROWS = 512;
  localparam int WINDOW_FRAMES = 512;

  // frame record fields
  localparam int RECORD_CRC_FAIL = 31;
  localparam int RECORD_UNCORRECTABLE = 30;

  // pixel fifo
  localparam int FIFO_DEPTH = 8;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_FAIL_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_FALLBACK_FRAMES = 12'h018;
  localparam logic [11:0] ADDR_LOCK_TIMEOUT = 12'h01C;
  localparam logic [11:0] ADDR_CDR_GAIN = 12'h020;
  localparam logic [11:0] ADDR_FAIL_COUNT = 12'h040;
  localparam logic [11:0] ADDR_HISTORY_PTR = 12'h044;
  localparam logic [11:0] ADDR_CORRECTED = 12'h048;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h04C;
  localparam logic [11:0] ADDR_CRC_FAILS = 12'h050;
  localparam logic [11:0] ADDR_DROPPED = 12'h054;
  localparam logic [11:0] ADDR_FREQ_WORD = 12'h058;
  localparam logic [11:0] ADDR_RETRAINS = 12'h05C;
  localparam logic [11:0] ADDR_HISTORY = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D52_0201;

  // register reset values
  localparam logic [3:0] LANE_ENABLE_RESET = 4'hF;
  localparam logic [9:0] FAIL_THRESHOLD_RESET = 10'd16;
  localparam logic [9:0] FALLBACK_FRAMES_RESET = 10'd64;
  localparam logic [15:0] LOCK_TIMEOUT_RESET = 16'd1024;
  localparam logic [3:0] KP_ACQ_RESET = 4'd11;
  localparam logic [3:0] KI_ACQ_RESET = 4'd12;
  localparam logic [3:0] KP_TRK_RESET = 4'd10;
  localparam logic [3:0] KI_TRK_RESET = 4'd11;
  localparam logic [15:0] CDR_GAIN_RESET = {KI_TRK_RESET, KP_TRK_RESET, KI_ACQ_RESET, KP_ACQ_RESET};

  // interrupt bits
  localparam int IRQ_OVERFLOW = 0;
  localparam int IRQ_RETRAIN = 1;
  localparam int IRQ_FALLBACK = 2;
  localparam int IRQ_LOCK_LOST = 3;
  localparam int IRQ_UNCORRECTABLE = 4;
  localparam int IRQ_CRC_FAIL = 5;
  localparam int IRQ_CLOCK_LOSS = 6;
  localparam int IRQ_BITS = 7;

  // rate modes
  localparam logic [1:0] RATE_AUTO = 2'd0;
  localparam logic [1:0] RATE_FORCE_FULL = 2'd1;
  localparam logic [1:0] RATE_FORCE_LOW = 2'd2;

  // link control timing, clk_ref cycles
  localparam int RETRAIN_HOLD_CYCLES = 16;
  localparam int ENABLE_CLEAR_CYCLES = 64;
  localparam int LOSS_CYCLES = 32;
  localparam int LOSS_WAIT_CYCLES = 8;

  // link read time-out, hclk cycles
  localparam int LINK_READ_TIMEOUT = 64;

  // one step of the reflected crc register over 128 bits, byte 0 first
  function automatic logic [31:0] crc32_step128(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = state;
    for (int i = 0; i < 128; i++) begin
      feedback = crc[0] ^ data[i];
      crc = {1'b0, crc[31:1]} ^ (feedback ? CRC_POLY_REFLECTED : 32'h0);
    end
    return crc;
  endfunction

endpackage
