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

  // The clock stops low when clock_on falls, as clk_link does when its word clock is lost.
  bit clock_on = 1'b1;

  always #5 if (clock_on || clk) clk = ~clk;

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
  event   word_sampled;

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
    -> word_sampled;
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

  // The monitor runs after the PHY model in every word, so that it reads the word just sampled
  // whatever order the simulator gives the two processes.
  always @(word_sampled) begin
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

  // (e) forced rate switches and (f) clock losses in the spread
  // Frame lock must return within 400 clk_ref cycles at the largest lane skew that the deskew
  // accepts (120 words). After the bench's lock the aligner waits up to a frame for its second
  // marker, then the deskew starts (8 cycles at 16 words of skew, and the other 104 words at the
  // word rate) and frame lock is seen 4 cycles later. Of a switch's 400 cycles the rate switch table
  // spends 19 up to the release (the hold of 0.76 us below), which leaves 369 cycles (14.76 us) less
  // 345 words: 402 words at the low rate and 817 at full rate. After a loss the release comes 38
  // cycles after the declaration, which leaves 350 cycles (14.0 us) less 345 words: 363 words at the
  // low rate and 757 at full rate.
  localparam real REF_US = 0.04;
  localparam int  LOCK_LIMIT = 400;
  localparam int  SWITCH_RELEASE = 19;
  localparam int  LOSS_RELEASE = 38;
  localparam int  DESKEW_START = 8;
  localparam int  FRAME_LOCK_SEEN = 4;
  localparam int  SKEW_EXTRA = 104;
  localparam int  FRAME_WORDS = 241;
  localparam real SWITCH_SELECT_US = 0.32;
  localparam real CAPTURE = 0.0005;
  localparam int  TRACE_STEP = 64;
  localparam int  RESTART_WORDS = 8;
  localparam real FULL_RATE = 78.75e6;
  localparam real LOW_RATE = 50.625e6;

  function automatic int lock_bound(input int release_cycles, input real rate);
    real us;
    us = REF_US * real'(LOCK_LIMIT - release_cycles - DESKEW_START - FRAME_LOCK_SEEN);
    return int'($floor(us * 1.0e-6 * rate)) - SKEW_EXTRA - FRAME_WORDS;
  endfunction

  function automatic real any_phase();
    return real'($urandom_range(0, 65535)) / 65536.0 - 0.5;
  endfunction

  function automatic string slope_name(input bit falling);
    return falling ? "falling" : "rising";
  endfunction

  function automatic bit spread_falling();
    return (spread_phase - $floor(spread_phase)) >= 0.5;
  endfunction

  function automatic string lane_words(input int word [4], input int start);
    string text;
    text = "";
    for (int n = 0; n < 4; n++) begin
      text = {text, (word[n] < 0) ? " -" : $sformatf(" %0d", word[n] - start)};
    end
    return text;
  endfunction

  // datapath reset: the aligners unlock with it
  task automatic reset_datapath();
    hold = 1'b1;
    locked = '0;
    for (int n = 0; n < 4; n++) begin
      good[n] = 0;
      clean_from[n] = -1;
      lock_word[n] = -1;
    end
  endtask

  // lock at full rate in the spread, then an error-free run of 41 us and two frames
  real noise_rms = 0.04;

  task automatic locked_start(input int delay, output bit ok);
    crystal = (real'($urandom_range(0, 200)) - 100.0) * 1.0e-6;
    restart(FULL_RATE, real'($urandom_range(0, 9999)) / 10000.0, 1'b1, 0.0, delay);
    noise_rms = real'($urandom_range(2000, 6000)) / 100000.0;
    noise_scale = noise_rms * $sqrt(3.0);
    for (int n = 0; n < 4; n++) begin
      data_phase[n] = any_phase();
    end
    while (clean_words() < us_words(LOCKED_RUN_US) + 2 * FRAME_WORDS
           && words < us_words(2.0 * LOCK_BOUND_US + LOCKED_RUN_US) + 2 * FRAME_WORDS) begin
      @(posedge clk);
    end
    ok = clean_words() >= us_words(LOCKED_RUN_US) + 2 * FRAME_WORDS;
  endtask

  // watch from a release
  // Records each lane's lock and its first loss of lock or error after it, up to the next event,
  // which falls span words after the last lane's lock. A late lock is awaited up to the lock timer.
  int  first_lock [4];
  int  lost_word [4];
  int  error_word [4];
  real frequency_error;
  int  latest;
  bit  lock_late;
  int  next_event;
  int  trace_count;
  int  trace_at [64];
  int  trace_word [64];
  int  trace_offset [64];

  task automatic watch_lock(input int start, input int bound, input int span);
    bit done;
    for (int n = 0; n < 4; n++) begin
      first_lock[n] = -1;
      lost_word[n] = -1;
      error_word[n] = -1;
    end
    frequency_error = 0.0;
    latest = -1;
    lock_late = 1'b0;
    next_event = -1;
    trace_count = 0;
    done = 1'b0;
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
      if (next_event < 0 && first_lock[0] >= 0 && first_lock[1] >= 0 && first_lock[2] >= 0 && first_lock[3] >= 0) begin
        latest = 0;
        for (int n = 0; n < 4; n++) begin
          if (first_lock[n] > latest) latest = first_lock[n];
        end
        next_event = latest + span;
      end
      if (next_event < 0 && words - start > bound) lock_late = 1'b1;
      done = (next_event >= 0) ? words >= next_event : words - start >= us_words(LOCK_TIMER_US);
    end
  endtask

  function automatic bit any_set(input int word [4]);
    return word[0] >= 0 || word[1] >= 0 || word[2] >= 0 || word[3] >= 0;
  endfunction

  function automatic bit far_at_lock();
    return frequency_error > CAPTURE / FREQ_UNIT || frequency_error < -CAPTURE / FREQ_UNIT;
  endfunction

  // a run goes on after a late lock or a far frequency, but not after a lane lost lock or made errors
  function automatic bit link_locked();
    return latest >= 0 && !any_set(lost_word) && !any_set(error_word);
  endfunction

  function automatic bit watch_ok();
    return !lock_late && !any_set(lost_word) && !any_set(error_word) && !far_at_lock();
  endfunction

  function automatic string watch_text(input int start, input int bound);
    return $sformatf("lanes locked at words%s after the release (bound %0d), lost lock at%s, first error at%s, lane 0 frequency error at lock %s",
                     lane_words(first_lock, start), bound, lane_words(lost_word, start), lane_words(error_word, start),
                     (first_lock[0] < 0) ? "none" : $sformatf("%.0f LSB", frequency_error));
  endfunction

  task automatic show_trace(input int start);
    $display("  lane 0 freq_word %0d and transmitter %.0f LSB at word %0d", $signed(freq_word[15:0]),
             tx_offset / FREQ_UNIT, words - start);
    for (int k = 0; k < trace_count; k += 4) begin
      string line;
      line = "";
      for (int j = k; j < k + 4 && j < trace_count; j++) begin
        line = {line, $sformatf("  %5d: %6d %6d", trace_at[j], trace_word[j], trace_offset[j])};
      end
      $display("  trace (words from release: freq_word, transmitter)%s", line);
    end
  endtask

  // tallies by section (0 switches, 1 losses), rate (0 low, 1 full) and PHY delay
  int    tally_run [2][2][5];
  int    tally_failed [2][2][5];
  int    tally_late [2][2][5];
  int    tally_never [2][2][5];
  int    tally_lost [2][2][5];
  int    tally_error [2][2][5];
  int    tally_far [2][2][5];
  int    tally_slowest [2][2][5];
  int    tally_bound [2][2];
  int    tally_start_failed [2];
  string tally_slowest_case [2];
  int    tally_slowest_all [2] = '{-100000, -100000};

  task automatic tally(input int section, input int r, input int delay, input int start, input string label);
    tally_run[section][r][delay]++;
    if (latest >= 0 && latest - start > tally_slowest[section][r][delay]) begin
      tally_slowest[section][r][delay] = latest - start;
    end
    if (latest >= 0 && latest - start - tally_bound[section][r] > tally_slowest_all[section]) begin
      tally_slowest_all[section] = latest - start - tally_bound[section][r];
      tally_slowest_case[section] = label;
    end
    if (!watch_ok()) begin
      errors++;
      tally_failed[section][r][delay]++;
      if (lock_late) tally_late[section][r][delay]++;
      if (latest < 0) tally_never[section][r][delay]++;
      if (any_set(lost_word)) tally_lost[section][r][delay]++;
      if (any_set(error_word)) tally_error[section][r][delay]++;
      if (far_at_lock()) tally_far[section][r][delay]++;
    end
  endtask

  task automatic report(input int section, input string name);
    int run;
    int failed;
    run = 0;
    failed = 0;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d <= 4; d++) begin
        $display("%s to %s, PHY delay %0d: %0d run, %0d in time, %0d failed (%0d late, %0d of them not within %.2f us, %0d lost lock, %0d made errors, %0d locked beyond %.0f LSB), slowest lock %0d words after the release (bound %0d)",
                 name, rate_name((r == 1) ? FULL_RATE : LOW_RATE), d, tally_run[section][r][d],
                 tally_run[section][r][d] - tally_failed[section][r][d], tally_failed[section][r][d],
                 tally_late[section][r][d], tally_never[section][r][d], LOCK_TIMER_US, tally_lost[section][r][d],
                 tally_error[section][r][d], tally_far[section][r][d], CAPTURE / FREQ_UNIT, tally_slowest[section][r][d],
                 tally_bound[section][r]);
        run += tally_run[section][r][d];
        failed += tally_failed[section][r][d];
      end
    end
    $display("%s: %0d of %0d failed, %0d runs failed before their first, latest lock %0d words past its bound (%s)", name,
             failed, run, tally_start_failed[section], tally_slowest_all[section], tally_slowest_case[section]);
  endtask

  // (e) forced rate switches
  // The write resets the datapath, the rate changes at the mux select 0.32 us later and hold falls
  // 0.76 us after the write. Every lane must lock within the bound, lane 0's frequency word must then
  // lie within 0.05% of the transmitter (the offset that the proportional path holds at kp_acq), and
  // every lane must stay locked and error-free up to the next write.
  localparam real SWITCH_HOLD_US = REF_US * SWITCH_RELEASE;

  task automatic rate_switches(input int count, input int switches);
    real   rate;
    int    r;
    int    delay;
    int    start;
    real   written_offset;
    bit    written_falling;
    int    written_word;
    bit    ok;
    string label;
    int    traces;
    traces = 0;
    tally_bound[0][0] = lock_bound(SWITCH_RELEASE, LOW_RATE);
    tally_bound[0][1] = lock_bound(SWITCH_RELEASE, FULL_RATE);
    for (int i = 0; i < count; i++) begin
      delay = i % 5;
      locked_start(delay, ok);
      if (!ok) begin
        $display("FAIL rate switch run %0d, PHY delay %0d: no error-free run before the first switch, lanes error-free from%s us",
                 i, delay, clean_text(0));
        errors++;
        tally_start_failed[0]++;
      end
      next_event = words + $urandom_range(0, 3 * FRAME_WORDS);

      for (int s = 0; s < switches && ok; s++) begin
        r = s % 2;
        rate = (r == 1) ? FULL_RATE : LOW_RATE;
        while (words < next_event) begin
          @(posedge clk);
        end

        // datapath reset, the rate and every lane's data phase changing while held
        @(negedge clk);
        written_offset = tx_offset;
        written_falling = spread_falling();
        written_word = $signed(freq_word[15:0]);
        reset_datapath();
        repeat (us_words(SWITCH_SELECT_US)) @(posedge clk);
        word_rate = rate;
        for (int n = 0; n < 4; n++) begin
          data_phase[n] = any_phase();
        end
        repeat (us_words(SWITCH_HOLD_US - SWITCH_SELECT_US)) @(posedge clk);
        @(negedge clk);
        hold = 1'b0;
        start = words;

        watch_lock(start, tally_bound[0][r], (s == switches - 1) ? 3 * FRAME_WORDS : $urandom_range(0, 3 * FRAME_WORDS));
        label = $sformatf("rate switch %0d.%0d to %s, PHY delay %0d, written at %.3f%% %s with freq_word %0d, crystal %.0f ppm, noise %.3f UI",
                          i, s, rate_name(rate), delay, written_offset * 100.0, slope_name(written_falling),
                          written_word, crystal * 1.0e6, noise_rms);
        tally(0, r, delay, start, label);
        ok = link_locked();
        if (!watch_ok()) begin
          $display("FAIL %s: %s", label, watch_text(start, tally_bound[0][r]));
          if (traces < 4) begin
            traces++;
            show_trace(start);
          end
        end
      end
    end
    crystal = 0.0;
    report(0, "rate switches");
  endtask

  // (f) loss of the word clock in the spread
  // The bench clock stops low, so the loop and the PHY model stand still while the transmitter
  // sweeps on. The loss is declared 30 to 36 clk_ref cycles after the last clk_hs edge (27 to 36
  // after the last clk_ls edge), and the lock table of a clk_hs loss releases the datapath 38 cycles
  // later. The same cycles are taken for a loss of clk_ls. The other rate's clock returns with hold
  // set 8 words before the release, and hold falls at the end of the table's release line, as if
  // all six cycles of that line passed before the loop runs again.
  real loss_offset;
  bit  loss_falling;
  int  loss_word;
  real loss_declared;
  real restart_offset;

  task automatic lose_clock(input real rate, input real declared, output int start);
    real stopped_us;
    int  stopped_words;
    logic [27:0] stopped_codes;
    logic [63:0] stopped_freq;
    @(negedge clk);
    clock_on = 1'b0;
    stopped_words = words;
    stopped_codes = pi_code;
    stopped_freq = freq_word;
    loss_offset = tx_offset;
    loss_falling = spread_falling();
    loss_word = $signed(freq_word[15:0]);
    loss_declared = declared;
    reset_datapath();
    stopped_us = REF_US * (declared + real'(LOSS_RELEASE)) - real'(RESTART_WORDS) / rate * 1.0e6;
    #(stopped_us * 1000.0);
    if (words != stopped_words || pi_code !== stopped_codes || freq_word !== stopped_freq) begin
      $display("FAIL clock loss: the loop or the PHY model moved while the clock stood");
      errors++;
    end
    spread_phase += SPREAD_RATE * stopped_us * 1.0e-6;
    word_rate = rate;
    for (int n = 0; n < 4; n++) begin
      data_phase[n] = any_phase();
    end
    clock_on = 1'b1;
    repeat (RESTART_WORDS) @(posedge clk);
    @(negedge clk);
    restart_offset = tx_offset;
    hold = 1'b0;
    start = words;
  endtask

  task automatic clock_losses(input int count);
    real   rate;
    real   declared;
    int    delay;
    int    start;
    bit    ok;
    string label;
    int    traces;
    traces = 0;
    tally_bound[1][0] = lock_bound(LOSS_RELEASE, LOW_RATE);
    tally_bound[1][1] = lock_bound(LOSS_RELEASE, FULL_RATE);
    for (int i = 0; i < count; i++) begin
      delay = $urandom_range(0, 4);
      locked_start(delay, ok);
      if (!ok) begin
        $display("FAIL clock loss run %0d, PHY delay %0d: no error-free run before the loss, lanes error-free from%s us",
                 i, delay, clean_text(0));
        errors++;
        tally_start_failed[1]++;
      end
      next_event = words + $urandom_range(0, 3 * FRAME_WORDS);

      // clk_hs lost, then clk_ls
      for (int r = 0; r < 2 && ok; r++) begin
        rate = (r == 1) ? FULL_RATE : LOW_RATE;
        declared = (r == 0) ? 30.0 + real'($urandom_range(0, 600)) / 100.0 : 27.0 + real'($urandom_range(0, 900)) / 100.0;
        while (words < next_event) begin
          @(posedge clk);
        end
        lose_clock(rate, declared, start);
        watch_lock(start, tally_bound[1][r], (r == 0) ? $urandom_range(0, 3 * FRAME_WORDS) : 3 * FRAME_WORDS);
        label = $sformatf("clock loss %0d.%0d, %s lost, to %s, PHY delay %0d, lost at %.3f%% %s with freq_word %0d, declared after %.2f cycles, released at %.3f%%, crystal %.0f ppm, noise %.3f UI",
                          i, r, (r == 0) ? "clk_hs" : "clk_ls", rate_name(rate), delay, loss_offset * 100.0,
                          slope_name(loss_falling), loss_word, loss_declared, restart_offset * 100.0, crystal * 1.0e6,
                          noise_rms);
        tally(1, r, delay, start, label);
        ok = link_locked();
        if (!watch_ok()) begin
          $display("FAIL %s: %s", label, watch_text(start, tally_bound[1][r]));
          if (traces < 4) begin
            traces++;
            show_trace(start);
          end
        end
      end
    end
    crystal = 0.0;
    report(1, "clock losses");
  endtask

  // run control
  string sections = "all";
  int    switch_runs = 500;
  int    loss_runs = 1000;
  int    seed;

  function automatic bit section_on(input string name);
    int first;
    if (sections == "all") return 1'b1;
    first = 0;
    for (int k = 0; k <= sections.len(); k++) begin
      if (k == sections.len() || sections[k] == ",") begin
        if (sections.substr(first, k - 1) == name) return 1'b1;
        first = k + 1;
      end
    end
    return 1'b0;
  endfunction

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  // A run of 16 switches takes at most 0.8 ms of bench time and a loss run 0.3 ms, even when every
  // lock is late.
  initial begin
    real limit_ms;
    int  runs;
    limit_ms = 200.0;
    if ($value$plusargs("switch_runs=%d", runs)) limit_ms += 0.8 * real'(runs);
    else limit_ms += 0.8 * real'(switch_runs);
    if ($value$plusargs("loss_runs=%d", runs)) limit_ms += 0.3 * real'(runs);
    else limit_ms += 0.3 * real'(loss_runs);
    #(limit_ms * 1.0e6);
    $fatal(1, "FAIL lane_cdr: no end after %.0f ms", limit_ms);
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL lane_cdr: run ended before the verdict");
    end
  end

  initial begin
    logic [6:0] codes_held [4];
    logic [15:0] freq_held;

    void'($value$plusargs("sections=%s", sections));
    void'($value$plusargs("switch_runs=%d", switch_runs));
    void'($value$plusargs("loss_runs=%d", loss_runs));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    if (section_on("table")) begin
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
    end

    if (section_on("steady")) steady_offsets();
    if (section_on("spread")) spread_releases(600, 80);
    if (section_on("windup")) wound_up_lane();
    if (section_on("signal")) signal_losses(400);
    if (section_on("switch")) rate_switches(switch_runs, 16);
    if (section_on("loss")) clock_losses(loss_runs);

    if (section_on("table")) begin
      for (int slot = 0; slot <= 5; slot++) begin
        $display("TABLE %s: lock from 0.5 UI %s, from 0.2%% %s, from the 0.5%% end of the spread %s, tracking %.3f UI full rate, %.3f UI low rate",
                 (slot == 5) ? "legacy PHY" : $sformatf("PHY delay %0d", slot), lock_text(table_lock_phase[slot]),
                 lock_text(table_lock_offset[slot]), lock_text(table_lock_spread[slot]), table_track_full[slot],
                 table_track_low[slot]);
      end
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
