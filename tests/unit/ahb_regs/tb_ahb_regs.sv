`timescale 1ns / 1ps

module tb_ahb_regs;
  import milbank_rx_pkg::*;

  logic        scan_mode = 1'b0;
  logic        rst_link_n;
  logic        rst_ref_n;
  logic        link_datapath_rst_n;
  logic        hclk = 1'b0;
  logic        ahb_hresetn;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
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
  logic        frame_lock = 1'b1;
  logic        full_rate = 1'b1;
  logic        switching = 1'b0;
  logic [3:0]  lane_lock = 4'hA;
  logic [7:0]  control_state = 8'h35;
  logic [15:0] retrain_count_gray = 16'h0003;
  logic [15:0] fallback_count_gray = 16'h0001;
  logic        overflow_toggle = 1'b0;
  logic        uncorrectable_toggle = 1'b0;
  logic        crc_fail_toggle = 1'b0;
  logic        retrain_toggle = 1'b0;
  logic        fallback_toggle = 1'b0;
  logic        lock_lost_toggle = 1'b0;
  logic        clock_loss_toggle = 1'b0;
  logic        link_clk = 1'b0;
  logic [9:0]  window_count = 10'd17;
  logic [9:0]  window_fill = 10'd512;
  logic [8:0]  history_pointer = 9'd301;
  logic        history_wrapped = 1'b1;
  logic [31:0] corrected_count = 32'h0001_2345;
  logic [31:0] uncorrectable_count = 32'h0000_0042;
  logic [31:0] crc_fail_count = 32'h0000_0007;
  logic [31:0] dropped_count = 32'h0000_0099;
  logic [15:0] freq_word = 16'hFF80;
  logic        history_read_start;
  logic [8:0]  history_read_row;
  logic        history_read_valid = 1'b0;
  logic [31:0] history_read_data = '0;

  logic link_running = 1'b1;
  int   history_delay = 3;

  always #10 hclk = !hclk;
  always #6.349 link_clk = link_running ? !link_clk : link_clk;

  assign ahb_hready = ahb_hreadyout;

  ahb_regs dut (.*);

  function automatic logic [31:0] history_value(input logic [8:0] row);
    return {7'h2B, row, 16'hC0DE ^ {7'd0, row}};
  endfunction

  // history port stand-in, with the deframer's latency; the datapath reset drops a read
  logic       history_busy = 1'b0;
  logic [8:0] history_row;
  int         history_wait;

  always @(posedge link_clk or negedge link_datapath_rst_n) begin
    if (!link_datapath_rst_n) begin
      history_busy <= 1'b0;
      history_read_valid <= 1'b0;
    end else begin
      history_read_valid <= 1'b0;
      if (history_read_start) begin
        history_busy <= 1'b1;
        history_row <= history_read_row;
        history_wait <= history_delay - 1;
      end else if (history_busy && history_wait > 1) begin
        history_wait <= history_wait - 1;
      end else if (history_busy) begin
        history_busy <= 1'b0;
        history_read_valid <= 1'b1;
        history_read_data <= history_value(history_row);
      end
    end
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // single transfer, the bus idle before and after
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic resp, output int waits);
    bit error_first;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      if (ahb_hresp) begin
        if (error_first) begin
          fail("error response longer than two cycles");
        end
        error_first = 1'b1;
      end else if (error_first) begin
        fail("error response dropped");
      end
      waits++;
    end
    if (ahb_hresp && !error_first) begin
      fail("error response in one cycle");
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic read_expect(input string label, input logic [11:0] address, input logic [31:0] expected,
                             input int max_waits = 0);
    logic [31:0] value;
    logic resp;
    int waits;
    transfer(1'b0, address, 3'b010, '0, value, resp, waits);
    if (resp || value !== expected || waits > max_waits) begin
      fail($sformatf("%s: read %h gave %h resp %b after %0d waits, expected %h", label, address, value, resp, waits,
                     expected));
    end
  endtask

  task automatic read_error(input string label, input logic [11:0] address, input logic [2:0] size = 3'b010);
    logic [31:0] value;
    logic resp;
    int waits;
    transfer(1'b0, address, size, '0, value, resp, waits);
    if (!resp) begin
      fail($sformatf("%s: read %h gave OKAY %h", label, address, value));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] value;
    logic resp;
    int waits;
    transfer(1'b1, address, 3'b010, data, value, resp, waits);
    if (resp !== expect_error || waits > (expect_error ? 1 : 0)) begin
      fail($sformatf("write %h gave resp %b after %0d waits", address, resp, waits));
    end
  endtask

  // write then read of the same register in the next cycle
  task automatic write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== expected) begin
      fail($sformatf("write then read %h gave %h, expected %h", address, ahb_hrdata, expected));
    end
  endtask

  task automatic check_link_counters(input string label);
    read_expect({label, " fail count"}, ADDR_FAIL_COUNT, {6'd0, window_fill, 6'd0, window_count}, 20);
    read_expect({label, " pointer"}, ADDR_HISTORY_PTR, {history_wrapped, 22'd0, history_pointer}, 20);
    read_expect({label, " corrected"}, ADDR_CORRECTED, corrected_count, 20);
    read_expect({label, " uncorrectable"}, ADDR_UNCORRECTABLE, uncorrectable_count, 20);
    read_expect({label, " crc fails"}, ADDR_CRC_FAILS, crc_fail_count, 20);
    read_expect({label, " dropped"}, ADDR_DROPPED, dropped_count, 20);
    read_expect({label, " frequency"}, ADDR_FREQ_WORD, {16'd0, freq_word}, 20);
    for (int row = 0; row < 512; row += 73) begin
      read_expect({label, " history"}, ADDR_HISTORY + 12'(row * 4), history_value(9'(row)), 20);
    end
  endtask

  task automatic wait_link_ready();
    for (int i = 0; i < 100 && !dut.tags_agree; i++) begin
      @(posedge hclk);
    end
  endtask

  localparam logic [15:0] COUNT_STEPS [8] = '{16'h0FFE, 16'h0FFF, 16'h1000, 16'h1001, 16'h7FFF, 16'h8000, 16'hFFFF,
                                               16'h0000};

  function automatic logic [15:0] gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] binary(input logic [15:0] code);
    logic [15:0] value;
    value[15] = code[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // a RETRAINS field reads its reset value or the count, never a mix of the two
  task automatic read_counts(input string label, input logic [15:0] retrains, input logic [15:0] fallbacks,
                             input bit reset_allowed);
    logic [31:0] value;
    logic resp;
    int waits;
    transfer(1'b0, ADDR_RETRAINS, 3'b010, '0, value, resp, waits);
    if (resp || waits != 0) begin
      fail($sformatf("%s: RETRAINS resp %b after %0d waits", label, resp, waits));
    end
    if (!(value[15:0] === retrains || (reset_allowed && value[15:0] === 16'd0))
        || !(value[31:16] === fallbacks || (reset_allowed && value[31:16] === 16'd0))) begin
      fail($sformatf("%s: RETRAINS %h, counts %h %h", label, value, fallbacks, retrains));
    end
  endtask

  // link read pending at a link datapath reset
  // link_end_rst_n clears link_alive and answer_tag at one instant, and each crosses to hclk through
  // a synchronizer of its own. The bench delays one of the two inputs by CROSSING_SKEW and asserts
  // the reset half of that before an hclk edge, so the first stages take the two changes one hclk
  // edge apart, as a late arrival or a first stage that resolves late can in the layout.
  localparam realtime CROSSING_SKEW = 0.2;

  // The bench re-forces each synchronizer input on every change, because the simulator does not
  // follow a forced expression.
  logic alive_late;
  logic tag_late;
  bit   alive_delayed = 1'b0;
  bit   tag_delayed = 1'b0;
  bit   skewing = 1'b0;
  wire  alive_to_bus;
  wire  tag_to_bus;

  assign #(CROSSING_SKEW) alive_late = dut.link_alive;
  assign #(CROSSING_SKEW) tag_late = dut.answer_tag;
  assign alive_to_bus = alive_delayed ? alive_late : dut.link_alive;
  assign tag_to_bus = tag_delayed ? tag_late : dut.answer_tag;

  always @(alive_to_bus or skewing) begin
    if (skewing) force dut.u_link_up.d = alive_to_bus;
  end

  always @(tag_to_bus or skewing) begin
    if (skewing) force dut.u_answer_tag.d = tag_to_bus;
  end

  // X is read first, then Y waits for its answer when the reset comes. Y's answer is held back
  // by a stopped link clock (a counter) or a slow history port (a HISTORY row).
  task automatic pending_read_at_reset(input int order, input bit history);
    string       label;
    logic [11:0] address_y;
    logic [31:0] answer_y;
    logic [31:0] value;
    logic        resp;
    int          waits;
    realtime     reset_time;
    realtime     end_time;
    string       skew;
    skew = "no skew";
    if (order == 0) skew = "answer_tag seen first";
    if (order == 1) skew = "link_alive seen first";
    label = $sformatf("pending %s read at link reset, %s", history ? "history" : "counter", skew);
    address_y = history ? ADDR_HISTORY + 12'h0C8 : ADDR_CRC_FAILS;
    answer_y = history ? history_value(9'h032) : crc_fail_count;

    // both tags start from their reset value
    @(negedge link_clk);
    link_datapath_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    @(negedge link_clk);
    link_datapath_rst_n = 1'b1;
    wait_link_ready();
    read_expect({label, ": read X"}, ADDR_CORRECTED, corrected_count, 20);

    alive_delayed = order == 0;
    tag_delayed = order == 1;
    history_delay = 40;
    fork
      begin
        transfer(1'b0, address_y, 3'b010, '0, value, resp, waits);
        end_time = $realtime;
      end
      begin
        repeat (2) @(posedge hclk);
        link_running = history;
        repeat (2) @(posedge hclk);
        #(20.0 - CROSSING_SKEW / 2.0);
        reset_time = $realtime;
        link_datapath_rst_n = 1'b0;
      end
    join
    if (!resp && value !== answer_y) begin
      fail($sformatf("%s: read of %h ended OKAY with %h, X's value %h, its own %h", label, address_y, value,
                     corrected_count, answer_y));
    end else if (end_time - reset_time > 8 * 20.0) begin
      fail($sformatf("%s: response %0.1f hclk cycles after the reset", label, (end_time - reset_time) / 20.0));
    end else begin
      $display("%s: resp %b data %h, %0.1f hclk cycles after the reset", label, resp, value,
               (end_time - reset_time) / 20.0);
    end

    // back to normal
    alive_delayed = 1'b0;
    tag_delayed = 1'b0;
    history_delay = 3;
    repeat (3) @(posedge hclk);
    link_running = 1'b1;
    @(negedge link_clk);
    link_datapath_rst_n = 1'b1;
    wait_link_ready();
    read_expect({label, ": read after"}, ADDR_CRC_FAILS, crc_fail_count, 20);
  endtask

  // back-to-back transfers: each address phase is on the bus in the last cycle of the data phase
  // before it, and an ERROR response is continued. With late set the bus shows IDLE during wait
  // states and the next transfer only in the last cycle.
  localparam int CHAIN_LOCAL = 0;
  localparam int CHAIN_WRITE = 1;
  localparam int CHAIN_LINK = 2;
  localparam int CHAIN_ERROR = 3;

  int          chain_kind[$];
  bit          chain_write[$];
  logic [11:0] chain_address[$];
  logic [2:0]  chain_size[$];
  logic [31:0] chain_value[$];
  int          link_after_error = 0;
  int          link_after_link = 0;

  task automatic chain_add(input int kind, input bit write, input logic [11:0] address, input logic [2:0] size,
                           input logic [31:0] value);
    chain_kind.push_back(kind);
    chain_write.push_back(write);
    chain_address.push_back(address);
    chain_size.push_back(size);
    chain_value.push_back(value);
  endtask

  function automatic string chain_name(input int index);
    string direction;
    if (index < 0) begin
      return "an idle bus";
    end
    direction = "read";
    if (chain_write[index]) begin
      direction = "write";
    end
    case (chain_kind[index])
      CHAIN_LOCAL: return $sformatf("local read of %h", chain_address[index]);
      CHAIN_WRITE: return $sformatf("write of %h", chain_address[index]);
      CHAIN_LINK: return $sformatf("link read of %h", chain_address[index]);
      default: return $sformatf("ERROR of a %s of %h size %0d", direction, chain_address[index], chain_size[index]);
    endcase
  endfunction

  task automatic chain_drive(input int index, input bit idle);
    if (index < chain_kind.size()) begin
      ahb_hsel = 1'b1;
      ahb_htrans = idle ? 2'b00 : 2'b10;
      ahb_haddr = chain_address[index];
      ahb_hwrite = chain_write[index];
      ahb_hsize = chain_size[index];
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  task automatic run_chain(input bit late);
    string mode;
    int    previous_link;
    int    waits;
    bit    error_first;
    bit    wait_error;
    mode = "next address held";
    if (late) begin
      mode = "next address in the last cycle";
    end

    // each link read must differ from the one before it, or a stale answer would pass
    previous_link = -1;
    foreach (chain_kind[i]) begin
      if (chain_kind[i] == CHAIN_LINK) begin
        if (previous_link >= 0 && chain_value[i] === chain_value[previous_link]) begin
          fail($sformatf("chain: link reads %0d and %0d expect the same value %h", previous_link, i, chain_value[i]));
        end
        previous_link = i;
      end
    end

    @(negedge hclk);
    chain_drive(0, 1'b0);
    @(posedge hclk);
    foreach (chain_kind[i]) begin
      #1;
      ahb_hwdata = chain_write[i] ? chain_value[i] : '1;
      chain_drive(i + 1, late);
      waits = 0;
      error_first = 1'b0;
      wait_error = 1'b0;
      forever begin
        if (late && ahb_hreadyout) begin
          chain_drive(i + 1, 1'b0);
        end
        @(posedge hclk);
        if (ahb_hreadyout || waits > 100) begin
          break;
        end
        if (ahb_hresp && waits == 0) begin
          error_first = 1'b1;
        end else if (ahb_hresp) begin
          wait_error = 1'b1;
        end
        waits++;
        #1;
      end
      case (chain_kind[i])
        CHAIN_ERROR: begin
          if (!ahb_hresp || !error_first || waits != 1) begin
            fail($sformatf("chain (%s): %s after %s gave resp %b after %0d waits, not a two-cycle ERROR", mode,
                           chain_name(i), chain_name(i - 1), ahb_hresp, waits));
          end
        end
        CHAIN_LINK: begin
          if (ahb_hresp || error_first || wait_error || waits < 1 || waits > 64) begin
            fail($sformatf("chain (%s): %s after %s gave resp %b after %0d waits", mode, chain_name(i),
                           chain_name(i - 1), ahb_hresp, waits));
          end else if (ahb_hrdata !== chain_value[i]) begin
            string source;
            source = "";
            for (int j = i - 1; j >= 0 && source == ""; j--) begin
              if (chain_kind[j] == CHAIN_LINK && chain_value[j] === ahb_hrdata) begin
                source = $sformatf(", the value of the earlier link read of %h", chain_address[j]);
              end
            end
            fail($sformatf("chain (%s): %s after %s ended OKAY with %h%s, its own value is %h", mode, chain_name(i),
                           chain_name(i - 1), ahb_hrdata, source, chain_value[i]));
          end
          if (i > 0 && chain_kind[i-1] == CHAIN_ERROR) begin
            link_after_error++;
          end
          if (i > 0 && chain_kind[i-1] == CHAIN_LINK) begin
            link_after_link++;
          end
        end
        default: begin
          if (ahb_hresp || waits != 0 || (chain_kind[i] == CHAIN_LOCAL && ahb_hrdata !== chain_value[i])) begin
            fail($sformatf("chain (%s): %s after %s gave resp %b after %0d waits, data %h", mode, chain_name(i),
                           chain_name(i - 1), ahb_hresp, waits, ahb_hrdata));
          end
        end
      endcase
    end
    #1;
    chain_drive(chain_kind.size(), 1'b0);
    chain_kind.delete();
    chain_write.delete();
    chain_address.delete();
    chain_size.delete();
    chain_value.delete();
  endtask

  // link reads in the second cycle of each kind of ERROR and after OKAY link reads
  task automatic link_chain(input bit late);
    chain_add(CHAIN_LINK, 1'b0, ADDR_CORRECTED, 3'b010, corrected_count);
    chain_add(CHAIN_ERROR, 1'b0, ADDR_CTRL + 12'd2, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY + 12'h014, 3'b010, history_value(9'd5));
    chain_add(CHAIN_ERROR, 1'b0, ADDR_ID, 3'b000, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_CRC_FAILS, 3'b010, crc_fail_count);
    chain_add(CHAIN_ERROR, 1'b1, ADDR_ID, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY + 12'h018, 3'b010, history_value(9'd6));
    chain_add(CHAIN_ERROR, 1'b1, ADDR_CORRECTED, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_DROPPED, 3'b010, dropped_count);
    chain_add(CHAIN_ERROR, 1'b1, ADDR_HISTORY + 12'h020, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY + 12'h01C, 3'b010, history_value(9'd7));
    chain_add(CHAIN_ERROR, 1'b0, 12'h030, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_UNCORRECTABLE, 3'b010, uncorrectable_count);
    chain_add(CHAIN_ERROR, 1'b1, 12'h600, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_FREQ_WORD, 3'b010, {16'd0, freq_word});
    chain_add(CHAIN_ERROR, 1'b0, ADDR_HISTORY + 12'h021, 3'b010, '0);
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY + 12'h020, 3'b010, history_value(9'd8));
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY + 12'h024, 3'b010, history_value(9'd9));
    chain_add(CHAIN_LINK, 1'b0, ADDR_FAIL_COUNT, 3'b010, {6'd0, window_fill, 6'd0, window_count});
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY_PTR, 3'b010, {history_wrapped, 22'd0, history_pointer});
    chain_add(CHAIN_LOCAL, 1'b0, ADDR_ID, 3'b010, ID_VALUE);
    chain_add(CHAIN_LINK, 1'b0, ADDR_CORRECTED, 3'b010, corrected_count);
    chain_add(CHAIN_WRITE, 1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h0000_003F);
    chain_add(CHAIN_LINK, 1'b0, ADDR_HISTORY + 12'h028, 3'b010, history_value(9'd10));
    run_chain(late);
  endtask

  // outputs never unknown after reset
  always @(posedge hclk) begin
    if (ahb_hresetn === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq})) begin
      fail("unknown bus output");
    end
  end

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #100us;
    $fatal(1, "FAIL tb_ahb_regs: no end after 100 us");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL tb_ahb_regs: run ended before the verdict");
    end
  end

  initial begin
    logic [31:0] value;
    logic resp;
    int waits;

    #1;
    rst_link_n = 1'b0;
    rst_ref_n = 1'b0;
    link_datapath_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    rst_link_n = 1'b1;
    rst_ref_n = 1'b1;
    link_datapath_rst_n = 1'b1;

    // host reset ends, a transfer in the very next cycle
    @(posedge hclk);
    #1 ahb_hresetn = 1'b1;
    read_expect("first cycle", ADDR_ID, ID_VALUE);
    read_error("link read before the handshake is up", ADDR_CORRECTED);

    // reset values
    read_expect("ctrl reset", ADDR_CTRL, 32'h0000_0F00);
    read_expect("threshold reset", ADDR_FAIL_THRESHOLD, 32'd16);
    read_expect("fallback reset", ADDR_FALLBACK_FRAMES, 32'd64);
    read_expect("timeout reset", ADDR_LOCK_TIMEOUT, 32'd1024);
    read_expect("gain reset", ADDR_CDR_GAIN, {16'd0, CDR_GAIN_RESET});
    read_expect("status", ADDR_STATUS, {16'd0, 8'h35, 4'hA, 1'b0, 1'b0, 1'b1, 1'b1});
    read_expect("retrains", ADDR_RETRAINS, {16'd1, 16'd2});

    // writes and read-back
    write(ADDR_CTRL, 32'h0000_0512);
    read_expect("ctrl", ADDR_CTRL, 32'h0000_0502);
    if (rate_mode !== 2'd2 || lane_enable !== 4'h5 || return_full_toggle !== 1'b1) begin
      fail("ctrl outputs");
    end
    write(ADDR_FAIL_THRESHOLD, 32'hFFFF_F123);
    write(ADDR_FALLBACK_FRAMES, 32'h0000_0033);
    write(ADDR_LOCK_TIMEOUT, 32'h0001_0400);
    write(ADDR_CDR_GAIN, 32'h0000_4321);
    @(negedge hclk);
    if (fail_threshold !== 10'h123 || fallback_frames !== 10'h33 || lock_timeout !== 16'h0400 || cdr_gain !== 16'h4321) begin
      fail("configuration outputs");
    end
    write_read(ADDR_IRQ_ENABLE, 32'h0000_003F, 32'h0000_003F);
    write_read(ADDR_CTRL, 32'h0000_0F01, 32'h0000_0F01);

    // errors
    read_error("byte read", ADDR_ID, 3'b000);
    read_error("unaligned", ADDR_CTRL + 12'd2);
    read_error("unmapped", 12'h030);
    read_error("unmapped high", 12'h7FC);
    write(ADDR_ID, 32'h1, 1'b1);
    write(ADDR_CORRECTED, 32'h1, 1'b1);
    write(ADDR_HISTORY, 32'h1, 1'b1);

    // interrupts from toggles
    @(negedge link_clk);
    crc_fail_toggle = 1'b1;
    overflow_toggle = 1'b1;
    @(negedge hclk);
    retrain_toggle = 1'b1;
    repeat (6) @(posedge hclk);
    read_expect("irq status", ADDR_IRQ_STATUS, 32'h0000_0023);
    if (!irq) begin
      fail("irq low");
    end
    write(ADDR_IRQ_STATUS, 32'h0000_0021);
    read_expect("irq cleared", ADDR_IRQ_STATUS, 32'h0000_0002);
    write(ADDR_IRQ_ENABLE, 32'h0000_0001);
    repeat (2) @(posedge hclk);
    if (irq) begin
      fail("irq with the pending bit masked");
    end
    write(ADDR_IRQ_STATUS, 32'h0000_003F);
    write(ADDR_IRQ_ENABLE, 32'h0000_003F);

    // link reads
    wait_link_ready();
    check_link_counters("running");

    // back-to-back transfers, link reads in the second ERROR cycle
    link_chain(1'b0);
    link_chain(1'b1);
    if (link_after_error != 16 || link_after_link != 6) begin
      fail($sformatf("chain: %0d link reads after an ERROR and %0d after a link read, expected 16 and 6", link_after_error,
                     link_after_link));
    end
    $display("chain: %0d link reads in the second cycle of an ERROR, %0d after a link read", link_after_error,
             link_after_link);

    // link datapath reset: error at once, readable again after it ends
    @(negedge link_clk);
    link_datapath_rst_n = 1'b0;
    read_error("link read in link reset", ADDR_CORRECTED);
    read_expect("local read in link reset", ADDR_ID, ID_VALUE);
    @(negedge link_clk);
    link_datapath_rst_n = 1'b1;
    read_error("link read just after link reset", ADDR_DROPPED);
    wait_link_ready();
    check_link_counters("after link reset");

    // link reset during a pending history read
    history_delay = 40;
    fork
      read_error("history read cut by link reset", ADDR_HISTORY + 12'h010);
      begin
        repeat (10) @(posedge hclk);
        #3 link_datapath_rst_n = 1'b0;
        repeat (5) @(posedge hclk);
        #3 link_datapath_rst_n = 1'b1;
      end
    join
    history_delay = 3;
    wait_link_ready();
    check_link_counters("after a cut read");

    // no answer while the link clock is stopped, then a late answer is not taken
    link_running = 1'b0;
    transfer(1'b0, ADDR_HISTORY + 12'h020, 3'b010, '0, value, resp, waits);
    if (!resp || waits < 63 || waits > 66) begin
      fail($sformatf("time-out: resp %b after %0d waits", resp, waits));
    end
    read_error("read while the old request is open", ADDR_CORRECTED);
    link_running = 1'b1;
    wait_link_ready();
    read_expect("first read after a late answer", ADDR_HISTORY + 12'h024, history_value(9'd9), 20);
    check_link_counters("after time-out");

    // host reset alone during a history read, a history read in the first cycle after
    history_delay = 5;
    fork
      begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ADDR_HISTORY + 12'h100;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (5) @(posedge hclk);
        #1 ahb_hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #1 ahb_hresetn = 1'b1;
      end
    join
    history_delay = 3;
    read_error("history read in the first cycle after host reset", ADDR_HISTORY + 12'h104);
    wait_link_ready();
    read_expect("history after host reset", ADDR_HISTORY + 12'h108, history_value(9'h42), 20);
    read_expect("ctrl after host reset", ADDR_CTRL, 32'h0000_0F00);
    read_expect("no irq after host reset", ADDR_IRQ_STATUS, 32'h0);
    check_link_counters("after host reset");

    // link port reset alone: no spurious interrupt
    write(ADDR_IRQ_STATUS, 32'h0000_003F);
    @(negedge link_clk);
    rst_link_n = 1'b0;
    link_datapath_rst_n = 1'b0;
    crc_fail_toggle = 1'b0;
    overflow_toggle = 1'b0;
    repeat (5) @(posedge hclk);
    rst_link_n = 1'b1;
    link_datapath_rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    read_expect("no irq after link reset", ADDR_IRQ_STATUS, 32'h0);

    // reference reset alone
    rst_ref_n = 1'b0;
    retrain_toggle = 1'b0;
    retrain_count_gray = 16'h0;
    fallback_count_gray = 16'h0;
    // the count receivers see rst_ref_n through two hclk flops after its own synchronizer
    repeat (4) @(posedge hclk);
    read_expect("retrains in reference reset", ADDR_RETRAINS, 32'h0);
    rst_ref_n = 1'b1;
    repeat (10) @(posedge hclk);
    read_expect("no irq after reference reset", ADDR_IRQ_STATUS, 32'h0);
    @(negedge hclk);
    lock_lost_toggle = 1'b1;
    repeat (6) @(posedge hclk);
    read_expect("lock lost", ADDR_IRQ_STATUS, 32'h0000_0008);
    wait_link_ready();
    check_link_counters("end");

    // clock_lost in STATUS bit 15 with the rest of the link_ctrl state
    @(negedge hclk);
    control_state = 8'hB5;
    repeat (6) @(posedge hclk);
    read_expect("status with clock_lost", ADDR_STATUS, {16'd0, 8'hB5, 4'hA, 1'b0, 1'b0, 1'b1, 1'b1});
    @(negedge hclk);
    control_state = 8'h35;
    repeat (6) @(posedge hclk);
    read_expect("status after clock_lost", ADDR_STATUS, {16'd0, 8'h35, 4'hA, 1'b0, 1'b0, 1'b1, 1'b1});

    // clock-loss event: seven enable bits, the bit within eight hclk cycles, W1C and irq
    write(ADDR_IRQ_STATUS, 32'h0000_007F);
    write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect("irq enable width", ADDR_IRQ_ENABLE, 32'h0000_007F);
    read_expect("no event before the clock loss", ADDR_IRQ_STATUS, 32'h0);
    write(ADDR_IRQ_ENABLE, 32'h0000_0040);
    for (int offset = 1; offset < 20; offset += 6) begin
      @(posedge hclk);
      #(offset) clock_loss_toggle = !clock_loss_toggle;
      waits = 0;
      while (!irq && waits < 12) begin
        @(posedge hclk);
        #1;
        waits++;
      end
      if (!irq || waits > 8) begin
        fail($sformatf("clock loss at offset %0d ns: irq %b after %0d hclk cycles", offset, irq, waits));
      end
      read_expect("clock loss", ADDR_IRQ_STATUS, 32'h0000_0040);
      write(ADDR_IRQ_STATUS, 32'h0000_003F);
      read_expect("clock loss kept by other bits' clear", ADDR_IRQ_STATUS, 32'h0000_0040);
      if (!irq) begin
        fail("irq fell on a clear of other bits");
      end
      write(ADDR_IRQ_STATUS, 32'h0000_0040);
      #1;
      if (irq) begin
        fail("irq still high after the clock-loss clear");
      end
      read_expect("clock loss cleared", ADDR_IRQ_STATUS, 32'h0);
    end

    // clock loss masked, then enabled while pending
    write(ADDR_IRQ_ENABLE, 32'h0000_003F);
    @(negedge hclk);
    clock_loss_toggle = !clock_loss_toggle;
    repeat (8) @(posedge hclk);
    #1;
    if (irq) begin
      fail("irq from a masked clock loss");
    end
    read_expect("masked clock loss", ADDR_IRQ_STATUS, 32'h0000_0040);
    write(ADDR_IRQ_ENABLE, 32'h0000_0040);
    #1;
    if (!irq) begin
      fail("irq low after enabling a pending clock loss");
    end
    write(ADDR_IRQ_STATUS, 32'h0000_0040);

    // clock loss with a retrain and a lock loss inside one hclk cycle
    @(posedge hclk);
    #4 clock_loss_toggle = !clock_loss_toggle;
    #3 retrain_toggle = !retrain_toggle;
    #3 lock_lost_toggle = !lock_lost_toggle;
    repeat (8) @(posedge hclk);
    read_expect("clock loss with other events", ADDR_IRQ_STATUS, 32'h0000_004A);
    write(ADDR_IRQ_STATUS, 32'h0000_007F);

    // reference reset alone with the clock-loss toggle high: no event
    if (clock_loss_toggle !== 1'b1) begin
      @(negedge hclk);
      clock_loss_toggle = 1'b1;
      repeat (8) @(posedge hclk);
      write(ADDR_IRQ_STATUS, 32'h0000_007F);
    end
    @(posedge hclk);
    #7 rst_ref_n = 1'b0;
    clock_loss_toggle = 1'b0;
    retrain_toggle = 1'b0;
    lock_lost_toggle = 1'b0;
    repeat (3) @(posedge hclk);
    #5 rst_ref_n = 1'b1;
    repeat (12) @(posedge hclk);
    #1;
    if (irq) begin
      fail("irq after a reference reset");
    end
    read_expect("no clock loss after reference reset", ADDR_IRQ_STATUS, 32'h0);
    @(negedge hclk);
    clock_loss_toggle = 1'b1;
    repeat (8) @(posedge hclk);
    read_expect("clock loss after reference reset", ADDR_IRQ_STATUS, 32'h0000_0040);
    write(ADDR_IRQ_STATUS, 32'h0000_0040);

    // link port reset alone, the clock-loss toggle high: no event, and a later one is seen
    @(negedge link_clk);
    rst_link_n = 1'b0;
    link_datapath_rst_n = 1'b0;
    repeat (5) @(posedge hclk);
    rst_link_n = 1'b1;
    link_datapath_rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    read_expect("no clock loss from a link reset", ADDR_IRQ_STATUS, 32'h0);
    @(negedge hclk);
    clock_loss_toggle = 1'b0;
    repeat (8) @(posedge hclk);
    read_expect("clock loss after a link reset", ADDR_IRQ_STATUS, 32'h0000_0040);
    write(ADDR_IRQ_STATUS, 32'h0000_0040);
    write(ADDR_IRQ_ENABLE, 32'h0);
    wait_link_ready();

    // every bit of both Gray counts, then counts across bit 12 and the top bit
    for (int i = 0; i < 16; i++) begin
      retrain_count_gray = 16'(1) << (15 - i);
      fallback_count_gray = 16'(1) << i;
      repeat (4) @(posedge hclk);
      read_counts($sformatf("gray bit %0d", i), binary(retrain_count_gray),
                  binary(fallback_count_gray), 1'b0);
    end
    foreach (COUNT_STEPS[i]) begin
      retrain_count_gray = gray(~COUNT_STEPS[i]);
      fallback_count_gray = gray(COUNT_STEPS[i]);
      repeat (4) @(posedge hclk);
      read_counts($sformatf("count %h", COUNT_STEPS[i]), ~COUNT_STEPS[i], COUNT_STEPS[i], 1'b0);
    end

    // host reset alone with 4,096 fallbacks counted, RETRAINS read in its first cycle
    retrain_count_gray = gray(16'h1ABC);
    fallback_count_gray = gray(16'h1000);
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1 ahb_hresetn = 1'b1;
    read_counts("first cycle after host reset", 16'h1ABC, 16'h1000, 1'b1);
    repeat (4) @(posedge hclk);
    read_counts("after host reset", 16'h1ABC, 16'h1000, 1'b0);

    // link read pending at a link reset, the two crossings one hclk cycle apart in either order,
    // and without skew
    skewing = 1'b1;
    for (int order = 0; order < 3; order++) begin
      pending_read_at_reset(order, 1'b0);
      pending_read_at_reset(order, 1'b1);
    end
    skewing = 1'b0;
    release dut.u_link_up.d;
    release dut.u_answer_tag.d;

    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS tb_ahb_regs");
    end else begin
      $fatal(1, "FAIL tb_ahb_regs");
    end
    $finish;
  end

endmodule
