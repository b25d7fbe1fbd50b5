`timescale 1ns / 1ps

module switch_tb;
  import milbank_rx_tb_pkg::*;

  localparam real HS_PERIOD = 12.698;
  localparam real LS_PERIOD = 19.753;
  localparam real REF_PERIOD = 40.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 13.333;
  localparam real MIN_PHASE = 6.3;
  localparam real LOCK_LIMIT = 400.0;
  localparam real INPUT_DELAY = 3.0;
  localparam int SWITCHES = 16;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CRC_FAILS = 12'h050;
  localparam logic [31:0] FORCE_FULL = 32'h0F01;
  localparam logic [31:0] FORCE_LOW = 32'h0F02;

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

  // release monitor of the netlist runs, generated from the reset-release class list
`ifdef RESET_MONITOR
  reset_release_monitor reset_monitor ();
`endif

  // sources at random phase, word clocks with the transmitter's 0.5 % down-spread
  real phase [5];
  bit clocks_on = 0;

  function automatic real spread_now();
    real cycle;
    cycle = $realtime / 31746.0;
    cycle = cycle - $floor(cycle);
    return 0.005 * (cycle < 0.5 ? 2.0 * cycle : 2.0 - 2.0 * cycle);
  endfunction

  initial begin
    real edge_time;
    wait (clocks_on);
    #(word_clock_start());
    edge_time = $realtime + phase[0];
    forever begin
      edge_time += HS_PERIOD / 2.0 * (1.0 + spread_now());
      #(edge_time - $realtime) clk_hs = ~clk_hs;
    end
  end

  initial begin
    real edge_time;
    wait (clocks_on);
    #(word_clock_start());
    edge_time = $realtime + phase[1];
    forever begin
      edge_time += LS_PERIOD / 2.0 * (1.0 + spread_now());
      #(edge_time - $realtime) clk_ls = ~clk_ls;
    end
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

  // transmitter: markers, scrambled lanes, rs parity and frame crc, with lane skew and bit offset
  int unsigned tx_word = 0;
  logic [127:0] frame_words [240];
  logic [31:0] lane_history [4][16];
  logic [31:0] lane_previous [4];
  int skew [4];
  int bit_offset [4];

  function automatic void build_frame(int unsigned frame);
    logic [127:0] message [224];
    byte unsigned bytes [224];
    byte unsigned parity [16];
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

  // the phy sends on the word clock that phy_rate_sel selects
  always @(posedge clk_hs) if (clocks_on && phy_rate_sel === 1'b1) phy_step();
  always @(posedge clk_ls) if (clocks_on && phy_rate_sel !== 1'b1) phy_step();

  // pixel sink
  int unsigned beats = 0;
  always @(posedge pclk) if (pix_valid === 1'b1) beats++;

  // every phase of clk_link at the mux output
  wire link_clock = dut.\u_clock_mux.u_root .Y;
  bit monitor_on = 0;
  real last_edge = -1.0;
  logic last_level;
  real window_high;
  real window_low;
  real all_high = 1.0e9;
  real all_low = 1.0e9;
  int unsigned phases = 0;
  int short_phases = 0;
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
              $error("clk_link %s phase of %0.3f ns ending at %0.3f ns", last_level ? "high" : "low", width, $realtime);
          end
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

  // clk_ref cycles from start until STATUS shows frame lock at the wanted rate, after a
  // loss of lock when one is due
  task automatic wait_lock(input real start, input bit full, input bit loss_first, output real cycles);
    logic [31:0] status;
    bit lost;
    lost = !loss_first;
    forever begin
      read_reg(STATUS, status);
      if (!status[0]) lost = 1;
      if (lost && status[0] === 1'b1 && status[1] === full && status[3] === 1'b0) break;
      if ($realtime - start > 4.0 * LOCK_LIMIT * REF_PERIOD) break;
    end
    cycles = ($realtime - start) / REF_PERIOD;
  endtask

  task automatic wait_beats(input int count);
    int unsigned target;
    real start;
    target = beats + count;
    start = $realtime;
    while (beats < target && $realtime - start < 20000.0) @(posedge pclk);
    if (beats < target) $error("only %0d of %0d beats after lock", count - (target - beats), count);
  endtask

  // one row of the table for each switch
  int failures = 0;

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string rule();
    return "==================  =========  =========  ==========  ========  =======  ======";
  endfunction

  task automatic report_row(input string name, input real cycles, input real limit, input int unsigned beats_seen);
    bit pass;
    pass = window_high >= MIN_PHASE && window_low >= MIN_PHASE && cycles <= limit;
    if (!pass) failures++;
    $display("switch: %s  %9.3f  %9.3f  %10.1f  %8.0f  %7d  %s", pad(name, 18), window_high, window_low,
             $realtime / 1000.0, cycles, beats_seen, pass ? "pass" : "FAIL");
    window_high = 1.0e9;
    window_low = 1.0e9;
  endtask

  initial begin
    int unsigned seed;
    real start;
    real cycles;
    int unsigned beats_before;
    logic [31:0] value;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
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
    window_high = 1.0e9;
    window_low = 1.0e9;

    // every reset from the start, a falling edge out of the unknown state, released at random times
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
    $display("switch: seed %0d, lane skew %0d %0d %0d %0d words", seed, skew[0], skew[1], skew[2], skew[3]);
    $display("switch:");
    $display("switch: %s", rule());
    $display("switch: step                high (ns)   low (ns)     at (us)      lock    beats  result");
    $display("switch: %s", rule());

    // first lock at full rate
    start = $realtime;
    wait_lock(start, 1, 0, cycles);
    beats_before = beats;
    wait_beats(100);
    report_row("power-up", cycles, 4.0 * LOCK_LIMIT, beats - beats_before);

    // switches under traffic, each at a random time
    for (int i = 0; i < SWITCHES; i++) begin
      bit full;
      full = i % 2;
      #($urandom_range(2000, 0) * 1.0);
      write_reg(CTRL, full ? FORCE_FULL : FORCE_LOW);
      start = $realtime;
      wait_lock(start, full, 1, cycles);
      beats_before = beats;
      wait_beats(100);
      report_row($sformatf("%2d to %s", i + 1, full ? "full" : "low"), cycles, LOCK_LIMIT, beats - beats_before);
    end

    // rst_link_n while clk_ls is selected: the link must come back at the low rate
    write_reg(CTRL, FORCE_LOW);
    wait_lock($realtime, 0, 1, cycles);
    wait_beats(100);
    report_row("17 to low", cycles, LOCK_LIMIT, 100);
    #($urandom_range(2000, 0) * 1.0);
    rst_link_n = 0;
    #(500.0 + $urandom_range(1000, 0) * 1.0);
    rst_link_n = 1;
    start = $realtime;
    wait_lock(start, 0, 0, cycles);
    beats_before = beats;
    wait_beats(100);
    report_row("rst_link_n at low", cycles, 4.0 * LOCK_LIMIT, beats - beats_before);

    read_reg(CRC_FAILS, value);
    $display("switch: %s", rule());
    $display("switch:");
    $display("switch: Each row gives the shortest high and low phase of clk_link at the mux output since the row");
    $display("switch: before, the time of the row, the clk_ref cycles from the request (or the reset release)");
    $display("switch: to frame lock, and the pixel beats counted after lock.");
    $display("switch:");
    $display("switch: every phase: high at least %0.3f ns, low at least %0.3f ns, over %0d phases", all_high,
             all_low, phases);
    $display("switch: short phases %0d, unknown levels %0d, crc failures %0d", short_phases, unknown_levels,
             value);
    if (failures != 0 || short_phases != 0 || unknown_levels != 0 || value !== 32'h0)
      $error("SWITCH FAIL: %0d steps failed", failures);
    else
      $display("SWITCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $fatal(1, "switch test still running at 2 ms");
  end

endmodule
