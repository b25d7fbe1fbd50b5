`timescale 1ns / 1ps

`ifndef REVISION_ID
`define REVISION_ID 32'h4D52_0201
`endif

module revision_tb;
  import milbank_rx_tb_pkg::*;

  localparam real HS_PERIOD = 12.698;
  localparam real LS_PERIOD = 19.753;
  localparam real REF_PERIOD = 40.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 13.333;
  localparam real INPUT_DELAY = 3.0;
  localparam int LOCK_LIMIT = 400;
  localparam logic [31:0] EXPECTED_ID = `REVISION_ID;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] FAIL_THRESHOLD = 12'h014;
  localparam logic [11:0] FALLBACK_FRAMES = 12'h018;
  localparam logic [11:0] LOCK_TIMEOUT = 12'h01C;
  localparam logic [11:0] CDR_GAIN = 12'h020;
  localparam logic [11:0] HISTORY_PTR = 12'h044;
  localparam logic [11:0] CRC_FAILS = 12'h050;
  localparam logic [11:0] FREQ_WORD = 12'h058;
  localparam logic [11:0] RETRAINS = 12'h05C;
  localparam logic [11:0] HISTORY = 12'h800;

  // configuration written while the link is held in reset, with values that no record or
  // other register shares. Bit 1 is clear in each, since the ID sets it.
  localparam logic [31:0] THRESHOLD_VALUE = 32'h0000_01A4;
  localparam logic [31:0] FALLBACK_VALUE = 32'h0000_00D1;
  localparam logic [31:0] TIMEOUT_VALUE = 32'h0000_1F98;
  localparam logic [31:0] GAIN_VALUE = 32'h0000_ABC9;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0F00;
  localparam logic [31:0] ENABLE_VALUE = 32'h0000_0035;
  localparam logic [31:0] CLOCK_LOSS_BIT = 32'h0000_0040;

  localparam int HS = 0;
  localparam int LS = 1;

  logic [1:0] word_clock = 2'b00;
  logic clk_ref = 0;
  logic hclk = 0;
  logic pclk = 0;
  logic rst_link_n;
  logic rst_ref_n;
  logic ahb_hresetn;
  logic pix_rst_n;
  logic [127:0] phy_rx_data = '0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  wire [27:0] phy_pi_code;
  wire [15:0] phy_freq_word;
  wire phy_rate_sel;
  wire [11:0] scan_out;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  wire [95:0] pix_data;
  wire pix_valid;
  wire pix_sof;

  milbank_rx dut (
    .clk_hs        (word_clock[HS]),
    .clk_ls        (word_clock[LS]),
    .rst_link_n    (rst_link_n),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_early  (4'h0),
    .phy_rx_late   (4'h0),
    .phy_pi_code   (phy_pi_code),
    .phy_freq_word (phy_freq_word),
    .phy_rate_sel  (phy_rate_sel),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'h0),
    .scan_out      (scan_out),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .clk_ref       (clk_ref),
    .rst_ref_n     (rst_ref_n),
    .pclk          (pclk),
    .pix_rst_n     (pix_rst_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_ready     (1'b1)
  );

  // release monitor of the netlist runs, generated from the reset-release class list
`ifdef RESET_MONITOR
  reset_release_monitor reset_monitor ();
