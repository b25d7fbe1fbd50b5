`timescale 1ns / 1ps

module tb_event_toggle #(
  parameter int HOLD_CYCLES = 4
);
  import milbank_rx_pkg::*;

  localparam realtime HCLK_PERIOD = 20.0;

  logic        scan_mode = 1'b0;
  logic        source_clk = 1'b0;
  logic        source_rst_n;
  logic        pulse = 1'b0;
  logic        toggle;
  logic        hclk = 1'b0;
  logic        ahb_hresetn;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [1:0]  rate_mode;
  logic        return_full_toggle;
  logic [3:0]  lane_enable;
  logic [9:0]  fail_threshold;
  logic [9:0]  fallback_frames;
  logic [15:0] lock_timeout;
  logic [15:0] cdr_gain;
  logic        history_read_start;
  logic [8:0]  history_read_row;

  realtime source_period = 12.698;
  realtime stretch = 0.0;

  always #(HCLK_PERIOD / 2.0) hclk = !hclk;

  // source clock; a stretched low phase moves its phase against hclk
  initial begin
    void'($value$plusargs("source_ns=%f", source_period));
    #(source_period / 2.0);
    forever begin
      source_clk = 1'b1;
      #(source_period / 2.0);
      source_clk = 1'b0;
      #(source_period / 2.0);
      if (stretch > 0.0) begin
        #(stretch);
        stretch = 0.0;
      end
    end
  end

  event_toggle #(
    .HOLD_CYCLES (HOLD_CYCLES)
  ) dut (
    .clk    (source_clk),
    .rst_n  (source_rst_n),
    .pulse  (pulse),
    .toggle (toggle)
  );

  // the toggle enters both the link and the reference event paths
  ahb_regs u_regs (
    .scan_mode            (scan_mode),
    .rst_link_n           (source_rst_n),
    .rst_ref_n            (source_rst_n),
    .link_datapath_rst_n  (source_rst_n),
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (3'b010),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .irq                  (irq),
    .rate_mode            (rate_mode),
    .return_full_toggle   (return_full_toggle),
    .lane_enable          (lane_enable),
    .fail_threshold       (fail_threshold),
    .fallback_frames      (fallback_frames),
    .lock_timeout         (lock_timeout),
    .cdr_gain             (cdr_gain),
    .frame_lock           (1'b0),
    .full_rate            (1'b1),
    .switching            (1'b0),
    .lane_lock            (4'h0),
    .control_state        (8'h00),
    .retrain_count_gray   (16'h0000),
    .fallback_count_gray  (16'h0000),
    .overflow_toggle      (toggle),
    .uncorrectable_toggle (1'b0),
    .crc_fail_toggle      (1'b0),
    .retrain_toggle       (toggle),
    .fallback_toggle      (1'b0),
    .lock_lost_toggle     (1'b0),
    .link_clk             (source_clk),
    .window_count         (10'd0),
    .window_fill          (10'd0),
    .history_pointer      (9'd0),
    .history_wrapped      (1'b0),
    .corrected_count      (32'd0),
    .uncorrectable_count  (32'd0),
    .crc_fail_count       (32'd0),
    .dropped_count        (32'd0),
    .freq_word            (16'd0),
    .history_read_start   (history_read_start),
    .history_read_row     (history_read_row),
    .history_read_valid   (1'b0),
    .history_read_data    (32'd0)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // source side: every pulse moves the toggle at its edge or within the hold,
  // moves lie HOLD_CYCLES apart at least, and no move comes without a pulse
  int      source_edge;
  int      last_move = -100;
  int      waiting_pulse = -1;
  realtime waiting_time;
  realtime move_time [$];
  realtime cover_time [$];
  int      pulses;
  int      moves;
  logic    toggle_previous = 1'b0;

  always @(posedge source_clk) begin
    source_edge++;
    if (pulse && source_rst_n) begin
      pulses++;
      if (waiting_pulse < 0) begin
        waiting_pulse = source_edge;
        waiting_time = $realtime;
      end
    end
  end

  always @(negedge source_clk or negedge source_rst_n) begin
    // moves still crossing are lost with the reset
    if (!source_rst_n) begin
      moves -= move_time.size();
      waiting_pulse = -1;
      move_time.delete();
      cover_time.delete();
      toggle_previous = 1'b0;
    end else if (toggle !== toggle_previous) begin
      moves++;
      if (source_edge - last_move < HOLD_CYCLES) begin
        fail($sformatf("toggle moved %0d cycles after the last move", source_edge - last_move));
      end
      if (waiting_pulse < 0) begin
        fail("toggle moved with no pulse");
      end
      move_time.push_back($realtime - source_period / 2.0);
      cover_time.push_back(waiting_time);
      last_move = source_edge;
      waiting_pulse = -1;
    end
    if (waiting_pulse >= 0 && source_edge - waiting_pulse >= HOLD_CYCLES - 1) begin
      fail("pulse left without a move");
      waiting_pulse = -1;
    end
    if (source_rst_n) begin
      toggle_previous = toggle;
    end
  end

  // host side: each move is seen once on both paths and sets its bits
  realtime move_latency;
  realtime event_latency;
  int      seen;
  bit      check_set = 1'b0;

  always @(negedge hclk) begin
    if (check_set && !(u_regs.irq_status[IRQ_OVERFLOW] && u_regs.irq_status[IRQ_RETRAIN])) begin
      fail("a move was seen but its bits are not set");
    end
    check_set = 1'b0;
    if (u_regs.irq_events[IRQ_OVERFLOW] !== u_regs.irq_events[IRQ_RETRAIN]) begin
      fail("link and reference paths disagree");
    end
    if (u_regs.irq_events[IRQ_OVERFLOW]) begin
      seen++;
      check_set = 1'b1;
      if (move_time.size() == 0) begin
        fail("host saw a move that never happened");
      end else begin
        realtime moved;
        realtime covered;
        moved = move_time.pop_front();
        covered = cover_time.pop_front();
        // the bits are set on the next hclk edge
        if ($realtime + HCLK_PERIOD / 2.0 - moved > move_latency) begin
          move_latency = $realtime + HCLK_PERIOD / 2.0 - moved;
        end
        if ($realtime + HCLK_PERIOD / 2.0 - covered > event_latency) begin
          event_latency = $realtime + HCLK_PERIOD / 2.0 - covered;
        end
      end
    end
    if (move_time.size() != 0 && $realtime - move_time[0] > 4.0 * HCLK_PERIOD) begin
      fail("move not seen by the host");
      move_time.pop_front();
      cover_time.pop_front();
    end
  end

  // bus: write 1 to clear both bits
  task automatic clear_bits();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_IRQ_STATUS;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_003F;
    @(negedge hclk);
  endtask

  task automatic burst(input int length);
    @(negedge source_clk);
    pulse = 1'b1;
    repeat (length) @(negedge source_clk);
    pulse = 1'b0;
  endtask

  task automatic new_phase();
    stretch = source_period * real'($urandom_range(0, 999)) / 1000.0;
    repeat (HOLD_CYCLES + 2) @(negedge source_clk);
  endtask

  task automatic expect_bits(input bit value, input string label);
    if (u_regs.irq_status[IRQ_OVERFLOW] !== value || u_regs.irq_status[IRQ_RETRAIN] !== value) begin
      fail($sformatf("%s: bits %b%b, %b expected", label, u_regs.irq_status[IRQ_RETRAIN],
                     u_regs.irq_status[IRQ_OVERFLOW], value));
    end
  endtask

  // first event of a burst to its bits
  realtime single_latency;
  realtime burst_latency;
  int      bursts;

  task automatic timed_burst(input int length);
    realtime start;
    realtime latency;
    clear_bits();
    expect_bits(1'b0, "after clear");
    new_phase();
    fork
      burst(length);
      begin
        wait (pulse);
        @(posedge source_clk);
        start = $realtime;
        while (!u_regs.irq_status[IRQ_OVERFLOW] && $realtime - start < 400.0) begin
          @(posedge hclk);
          #0.001;
        end
        latency = $realtime - 0.001 - start;
      end
    join
    repeat (8) @(negedge hclk);
    expect_bits(1'b1, $sformatf("burst of %0d", length));
    bursts++;
    if (length == 1 && latency > single_latency) begin
      single_latency = latency;
    end
    if (latency > burst_latency) begin
      burst_latency = latency;
    end
  endtask

  task automatic reset_source();
    realtime hold;
    hold = real'($urandom_range(1, 200));
    #(hold);
    source_rst_n = 1'b0;
    #(hold);
    @(negedge source_clk);
    source_rst_n = 1'b1;
  endtask

  task automatic reset_host();
    #(real'($urandom_range(1, 200)));
    ahb_hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #8ms;
    $fatal(1, "FAIL tb_event_toggle: no end after 8 ms");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL tb_event_toggle: run ended before the verdict");
    end
  end

  initial begin
    #1;
    source_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(negedge source_clk);
    source_rst_n = 1'b1;
    repeat (10) @(negedge hclk);

    // bursts of 1 to 20 pulses, each from cleared bits, at random phase
    for (int round = 0; round < 40; round++) begin
      for (int length = 1; length <= 20; length++) begin
        timed_burst(length);
      end
    end

    // bursts of random length and gap, with clears at random times
    fork
      begin
        for (int round = 0; round < 2000; round++) begin
          if ($urandom_range(0, 3) == 0) begin
            repeat (HOLD_CYCLES) @(negedge source_clk);
            stretch = source_period * real'($urandom_range(0, 999)) / 1000.0;
          end
          burst($urandom_range(1, 20));
          repeat ($urandom_range(0, 3 * HOLD_CYCLES)) @(negedge source_clk);
        end
      end
      begin
        repeat (600) begin
          repeat ($urandom_range(0, 40)) @(negedge hclk);
          clear_bits();
        end
      end
    join
    repeat (20) @(negedge hclk);

    // a reset of either side alone sets no bit, and the next burst is seen
    for (int round = 0; round < 20; round++) begin
      timed_burst($urandom_range(1, 20));
      repeat (10) @(negedge hclk);
      if (round % 2 == 0) begin
        reset_source();
      end else begin
        reset_host();
      end
      repeat (10) @(negedge hclk);
      clear_bits();
      repeat (20) @(negedge hclk);
      expect_bits(1'b0, $sformatf("reset round %0d", round));
      timed_burst($urandom_range(1, 20));
    end

    repeat (20) @(negedge hclk);
    if (seen != moves) begin
      fail($sformatf("%0d moves, %0d seen by the host", moves, seen));
    end
    if (seen == 0 || bursts == 0) begin
      fail("no event reached the host");
    end
    $display("event_toggle hold %0d at %0.3f ns: %0d pulses, %0d moves, %0d seen, %0d timed bursts", HOLD_CYCLES,
             source_period, pulses, moves, seen, bursts);
    $display("latency to the bits: single event %0.1f ns, first of a burst %0.1f ns, move %0.1f ns, any event %0.1f ns",
             single_latency, burst_latency, move_latency, event_latency);

    // four hclk edges after the move (three receiver stages and the status register), which comes
    // at the pulse's own edge or within the hold
    if (burst_latency > 4.0 * HCLK_PERIOD + 0.01 || move_latency > 4.0 * HCLK_PERIOD + 0.01) begin
      fail("first event or move later than four hclk cycles");
    end
    if (event_latency > 4.0 * HCLK_PERIOD + real'(HOLD_CYCLES - 1) * source_period + 0.01) begin
      fail("an event later than its bound");
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS tb_event_toggle");
    end else begin
      $fatal(1, "FAIL tb_event_toggle");
    end
    $finish;
  end

endmodule
