`timescale 1ns / 1ps

module tb_pixel_fifo #(
  parameter int DEPTH = 12
);

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        link_rst_n;
  logic        pix_rst_n;
  logic        wr_clk = 1'b0;
  logic        wr_port_rst_n;
  logic        wr_valid = 1'b0;
  logic [95:0] wr_data = '0;
  logic        wr_sof = 1'b0;
  logic [31:0] dropped_count;
  logic        overflow_toggle;
  logic        rd_clk = 1'b0;
  logic        pix_valid;
  logic [95:0] pix_data;
  logic        pix_sof;
  logic        pix_ready = 1'b0;

  realtime rd_half = 6.6665;

  always #6.349 wr_clk = !wr_clk;

  initial begin
    #3.1;
    forever begin
      #(rd_half) rd_clk = !rd_clk;
    end
  end

  pixel_fifo #(
    .DEPTH (DEPTH)
  ) dut (.*);

  // second copy, whose pix_rst_n lands RESET_SKEW later
  // Both copies see the same clocks and inputs, so they hold the same state until pix_rst_n falls.
  localparam realtime RESET_SKEW = 0.1;

  wire         late_pix_rst_n;
  logic [31:0] late_dropped_count;
  logic        late_overflow_toggle;
  logic        late_pix_valid;
  logic [95:0] late_pix_data;
  logic        late_pix_sof;

  assign #(RESET_SKEW) late_pix_rst_n = pix_rst_n;

  pixel_fifo #(
    .DEPTH (DEPTH)
  ) dut_late (
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .link_rst_n      (link_rst_n),
    .pix_rst_n       (late_pix_rst_n),
    .wr_clk          (wr_clk),
    .wr_port_rst_n   (wr_port_rst_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_sof          (wr_sof),
    .dropped_count   (late_dropped_count),
    .overflow_toggle (late_overflow_toggle),
    .rd_clk          (rd_clk),
    .pix_valid       (late_pix_valid),
    .pix_data        (late_pix_data),
    .pix_sof         (late_pix_sof),
    .pix_ready       (pix_ready)
  );

  function automatic logic [95:0] payload(input int id);
    logic [31:0] hash;
    hash = id * 32'h9E37_79B9;
    return {hash ^ 32'h5A5A_A5A5, ~hash, 32'(id)};
  endfunction

  int errors;
  int accepted [$];
  int offered;
  int delivered;
  int dropped;
  int lost;
  int overflow_events;
  real write_rate = 0.9;
  int  ready_percent = 90;
  bit  writing = 1'b0;
  int  valid_period = 0;
  bit  valid_sparse = 1'b0;
  int  valid_phase = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // writer, random or one cycle in valid_period left out (or kept, when sparse)
  always @(negedge wr_clk) begin
    if (valid_period > 0) begin
      wr_valid <= writing && ((valid_phase == 0) == valid_sparse);
      valid_phase = (valid_phase + 1) % valid_period;
    end else begin
      wr_valid <= writing && ($urandom_range(0, 999) < int'(write_rate * 1000.0));
    end
    wr_data <= payload(offered);
    wr_sof <= offered[0];
  end

  // classify every offered beat at the write edge
  always @(posedge wr_clk) begin
    if (wr_valid) begin
      if (!dut.wr_rst_n) begin
        lost++;
      end else if (dut.full) begin
        dropped++;
      end else begin
        accepted.push_back(offered);
      end
      offered++;
    end
  end

  // a reset of either side empties the fifo
  always @(negedge dut.fifo_arst_n) begin
    lost += accepted.size();
    accepted.delete();
  end

  // reader
  always @(negedge rd_clk) begin
    pix_ready <= $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge rd_clk) begin
    if (pix_valid && pix_ready && dut.rd_rst_n) begin
      if (accepted.size() == 0) begin
        fail($sformatf("beat %0d invented", pix_data[31:0]));
      end else begin
        int expected;
        expected = accepted.pop_front();
        if (pix_data !== payload(expected) || pix_sof !== expected[0]) begin
          fail($sformatf("beat %0d delivered, %0d expected", pix_data[31:0], expected));
        end
      end
      delivered++;
    end
    if (!dut.rd_rst_n && pix_valid) begin
      fail("pix_valid in reset");
    end
  end

  // DROPPED counts every drop within DROP_LAG write edges and never a beat that was not dropped,
  // and the overflow toggle moves at the edge of a count or within the next three. Moves lie four
  // cycles apart at least, and no move comes without a count since the last one. A drop may reach
  // the count and the event through a synchronizer, hence the lag.
  localparam int DROP_LAG = 2;

  int          write_edge;
  int          last_move = -100;
  int          waiting_count = -1;
  int          uncounted [$];
  bit          reset_window = 1'b0;
  logic [31:0] count_previous = '0;
  logic        overflow_previous = 1'b0;

  always @(posedge wr_clk) begin
    write_edge++;
    if (wr_valid && dut.wr_rst_n && dut.full) begin
      uncounted.push_back(write_edge);
    end
  end

  always @(negedge wr_clk) begin
    if (wr_port_rst_n) begin
      if (!reset_window && uncounted.size() > 0 && write_edge - uncounted[0] > DROP_LAG) begin
        fail($sformatf("drop at write edge %0d not counted after %0d edges", uncounted[0], write_edge - uncounted[0]));
        uncounted.delete();
        count_previous = dropped_count;
      end
      for (int i = 0; i < int'(dropped_count - count_previous); i++) begin
        if (uncounted.size() > 0) begin
          void'(uncounted.pop_front());
        end else if (!reset_window) begin
          fail("DROPPED counted a beat that was not dropped");
        end
        if (waiting_count < 0) begin
          waiting_count = write_edge;
        end
      end
      if (overflow_toggle !== overflow_previous) begin
        overflow_events++;
        if (write_edge - last_move < 4) begin
          fail($sformatf("overflow toggle moved %0d cycles after the last move", write_edge - last_move));
        end
        if (waiting_count < 0) begin
          fail("overflow toggle moved with no drop counted");
        end
        last_move = write_edge;
        waiting_count = -1;
      end
      if (waiting_count >= 0 && write_edge - waiting_count >= 3) begin
        fail("drop left unsignalled");
        waiting_count = -1;
      end
    end
    count_previous = dropped_count;
    overflow_previous = overflow_toggle;
  end

  task automatic drain_and_check(input string label);
    writing = 1'b0;
    ready_percent = 100;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (accepted.size() != 0) begin
      fail($sformatf("%s: %0d beats never delivered", label, accepted.size()));
    end
    if (int'(dropped_count) != dropped || overflow_events > dropped || (dropped > 0 && overflow_events == 0)) begin
      fail($sformatf("%s: drop count %0d toggle moves %0d drops %0d", label, dropped_count, overflow_events, dropped));
    end
    if (pix_valid) begin
      fail($sformatf("%s: pix_valid with an empty fifo", label));
    end
  endtask

  task automatic traffic(input int cycles, input real rate, input int ready);
    write_rate = rate;
    ready_percent = ready;
    writing = 1'b1;
    repeat (cycles) @(posedge wr_clk);
  endtask

  // pix_rst_n lands just before a write edge at which a beat is dropped, in this copy, and just
  // after it in the late copy. DROPPED and the overflow toggle must take the same step at that
  // edge in both, or their data inputs change inside the edge's setup window and a register can
  // load a mix of the two values (a torn count) or go metastable. Each copy's settled count must
  // be every drop before that edge plus, in order, none, some or all of the drops offered at that
  // edge and the two after it, which a write side whose reset assertion passes a two-stage
  // synchronizer may still count. The copies can differ by such a drop after the case.
  task automatic reset_at_drop(input string label, input int period, input bit sparse, input bit carry);
    int          drops;
    logic [31:0] base;
    logic [31:0] late_base;
    logic [31:0] step;
    logic [31:0] late_step;
    logic [31:0] count_start;
    logic [31:0] late_count_start;
    logic        toggle_start;
    logic        late_toggle_start;
    logic [31:0] mix;
    logic [31:0] other;
    int          counted;
    int          offered_at [3];
    int          maximum;

    // fill with the reader stalled, then settle
    ready_percent = 0;
    valid_period = 15;
    valid_sparse = 1'b0;
    writing = 1'b1;
    repeat (2 * DEPTH + 20) @(posedge wr_clk);
    writing = 1'b0;
    repeat (20) @(posedge wr_clk);
    base = dropped_count;
    late_base = late_dropped_count;
    drops = carry ? int'(32'h0000_FFFF - base) : 40;

    // drops up to the edge before the reset, counted by the bench
    valid_period = period;
    valid_sparse = sparse;
    valid_phase = 0;
    counted = 0;
    writing = 1'b1;
    forever begin
      @(posedge wr_clk);
      if (wr_valid) begin
        if (!dut.full || !dut_late.full) fail($sformatf("%s: a beat was accepted with the reader stalled", label));
        counted++;
      end
      @(negedge wr_clk);
      #0.1;
      if (counted >= drops && wr_valid) break;
    end

    // reset RESET_SKEW / 2 before the edge here, and as long after it in the late copy
    #(6.349 - 0.1 - RESET_SKEW / 2.0);
    reset_window = 1'b1;
    step = dropped_count - base;
    late_step = late_dropped_count - late_base;
    if (step !== late_step) begin
      fail($sformatf("%s: the copies counted %0d and %0d drops before the reset", label, step, late_step));
    end
    count_start = dropped_count;
    late_count_start = late_dropped_count;
    toggle_start = overflow_toggle;
    late_toggle_start = late_overflow_toggle;
    pix_rst_n = 1'b0;
    offered_at = '{0, 0, 0};
    for (int i = 0; i < 3; i++) begin
      @(posedge wr_clk);
      offered_at[i] = wr_valid;
      if (i == 0) begin
        #1;
        if (dropped_count - count_start !== late_dropped_count - late_count_start) begin
          other = count_start + late_dropped_count - late_count_start;
          // the highest differing bit from one value, the rest from the other
          mix = dropped_count;
          for (int b = 0; b < 32; b++) begin
            if (dropped_count[b] !== other[b]) mix = (dropped_count & ~(32'd1 << b)) | (other & (32'd1 << b));
          end
          fail($sformatf("%s: at the edge of the reset DROPPED loads %h or %h as pix_rst_n lands %0.2f ns before or after it, so its data input changes inside the setup window and a mix such as %h can be loaded",
                         label, dropped_count, other, RESET_SKEW / 2.0, mix));
        end
        if ((overflow_toggle ^ toggle_start) !== (late_overflow_toggle ^ late_toggle_start)) begin
          fail($sformatf("%s: at the edge of the reset the overflow toggle %s as pix_rst_n lands %0.2f ns before or after it, so its data input changes inside the setup window and the event can be lost or raised apart from the count",
                         label, (overflow_toggle ^ toggle_start) ? "moves or stays" : "stays or moves", RESET_SKEW / 2.0));
        end
      end
      if (i == 1) writing = 1'b0;
    end
    repeat (20) @(posedge wr_clk);
    pix_rst_n = 1'b1;
    repeat (20) @(posedge wr_clk);

    maximum = counted + offered_at[0] + offered_at[1] + offered_at[2];
    if (dropped_count - base < counted || dropped_count - base > maximum || late_dropped_count - late_base < counted
        || late_dropped_count - late_base > maximum) begin
      fail($sformatf("%s: DROPPED settles at %h and %h, %0d drops after %h and %h before the reset, at most %0d",
                     label, dropped_count, late_dropped_count, counted, base, late_base, maximum));
    end
    $display("%s: DROPPED %h plus %0d drops before the reset, settles at %h (reset before the edge) and %h (after it)",
             label, base, counted, dropped_count, late_dropped_count);

    // the bench's tally takes the settled count, which this case has checked
    dropped = int'(dropped_count);
    uncounted.delete();
    reset_window = 1'b0;
    valid_period = 0;
    valid_sparse = 1'b0;
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_pixel_fifo: no end after 5 ms");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL tb_pixel_fifo: run ended before the verdict");
    end
  end

  // resets fall after time zero, so that four-state simulation sees their edge
  initial begin
    #1;
    wr_port_rst_n = 1'b0;
    link_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    repeat (5) @(posedge wr_clk);
    wr_port_rst_n = 1'b1;
    link_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (5) @(posedge wr_clk);

    // long run over many wraps, random stalls
    traffic(30000, 0.93, 92);
    drain_and_check("long run");

    // stalls long enough to overflow
    traffic(8000, 0.93, 60);
    drain_and_check("overflow run");

    // faster and slower read clock
    rd_half = 5.0;
    traffic(8000, 0.95, 85);
    drain_and_check("fast pclk");
    rd_half = 9.0;
    traffic(8000, 0.7, 90);
    drain_and_check("slow pclk");
    rd_half = 6.6665;

    // each reset alone in mid-traffic, with the reader stalled
    for (int round = 0; round < 12; round++) begin
      traffic(300 + round * 37, 0.93, 70);
      ready_percent = 0;
      repeat (DEPTH + 3) @(posedge wr_clk);
      #(0.37 * round);
      if (round % 3 == 0) begin
        link_rst_n = 1'b0;
      end else if (round % 3 == 1) begin
        pix_rst_n = 1'b0;
      end else begin
        link_rst_n = 1'b0;
        #7.0;
        pix_rst_n = 1'b0;
      end
      repeat (2 + round % 4) @(posedge wr_clk);
      #(1.3 * round);
      link_rst_n = 1'b1;
      pix_rst_n = 1'b1;

      // write and read from the first cycle after the reset
      ready_percent = 100;
      traffic(400, 0.93, 95);
      drain_and_check($sformatf("reset round %0d", round));
    end

    // pix_rst_n at a drop edge: 14 of 15 cycles drop and DROPPED goes from 0000ffff to 00010000 at
    // that edge, then one drop in six, which moves the overflow toggle at its edge
    reset_at_drop("pix_rst_n as DROPPED carries into bit 16", 15, 1'b0, 1'b1);
    ready_percent = 100;
    traffic(400, 0.93, 95);
    drain_and_check("after pix_rst_n at a carry");
    reset_at_drop("pix_rst_n at a lone drop", 6, 1'b1, 1'b0);
    ready_percent = 100;
    traffic(400, 0.93, 95);
    drain_and_check("after pix_rst_n at a lone drop");

    $display("pixel_fifo depth %0d: offered %0d delivered %0d dropped %0d lost in reset %0d, %0d errors",
             DEPTH, offered, delivered, dropped, lost, errors);
    if (delivered < 40000) begin
      fail("too little traffic");
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS tb_pixel_fifo");
    end else begin
      $fatal(1, "FAIL tb_pixel_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
