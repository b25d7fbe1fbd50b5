`timescale 1ns / 1ps

module tb_link_ctrl;

  localparam int LOCK_CYCLES = 500;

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
    .datapath_release    (datapath_release),
    .phy_rate_sel        (phy_rate_sel),
    .sel_ls              (sel_ls),
    .clear_hs            (clear_hs),
    .clear_ls            (clear_ls),
    .switching           (switching),
    .state_code          (state_code),
    .retrain_toggle      (retrain_toggle),
    .fallback_toggle     (fallback_toggle),
    .lock_lost_toggle    (lock_lost_toggle),
    .retrain_count_gray  (retrain_count_gray),
    .fallback_count_gray (fallback_count_gray)
  );

  // event counters
  int errors;
  int retrains;
  int fallbacks;
  int locks_lost;
  int clears;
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
  end

  // the mux never enables both sides, and phy_rate_sel only moves while the datapath is held
  logic rate_previous = 1'b1;

  always @(posedge clk_ref) begin
    rate_previous <= phy_rate_sel;
    if (hs_enabled && ls_enabled) begin
      fail("both clock enables high");
    end
    if (rst_ref_n && phy_rate_sel !== rate_previous && datapath_run && rst_link_n) begin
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
    #1.3ms;
    $fatal(1, "FAIL tb_link_ctrl: no end after 1.3 ms");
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

    // the old clock stops at a fallback: its enable is cleared
    stop_hs_on_switch = 1'b1;
    good_full = 1'b0;
    expect_lock("stuck enable", 1'b0, 2000);
    if (clears != 1 || hs_enabled !== 1'b0) begin
      fail($sformatf("stuck enable: %0d clears", clears));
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

    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS tb_link_ctrl");
    end else begin
      $fatal(1, "FAIL tb_link_ctrl");
    end
    $finish;
  end

endmodule
