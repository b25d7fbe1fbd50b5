`timescale 1ns / 1fs

module link_reset_tb;
  import milbank_rx_tb_pkg::*;

  localparam real HS_PERIOD = 12.698;
  localparam real LS_PERIOD = 19.753;
  localparam real REF_PERIOD = 40.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 13.333;
  localparam real MIN_PHASE = 6.3;
  localparam real INPUT_DELAY = 3.0;
  localparam real HOLD_TIME = 400.0;
  localparam int LOCK_LIMIT = 400;
  localparam int STEP_LIMIT = 20;
  localparam int SPAN = 300;
  localparam int EXTENSION_LIMIT = 1200;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [31:0] FORCE_LOW = 32'h0F02;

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

`ifdef RESET_MONITOR
  reset_release_monitor reset_monitor ();
`endif

  // clock mux pins in the routed netlist
  wire link_clock = dut.\u_clock_mux.u_root .Y;
  wire [1:0] latch_data = {dut.\u_clock_mux.u_latch_ls .D, dut.\u_clock_mux.u_latch_hs .D};
  wire [1:0] latch_gate = {dut.\u_clock_mux.u_latch_ls .GATE_N, dut.\u_clock_mux.u_latch_hs .GATE_N};
  wire [1:0] gate_clock = {dut.\u_clock_mux.u_gate_ls .A, dut.\u_clock_mux.u_gate_hs .A};
  wire [1:0] gate_pass = {dut.\u_clock_mux.u_gate_ls .B, dut.\u_clock_mux.u_gate_hs .B};

  // sources at random phase
  // The word clocks run without the transmitter's down-spread, so that each edge is known a few
  // periods ahead and the assertion can be placed against it. The bench keeps time to the
  // femtosecond, so that neither the edges nor the measured offsets are rounded to picoseconds.
  real phase[5];
  real period[2] = '{HS_PERIOD, LS_PERIOD};
  bit clocks_on = 0;
  int unsigned ref_edges = 0;

  task automatic word_clock_source(input int side);
    real edge_time;
    wait (clocks_on);
    #(word_clock_start());
    edge_time = $realtime + phase[side];
    forever begin
      #(edge_time - $realtime);
      word_clock[side] = ~word_clock[side];
      edge_time += period[side] / 2.0;
    end
  endtask

  initial word_clock_source(HS);
  initial word_clock_source(LS);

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

  // transmitter: markers, scrambled lanes, rs parity and frame crc, with lane skew and bit offset
  int unsigned tx_word = 0;
  logic [127:0] frame_words[240];
  logic [31:0] lane_history[4][16];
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
      lane_history[lane][tx_word % 16] = word;
      word = tx_word < skew[lane] ? $urandom : lane_history[lane][(tx_word - skew[lane]) % 16];
      pair = {word, lane_previous[lane]} >> (32 - bit_offset[lane]);
      lane_previous[lane] = word;
      data[32 * lane +: 32] = pair[31:0];
    end
    tx_word++;
    phy_rx_data <= #(INPUT_DELAY) data;
  endtask

  always @(posedge word_clock[HS]) if (clocks_on && phy_rate_sel === 1'b1) phy_step();
  always @(posedge word_clock[LS]) if (clocks_on && phy_rate_sel !== 1'b1) phy_step();

  // edges at the gate latch and the gate of each side
  // A cut is the time from the clock's rise at the gate to the fall of the gate's pass input while
  // the clock is still high. It is the pulse that the gate would pass if it had no delay of its
  // own, and it is recorded because the simulator drops an output pulse shorter than the gate's delay.
  real port_rise[2] = '{-1.0, -1.0};
  real clock_delay[2] = '{-1.0, -1.0};
  real gate_last_rise[2] = '{-1.0, -1.0};
  real gate_clock_rise[2] = '{-1.0, -1.0};
  bit armed[2] = '{0, 0};
  real data_fall[2];
  real gate_before[2];
  real gate_after[2];
  real cut[2];

  for (genvar s = 0; s < 2; s++) begin : side_edges
    always @(posedge word_clock[s]) port_rise[s] = $realtime;

    always @(posedge latch_gate[s]) begin
      gate_last_rise[s] = $realtime;
      if (port_rise[s] >= 0.0) clock_delay[s] = $realtime - port_rise[s];
      if (armed[s] && data_fall[s] >= 0.0 && gate_after[s] < 0.0) gate_after[s] = $realtime;
    end

    always @(negedge latch_data[s]) begin
      if (armed[s] && data_fall[s] < 0.0) begin
        data_fall[s] = $realtime;
        gate_before[s] = gate_last_rise[s];
      end
    end

    always @(posedge gate_clock[s]) gate_clock_rise[s] = $realtime;

    always @(negedge gate_pass[s]) begin
      if (armed[s] && gate_clock[s] === 1'b1 && cut[s] < 0.0) cut[s] = $realtime - gate_clock_rise[s];
    end
  end

  task automatic arm(input int side);
    data_fall[side] = -1.0;
    gate_before[side] = -1.0;
    gate_after[side] = -1.0;
    cut[side] = -1.0;
    armed[side] = 1;
  endtask

  // every phase of clk_link at the mux output, kept apart for the assertion windows
  bit monitor_on = 0;
  bit in_window = 0;
  real last_edge = -1.0;
  logic last_level;
  real window_high;
  real window_low;
  real other_high = 1.0e9;
  real other_low = 1.0e9;
  int unsigned phases = 0;
  int unknown_levels = 0;

  always @(link_clock) begin
    real width;
    if (monitor_on) begin
      if (link_clock !== 1'b0 && link_clock !== 1'b1) begin
        unknown_levels++;
        if (unknown_levels <= 5) $error("clk_link at %b, %0.3f ns", link_clock, $realtime);
        last_edge = -1.0;
      end else begin
        if (last_edge >= 0.0) begin
          width = (link_clock === last_level) ? 0.0 : $realtime - last_edge;
          phases++;
          if (in_window && last_level && width < window_high) window_high = width;
          if (in_window && !last_level && width < window_low) window_low = width;
          if (!in_window && last_level && width < other_high) other_high = width;
          if (!in_window && !last_level && width < other_low) other_low = width;
        end
        last_edge = $realtime;
        last_level = link_clock;
      end
    end
  end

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

  // clk_ref cycles from the cycle given until STATUS shows frame lock at the rate given, out of
  // reset and not switching, after a loss of lock when one is due; -1 after the limit
  task automatic wait_lock(input int unsigned from_ref, input bit full_rate, input bit loss_first, input int limit,
                           output int cycles);
    logic [31:0] status;
    bit lost;
    lost = !loss_first;
    forever begin
      read_reg(STATUS, status);
      if (status[0] !== 1'b1 || status[2] !== 1'b0) lost = 1;
      if (lost && status[0] === 1'b1 && status[1] === full_rate && status[2] === 1'b0 && status[3] === 1'b0) begin
        cycles = int'(ref_edges - from_ref);
        return;
      end
      if (ref_edges - from_ref > limit) begin
        cycles = -1;
        return;
      end
    end
  endtask

  // one assertion of rst_link_n in traffic, its release and the lock after it
  typedef struct {
    int target;
    real offset;
    real cut;
    real high;
    real low;
    int lock;
    bit pass;
  } step_row;

  step_row rows[$];
  int side;
  bit full;
  int lock_limit = LOCK_LIMIT;
  real reset_delay = -1.0;
  int failures = 0;
  bit lost_link = 0;

  function automatic string figure(real value);
    return value < 1.0e8 ? $sformatf("%0.3f", value) : "-";
  endfunction

  task automatic link_reset(input real at, output step_row row);
    int cycles;
    int unsigned release_ref;
    #(at - $realtime);
    arm(side);
    window_high = 1.0e9;
    window_low = 1.0e9;
    in_window = 1;
    rst_link_n = 0;
    #(HOLD_TIME);
    rst_link_n = 1;
    release_ref = ref_edges;
    in_window = 0;
    armed[side] = 0;
    wait_lock(release_ref, full, 1, lock_limit, cycles);
    row.pass = cycles >= 0;

    // a step that misses the limit is still followed to its lock, so that the sweep can go on
    if (cycles < 0) begin
      wait_lock(release_ref, full, 0, 4 * LOCK_LIMIT, cycles);
      lost_link = cycles < 0;
    end
    row.lock = cycles;
    row.high = window_high;
    row.low = window_low;
    row.cut = cut[side];
    row.offset = 1.0e9;
    if (data_fall[side] >= 0.0) begin
      if (gate_before[side] >= 0.0) row.offset = data_fall[side] - gate_before[side];
      if (gate_after[side] >= 0.0 && (row.offset > 1.0e8 || gate_after[side] - data_fall[side] < row.offset))
        row.offset = data_fall[side] - gate_after[side];
    end
  endtask

  // The assertion is placed so that the enable's fall at the latch's D pin comes offset ps after
  // the latch's GATE_N rises, from the two delays that the calibration measured in this run.
  task automatic step(input int offset);
    real rise;
    real at;
    step_row row;
    @(posedge word_clock[side]);
    rise = $realtime;
    at = rise + clock_delay[side] - reset_delay + offset / 1000.0;
    while (at < $realtime + 1.0) at += period[side];
    link_reset(at, row);
    row.target = offset;
    if (!row.pass) failures++;
    rows.push_back(row);
    $display("step %5d ps: at D %7.1f ps from GATE_N, cut %s, high %s, low %s, lock %0d, %s", offset,
             row.offset * 1000.0, figure(row.cut < 0.0 ? 1.0e9 : row.cut), figure(row.high), figure(row.low),
             row.lock, row.pass ? "pass" : "FAIL");
  endtask

  function automatic bit short_row(step_row row);
    return row.high < MIN_PHASE || row.low < MIN_PHASE || row.cut >= 0.0;
  endfunction

  initial begin
    int unsigned seed;
    int step_size;
    int span;
    int cycles;
    int first;
    int last;
    int clean;
    real at;
    step_row row;
    step_row calibration;
    real shortest_high;
    real shortest_low;
    int high_at;
    int low_at;
    int lock_least;
    int lock_most;
    int short_rows;
    real widest_gap;
    string failed;

    seed = 1;
    step_size = STEP_LIMIT;
    span = SPAN;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step=%d", step_size));
    void'($value$plusargs("span=%d", span));
    void'($value$plusargs("lock_limit=%d", lock_limit));
    if (step_size < 1 || step_size > STEP_LIMIT) $fatal(1, "step of %0d ps, at most %0d", step_size, STEP_LIMIT);
    full = !$test$plusargs("fallback");
    side = full ? HS : LS;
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

    // power-up, first lock at full rate, and the low rate for a fallback run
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
    wait_lock(ref_edges, 1, 0, 4 * LOCK_LIMIT, cycles);
    if (cycles < 0) $fatal(1, "no frame lock after power-up");
    $display("power-up: frame lock at full rate after %0d clk_ref cycles", cycles);
    if (!full) begin
      write_reg(CTRL, FORCE_LOW);
      wait_lock(ref_edges, 0, 1, 4 * LOCK_LIMIT, cycles);
      if (cycles < 0) $fatal(1, "no frame lock at the low rate");
      $display("fallback: frame lock at the low rate after %0d clk_ref cycles", cycles);
    end

    // calibration: one assertion away from the clock edge
    @(posedge word_clock[side]);
    at = $realtime + 0.25 * period[side];
    link_reset(at, calibration);
    if (calibration.lock < 0 || data_fall[side] < 0.0 || clock_delay[side] < 0.0)
      $fatal(1, "calibration failed: lock %0d, enable fall %0.3f ns", calibration.lock, data_fall[side]);
    reset_delay = data_fall[side] - at;
    $display("calibration: rst_link_n to the %s latch's D %0.3f ns, the word clock to its GATE_N %0.3f ns, lock %0d",
             full ? "clk_hs" : "clk_ls", reset_delay, clock_delay[side], calibration.lock);

    // the sweep from -span to +span, then on at either end while the pulse is still cut there
    for (int offset = -span; offset <= span; offset += step_size) begin
      if (!lost_link) step(offset);
    end
    first = rows[0].target;
    clean = short_row(rows[0]) ? 0 : 2;
    while (!lost_link && clean < 2 && first > -span - EXTENSION_LIMIT) begin
      first -= step_size;
      step(first);
      row = rows.pop_back();
      rows.push_front(row);
      clean = short_row(row) ? 0 : clean + 1;
    end
    last = rows[$].target;
    clean = short_row(rows[$]) ? 0 : 2;
    while (!lost_link && clean < 2 && last < span + EXTENSION_LIMIT) begin
      last += step_size;
      step(last);
      clean = short_row(rows[$]) ? 0 : clean + 1;
    end

    // table and summary
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    lock_least = 1 << 30;
    lock_most = -1;
    short_rows = 0;
    widest_gap = 0.0;
    failed = "";
    $display("link_reset: %s run, seed %0d, lane skew %0d %0d %0d %0d words", full ? "full-rate" : "fallback", seed,
             skew[0], skew[1], skew[2], skew[3]);
    $display("link_reset: rst_link_n to the latch's D %0.3f ns, word clock to GATE_N %0.3f ns", reset_delay,
             clock_delay[side]);
    $display("link_reset:");
    $display("link_reset: ======  =========  =========  =========  =========  ======  ======");
    $display("link_reset: aim     D - GATE_N  cut        high       low        lock    result");
    $display("link_reset: (ps)    (ps)       (ns)       (ns)       (ns)");
    $display("link_reset: ======  =========  =========  =========  =========  ======  ======");
    foreach (rows[i]) begin
      $display("link_reset: %6d  %9s  %9s  %9s  %9s  %6d  %s", rows[i].target,
               rows[i].offset < 1.0e8 ? $sformatf("%0.1f", rows[i].offset * 1000.0) : "-",
               figure(rows[i].cut < 0.0 ? 1.0e9 : rows[i].cut), figure(rows[i].high), figure(rows[i].low),
               rows[i].lock, rows[i].pass ? "pass" : "FAIL");
      if (rows[i].high < shortest_high) begin
        shortest_high = rows[i].high;
        high_at = rows[i].target;
      end
      if (rows[i].low < shortest_low) begin
        shortest_low = rows[i].low;
        low_at = rows[i].target;
      end
      if (rows[i].lock >= 0 && rows[i].lock < lock_least) lock_least = rows[i].lock;
      if (rows[i].lock > lock_most) lock_most = rows[i].lock;
      if (short_row(rows[i])) short_rows++;
      if (!rows[i].pass) failed = {failed, $sformatf(" %0d", rows[i].target)};
      if (i > 0 && rows[i].offset < 1.0e8 && rows[i - 1].offset < 1.0e8 &&
          rows[i].offset - rows[i - 1].offset > widest_gap)
        widest_gap = rows[i].offset - rows[i - 1].offset;
    end
    $display("link_reset: ======  =========  =========  =========  =========  ======  ======");
    $display("link_reset:");
    $display("link_reset: Each row is one assertion of rst_link_n, aimed so that the enable falls at the gate latch's");
    $display("link_reset: D pin the given time after its GATE_N rises, and held %0.0f ns. D - GATE_N is the time", HOLD_TIME);
    $display("link_reset: measured, cut the time from the clock's rise at the gate to the fall of its pass input");
    $display("link_reset: while the clock is high, high and low the shortest clk_link phases at the mux output");
    $display("link_reset: that end between assertion and release, and lock the clk_ref cycles from the release");
    $display("link_reset: to frame lock.");
    $display("link_reset:");
    $display("link_reset: window: %0d to %0d ps in %0d steps of %0d ps, measured %0.1f to %0.1f ps, widest gap %0.1f ps",
             rows[0].target, rows[$].target, rows.size(), step_size, rows[0].offset * 1000.0,
             rows[$].offset * 1000.0, widest_gap * 1000.0);
    $display("link_reset: shortest clk_link high %s ns (aim %0d ps), low %s ns (aim %0d ps), %0d steps cut or short",
             figure(shortest_high), high_at, figure(shortest_low), low_at, short_rows);
    $display("link_reset: outside the assertions: high at least %s ns, low at least %s ns, over %0d phases",
             figure(other_high), figure(other_low), phases);
    $display("link_reset: lock after release: %0d to %0d clk_ref cycles, limit %0d; calibration %0d",
             lock_least, lock_most, lock_limit, calibration.lock);
    $display("link_reset: steps without lock in the limit:%s", failures == 0 ? " none" : failed);
    $display("link_reset: unknown clk_link levels %0d%s", unknown_levels, lost_link ? ", link lost" : "");
    if (failures != 0 || unknown_levels != 0 || lost_link) begin
      $error("%0d steps failed", failures);
      $display("LINK RESET FAIL");
    end else begin
      $display("LINK RESET PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(3.0e6);
    $fatal(1, "link reset test still running at 3 ms");
  end

endmodule
