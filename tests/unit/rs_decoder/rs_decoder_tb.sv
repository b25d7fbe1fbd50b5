`timescale 1ns / 1ps

module rs_decoder_tb;

  localparam real PERIOD = 12.698;
  localparam int LATENCY = 24;
  localparam int LATENCY_LIMIT = 36;
  localparam int VECTOR_LINES = 2048;

  typedef logic [7:0] block_t [240];

  typedef struct {
    logic [1791:0] words;
    int            errors;
    bit            fail;
    bit            check_data;
    int            block;
    int            frame;
    bit            timed;
    int            last_cycle;
  } expected_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_frame_start = 1'b0;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;
  logic         out_block_last;
  logic [3:0]   out_block_errors;
  logic         out_block_fail;

  always #(PERIOD / 2) clk = !clk;

  rs_decoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_frame_start   (in_frame_start),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_block_last   (out_block_last),
    .out_block_errors (out_block_errors),
    .out_block_fail   (out_block_fail)
  );

  // field tables, built here apart from the design's own functions
  int exp_table [512];
  int log_table [256];
  int generator [17];

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic void build_field();
    int value;
    int next [17];
    value = 1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = value;
      log_table[value] = i;
      value = value << 1;
      if (value >= 256) begin
        value = value ^ 'h11d;
      end
    end
    for (int i = 255; i < 512; i++) begin
      exp_table[i] = exp_table[i - 255];
    end
    generator[0] = 1;
    for (int i = 1; i <= 16; i++) begin
      generator[i] = 0;
    end
    for (int root = 0; root < 16; root++) begin
      next[0] = generator[0];
      for (int k = 1; k <= 16; k++) begin
        next[k] = generator[k] ^ gf_mul(generator[k - 1], exp_table[root]);
      end
      generator = next;
    end
  endfunction

  // systematic encoder, parity = m(x) x^16 mod g(x)
  function automatic block_t encode(block_t message);
    block_t code;
    int remainder [240];
    int feedback;
    for (int i = 0; i < 240; i++) begin
      remainder[i] = i < 224 ? int'(message[i]) : 0;
    end
    for (int i = 0; i < 224; i++) begin
      feedback = remainder[i];
      for (int k = 1; k <= 16; k++) begin
        remainder[i + k] = remainder[i + k] ^ gf_mul(feedback, generator[k]);
      end
    end
    for (int i = 0; i < 240; i++) begin
      code[i] = i < 224 ? message[i] : 8'(remainder[i]);
    end
    return code;
  endfunction

  function automatic int syndrome_weight(block_t code);
    int weight;
    int sum;
    weight = 0;
    for (int j = 0; j < 16; j++) begin
      sum = 0;
      for (int i = 0; i < 240; i++) begin
        sum = sum ^ gf_mul(int'(code[i]), exp_table[(j * (239 - i)) % 255]);
      end
      weight = weight + (sum != 0 ? 1 : 0);
    end
    return weight;
  endfunction

  // run state
  expected_t expected [$];
  int cycle = 0;
  int failures = 0;
  int blocks_checked = 0;
  int words_checked = 0;
  int failed_blocks = 0;
  int corrected_symbols = 0;
  int latency_max = 0;
  int interval_max = 0;
  int output_word = 0;
  int previous_first_cycle = -1000;
  int previous_frame = -1;
  int previous_block = -1;
  bit previous_timed = 1'b0;
  int frame_number = 0;
  bit in_reset = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(input string text);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // output check, sampled mid-cycle
  always @(negedge clk) begin
    expected_t item;
    if (!in_reset) begin
      if ($isunknown({out_valid, out_first, out_last, out_block_last, out_block_errors, out_block_fail})) begin
        report_error("unknown control output");
      end else if (out_valid) begin
        if (expected.size() == 0) begin
          report_error("output word with no block pending");
        end else begin
          item = expected[0];
          if (output_word == 0) begin
            if (cycle - item.last_cycle != LATENCY) begin
              report_error($sformatf("latency %0d, expected %0d", cycle - item.last_cycle, LATENCY));
            end
            if (cycle - item.last_cycle > latency_max) begin
              latency_max = cycle - item.last_cycle;
            end
            if (item.timed && previous_timed && item.frame == previous_frame && item.block == previous_block + 1) begin
              if (cycle - previous_first_cycle > interval_max) begin
                interval_max = cycle - previous_first_cycle;
              end
              if (cycle - previous_first_cycle != 15) begin
                report_error($sformatf("block interval %0d", cycle - previous_first_cycle));
              end
            end
            previous_first_cycle = cycle;
            previous_frame = item.frame;
            previous_block = item.block;
            previous_timed = item.timed;
          end
          if (item.check_data && out_data !== item.words[128 * output_word +: 128]) begin
            report_error($sformatf("frame %0d block %0d word %0d data %h, expected %h", item.frame, item.block,
                                   output_word, out_data, item.words[128 * output_word +: 128]));
          end
          if (out_first !== (item.block == 0 && output_word == 0)) begin
            report_error("out_first");
          end
          if (out_last !== (item.block == 15 && output_word == 13)) begin
            report_error("out_last");
          end
          if (out_block_last !== (output_word == 13)) begin
            report_error("out_block_last");
          end
          if (output_word == 13) begin
            if (out_block_fail !== item.fail || out_block_errors !== 4'(item.errors)) begin
              report_error($sformatf("frame %0d block %0d errors %0d fail %0d, expected %0d %0d", item.frame,
                                     item.block, out_block_errors, out_block_fail, item.errors, item.fail));
            end
            blocks_checked++;
            corrected_symbols += out_block_errors;
            failed_blocks += out_block_fail;
            void'(expected.pop_front());
            output_word = 0;
          end else begin
            if (out_block_errors !== 4'd0 || out_block_fail !== 1'b0) begin
              report_error("block result outside the last word");
            end
            output_word++;
          end
          words_checked++;
        end
      end
    end
  end

  // stimulus
  task automatic send_word(input logic [127:0] data, input bit frame_start);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    in_frame_start = frame_start;
  endtask

  task automatic send_idle(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_data = {4{$urandom}};
      in_frame_start = 1'b0;
    end
  endtask

  function automatic logic [127:0] block_word(block_t data, int w);
    logic [127:0] word;
    for (int j = 0; j < 16; j++) begin
      word[8 * j +: 8] = data[16 * w + j];
    end
    return word;
  endfunction

  // one block: errors at the listed positions, gaps with the given percentage
  task automatic send_block(input block_t code, input block_t pattern, input int errors, input bit fail,
                            input bit check_data, input int block, input bit frame_start, input int gap_percent);
    expected_t item;
    block_t received;
    for (int i = 0; i < 240; i++) begin
      received[i] = code[i] ^ pattern[i];
    end
    for (int w = 0; w < 14; w++) begin
      item.words[128 * w +: 128] = block_word(code, w);
    end
    item.errors = errors;
    item.fail = fail;
    item.check_data = check_data;
    item.block = block;
    item.frame = frame_number;
    item.timed = gap_percent == 0;
    for (int w = 0; w < 15; w++) begin
      if (w > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        send_idle($urandom_range(3, 1));
      end
      send_word(block_word(received, w), frame_start && w == 0);
    end
    item.last_cycle = cycle;
    expected.push_back(item);
  endtask

  function automatic block_t random_message();
    block_t message;
    for (int i = 0; i < 240; i++) begin
      message[i] = i < 224 ? 8'($urandom_range(255)) : 8'h00;
    end
    return message;
  endfunction

  function automatic block_t place_errors(int positions [$]);
    block_t pattern;
    for (int i = 0; i < 240; i++) begin
      pattern[i] = 8'h00;
    end
    foreach (positions[k]) begin
      pattern[positions[k]] = 8'($urandom_range(255, 1));
    end
    return pattern;
  endfunction

  function automatic void pick_positions(ref int positions [$], input int first, input int span, input int count);
    int candidate;
    bit taken;
    positions.delete();
    while (positions.size() < count) begin
      candidate = first + $urandom_range(span - 1);
      taken = 1'b0;
      foreach (positions[k]) begin
        taken |= positions[k] == candidate;
      end
      if (!taken) begin
        positions.push_back(candidate);
      end
    end
  endfunction

  // kinds: 0 random 0..8, 1 eight in one word, 2 last eight bytes, 3 first eight bytes,
  // 4 nine to 24 random, 5 sixteen in one word, 6 none, 7 eight in the parity word
  task automatic send_kind(input int kind, input int block, input bit frame_start, input int gap_percent);
    block_t code;
    block_t pattern;
    int positions [$];
    int word;
    code = encode(random_message());
    case (kind)
      0: pick_positions(positions, 0, 240, $urandom_range(8));
      1: begin
        word = $urandom_range(14);
        pick_positions(positions, 16 * word, 16, 8);
      end
      2: pick_positions(positions, 232, 8, 8);
      3: pick_positions(positions, 0, 8, 8);
      4: pick_positions(positions, 0, 240, $urandom_range(24, 9));
      5: pick_positions(positions, 16 * $urandom_range(14), 16, 16);
      6: positions.delete();
      default: pick_positions(positions, 224, 16, 8);
    endcase
    pattern = place_errors(positions);
    if (positions.size() > 8) begin
      send_block(code, pattern, 0, 1'b1, 1'b0, block, frame_start, gap_percent);
    end else begin
      send_block(code, pattern, positions.size(), 1'b0, 1'b1, block, frame_start, gap_percent);
    end
  endtask

  // a frame is 16 blocks, then the marker slot
  task automatic send_frame(input int kinds [16], input int gap_percent);
    for (int b = 0; b < 16; b++) begin
      send_kind(kinds[b], b, b == 0, gap_percent);
    end
    send_idle(1);
    frame_number++;
  endtask

  task automatic wait_drain();
    int guard;
    guard = 0;
    while (expected.size() > 0 && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (expected.size() > 0) begin
      report_error($sformatf("%0d blocks never came out", expected.size()));
      expected.delete();
    end
    output_word = 0;
  endtask

  // blocks written by the reference model
  logic [127:0] vectors [VECTOR_LINES];

  task automatic send_vectors(input string path);
    block_t code;
    block_t pattern;
    logic [127:0] info;
    int line;
    int block;
    int handle;
    for (int i = 0; i < VECTOR_LINES; i++) begin
      vectors[i] = '0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL rs_decoder_tb: cannot read %s", path);
    end
    $fclose(handle);
    $readmemh(path, vectors);

    // the first line holds the block count
    line = 1;
    block = 0;
    while (vectors[line + 30][32]) begin
      for (int w = 0; w < 15; w++) begin
        for (int j = 0; j < 16; j++) begin
          code[16 * w + j] = vectors[line + w][8 * j +: 8];
          pattern[16 * w + j] = vectors[line + 15 + w][8 * j +: 8];
        end
      end
      info = vectors[line + 30];
      send_block(code, pattern, int'(info[7:0]), info[8], !info[8], block, block == 0, 0);
      line += 31;
      block++;
      if (block == 16) begin
        send_idle(1);
        frame_number++;
        block = 0;
      end
    end
    if (block != 0) begin
      for (int b = block; b < 16; b++) begin
        send_kind(0, b, 1'b0, 0);
      end
      send_idle(1);
      frame_number++;
    end
    $display("reference vectors: %0d blocks", (line - 1) / 31);
    if (line == 1 || (line - 1) / 31 != int'(vectors[0])) begin
      report_error($sformatf("%0d blocks read from %s, %0d listed", (line - 1) / 31, path, vectors[0]));
    end
  endtask

  int kinds [16];
  int seed;
  string vector_path;

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #300us;
    $fatal(1, "FAIL rs_decoder_tb: no end after 300 us");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL rs_decoder_tb: run ended before the verdict");
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_enable = $test$plusargs("test_enable");
    build_field();
    if (syndrome_weight(encode(random_message())) != 0) begin
      report_error("bench encoder gives a nonzero syndrome");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    send_idle(2);

    // random patterns, back to back at the block rate
    for (int f = 0; f < 8; f++) begin
      foreach (kinds[b]) kinds[b] = 0;
      send_frame(kinds, 0);
    end

    // eight at the end of a block, then eight at the start of the next
    foreach (kinds[b]) kinds[b] = b % 2 == 0 ? 2 : 3;
    send_frame(kinds, 0);
    foreach (kinds[b]) kinds[b] = b % 2 == 0 ? 7 : 3;
    send_frame(kinds, 0);

    // eight in one 128-bit word, every block
    foreach (kinds[b]) kinds[b] = 1;
    send_frame(kinds, 0);
    send_frame(kinds, 0);

    // uncorrectable blocks among good ones
    for (int f = 0; f < 4; f++) begin
      foreach (kinds[b]) kinds[b] = $urandom_range(3) == 0 ? 4 + $urandom_range(1) : $urandom_range(7);
      send_frame(kinds, 0);
    end

    // no errors at all
    foreach (kinds[b]) kinds[b] = 6;
    send_frame(kinds, 0);

    // the reference model's blocks
    if ($value$plusargs("vectors=%s", vector_path)) begin
      send_vectors(vector_path);
    end

    // idle cycles inside blocks
    for (int f = 0; f < 3; f++) begin
      foreach (kinds[b]) kinds[b] = $urandom_range(7);
      send_frame(kinds, 20);
    end
    wait_drain();

    // a frame start in the middle of a block drops that block
    for (int b = 0; b < 7; b++) begin
      send_kind(0, b, b == 0, 0);
    end
    for (int w = 0; w < 5; w++) begin
      send_word({4{$urandom}}, 1'b0);
    end
    frame_number++;
    foreach (kinds[b]) kinds[b] = $urandom_range(7);
    send_frame(kinds, 0);
    wait_drain();

    // reset in mid-traffic, then a frame start in the first cycle after it
    for (int b = 0; b < 5; b++) begin
      send_kind(0, b, b == 0, 0);
    end
    send_word({4{$urandom}}, 1'b0);
    send_word({4{$urandom}}, 1'b0);
    #(PERIOD / 5);
    rst_n = 1'b0;
    in_reset = 1'b1;
    expected.delete();
    output_word = 0;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    @(posedge clk);
    #(PERIOD / 10);
    rst_n = 1'b1;
    in_reset = 1'b0;
    frame_number++;
    for (int f = 0; f < 2; f++) begin
      foreach (kinds[b]) kinds[b] = $urandom_range(7);
      send_frame(kinds, 0);
    end
    wait_drain();
    send_idle(40);

    $display("blocks %0d, words %0d, corrected symbols %0d, uncorrectable blocks %0d", blocks_checked,
             words_checked, corrected_symbols, failed_blocks);
    $display("FIGURE latency %0d (limit %0d)", latency_max, LATENCY_LIMIT);
    $display("FIGURE block_cycles %0d", interval_max);
    if (latency_max > LATENCY_LIMIT || interval_max != 15 || blocks_checked < 300) begin
      report_error("latency, block rate or block count out of range");
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL rs_decoder_tb: %0d errors", failures);
    end
    $finish;
  end

endmodule
