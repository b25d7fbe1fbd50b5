`timescale 1ns / 1ps

module tb_link_ctrl;

  localparam int LOCK_CYCLES = 500;
  localparam real LINK_RESETS [4] = '{0.5, 1.2, 5.0, 1.2};

  logic clk_hs = 1'b0;
  logic clk_ls = 1'b0;
  logic clk_ref = 1'b0;
  logic hs_running = 1'b1;
  logic ls_running = 1'b1;
  logic rst_link_n;
  logic rst_ref_n;
  logic ahb_hresetn;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #6.349 clk_hs = hs_running ? !clk_hs : clk_hs;
  always #9.8765 clk_ls = ls_running ? !clk_ls : clk_ls;
  always #20 clk_ref = !clk_ref;

  // clock mux and the top's datapath reset
  logic clk_link;
  logic sel_ls;
  logic clear_hs;
  logic clear_ls;
  logic clear_latch_hs;
  logic clear_latch_ls;
  logic hs_enabled;
  logic ls_enabled;
  logic link_port_rst_n;
  logic datapath_release;
  logic release_seen;
  logic datapath_run;

  rx_clock_mux u_mux (
    .clk_hs     (clk_hs),
    .clk_ls     (clk_ls),
    .sel_ls     (sel_ls),
    .rst_n      (rst_link_n),
    .clear_hs   (clear_hs),
    .clear_ls   (clear_ls),
    .clear_latch_hs (clear_latch_hs),
    .clear_latch_ls (clear_latch_ls),
    .scan_clk   (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .clk_link   (clk_link),
    .hs_enabled (hs_enabled),
    .ls_enabled (ls_enabled)
  );

  reset_sync u_link_reset (.clk(clk_link), .arst_n(rst_link_n), .scan_mode(scan_mode), .rst_n(link_port_rst_n));
  sync_bit u_release (.clk(clk_link), .rst_n(link_port_rst_n), .d(datapath_release), .q(release_seen));

  always_ff @(posedge clk_link or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      datapath_run <= 1'b0;
    end else begin
      datapath_run <= release_seen;
    end
  end

  // clk_link activity divider, wired as in the top
  logic [4:0] link_divider;

  always_ff @(posedge clk_link or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      link_divider <= '0;
    end else if (!scan_mode) begin
      link_divider <= link_divider + 5'd1;
    end
  end

  logic ref_rst_n;
  logic ref_link_rst_n;
  logic ref_host_rst_n;

  reset_sync u_ref_reset (.clk(clk_ref), .arst_n(rst_ref_n), .scan_mode(scan_mode), .rst_n(ref_rst_n));
  reset_sync u_ref_link (.clk(clk_ref), .arst_n(rst_ref_n && rst_link_n), .scan_mode(scan_mode), .rst_n(ref_link_rst_n));
  reset_sync u_ref_host (.clk(clk_ref), .arst_n(rst_ref_n && ahb_hresetn), .scan_mode(scan_mode), .rst_n(ref_host_rst_n));

  // frame lock model: lock some cycles after the datapath runs on a good rate
  logic good_full = 1'b1;
  logic good_low = 1'b1;
  logic frame_lock;
  int   lock_count;

  always_ff @(posedge clk_link or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      lock_count <= 0;
      frame_lock <= 1'b0;
    end else if (!datapath_run || !(phy_rate_sel ? good_full && hs_enabled : good_low && ls_enabled)) begin
      lock_count <= 0;
      frame_lock <= 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
    end else begin
      frame_lock <= 1'b1;
    end
  end

  // host side inputs
  logic        exceed_toggle = 1'b0;
  logic        exceed_early_toggle = 1'b0;
  logic [1:0]  rate_mode = 2'd0;
  logic        return_full_toggle = 1'b0;
  logic [15:0] lock_timeout = 16'd300;

  logic        phy_rate_sel;
  logic        switching;
  logic [7:0]  state_code;
  logic        retrain_toggle;
  logic        fallback_toggle;
  logic        lock_lost_toggle;
  logic        clock_loss_toggle;
  logic [15:0] retrain_count_gray;
  logic [15:0] fallback_count_gray;

  link_ctrl dut (
    .clk                 (clk_ref),
    .rst_n               (ref_rst_n),
    .link_event_rst_n    (ref_link_rst_n),
    .host_event_rst_n    (ref_host_rst_n),
    .frame_lock          (frame_lock),
    .link_port_rst_n     (rst_link_n),
    .datapath_rst_n      (datapath_run),
    .exceed_toggle       (exceed_toggle),
    .exceed_early_toggle (exceed_early_toggle),
    .hs_enabled          (hs_enabled),
    .ls_enabled          (ls_enabled),
    .rate_mode           (rate_mode),
    .return_full_toggle  (return_full_toggle),
    .lock_timeout        (lock_timeout),
    .link_toggle         (link_divider[4]),
    .datapath_release    (datapath_release),
    .phy_rate_sel        (phy_rate_sel),
    .sel_ls              (sel_ls),
    .clear_hs            (clear_hs),
    .clear_ls            (clear_ls),
    .clear_latch_hs      (clear_latch_hs),
    .clear_latch_ls      (clear_latch_ls),
    .switching           (switching),
    .state_code          (state_code),
    .retrain_toggle      (retrain_toggle),
    .fallback_toggle     (fallback_toggle),
    .lock_lost_toggle    (lock_lost_toggle),
    .clock_loss_toggle   (clock_loss_toggle),
    .retrain_count_gray  (retrain_count_gray),
    .fallback_count_gray (fallback_count_gray)
  );

  // event counters
  int errors;
  int retrains;
  int fallbacks;
  int locks_lost;
  int clears;
  int stuck_clear_start;
  int clear_run = 0;
  bit clear_run_ls;
  int first_clear_cycles = -1;
  bit first_clear_ls;
  logic retrain_previous = 1'b0;
  logic fallback_previous = 1'b0;
  logic lock_lost_previous = 1'b0;
  logic clear_previous = 1'b0;

  always @(posedge clk_ref) begin
    retrain_previous <= retrain_toggle;
    fallback_previous <= fallback_toggle;
    lock_lost_previous <= lock_lost_toggle;
    clear_previous <= clear_hs || clear_ls;
    if (rst_ref_n && retrain_toggle !== retrain_previous) begin
      retrains++;
    end
    if (rst_ref_n && fallback_toggle !== fallback_previous) begin
      fallbacks++;
    end
    if (rst_ref_n && lock_lost_toggle !== lock_lost_previous) begin
      locks_lost++;
    end
    if ((clear_hs || clear_ls) && !clear_previous) begin
      clears++;
    end
    if (clear_hs || clear_ls) begin
      clear_run++;
      clear_run_ls = clear_ls && !clear_hs;
    end else if (clear_previous && first_clear_cycles < 0) begin
      first_clear_cycles = clear_run;
      first_clear_ls = clear_run_ls;
    end
    if (!(clear_hs || clear_ls)) begin
      clear_run = 0;
    end
  end

  // link clock loss, clears and release, stamped in clk_ref cycles
  int         ref_cycle;
  int         losses;
  int         losses_from_full;
  int         loss_at;
  logic [7:0] loss_from_code;
  logic [7:0] loss_code;
  int         select_at;
  int         clear_at;
  int         release_at;
  int         run_at;
  int         ls_low_at;
  int         state_cycles [8];
  int         own_latch_clears_hs;
  int         own_latch_clears_ls;
  logic       loss_previous = 1'b0;
  logic [7:0] code_previous = '0;
  logic       sel_previous = 1'b0;
  logic       release_previous = 1'b0;
  logic       ls_enabled_previous = 1'b0;
  logic [1:0] side_clear_previous = '0;
  logic [1:0] latch_clear_previous = '0;
  logic [1:0] datapath_seen_stages;
  logic       datapath_reset_seen = 1'b0;

  always @(posedge clk_ref or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      datapath_seen_stages <= '0;
    end else begin
      datapath_seen_stages <= {datapath_seen_stages[0], datapath_run};
    end
  end

  always @(posedge clk_ref) begin
    ref_cycle <= ref_cycle + 1;
    loss_previous <= clock_loss_toggle;
    code_previous <= state_code;
    sel_previous <= sel_ls;
    release_previous <= datapath_release;
    ls_enabled_previous <= ls_enabled;
    side_clear_previous <= {clear_ls, clear_hs};
    latch_clear_previous <= {clear_latch_ls, clear_latch_hs};
    if (rst_ref_n && ref_rst_n) begin
      if (clock_loss_toggle !== loss_previous) begin
        losses++;
        loss_at = ref_cycle;
        loss_from_code = code_previous;
        loss_code = state_code;
        foreach (state_cycles[i]) begin
          state_cycles[i] = 0;
        end
        if (phy_rate_sel) begin
          losses_from_full++;
        end
      end
      state_cycles[state_code[2:0]]++;
      if (sel_ls !== sel_previous) begin
        select_at = ref_cycle;
      end
      if ((clear_hs || clear_ls) && side_clear_previous == 2'b00) begin
        clear_at = ref_cycle;
      end
      if (!ls_enabled && ls_enabled_previous) begin
        ls_low_at = ref_cycle;
      end
      if (state_code[2:0] == 3'd0 && code_previous[2:0] != 3'd0) begin
        run_at = ref_cycle;
      end

      // clock_lost rises only with a loss and falls only on the way into RUN
      if (state_code[7] && !code_previous[7] && clock_loss_toggle === loss_previous) begin
        fail("clock_lost set without a clock-loss event");
      end
      if (!state_code[7] && code_previous[7] && state_code[2:0] != 3'd0) begin
        fail($sformatf("clock_lost cleared in state %0d", state_code[2:0]));
      end
      if (state_code[7] && state_code[2:0] == 3'd0) begin
        fail("clock_lost set in RUN");
      end

      // the release follows a datapath reset that was seen, also after an acknowledge time-out
      if (!datapath_release && release_previous) begin
        datapath_reset_seen = 1'b0;
      end
      if (!datapath_seen_stages[1]) begin
        datapath_reset_seen = 1'b1;
      end
      if (datapath_release && !release_previous) begin
        release_at = ref_cycle;
        if (!datapath_reset_seen) begin
          fail("datapath released before its reset was seen");
        end
      end
      if (state_code[2:0] == 3'd0 && code_previous[2:0] == 3'd6 && rst_link_n && !datapath_run) begin
        fail("RUN entered with the datapath in reset");
      end

      // side clear first, its latch one cycle later, and only on the side not selected
      if (clear_hs && !side_clear_previous[0] && clear_latch_hs) begin
        fail("clk_hs latch cleared with its side clear");
      end
      if (clear_ls && !side_clear_previous[1] && clear_latch_ls) begin
        fail("clk_ls latch cleared with its side clear");
      end
      if (side_clear_previous[0] && !clear_latch_hs) begin
        fail("clk_hs latch not cleared one cycle after its side clear");
      end
      if (side_clear_previous[1] && !clear_latch_ls) begin
        fail("clk_ls latch not cleared one cycle after its side clear");
      end
      if ((clear_hs || clear_latch_hs) && !sel_ls) begin
        fail("clk_hs cleared while selected");
      end
      if ((clear_ls || clear_latch_ls) && sel_ls) begin
        fail("clk_ls cleared while selected");
      end
      if ((clear_hs || clear_ls) && !code_previous[3]) begin
        fail("side clear without the clearing status bit");
      end

      // a latch clear of its own is one cycle wide and comes once the old enable reads low
      if (clear_latch_hs && !side_clear_previous[0] && !latch_clear_previous[0]) begin
        own_latch_clears_hs++;
        if (hs_enabled) begin
          fail("clk_hs latch cleared with its enable high");
        end
      end
      if (clear_latch_ls && !side_clear_previous[1] && !latch_clear_previous[1]) begin
        own_latch_clears_ls++;
        if (ls_enabled) begin
          fail("clk_ls latch cleared with its enable high");
        end
      end
      if (latch_clear_previous[0] && clear_latch_hs && !side_clear_previous[0]) begin
        fail("clk_hs latch clear longer than its side clear");
      end
      if (latch_clear_previous[1] && clear_latch_ls && !side_clear_previous[1]) begin
        fail("clk_ls latch clear longer than its side clear");
      end
    end
    if (rst_ref_n !== 1'bx && $isunknown({clear_latch_hs, clear_latch_ls, clock_loss_toggle, state_code})) begin
      fail("unknown control output");
    end
  end

  // every phase of clk_link outside a link reset, the phase that a shut ends included
  realtime link_edge_time = 0;
  realtime last_link_rise = 0;
  realtime shortest_phase = 1e9;
  realtime loss_quiet;

  always @(clk_link) begin
    if (rst_link_n === 1'b1 && link_edge_time > 0) begin
      if ($realtime - link_edge_time < shortest_phase) begin
        shortest_phase = $realtime - link_edge_time;
      end
      if ($realtime - link_edge_time < 6.3) begin
        fail($sformatf("clk_link phase of %.3f ns", $realtime - link_edge_time));
      end
    end
    if (rst_link_n === 1'b1 && ref_rst_n === 1'b1 && $isunknown(clk_link)) begin
      fail("clk_link unknown");
    end
    link_edge_time = $realtime;
    if (clk_link === 1'b1) begin
      last_link_rise = $realtime;
    end
  end

  always @(clock_loss_toggle) begin
    loss_quiet = ($realtime - last_link_rise) / 40.0;
  end

  // the mux never enables both sides, and phy_rate_sel only moves while the datapath is held
  logic rate_previous = 1'b1;

  always @(posedge clk_ref) begin
    rate_previous <= phy_rate_sel;
    if (hs_enabled && ls_enabled) begin
      fail("both clock enables high");
    end
    if (rst_ref_n && phy_rate_sel !== rate_previous && datapath_run && rst_link_n && $realtime - link_edge_time < 40.0) begin
      fail("rate changed with the datapath running");
    end
    if (rst_ref_n !== 1'bx && $isunknown({phy_rate_sel, sel_ls, clear_hs, clear_ls, datapath_release, switching})) begin
      fail("unknown control output");
    end
  end

  function automatic int from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return int'(value);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // wait for lock at a rate, counting clk_ref cycles
  task automatic expect_lock(input string label, input bit full, input int limit);
    int cycles;
    cycles = 0;
    while (!(dut.frame_lock_seen && dut.state == 0 && phy_rate_sel == full) && cycles < limit) begin
      @(posedge clk_ref);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: no lock at %s rate within %0d clk_ref cycles", label, full ? "full" : "low", limit));
    end else begin
      $display("%s: lock at %s rate after %0d clk_ref cycles", label, full ? "full" : "low", cycles);
    end
    if (sel_ls !== !full) begin
      fail($sformatf("%s: mux select %b", label, sel_ls));
    end
  endtask

  task automatic expect_counts(input string label, input int retrain_count, input int fallback_count);
    repeat (4) @(posedge clk_ref);
    if (retrains != retrain_count || fallbacks != fallback_count) begin
      fail($sformatf("%s: %0d retrains %0d fallbacks, expected %0d %0d", label, retrains, fallbacks,
                     retrain_count, fallback_count));
    end
    if (from_gray(retrain_count_gray) != retrains || from_gray(fallback_count_gray) != fallbacks) begin
      fail($sformatf("%s: gray counts disagree", label));
    end
  endtask

  task automatic pulse_exceed(input bit early);
    @(negedge clk_link);
    if (early) begin
      exceed_early_toggle = !exceed_early_toggle;
    end else begin
      exceed_toggle = !exceed_toggle;
    end
    for (int i = 0; i < 20 && dut.state == 0; i++) begin
      @(posedge clk_ref);
    end
    if (dut.state == 0) begin
      fail("exceed event ignored");
    end
  endtask

  function automatic string level_name(input bit high);
    if (high) begin
      return "high";
    end
    return "low";
  endfunction

  function automatic string rate_name(input bit full);
    if (full) begin
      return "full";
    end
    return "low";
  endfunction

  // stop a word clock at a level
  task automatic stop_source(input bit hs, input bit high);
    if (hs) begin
      if (high) begin
        @(posedge clk_hs);
      end else begin
        @(negedge clk_hs);
      end
      hs_running = 1'b0;
    end else begin
      if (high) begin
        @(posedge clk_ls);
      end else begin
        @(negedge clk_ls);
      end
      ls_running = 1'b0;
    end
  endtask

  task automatic wait_losses(input string label, input int count, input int limit);
    int cycles;
    cycles = 0;
    while (losses < count && cycles < limit) begin
      @(posedge clk_ref);
      cycles++;
    end
    #1;
    if (losses < count) begin
      fail($sformatf("%s: %0d clock losses after %0d clk_ref cycles, %0d expected", label, losses, limit, count));
    end
  endtask

  task automatic wait_code(input logic [2:0] code, input int limit);
    for (int i = 0; i < limit && state_code[2:0] != code; i++) begin
      @(posedge clk_ref);
      #1;
    end
  endtask

  // a loss declared in RUN: the time since the last clk_link edge, then the action it starts
  task automatic check_run_loss(input string label, input bit full, input bit automatic_mode);
    real lower;
    lower = full ? 30.0 : 27.0;
    $display("%s: loss declared %.2f clk_ref cycles after the last clk_link edge", label, loss_quiet);
    if (loss_quiet < lower || loss_quiet > 36.0) begin
      fail($sformatf("%s: loss declared %.2f cycles after the last clk_link edge, %.0f to 36 expected", label,
                     loss_quiet, lower));
    end
    if (loss_from_code[2:0] != 3'd0) begin
      fail($sformatf("%s: loss declared in state %0d", label, loss_from_code[2:0]));
    end
    if (loss_code[2:0] != (automatic_mode ? 3'd3 : 3'd1) || !loss_code[7]) begin
      fail($sformatf("%s: state code %h after the loss", label, loss_code));
    end
  endtask

  // a switch that a loss started: acknowledge bound, clear after the select, release
  task automatic check_loss_switch(input string label);
    $display("%s: %0d cycles in SWITCH_ENTER, clear %0d cycles after the select, RUN %0d cycles after the loss",
             label, state_cycles[3], clear_at - select_at, run_at - loss_at);
    if (state_cycles[3] > 9) begin
      fail($sformatf("%s: %0d cycles in SWITCH_ENTER after a loss", label, state_cycles[3]));
    end
    if (clear_at <= select_at || clear_at - select_at > 10) begin
      fail($sformatf("%s: old side cleared %0d cycles after the select", label, clear_at - select_at));
    end
    if (run_at <= loss_at || run_at - loss_at > 40) begin
      fail($sformatf("%s: RUN %0d cycles after the loss", label, run_at - loss_at));
    end
  endtask

  task automatic expect_losses(input string label, input int loss_count, input int lock_lost_count);
    if (losses != loss_count || locks_lost != lock_lost_count) begin
      fail($sformatf("%s: %0d clock losses %0d lock-lost events, expected %0d %0d", label, losses, locks_lost,
                     loss_count, lock_lost_count));
    end
    if (state_code[7]) begin
      fail($sformatf("%s: clock_lost still set in RUN", label));
    end
  endtask

  task automatic back_to_full(input string label);
    hs_running = 1'b1;
    ls_running = 1'b1;
    good_full = 1'b1;
    good_low = 1'b1;
    rate_mode = 2'd0;
    repeat (4) @(posedge clk_ref);
    if (!phy_rate_sel) begin
      return_full_toggle = !return_full_toggle;
    end
    expect_lock(label, 1'b1, 600);
  endtask

  // the old clock stops low once the phy leaves its rate
  logic stop_hs_on_switch = 1'b0;

  always @(negedge phy_rate_sel) begin
    if (stop_hs_on_switch) begin
      #30;
      @(negedge clk_hs);
      hs_running = 1'b0;
    end
  end

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #6ms;
    $fatal(1, "FAIL tb_link_ctrl: no end after 6 ms");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL tb_link_ctrl: run ended before the verdict");
    end
  end

  // resets fall after time zero, so that four-state simulation sees their edge
  initial begin
    #1;
    rst_link_n = 1'b0;
    rst_ref_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (5) @(posedge clk_ref);
    rst_link_n = 1'b1;
    rst_ref_n = 1'b1;
    ahb_hresetn = 1'b1;

    // power-up: full rate, no retrain
    expect_lock("power-up", 1'b1, 600);
    expect_counts("power-up", 0, 0);

    // lock lost and regained
    good_full = 1'b0;
    repeat (20) @(posedge clk_ref);
    good_full = 1'b1;
    expect_lock("short loss", 1'b1, 400);
    expect_counts("short loss", 0, 0);
    if (locks_lost != 1) begin
      fail($sformatf("%0d lock lost events", locks_lost));
    end

    // no lock at full rate: retrain, then fall back
    good_full = 1'b0;
    expect_lock("timeout fallback", 1'b0, 2000);
    expect_counts("timeout fallback", 1, 1);

    // low rate stays put when its lock is lost
    good_low = 1'b0;
    repeat (350) @(posedge clk_ref);
    good_low = 1'b1;
    expect_lock("retrain at low rate", 1'b0, 1000);
    expect_counts("retrain at low rate", 2, 1);

    // return to full rate on request
    good_full = 1'b1;
    return_full_toggle = 1'b1;
    expect_lock("return to full", 1'b1, 400);
    expect_counts("return to full", 2, 1);

    // exceed with a full window retrains, early exceed after that falls back
    pulse_exceed(1'b0);
    expect_lock("late exceed", 1'b1, 400);
    expect_counts("late exceed", 3, 1);
    pulse_exceed(1'b1);
    expect_lock("early exceed", 1'b0, 400);
    expect_counts("early exceed", 3, 2);

    // early exceed after a switch only retrains
    return_full_toggle = 1'b0;
    expect_lock("return again", 1'b1, 400);
    pulse_exceed(1'b1);
    expect_lock("early exceed after switch", 1'b1, 400);
    expect_counts("early exceed after switch", 4, 2);

    // forced rates
    rate_mode = 2'd2;
    expect_lock("force low", 1'b0, 400);
    rate_mode = 2'd1;
    expect_lock("force full", 1'b1, 400);
    pulse_exceed(1'b0);
    expect_lock("forced retrain", 1'b1, 400);
    pulse_exceed(1'b1);
    expect_lock("forced, early exceed", 1'b1, 400);
    good_full = 1'b0;
    repeat (1000) @(posedge clk_ref);
    if (phy_rate_sel !== 1'b1) begin
      fail("forced full rate fell back");
    end
    good_full = 1'b1;
    expect_lock("forced, lock back", 1'b1, 700);
    expect_counts("forced", 9, 2);
    rate_mode = 2'd0;

    // the switch after power-up clears the clk_ls side once, for one cycle with the select move
    if (first_clear_cycles != 1 || !first_clear_ls) begin
      fail($sformatf("power-up: first side clear %0d cycles on the %s side", first_clear_cycles,
                     first_clear_ls ? "clk_ls" : "clk_hs"));
    end

    // the old clock stops at a fallback: its enable is cleared
    stuck_clear_start = clears;
    stop_hs_on_switch = 1'b1;
    good_full = 1'b0;
    expect_lock("stuck enable", 1'b0, 2000);
    if (clears != stuck_clear_start + 1 || hs_enabled !== 1'b0) begin
      fail($sformatf("stuck enable: %0d clears", clears - stuck_clear_start));
    end
    expect_counts("stuck enable", 10, 3);
    stop_hs_on_switch = 1'b0;
    hs_running = 1'b1;
    good_full = 1'b1;
    return_full_toggle = 1'b1;
    expect_lock("full after restart", 1'b1, 400);

    // link reset alone, held past the lock timeout: no retrain
    rst_link_n = 1'b0;
    repeat (700) @(posedge clk_ref);
    rst_link_n = 1'b1;
    expect_lock("link reset", 1'b1, 400);
    expect_counts("link reset", 10, 3);

    // reference reset alone at the low rate: back to full rate
    rate_mode = 2'd2;
    expect_lock("force low again", 1'b0, 400);
    rate_mode = 2'd0;
    @(posedge clk_ref);
    #7 rst_ref_n = 1'b0;
    repeat (3) @(posedge clk_ref);
    #3 rst_ref_n = 1'b1;
    retrains = 0;
    fallbacks = 0;
    expect_lock("reference reset", 1'b1, 400);
    expect_counts("reference reset", 0, 0);

    // host reset alone: no spurious return request
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge clk_ref);
    ahb_hresetn = 1'b1;
    repeat (50) @(posedge clk_ref);
    if (dut.return_pending) begin
      fail("return request after a host reset");
    end

    // counts started at 65,535 retrains and 4,095 fallbacks: a time-out fallback wraps one and
    // carries the other into bit 12
    @(negedge clk_ref);
    force dut.retrain_count = 16'hFFFF;
    force dut.retrain_count_gray = 16'h8000;
    force dut.fallback_count = 16'h0FFF;
    force dut.fallback_count_gray = 16'h0800;
    @(negedge clk_ref);
    release dut.retrain_count;
    release dut.retrain_count_gray;
    release dut.fallback_count;
    release dut.fallback_count_gray;
    good_full = 1'b0;
    expect_lock("fallback at the top bits", 1'b0, 2000);
    if (retrain_count_gray !== 16'h0000 || fallback_count_gray !== 16'h1800) begin
      fail($sformatf("gray counts %h %h after the fallback from 65,535 and 4,095, 0000 1800 expected",
                     retrain_count_gray, fallback_count_gray));
    end

    // release 1.1: the monitor never took a running clock for lost in the cases above
    $display("release 1.0 cases: %0d clock losses, shortest clk_link phase %.3f ns", losses, shortest_phase);
    if (losses != 0) begin
      fail($sformatf("%0d clock losses with the word clocks running", losses));
    end
    retrains = from_gray(retrain_count_gray);
    fallbacks = from_gray(fallback_count_gray);

    // normal switch back: the old side's latch gets one clear of its own, no side clear
    begin
      int latch_hs_start;
      int latch_ls_start;
      int clear_start;
      latch_hs_start = own_latch_clears_hs;
      latch_ls_start = own_latch_clears_ls;
      clear_start = clears;
      back_to_full("return after the count wrap");
      if (own_latch_clears_ls != latch_ls_start + 1 || own_latch_clears_hs != latch_hs_start || clears != clear_start) begin
        fail($sformatf("return: %0d clk_ls and %0d clk_hs latch clears, %0d side clears",
                       own_latch_clears_ls - latch_ls_start, own_latch_clears_hs - latch_hs_start, clears - clear_start));
      end
      latch_hs_start = own_latch_clears_hs;
      rate_mode = 2'd2;
      expect_lock("forced low, latch clear", 1'b0, 400);
      if (own_latch_clears_hs != latch_hs_start + 1) begin
        fail($sformatf("switch to low: %0d clk_hs latch clears", own_latch_clears_hs - latch_hs_start));
      end
      back_to_full("forced low, back");
    end

    // loss of clk_hs in automatic mode at random phase, stopped low or high: a fallback
    for (int i = 0; i < 8; i++) begin
      int retrain_start;
      int fallback_start;
      int loss_start;
      int lock_lost_start;
      string label;
      bit high;
      bit restart;
      high = i[0];
      restart = i >= 4;
      label = $sformatf("clk_hs lost %0d, stopped %s", i, level_name(high));
      if (restart) begin
        label = {label, ", restarts in the clear"};
      end
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      lock_lost_start = locks_lost;
      #($urandom_range(0, 400000) * 1ps);
      stop_source(1'b1, high);
      wait_losses(label, loss_start + 1, 45);
      check_run_loss(label, 1'b1, 1'b1);
      if (restart) begin
        wait (clear_hs === 1'b1);
        #($urandom_range(1000, 39000) * 1ps);
        hs_running = 1'b1;
        if (clear_latch_hs !== 1'b0) begin
          fail($sformatf("%s: restart after the latch clear", label));
        end
      end
      expect_lock(label, 1'b0, 400);
      check_loss_switch(label);
      expect_counts(label, retrain_start, fallback_start + 1);
      expect_losses(label, loss_start + 1, lock_lost_start);
      if (hs_enabled) begin
        fail($sformatf("%s: clk_hs enable still high", label));
      end
      back_to_full({label, ", back"});
    end

    // loss of clk_ls in automatic mode at the low rate: back to full rate, no fallback counted
    for (int i = 0; i < 2; i++) begin
      int retrain_start;
      int fallback_start;
      int loss_start;
      int lock_lost_start;
      string label;
      label = $sformatf("clk_ls lost at the low rate, stopped %s", level_name(i));
      hs_running = 1'b0;
      wait_losses({label, ", fallback first"}, losses + 1, 45);
      expect_lock({label, ", fallback first"}, 1'b0, 400);
      hs_running = 1'b1;
      repeat (50) @(posedge clk_ref);
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      lock_lost_start = locks_lost;
      #($urandom_range(0, 400000) * 1ps);
      stop_source(1'b0, i);
      wait_losses(label, loss_start + 1, 45);
      check_run_loss(label, 1'b0, 1'b1);
      expect_lock(label, 1'b1, 400);
      $display("%s: %0d cycles in SWITCH_ENTER, clear %0d cycles after the select, RUN %0d cycles after the loss",
               label, state_cycles[3], clear_at - select_at, run_at - loss_at);
      if (state_cycles[3] > 9 || run_at - loss_at > 40) begin
        fail($sformatf("%s: loss-started switch too slow", label));
      end
      expect_counts(label, retrain_start, fallback_start);
      expect_losses(label, loss_start + 1, lock_lost_start);
      ls_running = 1'b1;
    end

    // return to full rate into a stopped clk_hs: SWITCH_WAIT times out as a loss of clk_hs
    begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      hs_running = 1'b0;
      wait_losses("return into a stopped clk_hs, fallback first", losses + 1, 45);
      expect_lock("return into a stopped clk_hs, fallback first", 1'b0, 400);
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      return_full_toggle = !return_full_toggle;
      wait_losses("return into a stopped clk_hs", loss_start + 1, 200);
      $display("return into a stopped clk_hs: loss %0d cycles after the clk_ls enable fell, in state %0d",
               loss_at - ls_low_at, loss_from_code[2:0]);
      if (loss_from_code[2:0] != 3'd5 || loss_at - ls_low_at < 64 || loss_at - ls_low_at > 70) begin
        fail($sformatf("return into a stopped clk_hs: loss %0d cycles after clk_ls fell, in state %0d",
                       loss_at - ls_low_at, loss_from_code[2:0]));
      end
      expect_lock("return into a stopped clk_hs", 1'b0, 400);
      expect_counts("return into a stopped clk_hs", retrain_start, fallback_start + 1);
      expect_losses("return into a stopped clk_hs", loss_start + 1, locks_lost);
      back_to_full("clk_hs back");
    end

    // clk_hs stops during a retrain's hold: RELEASE times out as a loss, then a fallback
    begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      int lock_lost_start;
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      lock_lost_start = locks_lost;
      pulse_exceed(1'b0);
      wait_code(3'd2, 100);
      repeat (3) @(posedge clk_ref);
      stop_source(1'b1, 1'b0);
      wait_losses("stop in the retrain hold", loss_start + 1, 120);
      $display("stop in the retrain hold: loss in state %0d, %0d cycles after the release request",
               loss_from_code[2:0], loss_at - release_at);
      if (loss_from_code[2:0] != 3'd6 || loss_at - release_at < 64 || loss_at - release_at > 67) begin
        fail($sformatf("stop in the retrain hold: loss in state %0d, %0d cycles after the release",
                       loss_from_code[2:0], loss_at - release_at));
      end
      expect_lock("stop in the retrain hold", 1'b0, 400);
      expect_counts("stop in the retrain hold", retrain_start + 1, fallback_start + 1);
      expect_losses("stop in the retrain hold", loss_start + 1, lock_lost_start);
      back_to_full("clk_hs back after the hold");
    end

    // clk_hs stops before a retrain's acknowledge: 64 cycles to enter, RETRAIN_HOLD times out
    begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      int lock_lost_start;
      int entered_at;
      int held_at;
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      lock_lost_start = locks_lost;
      @(negedge clk_link);
      exceed_toggle = !exceed_toggle;
      @(retrain_toggle);
      @(negedge clk_hs);
      hs_running = 1'b0;
      entered_at = ref_cycle;
      wait_code(3'd2, 100);
      held_at = ref_cycle;
      wait_losses("stop before the acknowledge", loss_start + 1, 100);
      $display("stop before the acknowledge: %0d cycles to RETRAIN_HOLD, loss %0d cycles later in state %0d",
               held_at - entered_at, loss_at - held_at, loss_from_code[2:0]);
      if (held_at - entered_at < 63 || held_at - entered_at > 67) begin
        fail($sformatf("stop before the acknowledge: RETRAIN_ENTER took %0d cycles", held_at - entered_at));
      end
      if (loss_from_code[2:0] != 3'd2 || loss_at - held_at < 63 || loss_at - held_at > 67) begin
        fail($sformatf("stop before the acknowledge: loss %0d cycles into the hold, in state %0d",
                       loss_at - held_at, loss_from_code[2:0]));
      end
      expect_lock("stop before the acknowledge", 1'b0, 400);
      expect_counts("stop before the acknowledge", retrain_start + 1, fallback_start + 1);
      expect_losses("stop before the acknowledge", loss_start + 1, lock_lost_start);
      back_to_full("clk_hs back after the acknowledge time-out");
    end

    // forced modes: a loss retrains at the same rate, and repeats while the clock stays stopped
    for (int i = 0; i < 2; i++) begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      int lock_lost_start;
      int first_loss;
      bit full;
      string label;
      full = i == 0;
      if (full) begin
        label = "forced full, clk_hs lost";
      end else begin
        label = "forced low, clk_ls lost";
      end
      rate_mode = full ? 2'd1 : 2'd2;
      expect_lock({label, ", start"}, full, 400);
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      lock_lost_start = locks_lost;
      #($urandom_range(0, 400000) * 1ps);
      stop_source(full, i == 0);
      wait_losses(label, loss_start + 1, 45);
      check_run_loss(label, full, 1'b0);
      first_loss = loss_at;
      wait_code(3'd2, 20);
      $display("%s: %0d cycles in RETRAIN_ENTER", label, state_cycles[1]);
      if (state_cycles[1] > 9 || state_code[2:0] != 3'd2) begin
        fail($sformatf("%s: %0d cycles in RETRAIN_ENTER after a loss", label, state_cycles[1]));
      end
      wait_losses({label, ", again"}, loss_start + 3, 300);
      $display("%s: 3 losses in %0d clk_ref cycles", label, loss_at - first_loss);
      if (loss_at - first_loss < 120 || loss_at - first_loss > 180 || loss_from_code[2:0] != 3'd2) begin
        fail($sformatf("%s: 3 losses in %0d cycles, last in state %0d", label, loss_at - first_loss,
                       loss_from_code[2:0]));
      end
      if (phy_rate_sel !== full) begin
        fail($sformatf("%s: rate changed in a forced mode", label));
      end
      if (full) begin
        hs_running = 1'b1;
      end else begin
        ls_running = 1'b1;
      end
      expect_lock(label, full, 600);
      expect_counts(label, retrain_start + losses - loss_start, fallback_start);
      expect_losses(label, losses, lock_lost_start);
    end
    back_to_full("automatic again");

    // forced switch with clk_hs stopped high just after its enable fell: the latch clear shuts it
    begin
      int latch_start;
      int clear_start;
      int loss_start;
      realtime shut_time;
      realtime rise_time;
      latch_start = own_latch_clears_hs;
      clear_start = clears;
      loss_start = losses;
      rate_mode = 2'd2;
      @(negedge hs_enabled);
      hs_running = 1'b0;
      rise_time = last_link_rise;
      @(posedge clk_ref);
      #1;
      if (clk_hs !== 1'b1 || clk_link !== 1'b1 || clear_latch_hs) begin
        fail($sformatf("stopped high: clk_hs %b clk_link %b before the latch clear", clk_hs, clk_link));
      end
      for (int j = 0; j < 20 && clear_latch_hs !== 1'b1; j++) begin
        @(posedge clear_latch_hs or posedge clk_ref);
      end
      shut_time = $realtime;
      #1;
      if (clear_latch_hs !== 1'b1 || clk_link !== 1'b0 || link_edge_time != shut_time || last_link_rise != rise_time) begin
        fail("stopped high: clk_link not shut by a latch clear");
      end
      $display("stopped high: clk_link shut by the latch clear %.1f ns after its last rise", shut_time - rise_time);
      if (shut_time - rise_time < 40.0) begin
        fail("stopped high: shut phase under 40 ns");
      end
      expect_lock("stopped high after the enable fell", 1'b0, 400);
      if (own_latch_clears_hs != latch_start + 1 || clears != clear_start || losses != loss_start) begin
        fail($sformatf("stopped high: %0d latch clears, %0d side clears, %0d losses", own_latch_clears_hs - latch_start,
                       clears - clear_start, losses - loss_start));
      end
      rate_mode = 2'd0;
      back_to_full("clk_hs back after stopping high");
    end

    // forced switch with clk_hs stopped before the select: no loss, side clear after 64 cycles
    begin
      int clear_start;
      int loss_start;
      int fallback_start;
      clear_start = clears;
      loss_start = losses;
      fallback_start = fallbacks;
      rate_mode = 2'd2;
      @(negedge phy_rate_sel);
      #30;
      @(negedge clk_hs);
      hs_running = 1'b0;
      expect_lock("stuck enable, forced", 1'b0, 400);
      $display("stuck enable, forced: side clear %0d cycles after the select", clear_at - select_at);
      if (clears != clear_start + 1 || clear_at - select_at < 64 || clear_at - select_at > 67) begin
        fail($sformatf("stuck enable, forced: %0d clears, %0d cycles after the select", clears - clear_start,
                       clear_at - select_at));
      end
      if (losses != loss_start || fallbacks != fallback_start) begin
        fail("stuck enable, forced: counted as a loss or fallback");
      end
      back_to_full("clk_hs back after the forced clear");
    end

    // link reset alone in RUN, and across SWITCH_WAIT and RETRAIN_HOLD: no loss, no action
    foreach (LINK_RESETS[i]) begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      int lock_lost_start;
      bit full;
      string label;
      full = i != 3;
      label = $sformatf("link reset of %.1f us at the %s rate", LINK_RESETS[i], rate_name(full));
      if (!full) begin
        rate_mode = 2'd2;
        expect_lock({label, ", start"}, 1'b0, 400);
      end
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      lock_lost_start = locks_lost;
      #($urandom_range(0, 40000) * 1ps);
      rst_link_n = 1'b0;
      #(LINK_RESETS[i] * 1us);
      rst_link_n = 1'b1;
      expect_lock(label, full, 400);
      expect_counts(label, retrain_start, fallback_start);
      expect_losses(label, loss_start, lock_lost_start);
    end
    rate_mode = 2'd0;
    back_to_full("automatic after the link resets");
    for (int i = 0; i < 2; i++) begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      string label;
      if (i) begin
        label = "link reset across RETRAIN_HOLD and RELEASE";
      end else begin
        label = "link reset across SWITCH_WAIT";
      end
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      if (i) begin
        pulse_exceed(1'b0);
        wait_code(3'd2, 100);
      end else begin
        rate_mode = 2'd2;
        wait_code(3'd5, 100);
      end
      rst_link_n = 1'b0;
      #5us;
      rst_link_n = 1'b1;
      expect_lock(label, i, 400);
      expect_counts(label, retrain_start + i, fallback_start);
      if (losses != loss_start) begin
        fail($sformatf("%s: %0d clock losses", label, losses - loss_start));
      end
      back_to_full({label, ", back"});
    end
    back_to_full("automatic after the link resets in actions");

    // both word clocks stopped: a switch every 100 cycles or so with each loss reported
    begin
      int loss_start;
      int fallback_start;
      int retrain_start;
      int full_start;
      int previous_loss;
      bit previous_rate;
      retrain_start = retrains;
      fallback_start = fallbacks;
      loss_start = losses;
      full_start = losses_from_full;
      #($urandom_range(0, 40000) * 1ps);
      hs_running = 1'b0;
      ls_running = 1'b0;
      wait_losses("both stopped", loss_start + 1, 45);
      previous_loss = loss_at;
      previous_rate = phy_rate_sel;
      for (int n = 2; n <= 6; n++) begin
        wait_losses("both stopped", loss_start + n, 200);
        $display("both stopped: loss %0d after %0d cycles in state %0d", n, loss_at - previous_loss,
                 loss_from_code[2:0]);
        if (loss_at - previous_loss < 50 || loss_at - previous_loss > 150) begin
          fail($sformatf("both stopped: %0d cycles between losses", loss_at - previous_loss));
        end
        previous_loss = loss_at;
      end
      if (retrains != retrain_start || fallbacks - fallback_start != losses_from_full - full_start) begin
        fail($sformatf("both stopped: %0d retrains, %0d fallbacks for %0d losses of full rate", retrains - retrain_start,
                       fallbacks - fallback_start, losses_from_full - full_start));
      end
      if (losses_from_full - full_start < 2 || losses - losses_from_full < 2) begin
        fail("both stopped: the switches do not alternate");
      end
      #($urandom_range(0, 40000) * 1ps);
      ls_running = 1'b1;
      expect_lock("clk_ls back while both stopped", 1'b0, 800);
      loss_start = losses;
      repeat (200) @(posedge clk_ref);
      if (losses != loss_start || state_code[7]) begin
        fail("both stopped: losses go on after clk_ls returned");
      end
      back_to_full("clk_hs back after both stopped");
    end

    $display("release 1.1 cases: %0d clock losses, %0d of full rate, shortest clk_link phase %.3f ns", losses,
             losses_from_full, shortest_phase);

    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS tb_link_ctrl");
    end else begin
      $fatal(1, "FAIL tb_link_ctrl");
    end
    $finish;
  end

endmodule
