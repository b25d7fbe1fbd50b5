`timescale 1ns / 1ps

module milbank_rx_tb;
  import milbank_rx_tb_pkg::*;

  // run settings
  string test;
  string tests[$];
  int unsigned base_seed;
  int unsigned seed;
  real hs_period;
  real ls_period;
  real ref_period;
  real hclk_period;
  real pclk_period;
  bit setup_done = 0;
  int errors = 0;
  int fifo_allowance;
  int fifo_always_drop;
  real fifo_settle;

  // ports
  logic clk_hs;
  logic clk_ls;
  logic rst_link_n;
  logic [127:0] phy_rx_data;
  logic [3:0] phy_rx_early;
  logic [3:0] phy_rx_late;
  logic [27:0] phy_pi_code;
  logic [15:0] phy_freq_word;
  logic phy_rate_sel;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic clk_ref;
  logic rst_ref_n;
  logic pclk;
  logic pix_rst_n;
  logic [95:0] pix_data;
  logic pix_valid;
  logic pix_ready;
  logic pix_sof;

  assign ahb_hready = ahb_hreadyout;

  // every domain runs on scan_clk in scan mode, the bus too
  logic bus_clk;
  assign bus_clk = scan_mode ? scan_clk : hclk;

  milbank_rx dut (
    .clk_hs(clk_hs),
    .clk_ls(clk_ls),
    .rst_link_n(rst_link_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_early(phy_rx_early),
    .phy_rx_late(phy_rx_late),
    .phy_pi_code(phy_pi_code),
    .phy_freq_word(phy_freq_word),
    .phy_rate_sel(phy_rate_sel),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .clk_ref(clk_ref),
    .rst_ref_n(rst_ref_n),
    .pclk(pclk),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof)
  );

  // register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] FAIL_THRESHOLD = 12'h014;
  localparam logic [11:0] FALLBACK_FRAMES = 12'h018;
  localparam logic [11:0] LOCK_TIMEOUT = 12'h01C;
  localparam logic [11:0] CDR_GAIN = 12'h020;
  localparam logic [11:0] FAIL_COUNT = 12'h040;
  localparam logic [11:0] HISTORY_PTR = 12'h044;
  localparam logic [11:0] CORRECTED = 12'h048;
  localparam logic [11:0] UNCORRECTABLE = 12'h04C;
  localparam logic [11:0] CRC_FAILS = 12'h050;
  localparam logic [11:0] DROPPED = 12'h054;
  localparam logic [11:0] FREQ_WORD = 12'h058;
  localparam logic [11:0] RETRAINS = 12'h05C;
  localparam logic [11:0] HISTORY = 12'h800;

  // checks
  task automatic fail(int line, string message);
    errors++;
    $display("CHECK FAILED tb/milbank_rx_tb.sv:%0d at %0.1f ns: %s", line, $realtime, message);
  endtask

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // model cases
  localparam int MAX_VECTORS = 64;
  logic [127:0] rs_file[2048];
  logic [31:0] link_file[4096];
  logic [99:0] beat_file[1024];
  logic [15:0] allowance_file[4];
  int vector_count;
  int vector_frame[MAX_VECTORS];
  int vector_block[MAX_VECTORS];
  int vector_symbols[MAX_VECTORS];
  bit vector_fail[MAX_VECTORS];
  logic [127:0] vector_code[MAX_VECTORS][15];
  logic [127:0] vector_pattern[MAX_VECTORS][15];

  task automatic load_cases();
    int base;
    $readmemh("tests/cases/rs_vectors.hex", rs_file);
    $readmemh("tests/cases/link_frames.hex", link_file);
    $readmemh("tests/cases/link_beats.hex", beat_file);
    $readmemh("tests/cases/fifo_allowance.hex", allowance_file);
    fifo_allowance = int'(allowance_file[0]);
    fifo_always_drop = int'(allowance_file[1]);
    fifo_settle = real'(allowance_file[2]);
    void'($value$plusargs("allowance=%d", fifo_allowance));
    vector_count = 0;
    base = 1;
    while (vector_count < MAX_VECTORS && vector_count < int'(rs_file[0])) begin
      for (int w = 0; w < 15; w++) begin
        vector_code[vector_count][w] = rs_file[base + w];
        vector_pattern[vector_count][w] = rs_file[base + 15 + w];
      end
      vector_symbols[vector_count] = int'(rs_file[base + 30][7:0]);
      vector_fail[vector_count] = rs_file[base + 30][8];
      vector_block[vector_count] = int'(rs_file[base + 30][23:16]);
      vector_frame[vector_count] = int'(rs_file[base + 30][31:24]);
      vector_count++;
      base += 31;
    end
    if (vector_count < 30) fail(`__LINE__, $sformatf("only %0d rs vectors read", vector_count));
    if ($isunknown({allowance_file[0], allowance_file[1], allowance_file[2]}) || fifo_always_drop <= fifo_allowance ||
        fifo_always_drop > 20)
      fail(`__LINE__, "fifo allowance not read");
  endtask

  // transmitter frame
  bit sparse = 0;
  bit crc_inject = 0;
  int unsigned crc_from = 0;
  int unsigned crc_to = 0;
  int marker_miss[4] = '{0, 0, 0, 0};
  int error_base = -1;
  bit periodic_errors = 0;
  logic [127:0] frame_data[240];
  logic [31:0] frame_record;
  logic [31:0] frame_record_mask;
  logic [15:0] frame_unc;
  logic [31:0] record_expected[1024];
  logic [31:0] record_mask[1024];
  logic [15:0] unc_blocks[1024];
  int unsigned frame_made[1024];
  bit frame_bad_crc[1024];

  function automatic void build_frame(int unsigned frame, bit sparse_words, bit bad_crc, int offset);
    logic [127:0] message[224];
    logic [127:0] view[224];
    byte unsigned bytes[224];
    byte unsigned parity[16];
    logic [31:0] crc;
    int corrected;
    int valid;
    int lines;
    bit unc;
    for (int w = 0; w < 223; w++) message[w] = pixel_word(frame, w, sparse_words);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 3568; i++) crc = crc_update(crc, message[i>>4][8*(i&15)+:8]);
    message[223] = {96'h0, ~crc ^ (bad_crc ? 32'h1 : 32'h0)};

    // reed-solomon blocks
    for (int i = 0; i < 3584; i++) begin
      bytes[i%224] = message[i>>4][8*(i&15)+:8];
      if (i % 224 == 223) begin
        rs_parity(bytes, parity);
        for (int j = 0; j < 16; j++) frame_data[15*(i/224)+14][8*j+:8] = parity[j];
      end
    end
    for (int w = 0; w < 224; w++) frame_data[15*(w/14)+w%14] = message[w];

    // injected symbol errors
    corrected = 0;
    frame_unc = '0;
    if (offset >= 0) begin
      for (int v = 0; v < vector_count; v++) begin
        if (vector_frame[v] == offset) begin
          for (int w = 0; w < 15; w++) frame_data[15*vector_block[v]+w] ^= vector_pattern[v][w];
          if (vector_fail[v]) frame_unc[vector_block[v]] = 1'b1;
          else corrected += vector_symbols[v];
        end
      end
    end

    // words as the decoder delivers them, uncorrectable blocks passed as received
    for (int w = 0; w < 224; w++) view[w] = frame_unc[w/14] ? frame_data[15*(w/14)+w%14] : message[w];
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 3568; i++) crc = crc_update(crc, view[i>>4][8*(i&15)+:8]);
    valid = 0;
    lines = 0;
    for (int w = 0; w < 223; w++) begin
      valid += int'(view[w][96]);
      lines += int'(view[w][96] && view[w][98]);
    end
    unc = frame_unc != 0;
    frame_record = {~crc != view[223][31:0], unc, 8'(corrected), 8'(valid), 6'(lines > 63 ? 63 : lines), view[0][111:104]};
    frame_record_mask = unc ? 32'hC03F_FFFF : 32'hFFFF_FFFF;
  endfunction

  // own transmitter against the model's words, records and beats
  task automatic check_model_cases();
    int index;
    logic [31:0] word;
    logic [127:0] expected;
    index = 1;
    for (int f = 100; f < 103; f++)
      for (int w = 0; w < 223; w++) begin
        expected = pixel_word(f, w, 1);
        if (expected[96]) begin
          if (beat_file[index] !== {expected[97], expected[95:0]}) begin
            fail(`__LINE__, $sformatf("beat %0d of frame %0d differs from the model", w, f));
            f = 103;
            break;
          end
          index++;
        end
      end
    if (index != int'(beat_file[0]) + 1) fail(`__LINE__, "beat count differs from the model");
    for (int v = 0; v < vector_count; v++) begin
      byte unsigned bytes[224];
      byte unsigned parity[16];
      for (int i = 0; i < 224; i++) bytes[i] = vector_code[v][i/16][8*(i%16)+:8];
      rs_parity(bytes, parity);
      for (int j = 0; j < 16; j++)
        if (parity[j] != vector_code[v][14][8*j+:8]) begin
          fail(`__LINE__, $sformatf("rs vector %0d parity byte %0d differs from the model", v, j));
          break;
        end
    end
    index = 0;
    for (int f = 0; f < 3; f++) begin
      build_frame(100 + f, 1, f == 1, f == 2 ? 1 : -1);
      if (frame_record != link_file[3*964+f])
        fail(`__LINE__, $sformatf("record of frame %0d %h, model %h", 100 + f, frame_record, link_file[3*964+f]));
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 241; k++) begin
          word = (k == 0) ? MARKER : (frame_data[k-1][32*lane+:32] ^ key_words[lane][k-1]);
          if (word != link_file[index]) begin
            fail(`__LINE__, $sformatf("frame %0d lane %0d word %0d differs from the model", 100 + f, lane, k));
            k = 241;
            lane = 4;
          end
          index++;
        end
    end
  endtask

  // clocks, edges placed at absolute times so that rounding does not accumulate. A stopped word
  // clock rests at its stop level.
  bit hs_run = 1;
  bit ls_run = 1;
  logic hs_stop_level = 0;
  logic ls_stop_level = 0;
  real hs_shift = 0.0;
  real ls_shift = 0.0;
  int unsigned ref_edges = 0;
  int unsigned hs_last_ref = 0;
  int unsigned ls_last_ref = 0;
  bit others_run = 1;
  real scan_period = 0.0;
  bit scan_run = 0;
  real start_phase[5];

  initial begin
    real edge_time;
    clk_hs = 0;
    wait (setup_done);
    #(word_clock_start());
    edge_time = $realtime + start_phase[0];
    forever begin
      edge_time += hs_period / 2.0 + hs_shift;
      hs_shift = 0.0;
      #(edge_time - $realtime);
      if (hs_run || clk_hs !== hs_stop_level) begin
        clk_hs = ~clk_hs;
        hs_last_ref = ref_edges;
      end
    end
  end

  initial begin
    real edge_time;
    clk_ls = 0;
    wait (setup_done);
    #(word_clock_start());
    edge_time = $realtime + start_phase[1];
    forever begin
      edge_time += ls_period / 2.0 + ls_shift;
      ls_shift = 0.0;
      #(edge_time - $realtime);
      if (ls_run || clk_ls !== ls_stop_level) begin
        clk_ls = ~clk_ls;
        ls_last_ref = ref_edges;
      end
    end
  end

  initial begin
    real edge_time;
    clk_ref = 0;
    wait (setup_done);
    edge_time = $realtime + start_phase[2];
    forever begin
      edge_time += ref_period / 2.0;
      #(edge_time - $realtime);
      if (others_run || clk_ref) clk_ref = ~clk_ref;
    end
  end

  always @(posedge clk_ref) ref_edges++;

  int unsigned rate_changes = 0;
  int unsigned rate_change_ref = 0;
  always @(phy_rate_sel) begin
    rate_changes++;
    rate_change_ref = ref_edges;
  end

  initial begin
    real edge_time;
    hclk = 0;
    wait (setup_done);
    edge_time = $realtime + start_phase[3];
    forever begin
      edge_time += hclk_period / 2.0;
      #(edge_time - $realtime);
      if (others_run || hclk) hclk = ~hclk;
    end
  end

  initial begin
    real edge_time;
    pclk = 0;
    wait (setup_done);
    edge_time = $realtime + start_phase[4];
    forever begin
      edge_time += pclk_period / 2.0;
      #(edge_time - $realtime);
      if (others_run || pclk) pclk = ~pclk;
    end
  end

  initial begin
    real edge_time;
    wait (setup_done && scan_run);
    if (scan_period > 0.0) begin
      edge_time = $realtime;
      forever begin
        edge_time += scan_period / 2.0;
        #(edge_time - $realtime);
        scan_clk = ~scan_clk;
      end
    end
  end

  // phy lanes with skew and bit offset, cdr votes against a spread transmitter
  int unsigned tx_word = 0;
  int unsigned tx_frame = 0;
  logic [31:0] lane_history[4][256];
  logic [31:0] lane_previous[4] = '{0, 0, 0, 0};
  int skew[4];
  int bit_offset[4];
  int unsigned noise_until[4];
  bit noise_all = 0;
  real slip = 0.0;
  real lane_phase[4];
  int pi_unwrapped[4] = '{0, 0, 0, 0};
  logic [6:0] pi_last[4] = '{0, 0, 0, 0};
  real phase_error[4];
  bit cdr_check = 0;
  bit [3:0] cdr_lanes = 4'hF;
  logic signed [15:0] freq_last;
  bit freq_known = 0;
  bit freq_steps_checked = 1;

  // a link reset shorter than a word clears the frequency word between two steps
  bit link_reset_pulsed = 0;
  always @(negedge rst_link_n) link_reset_pulsed = 1;

  bit debug_cdr = 0;
  real cdr_reference[4];
  real cdr_worst = 0.0;

  function automatic real spread_now();
    real cycle;
    cycle = $realtime / 31746.0;
    cycle = cycle - $floor(cycle);
    return 0.005 * (cycle < 0.5 ? 2.0 * cycle : 2.0 - 2.0 * cycle);
  endfunction

  task automatic phy_step();
    int position;
    logic [31:0] word;
    logic [63:0] pair;
    logic [127:0] data;
    logic [3:0] early;
    logic [3:0] late;
    real wrapped;
    int delta;
    position = tx_word % 241;
    if (position == 0) begin
      int offset;
      bit bad_crc;
      tx_frame = tx_word / 241;
      offset = -1;
      if (error_base >= 0 && tx_frame >= error_base && tx_frame < error_base + 16) offset = tx_frame - error_base;
      if (periodic_errors && tx_frame % 8 == 3) offset = 0;
      bad_crc = crc_inject || (tx_frame >= crc_from && tx_frame < crc_to);
      build_frame(tx_frame, sparse, bad_crc, offset);
      record_expected[tx_frame%1024] = frame_record;
      record_mask[tx_frame%1024] = frame_record_mask;
      unc_blocks[tx_frame%1024] = frame_unc;
      frame_made[tx_frame%1024] = tx_frame;
      frame_bad_crc[tx_frame%1024] = bad_crc;
    end
    for (int lane = 0; lane < 4; lane++) begin
      word = (position == 0) ? MARKER : (frame_data[position-1][32*lane+:32] ^ key_words[lane][position-1]);
      if (position == 0 && marker_miss[lane] > 0) begin
        word = word ^ 32'h0001_0000;
        marker_miss[lane]--;
      end
      lane_history[lane][tx_word%256] = word;
      if (noise_all || tx_word < noise_until[lane] || tx_word < skew[lane]) word = $urandom;
      else word = lane_history[lane][(tx_word-skew[lane])%256];
      pair = {word, lane_previous[lane]} >> (32 - bit_offset[lane]);
      lane_previous[lane] = word;
      data[32*lane+:32] = pair[31:0];
    end
    tx_word++;

    // cdr phase in unit intervals, negative means sampling early
    slip += 32.0 * (0.5e-6 * real'($signed(phy_freq_word)) - spread_now());
    for (int lane = 0; lane < 4; lane++) begin
      delta = int'(phy_pi_code[7*lane+:7]) - int'(pi_last[lane]);
      if (delta > 63) delta -= 128;
      if (delta < -64) delta += 128;
      pi_last[lane] = phy_pi_code[7*lane+:7];
      pi_unwrapped[lane] += delta;
      phase_error[lane] = slip + real'(pi_unwrapped[lane]) / 128.0 + lane_phase[lane];
      wrapped = phase_error[lane] - $floor(phase_error[lane] + 0.5) + (real'($urandom_range(60, 0)) - 30.0) * 0.001;
      early[lane] = wrapped < 0.0;
      late[lane] = wrapped > 0.0;
      if (cdr_check && cdr_lanes[lane]) begin
        real distance;
        distance = phase_error[lane] - cdr_reference[lane];
        if (distance < 0) distance = -distance;
        if (distance > cdr_worst) cdr_worst = distance;
      end
    end

    // a vote moves the frequency word by 2^(ki-6) LSB at most, and only rst_link_n clears it
    if (freq_steps_checked && freq_known && !link_reset_pulsed && rst_link_n === 1'b1) begin
      delta = int'($signed(phy_freq_word)) - int'(freq_last);
      if (delta > 130 || delta < -130)
        fail(`__LINE__, $sformatf("frequency word jumped from %0d to %0d", freq_last, $signed(phy_freq_word)));
    end
    freq_last = phy_freq_word;
    freq_known = rst_link_n === 1'b1;
    link_reset_pulsed = 0;
    if (debug_cdr && tx_word % 500 == 0)
      $display("cdr %0.1f ns spread %0.5f freq %0d codes %0d %0d error %0.3f %0.3f", $realtime, spread_now(),
               $signed(phy_freq_word), phy_pi_code[6:0], phy_pi_code[13:7], phase_error[0], phase_error[1]);
    phy_rx_data <= #2.0 data;
    phy_rx_early <= #2.0 early;
    phy_rx_late <= #2.0 late;
  endtask

  event phy_edge;
  always @(posedge clk_hs) if (setup_done && phy_rate_sel === 1'b1) ->phy_edge;
  always @(posedge clk_ls) if (setup_done && phy_rate_sel !== 1'b1) ->phy_edge;
  initial forever begin
    @(phy_edge);
    phy_step();
  end

  task automatic cdr_start();
    for (int lane = 0; lane < 4; lane++) cdr_reference[lane] = $floor(phase_error[lane] + 0.5);
    cdr_worst = 0.0;
    cdr_check = 1;
  endtask

  // pixel sink and scoreboard
  bit held_valid = 0;
  logic [96:0] held_beat;
  int reset_recent = 0;
  bit hold_check = 0;
  int ready_percent = 100;
  int stall_left = 0;
  bit have_last = 0;
  logic [39:0] last_key;
  int gap_credit = 0;
  bit gaps_ok = 0;
  int unsigned beats = 0;
  int unsigned lost = 0;
  int unsigned gap_events = 0;
  int link_low_cycles = 0;
  int beat_leads[$];
  bit measure = 0;
  int block_cycles = 0;
  int unsigned block_frame = 0;
  int block_index;
  real block_time = 0.0;
  real frame_time = 0.0;

  function automatic logic [39:0] next_key(logic [39:0] key);
    int unsigned frame;
    int word;
    frame = key[39:8];
    word = int'(key[7:0]) + 1;
    while (word < 223 && !beat_valid(frame, word, sparse)) word++;
    if (word >= 223) return {frame + 1, 8'd0};
    return {frame, 8'(word)};
  endfunction

  function automatic int beats_between(logic [39:0] from, logic [39:0] to);
    int count;
    logic [39:0] key;
    count = 0;
    key = next_key(from);
    while (key < to && count < 100000) begin
      if (key[39:8] + 2 < to[39:8] && key[7:0] == 0) begin
        for (int w = 0; w < 223; w++) count += int'(beat_valid(key[39:8], w, sparse));
        key = {key[39:8] + 1, 8'd0};
      end else begin
        count++;
        key = next_key(key);
      end
    end
    return count;
  endfunction

  task automatic check_beat(logic [95:0] data, logic sof);
    int unsigned frame;
    int word;
    logic [127:0] expected;
    logic [39:0] key;
    real now;
    frame = data[31:0];
    word = int'(data[39:32]);
    key = {frame, 8'(word)};
    if (frame_made[frame%1024] !== frame || frame > tx_frame || word > 222 || !beat_valid(frame, word, sparse)) begin
      fail(`__LINE__, $sformatf("invented beat %h", data));
      return;
    end
    expected = pixel_word(frame, word, sparse);
    if (!unc_blocks[frame%1024][word/14] && data !== expected[95:0])
      fail(`__LINE__, $sformatf("beat frame %0d word %0d data %h, expected %h", frame, word, data, expected[95:0]));
    if (sof !== expected[97]) fail(`__LINE__, $sformatf("beat frame %0d word %0d pix_sof %b", frame, word, sof));
    if (have_last && key <= last_key)
      fail(`__LINE__, $sformatf("beat frame %0d word %0d replayed or out of order after frame %0d word %0d", frame, word,
                                last_key[39:8], last_key[7:0]));
    else if (have_last && key != next_key(last_key)) begin
      lost += beats_between(last_key, key);
      gap_events++;
      if (gap_credit > 0) gap_credit--;
      else if (!gaps_ok)
        fail(`__LINE__, $sformatf("beats lost before frame %0d word %0d (last frame %0d word %0d)", frame, word,
                                  last_key[39:8], last_key[7:0]));
    end
    have_last = 1;
    last_key = key;
    beats++;

    // words to the crc word's decoder slot (block 15, word 13), from the transmitter's position
    if (word >= 112 && beat_leads.size() < 1000)
      beat_leads.push_back((int'(tx_word % 241) + 238 - (15 * (word / 14) + word % 14)) % 241);

    // first beats of consecutive blocks
    // pclk samples each beat up to one period late, so the figure is taken over the 15 steps of a
    // frame, and a single step may exceed 15 cycles by that much
    now = $realtime;
    if (word % 14 == 0) begin
      if (word == 0) frame_time = now;
      else if (frame == block_frame && word / 14 == block_index + 1) begin
        if (measure && now - block_time > 15.0 * hs_period + pclk_period + 0.5)
          fail(`__LINE__, $sformatf("block %0d of frame %0d began %0.1f ns after the one before", word / 14, frame,
                                    now - block_time));
        if (measure && word / 14 == 15) begin
          int cycles;
          cycles = $rtoi((now - frame_time) / (15.0 * hs_period) + 0.5);
          if (cycles > block_cycles) block_cycles = cycles;
        end
      end else block_index = -10;
      if (word == 0 || block_index >= 0) begin
        block_frame = frame;
        block_index = word / 14;
        block_time = now;
      end
    end else if (word / 14 != block_index) block_index = -10;
  endtask

  always @(negedge pclk) begin
    if (setup_done && $realtime > 50.0) begin
      bit ready;
      if (stall_left > 0) begin
        ready = 0;
        stall_left--;
      end else ready = $urandom_range(99, 0) < ready_percent;
      pix_ready = ready;
      link_low_cycles = rst_link_n ? 0 : link_low_cycles + 1;
      if (scan_out !== 12'h000) fail(`__LINE__, $sformatf("scan_out %h outside scan mode", scan_out));
      if (pix_valid === 1'b1 && (!pix_rst_n || link_low_cycles > 4))
        fail(`__LINE__, $sformatf("pix_valid high while the fifo is in reset (pix_rst_n %b, rst_link_n low for %0d cycles)", pix_rst_n, link_low_cycles));
      if (pix_valid === 1'b1 && ready && pix_rst_n) check_beat(pix_data, pix_sof);

      // a waiting beat holds until taken
      reset_recent = (!rst_link_n || !pix_rst_n) ? 8 : (reset_recent > 0 ? reset_recent - 1 : 0);
      if (held_valid && reset_recent == 0 && (!gaps_ok || hold_check) &&
          (pix_valid !== 1'b1 || {pix_sof, pix_data} !== held_beat))
        fail(`__LINE__, "pixel beat changed or withdrawn while pix_ready was low");
      held_valid = pix_valid === 1'b1 && !ready;
      held_beat = {pix_sof, pix_data};
    end
  end

  // ahb master
  bit show_waits = $test$plusargs("show_waits");

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit immediate, output logic [31:0] rdata,
                            output bit error, output bit aborted);
    int waits;
    bit first_error;
    aborted = 0;
    error = 0;
    rdata = '0;
    if (!immediate) @(negedge bus_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && ahb_hresetn) begin
      @(negedge bus_clk);
      waits++;
      if (waits > 200) begin
        fail(`__LINE__, "ahb bus never ready");
        break;
      end
    end
    @(negedge bus_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    first_error = 0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (!ahb_hresetn) begin
        aborted = 1;
        return;
      end
      if (ahb_hresp === 1'b1) first_error = 1;
      @(negedge bus_clk);
      waits++;
      if (waits > 300) begin
        fail(`__LINE__, $sformatf("ahb access to %h has no answer", address));
        aborted = 1;
        return;
      end
    end
    if (!ahb_hresetn) begin
      aborted = 1;
      return;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    answer_waits = waits;
    if (show_waits && !write && !error && waits > 0) $display("link read %h: %0d wait states", address, waits);
    if (error && !first_error) fail(`__LINE__, $sformatf("ahb error to %h without its first cycle", address));
  endtask

  // one process drives the bus, so that callers stay small
  bit bus_request = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_immediate;
  logic [31:0] answer_data;
  bit answer_error;
  bit answer_aborted;
  int answer_waits;

  initial begin
    forever begin
      wait (bus_request);
      ahb_access(request_write, request_address, request_data, request_size, request_immediate, answer_data,
                 answer_error, answer_aborted);
      bus_request = 0;
    end
  end

  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                     input bit immediate, output logic [31:0] rdata, output bit error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_size = size;
    request_immediate = immediate;
    bus_request = 1;
    wait (!bus_request);
    rdata = answer_data;
    error = answer_error;
    aborted = answer_aborted;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    bus(0, address, 0, 3'b010, 0, data, error, aborted);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    bit aborted;
    logic [31:0] unused;
    bus(1, address, data, 3'b010, 0, unused, error, aborted);
  endtask

  // link reads may answer error while the link domain is in reset
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    for (int tries = 0; tries < 400; tries++) begin
      ahb_read(address, data, error);
      if (!error) return;
      repeat (20) @(negedge bus_clk);
    end
    fail(`__LINE__, $sformatf("register %h gives only errors", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error) fail(`__LINE__, $sformatf("write of %h to %h answered error", data, address));
  endtask

  task automatic expect_reg(input int line, input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail(line, $sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic expect_error(input int line, input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    bit aborted;
    bus(write, address, 32'h0, size, 0, data, error, aborted);
    if (!error) fail(line, $sformatf("access to %h size %0d answered okay, expected error", address, size));
  endtask

  // pipelined ahb master
  // The next transfer is on the bus in the last cycle of each data phase, so the slave takes it on
  // the edge that ends that phase, also in the second cycle of an ERROR, which the master does not
  // cancel. With late set the bus shows IDLE during wait states and the next transfer in the last
  // cycle alone, otherwise the next transfer stands from the first data cycle on.
  localparam int PIPE_LOCAL = 0;
  localparam int PIPE_WRITE = 1;
  localparam int PIPE_LINK = 2;
  localparam int PIPE_ERROR = 3;

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_UNALIGNED = 1;
  localparam int CAUSE_SIZE = 2;
  localparam int CAUSE_READ_ONLY = 3;
  localparam int CAUSE_LINK_WRITE = 4;
  localparam int CAUSE_HISTORY_WRITE = 5;
  localparam int CAUSE_UNMAPPED = 6;

  int pipe_kind[$];
  int pipe_cause[$];
  bit pipe_write[$];
  logic [11:0] pipe_address[$];
  logic [2:0] pipe_size[$];
  logic [31:0] pipe_value[$];

  // cases run: link reads after each error cause, after a link read, a local read and a write,
  // and local reads and writes after an error
  int link_after_error[7] = '{0, 0, 0, 0, 0, 0, 0};
  int link_after_link = 0;
  int link_after_local = 0;
  int link_after_write = 0;
  int local_after_error = 0;
  int write_after_error = 0;
  int pipe_transfers = 0;
  int link_waits_most = 0;

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_UNALIGNED: return "unaligned";
      CAUSE_SIZE: return "wrong size";
      CAUSE_READ_ONLY: return "write to read-only";
      CAUSE_LINK_WRITE: return "write to link";
      CAUSE_HISTORY_WRITE: return "write to HISTORY";
      CAUSE_UNMAPPED: return "unmapped";
      default: return "none";
    endcase
  endfunction

  function automatic string pipe_name(int index);
    string direction;
    direction = "read";
    if (pipe_write[index]) direction = "write";
    case (pipe_kind[index])
      PIPE_LOCAL: return $sformatf("local read of %h", pipe_address[index]);
      PIPE_WRITE: return $sformatf("write of %h", pipe_address[index]);
      PIPE_LINK: return $sformatf("link read of %h", pipe_address[index]);
      default: return $sformatf("ERROR (%s, %s of %h size %0d)", cause_name(pipe_cause[index]), direction,
                                pipe_address[index], pipe_size[index]);
    endcase
  endfunction

  task automatic pipe_add(input int kind, input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] value, input int cause);
    pipe_kind.push_back(kind);
    pipe_write.push_back(write);
    pipe_address.push_back(address);
    pipe_size.push_back(size);
    pipe_value.push_back(value);
    pipe_cause.push_back(cause);
  endtask

  task automatic pipe_link(input logic [11:0] address, input logic [31:0] value);
    pipe_add(PIPE_LINK, 0, address, 3'b010, value, CAUSE_NONE);
  endtask

  task automatic pipe_local(input logic [11:0] address, input logic [31:0] value);
    pipe_add(PIPE_LOCAL, 0, address, 3'b010, value, CAUSE_NONE);
  endtask

  task automatic pipe_store(input logic [11:0] address, input logic [31:0] value);
    pipe_add(PIPE_WRITE, 1, address, 3'b010, value, CAUSE_NONE);
  endtask

  task automatic pipe_error(input int cause, input bit write, input logic [11:0] address, input logic [2:0] size);
    pipe_add(PIPE_ERROR, write, address, size, 32'h0, cause);
  endtask

  task automatic pipe_drive(input int index, input bit idle);
    if (index >= pipe_kind.size()) begin
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      return;
    end
    ahb_hsel = 1;
    ahb_htrans = idle ? 2'b00 : 2'b10;
    ahb_haddr = pipe_address[index];
    ahb_hwrite = pipe_write[index];
    ahb_hsize = pipe_size[index];
  endtask

  task automatic ahb_pipeline(input int line, input bit late);
    int count;
    int waits;
    bit first_error;
    bit wait_error;
    bit stopped;
    int previous_link;
    string mode;
    string preceding;
    mode = "next address held";
    if (late) mode = "next address late";
    count = pipe_kind.size();

    // each link read must differ from the link read before it, or a stale answer would pass
    previous_link = -1;
    for (int i = 0; i < count; i++)
      if (pipe_kind[i] == PIPE_LINK) begin
        if (previous_link >= 0 && pipe_value[i] === pipe_value[previous_link])
          fail(line, $sformatf("link reads %0d and %0d of the sequence expect the same value %h, so a stale answer would pass",
                               previous_link, i, pipe_value[i]));
        previous_link = i;
      end
    if (count == 0 || pipe_kind[0] != PIPE_LINK) fail(line, "a pipelined sequence must open with a link read");

    stopped = 0;
    @(negedge bus_clk);
    pipe_drive(0, 0);
    for (int i = 0; i < count && !stopped; i++) begin
      @(negedge bus_clk);
      ahb_hwdata = pipe_write[i] ? pipe_value[i] : 32'hFFFF_FFFF;
      pipe_drive(i + 1, late);
      waits = 0;
      first_error = 0;
      wait_error = 0;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          if (waits == 0) first_error = 1;
          else wait_error = 1;
        end
        @(negedge bus_clk);
        waits++;
        if (waits > 100) begin
          fail(line, $sformatf("pipelined %s, %s: no answer", pipe_name(i), mode));
          stopped = 1;
          break;
        end
      end
      if (stopped) break;

      // last cycle of this data phase
      if (late) pipe_drive(i + 1, 0);
      pipe_transfers++;
      preceding = "an idle bus";
      if (i > 0) preceding = pipe_name(i - 1);
      case (pipe_kind[i])
        PIPE_ERROR: begin
          if (ahb_hresp !== 1'b1 || !first_error || waits != 1)
            fail(line, $sformatf("pipelined %s after %s, %s: hresp %b after %0d wait states, first cycle hresp %b, expected a two-cycle ERROR",
                                 pipe_name(i), preceding, mode, ahb_hresp, waits, first_error));
        end
        PIPE_LINK: begin
          if (ahb_hresp !== 1'b0 || first_error || wait_error || waits < 1 || waits > 64)
            fail(line, $sformatf("pipelined %s after %s, %s: hresp %b after %0d wait states, expected OKAY after 1 to 64",
                                 pipe_name(i), preceding, mode, ahb_hresp, waits));
          else if (ahb_hrdata !== pipe_value[i]) begin
            string source;
            source = "";
            for (int j = i - 1; j >= 0 && source == ""; j--)
              if (pipe_kind[j] == PIPE_LINK && pipe_value[j] === ahb_hrdata)
                source = $sformatf(", the value of the earlier link read of %h", pipe_address[j]);
            fail(line, $sformatf("pipelined %s after %s, %s: OKAY with %h instead of its own %h%s",
                                 pipe_name(i), preceding, mode, ahb_hrdata, pipe_value[i], source));
          end
          if (waits > link_waits_most) link_waits_most = waits;
          if (i > 0)
            case (pipe_kind[i - 1])
              PIPE_ERROR: link_after_error[pipe_cause[i - 1]]++;
              PIPE_LINK: link_after_link++;
              PIPE_LOCAL: link_after_local++;
              default: link_after_write++;
            endcase
        end
        PIPE_LOCAL: begin
          if (ahb_hresp !== 1'b0 || waits != 0 || ahb_hrdata !== pipe_value[i])
            fail(line, $sformatf("pipelined %s after %s, %s: hresp %b, %0d wait states, data %h, expected OKAY with no wait state and %h",
                                 pipe_name(i), preceding, mode, ahb_hresp, waits, ahb_hrdata, pipe_value[i]));
          if (i > 0 && pipe_kind[i - 1] == PIPE_ERROR) local_after_error++;
        end
        default: begin
          if (ahb_hresp !== 1'b0 || waits != 0)
            fail(line, $sformatf("pipelined %s after %s, %s: hresp %b after %0d wait states, expected OKAY with no wait state",
                                 pipe_name(i), preceding, mode, ahb_hresp, waits));
          if (i > 0 && pipe_kind[i - 1] == PIPE_ERROR) write_after_error++;
        end
      endcase
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    pipe_kind.delete();
    pipe_cause.delete();
    pipe_write.delete();
    pipe_address.delete();
    pipe_size.delete();
    pipe_value.delete();
  endtask

  // address phases that the slave takes on the edge that ends a data phase, seen in the second
  // half of each cycle, when the master has driven and the slave's outputs have settled
  bit monitor_data_phase = 0;
  int unsigned overlapped_phases = 0;
  int unsigned phases_after_error = 0;
  always @(negedge bus_clk) begin
    bit taken;
    #1.0;
    taken = ahb_hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1;
    if (taken && monitor_data_phase) begin
      overlapped_phases++;
      if (ahb_hresp === 1'b1) phases_after_error++;
    end
    if (ahb_hresetn !== 1'b1) monitor_data_phase = 0;
    else if (ahb_hreadyout === 1'b1) monitor_data_phase = taken;
  end

  // waits
  task automatic wait_frames(int count);
    int unsigned target;
    target = tx_frame + count;
    wait (tx_frame >= target);
  endtask

  task automatic wait_lock(input int line, input real limit_us);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_reg(STATUS, status);
      if (status[0]) return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail(line, $sformatf("no frame lock within %0.1f us", limit_us));
        return;
      end
      repeat (10) @(negedge bus_clk);
    end
  endtask

  task automatic wait_beats(input int line, input int count);
    int unsigned target;
    real start;
    target = beats + count;
    start = $realtime;
    while (beats < target) begin
      @(negedge bus_clk);
      if ($realtime - start > 100000.0) begin
        fail(line, "pixel beats stopped");
        return;
      end
    end
  endtask

  // history records against the transmitted frames
  function automatic int unsigned frame_of_sequence(logic [7:0] sequence_number);
    int unsigned frame;
    frame = tx_frame;
    while (frame[7:0] != sequence_number && frame > 0) frame--;
    return frame;
  endfunction

  task automatic check_record(input int line, input logic [31:0] record);
    int unsigned frame;
    frame = frame_of_sequence(record[7:0]);
    if (frame_made[frame%1024] !== frame) fail(line, $sformatf("record %h of no transmitted frame", record));
    else if ((record & record_mask[frame%1024]) !== (record_expected[frame%1024] & record_mask[frame%1024]))
      fail(line, $sformatf("record %h of frame %0d, expected %h", record, frame, record_expected[frame%1024]));
  endtask

  task automatic check_history(input int line, input int rows, input bit contiguous);
    logic [31:0] pointer;
    logic [31:0] record;
    logic [7:0] newer;
    read_reg(HISTORY_PTR, pointer);
    if (!pointer[31] && rows > int'(pointer[8:0])) rows = int'(pointer[8:0]);
    for (int i = 1; i <= rows; i++) begin
      read_reg(HISTORY + 12'(((int'(pointer[8:0]) - i) & 511) * 4), record);
      check_record(line, record);
      if (contiguous && i > 1 && record[7:0] != newer - 8'd1)
        fail(line, $sformatf("history row %0d holds sequence %0d after %0d", (int'(pointer[8:0]) - i) & 511,
                             record[7:0], newer));
      newer = record[7:0];
    end
  endtask

  // resets
  task automatic power_up();
    // a falling edge on every reset, so that registers starting at random values see it
    rst_link_n = 1;
    rst_ref_n = 1;
    ahb_hresetn = 1;
    pix_rst_n = 1;
    #1;
    rst_link_n = 0;
    rst_ref_n = 0;
    ahb_hresetn = 0;
    pix_rst_n = 0;
    #(200.0 + $urandom_range(100, 0));
    fork
      begin
        #($urandom_range(100, 0));
        rst_ref_n = 1;
      end
      begin
        #($urandom_range(100, 0));
        @(negedge bus_clk);
        ahb_hresetn = 1;
      end
      begin
        #($urandom_range(100, 0));
        @(negedge pclk);
        pix_rst_n = 1;
      end
      begin
        #($urandom_range(100, 0));
        rst_link_n = 1;
      end
    join
  endtask

  task automatic start_link(input int line);
    power_up();
    wait_lock(line, 200.0);
    wait_beats(line, 50);
  endtask

  task automatic relink_with(input int line);
    @(negedge bus_clk);
    rst_link_n = 0;
    #(500.0);
    have_last = 0;
    rst_link_n = 1;
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] value;
    sparse = 0;
    ready_percent = 100;
    start_link(`__LINE__);
    wait_frames(2);
    measure = 1;
    wait_frames(24);
    measure = 0;
    $display("FIGURE block_cycles %0d", block_cycles);
    if (block_cycles > 15 || block_cycles < 15)
      fail(`__LINE__, $sformatf("block_cycles %0d, the requirement is 15", block_cycles));
    if (beats < 20 * 223) fail(`__LINE__, $sformatf("only %0d beats in the workload", beats));
    check_history(`__LINE__, 16, 1);
    expect_reg(`__LINE__, DROPPED, '1, 0);
    expect_reg(`__LINE__, CRC_FAILS, '1, 0);
    expect_reg(`__LINE__, CORRECTED, '1, 0);
    expect_reg(`__LINE__, UNCORRECTABLE, '1, 0);
    expect_reg(`__LINE__, RETRAINS, '1, 0);
  endtask

  task automatic run_errors();
    logic [31:0] value;
    int symbols;
    int unc;
    int bad;
    sparse = 0;
    ready_percent = 100;
    start_link(`__LINE__);
    write_reg(IRQ_ENABLE, 32'h3F);
    error_base = int'(tx_frame) + 2;
    measure = 1;
    wait_frames(12);
    wait_beats(`__LINE__, 3 * 223);
    measure = 0;
    $display("block_cycles with errors %0d", block_cycles);
    if (block_cycles > 15) fail(`__LINE__, $sformatf("block_cycles %0d with errors", block_cycles));
    symbols = 0;
    unc = 0;
    for (int v = 0; v < vector_count; v++) begin
      if (vector_fail[v]) unc++;
      else symbols += vector_symbols[v];
    end
    bad = 0;
    for (int f = 0; f < 8; f++) bad += int'(record_expected[(error_base+f)%1024][31]);
    check_history(`__LINE__, 14, 1);
    expect_reg(`__LINE__, CORRECTED, '1, symbols);
    expect_reg(`__LINE__, UNCORRECTABLE, '1, unc);
    expect_reg(`__LINE__, CRC_FAILS, '1, bad);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h30, 32'h30);
    if (irq !== 1'b1) fail(`__LINE__, "irq low after uncorrectable blocks");
    write_reg(IRQ_STATUS, 32'h3F);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h3F, 0);
    if (irq !== 1'b0) fail(`__LINE__, "irq high after clearing");
    expect_reg(`__LINE__, RETRAINS, '1, 0);

  endtask

  // counters read half a frame away from the frame end at the deframer
  task automatic read_quiet_counts(input int slot, output logic [31:0] fails, output logic [31:0] rows);
    do begin
      @(phy_edge);
      #1.0;
    end while (int'(tx_word % 241) != (slot + 120) % 241);
    read_reg(CRC_FAILS, fails);
    read_reg(HISTORY_PTR, rows);
  endtask

  task automatic run_history();
    logic [31:0] data;
    bit error;
    bit aborted;
    real start;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    wait_frames(3);

    // reads of the row being replaced at a frame boundary, swept across the update
    begin
      logic [31:0] pointer;
      logic [31:0] previous;
      int change_position;
      read_reg(HISTORY_PTR, pointer);
      do begin
        previous = pointer;
        read_reg(HISTORY_PTR, pointer);
      end while (pointer == previous);
      change_position = int'(tx_word % 241);
      for (int boundary = 0; boundary < 40; boundary++) begin
        logic [31:0] first;
        logic [31:0] record;
        bit changed;
        int frame_before;
        read_reg(HISTORY_PTR, pointer);
        read_reg(HISTORY + 12'(pointer[8:0] * 4), first);
        wait (int'(tx_word % 241) == (change_position + 241 - 40 + boundary) % 241);
        changed = 0;
        frame_before = int'(tx_frame);
        while (!changed && int'(tx_frame) < frame_before + 3) begin
          read_reg(HISTORY + 12'(pointer[8:0] * 4), record);
          if (record !== first) begin
            changed = 1;
            check_record(`__LINE__, record);
            repeat (2) begin
              logic [31:0] again;
              read_reg(HISTORY + 12'(pointer[8:0] * 4), again);
              if (again !== record)
                fail(`__LINE__, $sformatf("history row %0d read %h after %h", pointer[8:0], again, record));
            end
          end
        end
        if (!changed) fail(`__LINE__, $sformatf("history row %0d never updated", pointer[8:0]));
      end
    end

    // rst_ref_n aimed so that the datapath reset falls on each cycle around a record's write.
    // every frame fails its crc here, and CRC_FAILS counts a frame only once its crc word is in
    // the deframer, so each count must come with its record and no row goes without its frame
    gaps_ok = 1;
    write_reg(FAIL_THRESHOLD, 32'h3FF);
    crc_inject = 1;
    begin
      int slot;
      int nearest;
      int kept;
      int dropped;
      logic [31:0] old_pointer;
      logic [31:0] new_pointer;
      logic [31:0] fails_before;
      logic [31:0] fails_after;
      logic [31:0] rows_before;
      logic [31:0] rows_after;
      beat_leads.delete();
      wait_frames(2);
      nearest = 0;
      foreach (beat_leads[i]) begin
        int distance;
        distance = (beat_leads[i] - beat_leads[0] + 361) % 241 - 120;
        if (distance < nearest) nearest = distance;
      end
      slot = (beat_leads[0] + nearest + 241) % 241;
      kept = 0;
      dropped = 0;
      for (int shift = -8; shift <= -2; shift++) begin
        read_quiet_counts(slot, fails_before, rows_before);
        read_reg(HISTORY_PTR, old_pointer);
        do begin
          @(phy_edge);
          #1.0;
        end while (int'(tx_word % 241) != (slot + shift + 241) % 241);
        rst_ref_n = 0;
        repeat (8) @(negedge bus_clk);
        rst_ref_n = 1;
        wait_lock(`__LINE__, 30.0);
        read_reg(HISTORY_PTR, new_pointer);
        if (((new_pointer[8:0] - old_pointer[8:0]) & 511) > 1)
          fail(`__LINE__, $sformatf("history pointer %0d to %0d across rst_ref_n", old_pointer[8:0], new_pointer[8:0]));
        if (new_pointer[8:0] == old_pointer[8:0]) dropped++;
        else kept++;
        for (int row = int'(old_pointer[8:0]) - 2; row != int'(new_pointer[8:0]); row = (row + 1) & 511) begin
          read_reg(HISTORY + 12'((row & 511) * 4), data);
          check_record(`__LINE__, data);
        end
        read_quiet_counts(slot, fails_after, rows_after);
        if (((rows_after[8:0] - rows_before[8:0]) & 511) != fails_after - fails_before)
          fail(`__LINE__, $sformatf("%0d records for %0d crc failures across rst_ref_n aimed %0d words before the crc word",
                                    (rows_after[8:0] - rows_before[8:0]) & 511, fails_after - fails_before, -shift));
      end
      $display("aimed resets: %0d kept the frame in flight, %0d cut it", kept, dropped);
      if (kept == 0 || dropped == 0) fail(`__LINE__, "the aimed resets did not straddle a frame end");
    end
    crc_inject = 0;
    write_reg(FAIL_THRESHOLD, 16);

    // a history read while the link is held in reset
    @(negedge bus_clk);
    rst_link_n = 0;
    repeat (3) @(negedge bus_clk);
    start = $realtime;
    bus(0, HISTORY + 12'h10, 0, 3'b010, 0, data, error, aborted);
    if (!error) fail(`__LINE__, "history read answered okay during rst_link_n");
    if ($realtime - start > 70.0 * hclk_period) fail(`__LINE__, "history read during rst_link_n took over 70 hclk cycles");
    rst_link_n = 1;
    wait_lock(`__LINE__, 100.0);
    wait_beats(`__LINE__, 300);
    check_history(`__LINE__, 2, 1);
  endtask

  task automatic run_fallback();
    logic [31:0] value;
    logic [31:0] retrains;
    logic [31:0] pointer;
    logic [31:0] rows[4];
    logic signed [15:0] word_before;
    real start;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    wait (tx_frame >= 530);
    expect_reg(`__LINE__, RETRAINS, '1, 0);
    expect_reg(`__LINE__, FAIL_COUNT, 32'h03FF_03FF, {6'd0, 10'd512, 6'd0, 10'd0});
    expect_reg(`__LINE__, HISTORY_PTR, 32'h8000_0000, 32'h8000_0000);
    expect_reg(`__LINE__, CRC_FAILS, '1, 0);
    check_history(`__LINE__, 8, 1);
    write_reg(IRQ_STATUS, 32'h3F);
    write_reg(IRQ_ENABLE, 32'h06);

    // failures up to the threshold take no action, one more retrains at full rate
    gaps_ok = 1;
    crc_from = tx_frame + 2;
    crc_to = crc_from + 16;
    wait (tx_frame >= crc_to + 3);
    expect_reg(`__LINE__, FAIL_COUNT, 32'h03FF_03FF, {6'd0, 10'd512, 6'd0, 10'd16});
    expect_reg(`__LINE__, RETRAINS, '1, 0);
    read_reg(HISTORY_PTR, pointer);
    for (int k = 0; k < 4; k++) read_reg(HISTORY + 12'(((pointer[8:0] - 1 - k) & 511) * 4), rows[k]);
    word_before = phy_freq_word;
    crc_from = tx_frame + 1;
    crc_to = crc_from + 1;
    start = $realtime;
    do begin
      read_reg(RETRAINS, retrains);
      if ($realtime - start > 50000.0) begin
        fail(`__LINE__, "no retrain after crc failures past the threshold");
        break;
      end
    end while (retrains[15:0] == 0);
    if (tx_frame < crc_from) fail(`__LINE__, "retrain before the failure past the threshold");
    if (phy_rate_sel !== 1'b1) fail(`__LINE__, "rate changed at the first retrain");
    if (retrains[31:16] != 0) fail(`__LINE__, "fallback at the first crc threshold");
    begin
      real spread_word;
      spread_word = 2.0e6 * spread_now();
      $display("frequency word %0d before the retrain, %0d after, spread %0.0f", word_before, $signed(phy_freq_word),
               spread_word);
      if (real'($signed(phy_freq_word)) < spread_word - 2000.0 || real'($signed(phy_freq_word)) > spread_word + 2000.0)
        fail(`__LINE__, $sformatf("frequency word %0d after the retrain, the spread needs %0.0f", $signed(phy_freq_word),
                                  spread_word));
    end
    wait_lock(`__LINE__, 100.0);

    // the retrain kept the rows written before it
    for (int k = 0; k < 4; k++) begin
      logic [31:0] record;
      read_reg(HISTORY + 12'(((pointer[8:0] - 1 - k) & 511) * 4), record);
      if (record !== rows[k])
        fail(`__LINE__, $sformatf("history row %0d %h after the retrain, %h before", (pointer[8:0] - 1 - k) & 511, record,
                                  rows[k]));
    end

    // failures again soon after the retrain fall back
    crc_inject = 1;
    start = $realtime;
    while (phy_rate_sel === 1'b1) begin
      @(negedge bus_clk);
      if ($realtime - start > 300000.0) begin
        fail(`__LINE__, "no fallback after crc failures following a retrain");
        break;
      end
    end
    crc_inject = 0;
    wait_lock(`__LINE__, 100.0);
    read_reg(RETRAINS, retrains);
    if (retrains[31:16] != 1) fail(`__LINE__, $sformatf("fallbacks %0d after the fallback", retrains[31:16]));
    expect_reg(`__LINE__, IRQ_STATUS, 32'h06, 32'h06);
    read_reg(CRC_FAILS, value);
    if (value < 34) fail(`__LINE__, $sformatf("crc failures %0d, at least 34 expected", value));

    // ten failures age out of the window, with no further action
    wait_beats(`__LINE__, 10);
    write_reg(IRQ_STATUS, 32'h3F);
    crc_from = tx_frame + 2;
    crc_to = crc_from + 10;
    wait (tx_frame >= crc_to + 3);
    gaps_ok = 0;
    expect_reg(`__LINE__, FAIL_COUNT, 32'h0000_03FF, 10);
    while (tx_frame < crc_to + 600) begin
      wait_frames(50);
      if (phy_rate_sel !== 1'b0) fail(`__LINE__, "rate changed after the fallback");
    end
    expect_reg(`__LINE__, RETRAINS, '1, retrains);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h0E, 0);
    expect_reg(`__LINE__, FAIL_COUNT, 32'h03FF_03FF, {6'd0, 10'd512, 6'd0, 10'd0});
    check_history(`__LINE__, 8, 1);
  endtask

  // rate switch with its lock time in clk_ref cycles
  real lock_worst = 0.0;
  task automatic switch_rate(input int line, input bit full, input bit return_request);
    logic [31:0] status;
    real start;
    real cycles;
    logic signed [15:0] word_before;
    word_before = phy_freq_word;
    if (return_request) write_reg(CTRL, 32'h0F10);
    else write_reg(CTRL, full ? 32'h0F01 : 32'h0F02);
    start = $realtime;
    while (phy_rate_sel !== full) begin
      @(negedge bus_clk);
      if ($realtime - start > 16000.0) begin
        fail(line, "phy_rate_sel did not follow the rate request");
        return;
      end
    end
    if ((word_before > 2000 || word_before < -2000) && $signed(phy_freq_word) < 500 && $signed(phy_freq_word) > -500)
      fail(line, $sformatf("frequency word %0d cleared by the switch from %0d", $signed(phy_freq_word), word_before));
    repeat (20) @(negedge bus_clk);
    forever begin
      read_reg(STATUS, status);
      if (status[0] && status[1] == full) break;
      if ($realtime - start > 40000.0) break;
    end
    cycles = ($realtime - start) / ref_period;
    if (cycles > lock_worst) lock_worst = cycles;
    if (cycles > 400.0) fail(line, $sformatf("frame lock %0.0f clk_ref cycles after the switch request", cycles));
  endtask

  task automatic run_switch();
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    gaps_ok = 1;
    ready_percent = 80;
    lock_worst = 0;
    for (int i = 0; i < 16; i++) begin
      switch_rate(`__LINE__, i % 2 == 1, 0);
      wait_beats(`__LINE__, 300);
      wait_frames(1);
    end
    $display("rate switch lock at most %0.0f clk_ref cycles", lock_worst);
    expect_reg(`__LINE__, RETRAINS, '1, 0);
    ready_percent = 100;
    wait_beats(`__LINE__, 50);
    gaps_ok = 0;
    gap_credit = 0;
    wait_frames(3);
    check_history(`__LINE__, 2, 1);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    real start;
    sparse = 1;
    ready_percent = 100;
    periodic_errors = 1;
    start_link(`__LINE__);
    gaps_ok = 1;
    hold_check = 1;
    ready_percent = 70;
    wait_frames(8);
    read_reg(CORRECTED, value);
    if (value == 0) fail(`__LINE__, "no corrected symbols before the resets");

    // register map
    expect_reg(`__LINE__, ID, '1, 32'h4D52_0201);
    if (answer_waits != 0) fail(`__LINE__, $sformatf("ID read took %0d wait states", answer_waits));
    expect_reg(`__LINE__, STATUS, 32'h0F, 32'h03);
    if (answer_waits != 0) fail(`__LINE__, $sformatf("STATUS read took %0d wait states", answer_waits));
    expect_reg(`__LINE__, CTRL, 32'h0F13, 32'h0F00);
    expect_reg(`__LINE__, FAIL_THRESHOLD, '1, 16);
    expect_reg(`__LINE__, FALLBACK_FRAMES, '1, 64);
    expect_reg(`__LINE__, LOCK_TIMEOUT, '1, 1024);
    expect_reg(`__LINE__, IRQ_ENABLE, '1, 0);
    write_reg(IRQ_ENABLE, 32'h2A);
    expect_reg(`__LINE__, IRQ_ENABLE, '1, 32'h2A);
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(CTRL, 32'h0F13);
    expect_reg(`__LINE__, CTRL, 32'h0F13, 32'h0F03);
    write_reg(CTRL, 32'h0F00);
    expect_error(`__LINE__, 0, 12'h024, 3'b010);
    expect_error(`__LINE__, 0, 12'h7FC, 3'b010);
    expect_error(`__LINE__, 1, ID, 3'b010);
    expect_error(`__LINE__, 1, CORRECTED, 3'b010);
    expect_error(`__LINE__, 0, ID, 3'b000);
    expect_error(`__LINE__, 0, CTRL, 3'b001);
    expect_error(`__LINE__, 0, CTRL + 12'h1, 3'b010);
    expect_error(`__LINE__, 1, HISTORY + 12'h20, 3'b010);
    expect_error(`__LINE__, 1, 12'h060, 3'b010);

    // rst_link_n pulses with the request tags at 1 and at 0, each followed at once by a history
    // read of another row, which must answer error or its own row
    begin
      logic [31:0] pointer;
      logic [31:0] rows[2];
      logic [11:0] addresses[2];
      int answered;
      read_reg(HISTORY_PTR, pointer);
      for (int k = 0; k < 2; k++) begin
        addresses[k] = HISTORY + 12'(((int'(pointer[8:0]) - 2 - k) & 511) * 4);
        read_reg(addresses[k], rows[k]);
      end
      if (rows[0] === rows[1]) fail(`__LINE__, "history rows alike, the tag check would prove nothing");
      answered = 0;
      for (int round = 0; round < 3; round++) begin
        @(negedge bus_clk);
        rst_link_n = 0;
        repeat (5) @(negedge bus_clk);
        rst_link_n = 1;
        if (round > 0) begin
          bus(0, addresses[1], 0, 3'b010, 1, data, error, aborted);
          if (!error && data !== rows[1])
            fail(`__LINE__, $sformatf("history read after rst_link_n with %0d tag changes gave %h, row holds %h", answered,
                                      data, rows[1]));
        end
        answered = 0;
        if (round == 2) break;

        // an odd count of answered link reads before the second pulse, an even one before the third
        read_reg(addresses[1], data);
        if (data !== rows[1]) fail(`__LINE__, $sformatf("first history read after rst_link_n gave %h", data));
        answered = 1;
        while (answered < 2 || answered % 2 != (round == 0 ? 1 : 0)) begin
          read_reg(addresses[0], data);
          if (data !== rows[0]) fail(`__LINE__, $sformatf("history read gave %h, row holds %h", data, rows[0]));
          answered++;
        end
      end
      read_reg(addresses[1], data);
      if (data !== rows[1]) fail(`__LINE__, $sformatf("history read after the rst_link_n pulses gave %h", data));
    end

    // link port reset, with the pixel side stalled
    ready_percent = 0;
    repeat (10) @(negedge pclk);
    @(negedge bus_clk);
    rst_link_n = 0;
    start = $realtime;
    bus(0, FAIL_COUNT, 0, 3'b010, 0, data, error, aborted);
    if (!error) fail(`__LINE__, "link read answered okay during rst_link_n");
    bus(0, CORRECTED, 0, 3'b010, 0, data, error, aborted);
    if (!error || answer_waits > 1) fail(`__LINE__, $sformatf("link read in link reset: error %b after %0d wait states", error, answer_waits));
    if (phy_pi_code !== 0 || phy_freq_word !== 0)
      fail(`__LINE__, $sformatf("cdr codes %h and frequency word %h during rst_link_n", phy_pi_code, phy_freq_word));
    if ($realtime - start > 70.0 * hclk_period) fail(`__LINE__, "link read during rst_link_n took over 70 hclk cycles");
    expect_reg(`__LINE__, STATUS, 32'h05, 32'h04);

    // static settings change only while the link is held in reset
    write_reg(FAIL_THRESHOLD, 32'hFFFF_FE5A);
    expect_reg(`__LINE__, FAIL_THRESHOLD, '1, 32'h25A);
    write_reg(FAIL_THRESHOLD, 0);
    write_reg(FALLBACK_FRAMES, 32'h1A5);
    expect_reg(`__LINE__, FALLBACK_FRAMES, '1, 32'h1A5);
    write_reg(FALLBACK_FRAMES, 64);
    write_reg(LOCK_TIMEOUT, 32'h5A5A);
    expect_reg(`__LINE__, LOCK_TIMEOUT, '1, 32'h5A5A);
    write_reg(LOCK_TIMEOUT, 1024);
    read_reg(CDR_GAIN, value);
    write_reg(CDR_GAIN, value ^ 32'hA5A5);
    expect_reg(`__LINE__, CDR_GAIN, 32'hFFFF, value ^ 32'hA5A5);
    write_reg(CDR_GAIN, value);
    repeat (20) @(negedge bus_clk);
    ready_percent = 70;
    rst_link_n = 1;
    bus(0, CORRECTED, 0, 3'b010, 1, data, error, aborted);
    if (!error && data !== 0) fail(`__LINE__, $sformatf("corrected count %0d right after rst_link_n", data));
    bus(0, HISTORY_PTR, 0, 3'b010, 0, data, error, aborted);
    if (!error && data !== 0) fail(`__LINE__, $sformatf("history pointer %h right after rst_link_n", data));
    wait_lock(`__LINE__, 100.0);
    wait_beats(`__LINE__, 300);

    // no retrain since the last switch, so a failure past a zero threshold retrains at full rate;
    // the retrain resets the fifo, which may withdraw a waiting beat
    expect_reg(`__LINE__, STATUS, 32'h2002, 32'h0002);
    hold_check = 0;
    crc_from = tx_frame + 1;
    crc_to = crc_from + 1;
    start = $realtime;
    do begin
      read_reg(RETRAINS, value);
      if ($realtime - start > 30000.0) begin
        fail(`__LINE__, "no retrain after a crc failure past a zero threshold");
        break;
      end
    end while (value[15:0] == 0);
    write_reg(FAIL_THRESHOLD, 16);
    if (value !== 32'h0000_0001) fail(`__LINE__, $sformatf("retrains %h after an exceed with no retrain before", value));
    if (phy_rate_sel !== 1'b1) fail(`__LINE__, "fell back at an exceed with no retrain since the last switch");
    wait_lock(`__LINE__, 100.0);
    expect_reg(`__LINE__, STATUS, 32'h2002, 32'h2002);
    wait_beats(`__LINE__, 300);
    hold_check = 1;

    // reference reset, which may hold the link datapath in reset
    hold_check = 0;
    ready_percent = 0;
    repeat (5) @(negedge pclk);
    @(negedge bus_clk);
    rst_ref_n = 0;
    repeat (10) @(negedge bus_clk);
    expect_reg(`__LINE__, STATUS, 32'hFF0A, 32'h030A);
    ready_percent = 70;
    rst_ref_n = 1;
    bus(0, RETRAINS, 0, 3'b010, 1, data, error, aborted);
    if (error || data !== 0) fail(`__LINE__, $sformatf("retrains %h error %b right after rst_ref_n", data, error));
    bus(0, STATUS, 0, 3'b010, 0, data, error, aborted);
    if (error || (data & 32'hFF0A) !== 32'h030A)
      fail(`__LINE__, $sformatf("status %h right after rst_ref_n, a switch to full rate expected", data));
    wait_lock(`__LINE__, 100.0);
    wait_beats(`__LINE__, 300);
    if (phy_rate_sel !== 1'b1) fail(`__LINE__, "not at full rate after rst_ref_n");
    hold_check = 1;

    // bus reset during a history read, then a history read in its first cycle
    begin
      logic [31:0] pointer;
      logic [31:0] row_one;
      logic [31:0] row_two;
      read_reg(HISTORY_PTR, pointer);
      read_reg(HISTORY + 12'(((pointer[8:0] - 2) & 511) * 4), row_one);
      read_reg(HISTORY + 12'(((pointer[8:0] - 3) & 511) * 4), row_two);
      fork
        bus(0, HISTORY + 12'(((pointer[8:0] - 2) & 511) * 4), 0, 3'b010, 0, data, error, aborted);
        begin
          repeat (3) @(negedge bus_clk);
          ahb_hresetn = 0;
        end
      join
      ahb_hsel = 0;
      ahb_htrans = 0;
      repeat (4) @(negedge bus_clk);
      ahb_hresetn = 1;
      bus(0, HISTORY + 12'(((pointer[8:0] - 3) & 511) * 4), 0, 3'b010, 1, data, error, aborted);
      if (!error && data !== row_two)
        fail(`__LINE__, $sformatf("history read after ahb_hresetn gave %h, row holds %h", data, row_two));
      read_reg(HISTORY + 12'(((pointer[8:0] - 3) & 511) * 4), data);
      if (data !== row_two)
        fail(`__LINE__, $sformatf("first answered history read after ahb_hresetn gave %h, row holds %h", data, row_two));
      for (int k = 0; k < 4; k++) begin
        ahb_read(HISTORY + 12'(((pointer[8:0] - 3 + k % 2) & 511) * 4), data, error);
        if (!error && data !== (k % 2 ? row_one : row_two))
          fail(`__LINE__, $sformatf("history read %0d after ahb_hresetn gave %h", k, data));
      end
      expect_reg(`__LINE__, HISTORY + 12'(((pointer[8:0] - 2) & 511) * 4), '1, row_one);
      expect_reg(`__LINE__, IRQ_ENABLE, '1, 0);
    end

    // bus reset then a register write in its first cycle
    @(negedge bus_clk);
    ahb_hresetn = 0;
    repeat (3) @(negedge bus_clk);
    ahb_hresetn = 1;
    bus(1, IRQ_ENABLE, 32'h11, 3'b010, 1, data, error, aborted);
    if (error) fail(`__LINE__, "register write in the first cycle after ahb_hresetn answered error");
    @(negedge bus_clk);
    expect_reg(`__LINE__, IRQ_ENABLE, '1, 32'h11);
    write_reg(IRQ_ENABLE, 0);

    // pixel reset with beats waiting
    ready_percent = 0;
    repeat (30) @(negedge pclk);
    #1.0;
    pix_rst_n = 0;
    repeat (5) @(negedge pclk);
    ready_percent = 100;
    pix_rst_n = 1;
    @(negedge pclk);
    if (pix_valid !== 1'b0) fail(`__LINE__, "pix_valid high in the first cycle after pix_rst_n");
    ready_percent = 70;
    wait_beats(`__LINE__, 300);

    // reference reset in the middle of a switch to the low rate
    hold_check = 0;
    write_reg(CTRL, 32'h0F02);
    start = $realtime;
    while (phy_rate_sel !== 1'b0 && $realtime - start < 16000.0) @(negedge bus_clk);
    if (phy_rate_sel !== 1'b0) fail(`__LINE__, "no switch to the low rate");
    rst_ref_n = 0;
    #1.0;
    if (phy_rate_sel !== 1'b1) fail(`__LINE__, "phy_rate_sel low during rst_ref_n");
    write_reg(CTRL, 32'h0F00);
    repeat (6) @(negedge bus_clk);
    expect_reg(`__LINE__, STATUS, 32'hFF0A, 32'h030A);
    rst_ref_n = 1;
    bus(0, STATUS, 0, 3'b010, 1, data, error, aborted);
    if (error || (data & 32'hFF0A) !== 32'h030A)
      fail(`__LINE__, $sformatf("status %h right after rst_ref_n in a switch", data));
    wait_lock(`__LINE__, 100.0);
    if (phy_rate_sel !== 1'b1) fail(`__LINE__, "not at full rate after rst_ref_n in a switch");

    // link port reset while the low rate is selected
    switch_rate(`__LINE__, 0, 0);
    wait_beats(`__LINE__, 100);
    @(negedge bus_clk);
    rst_link_n = 0;
    repeat (30) @(negedge bus_clk);
    rst_link_n = 1;
    wait_lock(`__LINE__, 100.0);
    ready_percent = 100;
    wait_beats(`__LINE__, 300);
    gaps_ok = 0;
    wait_beats(`__LINE__, 500);
    if (phy_rate_sel !== 1'b0) fail(`__LINE__, "rate changed by rst_link_n");
  endtask

  // one stall anywhere in the frame, the fifo settled before and after
  task automatic stall_once(input int cycles);
    #(fifo_settle + 500.0 + $urandom_range(3100, 0) + $urandom_range(1000, 0) * 0.013);
    @(negedge pclk);
    stall_left = cycles;
    #(fifo_settle + 500.0);
  endtask

  task automatic run_stalls();
    logic [31:0] value;
    sparse = 0;
    ready_percent = 100;
    start_link(`__LINE__);
    write_reg(IRQ_ENABLE, 32'h01);
    wait_frames(1);

    // stalls at the allowance never drop
    for (int i = 0; i < 40; i++) stall_once(fifo_allowance);
    expect_reg(`__LINE__, DROPPED, '1, 0);
    if (lost != 0) fail(`__LINE__, $sformatf("%0d beats lost at stalls of %0d cycles", lost, fifo_allowance));
    if (irq !== 1'b0) fail(`__LINE__, "irq raised with no overflow");

    // longer stalls may drop, and every drop is counted
    gaps_ok = 1;
    for (int cycles = fifo_allowance + 1; cycles < fifo_always_drop; cycles++)
      for (int i = 0; i < 4; i++) stall_once(cycles);
    $display("stalls of %0d to %0d cycles lost %0d beats", fifo_allowance + 1, fifo_always_drop - 1, lost);
    expect_reg(`__LINE__, DROPPED, '1, lost);

    // every stall of the shortest always-dropping length drops, counts and interrupts
    write_reg(IRQ_STATUS, 32'h01);
    repeat (4) @(negedge bus_clk);
    if (irq !== 1'b0) fail(`__LINE__, "irq high after clearing the overflow");
    for (int i = 0; i < 8; i++) begin
      int lost_before;
      lost_before = int'(lost);
      stall_once(fifo_always_drop);
      if (int'(lost) == lost_before) fail(`__LINE__, $sformatf("stall of %0d cycles dropped nothing", fifo_always_drop));
      expect_reg(`__LINE__, DROPPED, '1, lost);
      expect_reg(`__LINE__, IRQ_STATUS, 32'h01, 32'h01);
      if (irq !== 1'b1) fail(`__LINE__, "irq low after an overflow");
      write_reg(IRQ_STATUS, 32'h01);
      expect_reg(`__LINE__, IRQ_STATUS, 32'h01, 0);
      repeat (4) @(negedge bus_clk);
      if (irq !== 1'b0) fail(`__LINE__, "irq high after clearing the overflow");
    end
    check_history(`__LINE__, 4, 1);
  endtask

  task automatic run_cdr();
    logic [31:0] gains;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    if ($value$plusargs("cdr_gain=%h", gains)) begin
      freq_steps_checked = 0;
      write_reg(CDR_GAIN, gains);
    end
    read_reg(CDR_GAIN, gains);
    $display("cdr gains %h", gains[15:0]);
    #(30000.0);
    cdr_start();
    #(130000.0);
    cdr_check = 0;
    $display("cdr phase error at full rate at most %0.3f UI", cdr_worst);
    if (cdr_worst >= 0.5) fail(`__LINE__, $sformatf("cdr lost the eye at full rate, %0.3f UI", cdr_worst));
    begin
      logic [31:0] value;
      read_reg(FREQ_WORD, value);
      if ($signed(value[15:0]) <= 0) fail(`__LINE__, $sformatf("frequency word %0d under down-spread", $signed(value[15:0])));
    end

    // lane 0 disabled, so phy_freq_word stands while the spread rises from its minimum, and lanes 1
    // to 3 follow through their own integrals; 0.6 us (190 ppm) keeps the need within their bound
    // of 244 ppm
    begin
      logic [15:0] held;
      real rise;
      rise = 31746.0 * ($floor($realtime / 31746.0) + 1.0) + 1500.0;
      #(rise - $realtime);
      write_reg(CTRL, 32'h0E00);
      repeat (4) @(negedge bus_clk);
      held = phy_freq_word;
      cdr_lanes = 4'hE;
      cdr_start();
      #(600.0);
      cdr_check = 0;
      $display("cdr phase error of lanes 1 to 3 with lane 0 disabled at most %0.3f UI", cdr_worst);
      if (cdr_worst >= 0.5)
        fail(`__LINE__, $sformatf("lanes 1 to 3 lost the eye with lane 0 disabled, %0.3f UI", cdr_worst));
      if (phy_freq_word !== held) fail(`__LINE__, "frequency word moved with lane 0 disabled");
      cdr_lanes = 4'hF;
      write_reg(CTRL, 32'h0F00);
      #(5000.0);
    end
    gaps_ok = 1;
    switch_rate(`__LINE__, 0, 0);
    #(30000.0);
    cdr_start();
    #(130000.0);
    cdr_check = 0;
    $display("cdr phase error at low rate at most %0.3f UI", cdr_worst);
    if (cdr_worst >= 0.5) fail(`__LINE__, $sformatf("cdr lost the eye at low rate, %0.3f UI", cdr_worst));
    begin
      logic [31:0] value;
      logic signed [15:0] port_word;
      logic [6:0] code;
      logic [6:0] lane_zero;
      bit moved;
      port_word = phy_freq_word;
      read_reg(FREQ_WORD, value);
      if ($signed(value[15:0]) - port_word > 256 || port_word - $signed(value[15:0]) > 256)
        fail(`__LINE__, $sformatf("FREQ_WORD %0d against phy_freq_word %0d", $signed(value[15:0]), port_word));

      // a disabled lane holds its code
      write_reg(CTRL, 32'h0702);
      repeat (10) @(negedge bus_clk);
      code = phy_pi_code[27:21];
      lane_zero = phy_pi_code[6:0];
      moved = 0;
      repeat (500) begin
        @(negedge bus_clk);
        if (phy_pi_code[27:21] != code) fail(`__LINE__, "disabled lane 3 moved its interpolator code");
        if (phy_pi_code[6:0] != lane_zero) moved = 1;
      end
      if (!moved) fail(`__LINE__, "lane 0 code stood still");
      write_reg(CTRL, 32'h0F02);
    end
    expect_reg(`__LINE__, RETRAINS, '1, 0);
  endtask

  task automatic run_skew();
    logic [31:0] status;
    sparse = 1;
    ready_percent = 100;
    periodic_errors = 1;
    start_link(`__LINE__);
    for (int last = 0; last < 5; last++) begin
      @(negedge bus_clk);
      rst_link_n = 0;
      for (int lane = 0; lane < 4; lane++) begin
        skew[lane] = $urandom_range(40, 0);
        bit_offset[lane] = $urandom_range(31, 0);
      end
      #(400.0);
      if (last == 4) noise_until[2] = tx_word + 241 + 30;

      // one lane trails the earliest by 120 words (the largest skew accepted), 116, 113 to 119, or
      // 100 to 115, and the earliest locks a frame after the others, whose markers are then too old
      if (last < 4) begin
        int earliest;
        earliest = (last + 1) % 4;
        for (int lane = 0; lane < 4; lane++)
          if (lane != last && skew[lane] < skew[earliest]) earliest = lane;
        case (last)
          0: skew[last] = skew[earliest] + 120;
          1: skew[last] = skew[earliest] + 116;
          2: skew[last] = skew[earliest] + 113 + $urandom_range(6, 0);
          default: skew[last] = skew[earliest] + 100 + $urandom_range(15, 0);
        endcase
        noise_until[earliest] = tx_word + 2 * 241;

        // the other two lanes share the skew of one of those, so their markers agree with either
        if (last == 1 || last == 2) begin
          bit late;
          late = 0;
          for (int lane = 0; lane < 4; lane++)
            if (lane != last && lane != earliest) begin
              skew[lane] = late ? skew[last] : skew[earliest];
              late = 1;
            end
        end
      end
      gap_credit = 1;
      rst_link_n = 1;
      wait_lock(`__LINE__, 100.0);
      read_reg(STATUS, status);
      if (status[7:4] != 4'hF) fail(`__LINE__, $sformatf("lane lock %b with frame lock", status[7:4]));
      wait_beats(`__LINE__, 600);
      if (gap_credit != 0 && have_last == 0) fail(`__LINE__, "no beats after relock");
    end
    check_history(`__LINE__, 3, 1);
    expect_reg(`__LINE__, UNCORRECTABLE, '1, 0);

    // three missed markers keep the lane locked, four lose it
    write_reg(IRQ_STATUS, 32'h3F);
    marker_miss[1] = 3;
    wait_frames(5);
    wait_beats(`__LINE__, 300);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h08, 32'h00);
    expect_reg(`__LINE__, STATUS, 32'h01, 32'h01);
    gap_credit = 1;
    marker_miss[3] = 4;
    wait_frames(5);
    wait_lock(`__LINE__, 100.0);
    wait_beats(`__LINE__, 600);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h08, 32'h08);
    expect_reg(`__LINE__, RETRAINS, '1, 0);
    if (gap_credit != 0) fail(`__LINE__, "no beats lost after four missed markers");

    // every lane locks at every bit offset, each relock through rst_ref_n
    gaps_ok = 1;
    for (int step = 0; step < 32; step++) begin
      @(negedge bus_clk);
      rst_ref_n = 0;
      for (int lane = 0; lane < 4; lane++) bit_offset[lane] = (step + 8 * lane) % 32;
      repeat (8) @(negedge bus_clk);
      rst_ref_n = 1;
      wait_lock(`__LINE__, 30.0);
      read_reg(STATUS, status);
      if (status[7:4] != 4'hF) fail(`__LINE__, $sformatf("lane lock %b at bit offset step %0d", status[7:4], step));
      wait_beats(`__LINE__, 20);
    end
  endtask

  // a loss of the word clock in use, in automatic mode. The start of the switch is found from
  // phy_rate_sel, which moves after the acknowledge time-out of 9 clk_ref cycles in the
  // specification's table of the lock after a loss.
  localparam int LOSS_DETECT_LIMIT = 36;
  localparam int LOSS_DETECT_FLOOR = 27;
  localparam int LOSS_ACK_CYCLES = 9;
  int loss_detect_worst = 0;
  int loss_lock_worst = 0;
  int losses_measured = 0;

  task automatic stop_word_clock(input bit full, input logic level, output int unsigned last_ref);
    if (full) begin
      hs_stop_level = level;
      hs_run = 0;
      wait (clk_hs === level);
      last_ref = hs_last_ref;
    end else begin
      ls_stop_level = level;
      ls_run = 0;
      wait (clk_ls === level);
      last_ref = ls_last_ref;
    end
  endtask

  task automatic loss_case(input int line, input bit full, input logic level);
    logic [31:0] counts;
    logic [31:0] status;
    logic [31:0] events;
    int unsigned last_ref;
    int unsigned changes;
    int unsigned declared_ref;
    int detect;
    int cycles;
    bit lost_seen;
    real start;
    read_reg(RETRAINS, counts);
    write_reg(IRQ_STATUS, 32'h7F);
    repeat ($urandom_range(100, 0)) @(negedge bus_clk);
    #($urandom_range(1000, 0) * 0.013);
    changes = rate_changes;
    stop_word_clock(full, level, last_ref);

    // the switch to the other rate
    lost_seen = 0;
    start = $realtime;
    while (rate_changes == changes) begin
      read_reg(STATUS, status);
      if (status[15]) lost_seen = 1;
      if ($realtime - start > 8000.0) begin
        fail(line, $sformatf("no switch within 8 us of stopping %s", full ? "clk_hs" : "clk_ls"));
        if (full) hs_run = 1;
        else ls_run = 1;
        return;
      end
    end
    declared_ref = rate_change_ref - LOSS_ACK_CYCLES;
    detect = int'(declared_ref - last_ref);
    if (detect > loss_detect_worst) loss_detect_worst = detect;
    if (detect > LOSS_DETECT_LIMIT || detect < LOSS_DETECT_FLOOR)
      fail(line, $sformatf("loss declared %0d clk_ref cycles after the last edge", detect));
    if (phy_rate_sel !== !full) fail(line, "phy_rate_sel did not move to the other rate");

    // frame lock in RUN at the other rate, with the action ended
    forever begin
      read_reg(STATUS, status);
      if (status[15]) lost_seen = 1;
      if (status[0] && status[1] == !full && !status[3] && status[10:8] == 0 && !status[15]) break;
      if ($realtime - start > 40000.0) break;
    end
    cycles = int'(ref_edges - declared_ref);
    if (cycles > loss_lock_worst) loss_lock_worst = cycles;
    losses_measured++;
    if (cycles > 400) fail(line, $sformatf("frame lock %0d clk_ref cycles after the loss", cycles));
    if (!lost_seen) fail(line, "STATUS.clock_lost not seen during the switch");
    wait_beats(line, 200);

    // loss and fallback events, no retrain and no lock lost; a loss of clk_ls is a return
    read_reg(IRQ_STATUS, events);
    if ((events & 32'h4E) !== (full ? 32'h44 : 32'h40))
      fail(line, $sformatf("IRQ_STATUS %h after the loss of %s", events, full ? "clk_hs" : "clk_ls"));
    if (irq !== 1'b1) fail(line, "irq low after a loss with its enable set");
    expect_reg(line, RETRAINS, '1, {counts[31:16] + 16'(full), counts[15:0]});
    write_reg(IRQ_STATUS, 32'h40);
    repeat (2) @(negedge bus_clk);
    if (irq !== 1'b0) fail(line, "irq high after the loss event was cleared");
    $display("loss of %s stopped %s: declared after %0d clk_ref cycles, frame lock %0d cycles later",
             full ? "clk_hs" : "clk_ls", level ? "high" : "low", detect, cycles);
    if (full) hs_run = 1;
    else ls_run = 1;
  endtask

  task automatic run_clockloss();
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] counts;
    int unsigned changes;
    real start;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    gaps_ok = 1;
    write_reg(IRQ_ENABLE, 32'h40);

    // forced switches with the deselected clock stopped, freed by the clear of a stuck enable
    fork
      begin
        wait (phy_rate_sel === 1'b0);
        #($urandom_range(40, 0) * 1.0);
        hs_run = 0;
      end
      switch_rate(`__LINE__, 0, 0);
    join
    wait_beats(`__LINE__, 300);
    fork
      begin
        wait (phy_rate_sel === 1'b1);
        #($urandom_range(40, 0) * 1.0);
        ls_run = 0;
        #(50.0);
        hs_run = 1;
      end
      switch_rate(`__LINE__, 1, 0);
    join
    wait_beats(`__LINE__, 300);
    ls_run = 1;
    $display("switches with the deselected clock stopped locked within %0.0f clk_ref cycles", lock_worst);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h46, 32'h00);
    expect_reg(`__LINE__, RETRAINS, '1, 0);
    expect_reg(`__LINE__, STATUS, 32'h800F, 32'h0003);

    // automatic mode: each word clock lost in use, high and low
    write_reg(CTRL, 32'h0F00);
    loss_case(`__LINE__, 1, 1'b1);
    loss_case(`__LINE__, 0, 1'b0);
    loss_case(`__LINE__, 1, 1'b0);
    loss_case(`__LINE__, 0, 1'b1);
    if (losses_measured == 4) begin
      $display("FIGURE loss_detect_cycles %0d", loss_detect_worst);
      $display("FIGURE loss_lock_cycles %0d", loss_lock_worst);
    end

    // forced full rate: a loss retrains, and is reported again while the clock stays stopped
    write_reg(CTRL, 32'h0F01);
    read_reg(RETRAINS, counts);
    write_reg(IRQ_STATUS, 32'h7F);
    changes = rate_changes;
    hs_stop_level = $urandom_range(1, 0);
    hs_run = 0;
    start = $realtime;
    do begin
      read_reg(STATUS, status);
      if ($realtime - start > 8000.0) begin
        fail(`__LINE__, "no retrain within 8 us of stopping clk_hs in forced mode");
        break;
      end
    end while (!status[15] || status[10:8] == 0);
    if (status[10:8] != 1 && status[10:8] != 2) fail(`__LINE__, $sformatf("state %0d after a loss in forced mode", status[10:8]));
    #(4000.0);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h46, 32'h42);
    write_reg(IRQ_STATUS, 32'h7F);
    #(8000.0);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h44, 32'h40);
    hs_run = 1;
    start = $realtime;
    do begin
      read_reg(STATUS, status);
      if ($realtime - start > 32000.0) begin
        fail(`__LINE__, "no frame lock in RUN within 800 clk_ref cycles of clk_hs returning");
        break;
      end
    end while (!status[0] || status[10:8] != 0 || status[15]);
    wait_beats(`__LINE__, 200);
    if (rate_changes != changes || phy_rate_sel !== 1'b1) fail(`__LINE__, "the rate moved in forced mode");
    read_reg(RETRAINS, events);
    if (events[31:16] != counts[31:16] || events[15:0] < counts[15:0] + 2)
      fail(`__LINE__, $sformatf("RETRAINS %h after losses in forced mode, %h before", events, counts));
    write_reg(CTRL, 32'h0F00);

    // a link reset alone is no loss
    write_reg(IRQ_STATUS, 32'h7F);
    read_reg(RETRAINS, counts);
    changes = rate_changes;
    repeat ($urandom_range(100, 0)) @(negedge bus_clk);
    rst_link_n = 0;
    #(1200.0);
    rst_link_n = 1;
    wait_lock(`__LINE__, 40.0);
    wait_beats(`__LINE__, 200);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h7F, 32'h00);
    expect_reg(`__LINE__, RETRAINS, '1, counts);
    if (rate_changes != changes) fail(`__LINE__, "the rate moved at a link reset");
    expect_reg(`__LINE__, STATUS, 32'h800F, 32'h0003);
    gaps_ok = 0;
    gap_credit = 0;
    wait_beats(`__LINE__, 600);
  endtask

  task automatic run_nolock();
    logic [31:0] value;
    real released;
    real now;
    sparse = 1;
    ready_percent = 100;
    noise_all = 1;
    gaps_ok = 1;
    power_up();
    released = $realtime;
    write_reg(IRQ_ENABLE, 32'h06);

    // the lock timer retrains, then falls back
    do begin
      read_reg(RETRAINS, value);
      repeat (20) @(negedge bus_clk);
    end while (value[15:0] == 0 && $realtime - released < 100000.0);
    now = ($realtime - released) / ref_period;
    if (value[15:0] != 1 || now < 1000.0 || now > 1200.0)
      fail(`__LINE__, $sformatf("first retrain %h at %0.0f clk_ref cycles", value, now));
    if (phy_rate_sel !== 1'b1) fail(`__LINE__, "rate changed at the first lock time-out");
    while (phy_rate_sel === 1'b1 && $realtime - released < 200000.0) @(negedge bus_clk);
    now = ($realtime - released) / ref_period;
    if (now < 1900.0 || now > 2600.0) fail(`__LINE__, $sformatf("fallback at %0.0f clk_ref cycles", now));
    expect_reg(`__LINE__, RETRAINS, 32'hFFFF_0000, 32'h0001_0000);
    expect_reg(`__LINE__, IRQ_STATUS, 32'h06, 32'h06);
    if (irq !== 1'b1) fail(`__LINE__, "irq low after fallback");

    // at the low rate the time-out retrains again
    read_reg(RETRAINS, value);
    begin
      logic [31:0] later;
      released = $realtime;
      do begin
        read_reg(RETRAINS, later);
        repeat (20) @(negedge bus_clk);
      end while (later[15:0] == value[15:0] && $realtime - released < 100000.0);
      if (later[15:0] == value[15:0]) fail(`__LINE__, "no retrain at the low rate without lock");
      if (later[31:16] != 1) fail(`__LINE__, "fallback counted again at the low rate");
    end
    expect_reg(`__LINE__, STATUS, 32'h0A, 32'h00);
    if (phy_rate_sel !== 1'b0) fail(`__LINE__, "left the low rate without lock");

    // lock at the low rate, then a requested return to full rate
    noise_all = 0;
    wait_lock(`__LINE__, 150.0);
    wait_beats(`__LINE__, 300);
    switch_rate(`__LINE__, 1, 1);
    wait_beats(`__LINE__, 300);
    expect_reg(`__LINE__, STATUS, 32'h0B, 32'h03);
    $display("return to full rate locked after %0.0f clk_ref cycles", lock_worst);
  endtask

  task automatic run_capture();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit failed;

    // scan_clk starts only after the resets end, so registers keep their power-up values unless
    // the reset itself clears them, and the first scan_clk edge serves a RETRAINS read
    #(100.0);
    rst_ref_n = 1;
    ahb_hresetn = 1;
    pix_rst_n = 1;
    rst_link_n = 1;
    #(10.0);
    scan_run = 1;
    bus(0, RETRAINS, 0, 3'b010, 1, data, error, aborted);
    if (error || data !== 0) fail(`__LINE__, $sformatf("RETRAINS %h error %b at the first scan_clk edge", data, error));
    fork
      begin
        failed = 0;
        forever begin
          // in scan mode scan_out shows the chains' last flops, so only pix_valid is held here
          @(negedge scan_clk);
          if (!failed && pix_valid !== 1'b0) begin
            fail(`__LINE__, $sformatf("pix_valid %b in capture", pix_valid));
            failed = 1;
          end
        end
      end
    join_none

    // registers on scan_clk
    expect_reg(`__LINE__, ID, '1, 32'h4D52_0201);
    if (answer_waits != 0) fail(`__LINE__, $sformatf("ID read took %0d wait states", answer_waits));
    write_reg(IRQ_ENABLE, 32'h15);
    expect_reg(`__LINE__, IRQ_ENABLE, '1, 32'h15);

    // the power-up switch to full rate, then a switch each way, with both mux sides on scan_clk
    for (int step = 0; step < 3; step++) begin
      bit full;
      full = step != 1;
      if (step == 1) write_reg(CTRL, 32'h0F02);
      if (step == 2) write_reg(CTRL, 32'h0F01);
      repeat (2) @(negedge bus_clk);
      for (int tries = 0; tries < 40; tries++) begin
        read_reg(STATUS, status);
        if ((status & 32'hFF0E) == {30'd0, full, 1'b0}) break;
        repeat (5) @(negedge bus_clk);
      end
      if ((status & 32'hFF0E) != {30'd0, full, 1'b0} || phy_rate_sel !== full)
        fail(`__LINE__, $sformatf("status %h phy_rate_sel %b, switch %0d to %s rate not done", status, phy_rate_sel, step,
                                  full ? "full" : "low"));
    end
    expect_reg(`__LINE__, HISTORY_PTR, '1, 0);

    // with no votes lane 0's search moves the frequency word down from zero by 8 a word
    begin
      logic [31:0] value;
      read_reg(FREQ_WORD, value);
      if (value[31:16] !== 16'd0 || value[2:0] !== 3'd0 || $signed(value[15:0]) > 0 || $signed(value[15:0]) < -1024)
        fail(`__LINE__, $sformatf("FREQ_WORD %h is not a step of the search from zero", value));
    end
    expect_reg(`__LINE__, RETRAINS, '1, 0);
  endtask

  // run of several tests
  function automatic int unsigned seed_of(string name);
    int unsigned value;
    value = base_seed;
    foreach (name[i]) value = value * 31 + int'(name[i]);
    return value;
  endfunction

  function automatic real limit_of(string name);
    case (name)
      "workload": return 300.0;
      "fallback": return 6500.0;
      "cdr": return 600.0;
      "nolock": return 400.0;
      default: return 900.0;
    endcase
  endfunction

  // bench state as a test finds it at the start of a run; the test's power-up resets the block
  task automatic bench_restart();
    rst_link_n = 0;
    rst_ref_n = 0;
    ahb_hresetn = 0;
    pix_rst_n = 0;
    #(100.0);
    hs_run = 1;
    ls_run = 1;
    sparse = 0;
    crc_inject = 0;
    crc_from = 0;
    crc_to = 0;
    error_base = -1;
    periodic_errors = 0;
    noise_all = 0;
    for (int lane = 0; lane < 4; lane++) begin
      noise_until[lane] = 0;
      marker_miss[lane] = 0;
    end
    cdr_check = 0;
    cdr_lanes = 4'hF;
    freq_steps_checked = 1;
    hold_check = 0;
    ready_percent = 100;
    stall_left = 0;
    gaps_ok = 0;
    gap_credit = 0;
    have_last = 0;
    measure = 0;
    block_index = -10;
    beat_leads.delete();
    lock_worst = 0.0;
    edge_check = 0;
  endtask

  // last rise of each word clock
  real hs_rise = -1.0;
  real ls_rise = -1.0;
  always @(posedge clk_hs) hs_rise = $realtime;
  always @(posedge clk_ls) ls_rise = $realtime;

  // clk_link seen at the PHY port: while edge_check is set, the codes, which come straight from
  // clk_link registers, change only at a rise of the word clock in use (edge_full selects it). An
  // extra pulse of clk_link moves them at another time.
  bit edge_check = 0;
  bit edge_full = 1;
  int edge_faults = 0;
  always @(phy_pi_code or phy_freq_word) begin
    if (edge_check && $realtime != (edge_full ? hs_rise : ls_rise)) begin
      edge_faults++;
      if (edge_faults <= 4)
        fail(`__LINE__, $sformatf("phy_pi_code %h phy_freq_word %h changed %0.3f ns after the last rise of %s, so clk_link pulsed off it",
                                  phy_pi_code, phy_freq_word, $realtime - (edge_full ? hs_rise : ls_rise),
                                  edge_full ? "clk_hs" : "clk_ls"));
    end
  end

  function automatic string level_name(logic level);
    if (level) return "high";
    return "low";
  endfunction

  function automatic string rate_name(bit full);
    if (full) return "full";
    return "low";
  endfunction

  task automatic stop_clock(input bit full, input logic level);
    if (full) begin
      hs_stop_level = level;
      hs_run = 0;
    end else begin
      ls_stop_level = level;
      ls_run = 0;
    end
  endtask

  // the clock starts again after delay, which the generator takes at its next half-period step
  task automatic restart_clock(input bit full, input real delay);
    if (full) begin
      hs_shift = delay;
      wait (hs_shift == 0.0);
      hs_run = 1;
    end else begin
      ls_shift = delay;
      wait (ls_shift == 0.0);
      ls_run = 1;
    end
  endtask

  task automatic wait_run(input int line, input bit full, input real limit_us, output bit locked);
    logic [31:0] status;
    real start;
    start = $realtime;
    locked = 0;
    forever begin
      read_reg(STATUS, status);
      if (status[0] && status[1] == full && status[10:8] == 0 && !status[15] && phy_rate_sel === full) begin
        locked = 1;
        return;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail(line, $sformatf("no frame lock in RUN at %s rate within %0.0f us (STATUS %h)", rate_name(full), limit_us,
                             status));
        return;
      end
      repeat (4) @(negedge bus_clk);
    end
  endtask

  // forced rate whose word clock stops, then software forces the other rate
  int forced_lock_worst = 0;

  task automatic forced_loss_case(input int line, input bit full, input logic level);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] counts;
    logic [31:0] later;
    int unsigned changes;
    int unsigned declared_ref;
    int unsigned written_ref;
    int unsigned delay;
    int cycles;
    bit declared;
    bit locked;
    real start;
    string clock;
    clock = full ? "clk_hs" : "clk_ls";
    gaps_ok = 1;
    write_reg(IRQ_STATUS, 32'h7F);
    repeat ($urandom_range(100, 0)) @(negedge bus_clk);
    #($urandom_range(1000, 0) * 0.013);
    changes = rate_changes;
    stop_clock(full, level);

    // the loss is declared and retrains at the forced rate
    start = $realtime;
    declared = 0;
    while (!declared && $realtime - start < 8000.0) begin
      read_reg(STATUS, status);
      read_reg(IRQ_STATUS, events);
      declared = status[15] && (events & 32'h42) == 32'h42;
    end
    if (!declared) fail(line, $sformatf("no loss declared within 8 us of stopping %s (STATUS %h, IRQ_STATUS %h)", clock,
                                        status, events));
    declared_ref = ref_edges;

    // software forces the rate whose clock runs
    delay = $urandom_range(400, 100);
    wait (ref_edges >= declared_ref + delay);
    read_reg(RETRAINS, counts);
    write_reg(CTRL, full ? 32'h0F02 : 32'h0F01);
    written_ref = ref_edges;
    locked = 0;
    while (!locked && ref_edges - written_ref < 1000) begin
      read_reg(STATUS, status);
      locked = status[0] && status[1] == !full && status[10:8] == 0 && !status[15] && phy_rate_sel === !full;
    end
    cycles = int'(ref_edges - written_ref);
    read_reg(RETRAINS, later);
    if (!locked)
      fail(line, $sformatf("%s stopped %s, forced %s rate written %0d clk_ref cycles after the loss: no frame lock in RUN at it within %0d cycles, phy_rate_sel %b, STATUS %h, %0d retrains meanwhile",
                           clock, level_name(level), rate_name(!full), delay, cycles, phy_rate_sel, status,
                           later[15:0] - counts[15:0]));
    else if (cycles > 400)
      fail(line, $sformatf("frame lock %0d clk_ref cycles after forcing the %s rate, the limit is 400", cycles,
                           rate_name(!full)));
    if (locked && cycles > forced_lock_worst) forced_lock_worst = cycles;
    if (rate_changes != changes + 1)
      fail(line, $sformatf("phy_rate_sel moved %0d times, once expected", rate_changes - changes));
    if (later[31:16] != counts[31:16])
      fail(line, $sformatf("fallbacks %0d to %0d in forced modes", counts[31:16], later[31:16]));
    $display("%s stopped %s, forced %s rate written %0d clk_ref cycles after the loss: %s after %0d cycles",
             clock, level_name(level), rate_name(!full), delay, locked ? "frame lock" : "no lock", cycles);

    // a clean stream at the new rate, then the stopped clock returns
    if (locked) begin
      wait_beats(line, 100);
      gaps_ok = 0;
      gap_credit = 0;
      wait_beats(line, 300);
      gaps_ok = 1;
    end
    restart_clock(full, $urandom_range(1000, 0) * 0.001 * (full ? hs_period : ls_period));
    if (!locked) wait_run(line, !full, 60.0, locked);
    wait_beats(line, 100);
  endtask

  task automatic run_force_switch_loss();
    logic level;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    gaps_ok = 1;
    write_reg(CTRL, 32'h0F01);
    wait_beats(`__LINE__, 100);
    level = $urandom_range(1, 0);
    forced_loss_case(`__LINE__, 1, level);
    forced_loss_case(`__LINE__, 0, !level);
    forced_loss_case(`__LINE__, 1, !level);
    forced_loss_case(`__LINE__, 0, level);
    $display("forced rate switch after a loss locked within %0d clk_ref cycles of the write", forced_lock_worst);
    write_reg(CTRL, 32'h0F00);
    gaps_ok = 0;
    gap_credit = 0;
    wait_beats(`__LINE__, 300);
  endtask

  // Stops the new side's word clock once its select and the shut of the old side's gate latch have
  // crossed into it, before its enable rises. The edges follow the mux of the specification: the
  // select moves on the clk_ref rise after phy_rate_sel, and reaches the new side on its second
  // rise; the old enable falls on the old clock's third rise, its latch shuts in the low phase
  // after it, and the new side holds that from its first rise after the shut and sees it on its
  // second. The enable rises on the rise after both have crossed. last picks the latest rise of
  // the window, otherwise the earliest.
  task automatic stop_new_side(input int line, input bit full, input logic level, input bit last,
                               output real after_select);
    real moved;
    real half;
    int rises;
    int rises_shut;
    bit shut;
    bit stopped;
    wait (phy_rate_sel === full);
    moved = $realtime;
    @(posedge clk_ref);
    shut = 0;
    fork
      begin
        if (full) begin
          repeat (3) @(posedge clk_ls);
          @(negedge clk_ls);
        end else begin
          repeat (3) @(posedge clk_hs);
          @(negedge clk_hs);
        end
        shut = 1;
      end
    join_none
    rises = 0;
    rises_shut = 0;
    stopped = 0;
    half = (full ? hs_period : ls_period) / 2.0;
    while (!stopped) begin
      if (full) @(posedge clk_hs);
      else @(posedge clk_ls);
      if (rises >= 2 && rises_shut >= 2) begin
        fail(line, "the new enable rose before the clock was stopped");
        return;
      end
      rises++;
      if (shut) rises_shut++;
      if (rises >= 2 && rises_shut >= 1 && (!last || rises_shut >= 2)) begin
        if (level) #($urandom_range(1000, 0) * 0.001 * (half - 1.0));
        else #($urandom_range(1000, 0) * 0.001 * (2.0 * half - 1.0));
        stop_clock(full, level);
        stopped = 1;
      end
    end
    after_select = $realtime - moved;
  endtask

  // a switch whose new word clock stops in the window, undone by software, then a restart of that
  // clock while the link runs on the other one
  task automatic glitch_case(input int line, input bit full, input logic level, input bit last, input bit request);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] fails_before;
    logic [31:0] fails_after;
    int unsigned changes;
    int unsigned beats_before;
    real after_select;
    real phase;
    real restarted;
    bit locked;
    string clock;
    string which;
    string cause;
    clock = full ? "clk_hs" : "clk_ls";
    gaps_ok = 1;
    write_reg(IRQ_STATUS, 32'h7F);
    if (request) write_reg(CTRL, 32'h0F10);
    else write_reg(CTRL, full ? 32'h0F01 : 32'h0F02);
    stop_new_side(line, full, level, last, after_select);
    if (!request) write_reg(CTRL, 32'h0F00);

    // the wait for the new enable ends as a loss of its clock, and the link returns
    wait_run(line, !full, 60.0, locked);
    read_reg(IRQ_STATUS, events);
    if (!events[6]) fail(line, $sformatf("IRQ_STATUS %h, no loss of %s declared", events, clock));
    wait_beats(line, 100);

    // the stopped clock restarts at a random phase
    gaps_ok = 0;
    gap_credit = 0;
    write_reg(IRQ_STATUS, 32'h7F);
    read_reg(CRC_FAILS, fails_before);
    changes = rate_changes;
    beats_before = beats;
    edge_full = !full;
    edge_check = 1;
    #($urandom_range(1000, 0) * 1.0);
    phase = $urandom_range(1000, 0) * 0.001 * (full ? hs_period : ls_period);
    restart_clock(full, phase);
    restarted = $realtime;
    #(3000.0);
    wait_beats(line, 300);
    wait_frames(2);
    edge_check = 0;
    read_reg(CRC_FAILS, fails_after);
    read_reg(IRQ_STATUS, events);
    read_reg(STATUS, status);
    if (fails_after != fails_before)
      fail(line, $sformatf("%0d crc failures after %s restarted", fails_after - fails_before, clock));
    if ((events & 32'h7F) != 0) fail(line, $sformatf("IRQ_STATUS %h after %s restarted", events, clock));
    if (!status[0] || status[1] != !full || status[10:8] != 0 || rate_changes != changes)
      fail(line, $sformatf("STATUS %h after %s restarted", status, clock));
    which = last ? "last" : "first";
    cause = request ? "a return request" : "CTRL.rate_mode";
    $display("%s stopped %s %0.1f ns after phy_rate_sel moved for %s, at the %s rise of the window, restarted at %0.1f ns: %0d beats after",
             clock, level_name(level), after_select, cause, which, restarted, beats - beats_before);
    gaps_ok = 1;

    // the link locked on the other clock for the next case
    if (!status[0] || status[10:8] != 0) begin
      relink_with(line);
      wait_lock(line, 100.0);
    end
  endtask

  task automatic run_restart_glitch();
    bit level;
    bit last;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    gaps_ok = 1;
    level = $urandom_range(1, 0);
    last = $urandom_range(1, 0);
    for (int round = 0; round < 3; round++) begin
      bit locked;
      if (phy_rate_sel !== 1'b1) begin
        write_reg(CTRL, 32'h0F01);
        wait_run(`__LINE__, 1, 60.0, locked);
        write_reg(CTRL, 32'h0F00);
      end
      wait_beats(`__LINE__, 100);
      glitch_case(`__LINE__, 0, level ^ round[0], last ^ round[0], 0);
      if (phy_rate_sel !== 1'b0) begin
        write_reg(CTRL, 32'h0F02);
        wait_run(`__LINE__, 0, 60.0, locked);
        write_reg(CTRL, 32'h0F00);
      end
      wait_beats(`__LINE__, 100);
      glitch_case(`__LINE__, 1, level ^ round[1], last ^ round[0] ^ round[1], round == 1);
    end
    if (edge_faults > 4) $display("%0d code changes off the word clock in all", edge_faults);
  endtask

  // rst_link_n pulses of 2 to 1,000 ns at random phases of clk_ref, each one no event and no count
  task automatic run_short_link_reset();
    real widths[20];
    logic [31:0] counts;
    logic [31:0] later;
    logic [31:0] events;
    int unsigned changes;
    int raised;
    sparse = 1;
    ready_percent = 100;
    start_link(`__LINE__);
    gaps_ok = 1;
    widths[0] = 2.0;
    widths[1] = 3.0;
    widths[2] = 5.0;
    widths[3] = 10.0;
    widths[4] = 20.0;
    widths[5] = 30.0;
    widths[6] = 2.0 + $urandom_range(28000, 0) * 0.001;
    widths[7] = 2.0 + $urandom_range(28000, 0) * 0.001;
    for (int i = 8; i < 20; i++) widths[i] = 30.0 + $urandom_range(970000, 0) * 0.001;
    for (int i = 19; i > 0; i--) begin
      int other;
      real width;
      other = $urandom_range(i, 0);
      width = widths[i];
      widths[i] = widths[other];
      widths[other] = width;
    end
    wait_beats(`__LINE__, 100);
    read_reg(RETRAINS, counts);
    write_reg(IRQ_STATUS, 32'h7F);
    changes = rate_changes;
    raised = 0;
    foreach (widths[i]) begin
      real phase;
      @(posedge clk_ref);
      phase = $urandom_range(39999, 0) * 0.001;
      #(phase);
      rst_link_n = 0;
      #(widths[i]);
      rst_link_n = 1;
      #(200.0);
      wait_lock(`__LINE__, 100.0);
      wait_beats(`__LINE__, 100);
      read_reg(IRQ_STATUS, events);
      if ((events & 32'h7F) != 0) begin
        raised++;
        fail(`__LINE__, $sformatf("IRQ_STATUS %h after rst_link_n low for %0.3f ns from %0.3f ns after a clk_ref rise",
                                  events, widths[i], phase));
        write_reg(IRQ_STATUS, 32'h7F);
      end
      read_reg(RETRAINS, later);
      if (later != counts) begin
        fail(`__LINE__, $sformatf("RETRAINS %h after rst_link_n low for %0.3f ns, %h before", later, widths[i], counts));
        counts = later;
      end
      if (rate_changes != changes) begin
        fail(`__LINE__, $sformatf("phy_rate_sel moved at rst_link_n low for %0.3f ns", widths[i]));
        changes = rate_changes;
      end
    end
    $display("%0d of 20 rst_link_n pulses set an IRQ_STATUS bit", raised);
    expect_reg(`__LINE__, STATUS, 32'h800F, 32'h0003);
    gaps_ok = 0;
    gap_credit = 0;
    wait_beats(`__LINE__, 300);
  endtask

  // pipelined sequences, each opening with a link read
  task automatic pipeline_sequence(input int sequence_number, input logic [11:0] rows[8], input logic [31:0] records[8],
                                   input logic [31:0] corrected, input logic [31:0] uncorrectable,
                                   input logic [31:0] crc_fails);
    case (sequence_number)
      // link reads after each error cause
      0: begin
        pipe_link(rows[0], records[0]);
        pipe_error(CAUSE_UNALIGNED, 0, CTRL + 12'h2, 3'b010);
        pipe_link(rows[1], records[1]);
        pipe_error(CAUSE_SIZE, 0, ID, 3'b000);
        pipe_link(rows[2], records[2]);
        pipe_error(CAUSE_READ_ONLY, 1, ID, 3'b010);
        pipe_link(CORRECTED, corrected);
        pipe_error(CAUSE_LINK_WRITE, 1, CORRECTED, 3'b010);
        pipe_link(rows[3], records[3]);
        pipe_error(CAUSE_HISTORY_WRITE, 1, rows[4], 3'b010);
        pipe_link(UNCORRECTABLE, uncorrectable);
        pipe_error(CAUSE_UNMAPPED, 0, 12'h024, 3'b010);
        pipe_link(rows[4], records[4]);
        pipe_error(CAUSE_UNMAPPED, 1, 12'h7FC, 3'b010);
        pipe_link(CRC_FAILS, crc_fails);
        pipe_error(CAUSE_UNALIGNED, 0, rows[5] + 12'h1, 3'b010);
        pipe_link(rows[5], records[5]);
        pipe_error(CAUSE_SIZE, 0, CORRECTED, 3'b001);
        pipe_link(rows[6], records[6]);
        pipe_error(CAUSE_READ_ONLY, 1, STATUS, 3'b010);
        pipe_link(DROPPED, 0);
        pipe_error(CAUSE_UNMAPPED, 0, 12'h060, 3'b010);
        pipe_link(rows[7], records[7]);
        pipe_error(CAUSE_READ_ONLY, 1, RETRAINS, 3'b010);
        pipe_error(CAUSE_UNMAPPED, 0, 12'h03C, 3'b010);
        pipe_link(rows[0], records[0]);
        pipe_error(CAUSE_SIZE, 0, rows[1] + 12'h3, 3'b000);
        pipe_link(rows[1], records[1]);
        pipe_error(CAUSE_HISTORY_WRITE, 1, rows[2], 3'b010);
        pipe_link(CORRECTED, corrected);
      end

      // link reads after link reads
      1: begin
        pipe_link(rows[0], records[0]);
        pipe_link(rows[1], records[1]);
        pipe_link(CORRECTED, corrected);
        pipe_link(rows[2], records[2]);
        pipe_link(UNCORRECTABLE, uncorrectable);
        pipe_link(rows[3], records[3]);
        pipe_link(CRC_FAILS, crc_fails);
        pipe_link(rows[4], records[4]);
        pipe_link(DROPPED, 0);
        pipe_link(rows[5], records[5]);
        pipe_link(rows[6], records[6]);
        pipe_link(rows[7], records[7]);
        pipe_link(rows[0], records[0]);
      end

      // link reads after local reads and writes, local reads after link reads
      2: begin
        pipe_link(rows[0], records[0]);
        pipe_local(ID, 32'h4D52_0201);
        pipe_link(rows[1], records[1]);
        pipe_local(CTRL, 32'h0000_0F00);
        pipe_link(CORRECTED, corrected);
        pipe_store(IRQ_ENABLE, 32'h15);
        pipe_link(rows[2], records[2]);
        pipe_local(IRQ_ENABLE, 32'h15);
        pipe_link(rows[3], records[3]);
        pipe_store(IRQ_STATUS, 32'h0);
        pipe_link(UNCORRECTABLE, uncorrectable);
        pipe_local(RETRAINS, 32'h0);
        pipe_link(rows[4], records[4]);
        pipe_store(IRQ_ENABLE, 32'h2A);
        pipe_local(IRQ_ENABLE, 32'h2A);
        pipe_link(rows[5], records[5]);
        pipe_local(LOCK_TIMEOUT, 32'd1024);
        pipe_link(rows[6], records[6]);
        pipe_store(IRQ_ENABLE, 32'h0);
        pipe_link(CRC_FAILS, crc_fails);
        pipe_local(ID, 32'h4D52_0201);
      end

      // local reads and writes after errors
      default: begin
        pipe_link(rows[7], records[7]);
        pipe_error(CAUSE_UNMAPPED, 0, 12'h030, 3'b010);
        pipe_local(ID, 32'h4D52_0201);
        pipe_error(CAUSE_UNALIGNED, 0, CTRL + 12'h1, 3'b010);
        pipe_store(IRQ_ENABLE, 32'h11);
        pipe_error(CAUSE_READ_ONLY, 1, ID, 3'b010);
        pipe_local(IRQ_ENABLE, 32'h11);
        pipe_error(CAUSE_LINK_WRITE, 1, CRC_FAILS, 3'b010);
        pipe_store(IRQ_ENABLE, 32'h0);
        pipe_error(CAUSE_HISTORY_WRITE, 1, rows[3], 3'b010);
        pipe_local(CTRL, 32'h0000_0F00);
        pipe_error(CAUSE_SIZE, 0, FAIL_THRESHOLD, 3'b000);
        pipe_local(FAIL_THRESHOLD, 32'd16);
        pipe_error(CAUSE_UNMAPPED, 1, 12'h400, 3'b010);
        pipe_local(IRQ_ENABLE, 32'h0);
        pipe_link(rows[2], records[2]);
      end
    endcase
  endtask

  // back-to-back transfers with the link running, each link read checked against its own value
  task automatic run_bus_pipeline();
    logic [31:0] pointer;
    logic [11:0] rows[8];
    logic [31:0] records[8];
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] crc_fails;
    int unsigned overlapped_before;
    int unsigned after_error_before;
    int phases_expected;
    int errors_followed;
    int symbols;
    int unc;
    int bad;
    sparse = 0;
    ready_percent = 100;
    start_link(`__LINE__);

    // counters given known values by errors in frames 0 to 6 after error_base, then left quiet
    error_base = int'(tx_frame) + 2;
    wait_frames(12);
    wait_beats(`__LINE__, 2 * 223);
    symbols = 0;
    unc = 0;
    for (int v = 0; v < vector_count; v++) begin
      if (vector_fail[v]) unc++;
      else symbols += vector_symbols[v];
    end
    bad = 0;
    for (int f = 0; f < 8; f++) bad += int'(record_expected[(error_base+f)%1024][31]);
    read_reg(CORRECTED, corrected);
    read_reg(UNCORRECTABLE, uncorrectable);
    read_reg(CRC_FAILS, crc_fails);
    if (corrected !== symbols || uncorrectable !== unc || crc_fails !== bad)
      fail(`__LINE__, $sformatf("counters %0d, %0d, %0d before the pipelined transfers, expected %0d, %0d, %0d", corrected,
                                uncorrectable, crc_fails, symbols, unc, bad));
    expect_reg(`__LINE__, DROPPED, '1, 0);
    expect_reg(`__LINE__, RETRAINS, '1, 0);

    // eight history rows well behind the write pointer, each of its own frame
    read_reg(HISTORY_PTR, pointer);
    if (!pointer[31] && pointer[8:0] < 12) fail(`__LINE__, $sformatf("history pointer %h, too few rows written", pointer));
    for (int k = 0; k < 8; k++) begin
      rows[k] = HISTORY + 12'(((int'(pointer[8:0]) - 2 - k) & 511) * 4);
      read_reg(rows[k], records[k]);
      check_record(`__LINE__, records[k]);
      for (int j = 0; j < k; j++)
        if (records[j] === records[k]) fail(`__LINE__, $sformatf("history rows %h and %h alike, %h", rows[j], rows[k], records[k]));
    end

    // every sequence with the next address held through wait states, then shown late
    overlapped_before = overlapped_phases;
    after_error_before = phases_after_error;
    phases_expected = 0;
    errors_followed = 0;
    for (int late = 0; late < 2; late++)
      for (int sequence_number = 0; sequence_number < 4; sequence_number++) begin
        pipeline_sequence(sequence_number, rows, records, corrected, uncorrectable, crc_fails);
        phases_expected += pipe_kind.size() - 1;
        for (int i = 0; i + 1 < pipe_kind.size(); i++) errors_followed += int'(pipe_kind[i] == PIPE_ERROR);
        ahb_pipeline(`__LINE__, late);
        repeat (3) @(negedge bus_clk);
      end

    // the bus really overlapped, and the values stood still
    if (overlapped_phases - overlapped_before != phases_expected ||
        phases_after_error - after_error_before != errors_followed)
      fail(`__LINE__, $sformatf("%0d address phases taken at a data phase's end, %0d of them in an ERROR, expected %0d and %0d",
                                overlapped_phases - overlapped_before, phases_after_error - after_error_before,
                                phases_expected, errors_followed));
    for (int k = 0; k < 8; k++) expect_reg(`__LINE__, rows[k], '1, records[k]);
    expect_reg(`__LINE__, CORRECTED, '1, corrected);
    expect_reg(`__LINE__, UNCORRECTABLE, '1, uncorrectable);
    expect_reg(`__LINE__, CRC_FAILS, '1, crc_fails);
    expect_reg(`__LINE__, IRQ_ENABLE, '1, 0);

    // every case run, in both forms
    $display("bus_pipeline: %0d transfers, %0d address phases at a data phase's end, %0d in an ERROR's second cycle, link reads at most %0d wait states",
             pipe_transfers, overlapped_phases - overlapped_before, phases_after_error - after_error_before,
             link_waits_most);
    $display("bus_pipeline: link reads after ERROR: unaligned %0d, wrong size %0d, write to read-only %0d, write to link %0d, write to HISTORY %0d, unmapped %0d",
             link_after_error[CAUSE_UNALIGNED], link_after_error[CAUSE_SIZE], link_after_error[CAUSE_READ_ONLY],
             link_after_error[CAUSE_LINK_WRITE], link_after_error[CAUSE_HISTORY_WRITE], link_after_error[CAUSE_UNMAPPED]);
    $display("bus_pipeline: link reads after a link read %0d, a local read %0d, a write %0d; after ERROR local reads %0d, writes %0d",
             link_after_link, link_after_local, link_after_write, local_after_error, write_after_error);
    for (int cause = CAUSE_UNALIGNED; cause <= CAUSE_UNMAPPED; cause++)
      if (link_after_error[cause] < 2) fail(`__LINE__, $sformatf("%0d link reads after an ERROR (%s)", link_after_error[cause],
                                                                   cause_name(cause)));
    if (link_after_link < 2 || link_after_local < 2 || link_after_write < 2 || local_after_error < 2 || write_after_error < 2)
      fail(`__LINE__, "a case of the pipelined transfers did not run");
    wait_beats(`__LINE__, 300);
  endtask

  // watchdog, moved on at the start of each test of a run
  real limit_us;
  real deadline;
  initial begin
    wait (setup_done);
    while ($realtime < deadline) #(deadline - $realtime);
    fail(`__LINE__, $sformatf("watchdog at %0.0f us in test %s", limit_us, test));
    finish_bench();
  end

  initial begin
    real period;
    string listed;
    int from;
    if (!$value$plusargs("test=%s", listed)) listed = "workload";
    if (!$value$plusargs("seed=%d", base_seed)) base_seed = 1;

    // +test=A,B runs the tests in turn, each from a power-up of the block
    from = 0;
    for (int i = 0; i <= listed.len(); i++)
      if (i == listed.len() || listed[i] == ",") begin
        if (i > from) tests.push_back(listed.substr(from, i - 1));
        from = i + 1;
      end
    if (tests.size() == 0) tests.push_back("workload");
    test = tests[0];
    seed = seed_of(test);
    void'($urandom(seed));
    hs_period = 12.698;
    if ($value$plusargs("period_ns=%f", period)) hs_period = period;
    ls_period = 19.753;
    ref_period = 40.0;
    hclk_period = 20.0;
    pclk_period = 13.333;
    start_phase[0] = $urandom_range(1000, 0) * hs_period / 1000.0;
    start_phase[1] = $urandom_range(1000, 0) * ls_period / 1000.0;
    start_phase[2] = $urandom_range(1000, 0) * ref_period / 1000.0;
    start_phase[3] = $urandom_range(1000, 0) * hclk_period / 1000.0;
    start_phase[4] = $urandom_range(1000, 0) * pclk_period / 1000.0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    pix_ready = 0;
    phy_rx_data = '0;
    phy_rx_early = '0;
    phy_rx_late = '0;
    rst_link_n = 1;
    rst_ref_n = 1;
    ahb_hresetn = 1;
    pix_rst_n = 1;
    error_base = -1;
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = $urandom_range(30, 0);
      bit_offset[lane] = $urandom_range(31, 0);
      lane_phase[lane] = real'($urandom_range(1000, 0)) / 1000.0 - 0.5;
      noise_until[lane] = 0;
    end
    for (int i = 0; i < 1024; i++) frame_made[i] = 32'hFFFF_FFFF;
    block_index = -10;
    tables_init();
    load_cases();
    check_model_cases();
    limit_us = limit_of(test);
    deadline = 1.0 + limit_us * 1000.0;
    debug_cdr = $test$plusargs("debug_cdr");

    // scan capture: every domain on scan_clk, the functional clocks stopped
    if (test == "capture") begin
      scan_mode = 1;
      scan_period = 50.0;
      hs_run = 0;
      ls_run = 0;
      others_run = 0;
    end

    // a falling edge on every reset, whatever the start state
    #1.0;
    rst_link_n = 0;
    rst_ref_n = 0;
    ahb_hresetn = 0;
    pix_rst_n = 0;
    setup_done = 1;
    foreach (tests[k]) begin
      if (k > 0) begin
        test = tests[k];
        seed = seed_of(test);
        void'($urandom(seed));
        limit_us = limit_of(test);
        deadline = $realtime + limit_us * 1000.0;
        bench_restart();
      end
      case (test)
        "workload": run_workload();
        "errors": run_errors();
        "history": run_history();
        "fallback": run_fallback();
        "switch": run_switch();
        "clockloss": run_clockloss();
        "resets": run_resets();
        "stalls": run_stalls();
        "cdr": run_cdr();
        "skew": run_skew();
        "nolock": run_nolock();
        "capture": begin
          if (k == 0) run_capture();
          else fail(`__LINE__, "capture runs only as the first test of a run");
        end
        "force_switch_loss": run_force_switch_loss();
        "restart_glitch": run_restart_glitch();
        "short_link_reset": run_short_link_reset();
        "bus_pipeline": run_bus_pipeline();
        default: fail(`__LINE__, {"unknown test ", test});
      endcase
      $display("run %s: %0d beats, %0d lost in %0d gaps, %0.1f us", test, beats, lost, gap_events, $realtime / 1000.0);
    end
    finish_bench();
  end

endmodule
