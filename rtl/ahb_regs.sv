module ahb_regs
  import milbank_rx_pkg::*;
(
  input  logic        scan_mode,
  input  logic        rst_link_n,
  input  logic        rst_ref_n,
  input  logic        link_datapath_rst_n,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  output logic [1:0]  rate_mode,
  output logic        return_full_toggle,
  output logic [3:0]  lane_enable,
  output logic [9:0]  fail_threshold,
  output logic [9:0]  fallback_frames,
  output logic [15:0] lock_timeout,
  output logic [15:0] cdr_gain,

  input  logic        frame_lock,
  input  logic        full_rate,
  input  logic        switching,
  input  logic [3:0]  lane_lock,
  input  logic [7:0]  control_state,
  input  logic [15:0] retrain_count_gray,
  input  logic [15:0] fallback_count_gray,

  input  logic        overflow_toggle,
  input  logic        uncorrectable_toggle,
  input  logic        crc_fail_toggle,
  input  logic        retrain_toggle,
  input  logic        fallback_toggle,
  input  logic        lock_lost_toggle,
  input  logic        clock_loss_toggle,

  input  logic        link_clk,
  input  logic [9:0]  window_count,
  input  logic [9:0]  window_fill,
  input  logic [8:0]  history_pointer,
  input  logic        history_wrapped,
  input  logic [31:0] corrected_count,
  input  logic [31:0] uncorrectable_count,
  input  logic [31:0] crc_fail_count,
  input  logic [31:0] dropped_count,
  input  logic [15:0] freq_word,
  output logic        history_read_start,
  output logic [8:0]  history_read_row,
  input  logic        history_read_valid,
  input  logic [31:0] history_read_data
);

  typedef enum logic [1:0] {
    RESPONSE_OKAY  = 2'd0,
    ERROR_FIRST    = 2'd1,
    ERROR_SECOND   = 2'd2,
    LINK_WAIT      = 2'd3
  } response_t;

  typedef enum logic [1:0] {
    SERVE_IDLE     = 2'd0,
    SERVE_COUNTER  = 2'd1,
    SERVE_HISTORY  = 2'd2,
    SERVE_RESPOND  = 2'd3
  } serve_t;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ahb-lite releases hresetn on an hclk edge, and a transfer may start in the very next
  // cycle, so the bus side uses it directly and its release is timed as an AHB input.
  logic host_rst_n;

  assign host_rst_n = ahb_hresetn;

  // resets of the crossings
  // A reset of another domain is caught at once by a reset synchronizer of the receiving clock
  // and reaches the registers that it leaves running only through two more flops, as a
  // synchronous clear on clock edges.
  logic link_end_rst_n;
  logic host_caught_n;
  logic link_caught_n;
  logic ref_caught_n;
  logic host_in_reset;
  logic link_in_reset;
  logic ref_in_reset;

  reset_sync u_link_end_reset (
    .clk       (link_clk),
    .arst_n    (link_datapath_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_end_rst_n)
  );

  reset_sync u_host_link_reset (
    .clk       (link_clk),
    .arst_n    (ahb_hresetn),
    .scan_mode (scan_mode),
    .rst_n     (host_caught_n)
  );

  sync_bit u_host_in_link (.clk(link_clk), .rst_n(link_end_rst_n), .d(!host_caught_n), .q(host_in_reset));

  reset_sync u_link_event_reset (
    .clk       (hclk),
    .arst_n    (rst_link_n),
    .scan_mode (scan_mode),
    .rst_n     (link_caught_n)
  );

  reset_sync u_ref_event_reset (
    .clk       (hclk),
    .arst_n    (rst_ref_n),
    .scan_mode (scan_mode),
    .rst_n     (ref_caught_n)
  );

  sync_bit u_link_in_host (.clk(hclk), .rst_n(host_rst_n), .d(!link_caught_n), .q(link_in_reset));
  sync_bit u_ref_in_host (.clk(hclk), .rst_n(host_rst_n), .d(!ref_caught_n), .q(ref_in_reset));

  // host end of the link handshake
  logic       link_alive;
  logic       link_up_seen;
  logic       host_end_q;
  logic       host_end_rst_n;
  logic       host_ready;
  logic       request_tag;
  logic       answer_tag;
  logic       answer_tag_seen;
  logic [9:0] link_word;
  logic [31:0] answer_data;

  sync_bit u_link_up (.clk(hclk), .rst_n(host_rst_n), .d(link_alive), .q(link_up_seen));

  // the host end leaves reset on an hclk edge one cycle after the link end is seen running
  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_end_q <= 1'b0;
      host_ready <= 1'b0;
    end else begin
      host_end_q <= link_up_seen;
      host_ready <= host_end_q && link_up_seen;
    end
  end

  assign host_end_rst_n = scan_mode ? ahb_hresetn : host_end_q;

  // A link-end reset clears link_alive and answer_tag together, and the two first stages can
  // resolve a cycle apart. The tag therefore takes one stage more, so a cleared tag is seen only
  // with the link already seen down and never matches a pending request.
  sync_bit #(
    .STAGES (3)
  ) u_answer_tag (
    .clk   (hclk),
    .rst_n (host_end_rst_n),
    .d     (answer_tag),
    .q     (answer_tag_seen)
  );

  // bus decode
  logic        transfer;
  logic        aligned;
  logic        local_read;
  logic        local_write;
  logic        link_read;
  logic [11:0] address;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign aligned = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign address = {ahb_haddr[11:2], 2'b00};

  always_comb begin
    local_write = 1'b0;
    local_read = 1'b0;
    link_read = 1'b0;
    case (address)
      ADDR_CTRL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_FAIL_THRESHOLD, ADDR_FALLBACK_FRAMES,
      ADDR_LOCK_TIMEOUT, ADDR_CDR_GAIN: begin
        local_write = 1'b1;
        local_read = 1'b1;
      end
      ADDR_ID, ADDR_STATUS, ADDR_RETRAINS: begin
        local_read = 1'b1;
      end
      ADDR_FAIL_COUNT, ADDR_HISTORY_PTR, ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_CRC_FAILS,
      ADDR_DROPPED, ADDR_FREQ_WORD: begin
        link_read = 1'b1;
      end
      default: begin
        link_read = address[11];
      end
    endcase
  end

  // register writes take effect at the end of the data phase
  logic        write_pending;
  logic [11:0] write_address;

  logic [1:0]  rate_mode_next;
  logic [3:0]  lane_enable_next;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_enable_next;
  logic [IRQ_BITS-1:0] irq_events;
  logic [9:0]  fail_threshold_next;
  logic [9:0]  fallback_frames_next;
  logic [15:0] lock_timeout_next;
  logic [15:0] cdr_gain_next;
  logic        return_write;

  always_comb begin
    rate_mode_next = rate_mode;
    lane_enable_next = lane_enable;
    irq_status_next = irq_status | irq_events;
    irq_enable_next = irq_enable;
    fail_threshold_next = fail_threshold;
    fallback_frames_next = fallback_frames;
    lock_timeout_next = lock_timeout;
    cdr_gain_next = cdr_gain;
    return_write = 1'b0;
    if (write_pending) begin
      case (write_address)
        ADDR_CTRL: begin
          rate_mode_next = ahb_hwdata[1:0];
          lane_enable_next = ahb_hwdata[11:8];
          return_write = ahb_hwdata[4];
        end
        ADDR_IRQ_STATUS: begin
          irq_status_next = (irq_status & ~ahb_hwdata[IRQ_BITS-1:0]) | irq_events;
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_next = ahb_hwdata[IRQ_BITS-1:0];
        end
        ADDR_FAIL_THRESHOLD: begin
          fail_threshold_next = ahb_hwdata[9:0];
        end
        ADDR_FALLBACK_FRAMES: begin
          fallback_frames_next = ahb_hwdata[9:0];
        end
        ADDR_LOCK_TIMEOUT: begin
          lock_timeout_next = ahb_hwdata[15:0];
        end
        ADDR_CDR_GAIN: begin
          cdr_gain_next = ahb_hwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      rate_mode <= RATE_AUTO;
      lane_enable <= LANE_ENABLE_RESET;
      irq_status <= '0;
      irq_enable <= '0;
      fail_threshold <= FAIL_THRESHOLD_RESET;
      fallback_frames <= FALLBACK_FRAMES_RESET;
      lock_timeout <= LOCK_TIMEOUT_RESET;
      cdr_gain <= CDR_GAIN_RESET;
      irq <= 1'b0;
    end else begin
      rate_mode <= rate_mode_next;
      lane_enable <= lane_enable_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      fail_threshold <= fail_threshold_next;
      fallback_frames <= fallback_frames_next;
      lock_timeout <= lock_timeout_next;
      cdr_gain <= cdr_gain_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // return request to clk_ref
  // Writes in consecutive cycles would move a plain toggle twice inside one clk_ref sample, so
  // it moves at most once every five hclk cycles, two clk_ref periods and the 10 ns bound.
  event_toggle #(
    .HOLD_CYCLES (5)
  ) u_return_event (
    .clk    (hclk),
    .rst_n  (host_rst_n),
    .pulse  (return_write),
    .toggle (return_full_toggle)
  );

  // status levels
  logic       frame_lock_seen;
  logic       full_rate_seen;
  logic       switching_seen;
  logic [3:0] lane_lock_seen;
  logic [7:0] state_seen;
  logic [7:0] state_previous;
  logic [7:0] state_stable;

  sync_bit u_frame_lock (.clk(hclk), .rst_n(host_rst_n), .d(frame_lock), .q(frame_lock_seen));
  sync_bit u_full_rate (.clk(hclk), .rst_n(host_rst_n), .d(full_rate), .q(full_rate_seen));
  sync_bit u_switching (.clk(hclk), .rst_n(host_rst_n), .d(switching), .q(switching_seen));

  for (genvar i = 0; i < 4; i++) begin : g_lane_lock
    sync_bit u_sync (.clk(hclk), .rst_n(host_rst_n), .d(lane_lock[i]), .q(lane_lock_seen[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_state
    sync_bit u_sync (.clk(hclk), .rst_n(host_rst_n), .d(control_state[i]), .q(state_seen[i]));
  end

  // the state bits cross separately, so a value is shown once two samples agree
  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state_previous <= '0;
      state_stable <= '0;
    end else begin
      state_previous <= state_seen;
      if (state_previous == state_seen) begin
        state_stable <= state_seen;
      end
    end
  end

  // counts from the reference domain, gray coded
  // rst_ref_n clears every bit at once, so the counts read zero until the cleared bits have
  // crossed
  logic [15:0] retrain_gray_seen;
  logic [15:0] fallback_gray_seen;
  logic [31:0] retrains;

  for (genvar i = 0; i < 16; i++) begin : g_counts
    sync_bit #(.STAGES(3)) u_retrain (.clk(hclk), .rst_n(host_rst_n), .d(retrain_count_gray[i]), .q(retrain_gray_seen[i]));
    sync_bit #(.STAGES(3)) u_fallback (.clk(hclk), .rst_n(host_rst_n), .d(fallback_count_gray[i]), .q(fallback_gray_seen[i]));
  end

  // event toggles
  logic [2:0] link_seen;
  logic [2:0] link_previous;
  logic [3:0] ref_seen;
  logic [3:0] ref_previous;
  logic [2:0] link_settle;
  logic [2:0] ref_settle;
  logic       link_armed;
  logic       ref_armed;
  logic [2:0] link_events;
  logic [3:0] ref_events;

  // The toggles take three stages, so a change that a sending domain's reset causes is seen no
  // earlier than that reset.
  sync_bit #(.STAGES(3)) u_overflow (.clk(hclk), .rst_n(host_rst_n), .d(overflow_toggle), .q(link_seen[0]));
  sync_bit #(.STAGES(3)) u_uncorrectable (.clk(hclk), .rst_n(host_rst_n), .d(uncorrectable_toggle), .q(link_seen[1]));
  sync_bit #(.STAGES(3)) u_crc_fail (.clk(hclk), .rst_n(host_rst_n), .d(crc_fail_toggle), .q(link_seen[2]));
  sync_bit #(.STAGES(3)) u_retrain (.clk(hclk), .rst_n(host_rst_n), .d(retrain_toggle), .q(ref_seen[0]));
  sync_bit #(.STAGES(3)) u_fallback (.clk(hclk), .rst_n(host_rst_n), .d(fallback_toggle), .q(ref_seen[1]));
  sync_bit #(.STAGES(3)) u_lock_lost (.clk(hclk), .rst_n(host_rst_n), .d(lock_lost_toggle), .q(ref_seen[2]));
  sync_bit #(.STAGES(3)) u_clock_loss (.clk(hclk), .rst_n(host_rst_n), .d(clock_loss_toggle), .q(ref_seen[3]));

  // events are ignored while the sending domain's reset is seen, and until the synchronisers
  // have refilled after it or after ahb_hresetn
  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      link_previous <= '0;
      link_settle <= '0;
    end else begin
      link_previous <= link_seen;
      if (link_in_reset) begin
        link_settle <= '0;
      end else if (!link_armed) begin
        link_settle <= link_settle + 3'd1;
      end
    end
  end

  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ref_previous <= '0;
      ref_settle <= '0;
    end else begin
      ref_previous <= ref_seen;
      if (ref_in_reset) begin
        ref_settle <= '0;
      end else if (!ref_armed) begin
        ref_settle <= ref_settle + 3'd1;
      end
    end
  end

  assign link_armed = !link_in_reset && link_settle == 3'd4;
  assign ref_armed = !ref_in_reset && ref_settle == 3'd4;
  assign retrains = ref_armed ? {gray_to_binary(fallback_gray_seen), gray_to_binary(retrain_gray_seen)} : '0;
  assign link_events = link_armed ? link_seen ^ link_previous : 3'd0;
  assign ref_events = ref_armed ? ref_seen ^ ref_previous : 4'd0;

  always_comb begin
    irq_events = '0;
    irq_events[IRQ_OVERFLOW] = link_events[0];
    irq_events[IRQ_UNCORRECTABLE] = link_events[1];
    irq_events[IRQ_CRC_FAIL] = link_events[2];
    irq_events[IRQ_RETRAIN] = ref_events[0];
    irq_events[IRQ_FALLBACK] = ref_events[1];
    irq_events[IRQ_LOCK_LOST] = ref_events[2];
    irq_events[IRQ_CLOCK_LOSS] = ref_events[3];
  end

  // ID revision bits
  // Each of ID bits 15:0 comes from a tie cell of its own, so that a later revision can change
  // a bit by moving one contact in metal. Synthesis and layout keep the cells and their nets.
  logic [15:0] id_revision;

  for (genvar id_bit = 0; id_bit < 16; id_bit++) begin : g_id_tie
    logic tie_high;
    logic tie_low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (tie_high),
      .LO (tie_low)
    );

    assign id_revision[id_bit] = ID_VALUE[id_bit] ? tie_high : tie_low;
  end

  // local read data, with this cycle's write already applied
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (address)
      ADDR_ID: local_data = {ID_VALUE[31:16], id_revision};
      ADDR_CTRL: local_data = {20'd0, lane_enable_next, 6'd0, rate_mode_next};
      ADDR_STATUS: local_data = {16'd0, state_stable, lane_lock_seen, switching_seen, !link_up_seen, full_rate_seen,
                                 frame_lock_seen};
      ADDR_IRQ_STATUS: local_data = {25'd0, irq_status_next};
      ADDR_IRQ_ENABLE: local_data = {25'd0, irq_enable_next};
      ADDR_FAIL_THRESHOLD: local_data = {22'd0, fail_threshold_next};
      ADDR_FALLBACK_FRAMES: local_data = {22'd0, fallback_frames_next};
      ADDR_LOCK_TIMEOUT: local_data = {16'd0, lock_timeout_next};
      ADDR_CDR_GAIN: local_data = {16'd0, cdr_gain_next};
      ADDR_RETRAINS: local_data = retrains;
      default: local_data = '0;
    endcase
  end

  // bus responses
  response_t response;
  logic [5:0] wait_count;
  logic       tags_agree;

  // both ends running and the last answer seen
  assign tags_agree = host_ready && link_up_seen && answer_tag_seen == request_tag;

  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      response <= RESPONSE_OKAY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
      wait_count <= '0;
    end else begin
      write_pending <= 1'b0;
      case (response)
        ERROR_FIRST: begin
          response <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        LINK_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (tags_agree) begin
            response <= RESPONSE_OKAY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= answer_data;
          end else if (!link_up_seen || wait_count == 6'(LINK_READ_TIMEOUT - 1)) begin
            response <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          response <= RESPONSE_OKAY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (!aligned || (ahb_hwrite ? !local_write : !(local_read || link_read))) begin
              response <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (ahb_hwrite) begin
              write_pending <= 1'b1;
              write_address <= address;
            end else if (local_read) begin
              ahb_hrdata <= local_data;
            end else if (tags_agree) begin
              response <= LINK_WAIT;
              ahb_hreadyout <= 1'b0;
              wait_count <= '0;
            end else begin
              response <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // request toggle and word address, held until answered
  always_ff @(posedge hclk or negedge host_end_rst_n) begin
    if (!host_end_rst_n) begin
      request_tag <= 1'b0;
      link_word <= '0;
    end else if ((response == RESPONSE_OKAY || response == ERROR_SECOND) && transfer && aligned && !ahb_hwrite
                 && link_read && tags_agree) begin
      request_tag <= !request_tag;
      link_word <= ahb_haddr[11:2];
    end
  end

  // link end of the handshake
  logic       request_tag_seen;
  logic [9:0] link_word_seen;
  serve_t     serve;
  logic [8:0] serve_row;
  logic [31:0] counter_data;

  // The word address crosses in two stages and the tag in three, so the word is settled when
  // the tag is seen. An AHB reset clears both, and the tag's change is seen no earlier than
  // the reset.
  sync_bit #(.STAGES(3)) u_request_tag (.clk(link_clk), .rst_n(link_end_rst_n), .d(request_tag), .q(request_tag_seen));

  for (genvar i = 0; i < 10; i++) begin : g_link_word
    sync_bit u_sync (.clk(link_clk), .rst_n(link_end_rst_n), .d(link_word[i]), .q(link_word_seen[i]));
  end

  always_comb begin
    case (serve_row[2:0])
      3'd0: counter_data = {6'd0, window_fill, 6'd0, window_count};
      3'd1: counter_data = {history_wrapped, 22'd0, history_pointer};
      3'd2: counter_data = corrected_count;
      3'd3: counter_data = uncorrectable_count;
      3'd4: counter_data = crc_fail_count;
      3'd5: counter_data = dropped_count;
      3'd6: counter_data = {16'd0, freq_word};
      default: counter_data = '0;
    endcase
  end

  // a history read started before a reset of this end alone is answered within a few cycles,
  // so the end stays quiet for eight cycles to let such a stale answer pass.
  logic [2:0] quiet_count;

  always_ff @(posedge link_clk or negedge link_end_rst_n) begin
    if (!link_end_rst_n) begin
      quiet_count <= '0;
      link_alive <= 1'b0;
    end else if (host_in_reset) begin
      quiet_count <= '0;
      link_alive <= 1'b0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end else begin
      link_alive <= 1'b1;
    end
  end

  always_ff @(posedge link_clk or negedge link_end_rst_n) begin
    if (!link_end_rst_n) begin
      answer_tag <= 1'b0;
      serve <= SERVE_IDLE;
      serve_row <= '0;
      history_read_start <= 1'b0;
    end else if (host_in_reset) begin
      answer_tag <= 1'b0;
      serve <= SERVE_IDLE;
      serve_row <= '0;
      history_read_start <= 1'b0;
    end else begin
      history_read_start <= 1'b0;
      case (serve)
        SERVE_IDLE: begin
          if (link_alive && request_tag_seen != answer_tag) begin
            serve_row <= link_word_seen[8:0];
            if (link_word_seen[9]) begin
              serve <= SERVE_HISTORY;
              history_read_start <= 1'b1;
            end else begin
              serve <= SERVE_COUNTER;
            end
          end
        end

        SERVE_COUNTER: begin
          serve <= SERVE_RESPOND;
        end

        SERVE_HISTORY: begin
          if (history_read_valid) begin
            serve <= SERVE_RESPOND;
          end
        end

        default: begin
          serve <= SERVE_IDLE;
          answer_tag <= request_tag_seen;
        end
      endcase
    end
  end

  // answer data settles a cycle before the tag moves
  always_ff @(posedge link_clk) begin
    if (serve == SERVE_HISTORY && history_read_valid) begin
      answer_data <= history_read_data;
    end else if (serve == SERVE_COUNTER) begin
      answer_data <= counter_data;
    end
  end

  assign history_read_row = serve_row;

endmodule
