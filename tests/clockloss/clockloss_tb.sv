`timescale 1ns / 1ps

module clockloss_tb;
  import milbank_rx_tb_pkg::*;

  localparam real HS_PERIOD = 12.698;
  localparam real LS_PERIOD = 19.753;
  localparam real REF_PERIOD = 40.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 13.333;
  localparam real MIN_PHASE = 6.3;
  localparam int DETECT_LIMIT = 36;
  localparam int DETECT_FLOOR = 27;
  localparam int LOCK_LIMIT = 400;
  localparam int RECOVERY_LIMIT = 800;
  localparam real INPUT_DELAY = 3.0;
  localparam int LARGEST_SKEW = 120;
  localparam int KEEP_SKEW = -1;
  localparam int NEW_SMALL_SKEW = -2;
  localparam real SETTLE_TIME = 2.0;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] FAIL_THRESHOLD = 12'h014;
  localparam logic [11:0] RETRAINS = 12'h05C;
  localparam logic [31:0] AUTOMATIC = 32'h0F00;
  localparam logic [31:0] FORCE_FULL = 32'h0F01;
  localparam logic [31:0] FORCE_LOW = 32'h0F02;
  localparam logic [31:0] RETURN_FULL = 32'h0F10;

  localparam int RUN = 0;
  localparam int RETRAIN_ENTER = 1;
  localparam int RETRAIN_HOLD = 2;
  localparam int SWITCH_ENTER = 3;
  localparam int SWITCH_SELECT = 4;
  localparam int SWITCH_WAIT = 5;
  localparam int RELEASE = 6;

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

  // the mux output, the mux enables, the side clears, the control state, and the activity
  // divider's top bit with its reset, by their names in the source or in the flat netlist
`ifdef CLOCKLOSS_NETLIST
  wire link_clock = dut.\u_clock_mux.u_root .Y;
  wire enable_hs = dut.\u_clock_mux.enable_hs ;
  wire enable_ls = dut.\u_clock_mux.enable_ls ;
  wire clear_hs = dut.\u_link_ctrl.clear_hs ;
  wire clear_ls = dut.\u_link_ctrl.clear_ls ;
  wire [2:0] state_bits = {dut.\u_link_ctrl.state[2] , dut.\u_link_ctrl.state[1] , dut.\u_link_ctrl.state[0] };
`ifdef CLOCKLOSS_NO_DIVIDER
  // release 1.0's netlist has no divider, so its period is not checked there
  wire activity_bit = 1'b0;
`else
  wire activity_bit = dut.\activity_count[4] ;
`endif
  wire link_port_reset_n = dut.\u_link_reset.stage[1] ;
`else
  wire link_clock = dut.u_clock_mux.u_root.Y;
  wire enable_hs = dut.u_clock_mux.enable_hs;
  wire enable_ls = dut.u_clock_mux.enable_ls;
  wire clear_hs = dut.u_link_ctrl.clear_hs;
  wire clear_ls = dut.u_link_ctrl.clear_ls;
  wire [2:0] state_bits = dut.u_link_ctrl.state_code[2:0];
  wire activity_bit = dut.activity_count[4];
  wire link_port_reset_n = dut.link_port_rst_n;
