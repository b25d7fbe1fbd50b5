module link_ctrl
  import milbank_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_event_rst_n,
  input  logic        host_event_rst_n,

  input  logic        frame_lock,
  input  logic        link_port_rst_n,
  input  logic        datapath_rst_n,
  input  logic        exceed_toggle,
  input  logic        exceed_early_toggle,
  input  logic        hs_enabled,
  input  logic        ls_enabled,
  input  logic [1:0]  rate_mode,
  input  logic        return_full_toggle,
  input  logic [15:0] lock_timeout,
  input  logic        link_toggle,

  output logic        datapath_release,
  output logic        phy_rate_sel,
  output logic        sel_ls,
  output logic        clear_hs,
  output logic        clear_ls,
  output logic        clear_latch_hs,
  output logic        clear_latch_ls,
  output logic        switching,
  output logic [7:0]  state_code,
  output logic        retrain_toggle,
  output logic        fallback_toggle,
  output logic        lock_lost_toggle,
  output logic        clock_loss_toggle,
  output logic [15:0] retrain_count_gray,
  output logic [15:0] fallback_count_gray
);

  typedef enum logic [2:0] {
    RUN            = 3'd0,
    RETRAIN_ENTER  = 3'd1,
    RETRAIN_HOLD   = 3'd2,
    SWITCH_ENTER   = 3'd3,
    SWITCH_SELECT  = 3'd4,
    SWITCH_WAIT    = 3'd5,
    RELEASE        = 3'd6
  } state_t;

  function automatic logic [15:0] gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // level synchronisers
  logic frame_lock_seen;
  logic link_up_seen;
  logic datapath_up_seen;
  logic hs_seen;
  logic ls_seen;
  logic [1:0] mode_seen;
  logic toggle_seen;

  // A link reset is caught at once by u_link_up, which link_event_rst_n clears, and reaches the
  // sequencer only through two more flops, so it acts on clk_ref edges alone. The levels that a
  // link reset changes take three stages, so that none of its effects is seen before it.
  logic link_up_caught;

  sync_bit u_link_up (.clk(clk), .rst_n(link_event_rst_n), .d(link_port_rst_n), .q(link_up_caught));
  sync_bit u_link_up_seen (.clk(clk), .rst_n(rst_n), .d(link_up_caught), .q(link_up_seen));
  sync_bit #(.STAGES(3)) u_frame_lock (.clk(clk), .rst_n(rst_n), .d(frame_lock), .q(frame_lock_seen));
  sync_bit #(.STAGES(3)) u_datapath_up (.clk(clk), .rst_n(rst_n), .d(datapath_rst_n), .q(datapath_up_seen));
  sync_bit #(.STAGES(3)) u_hs_enabled (.clk(clk), .rst_n(rst_n), .d(hs_enabled), .q(hs_seen));
  sync_bit #(.STAGES(3)) u_ls_enabled (.clk(clk), .rst_n(rst_n), .d(ls_enabled), .q(ls_seen));
  sync_bit u_link_toggle (.clk(clk), .rst_n(rst_n), .d(link_toggle), .q(toggle_seen));
  sync_bit u_mode_0 (.clk(clk), .rst_n(rst_n), .d(rate_mode[0]), .q(mode_seen[0]));
  sync_bit u_mode_1 (.clk(clk), .rst_n(rst_n), .d(rate_mode[1]), .q(mode_seen[1]));

  // rate mode taken once two samples agree, because its two bits cross separately
  logic [1:0] mode_previous;
  logic [1:0] mode;
  logic       automatic_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_previous <= RATE_AUTO;
      mode <= RATE_AUTO;
    end else begin
      mode_previous <= mode_seen;
      if (mode_previous == mode_seen) begin
        mode <= mode_seen;
      end
    end
  end

  assign automatic_mode = mode == RATE_AUTO || mode == 2'd3;

  // toggle events from the link domain
  logic       exceed_seen;
  logic       exceed_early_seen;
  logic       exceed_previous;
  logic       exceed_early_previous;
  logic [1:0] link_settle;
  logic       link_armed;
  logic       exceed_event;
  logic       exceed_early_event;

  sync_bit #(.STAGES(3)) u_exceed (.clk(clk), .rst_n(rst_n), .d(exceed_toggle), .q(exceed_seen));
  sync_bit #(.STAGES(3)) u_exceed_early (.clk(clk), .rst_n(rst_n), .d(exceed_early_toggle), .q(exceed_early_seen));

  // events are ignored while a link reset is seen and until the toggles it cleared have crossed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exceed_previous <= 1'b0;
      exceed_early_previous <= 1'b0;
      link_settle <= '0;
    end else begin
      exceed_previous <= exceed_seen;
      exceed_early_previous <= exceed_early_seen;
      if (!link_up_seen) begin
        link_settle <= '0;
      end else if (!link_armed) begin
        link_settle <= link_settle + 2'd1;
      end
    end
  end

  assign link_armed = link_up_seen && link_settle == 2'd3;
  assign exceed_event = link_armed && (exceed_seen != exceed_previous);
  assign exceed_early_event = link_armed && (exceed_early_seen != exceed_early_previous);

  // return request from the host
  // An AHB reset is caught by host_event_rst_n and resampled in the same way.
  logic       host_up_seen;
  logic       return_seen;
  logic       return_previous;
  logic [1:0] host_settle;
  logic       host_armed;
  logic       return_event;

  sync_bit u_host_up (.clk(clk), .rst_n(rst_n), .d(host_event_rst_n), .q(host_up_seen));
  sync_bit #(.STAGES(3)) u_return (.clk(clk), .rst_n(rst_n), .d(return_full_toggle), .q(return_seen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_previous <= 1'b0;
      host_settle <= '0;
    end else begin
      return_previous <= return_seen;
      if (!host_up_seen) begin
        host_settle <= '0;
      end else if (!host_armed) begin
        host_settle <= host_settle + 2'd1;
      end
    end
  end

  assign host_armed = host_up_seen && host_settle == 2'd3;
  assign return_event = host_armed && (return_seen != return_previous);

  // sequencer
  state_t      state;
  logic        full_rate;
  logic        target_full;
  logic [15:0] lock_timer;
  logic        lock_expired;
  logic        lock_retry;
  logic        retrained;
  logic        return_pending;
  logic        frame_lock_previous;
  logic [6:0]  wait_count;
  logic        clearing;
  logic        entered;
  logic        ack_timeout;
  logic        new_side_up;
  logic        old_side_down;
  logic        start_retrain;
  logic        start_fallback;
  logic        start_switch;
  logic        switch_full;
  logic        forced_switch;
  logic        start_loss;
  logic        wait_loss;
  logic        lose_clock;
  logic        loss_started;
  logic        ack_missed;
  logic        release_ready;
  logic        old_down;
  logic        shut_old;
  logic        side_clear;
  logic        clear_old;
  logic        clock_lost;
  logic        toggle_previous;
  logic [5:0]  quiet_count;
  logic        quiet_expired;
  logic [6:0]  ack_limit;
  logic [6:0]  clear_limit;
  logic [15:0] retrain_count;
  logic [15:0] fallback_count;

  // the acknowledge synchroniser reads as reset for its first cycles, so the request waits a
  // little first. A link clock that has stopped never acknowledges, so the wait is bounded,
  // and more tightly once the clock has been found lost.
  assign ack_limit = loss_started ? 7'(LOSS_WAIT_CYCLES) : 7'(ENABLE_CLEAR_CYCLES);
  assign clear_limit = ack_limit;
  assign entered = wait_count >= 7'd4;
  assign ack_timeout = wait_count == ack_limit;
  assign full_rate = phy_rate_sel;
  assign lock_expired = !frame_lock_seen && lock_timer == lock_timeout;
  assign new_side_up = target_full ? hs_seen : ls_seen;
  assign old_side_down = target_full ? !ls_seen : !hs_seen;
  assign forced_switch = (mode == RATE_FORCE_FULL && !full_rate) || (mode == RATE_FORCE_LOW && full_rate);

  // After an acknowledge time-out the acknowledge may still read the old release, so the
  // release waits until the datapath reset has been seen.
  assign release_ready = !ack_missed || !datapath_up_seen;

  // link clock monitor
  // The divider bit changes every 16 clk_link cycles. The count is held at zero outside RUN and
  // while the link port is in reset, which stops clk_link by itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      quiet_count <= '0;
    end else begin
      toggle_previous <= toggle_seen;
      if (state != RUN || !link_up_seen || toggle_seen != toggle_previous) begin
        quiet_count <= '0;
      end else if (!quiet_expired) begin
        quiet_count <= quiet_count + 6'd1;
      end
    end
  end

  assign quiet_expired = quiet_count == 6'(LOSS_CYCLES);
  assign start_loss = state == RUN && link_up_seen && quiet_expired;

  // waits on a word clock that end by time-out, each a loss of the awaited clock
  always_comb begin
    wait_loss = 1'b0;
    if (link_up_seen && wait_count == 7'(ENABLE_CLEAR_CYCLES)) begin
      case (state)
        RETRAIN_HOLD: wait_loss = !release_ready;
        SWITCH_WAIT: wait_loss = old_down && !(new_side_up && release_ready);
        RELEASE: wait_loss = !datapath_up_seen;
        default: wait_loss = 1'b0;
      endcase
    end
  end

  assign lose_clock = start_loss || wait_loss;
  assign shut_old = state == SWITCH_WAIT && !old_down && old_side_down && !clearing;

  // decisions while running
  always_comb begin
    start_retrain = 1'b0;
    start_fallback = 1'b0;
    start_switch = 1'b0;
    switch_full = 1'b0;
    if (state == RUN && link_up_seen && !quiet_expired) begin
      if (forced_switch) begin
        start_switch = 1'b1;
        switch_full = !full_rate;
      end else if (automatic_mode && return_pending && !full_rate) begin
        start_switch = 1'b1;
        switch_full = 1'b1;
      end else if (exceed_early_event && retrained && full_rate && automatic_mode) begin
        start_fallback = 1'b1;
      end else if (exceed_event || exceed_early_event) begin
        start_retrain = 1'b1;
      end else if (lock_expired && lock_retry && full_rate && automatic_mode) begin
        start_fallback = 1'b1;
      end else if (lock_expired) begin
        start_retrain = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWITCH_ENTER;
      target_full <= 1'b1;
      datapath_release <= 1'b0;
      phy_rate_sel <= 1'b1;
      sel_ls <= 1'b0;
      switching <= 1'b1;
      lock_timer <= '0;
      lock_retry <= 1'b0;
      retrained <= 1'b0;
      return_pending <= 1'b0;
      frame_lock_previous <= 1'b0;
      wait_count <= '0;
      clearing <= 1'b0;
      retrain_toggle <= 1'b0;
      fallback_toggle <= 1'b0;
      lock_lost_toggle <= 1'b0;
      clock_loss_toggle <= 1'b0;
      clock_lost <= 1'b0;
      loss_started <= 1'b0;
      ack_missed <= 1'b0;
      old_down <= 1'b0;
      retrain_count <= '0;
      fallback_count <= '0;
      retrain_count_gray <= '0;
      fallback_count_gray <= '0;
    end else begin
      frame_lock_previous <= frame_lock_seen;
      if (return_event) begin
        return_pending <= 1'b1;
      end
      if (ack_missed && !datapath_up_seen) begin
        ack_missed <= 1'b0;
      end

      case (state)
        RUN: begin
          if (!link_up_seen) begin
            lock_timer <= '0;
            lock_retry <= 1'b0;
            retrained <= 1'b0;
          end else begin
            if (frame_lock_seen) begin
              lock_timer <= '0;
              lock_retry <= 1'b0;
            end else begin
              lock_timer <= lock_timer + 16'd1;
            end
            if (frame_lock_previous && !frame_lock_seen) begin
              lock_lost_toggle <= !lock_lost_toggle;
            end
            if (!(automatic_mode && !full_rate)) begin
              return_pending <= return_event;
            end
          end

          wait_count <= '0;
          if (start_switch || start_fallback) begin
            state <= SWITCH_ENTER;
            target_full <= switch_full;
            switching <= 1'b1;
            datapath_release <= 1'b0;
            lock_timer <= '0;
            lock_retry <= 1'b0;
            retrained <= 1'b0;
            return_pending <= 1'b0;
          end else if (start_retrain) begin
            state <= RETRAIN_ENTER;
            datapath_release <= 1'b0;
            lock_timer <= '0;
            lock_retry <= lock_expired && full_rate;
            retrained <= 1'b1;
            retrain_toggle <= !retrain_toggle;
            retrain_count <= retrain_count + 16'd1;
            retrain_count_gray <= gray(retrain_count + 16'd1);
          end
          if (start_fallback) begin
            fallback_toggle <= !fallback_toggle;
            fallback_count <= fallback_count + 16'd1;
            fallback_count_gray <= gray(fallback_count + 16'd1);
          end
        end

        RETRAIN_ENTER: begin
          if (!ack_timeout) begin
            wait_count <= wait_count + 7'd1;
          end
          if (entered && (!datapath_up_seen || ack_timeout)) begin
            state <= RETRAIN_HOLD;
            wait_count <= '0;
            ack_missed <= datapath_up_seen;
          end
        end

        RETRAIN_HOLD: begin
          if (wait_count >= 7'(RETRAIN_HOLD_CYCLES - 1) && release_ready) begin
            state <= RELEASE;
            datapath_release <= 1'b1;
            wait_count <= '0;
          end else if (wait_count < 7'(RETRAIN_HOLD_CYCLES - 1) ||
                       (link_up_seen && wait_count != 7'(ENABLE_CLEAR_CYCLES))) begin
            wait_count <= wait_count + 7'd1;
          end
        end

        SWITCH_ENTER: begin
          if (!ack_timeout) begin
            wait_count <= wait_count + 7'd1;
          end
          if (entered && (!datapath_up_seen || ack_timeout)) begin
            state <= SWITCH_SELECT;
            phy_rate_sel <= target_full;
            wait_count <= '0;
            ack_missed <= datapath_up_seen;
            clearing <= old_side_down || !link_up_seen;
          end
        end

        SWITCH_SELECT: begin
          state <= SWITCH_WAIT;
          sel_ls <= !target_full;
        end

        SWITCH_WAIT: begin
          // an old enable that never falls has lost its clock, so it is cleared directly
          if (!old_down) begin
            if (old_side_down && (side_clear || (!clearing && link_up_seen))) begin
              old_down <= 1'b1;
              clearing <= 1'b0;
              wait_count <= '0;
            end else if (wait_count == clear_limit || !link_up_seen) begin
              clearing <= 1'b1;
            end else begin
              wait_count <= wait_count + 7'd1;
            end
          end else if (new_side_up && release_ready) begin
            state <= RELEASE;
            datapath_release <= 1'b1;
            old_down <= 1'b0;
            wait_count <= '0;
          end else if (!link_up_seen) begin
            wait_count <= '0;
          end else if (wait_count != 7'(ENABLE_CLEAR_CYCLES)) begin
            wait_count <= wait_count + 7'd1;
          end
        end

        RELEASE: begin
          if (datapath_up_seen) begin
            state <= RUN;
            switching <= 1'b0;
            lock_timer <= '0;
            clock_lost <= 1'b0;
            loss_started <= 1'b0;
          end else if (!link_up_seen) begin
            wait_count <= '0;
          end else if (wait_count != 7'(ENABLE_CLEAR_CYCLES)) begin
            wait_count <= wait_count + 7'd1;
          end
        end

        default: begin
          state <= SWITCH_ENTER;
          datapath_release <= 1'b0;
        end
      endcase

      // a lost link clock switches to the other rate in automatic mode and to a forced rate
      // that differs from the current one, and otherwise retrains, from RUN or from a wait
      // that timed out. Only a switch from full rate in automatic mode is a fallback.
      if (lose_clock) begin
        clock_lost <= 1'b1;
        clock_loss_toggle <= !clock_loss_toggle;
        loss_started <= 1'b1;
        ack_missed <= 1'b0;
        old_down <= 1'b0;
        clearing <= 1'b0;
        wait_count <= '0;
        datapath_release <= 1'b0;
        lock_timer <= '0;
        lock_retry <= 1'b0;
        if (automatic_mode || forced_switch) begin
          state <= SWITCH_ENTER;
          target_full <= !full_rate;
          switching <= 1'b1;
          retrained <= 1'b0;
          return_pending <= 1'b0;
          if (automatic_mode && full_rate) begin
            fallback_toggle <= !fallback_toggle;
            fallback_count <= fallback_count + 16'd1;
            fallback_count_gray <= gray(fallback_count + 16'd1);
          end
        end else begin
          state <= RETRAIN_ENTER;
          retrained <= 1'b1;
          retrain_toggle <= !retrain_toggle;
          retrain_count <= retrain_count + 16'd1;
          retrain_count_gray <= gray(retrain_count + 16'd1);
        end
      end
    end
  end

  // side clears of the old side, registered for the mux
  // An old side whose enable reads low before the select moves, or that a link reset met near
  // the move, may hold a select for itself from a clock that has stopped since, which the clock
  // would act on when it restarts. Such a side is cleared for one cycle with the select move,
  // or as soon as the link reset is seen. A stuck enable is cleared until it reads low.
  // A side's latch is cleared one cycle after its enable and synchronisers, so that a clock
  // which is running, or restarts meanwhile, has shut its latch through the low enable first.
  // The old side's latch also gets a one-cycle clear once its enable is seen low, which shuts
  // a latch left open by a clock that stopped high just after the enable fell.
  assign side_clear = clear_hs || clear_ls;
  assign clear_old = clearing &&
                     (state == SWITCH_SELECT || (state == SWITCH_WAIT && !(old_side_down && side_clear)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hs <= 1'b0;
      clear_ls <= 1'b0;
      clear_latch_hs <= 1'b0;
      clear_latch_ls <= 1'b0;
    end else begin
      clear_hs <= clear_old && !target_full;
      clear_ls <= clear_old && target_full;
      clear_latch_hs <= clear_hs || (shut_old && !target_full);
      clear_latch_ls <= clear_ls || (shut_old && target_full);
    end
  end

  // status for the host
  assign state_code = {clock_lost, return_pending, retrained, lock_retry, clearing, state};

endmodule
