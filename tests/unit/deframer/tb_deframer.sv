`timescale 1ns / 1ps

module tb_deframer;
  import milbank_rx_pkg::*;

  localparam int FRAMES = 24;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         port_rst_n;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         in_block_last = 1'b0;
  logic [3:0]   in_block_errors = '0;
  logic         in_block_fail = 1'b0;
  logic [9:0]   fail_threshold = 10'd3;
  logic [9:0]   fallback_frames = 10'd8;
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
  logic         history_read_start = 1'b0;
  logic [8:0]   history_read_row = '0;
  logic         history_read_valid;
  logic [31:0]  history_read_data;
  logic         record_busy;

  always #6.349 clk = !clk;

  deframer dut (.*);

  // frame content from zlib
  logic [127:0] frame_data [FRAMES * 224];
  logic [31:0]  frame_stats [FRAMES];

  // reference state
  int          errors;
  logic [96:0] beats_expected [$];
  logic [31:0] records [512];
  logic        records_known [512];
  int          model_pointer;
  int          model_count;
  int          model_fill;
  bit          model_fail [512];
  int          late_expected;
  int          early_expected;
  int          late_seen;
  int          early_seen;
  longint      corrected_expected;
  longint      uncorrectable_expected;
  longint      crc_fails_expected;
  int          crc_checked;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // beats must leave in order
  always @(posedge clk) begin
    if (beat_valid) begin
      if (beats_expected.size() == 0) begin
        fail("beat without a valid word");
      end else begin
        logic [96:0] expected;
        expected = beats_expected.pop_front();
        if ({beat_sof, beat_data} !== expected) begin
          fail($sformatf("beat %h expected %h", {beat_sof, beat_data}, expected));
        end
      end
    end
  end

  // the failure count is never unknown
  always @(posedge clk) begin
    if (rst_n === 1'b1 && ($isunknown(window_count) || $isunknown(window_fill))) begin
      fail("window count unknown");
    end
  end

  // exceed toggles
  logic exceed_previous = 1'b0;
  logic early_previous = 1'b0;

  always @(posedge clk) begin
    exceed_previous <= exceed_toggle;
    early_previous <= exceed_early_toggle;
    if (port_rst_n && exceed_toggle !== exceed_previous) begin
      late_seen++;
    end
    if (port_rst_n && exceed_early_toggle !== early_previous) begin
      early_seen++;
    end
  end

  // crc register against zlib at each crc word
  logic [31:0] zlib_crc;

  always @(posedge clk) begin
    if (dut.crc_valid && dut.crc_last && rst_n) begin
      crc_checked++;
      if ((dut.crc_state ^ 32'hFFFF_FFFF) !== zlib_crc) begin
        fail($sformatf("crc %h, zlib gives %h", dut.crc_state ^ 32'hFFFF_FFFF, zlib_crc));
      end
    end
  end

  function automatic void require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL tb_deframer: cannot read %s", name);
    end
    $fclose(handle);
  endfunction

  task automatic restart_model();
    model_count = 0;
    model_fill = 0;
  endtask

  // one frame of decoder output, 14 words then a gap
  task automatic send_frame(input int index, input bit crc_bad, input int error_seed, input bit allow_fail,
                            input bit quiet = 1'b0);
    logic [127:0] word;
    bit   block_fail [16];
    int   block_errors [16];
    bit   any_fail;
    int   corrected;
    logic [31:0] record;
    logic [31:0] stats;
    for (int b = 0; b < 16; b++) begin
      block_errors[b] = quiet ? 0 : (error_seed * 7 + b * 3) % 9;
      block_fail[b] = allow_fail && ((error_seed + b) % 11 == 0);
    end
    any_fail = 0;
    corrected = 0;
    for (int b = 0; b < 16; b++) begin
      if (block_fail[b]) begin
        any_fail = 1;
        uncorrectable_expected++;
      end else begin
        corrected += block_errors[b];
        corrected_expected += block_errors[b];
      end
    end
    for (int w = 0; w < 224; w++) begin
      word = frame_data[index * 224 + w];
      if (w == 223 && crc_bad) begin
        word[31:0] = word[31:0] ^ 32'h0000_0100;
      end
      if (w < 223 && word[TAG_VALID]) begin
        beats_expected.push_back({word[TAG_FRAME_START], word[95:0]});
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_data = word;
      in_first = w == 0;
      in_last = w == 223;
      in_block_last = w % 14 == 13;
      in_block_errors = in_block_last ? 4'(block_errors[w / 14]) : 4'd0;
      in_block_fail = in_block_last && block_fail[w / 14];
      if (w == 223) begin
        zlib_crc = frame_data[index * 224 + 223][31:0];
      end
      if (w % 14 == 13) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        in_block_last = 1'b0;
        in_data = {4{$urandom}};
      end
    end
    stats = frame_stats[index];
    record = {crc_bad, any_fail, 8'(corrected), stats[23:16], stats[13:8], stats[7:0]};
    records[model_pointer] = record;
    records_known[model_pointer] = 1'b1;
    if (crc_bad) begin
      crc_fails_expected++;
    end

    // window reference
    if (model_fill == 512) begin
      model_count -= model_fail[model_pointer];
    end
    model_count += crc_bad;
    if (model_fill < int'(fallback_frames) && model_count > int'(fail_threshold)) begin
      early_expected++;
    end else if (model_count > int'(fail_threshold)) begin
      late_expected++;
    end
    if (model_fill < 512) begin
      model_fill++;
    end
    model_fail[model_pointer] = crc_bad;
    model_pointer = (model_pointer + 1) % 512;
  endtask

  task automatic settle_and_check(input string label);
    repeat (12) @(negedge clk);
    if (int'(window_count) != model_count || int'(window_fill) != model_fill) begin
      fail($sformatf("%s: window %0d/%0d expected %0d/%0d", label, window_count, window_fill, model_count, model_fill));
    end
    if (int'(history_pointer) != model_pointer) begin
      fail($sformatf("%s: pointer %0d expected %0d", label, history_pointer, model_pointer));
    end
    if (late_seen != late_expected || early_seen != early_expected) begin
      fail($sformatf("%s: exceed %0d/%0d expected %0d/%0d", label, late_seen, early_seen, late_expected, early_expected));
    end
    if (corrected_count != 32'(corrected_expected) || uncorrectable_count != 32'(uncorrectable_expected)
        || crc_fail_count != 32'(crc_fails_expected)) begin
      fail($sformatf("%s: counters %0d %0d %0d", label, corrected_count, uncorrectable_count, crc_fail_count));
    end
    if (beats_expected.size() != 0) begin
      fail($sformatf("%s: %0d beats missing", label, beats_expected.size()));
    end
  endtask

  task automatic read_history(input int row, output logic [31:0] value);
    @(negedge clk);
    history_read_start = 1'b1;
    history_read_row = 9'(row);
    @(negedge clk);
    history_read_start = 1'b0;
    while (!history_read_valid) begin
      @(negedge clk);
    end
    value = history_read_data;
  endtask

  task automatic check_history(input int first, input int count);
    logic [31:0] value;
    for (int r = first; r < first + count; r++) begin
      read_history(r % 512, value);
      if (records_known[r % 512] && value !== records[r % 512]) begin
        fail($sformatf("history row %0d: %h expected %h", r % 512, value, records[r % 512]));
      end
    end
  endtask

  // read of the replaced row, issued at the frame end
  task automatic boundary_read(input int index, input int offset);
    logic [31:0] value;
    int row;
    row = model_pointer;
    fork
      send_frame(index, 1'b0, index, 1'b0, 1'b1);
      begin
        while (!(dut.crc_valid && dut.crc_last)) begin
          @(negedge clk);
        end
        repeat (offset) @(negedge clk);
        history_read_start = 1'b1;
        history_read_row = 9'(row);
        @(negedge clk);
        history_read_start = 1'b0;
        while (!history_read_valid) begin
          @(negedge clk);
        end
        value = history_read_data;
      end
    join
    if (value !== records[row]) begin
      fail($sformatf("boundary read at +%0d: %h expected new record %h", offset, value, records[row]));
    end
  endtask

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #12ms;
    $fatal(1, "FAIL tb_deframer: no end after 12 ms");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL tb_deframer: run ended before the verdict");
    end
  end

  initial begin
    string path;
    int saved_pointer;
    if (!$value$plusargs("data=%s", path)) begin
      path = ".";
    end
    require_file({path, "/frames.hex"});
    require_file({path, "/stats.hex"});
    $readmemh({path, "/frames.hex"}, frame_data);
    $readmemh({path, "/stats.hex"}, frame_stats);
    restart_model();
    model_pointer = 0;

    #1;
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    port_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // mixed traffic, crc failures below the threshold
    for (int f = 0; f < FRAMES; f++) begin
      send_frame(f, f == 3 || f == 9 || f == 17, f, 1'b1);
    end
    settle_and_check("mixed frames");
    check_history(0, FRAMES);

    // clean link past one full window: no retrain from unwritten rows
    for (int f = 0; f < 520; f++) begin
      send_frame(f % FRAMES, 1'b0, f, 1'b0);
    end
    settle_and_check("clean window");

    // failures past the threshold with a full window
    for (int f = 0; f < 5; f++) begin
      send_frame(f, 1'b1, f, 1'b0);
    end
    settle_and_check("late failures");

    // restart as after a retrain, then early failures
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    restart_model();
    for (int f = 0; f < 5; f++) begin
      send_frame(f, 1'b1, f, 1'b0);
    end
    settle_and_check("early failures");

    // failures leave the window after 512 records
    for (int f = 0; f < 515; f++) begin
      send_frame(f % FRAMES, 1'b0, f, 1'b0);
    end
    settle_and_check("failures aged out");
    if (window_count != 0) begin
      fail("count not back to zero");
    end
    check_history(model_pointer + 500, 12);

    // host reads of the row being replaced
    boundary_read(2, 0);
    boundary_read(5, 1);
    settle_and_check("boundary reads");

    // datapath reset in mid-frame keeps the counters and pointer
    saved_pointer = model_pointer;
    fork
      send_frame(6, 1'b0, 6, 1'b0, 1'b1);
      begin
        repeat (100) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    beats_expected.delete();
    model_pointer = saved_pointer;
    records_known[model_pointer] = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    restart_model();
    send_frame(7, 1'b0, 7, 1'b0);
    settle_and_check("after a reset in mid-frame");

    // a reset pulse inside the cycle between a record's read and its write drops the write
    saved_pointer = model_pointer;
    fork
      send_frame(8, 1'b0, 8, 1'b0, 1'b1);
      begin
        while (!(dut.crc_valid && dut.crc_last)) begin
          @(negedge clk);
        end
        @(negedge clk);
        if (!record_busy) begin
          fail("record write not pending in the cycle after the crc word");
        end
        #1 rst_n = 1'b0;
        #1;
        if (record_busy !== 1'b0) begin
          fail("record write still pending in reset");
        end
        #1 rst_n = 1'b1;
      end
    join
    model_pointer = saved_pointer;
    records_known[model_pointer] = 1'b0;
    restart_model();
    repeat (4) @(negedge clk);
    if (int'(history_pointer) != model_pointer) begin
      fail($sformatf("pointer %0d after a reset in the record write, %0d expected", history_pointer, model_pointer));
    end
    send_frame(9, 1'b0, 9, 1'b0);
    settle_and_check("after a reset in the record write");
    check_history(model_pointer + 511, 1);

    if (crc_checked < 1000) begin
      fail($sformatf("only %0d crc words checked", crc_checked));
    end
    $display("deframer: %0d frames checked against zlib, %0d errors", crc_checked, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS tb_deframer");
    end else begin
      $fatal(1, "FAIL tb_deframer");
    end
    $finish;
  end

endmodule