`endif

  // sources at random phase, word clocks with the transmitter's 0.5 % down-spread
  real phase[5];
  bit clocks_on = 0;
  bit word_run[2] = '{1, 1};

  function automatic real spread_now();
    real cycle;
    cycle = $realtime / 31746.0;
    cycle = cycle - $floor(cycle);
    return 0.005 * (cycle < 0.5 ? 2.0 * cycle : 2.0 - 2.0 * cycle);
  endfunction

  // a stopped word clock rests low
  task automatic word_clock_source(input int side, input real period);
    real edge_time;
    wait (clocks_on);
    #(word_clock_start());
    edge_time = $realtime + phase[side];
    forever begin
      #(edge_time - $realtime);
      if (word_run[side] || word_clock[side] !== 1'b0) word_clock[side] = ~word_clock[side];
      if (!word_run[side] && word_clock[side] === 1'b0) begin
        wait (word_run[side]);
        edge_time = $realtime;
      end else begin
        edge_time += period / 2.0 * (1.0 + spread_now());
      end
    end
  endtask

  initial word_clock_source(HS, HS_PERIOD);
  initial word_clock_source(LS, LS_PERIOD);

  initial begin
    wait (clocks_on);
    #(phase[2]);
    forever #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
  end

  int unsigned ref_edges = 0;
  always @(posedge clk_ref) ref_edges++;

  initial begin
    wait (clocks_on);
    #(phase[3]);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    wait (clocks_on);
    #(phase[4]);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // transmitter: markers, scrambled lanes, rs parity and frame crc, with lane skew and bit offset
  int unsigned tx_word = 0;
  logic [127:0] frame_words[240];
  logic [31:0] lane_history[4][256];
  logic [31:0] lane_previous[4];
  int skew[4];
  int bit_offset[4];

  function automatic void build_frame(int unsigned frame);
    logic [127:0] message[224];
    byte unsigned bytes[224];
    byte unsigned parity[16];
    logic [31:0] crc;
    for (int w = 0; w < 223; w++) message[w] = pixel_word(frame, w, 1);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 3568; i++) crc = crc_update(crc, message[i >> 4][8 * (i & 15) +: 8]);
    message[223] = {96'h0, ~crc};
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < 224; i++) bytes[i] = message[14 * b + i / 16][8 * (i % 16) +: 8];
      rs_parity(bytes, parity);
      for (int w = 0; w < 14; w++) frame_words[15 * b + w] = message[14 * b + w];
      for (int j = 0; j < 16; j++) frame_words[15 * b + 14][8 * j +: 8] = parity[j];
    end
  endfunction

  task automatic phy_step();
    int position;
    logic [31:0] word;
    logic [63:0] pair;
    logic [127:0] data;
    position = tx_word % LANE_FRAME;
    if (position == 0) build_frame(tx_word / LANE_FRAME);
    for (int lane = 0; lane < 4; lane++) begin
      word = (position == 0) ? MARKER : frame_words[position - 1][32 * lane +: 32] ^ key_words[lane][position - 1];
      lane_history[lane][tx_word % 256] = word;
      word = tx_word < skew[lane] ? $urandom : lane_history[lane][(tx_word - skew[lane]) % 256];
      pair = {word, lane_previous[lane]} >> (32 - bit_offset[lane]);
      lane_previous[lane] = word;
      data[32 * lane +: 32] = pair[31:0];
    end
    tx_word++;
    phy_rx_data <= #(INPUT_DELAY) data;
  endtask

  always @(posedge word_clock[HS]) if (clocks_on && phy_rate_sel === 1'b1) phy_step();
  always @(posedge word_clock[LS]) if (clocks_on && phy_rate_sel !== 1'b1) phy_step();

  // the record that the deframer must log for a transmitted frame
  function automatic logic [31:0] expected_record(int unsigned frame);
    logic [127:0] word;
    int valid_beats;
    int line_starts;
    valid_beats = 0;
    line_starts = 0;
    for (int w = 0; w < BEAT_WORDS; w++) begin
      word = pixel_word(frame, w, 1);
      valid_beats += int'(word[96]);
      line_starts += int'(word[98]);
    end
    if (line_starts > 63) line_starts = 63;
    return {1'b0, 1'b0, 8'd0, 8'(valid_beats), 6'(line_starts), 8'(frame)};
  endfunction

  function automatic int unsigned frame_of_sequence(logic [7:0] sequence_number);
    int unsigned frame;
    frame = tx_word / LANE_FRAME;
    while (frame[7:0] != sequence_number && frame > 0) frame--;
    return frame;
  endfunction

  // ahb master: transfers back to back, each address phase in the data phase of the one before,
  // driven on the falling edge of hclk and sampled there
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  int unsigned hclk_edges = 0;
  always @(posedge hclk) hclk_edges++;

  logic [31:0] answer_data[8];
  bit answer_error[8];
  int answer_waits[8];
  int unsigned answer_edge[8];

  task automatic run_transfers(input transfer_t list[$]);
    int waits;
    @(negedge hclk);
    for (int i = 0; i <= list.size(); i++) begin
      if (i < list.size()) begin
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = list[i].address;
        ahb_hwrite = list[i].write;
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
      end
      waits = 0;
      while (ahb_hreadyout !== 1'b1) begin
        @(negedge hclk);
        if (++waits > 300) $fatal(1, "ahb bus not ready for %0d cycles before transfer %0d", waits, i);
      end
      if (i > 0) begin
        answer_data[i - 1] = ahb_hrdata;
        answer_error[i - 1] = ahb_hresp;
        answer_waits[i - 1] = waits;
        answer_edge[i - 1] = hclk_edges + 1;
      end
      @(negedge hclk);
      if (i < list.size()) ahb_hwdata = list[i].data;
    end
  endtask

  function automatic transfer_t read_of(logic [11:0] address);
    transfer_t transfer;
    transfer.write = 0;
    transfer.address = address;
    transfer.data = '0;
    return transfer;
  endfunction

  function automatic transfer_t write_of(logic [11:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer.write = 1;
    transfer.address = address;
    transfer.data = data;
    return transfer;
  endfunction

  // link reads answer error while the handshake is not running
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    for (int tries = 0; tries < 400; tries++) begin
      run_transfers('{read_of(address)});
      data = answer_data[0];
      if (!answer_error[0]) return;
      repeat (20) @(negedge hclk);
    end
    $fatal(1, "register %h gives only errors", address);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    run_transfers('{write_of(address, data)});
    if (answer_error[0]) $error("write of %h to %h answered error", data, address);
  endtask

  // irq at every falling edge of hclk, with the count of rising edges before it
  bit irq_trace = 0;
  int unsigned irq_edge[$];
  logic irq_level[$];

  always @(negedge hclk) begin
    if (irq_trace) begin
      irq_edge.push_back(hclk_edges);
      irq_level.push_back(irq);
    end
  end

  // results
  int failures = 0;
  int cases_run = 0;
  int case_failures = 0;
  string case_note;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      case_failures++;
      if (case_note.len() == 0) case_note = message;
      $error("%s", message);
    end
  endtask

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  string notes[$];

  function automatic string rule();
    return "========================================  ========================================================  ======";
  endfunction

  task automatic report_case(input string name, input string detail);
    cases_run++;
    if (case_failures != 0) begin
      failures++;
      notes.push_back({"* ", name, ": ", case_note});
    end
    $display("revision: %s  %s  %s", pad(name, 40), pad(detail, 56), case_failures == 0 ? "pass" : "FAIL");
    case_failures = 0;
    case_note = "";
  endtask

  // waits
  task automatic wait_lock(input bit full, input int limit, output int cycles);
    logic [31:0] status;
    int unsigned start;
    start = ref_edges;
    forever begin
      read_reg(STATUS, status);
      if (status[0] === 1'b1 && status[1] === full && status[3] === 1'b0 && status[10:8] === 3'd0 &&
          status[15] === 1'b0) begin
        cycles = int'(ref_edges - start);
        return;
      end
      if (int'(ref_edges - start) > limit) begin
        cycles = -1;
        return;
      end
      repeat (10) @(negedge hclk);
    end
  endtask

  task automatic wait_records(input int count);
    logic [31:0] pointer;
    int unsigned start;
    start = hclk_edges;
    do begin
      read_reg(HISTORY_PTR, pointer);
      if (hclk_edges - start > 200000) $fatal(1, "only %0d records after 4 ms", pointer[8:0]);
      repeat (50) @(negedge hclk);
    end while (!pointer[31] && int'(pointer[8:0]) < count);
  endtask

  // case a
  task automatic id_case();
    logic [31:0] value;
    read_reg(ID, value);
    check(!answer_error[0], "ID read answered error");
    check(answer_waits[0] == 0, $sformatf("ID read took %0d wait states", answer_waits[0]));
    check(value === EXPECTED_ID, $sformatf("ID reads %h, expected %h", value, EXPECTED_ID));
    report_case("a   ID", $sformatf("read %h, expected %h", value, EXPECTED_ID));
  endtask

  // case b: save IRQ_ENABLE, set bit 6, read it back, restore and read again. The read-back is
  // the next transfer, or one read of ID lies between. irq must follow IRQ_ENABLE and
  // IRQ_STATUS on the edge that ends each write.
  task automatic probe_case(input string name, input bit between, input bit loss_pending);
    logic [31:0] saved;
    logic [31:0] identity;
    logic [31:0] events;
    logic [31:0] readback;
    logic [31:0] restored;
    int unsigned set_edge;
    int unsigned restore_edge;
    int high_cycles;
    int irq_wrong;
    transfer_t set_list[$];
    transfer_t restore_list[$];
    read_reg(ID, identity);
    read_reg(IRQ_STATUS, events);
    check(events[6] === loss_pending, $sformatf("IRQ_STATUS %h before the probe, bit 6 expected %b", events, loss_pending));
    read_reg(IRQ_ENABLE, saved);
    check(saved[6] === 1'b0, $sformatf("IRQ_ENABLE %h already has bit 6 before the probe", saved));
    check((saved & events) === 0, "an enabled event is pending before the probe");

    set_list.push_back(write_of(IRQ_ENABLE, saved | CLOCK_LOSS_BIT));
    restore_list.push_back(write_of(IRQ_ENABLE, saved));
    if (between) begin
      set_list.push_back(read_of(ID));
      restore_list.push_back(read_of(ID));
    end
    set_list.push_back(read_of(IRQ_ENABLE));
    restore_list.push_back(read_of(IRQ_ENABLE));

    irq_edge.delete();
    irq_level.delete();
    irq_trace = 1;
    run_transfers(set_list);
    set_edge = answer_edge[0];
    readback = answer_data[between ? 2 : 1];
    check(!answer_error[0] && !answer_error[1] && !(between && answer_error[2]), "a probe transfer answered error");
    check(readback[6] === 1'b1, $sformatf("IRQ_ENABLE reads %h after the write of %h, bit 6 clear", readback,
                                          saved | CLOCK_LOSS_BIT));
    check(readback === (saved | CLOCK_LOSS_BIT), $sformatf("IRQ_ENABLE reads %h after the write of %h", readback,
                                                           saved | CLOCK_LOSS_BIT));
    if (between) check(answer_data[1] === identity, $sformatf("ID between reads %h, %h alone", answer_data[1], identity));
    run_transfers(restore_list);
    restore_edge = answer_edge[0];
    restored = answer_data[between ? 2 : 1];
    check(!answer_error[0] && !answer_error[1] && !(between && answer_error[2]), "a restore transfer answered error");
    check(restored === saved, $sformatf("IRQ_ENABLE reads %h after the restore of %h", restored, saved));
    repeat (3) @(negedge hclk);
    irq_trace = 0;

    // irq is high after the edges from the set to the restore exactly when bit 6 is pending
    high_cycles = 0;
    irq_wrong = 0;
    foreach (irq_edge[k]) begin
      bit expected;
      expected = loss_pending && irq_edge[k] >= set_edge && irq_edge[k] < restore_edge;
      if (irq_level[k] === 1'b1) high_cycles++;
      if (irq_level[k] !== expected) begin
        irq_wrong++;
        if (irq_wrong == 1)
          check(0, $sformatf("irq %b after hclk edge %0d, %b expected (set at edge %0d, restore at %0d)", irq_level[k],
                             int'(irq_edge[k]), expected, int'(set_edge), int'(restore_edge)));
      end
    end
    report_case(name, $sformatf("read %h, restored %h, irq high %0d cycles", readback, restored, high_cycles));
  endtask

  // case c: a history read with a register read in its wait states, against the row read alone
  logic [31:0] register_value[12'h000:12'h05C];

  task automatic history_pair(input logic [11:0] address, input string name, input int row,
                              input logic [31:0] mask);
    logic [31:0] alone;
    logic [31:0] register_alone;
    logic [31:0] record;
    logic [31:0] value;
    logic [31:0] expected;
    int unsigned frame;
    int waits;
    read_reg(HISTORY + 12'(row * 4), alone);
    frame = frame_of_sequence(alone[7:0]);
    check(alone === expected_record(frame), $sformatf("row %0d holds %h, frame %0d should give %h", row, alone, frame,
                                                      expected_record(frame)));
    read_reg(address, register_alone);
    expected = address == ID ? EXPECTED_ID : register_value[address];
    check((register_alone & mask) === (expected & mask), $sformatf("%s reads %h alone, expected %h under %h", name,
                                                                   register_alone, expected, mask));

    // the pair is repeated until the history read is answered, since the link may refuse it
    for (int tries = 0; tries < 20; tries++) begin
      run_transfers('{read_of(HISTORY + 12'(row * 4)), read_of(address)});
      if (!answer_error[0]) break;
      repeat (20) @(negedge hclk);
    end
    record = answer_data[0];
    value = answer_data[1];
    waits = answer_waits[0];
    check(!answer_error[0] && !answer_error[1], $sformatf("pair answered error %b %b", answer_error[0], answer_error[1]));
    check(waits >= 3, $sformatf("the history read took only %0d wait states", waits));
    check(answer_waits[1] == 0, $sformatf("%s took %0d wait states after the history read", name, answer_waits[1]));
    check(record === alone, $sformatf("row %0d reads %h before %s, %h alone (difference %h)", row, record, name, alone,
                                      record ^ alone));
    check(value === register_alone, $sformatf("%s reads %h after the history read, %h alone", name, value,
                                              register_alone));
    check((value & mask) === (expected & mask), $sformatf("%s reads %h after the history read, expected %h under %h",
                                                          name, value, expected, mask));
    report_case({"c   HISTORY, then ", name}, $sformatf("row %0d %h, %0d waits, then %h", row, record, waits, value));
  endtask

  // a counter read through the link, with an ID read in its wait states; the traffic is clean and
  // the votes are zero, so both counters read 0
  // FREQ_WORD follows phy_freq_word, which lane 0's frequency search leaves wherever it locked;
  // the counters stay at 0
  function automatic logic [31:0] counter_value(input logic [11:0] address);
    return (address == FREQ_WORD) ? {16'd0, phy_freq_word} : 32'd0;
  endfunction

  task automatic counter_pair(input logic [11:0] address, input string name);
    logic [31:0] alone;
    logic [31:0] expected;
    expected = counter_value(address);
    read_reg(address, alone);
    check(alone === expected || alone === counter_value(address),
          $sformatf("%s reads %h alone, %h expected", name, alone, expected));
    expected = counter_value(address);
    for (int tries = 0; tries < 20; tries++) begin
      run_transfers('{read_of(address), read_of(ID)});
      if (!answer_error[0]) break;
      repeat (20) @(negedge hclk);
    end
    check(!answer_error[0] && !answer_error[1], $sformatf("pair answered error %b %b", answer_error[0], answer_error[1]));
    check(answer_waits[0] >= 3, $sformatf("the %s read took only %0d wait states", name, answer_waits[0]));
    check(answer_data[0] === expected || answer_data[0] === counter_value(address),
          $sformatf("%s reads %h before ID, %h expected", name, answer_data[0], expected));
    check(answer_data[1] === EXPECTED_ID, $sformatf("ID reads %h after the %s read", answer_data[1], name));
    report_case({"c   ", name, ", then ID"}, $sformatf("%h, %0d waits, then %h", answer_data[0], answer_waits[0],
                                                      answer_data[1]));
  endtask

  task automatic history_cases();
    logic [31:0] pointer;
    int row;
    wait_records(16);
    read_reg(HISTORY_PTR, pointer);
    row = int'(pointer[8:0]);
    history_pair(ID, "ID", (row - 2) & 511, '1);
    history_pair(CTRL, "CTRL", (row - 3) & 511, '1);
    history_pair(STATUS, "STATUS", (row - 4) & 511, 32'h0000_07FF);
    history_pair(IRQ_STATUS, "IRQ_STATUS", (row - 5) & 511, '1);
    history_pair(IRQ_ENABLE, "IRQ_ENABLE", (row - 6) & 511, '1);
    history_pair(FAIL_THRESHOLD, "FAIL_THRESHOLD", (row - 7) & 511, '1);
    history_pair(FALLBACK_FRAMES, "FALLBACK_FRAMES", (row - 8) & 511, '1);
    history_pair(LOCK_TIMEOUT, "LOCK_TIMEOUT", (row - 9) & 511, '1);
    history_pair(CDR_GAIN, "CDR_GAIN", (row - 10) & 511, '1);
    history_pair(RETRAINS, "RETRAINS", (row - 11) & 511, '1);
    counter_pair(CRC_FAILS, "CRC_FAILS");
    counter_pair(FREQ_WORD, "FREQ_WORD");
  endtask

  task automatic low_rate_history_cases();
    logic [31:0] pointer;
    int row;
    register_value[STATUS] = 32'h0000_00F1;
    register_value[IRQ_STATUS] = CLOCK_LOSS_BIT;
    register_value[RETRAINS] = 32'h0001_0000;
    wait_records(4);
    read_reg(HISTORY_PTR, pointer);
    row = int'(pointer[8:0]);
    history_pair(ID, "ID, low rate", (row - 2) & 511, '1);
    history_pair(STATUS, "STATUS, low rate", (row - 3) & 511, 32'h0000_07FF);
    history_pair(IRQ_STATUS, "IRQ_STATUS, low rate", (row - 4) & 511, '1);
    history_pair(RETRAINS, "RETRAINS, low rate", (row - 5) & 511, '1);
  endtask

  function automatic bit has_case(string cases, string name);
    for (int k = 0; k < cases.len(); k++) if (cases.substr(k, k) == name) return 1;
    return 0;
  endfunction

  // a loss of clk_hs in automatic mode falls back to clk_ls and leaves IRQ_STATUS bit 6 set
  task automatic clock_loss();
    logic [31:0] events;
    int cycles;
    word_run[HS] = 0;
    wait_lock(0, 4 * LOCK_LIMIT, cycles);
    word_run[HS] = 1;
    if (cycles < 0) $error("no frame lock at the low rate after the loss of clk_hs");
    read_reg(IRQ_STATUS, events);
    if (events[6] !== 1'b1) $error("IRQ_STATUS %h after the loss of clk_hs, bit 6 clear", events);
    write_reg(IRQ_STATUS, 32'h3F);
    read_reg(IRQ_STATUS, events);
    notes.push_back($sformatf("* clk_hs stopped: low rate locked after %0d clk_ref cycles, IRQ_STATUS %h", cycles,
                              events));
  endtask

  initial begin
    int unsigned seed;
    string cases;
    int cycles;

    seed = 1;
    cases = "abc";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($urandom(seed));
    tables_init();
    phase[0] = $urandom_range(1000, 0) * HS_PERIOD / 1000.0;
    phase[1] = $urandom_range(1000, 0) * LS_PERIOD / 1000.0;
    phase[2] = $urandom_range(1000, 0) * REF_PERIOD / 1000.0;
    phase[3] = $urandom_range(1000, 0) * HCLK_PERIOD / 1000.0;
    phase[4] = $urandom_range(1000, 0) * PCLK_PERIOD / 1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = $urandom_range(6, 0);
      bit_offset[lane] = $urandom_range(31, 0);
      lane_previous[lane] = '0;
    end
    case_note = "";

    // bus and reference out of reset first, configuration while the link is held
    rst_link_n = 0;
    rst_ref_n = 0;
    ahb_hresetn = 0;
    pix_rst_n = 0;
    clocks_on = 1;
    #(300.0);
    rst_ref_n = 1;
    pix_rst_n = 1;
    @(negedge hclk);
    ahb_hresetn = 1;
    write_reg(CTRL, CTRL_VALUE);
    write_reg(FAIL_THRESHOLD, THRESHOLD_VALUE);
    write_reg(FALLBACK_FRAMES, FALLBACK_VALUE);
    write_reg(LOCK_TIMEOUT, TIMEOUT_VALUE);
    write_reg(CDR_GAIN, GAIN_VALUE);
    write_reg(IRQ_ENABLE, ENABLE_VALUE);
    register_value[CTRL] = CTRL_VALUE;
    register_value[STATUS] = 32'h0000_00F3;
    register_value[IRQ_STATUS] = 0;
    register_value[IRQ_ENABLE] = ENABLE_VALUE;
    register_value[FAIL_THRESHOLD] = THRESHOLD_VALUE;
    register_value[FALLBACK_FRAMES] = FALLBACK_VALUE;
    register_value[LOCK_TIMEOUT] = TIMEOUT_VALUE;
    register_value[CDR_GAIN] = GAIN_VALUE;
    register_value[RETRAINS] = 0;
    #(200.0);
    rst_link_n = 1;

    $display("revision: seed %0d, cases %s, expected ID %h, lane skew %0d %0d %0d %0d words.", seed, cases,
             EXPECTED_ID, skew[0], skew[1], skew[2], skew[3]);
    wait_lock(1, 4 * LOCK_LIMIT, cycles);
    if (cycles < 0) $fatal(1, "no frame lock after power-up");
    $display("revision: frame lock at full rate %0d clk_ref cycles after the link reset.", cycles);
    $display("revision:");
    $display("revision: %s", rule());
    $display("revision: %s  %s  result", pad("case", 40), pad("detail", 56));
    $display("revision: %s", rule());

    if (cases.len() == 0) $fatal(1, "no case chosen");
    for (int k = 0; k < cases.len(); k++)
      if (cases[k] != "a" && cases[k] != "b" && cases[k] != "c") $fatal(1, "unknown case %s", cases.substr(k, k));

    if (has_case(cases, "a")) id_case();
    if (has_case(cases, "b")) begin
      probe_case("b1  probe, back to back", 0, 0);
      probe_case("b2  probe, one transfer between", 1, 0);
    end
    if (has_case(cases, "c")) history_cases();

    // a clock loss, then the probes with the loss pending in IRQ_STATUS and the register pairs
    // again at the low rate, where IRQ_STATUS and RETRAINS are no longer zero
    if (has_case(cases, "b") || has_case(cases, "c")) clock_loss();
    if (has_case(cases, "b")) begin
      probe_case("b3  probe, back to back, loss pending", 0, 1);
      probe_case("b4  probe, one between, loss pending", 1, 1);
    end
    if (has_case(cases, "c")) low_rate_history_cases();

    $display("revision: %s", rule());
    $display("revision:");
    foreach (notes[k]) $display("revision: %s", notes[k]);
    if (notes.size() != 0) $display("revision:");
    $display("revision: %0d cases, %0d failed, %0.1f us simulated", cases_run, failures, $realtime / 1000.0);
    if (failures != 0 || cases_run == 0) $error("REVISION FAIL: %0d of %0d cases failed", failures, cases_run);
    else $display("REVISION PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e6);
    $fatal(1, "revision test still running at 1 ms");
  end

endmodule
