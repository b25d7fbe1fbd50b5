module tb_lane_cdr;

  // default gains: kp_acq 12, ki_acq 12, kp_trk 10, ki_trk 11
  localparam logic [15:0] GAINS = 16'hBACC;
  localparam real SPREAD = 0.005;
  localparam real SPREAD_RATE = 31.5e3;
  localparam real FREQ_UNIT = 0.5e-6;
  localparam int  CODES_PER_UI = 128;
  localparam real LOCK_ERROR = 0.3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  early = '0;
  logic [3:0]  late = '0;
  logic        hold = 1'b0;
  logic [3:0]  locked = '0;
  logic [3:0]  enable = '1;
  logic [27:0] pi_code;
  logic [63:0] freq_word;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane_cdr #(
      .FREQ_STEER (n == 0)
    ) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .early     (early[n]),
      .late      (late[n]),
      .hold      (hold),
      .locked    (locked[n]),
      .enable    (enable[n]),
      .gains     (GAINS),
      .pi_code   (pi_code[7*n +: 7]),
      .freq_word (freq_word[16*n +: 16])
    );
  end

  always #5 clk = ~clk;

  // phy model
  // Data phase and sampling phase are in UI, a later sample is larger. The PHY latches the code,
  // samples the next word with it and reports the votes a word later.
  real    word_rate = 78.75e6;
  real    spread_phase = 0.0;
  bit     spread_on = 1'b0;
  real    offset_fixed = 0.0;
  real    data_phase [4];
  real    clock_phase = 0.0;
  real    error_now [4];
  real    tx_offset = 0.0;
  logic [6:0] code_q [4];
  int     errors = 0;
  int     words = 0;

  function automatic real wrap(real x);
    real y;
    y = x - $floor(x + 0.5);
    return y;
  endfunction

  function automatic real noise();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      sum += real'($urandom_range(0, 65535)) / 65535.0 - 0.5;
    end
    return sum * 0.06;
  endfunction

  always @(posedge clk) begin
    real e;
    real frac;
    if (spread_on) begin
      frac = spread_phase - $floor(spread_phase);
      tx_offset = SPREAD * ((frac < 0.5) ? 2.0 * frac : 2.0 - 2.0 * frac);
      spread_phase += SPREAD_RATE / word_rate;
    end else begin
      tx_offset = offset_fixed;
    end
    clock_phase += 32.0 * FREQ_UNIT * real'($signed(freq_word[15:0]));
    for (int n = 0; n < 4; n++) begin
      data_phase[n] += 32.0 * tx_offset;
      e = wrap(clock_phase + real'(code_q[n]) / real'(CODES_PER_UI) - data_phase[n]);
      error_now[n] = e;
      e += noise();
      if ($urandom_range(0, 9) == 0) begin
        early[n] <= 1'b0;
        late[n] <= 1'b0;
      end else begin
        early[n] <= (e < 0.0);
        late[n] <= (e >= 0.0);
      end
      code_q[n] <= pi_code[7*n +: 7];
    end
    words++;
  end

  // lock monitor, standing in for the aligner
  int good [4];
  int lock_word [4];
  real worst [4];
  bit track_check = 1'b0;

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        good[n] = 0;
      end else if (error_now[n] < LOCK_ERROR && error_now[n] > -LOCK_ERROR) begin
        good[n]++;
      end else begin
        good[n] = 0;
      end
      if (rst_n && !locked[n] && good[n] >= 241) begin
        locked[n] <= 1'b1;
        lock_word[n] = words;
      end
      if (locked[n] && track_check) begin
        if (error_now[n] > worst[n]) worst[n] = error_now[n];
        if (-error_now[n] > worst[n]) worst[n] = -error_now[n];
      end
    end
  end

  task automatic restart(input real rate, input real start_phase, input bit with_spread, input real offset);
    rst_n = 1'b0;
    locked = '0;
    word_rate = rate;
    spread_phase = start_phase;
    spread_on = with_spread;
    offset_fixed = offset;
    clock_phase = 0.0;
    for (int n = 0; n < 4; n++) begin
      data_phase[n] = 0.5 + 0.13 * n;
      worst[n] = 0.0;
      code_q[n] = '0;
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    words = 0;
    rst_n = 1'b1;
  endtask

  task automatic expect_lock(input int limit, input string what);
    int start;
    start = words;
    while (locked != 4'hF && words - start < limit) begin
      @(posedge clk);
    end
    if (locked != 4'hF) begin
      $display("FAIL %s: locked %b after %0d words", what, locked, limit);
      errors++;
    end else begin
      $display("%s: lanes locked at words %0d %0d %0d %0d", what, lock_word[0], lock_word[1], lock_word[2], lock_word[3]);
    end
  endtask

  task automatic track(input int count, input string what);
    real expected_word;
    track_check = 1'b1;
    repeat (count) @(posedge clk);
    track_check = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (worst[n] > 0.4) begin
        $display("FAIL %s: lane %0d phase error reached %.3f UI", what, n, worst[n]);
        errors++;
      end
    end
    expected_word = tx_offset / FREQ_UNIT;
    $display("%s: worst phase error %.3f %.3f %.3f %.3f UI, offset %.4f%%, freq_word %0d (loop estimate %.0f)",
             what, worst[0], worst[1], worst[2], worst[3], tx_offset * 100.0, $signed(freq_word[15:0]), expected_word);
    if ($itor($signed(freq_word[15:0])) > expected_word + 1500.0 || $itor($signed(freq_word[15:0])) < expected_word - 1500.0) begin
      $display("FAIL %s: frequency word far from the offset", what);
      errors++;
    end
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #750us;
    $fatal(1, "FAIL lane_cdr: no end after 750 us");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL lane_cdr: run ended before the verdict");
    end
  end

  initial begin
    logic [6:0] codes_held [4];
    logic [15:0] freq_held;

    // half a UI of phase error, no frequency error
    restart(78.75e6, 0.0, 1'b0, 0.0);
    expect_lock(400, "acquisition from 0.5 UI");
    track(2000, "static phase");

    // pull-in from a fixed 0.2% offset
    restart(78.75e6, 0.0, 1'b0, 0.002);
    expect_lock(1500, "acquisition at 0.2% offset");

    // power-up at the deepest point of the spread, beyond pull-in
    restart(78.75e6, 0.5, 1'b1, 0.0);
    expect_lock(2500, "power-up at 0.5% offset");

    // full rate spread, three periods
    restart(78.75e6, 0.0, 1'b1, 0.0);
    expect_lock(600, "full rate spread");
    track(3 * 2500, "full rate tracking");

    // low rate spread, three periods
    restart(50.625e6, 0.0, 1'b1, 0.0);
    expect_lock(600, "low rate spread");
    track(3 * 1607, "low rate tracking");

    // hold freezes code and frequency
    hold = 1'b1;
    @(posedge clk);
    #1;
    for (int n = 0; n < 4; n++) begin
      codes_held[n] = pi_code[7*n +: 7];
    end
    freq_held = freq_word[15:0];
    repeat (100) @(posedge clk);
    #1;
    for (int n = 0; n < 4; n++) begin
      if (pi_code[7*n +: 7] !== codes_held[n]) begin
        $display("FAIL hold: lane %0d code moved", n);
        errors++;
      end
    end
    if (freq_word[15:0] !== freq_held) begin
      $display("FAIL hold: frequency word moved");
      errors++;
    end
    hold = 1'b0;

    // a disabled lane stays still
    enable[2] = 1'b0;
    @(posedge clk);
    #1;
    codes_held[2] = pi_code[20:14];
    repeat (50) @(posedge clk);
    #1;
    if (pi_code[20:14] !== codes_held[2]) begin
      $display("FAIL enable: disabled lane moved");
      errors++;
    end
    enable[2] = 1'b1;

    // integral bounds
    force early = 4'hF;
    force late = 4'h0;
    repeat (600) @(posedge clk);
    #1;
    if ($signed(freq_word[15:0]) != 12287) begin
      $display("FAIL bounds: frequency word %0d after early votes", $signed(freq_word[15:0]));
      errors++;
    end
    force early = 4'h0;
    force late = 4'hF;
    repeat (1200) @(posedge clk);
    #1;
    if ($signed(freq_word[15:0]) != -1024) begin
      $display("FAIL bounds: frequency word %0d after late votes", $signed(freq_word[15:0]));
      errors++;
    end
    release early;
    release late;

    // reset clears both integrators
    rst_n = 1'b0;
    #1;
    if (pi_code !== '0 || freq_word !== '0) begin
      $display("FAIL reset: loop state not cleared");
      errors++;
    end

    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS lane_cdr");
    end else begin
      $fatal(1, "FAIL lane_cdr: %0d errors", errors);
    end
    $finish;
  end

endmodule
