`timescale 1ns / 1ps

module static_config_tb;
  import milbank_rx_tb_pkg::*;

  localparam real HS_PERIOD = 12.698;
  localparam real LS_PERIOD = 19.753;
  localparam real REF_PERIOD = 40.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 13.333;
  localparam real INPUT_DELAY = 3.0;
  localparam int TIMER_WRAP = 65536;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] FAIL_THRESHOLD = 12'h014;
  localparam logic [11:0] FALLBACK_FRAMES = 12'h018;
  localparam logic [11:0] LOCK_TIMEOUT = 12'h01C;
  localparam logic [11:0] CDR_GAIN = 12'h020;
  localparam logic [11:0] CRC_FAILS = 12'h050;
  localparam logic [11:0] RETRAINS = 12'h05C;

  // reset values of the four configuration registers, as the register table gives them
  localparam logic [31:0] THRESHOLD_RESET = 32'd16;
  localparam logic [31:0] FALLBACK_RESET = 32'd64;
  localparam logic [31:0] TIMEOUT_RESET = 32'd1024;
  localparam logic [31:0] GAIN_RESET = 32'h0000_BACB;

  logic clk_hs = 0;
  logic clk_ls = 0;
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
    .clk_hs        (clk_hs),
    .clk_ls        (clk_ls),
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

  // the four values as the link and link_ctrl receive them
  wire [9:0] link_threshold = dut.fail_threshold;
  wire [9:0] link_fallback = dut.fallback_frames;
  wire [15:0] link_timeout = dut.lock_timeout;
  wire [15:0] link_gain = dut.cdr_gain;

  // sources at random phase
  real phase[5];
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    #(phase[0]);
    forever #(HS_PERIOD / 2.0) clk_hs = ~clk_hs;
  end

  initial begin
    wait (clocks_on);
    #(phase[1]);
    forever #(LS_PERIOD / 2.0) clk_ls = ~clk_ls;
  end

  initial begin
    wait (clocks_on);
    #(phase[2]);
    forever #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
  end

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

  int unsigned ref_edges = 0;
  always @(posedge clk_ref) ref_edges++;

  int unsigned hclk_edges = 0;
  always @(posedge hclk) hclk_edges++;

  int unsigned beats = 0;
  always @(posedge pclk) if (pix_valid === 1'b1) beats++;

  // transmitter: markers, scrambled lanes, rs parity and frame crc; idle lanes send zeros
  int unsigned tx_word = 0;
  logic [127:0] frame_words[240];
  logic [31:0] lane_previous[4];
  int bit_offset[4];
  bit lanes_idle = 0;
  int bad_frames = 0;

  function automatic void build_frame(int unsigned frame, bit bad_crc);
    logic [127:0] message[224];
    byte unsigned bytes[224];
    byte unsigned parity[16];
    logic [31:0] crc;
    for (int w = 0; w < 223; w++) message[w] = pixel_word(frame, w, 1);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 3568; i++) crc = crc_update(crc, message[i >> 4][8 * (i & 15) +: 8]);
    message[223] = {96'h0, ~crc ^ {31'h0, bad_crc}};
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
    if (position == 0) begin
      build_frame(tx_word / LANE_FRAME, bad_frames > 0);
      if (bad_frames > 0) bad_frames--;
    end
    for (int lane = 0; lane < 4; lane++) begin
      word = (position == 0) ? MARKER : frame_words[position - 1][32 * lane +: 32] ^ key_words[lane][position - 1];
      if (lanes_idle) word = '0;
      pair = {word, lane_previous[lane]} >> (32 - bit_offset[lane]);
      lane_previous[lane] = word;
      data[32 * lane +: 32] = pair[31:0];
    end
    tx_word++;
    phy_rx_data <= #(INPUT_DELAY) data;
  endtask

  always @(posedge clk_hs) if (clocks_on && phy_rate_sel === 1'b1) phy_step();
  always @(posedge clk_ls) if (clocks_on && phy_rate_sel !== 1'b1) phy_step();

  // ahb master: transfers back to back, driven on the falling edge of hclk and sampled there. The
  // first address phase goes out at once when the caller is already at that edge.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  logic [31:0] answer_data[8];
  bit answer_error[8];
  int answer_waits[8];
  int unsigned answer_edge[8];

  task automatic run_transfers(input transfer_t list[$], input bit immediate = 0);
    int waits;
    if (!immediate) @(negedge hclk);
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

  // results
  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  task automatic wait_lock(input bit full, input int limit);
    logic [31:0] status;
    int unsigned start;
    start = ref_edges;
    forever begin
      read_reg(STATUS, status);
      if (status[0] === 1'b1 && status[1] === full && status[3] === 1'b0 && status[10:8] === 3'd0) return;
      if (int'(ref_edges - start) > limit) begin
        check(0, $sformatf("no frame lock within %0d clk_ref cycles, STATUS %h", limit, status));
        return;
      end
      repeat (10) @(negedge hclk);
    end
  endtask

  task automatic wait_frames(input int count);
    int unsigned target;
    target = tx_word + count * LANE_FRAME;
    wait (tx_word >= target);
  endtask

  task automatic power_up(input logic [31:0] ctrl, input logic [31:0] threshold, input logic [31:0] fallback,
                          input logic [31:0] timeout, input logic [31:0] gain, input logic [31:0] enable);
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
    write_reg(CTRL, ctrl);
    write_reg(FAIL_THRESHOLD, threshold);
    write_reg(FALLBACK_FRAMES, fallback);
    write_reg(LOCK_TIMEOUT, timeout);
    write_reg(CDR_GAIN, gain);
    write_reg(IRQ_ENABLE, enable);
    #(200.0);
    rst_link_n = 1;
  endtask

  // case timeout: retrains of a link that never locks, each after a lock-timer expiry, with
  // LOCK_TIMEOUT lowered below the running count between two of them
  int timeout_new = 500;
  int timeout_write_count = 800;

  task automatic next_retrain(output int unsigned at, input int limit);
    int unsigned start;
    start = ref_edges;
    while (irq !== 1'b1 && int'(ref_edges - start) <= limit) @(posedge clk_ref or posedge irq);
    at = ref_edges;
    if (irq !== 1'b1) begin
      check(0, $sformatf("no retrain within %0d clk_ref cycles", limit));
      return;
    end
    write_reg(IRQ_STATUS, 32'h02);
    repeat (2) @(negedge hclk);
    check(irq === 1'b0, "irq still high after the retrain event was cleared");
  endtask

  task automatic timeout_case();
    int unsigned expiry[5];
    int unsigned write_at;
    int period[4];
    int action;
    int count_at_write;
    int expected;
    int delay;
    logic [31:0] value;
    void'($value$plusargs("timeout_new=%d", timeout_new));
    void'($value$plusargs("timeout_write_count=%d", timeout_write_count));

    // forced full rate, so that every expiry retrains, and only the retrain event on irq
    lanes_idle = 1;
    power_up(32'h0000_0F01, THRESHOLD_RESET, FALLBACK_RESET, TIMEOUT_RESET, GAIN_RESET, 32'h02);
    next_retrain(expiry[0], 4 * TIMEOUT_RESET);
    next_retrain(expiry[1], 4 * TIMEOUT_RESET);
    next_retrain(expiry[2], 4 * TIMEOUT_RESET);
    period[0] = int'(expiry[1] - expiry[0]);
    period[1] = int'(expiry[2] - expiry[1]);
    action = period[1] - int'(TIMEOUT_RESET);
    check(period[0] - period[1] <= 2 && period[1] - period[0] <= 2,
          $sformatf("retrains %0d and %0d clk_ref cycles apart at a timeout of %0d", period[0], period[1], TIMEOUT_RESET));
    check(action >= 0 && action < 100, $sformatf("retrains %0d clk_ref cycles apart at a timeout of %0d", period[1],
                                                 TIMEOUT_RESET));
    $display("timeout: LOCK_TIMEOUT %0d: retrains %0d and %0d clk_ref cycles apart, %0d of them in the retrain itself.",
             TIMEOUT_RESET, period[0], period[1], action);

    // the lower value written while the count is past it
    while (int'(ref_edges - expiry[2]) < action + timeout_write_count) @(posedge clk_ref);
    write_reg(LOCK_TIMEOUT, timeout_new);
    write_at = ref_edges;
    count_at_write = int'(write_at - expiry[2]) - action;
    read_reg(LOCK_TIMEOUT, value);
    check(value === timeout_new, $sformatf("LOCK_TIMEOUT reads %h after the write of %0d", value, timeout_new));
    next_retrain(expiry[3], TIMER_WRAP + 4 * TIMEOUT_RESET);
    next_retrain(expiry[4], 4 * TIMEOUT_RESET);
    period[2] = int'(expiry[3] - expiry[2]);
    period[3] = int'(expiry[4] - expiry[3]);
    delay = int'(expiry[3] - write_at);
    expected = TIMER_WRAP + timeout_new + action;
    check(period[2] - expected <= 3 && expected - period[2] <= 3,
          $sformatf("expiry %0d clk_ref cycles after the retrain before the write, %0d expected after the wrap",
                    period[2], expected));
    check(period[3] - (timeout_new + action) <= 3 && timeout_new + action - period[3] <= 3,
          $sformatf("retrains %0d clk_ref cycles apart after the wrap, %0d expected", period[3], timeout_new + action));
    $display("timeout: LOCK_TIMEOUT %0d written at a count of %0d. The next retrain came %0d cycles after the one",
             timeout_new, count_at_write, period[2]);
    $display("timeout: before it (%0d + %0d + %0d expected) and %0d cycles (%0.1f us) after the write. A value that",
             TIMER_WRAP, timeout_new, action, delay, delay * REF_PERIOD / 1000.0);
    $display("timeout: took effect at once would have expired in the cycle after the write. Later retrains came %0d",
             period[3]);
    $display("timeout: cycles apart.");
  endtask

  // case reset: ahb_hresetn alone in traffic, with the four registers away from their reset values
  int unsigned reset_edge;
  logic [9:0] fall_threshold;
  logic [9:0] fall_fallback;
  logic [15:0] fall_timeout;
  logic [15:0] fall_gain;

  task automatic expect_link_values(input logic [31:0] threshold, input logic [31:0] fallback,
                                    input logic [31:0] timeout, input logic [31:0] gain, input string when);
    check(link_threshold === threshold[9:0] && link_fallback === fallback[9:0] && link_timeout === timeout[15:0] &&
          link_gain === gain[15:0], $sformatf("link side %0d %0d %0d %h %s, expected %0d %0d %0d %h", link_threshold,
                                              link_fallback, link_timeout, link_gain, when, threshold, fallback,
                                              timeout, gain));
  endtask

  task automatic bus_reset_pulse();
    #($urandom_range(40000, 0) * 0.001);
    ahb_hresetn = 0;
    #1.0;
    fall_threshold = link_threshold;
    fall_fallback = link_fallback;
    fall_timeout = link_timeout;
    fall_gain = link_gain;
    expect_link_values(THRESHOLD_RESET, FALLBACK_RESET, TIMEOUT_RESET, GAIN_RESET, "1 ns after ahb_hresetn fell");
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1;
    reset_edge = hclk_edges + 1;
  endtask

  task automatic action_after_bad_frame(output int retrains, output int fallbacks);
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    read_reg(RETRAINS, counts_before);
    bad_frames = 1;
    wait_frames(5);
    read_reg(RETRAINS, counts_after);
    retrains = int'(counts_after[15:0]) - int'(counts_before[15:0]);
    fallbacks = int'(counts_after[31:16]) - int'(counts_before[31:16]);
  endtask

  task automatic reset_case();
    logic [31:0] value;
    logic [31:0] crc_fails;
    int retrains;
    int fallbacks;
    int unsigned beats_before;
    int unsigned changed_edge;
    bit skip_reset;
    skip_reset = $test$plusargs("no_bus_reset");

    // threshold 0 and no early window, so that a single crc failure retrains
    power_up(32'h0000_0F00, 0, 0, 32'd2048, 32'h0000_ABCB, 0);
    wait_lock(1, 1000);
    wait_frames(3);
    expect_link_values(0, 0, 2048, 32'h0000_ABCB, "before the bus reset");
    action_after_bad_frame(retrains, fallbacks);
    check(retrains == 1 && fallbacks == 0, $sformatf("%0d retrains and %0d fallbacks after a crc failure at threshold 0",
                                                     retrains, fallbacks));
    $display("reset: FAIL_THRESHOLD 0, FALLBACK_FRAMES 0, LOCK_TIMEOUT 2048 and CDR_GAIN abcb were written before the");
    $display("reset: link reset ended. One CRC failure then gave %0d retrain and %0d fallbacks.", retrains, fallbacks);
    wait_lock(1, 1000);
    wait_frames(2);

    // the pulse, then the four registers read back to back from the first cycle after it
    read_reg(RETRAINS, value);
    retrains = int'(value[15:0]);
    beats_before = beats;
    if (!skip_reset) bus_reset_pulse();
    else @(negedge hclk);
    run_transfers('{read_of(FAIL_THRESHOLD), read_of(FALLBACK_FRAMES), read_of(LOCK_TIMEOUT), read_of(CDR_GAIN)}, 1);
    check(answer_data[0] === THRESHOLD_RESET && answer_data[1] === FALLBACK_RESET && answer_data[2] === TIMEOUT_RESET &&
          answer_data[3] === GAIN_RESET, $sformatf("registers read %0d %0d %0d %h in the first cycles after the bus reset",
                                                   answer_data[0], answer_data[1], answer_data[2], answer_data[3]));
    check(answer_error[0] === 0 && answer_waits[0] == 0 && answer_edge[0] == reset_edge + 1,
          $sformatf("first read after the bus reset: error %b, %0d waits, data phase ended at edge %0d of %0d",
                    answer_error[0], answer_waits[0], answer_edge[0] - reset_edge, reset_edge));
    $display("reset: ahb_hresetn pulse of three hclk cycles: 1 ns after its fall the link side had %0d %0d %0d %h, and",
             fall_threshold, fall_fallback, fall_timeout, fall_gain);
    $display("reset: reads from the first cycle after its release gave %0d %0d %0d %h with no wait state.",
             answer_data[0], answer_data[1], answer_data[2], answer_data[3][15:0]);
    wait_frames(3);
    read_reg(STATUS, value);
    check(value[0] === 1'b1 && value[3] === 1'b0, $sformatf("STATUS %h after the bus reset, the link should run", value));
    read_reg(RETRAINS, value);
    check(int'(value[15:0]) == retrains && value[31:16] === 0, $sformatf("RETRAINS %h after the bus reset", value));
    check(beats - beats_before > 2 * BEAT_WORDS, $sformatf("%0d beats across the bus reset", beats - beats_before));
    $display("reset: Frame lock held, no action started, and %0d beats left in the three frames after the pulse.",
             beats - beats_before);

    // the link on the reset values: a crc failure is under the threshold of 16
    read_reg(CRC_FAILS, crc_fails);
    write_reg(IRQ_STATUS, 32'h7F);
    action_after_bad_frame(retrains, fallbacks);
    read_reg(CRC_FAILS, value);
    check(value == crc_fails + 1, $sformatf("CRC_FAILS %0d to %0d", crc_fails, value));
    check(retrains == 0 && fallbacks == 0, $sformatf("%0d retrains and %0d fallbacks after a crc failure at threshold 16",
                                                     retrains, fallbacks));
    read_reg(IRQ_STATUS, value);
    check(value[6:0] === 7'h20, $sformatf("IRQ_STATUS %h after a crc failure at threshold 16", value));
    expect_link_values(THRESHOLD_RESET, FALLBACK_RESET, TIMEOUT_RESET, GAIN_RESET, "after the bus reset");
    $display("reset: One CRC failure after the pulse gave %0d retrains and %0d fallbacks, IRQ_STATUS %h.", retrains,
             fallbacks, value);

    // a second pulse, and a write of FAIL_THRESHOLD in the first cycle after it
    if (!skip_reset) bus_reset_pulse();
    else @(negedge hclk);
    fork
      run_transfers('{write_of(FAIL_THRESHOLD, 0), read_of(FAIL_THRESHOLD)}, 1);
      begin
        changed_edge = 0;
        while (link_threshold !== 0 && hclk_edges < reset_edge + 20) @(link_threshold or posedge hclk);
        changed_edge = hclk_edges;
      end
    join
    check(answer_error[0] === 0 && answer_waits[0] == 0, $sformatf("write in the first cycle: error %b, %0d waits",
                                                                   answer_error[0], answer_waits[0]));
    check(answer_data[1] === 0, $sformatf("FAIL_THRESHOLD reads %0d after the write of 0", answer_data[1]));
    check(changed_edge == answer_edge[0], $sformatf("link side threshold changed at hclk edge %0d, the data phase ended at %0d",
                                                    changed_edge - reset_edge, answer_edge[0] - reset_edge));
    expect_link_values(0, FALLBACK_RESET, TIMEOUT_RESET, GAIN_RESET, "after the write");
    $display("reset: A second pulse, then a write of FAIL_THRESHOLD 0 in the first cycle after its release: OKAY with");
    $display("reset: %0d wait states, data phase ended on hclk edge %0d after the release, link side changed on edge %0d,",
             answer_waits[0], answer_edge[0] - reset_edge + 1, changed_edge - reset_edge + 1);
    $display("reset: read back %0d in the next transfer.", answer_data[1]);
    action_after_bad_frame(retrains, fallbacks);
    check(retrains + fallbacks == 1, $sformatf("%0d retrains and %0d fallbacks after a crc failure at threshold 0",
                                               retrains, fallbacks));
    $display("reset: One CRC failure after the write gave %0d retrains and %0d fallbacks.", retrains, fallbacks);
    wait_lock(fallbacks == 0, 1000);
  endtask

  initial begin
    int unsigned seed;
    string name;

    seed = 1;
    name = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", name));
    void'($urandom(seed));
    tables_init();
    phase[0] = $urandom_range(1000, 0) * HS_PERIOD / 1000.0;
    phase[1] = $urandom_range(1000, 0) * LS_PERIOD / 1000.0;
    phase[2] = $urandom_range(1000, 0) * REF_PERIOD / 1000.0;
    phase[3] = $urandom_range(1000, 0) * HCLK_PERIOD / 1000.0;
    phase[4] = $urandom_range(1000, 0) * PCLK_PERIOD / 1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      bit_offset[lane] = $urandom_range(31, 0);
      lane_previous[lane] = '0;
    end

    case (name)
      "timeout": timeout_case();
      "reset": reset_case();
      default: $fatal(1, "no case named '%s': +case=timeout or +case=reset", name);
    endcase

    $display("%s: %0d checks failed, %0.1f us simulated", name, failures, $realtime / 1000.0);
    if (failures == 0) $display("STATIC PASS");
    else $error("STATIC FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(4.0e6);
    $fatal(1, "static configuration test still running at 4 ms");
  end

endmodule
