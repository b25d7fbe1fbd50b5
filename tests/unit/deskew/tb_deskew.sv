module tb_deskew;

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] in_word = '0;
  logic [3:0]   in_marker = '0;
  logic [3:0]   in_locked = '0;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_frame_start;
  logic         frame_lock;
  logic [3:0]   lane_lock;

  deskew dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_word         (in_word),
    .in_marker       (in_marker),
    .in_locked       (in_locked),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_frame_start (out_frame_start),
    .frame_lock      (frame_lock),
    .lane_lock       (lane_lock)
  );

  always #5 clk = ~clk;

  function automatic logic [31:0] data_word(int f, int k, int n);
    logic [7:0] h;
    h = 8'(f * 31 + k * 17 + n * 101);
    return {f[11:0], k[7:0], 4'(n), h};
  endfunction

  // lane sources
  int  now = 0;
  int  skew [4];
  int  lock_frame [4];
  bit  drop [4];

  always @(posedge clk) begin
    int p;
    int slot;
    int frame;
    for (int n = 0; n < 4; n++) begin
      p = now - skew[n];
      if (p < 0) begin
        in_word[32*n +: 32] <= 32'hFFFF_0000;
        in_marker[n] <= 1'b0;
        in_locked[n] <= 1'b0;
      end else begin
        slot = p % 241;
        frame = p / 241;
        in_word[32*n +: 32] <= (slot == 0) ? MARKER : data_word(frame, slot - 1, n);
        in_locked[n] <= (frame >= lock_frame[n]) && !drop[n];
        in_marker[n] <= (frame >= lock_frame[n]) && !drop[n] && (slot == 0);
      end
    end
    now++;
  end

  // output check
  int errors = 0;
  int words_out = 0;
  int frames_out = 0;
  int next_k = -1;
  int frame_now = -1;
  int last_start = -1;
  int valid_in_frame = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int f;
      int k;
      f = int'(out_data[31:20]);
      k = int'(out_data[19:12]);
      for (int n = 0; n < 4; n++) begin
        if (out_data[32*n +: 32] !== data_word(f, k, n)) begin
          if (errors < 10) begin
            $display("lane %0d mismatch at %0d: %h, lane 0 says frame %0d word %0d", n, now, out_data[32*n +: 32], f, k);
          end
          errors++;
        end
      end
      if (out_frame_start != (k == 0)) begin
        $display("frame start flag wrong at word %0d", k);
        errors++;
      end
      if (out_frame_start) begin
        if (last_start >= 0 && (now - last_start != 241 || valid_in_frame != 240)) begin
          $display("frame spacing %0d cycles, %0d words", now - last_start, valid_in_frame);
          errors++;
        end
        if (frame_now >= 0 && f != frame_now + 1) begin
          $display("frame %0d follows frame %0d", f, frame_now);
          errors++;
        end
        last_start = now;
        valid_in_frame = 0;
        frame_now = f;
        frames_out++;
      end else if (next_k >= 0 && k != next_k) begin
        $display("word %0d follows word %0d", k, next_k - 1);
        errors++;
      end
      next_k = k + 1;
      valid_in_frame++;
      words_out++;
    end
    if (!frame_lock) begin
      last_start = -1;
      frame_now = -1;
      next_k = -1;
    end
  end

  task automatic run_case(input string what, input int s0, input int s1, input int s2, input int s3,
                          input int l0, input int l1, input int l2, input int l3, input int expect_frames);
    int lock_time;
    int last_lock;
    int frames_start;
    rst_n = 1'b0;
    now = 0;
    skew = '{s0, s1, s2, s3};
    lock_frame = '{l0, l1, l2, l3};
    drop = '{0, 0, 0, 0};
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    frames_start = frames_out;
    lock_time = -1;
    last_lock = 0;
    for (int n = 0; n < 4; n++) begin
      if (skew[n] + 241 * lock_frame[n] > last_lock) begin
        last_lock = skew[n] + 241 * lock_frame[n];
      end
    end
    while (now < last_lock + 241 * (expect_frames + 2)) begin
      @(posedge clk);
      if (frame_lock && lock_time < 0) begin
        lock_time = now;
      end
    end
    if (lock_time < 0) begin
      $display("FAIL %s: no frame lock", what);
      errors++;
    end else begin
      $display("%s: frame lock %0d cycles after the last lane locked, %0d frames out", what,
               lock_time - last_lock, frames_out - frames_start);
      if (lock_time - last_lock > 241 + 4) begin
        $display("FAIL %s: frame lock late", what);
        errors++;
      end
    end
    if (frames_out - frames_start < expect_frames) begin
      $display("FAIL %s: %0d frames", what, frames_out - frames_start);
      errors++;
    end
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #1us;
    $fatal(1, "FAIL deskew: no end after 1 us");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL deskew: run ended before the verdict");
    end
  end

  initial begin
    int lost;

    // each lane the last to lock, skews up to 120 words
    run_case("lane 0 last", 60, 0, 120, 17, 3, 1, 1, 1, 4);
    run_case("lane 1 last", 60, 0, 120, 17, 1, 3, 1, 1, 4);
    run_case("lane 2 last", 60, 0, 120, 17, 1, 1, 3, 1, 4);
    run_case("lane 3 last", 60, 0, 120, 17, 1, 1, 1, 3, 4);
    run_case("no skew", 0, 0, 0, 0, 1, 1, 1, 1, 4);
    run_case("skew 120 reversed", 120, 119, 0, 1, 1, 2, 1, 2, 4);

    // a lane one frame late, early or late in skew
    run_case("earliest lane a frame late", 0, 100, 100, 100, 2, 1, 1, 1, 4);
    run_case("latest lane a frame late", 100, 0, 0, 0, 2, 1, 1, 1, 4);
    run_case("middle lane a frame late", 0, 50, 120, 0, 1, 2, 1, 1, 4);

    // lock loss stops the read, relock resumes it
    run_case("before lock loss", 10, 90, 30, 0, 1, 1, 1, 1, 2);
    drop[1] = 1'b1;
    lost = now;
    while (frame_lock && now < lost + 10) begin
      @(posedge clk);
    end
    if (frame_lock || out_valid) begin
      $display("FAIL: read still running after lane 1 lost lock");
      errors++;
    end
    repeat (500) @(posedge clk);
    drop[1] = 1'b0;
    lost = frames_out;
    repeat (241 * 5) @(posedge clk);
    if (frames_out - lost < 3) begin
      $display("FAIL: %0d frames after relock", frames_out - lost);
      errors++;
    end else begin
      $display("relock after loss: %0d frames out", frames_out - lost);
    end

    // lane 1 relocks 20 words before the other markers and 80 before its own, so its age
    // shows no marker yet and the read waits for lane 1's marker
    run_case("before a relock between markers", 0, 60, 0, 0, 1, 1, 1, 1, 2);
    drop[1] = 1'b1;
    repeat (300) @(posedge clk);
    while (now % 241 != 221) begin
      @(negedge clk);
    end
    drop[1] = 1'b0;
    lost = frames_out;
    while (now % 241 != 30) begin
      @(posedge clk);
      if (frame_lock) begin
        $display("FAIL: frame lock at %0d, before the marker of the relocked lane", now);
        errors++;
        break;
      end
    end
    repeat (241 * 5) @(posedge clk);
    if (frames_out - lost < 3) begin
      $display("FAIL: %0d frames after a relock between markers", frames_out - lost);
      errors++;
    end else begin
      $display("relock between markers: %0d frames out", frames_out - lost);
    end

    $display("%0d words and %0d frames checked", words_out, frames_out);
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS deskew");
    end else begin
      $fatal(1, "FAIL deskew: %0d errors", errors);
    end
    $finish;
  end

endmodule
