module tb_lane_aligner;

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] raw = '0;
  logic [31:0] word;
  logic        marker;
  logic        locked;

  lane_aligner dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .raw    (raw),
    .word   (word),
    .marker (marker),
    .locked (locked)
  );

  always #5 clk = ~clk;

  // serial source
  bit          stream [$];
  int          frame_number = 0;
  int          word_index = 0;
  int          corrupt_markers = 0;
  int          errors = 0;
  int          cycle = 0;

  function automatic logic [31:0] data_word(int f, int k);
    logic [31:0] h;
    h = 32'(f) * 32'h9E37_79B1 ^ 32'(k) * 32'h85EB_CA6B;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return {f[11:0], k[7:0], h[11:0]};
  endfunction

  function automatic void push_word(logic [31:0] w);
    for (int j = 0; j < 32; j++) begin
      stream.push_back(w[j]);
    end
  endfunction

  function automatic void push_next();
    if (word_index == 0) begin
      if (corrupt_markers > 0) begin
        push_word(MARKER ^ 32'h0001_0000);
        corrupt_markers--;
      end else begin
        push_word(MARKER);
      end
    end else begin
      push_word(data_word(frame_number, word_index - 1));
    end
    word_index++;
    if (word_index == 241) begin
      word_index = 0;
      frame_number++;
    end
  endfunction

  always @(posedge clk) begin
    logic [31:0] w;
    while (stream.size() < 64) begin
      push_next();
    end
    for (int j = 0; j < 32; j++) begin
      w[j] = stream.pop_front();
    end
    raw <= w;
    cycle++;
  end

  // output check
  int  out_frame = -1;
  int  out_index = 0;
  int  markers_seen = 0;
  int  bad_markers = 0;
  int  data_checked = 0;

  always @(posedge clk) begin
    if (rst_n && locked) begin
      if (marker) begin
        if (word !== MARKER) begin
          bad_markers++;
        end
        out_index = 0;
        out_frame = -2;
        markers_seen++;
      end else if (out_frame != -1) begin
        if (out_frame == -2) begin
          out_frame = int'(word[31:20]);
        end
        if (word !== data_word(out_frame, out_index)) begin
          if (errors < 10) begin
            $display("mismatch at cycle %0d frame %0d word %0d: %h", cycle, out_frame, out_index, word);
          end
          errors++;
        end
        data_checked++;
        out_index++;
      end
    end else begin
      out_frame = -1;
    end
  end

  task automatic wait_lock(input int limit, input string what);
    int waited;
    waited = 0;
    while (!locked && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!locked) begin
      $display("FAIL %s: no lock after %0d cycles", what, limit);
      errors++;
    end else begin
      $display("%s: locked after %0d cycles", what, waited);
    end
  endtask

  task automatic slip_bits(input int bits);
    for (int j = 0; j < bits; j++) begin
      if (stream.size() == 0) begin
        push_next();
      end
      void'(stream.pop_front());
    end
  endtask

  int offsets [6] = '{0, 1, 7, 16, 31, 19};

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #600ns;
    $fatal(1, "FAIL lane_aligner: no end after 600 ns");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL lane_aligner: run ended before the verdict");
    end
  end

  initial begin
    int checked_start;
    int lost_at;
    int missed_start;

    foreach (offsets[i]) begin
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      slip_bits(offsets[i] + 32 * (i * 37 % 241));
      @(negedge clk);
      rst_n = 1'b1;
      wait_lock(2 * 241 + 40, $sformatf("offset %0d", offsets[i]));
      checked_start = data_checked;
      repeat (5 * 241) @(posedge clk);
      if (data_checked - checked_start < 5 * 240 - 2) begin
        $display("FAIL offset %0d: only %0d words checked", offsets[i], data_checked - checked_start);
        errors++;
      end
    end

    // three missed markers keep lock
    wait (word_index == 5);
    corrupt_markers = 3;
    repeat (4 * 241) @(posedge clk);
    if (!locked) begin
      $display("FAIL: lock dropped after three misses");
      errors++;
    end

    // four missed markers drop it
    wait (word_index == 5);
    corrupt_markers = 4;
    lost_at = -1;
    missed_start = bad_markers;
    for (int c = 0; c < 5 * 241; c++) begin
      @(posedge clk);
      if (!locked && lost_at < 0) begin
        lost_at = c;
      end
    end
    if (lost_at < 0 || bad_markers - missed_start != 3) begin
      $display("FAIL: unlock at %0d after %0d flagged misses, expected after three", lost_at, bad_markers - missed_start);
      errors++;
    end else begin
      $display("unlocked at the fourth missed marker");
    end

    // relock at a new offset
    slip_bits(11);
    wait_lock(3 * 241 + 40, "relock at a new offset");
    checked_start = data_checked;
    repeat (4 * 241) @(posedge clk);
    if (data_checked - checked_start < 4 * 240 - 2) begin
      $display("FAIL relock: only %0d words checked", data_checked - checked_start);
      errors++;
    end

    if (bad_markers != 6) begin
      $display("FAIL: %0d marker slots flagged with a wrong word, expected 6", bad_markers);
      errors++;
    end
    $display("markers %0d, data words checked %0d", markers_seen, data_checked);
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS lane_aligner");
    end else begin
      $fatal(1, "FAIL lane_aligner: %0d errors", errors);
    end
    $finish;
  end

endmodule
