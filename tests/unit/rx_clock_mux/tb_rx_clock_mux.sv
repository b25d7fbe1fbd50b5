`timescale 1ns / 1ps
module tb_rx_clock_mux;

  localparam real HS_HALF = 6.349;
  localparam real LS_HALF = 9.8765;
  localparam real MIN_PHASE = 6.3;

  logic clk_hs = 1'b0;
  logic clk_ls = 1'b0;
  logic sel_ls = 1'b0;
  logic rst_n = 1'b0;
  logic clear_hs = 1'b0;
  logic clear_ls = 1'b0;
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

  // every phase of clk_link
  realtime last_edge = 0;
  realtime shortest_high = 1e9;
  realtime shortest_low = 1e9;
  int      errors = 0;
  int      phases = 0;
  int      hs_highs = 0;
  int      ls_highs = 0;
  bit      measuring = 1'b0;

  always @(clk_link) begin
    realtime width;
    width = $realtime - last_edge;
    if (measuring && last_edge > 0) begin
      phases++;
      if (clk_link === 1'b0) begin
        if (width < shortest_high) shortest_high = width;
        if (width > HS_HALF - 0.001 && width < HS_HALF + 0.001) begin
          hs_highs++;
        end else if (width > LS_HALF - 0.001 && width < LS_HALF + 0.001) begin
          ls_highs++;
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
    last_edge = $realtime;
  end

  // both gated clocks must never run together
  always @(dut.gated_hs or dut.gated_ls) begin
    if (!scan_mode && dut.gated_hs === 1'b1 && dut.gated_ls === 1'b1) begin
      $display("FAIL: both sources pass at %t en %b %b clocks %b %b", $realtime, dut.enable_hs, dut.enable_ls, clk_hs, clk_ls);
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

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #50us;
    $fatal(1, "FAIL rx_clock_mux: no end after 50 us");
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
      wait_enabled(1'b1, 300, "switch to clk_ls");
      check_rate(1'b1, "on clk_ls");
      #($urandom_range(0, 40000) * 1ps);
      sel_ls = 1'b0;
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
    clear_ls = 1'b1;
    #(40ns);
    clear_ls = 1'b0;
    wait_enabled(1'b0, 300, "clk_hs after clearing clk_ls");
    check_rate(1'b0, "clk_hs after clear");
    ls_running = 1'b1;
    check_rate(1'b0, "clk_hs after clk_ls restarts");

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