`endif

  // the three state registers of the netlist change some tens of ps apart under SDF delays, so
  // a move from RUN to SWITCH_ENTER passes through RETRAIN_ENTER. The bench reads only a copy
  // taken SETTLE_TIME after the first bit moves.
  logic [2:0] state;

  initial begin
    state = state_bits;
    forever begin
      @(state_bits);
      #(SETTLE_TIME);
      state = state_bits;
    end
  end

  // sources at random phase, word clocks with the transmitter's 0.5 % down-spread
  real phase[5];
  bit clocks_on = 0;
  int unsigned ref_edges = 0;
  bit word_run[2] = '{1, 1};
  logic word_stop_level[2] = '{0, 0};
  real word_restart_at[2] = '{0.0, 0.0};
  real word_last_edge[2] = '{0.0, 0.0};
  int unsigned word_last_ref[2] = '{0, 0};

  function automatic real spread_now();
    real cycle;
    cycle = $realtime / 31746.0;
    cycle = cycle - $floor(cycle);
    return 0.005 * (cycle < 0.5 ? 2.0 * cycle : 2.0 - 2.0 * cycle);
  endfunction

  // a stopped word clock rests at its stop level and restarts with an edge at its restart time
  task automatic word_clock_source(input int side, input real period);
    real edge_time;
    wait (clocks_on);
    #(word_clock_start());
    edge_time = $realtime + phase[side];
    forever begin
      #(edge_time - $realtime);
      if (word_run[side] || word_clock[side] !== word_stop_level[side]) begin
        word_clock[side] = ~word_clock[side];
        word_last_edge[side] = $realtime;
        word_last_ref[side] = ref_edges;
      end
      if (!word_run[side] && word_clock[side] === word_stop_level[side]) begin
        wait (word_run[side]);
        edge_time = word_restart_at[side] > $realtime ? word_restart_at[side] : $realtime;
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

  task automatic stop_clock(input int side, input logic level);
    word_stop_level[side] = level;
    word_run[side] = 0;
    wait (word_clock[side] === level);
  endtask

  task automatic start_clock(input int side, input real at);
    word_restart_at[side] = at;
    word_run[side] = 1;
  endtask

  // transmitter: markers, scrambled lanes, rs parity and frame crc, with lane skew and bit offset
  int unsigned tx_word = 0;
  logic [127:0] frame_words[240];
  logic [31:0] lane_history[4][256];
  logic [31:0] lane_previous[4];
  int skew[4];
  int bit_offset[4];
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

  task automatic small_skew();
    for (int lane = 0; lane < 4; lane++) skew[lane] = $urandom_range(6, 0);
  endtask

  // pixel sink
  int unsigned beats = 0;
  always @(posedge pclk) if (pix_valid === 1'b1) beats++;

  // every phase of clk_link at the mux output, the phase that a shut ends included. rst_link_n
  // leaves the gate latches to shut at their source's next low phase, so a phase that ends while
  // it is low, or within 10 ns of its fall, meets the same limit. Such phases are also counted.
  bit monitor_on = 0;
  real last_edge = -1.0;
  logic last_level;
  real window_high = 1.0e9;
  real window_low = 1.0e9;
  real all_high = 1.0e9;
  real all_low = 1.0e9;
  real longest_phase = 0.0;
  int unsigned phases = 0;
  int unsigned link_rises = 0;
  int short_phases = 0;
  int unsigned reset_phases = 0;
  int unknown_levels = 0;
  real reset_fall = -1.0e9;

  always @(negedge rst_link_n) reset_fall = $realtime;

  always @(link_clock) begin
    real width;
    if (monitor_on) begin
      if (link_clock !== 1'b0 && link_clock !== 1'b1) begin
        unknown_levels++;
        if (unknown_levels <= 5) $error("clk_link at %b, %0.3f ns", link_clock, $realtime);
        last_edge = -1.0;
      end else begin
        if (link_clock === 1'b1) link_rises++;
        if (last_edge >= 0.0) begin
          width = (link_clock === last_level) ? 0.0 : $realtime - last_edge;
          phases++;
          if (width > longest_phase) longest_phase = width;
          if (rst_link_n !== 1'b1 || $realtime - reset_fall < 10.0) reset_phases++;
          if (last_level) begin
            if (width < window_high) window_high = width;
            if (width < all_high) all_high = width;
          end else begin
            if (width < window_low) window_low = width;
            if (width < all_low) all_low = width;
          end
          if (width < MIN_PHASE) begin
            short_phases++;
            if (short_phases <= 5)
              $error("clk_link %s phase of %0.3f ns ending at %0.3f ns%s", last_level ? "high" : "low", width,
                     $realtime, rst_link_n !== 1'b1 ? " in a link reset" : "");
          end
        end
        last_edge = $realtime;
        last_level = link_clock;
      end
    end
  end

  // the divider's top bit, sampled at every fall of clk_link, changes on every 16th rise. A link
  // reset, or a pause in clk_link longer than 1.5 low-rate periods (a stopped word clock or the
  // shut of a switch), cuts the interval it falls in, and a cut interval is left unchecked. The
  // reset lasts until the divider's own synchronized reset is released, which takes two rises of
  // clk_link after rst_link_n and may come long after it when clk_link is stopped.
  localparam int ACTIVITY_RISES = 16;
  localparam real LONGEST_PERIOD = 1.5 * LS_PERIOD;
  logic activity_last;
  bit activity_cut = 1;
  int activity_rises = 0;
  real activity_rise_time = -1.0e9;
  int unsigned intervals = 0;
  int unsigned cut_intervals = 0;
  int bad_intervals = 0;
  int row_bad_intervals = 0;

  always @(negedge rst_link_n) activity_cut = 1;

  always @(link_clock) begin
    if (monitor_on) begin
      if (link_clock === 1'b1) begin
        if ($realtime - activity_rise_time > LONGEST_PERIOD || rst_link_n !== 1'b1 || link_port_reset_n !== 1'b1)
          activity_cut = 1;
        activity_rise_time = $realtime;
        activity_rises++;
      end else if (link_clock === 1'b0) begin
        if (activity_bit !== activity_last) begin
          if (activity_cut) begin
            cut_intervals++;
          end else begin
            intervals++;
            if (activity_rises != ACTIVITY_RISES || $isunknown(activity_bit)) begin
              bad_intervals++;
              row_bad_intervals++;
              if (bad_intervals <= 5)
                $error("activity bit at %b after %0d clk_link rises, %0d expected, %0.3f ns", activity_bit,
                       activity_rises, ACTIVITY_RISES, $realtime);
            end
          end
          activity_last = activity_bit;
          activity_rises = 0;
          activity_cut = rst_link_n !== 1'b1 || link_port_reset_n !== 1'b1;
        end
      end else begin
        activity_cut = 1;
        activity_rise_time = -1.0e9;
      end
    end
  end

  // actions that link_ctrl starts, and rate changes
  int unsigned actions = 0;
  int unsigned rate_changes = 0;
  int unsigned action_ref = 0;
  int action_state = RUN;
  bit [7:0] states_seen = '0;

  always @(state) begin
    if (monitor_on && !$isunknown(state)) begin
      if (int'(state) != RUN && action_state == RUN) begin
        actions++;
        action_ref = ref_edges;
      end
      action_state = int'(state);
      if (state <= 3'd6) states_seen[state] = 1'b1;
    end
  end

  always @(phy_rate_sel) if (monitor_on) rate_changes++;

  // ahb master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 200) $fatal(1, "ahb bus never ready");
    end
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 300) $fatal(1, "ahb access to %h has no answer", address);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error) $error("write of %h to %h answered error", data, address);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    for (int tries = 0; tries < 400; tries++) begin
      ahb_transfer(0, address, 0, data, error);
      if (!error) return;
      repeat (20) @(negedge hclk);
    end
    $fatal(1, "register %h gives only errors", address);
  endtask

  // results
  int failures = 0;
  int case_failures = 0;
  int detect_worst = 0;
  int lock_worst = 0;
  string case_note;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      case_failures++;
      failures++;
      $error("%s", message);
      if (case_note.len() == 0) case_note = message;
    end
  endtask

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string rule();
    return "============================  ======  ======  =========  =========  ==========  ======";
  endfunction

  function automatic string figure(int value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  task automatic report_row(input string name, input int detect, input int lock);
    if (window_high < MIN_PHASE || window_low < MIN_PHASE) check(0, "clk_link phase under 6.3 ns");
    if (row_bad_intervals != 0)
      check(0, $sformatf("%0d intervals of the activity bit not %0d clk_link rises", row_bad_intervals, ACTIVITY_RISES));
    $display("clockloss: %s  %6s  %6s  %9.3f  %9.3f  %10.1f  %s", pad(name, 28), figure(detect), figure(lock),
             window_high, window_low, $realtime / 1000.0, case_failures == 0 ? "pass" : "FAIL");
    if (case_failures != 0) $display("clockloss:   %s", case_note);
    window_high = 1.0e9;
    window_low = 1.0e9;
    row_bad_intervals = 0;
    case_failures = 0;
    case_note = "";
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_ref);
  endtask

  // clk_ref cycles from the cycle given until STATUS shows the action ended in RUN with frame
  // lock at the rate given; -1 after the limit
  bit clock_lost_seen;
  task automatic wait_lock(input int unsigned from_ref, input bit full, input int limit, output int cycles);
    logic [31:0] status;
    clock_lost_seen = 0;
    forever begin
      read_reg(STATUS, status);
      if (status[15]) clock_lost_seen = 1;
      if (status[0] === 1'b1 && status[1] === full && status[3] === 1'b0 && status[15] === 1'b0 &&
          status[10:8] === 3'(RUN) && state === 3'(RUN)) begin
        cycles = int'(ref_edges - from_ref);
        return;
      end
      if (ref_edges - from_ref > limit) begin
        cycles = -1;
        return;
      end
    end
  endtask

  task automatic wait_beats(input int count);
    int unsigned target;
    real start;
    target = beats + count;
    start = $realtime;
    while (beats < target && $realtime - start < 20000.0) @(posedge pclk);
    check(beats >= target, $sformatf("only %0d of %0d beats after lock", count - (target - beats), count));
  endtask

  // clk_link must move at the rate of the side in use
  task automatic check_link_moves(input bit full);
    int unsigned rises_before;
    int expected;
    rises_before = link_rises;
    #(2000.0);
    expected = full ? 150 : 95;
    check(link_rises - rises_before >= expected,
          $sformatf("clk_link rose %0d times in 2 us at %s rate", link_rises - rises_before, full ? "full" : "low"));
  endtask

  task automatic clear_events();
    write_reg(IRQ_STATUS, 32'h7F);
  endtask

  task automatic read_counts(output int retrains, output int fallbacks);
    logic [31:0] value;
    read_reg(RETRAINS, value);
    retrains = int'(value[15:0]);
    fallbacks = int'(value[31:16]);
  endtask

  task automatic expect_events(input logic [6:0] mask, input logic [6:0] value, input string when);
    logic [31:0] events;
    read_reg(IRQ_STATUS, events);
    check((events[6:0] & mask) === (value & mask),
          $sformatf("IRQ_STATUS %h %s, expected %h under mask %h", events[6:0], when, value, mask));
  endtask

  // the loss sequence: the stop, the declaration within the specified cycles, and the action
  int detect_cycles;
  int unsigned declared_ref;

  task automatic wait_declaration(input int side, input int first_state);
    int unsigned actions_before;
    int unsigned limit_ref;
    actions_before = actions;
    limit_ref = word_last_ref[side] + 3 * DETECT_LIMIT;
    while (actions == actions_before && ref_edges < limit_ref) @(posedge clk_ref or state);
    if (actions == actions_before) begin
      detect_cycles = -1;
      check(0, $sformatf("no loss declared within %0d clk_ref cycles of the last %s edge", 3 * DETECT_LIMIT,
                         side == HS ? "clk_hs" : "clk_ls"));
      return;
    end
    declared_ref = action_ref;
    detect_cycles = int'(action_ref - word_last_ref[side]);
    if (detect_cycles > detect_worst) detect_worst = detect_cycles;
    check(detect_cycles <= DETECT_LIMIT && detect_cycles >= DETECT_FLOOR,
          $sformatf("loss declared %0d clk_ref cycles after the last edge, %0d to %0d specified", detect_cycles,
                    DETECT_FLOOR, DETECT_LIMIT));
    check(action_state == first_state, $sformatf("the loss started state %0d, %0d expected", action_state, first_state));
  endtask

  // automatic mode: the stopped side's loss switches to the other rate. The lane skew may change
  // only while the datapath is held in reset, so a new skew is set once the loss is declared.
  task automatic automatic_loss(input string name, input int side, input logic level, input int new_skew);
    int retrains_before;
    int fallbacks_before;
    int retrains_after;
    int fallbacks_after;
    int cycles;
    bit full_after;
    full_after = side == LS;
    read_counts(retrains_before, fallbacks_before);
    clear_events();
    #($urandom_range(2000, 0) * 1.0 + $urandom_range(1000, 0) * 0.001);
    stop_clock(side, level);
    wait_declaration(side, SWITCH_ENTER);
    if (detect_cycles < 0) begin
      start_clock(side, 0.0);
      report_row(name, -1, -1);
      return;
    end
    if (new_skew >= 0) begin
      for (int lane = 0; lane < 4; lane++) skew[lane] = 0;
      skew[$urandom_range(3, 0)] = new_skew;
    end else if (new_skew == NEW_SMALL_SKEW) begin
      small_skew();
    end
    wait_lock(declared_ref, full_after, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0 && cycles <= LOCK_LIMIT, $sformatf("frame lock %0d clk_ref cycles after the loss", cycles));
    if (cycles > lock_worst) lock_worst = cycles;
    check(clock_lost_seen, "STATUS.clock_lost never seen during the switch");
    check(phy_rate_sel === full_after, "phy_rate_sel not at the other rate");
    check_link_moves(full_after);
    wait_beats(100);
    expect_events(7'h4E, full_after ? 7'h40 : 7'h44, "after the loss");
    check(irq === 1'b1, "irq low after the loss with its enable set");
    read_counts(retrains_after, fallbacks_after);
    check(retrains_after == retrains_before, "a retrain counted at the loss");
    check(fallbacks_after == fallbacks_before + (full_after ? 0 : 1),
          $sformatf("fallbacks %0d to %0d at a loss of %s", fallbacks_before, fallbacks_after, full_after ? "clk_ls" : "clk_hs"));
    clear_events();
    repeat (2) @(posedge hclk);
    #1.0;
    check(irq === 1'b0, "irq high after clearing");
    #($urandom_range(1000, 0) * 1.0);
    start_clock(side, 0.0);
    report_row(name, detect_cycles, cycles);
  endtask

  // a forced switch to the low rate in which clk_hs stops high right after its enable falls: the
  // latch keeps the gate open, and only the latch clear shuts it
  task automatic forced_stop_high(input string name);
    int cycles;
    int unsigned request_ref;
    clear_events();
    fork
      begin
        @(negedge enable_hs);
        stop_clock(HS, 1'b1);
      end
      begin
        write_reg(CTRL, FORCE_LOW);
        request_ref = ref_edges;
      end
    join
    wait_lock(request_ref, 0, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0 && cycles <= LOCK_LIMIT, $sformatf("frame lock %0d clk_ref cycles after the request", cycles));
    check(word_clock[HS] === 1'b1 && !word_run[HS], "clk_hs did not stay stopped high");
    check_link_moves(0);
    wait_beats(100);
    expect_events(7'h4E, 7'h00, "after the forced switch");
    start_clock(HS, 0.0);
    write_reg(CTRL, AUTOMATIC);
    report_row(name, -1, cycles);
  endtask

  // a loss of clk_hs stopped high, with clk_hs restarting inside the clear: the first edge lands
  // the given time after the side clear, and a latch clear follows one clk_ref cycle later
  task automatic restart_in_clear(input string name, input real after_clear);
    int cycles;
    int unsigned limit_ref;
    real clear_time;
    clear_events();
    #($urandom_range(2000, 0) * 1.0);
    stop_clock(HS, 1'b1);
    wait_declaration(HS, SWITCH_ENTER);
    if (detect_cycles < 0) begin
      start_clock(HS, 0.0);
      report_row(name, -1, -1);
      return;
    end
    limit_ref = ref_edges + 200;
    while (clear_hs !== 1'b1 && ref_edges < limit_ref) @(posedge clk_ref or posedge clear_hs);
    if (clear_hs !== 1'b1) begin
      check(0, "no clear of the clk_hs side after the loss");
      start_clock(HS, 0.0);
    end else begin
      clear_time = $realtime;
      start_clock(HS, clear_time + after_clear);
    end
    wait_lock(declared_ref, 0, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0 && cycles <= LOCK_LIMIT, $sformatf("frame lock %0d clk_ref cycles after the loss", cycles));
    if (cycles > lock_worst) lock_worst = cycles;
    check_link_moves(0);
    wait_beats(100);
    expect_events(7'h4E, 7'h44, "after the loss");
    report_row(name, detect_cycles, cycles);
  endtask

  // software return to full rate with every clock running
  task automatic return_full();
    int cycles;
    int unsigned request_ref;
    write_reg(CTRL, RETURN_FULL);
    request_ref = ref_edges;
    wait_lock(request_ref, 1, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0 && cycles <= LOCK_LIMIT, $sformatf("frame lock %0d clk_ref cycles after a return", cycles));
    wait_beats(100);
  endtask

  // forced full rate: a loss retrains, keeps reporting while the clock is stopped, and the link
  // recovers when it returns
  task automatic forced_loss(input string name, input logic level);
    int retrains_before;
    int fallbacks_before;
    int retrains_after;
    int fallbacks_after;
    int cycles;
    int unsigned rates_before;
    int unsigned restart_ref;
    write_reg(CTRL, FORCE_FULL);
    #(500.0);
    read_counts(retrains_before, fallbacks_before);
    clear_events();
    rates_before = rate_changes;
    #($urandom_range(2000, 0) * 1.0);
    stop_clock(HS, level);
    wait_declaration(HS, RETRAIN_ENTER);
    #(3000.0);
    expect_events(7'h46, 7'h42, "while clk_hs is stopped in forced mode");
    clear_events();
    #(6000.0);
    expect_events(7'h40, 7'h40, "again while clk_hs is stopped in forced mode");
    start_clock(HS, 0.0);
    restart_ref = ref_edges;
    wait_lock(restart_ref, 1, 4 * RECOVERY_LIMIT, cycles);
    check(cycles >= 0 && cycles <= RECOVERY_LIMIT, $sformatf("frame lock %0d clk_ref cycles after clk_hs returned", cycles));
    check(rate_changes == rates_before, "the rate changed in forced mode");
    check_link_moves(1);
    wait_beats(100);
    read_counts(retrains_after, fallbacks_after);
    check(retrains_after >= retrains_before + 2, $sformatf("retrains %0d to %0d in forced mode", retrains_before, retrains_after));
    check(fallbacks_after == fallbacks_before, "a fallback counted in forced mode");
    expect_events(7'h08, 7'h00, "after recovery in forced mode");
    write_reg(CTRL, AUTOMATIC);
    report_row(name, detect_cycles, cycles);
  endtask

  // a link reset alone in mid-traffic is no loss
  task automatic link_reset_alone(input string name, input real hold_ns);
    int retrains_before;
    int fallbacks_before;
    int retrains_after;
    int fallbacks_after;
    int cycles;
    int unsigned actions_before;
    int unsigned rates_before;
    int unsigned release_ref;
    bit full;
    full = phy_rate_sel;
    read_counts(retrains_before, fallbacks_before);
    clear_events();
    write_reg(IRQ_ENABLE, 32'h7F);
    actions_before = actions;
    rates_before = rate_changes;
    #($urandom_range(2000, 0) * 1.0 + $urandom_range(1000, 0) * 0.001);
    rst_link_n = 0;
    #(hold_ns);
    rst_link_n = 1;
    release_ref = ref_edges;
    wait_lock(release_ref, full, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0, "no frame lock after the link reset");
    wait_beats(100);
    check(actions == actions_before, $sformatf("%0d actions after a link reset of %0.1f us", actions - actions_before,
                                               hold_ns / 1000.0));
    check(rate_changes == rates_before, "the rate changed at a link reset");
    expect_events(7'h7F, 7'h00, "after a link reset alone");
    check(irq === 1'b0, "irq high after a link reset alone");
    read_counts(retrains_after, fallbacks_after);
    check(retrains_after == retrains_before && fallbacks_after == fallbacks_before, "RETRAINS moved at a link reset");
    write_reg(IRQ_ENABLE, 32'h40);
    report_row(name, -1, cycles);
  endtask

  // rst_link_n while the loss of clk_hs is being counted or acted on: one action, one fallback,
  // and the link at the low rate
  task automatic reset_in_step(input string name, input int step);
    int retrains_before;
    int fallbacks_before;
    int retrains_after;
    int fallbacks_after;
    int cycles;
    int unsigned actions_before;
    int unsigned rates_before;
    int unsigned limit_ref;
    read_counts(retrains_before, fallbacks_before);
    clear_events();
    actions_before = actions;
    rates_before = rate_changes;
    #($urandom_range(2000, 0) * 1.0);
    stop_clock(HS, $urandom_range(1, 0));
    if (step == RUN) begin
      wait_cycles(12 + $urandom_range(12, 0));
    end else begin
      limit_ref = ref_edges + 200;
      while (int'(state) != step && ref_edges < limit_ref) @(posedge clk_ref or state);
      check(int'(state) == step, $sformatf("state %0d never reached after the loss", step));
    end
    rst_link_n = 0;
    #(300.0 + $urandom_range(1200, 0) * 1.0);
    rst_link_n = 1;
    wait_lock(ref_edges, 0, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0, "no frame lock at the low rate after the reset");
    check_link_moves(0);
    wait_beats(100);
    check(actions == actions_before + 1, $sformatf("%0d actions for one loss", actions - actions_before));
    check(rate_changes == rates_before + 1, $sformatf("%0d rate changes for one loss", rate_changes - rates_before));
    read_counts(retrains_after, fallbacks_after);
    check(fallbacks_after == fallbacks_before + 1, $sformatf("fallbacks %0d to %0d", fallbacks_before, fallbacks_after));
    expect_events(7'h48, 7'h40, "after the loss");
    start_clock(HS, 0.0);
    report_row(name, -1, cycles);
    return_full();
  endtask

  // a return to full rate into a stopped clk_hs
  task automatic return_into_stopped(input string name);
    int cycles;
    int unsigned request_ref;
    int unsigned rates_before;
    stop_clock(HS, $urandom_range(1, 0));
    wait_declaration(HS, SWITCH_ENTER);
    wait_lock(ref_edges, 0, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0, "no frame lock at the low rate after the loss");
    wait_beats(100);
    clear_events();
    rates_before = rate_changes;
    write_reg(CTRL, RETURN_FULL);
    request_ref = ref_edges;
    while (rate_changes == rates_before && ref_edges < request_ref + 100) @(posedge clk_ref);
    check(rate_changes != rates_before, "the return request started no switch");
    wait_lock(request_ref, 0, 4 * RECOVERY_LIMIT, cycles);
    check(cycles >= 0 && cycles <= RECOVERY_LIMIT, $sformatf("frame lock %0d clk_ref cycles after the return request", cycles));
    check(rate_changes == rates_before + 2, $sformatf("%0d rate changes for the return into a stopped clk_hs",
                                                      rate_changes - rates_before));
    check_link_moves(0);
    wait_beats(100);
    expect_events(7'h48, 7'h40, "after the return into a stopped clk_hs");
    start_clock(HS, 0.0);
    report_row(name, -1, cycles);
    return_full();
  endtask

  // clk_hs stopped during a retrain's hold, the retrain forced by a crc failure past a zero threshold
  task automatic stop_in_hold(input string name);
    int cycles;
    int unsigned limit_ref;
    int unsigned rates_before;
    clear_events();
    write_reg(FAIL_THRESHOLD, 0);
    rates_before = rate_changes;
    bad_frames = 1;
    limit_ref = ref_edges + 2000;
    while (int'(state) != RETRAIN_HOLD && ref_edges < limit_ref) @(posedge clk_ref or state);
    write_reg(FAIL_THRESHOLD, 16);
    if (int'(state) != RETRAIN_HOLD) begin
      check(0, "no retrain after a crc failure past a zero threshold");
      report_row(name, -1, -1);
      return;
    end
    stop_clock(HS, $urandom_range(1, 0));
    wait_lock(ref_edges, 0, 4 * RECOVERY_LIMIT, cycles);
    check(cycles >= 0 && cycles <= RECOVERY_LIMIT, $sformatf("frame lock %0d clk_ref cycles after the stop", cycles));
    check(rate_changes == rates_before + 1, "the stop in the hold did not end as a loss of clk_hs");
    check_link_moves(0);
    wait_beats(100);
    expect_events(7'h4A, 7'h42, "after a stop in the retrain's hold");
    start_clock(HS, 0.0);
    report_row(name, -1, cycles);
    return_full();
  endtask

  // both word clocks stopped: the block keeps switching and reporting, and recovers on clk_ls
  task automatic both_stopped(input string name);
    int cycles;
    int retrains_before;
    int fallbacks_before;
    int retrains_after;
    int fallbacks_after;
    int unsigned rates_before;
    int unsigned restart_ref;
    read_counts(retrains_before, fallbacks_before);
    clear_events();
    rates_before = rate_changes;
    fork
      stop_clock(HS, $urandom_range(1, 0));
      stop_clock(LS, $urandom_range(1, 0));
    join
    wait_cycles(120);
    expect_events(7'h40, 7'h40, "with both clocks stopped");
    clear_events();
    wait_cycles(240);
    expect_events(7'h40, 7'h40, "again with both clocks stopped");
    check(rate_changes >= rates_before + 3, $sformatf("%0d rate changes in 360 cycles with both clocks stopped",
                                                      rate_changes - rates_before));
    read_counts(retrains_after, fallbacks_after);
    check(fallbacks_after > fallbacks_before, "no fallback counted with both clocks stopped");
    check(retrains_after == retrains_before, "a retrain counted in automatic mode with both clocks stopped");
    start_clock(LS, 0.0);
    restart_ref = ref_edges;
    wait_lock(restart_ref, 0, 4 * RECOVERY_LIMIT, cycles);
    check(cycles >= 0 && cycles <= RECOVERY_LIMIT, $sformatf("frame lock %0d clk_ref cycles after clk_ls returned", cycles));
    check_link_moves(0);
    wait_beats(100);
    start_clock(HS, 0.0);
    report_row(name, -1, cycles);
    return_full();
  endtask

  initial begin
    int unsigned seed;
    int part;
    int cycles;
    int retrains;
    int fallbacks;

    seed = 1;
    part = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($urandom(seed));
    tables_init();
    phase[0] = $urandom_range(1000, 0) * HS_PERIOD / 1000.0;
    phase[1] = $urandom_range(1000, 0) * LS_PERIOD / 1000.0;
    phase[2] = $urandom_range(1000, 0) * REF_PERIOD / 1000.0;
    phase[3] = $urandom_range(1000, 0) * HCLK_PERIOD / 1000.0;
    phase[4] = $urandom_range(1000, 0) * PCLK_PERIOD / 1000.0;
    small_skew();
    for (int lane = 0; lane < 4; lane++) begin
      bit_offset[lane] = $urandom_range(31, 0);
      lane_previous[lane] = '0;
    end
    case_note = "";

    // every reset from the start, released at random times
    rst_link_n = 0;
    rst_ref_n = 0;
    ahb_hresetn = 0;
    pix_rst_n = 0;
    clocks_on = 1;
    #(100.0);
    monitor_on = 1;
    #(200.0);
    fork
      #($urandom_range(100, 0) * 1.0) rst_ref_n = 1;
      #($urandom_range(100, 0) * 1.0) ahb_hresetn = 1;
      #($urandom_range(100, 0) * 1.0) pix_rst_n = 1;
      #($urandom_range(100, 0) * 1.0) rst_link_n = 1;
    join
    $display("clockloss: seed %0d, part %0d, lane skew %0d %0d %0d %0d words", seed, part, skew[0], skew[1], skew[2],
             skew[3]);
    $display("clockloss:");
    $display("clockloss: %s", rule());
    $display("clockloss: case                          detect    lock  high (ns)   low (ns)     at (us)  result");
    $display("clockloss: %s", rule());

    wait_lock(0, 1, 4 * LOCK_LIMIT, cycles);
    check(cycles >= 0, "no frame lock after power-up");
    wait_beats(100);
    write_reg(IRQ_ENABLE, 32'h40);
    report_row("power-up", -1, cycles);

    if (part == 0 || part == 1) begin
      automatic_loss("clk_hs stopped high, skew 0", HS, 1'b1, 0);
      automatic_loss("clk_ls stopped low", LS, 1'b0, KEEP_SKEW);
      automatic_loss("clk_hs stopped low, skew 120", HS, 1'b0, LARGEST_SKEW);
      automatic_loss("clk_ls stopped high", LS, 1'b1, NEW_SMALL_SKEW);
      restart_in_clear("restart, rise 1 ns ahead", REF_PERIOD - 1.0 - HS_PERIOD / 2.0);
      return_full();
      restart_in_clear("restart, fall 1 ns ahead", REF_PERIOD - 1.0);
      return_full();
      forced_stop_high("forced, clk_hs stops high");
      return_full();
      forced_loss("forced full, clk_hs lost", $urandom_range(1, 0));
    end

    if (part == 0 || part == 2) begin
      link_reset_alone("rst_link_n 0.5 us", 500.0);
      link_reset_alone("rst_link_n 1.2 us", 1200.0);
      link_reset_alone("rst_link_n 5 us", 5000.0);
      reset_in_step("rst_link_n while counting", RUN);
      reset_in_step("rst_link_n in SWITCH_ENTER", SWITCH_ENTER);
      reset_in_step("rst_link_n in SWITCH_SELECT", SWITCH_SELECT);
      reset_in_step("rst_link_n in SWITCH_WAIT", SWITCH_WAIT);
      reset_in_step("rst_link_n in RELEASE", RELEASE);
      return_into_stopped("return into stopped clk_hs");
      stop_in_hold("clk_hs stopped in the hold");
      both_stopped("both stopped, clk_ls back");
    end

    $display("clockloss: %s", rule());
    $display("clockloss:");
    $display("clockloss: detect is the clk_ref cycles from the last edge of the stopped clock to the start of the");
    $display("clockloss: action, lock the cycles from that start (or the request, release or restart) to frame lock");
    $display("clockloss: in RUN, and high and low the shortest phases of clk_link at the mux output since the row");
    $display("clockloss: before, the phase that a shut ends included.");
    $display("clockloss:");
    $display("clockloss: loss detection at most %0d clk_ref cycles (limit %0d), lock after a loss at most %0d (limit %0d)",
             detect_worst, DETECT_LIMIT, lock_worst, LOCK_LIMIT);
    $display("clockloss: every phase: high at least %0.3f ns, low at least %0.3f ns, longest %0.1f ns, over %0d phases",
             all_high, all_low, longest_phase, phases);
    $display("clockloss: activity bit: %0d intervals checked, %0d not %0d clk_link rises, %0d cut by a link reset or a pause",
             intervals, bad_intervals, ACTIVITY_RISES, cut_intervals);
    $display("clockloss: short phases %0d, phases ended in a link reset %0d, unknown levels %0d, failed checks %0d",
             short_phases, reset_phases, unknown_levels, failures);
`ifndef CLOCKLOSS_NO_DIVIDER
    if (intervals == 0) $error("no interval of the activity bit checked");
`endif
    if (failures != 0 || short_phases != 0 || unknown_levels != 0 || bad_intervals != 0 || intervals == 0)
      $error("CLOCKLOSS FAIL: %0d checks failed", failures);
    else
      $display("CLOCKLOSS PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(3.0e6);
    $fatal(1, "clock-loss test still running at 3 ms");
  end

endmodule
