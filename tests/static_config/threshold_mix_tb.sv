`timescale 1ns / 1ps

module threshold_mix_tb;
  import milbank_rx_tb_pkg::*;

  localparam int BAD_FRAMES = 2;
  localparam int LAST_WORD_CYCLE = 238;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         in_block_last = 1'b0;
  logic [3:0]   in_block_errors = '0;
  logic         in_block_fail = 1'b0;
  logic [9:0]   fail_threshold;
  logic [9:0]   fallback_frames = 10'd64;
  logic         beat_valid;
  logic [95:0]  beat_data;
  logic         beat_sof;
  logic         exceed_toggle;
  logic         exceed_early_toggle;
  logic         uncorrectable_toggle;
  logic         crc_fail_toggle;
  logic [9:0]   window_count;
  logic [9:0]   window_fill;
  logic [8:0]   history_pointer;
  logic         history_wrapped;
  logic [31:0]  corrected_count;
  logic [31:0]  uncorrectable_count;
  logic [31:0]  crc_fail_count;
  logic         history_read_valid;
  logic [31:0]  history_read_data;
  logic         record_busy;

  always #6.349 clk = !clk;

  deframer dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_rst_n           (port_rst_n),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_block_last        (in_block_last),
    .in_block_errors      (in_block_errors),
    .in_block_fail        (in_block_fail),
    .fail_threshold       (fail_threshold),
    .fallback_frames      (fallback_frames),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_sof             (beat_sof),
    .exceed_toggle        (exceed_toggle),
    .exceed_early_toggle  (exceed_early_toggle),
    .uncorrectable_toggle (uncorrectable_toggle),
    .crc_fail_toggle      (crc_fail_toggle),
    .window_count         (window_count),
    .window_fill          (window_fill),
    .history_pointer      (history_pointer),
    .history_wrapped      (history_wrapped),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .crc_fail_count       (crc_fail_count),
    .history_read_start   (1'b0),
    .history_read_row     (9'd0),
    .history_read_valid   (history_read_valid),
    .history_read_data    (history_read_data),
    .record_busy          (record_busy)
  );

  // the old and new thresholds, and one crossing sample that takes bit 4 from the new value and
  // bit 3 from the old, so reads 0
  int old_value = 16;
  int new_value = 8;
  int mixed_value = 0;

  int unsigned cycle = 0;
  always @(posedge clk) cycle++;

  // exceed events of either kind
  int unsigned events = 0;
  logic exceed_last = 1'b0;
  logic early_last = 1'b0;

  always @(posedge clk) begin
    if (port_rst_n === 1'b1 && (exceed_toggle !== exceed_last || exceed_early_toggle !== early_last)) events++;
    exceed_last <= exceed_toggle;
    early_last <= exceed_early_toggle;
  end

  // one frame of decoder output: 14 message words, then the parity slot, and the marker slot at the end
  int unsigned frame_start;
  bit frame_started = 0;

  task automatic send_frame(input int unsigned frame, input bit bad_crc);
    logic [127:0] message[224];
    logic [31:0] crc;
    for (int w = 0; w < BEAT_WORDS; w++) message[w] = pixel_word(frame, w, 0);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 3568; i++) crc = crc_update(crc, message[i >> 4][8 * (i & 15) +: 8]);
    message[223] = {96'h0, ~crc ^ {31'h0, bad_crc}};
    for (int w = 0; w < 224; w++) begin
      @(negedge clk);
      if (w == 0) begin
        frame_start = cycle;
        frame_started = 1;
      end
      in_valid = 1'b1;
      in_data = message[w];
      in_first = w == 0;
      in_last = w == 223;
      in_block_last = w % 14 == 13;
      if (w % 14 == 13) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        in_block_last = 1'b0;
      end
    end
    @(negedge clk);
    frame_started = 0;
  endtask

  // the threshold is the old value up to the given cycle of the frame, the mixed value for that
  // cycle alone and the new value after it
  task automatic crossing(input int at_cycle);
    wait (frame_started);
    while (int'(cycle - frame_start) < at_cycle) @(negedge clk);
    fail_threshold = 10'(mixed_value);
    @(negedge clk);
    fail_threshold = 10'(new_value);
  endtask

  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  initial begin
    int unsigned frame;
    int unsigned events_before;
    int unsigned old_events;
    int unsigned new_events;
    int fired[$];
    string offsets;

    void'($value$plusargs("old=%d", old_value));
    void'($value$plusargs("new=%d", new_value));
    void'($value$plusargs("mixed=%d", mixed_value));
    tables_init();
    fail_threshold = 10'(old_value);
    repeat (4) @(negedge clk);
    port_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a count of failures that neither threshold exceeds, and a mixed value that it does
    frame = 0;
    for (int k = 0; k < BAD_FRAMES; k++) send_frame(frame++, 1);
    for (int k = 0; k < 2; k++) send_frame(frame++, 0);
    check(int'(window_count) == BAD_FRAMES, $sformatf("window count %0d, %0d expected", window_count, BAD_FRAMES));
    check(BAD_FRAMES <= old_value && BAD_FRAMES <= new_value && BAD_FRAMES > mixed_value,
          $sformatf("a count of %0d does not tell the thresholds %0d, %0d and %0d apart", BAD_FRAMES, old_value,
                    new_value, mixed_value));
    $display("threshold: FAIL_THRESHOLD %0d changes to %0d, a crossing sample reads %0d, window count %0d", old_value,
             new_value, mixed_value, window_count);

    // either value alone sends no exceed event. The record of a frame is checked a few cycles
    // after its last word, so each value is held 100 cycles past the frame.
    repeat (100) @(negedge clk);
    events_before = events;
    for (int k = 0; k < 3; k++) send_frame(frame++, 0);
    repeat (100) @(negedge clk);
    old_events = events - events_before;
    check(old_events == 0, $sformatf("%0d exceed events at the old threshold", old_events));
    fail_threshold = 10'(new_value);
    events_before = events;
    for (int k = 0; k < 3; k++) send_frame(frame++, 0);
    repeat (100) @(negedge clk);
    new_events = events - events_before;
    check(new_events == 0, $sformatf("%0d exceed events at the new threshold", new_events));
    $display("threshold: three frames at %0d, then three at %0d: %0d and %0d exceed events", old_value, new_value,
             old_events, new_events);

    // the mixed sample in one cycle, moved across the frame end, one frame at each offset
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      fail_threshold = 10'(old_value);
      events_before = events;
      fork
        send_frame(frame++, 0);
        crossing(LAST_WORD_CYCLE + offset);
      join
      repeat (100) @(negedge clk);
      if (events != events_before) fired.push_back(offset);
      check(events - events_before <= 1, $sformatf("%0d exceed events for one mixed sample", events - events_before));
    end
    check(int'(window_count) == BAD_FRAMES, $sformatf("window count %0d at the end", window_count));
    check(fired.size() > 0, $sformatf("no exceed event for a mixed sample at any cycle from %0d to %0d after the CRC word",
                                      FIRST_OFFSET, LAST_OFFSET));
    offsets = "";
    foreach (fired[k]) offsets = {offsets, $sformatf(" %0d", fired[k])};
    $display("threshold: mixed sample one cycle long, at cycles %0d to %0d from the CRC word: exceed event at%s",
             FIRST_OFFSET, LAST_OFFSET, fired.size() > 0 ? offsets : " none");

    if (failures == 0) $display("THRESHOLD PASS");
    else $error("THRESHOLD FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(2.0e6);
    $fatal(1, "threshold test still running at 2 ms");
  end

endmodule
