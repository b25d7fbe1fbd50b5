module tb_lane_cdr;

  // reset value of CDR_GAIN
  localparam logic [15:0] GAINS = milbank_rx_pkg::CDR_GAIN_RESET;
  localparam real SPREAD = 0.005;
  localparam real SPREAD_RATE = 31.5e3;
  localparam real FREQ_UNIT = 0.5e-6;
  localparam int  CODES_PER_UI = 128;
  localparam real LOCK_ERROR = 0.3;
  localparam real BIT_ERROR = 0.4;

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
  // Data phase and sampling phase are in UI, a later sample is larger. The PHY applies each code
  // code_delay words and each frequency word freq_delay words after they leave the block, samples
  // each word with them and reports its votes a word later. With both delays at N the loop delay D
  // is N + 2 words. The bench's original PHY (legacy) applies the code a word late and the
  // frequency word at once, with 0.035 UI rms noise and no double votes. The PHY of the delay cases
  // has 0.04 UI rms noise and sets both votes on 2% of the words that vote. While the signal is lost
  // the PHY votes on random bits, or not at all.
  real    word_rate = 78.75e6;
  real    spread_phase = 0.0;
  bit     spread_on = 1'b0;
  real    offset_fixed = 0.0;
  real    data_phase [4];
  real    clock_phase = 0.0;
  real    error_now [4];
  real    unwrapped [4];
  real    tx_offset = 0.0;
  real    crystal = 0.0;
  bit     signal_lost = 1'b0;
  bit     random_votes = 1'b0;
  int     code_delay = 1;
  int     freq_delay = 0;
  real    noise_scale = 0.06;
  bit     double_votes = 1'b0;
  logic [6:0]  code_line [4][5];
  logic [15:0] freq_line [5];
  bit     vote_early [4] = '{default: 1'b0};
  int     errors = 0;
  int     words = 0;

  function automatic real wrap(real x);
    real y;
    y = x - $floor(x + 0.5);
    return y;
  endfunction

  // sum of four uniform draws, 0.577 x noise_scale rms
  function automatic real noise();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      sum += real'($urandom_range(0, 65535)) / 65535.0 - 0.5;
    end
    return sum * noise_scale;
  endfunction

  always @(posedge clk) begin
    real e;
    real frac;
    for (int k = 4; k > 0; k--) begin
      freq_line[k] = freq_line[k-1];
      for (int n = 0; n < 4; n++) begin
        code_line[n][k] = code_line[n][k-1];
      end
    end
    freq_line[0] = freq_word[15:0];
    for (int n = 0; n < 4; n++) begin
      code_line[n][0] = pi_code[7*n +: 7];
    end
    if (spread_on) begin
      frac = spread_phase - $floor(spread_phase);
      tx_offset = SPREAD * ((frac < 0.5) ? 2.0 * frac : 2.0 - 2.0 * frac) + crystal;
      spread_phase += SPREAD_RATE / word_rate;
    end else begin
      tx_offset = offset_fixed;
    end
    clock_phase += 32.0 * FREQ_UNIT * real'($signed(freq_line[freq_delay]));
    for (int n = 0; n < 4; n++) begin
      data_phase[n] += 32.0 * tx_offset;
      e = wrap(clock_phase + real'(code_line[n][code_delay]) / real'(CODES_PER_UI) - data_phase[n]);
      unwrapped[n] += wrap(e - error_now[n]);
      error_now[n] = e;
      e += noise();
      if (signal_lost) begin
        e = real'($urandom_range(0, 65535)) / 65535.0 - 0.5;
      end
      if (vote_early[n]) begin
        early[n] <= 1'b1;
        late[n] <= 1'b0;
      end else if ((signal_lost && !random_votes) || $urandom_range(0, 9) == 0) begin
        early[n] <= 1'b0;
        late[n] <= 1'b0;
      end else if (double_votes && $urandom_range(0, 49) == 0) begin
        early[n] <= 1'b1;
        late[n] <= 1'b1;
      end else begin
        early[n] <= (e < 0.0);
        late[n] <= (e >= 0.0);
      end
    end
    words++;
  end

  // lock monitor, standing in for the aligner
  // A lane locks after 241 words in a row within 0.3 UI and takes the UI it then samples as its
  // own. Every 241st word after that is its marker slot, missed when the sampling point lies 0.4 UI
  // or more from that UI's centre (a slip included), and four misses in a row unlock it. A locked
  // lane is error-free from the end of a run of 241 words within 0.3 UI of its UI and stops being
  // so at any word 0.4 UI or more away. While the signal is lost the data carry no markers, so no
  // lane locks or is error-free and every marker slot is missed. An unlocked lane does not lock while
  // hold is set, because the aligner is then in reset with the datapath.
  int  good [4];
  int  lock_word [4];
  int  clean_from [4];
  int  slot [4];
  int  misses [4];
  real reference [4];
  real worst [4];
  bit  track_check = 1'b0;

  always @(posedge clk) begin
    real deviation;
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        good[n] = 0;
        clean_from[n] = -1;
      end else if (!locked[n]) begin
        if (!hold && !signal_lost && error_now[n] < LOCK_ERROR && error_now[n] > -LOCK_ERROR) begin
          good[n]++;
        end else begin
          good[n] = 0;
        end
        if (good[n] >= 241) begin
          locked[n] <= 1'b1;
          lock_word[n] = words;
          clean_from[n] = words;
          reference[n] = unwrapped[n] - error_now[n];
          slot[n] = 0;
          misses[n] = 0;
        end
      end else begin
        deviation = unwrapped[n] - reference[n];
        if (!signal_lost && deviation < LOCK_ERROR && deviation > -LOCK_ERROR) begin
          good[n]++;
        end else begin
          good[n] = 0;
        end
        if (signal_lost || deviation >= BIT_ERROR || deviation <= -BIT_ERROR) begin
          clean_from[n] = -1;
        end else if (clean_from[n] < 0 && good[n] >= 241) begin
          clean_from[n] = words;
        end
        slot[n]++;
        if (slot[n] == 241) begin
          slot[n] = 0;
          misses[n] = (signal_lost || deviation >= BIT_ERROR || deviation <= -BIT_ERROR) ? misses[n] + 1 : 0;
          if (misses[n] == 4) begin
            locked[n] <= 1'b0;
            good[n] = 0;
            clean_from[n] = -1;
          end
        end
        if (track_check) begin
          if (error_now[n] > worst[n]) worst[n] = error_now[n];
          if (-error_now[n] > worst[n]) worst[n] = -error_now[n];
        end
      end
    end
  end

  // a delay of -1 selects the legacy PHY
  task automatic phy_delay(input int delay);
    if (delay < 0) begin
      code_delay = 1;
      freq_delay = 0;
      noise_scale = 0.06;
      double_votes = 1'b0;
    end else begin
      code_delay = delay;
      freq_delay = delay;
      noise_scale = 0.0693;
      double_votes = 1'b1;
    end
  endtask

  task automatic restart(input real rate, input real start_phase, input bit with_spread, input real offset,
                         input int delay = -1);
    rst_n = 1'b0;
    locked = '0;
    phy_delay(delay);
    word_rate = rate;
    spread_phase = start_phase;
    spread_on = with_spread;
    offset_fixed = offset;
    clock_phase = 0.0;
    for (int k = 0; k < 5; k++) begin
      freq_line[k] = '0;
      for (int n = 0; n < 4; n++) begin
        code_line[n][k] = '0;
      end
    end
    for (int n = 0; n < 4; n++) begin
      data_phase[n] = 0.5 + 0.13 * n;
      worst[n] = 0.0;
      unwrapped[n] = 0.0;
      error_now[n] = 0.0;
      vote_early[n] = 1'b0;
      lock_word[n] = -1;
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

  // figures of the specification's table, slowest lane
  int  table_lock_phase [6];
  int  table_lock_offset [6];
  int  table_lock_spread [6];
  real table_track_full [6];
  real table_track_low [6];

  function automatic int slowest_lock();
    int slowest;
    slowest = 0;
    for (int n = 0; n < 4; n++) begin
      if (lock_word[n] < 0) return -1;
      if (lock_word[n] > slowest) slowest = lock_word[n];
    end
    return slowest;
  endfunction

  function automatic string lock_text(input int word);
    return (word < 0) ? "no lock" : $sformatf("%0d words", word);
  endfunction

  function automatic real worst_lane();
    real largest;
    largest = 0.0;
    for (int n = 0; n < 4; n++) begin
      if (worst[n] > largest) largest = worst[n];
    end
    return largest;
  endfunction

  function automatic int us_words(input real us);
    return int'(us * 1.0e-6 * word_rate);
  endfunction

  // the table's cases at one PHY delay, with their original word limits on the legacy PHY and the
  // lock bound at the delays
  task automatic table_cases(input int delay);
    string label;
    int    bound_full;
    int    bound_low;
    int    slot;
    bit    legacy;
    legacy = delay < 0;
    slot = legacy ? 5 : delay;
    label = legacy ? "legacy PHY: " : $sformatf("PHY delay %0d: ", delay);
    bound_full = int'(LOCK_BOUND_US * 1.0e-6 * 78.75e6);
    bound_low = int'(LOCK_BOUND_US * 1.0e-6 * 50.625e6);

    // half a UI of phase error, no frequency error
    restart(78.75e6, 0.0, 1'b0, 0.0, delay);
    expect_lock(legacy ? 400 : bound_full, {label, "acquisition from 0.5 UI"});
    table_lock_phase[slot] = slowest_lock();
    track(2000, {label, "static phase"});

    // pull-in from a fixed 0.2% offset
    restart(78.75e6, 0.0, 1'b0, 0.002, delay);
    expect_lock(legacy ? 1500 : bound_full, {label, "acquisition at 0.2% offset"});
    table_lock_offset[slot] = slowest_lock();

    // power-up at the deepest point of the spread, beyond pull-in
    restart(78.75e6, 0.5, 1'b1, 0.0, delay);
    expect_lock(legacy ? 2500 : bound_full, {label, "power-up at 0.5% offset"});
    table_lock_spread[slot] = slowest_lock();

    // full rate spread, three periods
    restart(78.75e6, 0.0, 1'b1, 0.0, delay);
    expect_lock(legacy ? 600 : bound_full, {label, "full rate spread"});
    track(3 * 2500, {label, "full rate tracking"});
    table_track_full[slot] = worst_lane();

    // low rate spread, three periods
    restart(50.625e6, 0.0, 1'b1, 0.0, delay);
    expect_lock(legacy ? 600 : bound_low, {label, "low rate spread"});
    track(3 * 1607, {label, "low rate tracking"});
    table_track_low[slot] = worst_lane();
  endtask

  // pull-in after rst_link_n
  // Every lane must be error-free from at most LOCK_BOUND_US after the release to the end of the
  // window. The 40.96 us lock timer must also cover what follows the bench's lock: the aligner's
  // second marker a frame later and the deskew and frame lock of the link, two frames (9.52 us at
  // the low rate) and 11 clk_ref cycles in the rate switch budget, so 30 us leaves about 1 us.
  localparam real LOCK_BOUND_US = 30.0;
  localparam real WINDOW_US = 82.0;
  localparam real UNWIND_BOUND_US = 20.0;

  function automatic string clean_text(input int start);
    string text;
    text = "";
    for (int n = 0; n < 4; n++) begin
      if (clean_from[n] < 0) begin
        text = {text, " never"};
      end else begin
        text = {text, $sformatf(" %.1f", real'(clean_from[n] - start) / word_rate * 1.0e6)};
      end
    end
    return text;
  endfunction

  task automatic observe(input int start, input real window_us, input real limit_us, input string what, input bit quiet,
                         output bit ok, output real slowest_us);
    int limit;
    limit = us_words(limit_us);
    while (words - start < us_words(window_us)) begin
      @(posedge clk);
    end
    ok = 1'b1;
    slowest_us = 0.0;
    for (int n = 0; n < 4; n++) begin
      if (clean_from[n] < 0 || clean_from[n] - start > limit) begin
        ok = 1'b0;
      end else if (real'(clean_from[n] - start) / word_rate * 1.0e6 > slowest_us) begin
        slowest_us = real'(clean_from[n] - start) / word_rate * 1.0e6;
      end
    end
    if (!ok) begin
      errors++;
      $display("FAIL %s: lanes error-free from%s us, limit %.0f us, window %.0f us, freq_word %0d", what,
               clean_text(start), limit_us, window_us, $signed(freq_word[15:0]));
    end else if (!quiet) begin
      $display("%s: lanes error-free from%s us", what, clean_text(start));
    end
  endtask

  function automatic string rate_name(input real rate);
    return (rate > 60.0e6) ? "full rate" : "low rate";
  endfunction

  function automatic string vote_name(input bit random);
    return random ? "random votes" : "no votes";
  endfunction

  // (a) steady offsets, every PHY delay, both rates
  int widest_residual = 0;

  task automatic steady_offsets();
    localparam int OFFSETS [6] = '{500, 1000, 2000, 3000, 4000, 5000};
    real rates [2];
    bit  ok;
    real slowest;
    int  failed;
    rates = '{78.75e6, 50.625e6};
    failed = 0;
    foreach (rates[r]) begin
      for (int delay = 0; delay <= 4; delay++) begin
        foreach (OFFSETS[o]) begin
          restart(rates[r], 0.0, 1'b0, real'(OFFSETS[o]) * 1.0e-6, delay);
          observe(0, WINDOW_US, LOCK_BOUND_US, $sformatf("steady %0d ppm slow, %s, PHY delay %0d", OFFSETS[o],
                  rate_name(rates[r]), delay), 1'b0, ok, slowest);
          if (!ok) failed++;
          // lanes 1 to 3 share lane 0's clock here, so their integral carries no residual
          for (int n = 1; n < 4; n++) begin
            if ($signed(freq_word[16*n +: 16]) > 768 || $signed(freq_word[16*n +: 16]) < -768) begin
              $display("FAIL steady %0d ppm slow, %s, PHY delay %0d: lane %0d integral at %0d LSB of frequency word",
                       OFFSETS[o], rate_name(rates[r]), delay, n, $signed(freq_word[16*n +: 16]));
              errors++;
            end
            if ($signed(freq_word[16*n +: 16]) > widest_residual) widest_residual = $signed(freq_word[16*n +: 16]);
            if (-$signed(freq_word[16*n +: 16]) > widest_residual) widest_residual = -$signed(freq_word[16*n +: 16]);
          end
        end
      end
    end
    $display("steady offsets: %0d of 60 points failed, lanes 1 to 3 integral within %0d LSB of frequency word", failed,
             widest_residual);
  endtask

  // (b) releases at random points of the spread
  task automatic spread_releases(input int count, input int targeted);
    bit    ok;
    real   slowest;
    real   rate;
    real   start_phase;
    int    delay;
    int    failed;
    real   slowest_all;
    string slowest_case;
    failed = 0;
    slowest_all = 0.0;
    slowest_case = "";
    for (int i = 0; i < count + targeted; i++) begin
      if (i < count) begin
        rate = $urandom_range(0, 1) ? 78.75e6 : 50.625e6;
        start_phase = real'($urandom_range(0, 9999)) / 10000.0;
        delay = $urandom_range(0, 4);
      end else begin
        // low rate, the longest delays, released near the 0.5% end
        rate = 50.625e6;
        start_phase = 0.45 + real'($urandom_range(0, 999)) / 10000.0;
        delay = (i % 2 == 0) ? 3 : 4;
      end
      restart(rate, start_phase, 1'b1, 0.0, delay);
      for (int n = 0; n < 4; n++) begin
        data_phase[n] = real'($urandom_range(0, 999)) / 1000.0;
      end
      observe(0, WINDOW_US, LOCK_BOUND_US, $sformatf("spread release %0d at phase %.4f (offset %.3f%%), %s, PHY delay %0d",
              i, start_phase, 100.0 * SPREAD * ((start_phase < 0.5) ? 2.0 * start_phase : 2.0 - 2.0 * start_phase),
              rate_name(rate), delay), 1'b1, ok, slowest);
      if (!ok) begin
        failed++;
      end else if (slowest > slowest_all) begin
        slowest_all = slowest;
        slowest_case = $sformatf("release %0d, %s, PHY delay %0d", i, rate_name(rate), delay);
      end
    end
    $display("spread releases: %0d of %0d failed, slowest of the others error-free after %.1f us (%s)", failed,
             count + targeted, slowest_all, slowest_case);
  endtask

  // (c) a data lane wound up by early votes while the link is locked
  task automatic wound_up_lane();
    real rates [2];
    bit  ok;
    real slowest;
    int  held [4];
    int  start;
    rates = '{78.75e6, 50.625e6};
    foreach (rates[r]) begin
      for (int lane = 1; lane < 4; lane++) begin
        // pull in at a delay of one word, then lengthen it to four
        restart(rates[r], 0.0, 1'b0, 0.001, 1);
        while (words < us_words(LOCK_BOUND_US) && (clean_from[0] < 0 || clean_from[1] < 0 || clean_from[2] < 0
               || clean_from[3] < 0)) begin
          @(posedge clk);
        end
        phy_delay(4);
        repeat (us_words(10.0)) @(posedge clk);
        if (clean_from[0] < 0 || clean_from[1] < 0 || clean_from[2] < 0 || clean_from[3] < 0) begin
          $display("FAIL wind-up of lane %0d, %s: not error-free at 0.1%% offset and PHY delay 4 before it, lanes error-free from%s us",
                   lane, rate_name(rates[r]), clean_text(0));
          errors++;
          continue;
        end
        held = clean_from;
        vote_early[lane] = 1'b1;
        repeat (300) @(posedge clk);
        vote_early[lane] = 1'b0;
        start = words;
        $display("wind-up of lane %0d, %s, PHY delay 4: integral about %0d after 300 early votes", lane,
                 rate_name(rates[r]), 64 * $signed(freq_word[16*lane +: 16]));
        observe(start, 60.0, UNWIND_BOUND_US, $sformatf("wind-up of lane %0d, %s, PHY delay 4, after its eye votes again",
                lane, rate_name(rates[r])), 1'b0, ok, slowest);
        for (int n = 0; n < 4; n++) begin
          if (n != lane && clean_from[n] != held[n]) begin
            $display("FAIL wind-up of lane %0d, %s: lane %0d made errors", lane, rate_name(rates[r]), n);
            errors++;
          end
        end
      end
    end
  endtask

  // (d) loss of the signal after lock
  // Every lane must be error-free within two lock-timer spans of the signal's return. An expiry can
  // fall at the return and retrain, and a second one without lock would fall back to the low rate.
  localparam real LOCK_TIMER_US = 40.96;
  localparam real RETURN_BOUND_US = 2.0 * LOCK_TIMER_US;
  localparam real RETURN_WINDOW_US = 100.0;
  localparam real LOCKED_RUN_US = 41.0;

  // words since every lane became error-free, -1 while one is not
  function automatic int clean_words();
    int latest;
    latest = 0;
    for (int n = 0; n < 4; n++) begin
      if (clean_from[n] < 0) return -1;
      if (clean_from[n] > latest) latest = clean_from[n];
    end
    return words - latest;
  endfunction

  task automatic signal_losses(input int count);
    bit    ok;
    real   slowest;
    real   rate;
    real   start_phase;
    int    delay;
    real   loss_us;
    real   offset_lost;
    int    start;
    int    failed;
    real   slowest_all;
    string slowest_case;
    string label;
    failed = 0;
    slowest_all = 0.0;
    slowest_case = "";
    for (int i = 0; i < count; i++) begin
      rate = $urandom_range(0, 1) ? 78.75e6 : 50.625e6;
      start_phase = real'($urandom_range(0, 9999)) / 10000.0;
      delay = ($urandom_range(0, 3) == 0) ? 3 : 4;
      crystal = (real'($urandom_range(0, 200)) - 100.0) * 1.0e-6;
      random_votes = $urandom_range(0, 1);
      loss_us = real'($urandom_range(13000, 39000)) / 1000.0;
      restart(rate, start_phase, 1'b1, 0.0, delay);
      for (int n = 0; n < 4; n++) begin
        data_phase[n] = real'($urandom_range(0, 999)) / 1000.0;
      end

      // lock, then run error-free for 41 us
      while (clean_words() < us_words(LOCKED_RUN_US) && words < us_words(2.0 * LOCK_BOUND_US + LOCKED_RUN_US)) begin
        @(posedge clk);
      end
      if (clean_words() < us_words(LOCKED_RUN_US)) begin
        $display("FAIL signal loss %0d, %s, PHY delay %0d: no error-free run of %.0f us that starts within %.0f us of the release, lanes error-free from%s us",
                 i, rate_name(rate), delay, LOCKED_RUN_US, 2.0 * LOCK_BOUND_US, clean_text(0));
        errors++;
        ok = 1'b0;
      end else begin
        // loss, with the transmitter sweeping on
        offset_lost = tx_offset;
        signal_lost = 1'b1;
        repeat (us_words(loss_us)) @(posedge clk);
        signal_lost = 1'b0;
        if (us_words(loss_us) >= 5 * 241 && locked != '0) begin
          $display("FAIL signal loss %0d: locked %b after %.1f us without markers", i, locked, loss_us);
          errors++;
        end

        start = words;
        label = $sformatf("signal loss %0d, %s, PHY delay %0d, %s, %.1f us from offset %.3f%% to %.3f%%, crystal %.0f ppm",
                          i, rate_name(rate), delay, vote_name(random_votes), loss_us, offset_lost * 100.0,
                          tx_offset * 100.0, crystal * 1.0e6);
        observe(start, RETURN_WINDOW_US, RETURN_BOUND_US, label, 1'b1, ok, slowest);
      end
      if (!ok) begin
        failed++;
      end else if (slowest > slowest_all) begin
        slowest_all = slowest;
        slowest_case = $sformatf("loss %0d, %s, PHY delay %0d, %s", i, rate_name(rate), delay,
                                 vote_name(random_votes));
      end
    end
    crystal = 0.0;
    $display("signal loss: %0d of %0d failed, slowest of the others error-free after %.1f us (%s)", failed, count,
             slowest_all, slowest_case);
  endtask

  // (e) forced rate switches in the spread
  // A switch resets the datapath: hold rises and every aligner unlocks in the same word, the rate
  // changes at the mux select 0.32 us later, and hold falls at 0.76 us (the first four lines of the
  // rate switch lock table, 19 clk_ref cycles). Frame lock must follow within 400 clk_ref cycles
  // (16 us) of the write. After the bench's lock the aligner can wait up to a frame for its second
  // marker, and deskew and frame lock take 0.48 us, so every lane must lock within 14.76 us less one
  // frame of the release (10.0 us at the low rate, 11.7 us at full rate) and stay locked and
  // error-free until the next write. At its lock lane 0's frequency word must lie within 0.05% of
  // the transmitter, the offset that the proportional path holds at kp_acq.
  // A switch that fails at a PHY delay of 2 to 4 words is a listed miss of the design (README, open
  // items): it is reported and counted, and the bench fails only when such misses exceed 5% of the
  // switches at those delays. Every failed switch at a delay of 0 or 1 fails the bench.
  localparam real SWITCH_LIMIT_US = 16.0;
  localparam real SWITCH_SELECT_US = 0.32;
  localparam real SWITCH_HOLD_US = 0.76;
  localparam real FRAME_LOCK_US = 0.48;
  localparam int  FRAME_WORDS = 241;
  localparam real CAPTURE = 0.0005;
  localparam int  TRACE_STEP = 64;
  localparam int  LISTED_DELAY = 2;
  localparam real LISTED_SHARE = 0.05;

  function automatic string slope_name(input bit falling);
    return falling ? "falling" : "rising";
  endfunction

  function automatic string lane_words(input int word [4], input int start);
    string text;
    text = "";
    for (int n = 0; n < 4; n++) begin
      text = {text, (word[n] < 0) ? " -" : $sformatf(" %0d", word[n] - start)};
    end
    return text;
  endfunction

  task automatic rate_switches(input int count, input int switches);
    real   rate;
    int    delay;
    int    bound;
    int    start;
    int    write_word;
    int    next_write;
    int    latest;
    bit    late;
    bit    done;
    int    first_lock [4];
    int    lost_word [4];
    int    error_word [4];
    real   frequency_error;
    real   written_offset;
    bit    written_falling;
    int    written_word;
    bit    ok;
    string label;
    string verdict;
    int    traces;
    int    trace_count;
    int    trace_at [64];
    int    trace_word [64];
    int    trace_offset [64];
    int    run;
    int    failed;
    int    failed_runs;
    int    listed;
    int    listed_runs;
    int    late_count;
    int    missing;
    int    lost_count;
    int    error_count;
    int    far_count;
    int    beyond_share;
    int    count_by [2][5];
    int    slowest_by [2][5];
    real   worst_frequency;
    string worst_frequency_case;
    traces = 0;
    run = 0;
    failed = 0;
    failed_runs = 0;
    listed = 0;
    listed_runs = 0;
    late_count = 0;
    missing = 0;
    lost_count = 0;
    error_count = 0;
    far_count = 0;
    beyond_share = 0;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d <= 4; d++) begin
        count_by[r][d] = 0;
        slowest_by[r][d] = 0;
      end
    end
    worst_frequency = 0.0;
    worst_frequency_case = "";
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 11))
        0: delay = 0;
        1: delay = 1;
        2: delay = 2;
        3, 4, 5: delay = 3;
        default: delay = 4;
      endcase
      crystal = (real'($urandom_range(0, 200)) - 100.0) * 1.0e-6;
      restart(78.75e6, real'($urandom_range(0, 9999)) / 10000.0, 1'b1, 0.0, delay);
      for (int n = 0; n < 4; n++) begin
        data_phase[n] = real'($urandom_range(0, 999)) / 1000.0;
      end

      // lock, then run error-free for 41 us and two frames
      while (clean_words() < us_words(LOCKED_RUN_US) + 2 * FRAME_WORDS
             && words < us_words(2.0 * LOCK_BOUND_US + LOCKED_RUN_US) + 2 * FRAME_WORDS) begin
        @(posedge clk);
      end
      if (clean_words() < us_words(LOCKED_RUN_US) + 2 * FRAME_WORDS) begin
        $display("FAIL rate switch run %0d, PHY delay %0d: no error-free run before the first switch, lanes error-free from%s us",
                 i, delay, clean_text(0));
        errors++;
        failed_runs++;
        ok = 1'b0;
      end else begin
        ok = 1'b1;
        next_write = words + $urandom_range(0, 3 * FRAME_WORDS);
      end

      for (int s = 0; s < switches && ok; s++) begin
        rate = (s % 2 == 0) ? 50.625e6 : 78.75e6;

        while (words < next_write) begin
          @(posedge clk);
        end

        // datapath reset, the rate changing while held
        @(negedge clk);
        write_word = words;
        written_offset = tx_offset;
        written_falling = (spread_phase - $floor(spread_phase)) >= 0.5;
        written_word = $signed(freq_word[15:0]);
        hold = 1'b1;
        locked = '0;
        for (int n = 0; n < 4; n++) begin
          good[n] = 0;
          clean_from[n] = -1;
          lock_word[n] = -1;
          first_lock[n] = -1;
          lost_word[n] = -1;
          error_word[n] = -1;
        end
        trace_count = 0;
        repeat (us_words(SWITCH_SELECT_US)) @(posedge clk);
        word_rate = rate;
        for (int n = 0; n < 4; n++) begin
          data_phase[n] = real'($urandom_range(0, 999)) / 1000.0;
        end
        repeat (us_words(SWITCH_HOLD_US - SWITCH_SELECT_US)) @(posedge clk);
        @(negedge clk);
        hold = 1'b0;
        start = words;
        bound = us_words(SWITCH_LIMIT_US - SWITCH_HOLD_US - FRAME_LOCK_US) - FRAME_WORDS;
        label = $sformatf("rate switch %0d.%0d to %s, PHY delay %0d, written at %.3f%% %s with freq_word %0d, crystal %.0f ppm",
                          i, s, rate_name(rate), delay, written_offset * 100.0, slope_name(written_falling),
                          written_word, crystal * 1.0e6);

        // lock, then locked and error-free up to the next write
        next_write = -1;
        late = 1'b0;
        done = 1'b0;
        frequency_error = 0.0;
        while (!done) begin
          @(negedge clk);
          if ((words - start) % TRACE_STEP == 0 && trace_count < 64) begin
            trace_at[trace_count] = words - start;
            trace_word[trace_count] = $signed(freq_word[15:0]);
            trace_offset[trace_count] = int'(tx_offset / FREQ_UNIT);
            trace_count++;
          end
          for (int n = 0; n < 4; n++) begin
            if (first_lock[n] < 0 && locked[n]) begin
              first_lock[n] = lock_word[n];
              if (n == 0) frequency_error = real'($signed(freq_word[15:0])) - tx_offset / FREQ_UNIT;
            end else if (first_lock[n] >= 0 && lost_word[n] < 0 && !locked[n]) begin
              lost_word[n] = words;
            end
            if (first_lock[n] >= 0 && error_word[n] < 0 && clean_from[n] != first_lock[n]) begin
              error_word[n] = words;
            end
          end
          if (next_write < 0 && first_lock[0] >= 0 && first_lock[1] >= 0 && first_lock[2] >= 0 && first_lock[3] >= 0) begin
            latest = 0;
            for (int n = 0; n < 4; n++) begin
              if (first_lock[n] > latest) latest = first_lock[n];
            end
            next_write = latest + FRAME_WORDS + $urandom_range(0, 3 * FRAME_WORDS);
          end
          if (next_write < 0 && words - start > bound) late = 1'b1;
          done = late ? next_write >= 0 || words - start >= us_words(LOCK_TIMER_US) : next_write >= 0 && words >= next_write;
        end

        // verdict
        run++;
        if (delay >= LISTED_DELAY) listed_runs++;
        ok = !late && lost_word[0] < 0 && lost_word[1] < 0 && lost_word[2] < 0 && lost_word[3] < 0
             && error_word[0] < 0 && error_word[1] < 0 && error_word[2] < 0 && error_word[3] < 0
             && frequency_error <= CAPTURE / FREQ_UNIT && frequency_error >= -CAPTURE / FREQ_UNIT;
        if (next_write >= 0) begin
          if (latest - start > slowest_by[rate > 60.0e6][delay]) slowest_by[rate > 60.0e6][delay] = latest - start;
          count_by[rate > 60.0e6][delay]++;
          if (latest - start > us_words(46 * 0.04) + FRAME_WORDS) beyond_share++;
          if (frequency_error > worst_frequency || -frequency_error > worst_frequency) begin
            worst_frequency = (frequency_error < 0.0) ? -frequency_error : frequency_error;
            worst_frequency_case = label;
          end
        end
        if (!ok) begin
          failed++;
          if (delay >= LISTED_DELAY) begin
            listed++;
            verdict = "MISS (listed)";
          end else begin
            errors++;
            verdict = "FAIL";
          end
          if (late) late_count++;
          if (next_write < 0) missing++;
          if (lost_word[0] >= 0 || lost_word[1] >= 0 || lost_word[2] >= 0 || lost_word[3] >= 0) lost_count++;
          if (error_word[0] >= 0 || error_word[1] >= 0 || error_word[2] >= 0 || error_word[3] >= 0) error_count++;
          if (frequency_error > CAPTURE / FREQ_UNIT || frequency_error < -CAPTURE / FREQ_UNIT) far_count++;
          $display("%s %s: lanes locked at words%s after the release (bound %0d), lost lock at%s, first error at%s",
                   verdict, label, lane_words(first_lock, start), bound, lane_words(lost_word, start), lane_words(error_word, start));
          $display("  lane 0 frequency error at lock %s, freq_word %0d and transmitter %.0f LSB at word %0d",
                   (first_lock[0] < 0) ? "none" : $sformatf("%.0f LSB", frequency_error), $signed(freq_word[15:0]),
                   tx_offset / FREQ_UNIT, words - start);
          if (traces < 4) begin
            traces++;
            for (int k = 0; k < trace_count; k += 4) begin
              string line;
              line = "";
              for (int j = k; j < k + 4 && j < trace_count; j++) begin
                line = {line, $sformatf("  %5d: %6d %6d", trace_at[j], trace_word[j], trace_offset[j])};
              end
              $display("  trace (words from release: freq_word, transmitter)%s", line);
            end
          end
        end
      end
    end
    crystal = 0.0;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d <= 4; d++) begin
        $display("rate switches to %s, PHY delay %0d: %0d locked, slowest %0d words (%.2f us) after the release",
                 rate_name((r == 1) ? 78.75e6 : 50.625e6), d, count_by[r][d], slowest_by[r][d],
                 real'(slowest_by[r][d]) / ((r == 1) ? 78.75 : 50.625));
      end
    end
    $display("rate switches: %0d of %0d switches failed (%0d locked late, %0d of them not within %.2f us, %0d lost lock, %0d made errors, %0d locked beyond %.0f LSB), %0d of %0d runs without their first switch",
             failed, run, late_count, missing, LOCK_TIMER_US, lost_count, error_count, far_count, CAPTURE / FREQ_UNIT, failed_runs,
             count);
    $display("rate switches: %0d of %0d switches at PHY delay 0 and 1 failed, %0d of %0d at PHY delay 2 to 4 missed (listed, bound %.0f%%)",
             failed - listed, run - listed_runs, listed, listed_runs, 100.0 * LISTED_SHARE);
    if (real'(listed) > LISTED_SHARE * real'(listed_runs)) begin
      $display("FAIL rate switches: %0d misses at PHY delay 2 to 4 exceed %.0f%% of %0d switches", listed,
               100.0 * LISTED_SHARE, listed_runs);
      errors++;
    end
    $display("rate switches: %0d locks later than 46 clk_ref cycles and a frame, worst lane 0 frequency error at lock %.0f LSB (%s)",
             beyond_share, worst_frequency, worst_frequency_case);
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #300ms;
    $fatal(1, "FAIL lane_cdr: no end after 300 ms");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL lane_cdr: run ended before the verdict");
    end
  end

  initial begin
    logic [6:0] codes_held [4];
    logic [15:0] freq_held;

    // the table on the legacy PHY, then the checks that follow from its last state
    table_cases(-1);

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

    // the table at every PHY delay
    for (int delay = 0; delay <= 4; delay++) begin
      table_cases(delay);
    end

    steady_offsets();
    spread_releases(600, 80);
    wound_up_lane();
    signal_losses(400);
    rate_switches(500, 16);

    for (int slot = 0; slot <= 5; slot++) begin
      $display("TABLE %s: lock from 0.5 UI %s, from 0.2%% %s, from the 0.5%% end of the spread %s, tracking %.3f UI full rate, %.3f UI low rate",
               (slot == 5) ? "legacy PHY" : $sformatf("PHY delay %0d", slot), lock_text(table_lock_phase[slot]),
               lock_text(table_lock_offset[slot]), lock_text(table_lock_spread[slot]), table_track_full[slot],
               table_track_low[slot]);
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
