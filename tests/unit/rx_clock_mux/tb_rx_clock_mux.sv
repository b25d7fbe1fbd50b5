`timescale 1ns / 1ps
module tb_rx_clock_mux;

  localparam real HS_HALF = 6.349;
  localparam real LS_HALF = 9.8765;
  localparam real MIN_PHASE = 6.3;
  localparam real REF_PERIOD = 40.0;

  logic clk_hs = 1'b0;
  logic clk_ls = 1'b0;
  logic sel_ls = 1'b0;
  logic rst_n = 1'b0;
  logic clear_hs = 1'b0;
  logic clear_ls = 1'b0;
  logic clear_latch_hs = 1'b0;
  logic clear_latch_ls = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_link;
  logic hs_enabled;
  logic ls_enabled;

  rx_clock_mux dut (
    .clk_hs     (clk_hs),
    .clk_ls     (clk_ls),
    .sel_ls     (sel_ls),
    .rst_n      (rst_n),
    .clear_hs   (clear_hs),
    .clear_ls   (clear_ls),
    .clear_latch_hs (clear_latch_hs),
    .clear_latch_ls (clear_latch_ls),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .clk_link   (clk_link),
    .hs_enabled (hs_enabled),
    .ls_enabled (ls_enabled)
  );

  // sources at random phase
  bit  ls_running = 1'b1;
  bit  hs_running = 1'b1;

  initial begin
    #($urandom_range(0, 12698) * 1ps);
    forever begin
      #(HS_HALF * 1ns);
      if (hs_running) clk_hs = ~clk_hs;
    end
  end

  initial begin
    #($urandom_range(0, 19753) * 1ps);
    forever begin
      #(LS_HALF * 1ns);
      if (ls_running) clk_ls = ~clk_ls;
    end
  end

  always #25 scan_clk = ~scan_clk;

  // clk_ref, with each latch clear one cycle behind its side clear as link_ctrl drives them
  logic clk_ref = 1'b0;
  logic shut_hs = 1'b0;
  logic shut_ls = 1'b0;

  initial begin
    #($urandom_range(0, 40000) * 1ps);
    forever #(REF_PERIOD / 2.0 * 1ns) clk_ref = ~clk_ref;
  end

  always @(posedge clk_ref) begin
    clear_latch_hs <= clear_hs | shut_hs;
    clear_latch_ls <= clear_ls | shut_ls;
  end

  realtime latch_clear_at[2];
  realtime enable_rise_at[2];

  always @(posedge clear_latch_hs) latch_clear_at[0] = $realtime;
  always @(posedge clear_latch_ls) latch_clear_at[1] = $realtime;

  // every phase of clk_link
  realtime last_edge = 0;
  realtime shortest_high = 1e9;
  realtime shortest_low = 1e9;
  int      errors = 0;
  int      phases = 0;
  int      hs_highs = 0;
  int      ls_highs = 0;
  bit      measuring = 1'b0;
  bit      shut_expected = 1'b0;
  int      shut_phases = 0;
  realtime shortest_shut = 1e9;
  bit      watch_armed = 1'b0;
  realtime watch_edge = -1;
  logic    watch_level;

  always @(clk_link) begin
    realtime width;
    width = $realtime - last_edge;
    if (watch_armed) begin
      watch_armed = 1'b0;
      watch_edge = $realtime;
      watch_level = clk_link;
    end
    if (measuring && last_edge > 0) begin
      phases++;
      if (clk_link === 1'b0) begin
        if (width < shortest_high) shortest_high = width;
        if (width > HS_HALF - 0.001 && width < HS_HALF + 0.001) begin
          hs_highs++;
        end else if (width > LS_HALF - 0.001 && width < LS_HALF + 0.001) begin
          ls_highs++;
        end else if (shut_expected && width > REF_PERIOD - 0.001) begin
          shut_phases++;
          if (width < shortest_shut) shortest_shut = width;
        end else begin
          $display("FAIL: high phase of %.3f ns at %t", width, $realtime);
          errors++;
        end
      end else begin
        if (width < shortest_low) shortest_low = width;
        if (width < MIN_PHASE) begin
          $display("FAIL: low phase of %.3f ns at %t", width, $realtime);
          errors++;
        end
      end
    end
    if (clk_link !== 1'b0 && clk_link !== 1'b1 && rst_n) begin
      $display("FAIL: clk_link unknown at %t", $realtime);
      errors++;
    end
    if (measuring && !rst_n && clk_link === 1'b1) begin
      $display("FAIL: clk_link rose during a link reset at %t", $realtime);
      errors++;
    end
    last_edge = $realtime;
  end

  // both gated clocks must never run together
  always @(dut.gated_hs or dut.gated_ls) begin
    if (!scan_mode && dut.gated_hs === 1'b1 && dut.gated_ls === 1'b1) begin
      $display("FAIL: both sources pass at %t en %b %b clocks %b %b", $realtime, dut.enable_hs, dut.enable_ls, clk_hs, clk_ls);
      errors++;
    end
  end

  // a side's enable rises only once the other side's latch is shut
  always @(posedge hs_enabled) begin
    enable_rise_at[0] = $realtime;
    if (!scan_mode && dut.open_ls !== 1'b0) begin
      $display("FAIL: clk_hs enabled at %t with the clk_ls latch open", $realtime);
      errors++;
    end
  end

  always @(posedge ls_enabled) begin
    enable_rise_at[1] = $realtime;
    if (!scan_mode && dut.open_hs !== 1'b0) begin
      $display("FAIL: clk_ls enabled at %t with the clk_hs latch open", $realtime);
      errors++;
    end
  end

  task automatic wait_enabled(input bit want_ls, input int limit_ns, input string what);
    int waited;
    waited = 0;
    while ((want_ls ? !(ls_enabled && !hs_enabled) : !(hs_enabled && !ls_enabled)) && waited < limit_ns) begin
      #1ns;
      waited++;
    end
    if (waited >= limit_ns) begin
      $display("FAIL %s: enable not reached", what);
      errors++;
    end
  endtask

  task automatic check_rate(input bit want_ls, input string what);
    int hs_start;
    int ls_start;
    hs_start = hs_highs;
    ls_start = ls_highs;
    #(400ns);
    if (want_ls ? (ls_highs - ls_start < 18 || hs_highs != hs_start) : (hs_highs - hs_start < 28 || ls_highs != ls_start)) begin
      $display("FAIL %s: %0d high phases of clk_hs and %0d of clk_ls", what, hs_highs - hs_start, ls_highs - ls_start);
      errors++;
    end
  endtask

  function automatic string side_name(input bit side_ls);
    return side_ls ? "clk_ls" : "clk_hs";
  endfunction

  task automatic set_running(input bit side_ls, input bit running);
    if (side_ls) ls_running = running;
    else hs_running = running;
  endtask

  // side clear on clk_ref, the latch clear following one cycle later
  // The requests change 1 ps after the clk_ref edge, as a flop's output would, so that the latch
  // clear register never samples them in the same step.
  task automatic clear_side(input bit side_ls, input int cycles);
    @(posedge clk_ref);
    #1ps;
    if (side_ls) clear_ls = 1'b1;
    else clear_hs = 1'b1;
    repeat (cycles) @(posedge clk_ref);
    #1ps;
    if (side_ls) clear_ls = 1'b0;
    else clear_hs = 1'b0;
    @(posedge clk_ref);
    #1ps;
  endtask

  // latch clear alone, one clk_ref cycle
  task automatic shut_latch(input bit side_ls);
    @(posedge clk_ref);
    #1ps;
    if (side_ls) shut_ls = 1'b1;
    else shut_hs = 1'b1;
    @(posedge clk_ref);
    #1ps;
    if (side_ls) shut_ls = 1'b0;
    else shut_hs = 1'b0;
    repeat (2) @(posedge clk_ref);
    #1ps;
  endtask

  // stop a source high somewhere in a high phase, arming the watch for the next clk_link edge
  task automatic stop_high(input bit side_ls, output realtime last_rise);
    if (side_ls) @(posedge clk_ls);
    else @(posedge clk_hs);
    last_rise = $realtime;
    shut_expected = 1'b1;
    #1ps;
    watch_armed = 1'b1;
    #($urandom_range(0, 6000) * 1ps);
    set_running(side_ls, 1'b0);
  endtask

  // clk_link held high until the latch clear of the stopped side, the shut phase at least one
  // clk_ref cycle from the stopped clock's last edge, and the other side enabled only after it
  task automatic check_shut(input bit side_ls, input realtime last_rise, input string what);
    bit other;
    other = !side_ls;
    wait_enabled(other, 400, what);
    if (watch_armed || watch_level !== 1'b0) begin
      $display("FAIL %s: clk_link did not fall after %s stopped high", what, side_name(side_ls));
      errors++;
    end else begin
      if (watch_edge < latch_clear_at[side_ls] - 0.001 || watch_edge > latch_clear_at[side_ls] + 0.001) begin
        $display("FAIL %s: clk_link fell at %t, the latch clear came at %t", what, watch_edge * 1ns,
                 latch_clear_at[side_ls] * 1ns);
        errors++;
      end
      if (watch_edge - last_rise < REF_PERIOD - 0.001) begin
        $display("FAIL %s: phase ended by the shut lasted %.3f ns", what, watch_edge - last_rise);
        errors++;
      end
      if (enable_rise_at[other] <= watch_edge) begin
        $display("FAIL %s: %s enabled at %t, before the shut at %t", what, side_name(other),
                 enable_rise_at[other] * 1ns, watch_edge * 1ns);
        errors++;
      end
    end
    shut_expected = 1'b0;
  endtask

  // a source stopped high, then the switch away and the clear of its side
  task automatic stopped_high_clear(input bit side_ls);
    realtime last_rise;
    string what;
    what = {side_name(side_ls), " stopped high"};
    sel_ls = side_ls;
    wait_enabled(side_ls, 300, {what, ", start"});
    check_rate(side_ls, {what, ", start"});
    stop_high(side_ls, last_rise);
    #($urandom_range(0, 20000) * 1ps);
    sel_ls = !side_ls;
    #($urandom_range(0, 60000) * 1ps);
    if (clk_link !== 1'b1 || (side_ls ? hs_enabled : ls_enabled)) begin
      $display("FAIL %s: clk_link %b and other enable %b before the clear", what, clk_link,
               side_ls ? hs_enabled : ls_enabled);
      errors++;
    end
    clear_side(side_ls, $urandom_range(1, 3));
    check_shut(side_ls, last_rise, what);
    check_rate(!side_ls, {what, ", after the clear"});
    set_running(side_ls, 1'b1);
    check_rate(!side_ls, {what, ", after the restart"});
  endtask

  // a source stopped high and held through a link reset, then cleared as a loss
  task automatic stopped_high_reset(input bit side_ls);
    realtime last_rise;
    string what;
    what = {side_name(side_ls), " stopped high through a link reset"};
    sel_ls = side_ls;
    wait_enabled(side_ls, 300, {what, ", start"});
    check_rate(side_ls, {what, ", start"});
    stop_high(side_ls, last_rise);
    #($urandom_range(0, 100000) * 1ps);
    rst_n = 1'b0;
    #($urandom_range(100000, 400000) * 1ps);
    if ($urandom_range(1, 0)) sel_ls = !side_ls;
    #($urandom_range(0, 200000) * 1ps);
    rst_n = 1'b1;
    sel_ls = !side_ls;
    #($urandom_range(300000, 600000) * 1ps);
    if (clk_link !== 1'b1 || (side_ls ? hs_enabled : ls_enabled)) begin
      $display("FAIL %s: clk_link %b and other enable %b after the reset", what, clk_link,
               side_ls ? hs_enabled : ls_enabled);
      errors++;
    end
    clear_side(side_ls, $urandom_range(1, 3));
    check_shut(side_ls, last_rise, what);
    check_rate(!side_ls, {what, ", after the clear"});
    set_running(side_ls, 1'b1);
    check_rate(!side_ls, {what, ", after the restart"});
  endtask

  // latch clears of the running side that is not selected
  task automatic idle_latch_clears(input bit side_ls);
    string what;
    realtime start;
    int highs;
    int expected;
    what = {"latch clear of idle ", side_name(!side_ls)};
    sel_ls = side_ls;
    wait_enabled(side_ls, 300, what);
    @(negedge clk_link);
    start = $realtime;
    highs = side_ls ? ls_highs : hs_highs;
    repeat (6) begin
      #($urandom_range(0, 40000) * 1ps);
      shut_latch(!side_ls);
      if (side_ls ? !(ls_enabled && !hs_enabled) : !(hs_enabled && !ls_enabled)) begin
        $display("FAIL %s: enables %b %b", what, hs_enabled, ls_enabled);
        errors++;
      end
    end
    @(negedge clk_link);
    highs = (side_ls ? ls_highs : hs_highs) - highs;
    expected = $rtoi(($realtime - start) / (side_ls ? 2.0 * LS_HALF : 2.0 * HS_HALF) + 0.5);
    if (highs != expected) begin
      $display("FAIL %s: %0d high phases where %0d were due", what, highs, expected);
      errors++;
    end
    check_rate(side_ls, what);
  endtask

  // link resets at random phase, on each source and in mid-switch
  int resets = 0;
  int resets_in_high = 0;

  task automatic random_reset(input bit mid_switch);
    string what;
    what = mid_switch ? "link reset in a switch" : {"link reset on ", side_name(sel_ls)};
    wait_enabled(sel_ls, 300, what);
    #($urandom_range(0, 20000) * 1ps);
    if (mid_switch) begin
      sel_ls = !sel_ls;
      #($urandom_range(0, 60000) * 1ps);
    end
    rst_n = 1'b0;
    resets++;
    if (clk_link === 1'b1) resets_in_high++;
    #1ps;
    if (hs_enabled || ls_enabled) begin
      $display("FAIL %s: enables not cleared", what);
      errors++;
    end
    #($urandom_range(20000, 200000) * 1ps);
    rst_n = 1'b1;
    wait_enabled(sel_ls, 300, {what, ", restart"});
    check_rate(sel_ls, {what, ", restart"});
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #200us;
    $fatal(1, "FAIL rx_clock_mux: no end after 200 us");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL rx_clock_mux: run ended before the verdict");
    end
  end

  initial begin
    int switches;
    #($urandom_range(1, 50) * 1ns);
    rst_n = 1'b1;
    measuring = 1'b1;
    wait_enabled(1'b0, 200, "start on clk_hs");
    check_rate(1'b0, "start on clk_hs");

    // switches both ways at random times
    switches = 0;
    for (int i = 0; i < 10; i++) begin
      #($urandom_range(0, 40000) * 1ps);
      sel_ls = 1'b1;
      wait (!hs_enabled);
      repeat (2) @(posedge clk_ref);
      shut_latch(1'b0);
      wait_enabled(1'b1, 300, "switch to clk_ls");
      check_rate(1'b1, "on clk_ls");
      #($urandom_range(0, 40000) * 1ps);
      sel_ls = 1'b0;
      wait (!ls_enabled);
      repeat (2) @(posedge clk_ref);
      shut_latch(1'b1);
      wait_enabled(1'b0, 300, "switch to clk_hs");
      check_rate(1'b0, "on clk_hs");
      switches += 2;
    end

    // reset while clk_ls is selected
    sel_ls = 1'b1;
    wait_enabled(1'b1, 300, "switch before reset");
    #($urandom_range(0, 20000) * 1ps);
    rst_n = 1'b0;
    #1ps;
    if (hs_enabled || ls_enabled) begin
      $display("FAIL: enables not cleared by reset");
      errors++;
    end
    #($urandom_range(50000, 90000) * 1ps);
    rst_n = 1'b1;
    wait_enabled(1'b1, 300, "restart on clk_ls after reset");
    check_rate(1'b1, "clk_ls after reset");

    // clear of a stopped source
    wait (clk_ls == 1'b0);
    ls_running = 1'b0;
    sel_ls = 1'b0;
    #(500ns);
    if (hs_enabled) begin
      $display("FAIL: clk_hs enabled while clk_ls enable still high");
      errors++;
    end
    clear_side(1'b1, 1);
    wait_enabled(1'b0, 300, "clk_hs after clearing clk_ls");
    check_rate(1'b0, "clk_hs after clear");
    ls_running = 1'b1;
    check_rate(1'b0, "clk_hs after clk_ls restarts");

    // sources stopped high, latch clears of an idle side and link resets
    stopped_high_clear(1'b1);
    stopped_high_clear(1'b0);
    idle_latch_clears(1'b0);
    idle_latch_clears(1'b1);
    for (int i = 0; i < 16; i++) begin
      if (i % 4 == 0) sel_ls = !sel_ls;
      random_reset(i % 4 == 3);
    end
    stopped_high_reset(1'b0);
    stopped_high_reset(1'b1);
    if (shut_phases != 4 || resets_in_high == 0) begin
      $display("FAIL: %0d shut phases measured, %0d of %0d link resets in a high phase", shut_phases,
               resets_in_high, resets);
      errors++;
    end

    // scan mode follows scan_clk
    measuring = 1'b0;
    scan_mode = 1'b1;
    #(200ns);
    repeat (4) begin
      @(scan_clk);
      #1ps;
      if (clk_link !== scan_clk) begin
        $display("FAIL: clk_link does not follow scan_clk");
        errors++;
      end
    end

    $display("%0d switches, %0d phases measured, shortest high %.3f ns, shortest low %.3f ns",
             switches, phases, shortest_high, shortest_low);
    $display("%0d phases ended by a shut, shortest %.3f ns, %0d of %0d link resets in a high phase",
             shut_phases, shortest_shut, resets_in_high, resets);
    if (phases == 0) begin
      $display("FAIL: no clk_link phase measured");
      errors++;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS rx_clock_mux");
    end else begin
      $fatal(1, "FAIL rx_clock_mux: %0d errors", errors);
    end
    $finish;
  end

endmodule
