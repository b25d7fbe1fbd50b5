module milbank_rx
  import milbank_rx_pkg::*;
(
  input  logic         clk_hs,
  input  logic         clk_ls,
  input  logic         rst_link_n,
  input  logic [127:0] phy_rx_data,
  input  logic [3:0]   phy_rx_early,
  input  logic [3:0]   phy_rx_late,
  output logic [27:0]  phy_pi_code,
  output logic [15:0]  phy_freq_word,
  output logic         phy_rate_sel,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         clk_ref,
  input  logic         rst_ref_n,

  input  logic         pclk,
  input  logic         pix_rst_n,
  output logic [95:0]  pix_data,
  output logic         pix_valid,
  output logic         pix_sof,
  input  logic         pix_ready
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // clocks
  logic clk_link;
  logic host_clk;
  logic pixel_clk;
  logic ref_clk;
  logic sel_ls;
  logic clear_hs;
  logic clear_ls;
  logic clear_latch_hs;
  logic clear_latch_ls;
  logic hs_enabled;
  logic ls_enabled;

  rx_clock_mux u_clock_mux (
    .clk_hs     (clk_hs),
    .clk_ls     (clk_ls),
    .sel_ls     (sel_ls),
    .rst_n      (rst_link_n),
    .clear_hs   (clear_hs),
    .clear_ls   (clear_ls),
    .clear_latch_hs (clear_latch_hs),
    .clear_latch_ls (clear_latch_ls),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .clk_link   (clk_link),
    .hs_enabled (hs_enabled),
    .ls_enabled (ls_enabled)
  );

  clock_scan_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_clk)
  );

  clock_scan_mux u_pclk_mux (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pixel_clk)
  );

  clock_scan_mux u_ref_mux (
    .clk       (clk_ref),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ref_clk)
  );

  // link resets
  logic link_port_rst_n;
  logic datapath_release;
  logic release_seen;
  logic datapath_run;
  logic datapath_rst_n;

  reset_sync u_link_reset (
    .clk       (clk_link),
    .arst_n    (rst_link_n),
    .scan_mode (scan_mode),
    .rst_n     (link_port_rst_n)
  );

  sync_bit u_release (
    .clk   (clk_link),
    .rst_n (link_port_rst_n),
    .d     (datapath_release),
    .q     (release_seen)
  );

  // the datapath reset follows the controller's request on clk_link edges only, and never
  // between a frame record's read and write
  logic record_busy;

  always_ff @(posedge clk_link or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      datapath_run <= 1'b0;
    end else begin
      datapath_run <= release_seen || (datapath_run && record_busy);
    end
  end

  assign datapath_rst_n = scan_mode ? rst_link_n : datapath_run;

  // link clock activity
  // The top bit changes every 16 clk_link cycles, slow enough for clk_ref to see each level.
  // It stands still in scan mode.
  logic [4:0] activity_count;

  always_ff @(posedge clk_link or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      activity_count <= '0;
    end else if (!scan_mode) begin
      activity_count <= activity_count + 5'd1;
    end
  end

  // reference domain resets
  logic ref_rst_n;
  logic ref_link_rst_n;
  logic ref_host_rst_n;

  reset_sync u_ref_reset (
    .clk       (ref_clk),
    .arst_n    (rst_ref_n),
    .scan_mode (scan_mode),
    .rst_n     (ref_rst_n)
  );

  reset_sync u_ref_link_reset (
    .clk       (ref_clk),
    .arst_n    (rst_ref_n && rst_link_n),
    .scan_mode (scan_mode),
    .rst_n     (ref_link_rst_n)
  );

  reset_sync u_ref_host_reset (
    .clk       (ref_clk),
    .arst_n    (rst_ref_n && ahb_hresetn),
    .scan_mode (scan_mode),
    .rst_n     (ref_host_rst_n)
  );

  // configuration from the registers
  logic [1:0]  rate_mode;
  logic        return_full_toggle;
  logic [3:0]  lane_enable;
  logic [3:0]  lane_enable_seen;
  logic [9:0]  fail_threshold;
  logic [9:0]  fallback_frames;
  logic [15:0] lock_timeout;
  logic [15:0] cdr_gain;

  for (genvar n = 0; n < LANES; n++) begin : g_lane_enable
    sync_bit u_sync (
      .clk   (clk_link),
      .rst_n (link_port_rst_n),
      .d     (lane_enable[n]),
      .q     (lane_enable_seen[n])
    );
  end

  // lanes
  logic [127:0] aligned_word;
  logic [3:0]   aligned_marker;
  logic [3:0]   aligned_locked;
  logic [127:0] lane_word;
  logic [3:0]   lane_marker;
  logic [3:0]   lane_locked;
  logic [15:0]  lane_freq_word [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    lane_aligner u_aligner (
      .clk    (clk_link),
      .rst_n  (datapath_rst_n),
      .raw    (phy_rx_data[32*n +: 32]),
      .word   (aligned_word[32*n +: 32]),
      .marker (aligned_marker[n]),
      .locked (aligned_locked[n])
    );

    lane_descrambler #(
      .LANE (n)
    ) u_descrambler (
      .clk        (clk_link),
      .rst_n      (datapath_rst_n),
      .in_word    (aligned_word[32*n +: 32]),
      .in_marker  (aligned_marker[n]),
      .in_locked  (aligned_locked[n]),
      .out_word   (lane_word[32*n +: 32]),
      .out_marker (lane_marker[n]),
      .out_locked (lane_locked[n])
    );

    lane_cdr #(
      .FREQ_STEER (n == 0)
    ) u_cdr (
      .clk       (clk_link),
      .rst_n     (link_port_rst_n),
      .scan_en   (scan_en),
      .early     (phy_rx_early[n]),
      .late      (phy_rx_late[n]),
      .hold      (!datapath_run),
      .locked    (aligned_locked[n]),
      .enable    (lane_enable_seen[n]),
      .gains     (cdr_gain),
      .pi_code   (phy_pi_code[7*n +: 7]),
      .freq_word (lane_freq_word[n])
    );
  end

  assign phy_freq_word = lane_freq_word[0];

  // deskew
  logic         deskew_valid;
  logic [127:0] deskew_data;
  logic         deskew_frame_start;
  logic         frame_lock;
  logic [3:0]   lane_lock;

  deskew u_deskew (
    .clk             (clk_link),
    .rst_n           (datapath_rst_n),
    .in_word         (lane_word),
    .in_marker       (lane_marker),
    .in_locked       (lane_locked),
    .out_valid       (deskew_valid),
    .out_data        (deskew_data),
    .out_frame_start (deskew_frame_start),
    .frame_lock      (frame_lock),
    .lane_lock       (lane_lock)
  );

  // reed-solomon decoder
  logic         decoded_valid;
  logic [127:0] decoded_data;
  logic         decoded_first;
  logic         decoded_last;
  logic         decoded_block_last;
  logic [3:0]   decoded_block_errors;
  logic         decoded_block_fail;

  rs_decoder u_decoder (
    .clk              (clk_link),
    .rst_n            (datapath_rst_n),
    .test_enable      (scan_en),
    .in_valid         (deskew_valid),
    .in_data          (deskew_data),
    .in_frame_start   (deskew_frame_start),
    .out_valid        (decoded_valid),
    .out_data         (decoded_data),
    .out_first        (decoded_first),
    .out_last         (decoded_last),
    .out_block_last   (decoded_block_last),
    .out_block_errors (decoded_block_errors),
    .out_block_fail   (decoded_block_fail)
  );

  // deframer
  logic        beat_valid;
  logic [95:0] beat_data;
  logic        beat_sof;
  logic        exceed_toggle;
  logic        exceed_early_toggle;
  logic        uncorrectable_toggle;
  logic        crc_fail_toggle;
  logic [9:0]  window_count;
  logic [9:0]  window_fill;
  logic [8:0]  history_pointer;
  logic        history_wrapped;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] crc_fail_count;
  logic        history_read_start;
  logic [8:0]  history_read_row;
  logic        history_read_valid;
  logic [31:0] history_read_data;

  deframer u_deframer (
    .clk                  (clk_link),
    .rst_n                (datapath_rst_n),
    .port_rst_n           (link_port_rst_n),
    .in_valid             (decoded_valid),
    .in_data              (decoded_data),
    .in_first             (decoded_first),
    .in_last              (decoded_last),
    .in_block_last        (decoded_block_last),
    .in_block_errors      (decoded_block_errors),
    .in_block_fail        (decoded_block_fail),
    .fail_threshold       (fail_threshold),
    .fallback_frames      (fallback_frames),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_sof             (beat_sof),
    .exceed_toggle        (exceed_toggle),
    .exceed_early_toggle  (exceed_early_toggle),
    .uncorrectable_toggle (uncorrectable_toggle),
    .crc_fail_toggle      (crc_fail_toggle),
    .window_count         (window_count),
    .window_fill          (window_fill),
    .history_pointer      (history_pointer),
    .history_wrapped      (history_wrapped),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .crc_fail_count       (crc_fail_count),
    .history_read_start   (history_read_start),
    .history_read_row     (history_read_row),
    .history_read_valid   (history_read_valid),
    .history_read_data    (history_read_data),
    .record_busy          (record_busy)
  );

  // pixel fifo
  logic [31:0] dropped_count;
  logic        overflow_toggle;

  pixel_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_pixel_fifo (
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .link_rst_n      (datapath_rst_n),
    .pix_rst_n       (pix_rst_n),
    .wr_clk          (clk_link),
    .wr_port_rst_n   (link_port_rst_n),
    .wr_valid        (beat_valid),
    .wr_data         (beat_data),
    .wr_sof          (beat_sof),
    .dropped_count   (dropped_count),
    .overflow_toggle (overflow_toggle),
    .rd_clk          (pixel_clk),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_sof         (pix_sof),
    .pix_ready       (pix_ready)
  );

  // link control
  logic        switching;
  logic [7:0]  control_state;
  logic        retrain_toggle;
  logic        fallback_toggle;
  logic        lock_lost_toggle;
  logic        clock_loss_toggle;
  logic [15:0] retrain_count_gray;
  logic [15:0] fallback_count_gray;

  link_ctrl u_link_ctrl (
    .clk                 (ref_clk),
    .rst_n               (ref_rst_n),
    .link_event_rst_n    (ref_link_rst_n),
    .host_event_rst_n    (ref_host_rst_n),
    .frame_lock          (frame_lock),
    .link_port_rst_n     (rst_link_n),
    .datapath_rst_n      (datapath_run),
    .exceed_toggle       (exceed_toggle),
    .exceed_early_toggle (exceed_early_toggle),
    .hs_enabled          (hs_enabled),
    .ls_enabled          (ls_enabled),
    .rate_mode           (rate_mode),
    .return_full_toggle  (return_full_toggle),
    .lock_timeout        (lock_timeout),
    .link_toggle         (activity_count[4]),
    .datapath_release    (datapath_release),
    .phy_rate_sel        (phy_rate_sel),
    .sel_ls              (sel_ls),
    .clear_hs            (clear_hs),
    .clear_ls            (clear_ls),
    .clear_latch_hs      (clear_latch_hs),
    .clear_latch_ls      (clear_latch_ls),
    .switching           (switching),
    .state_code          (control_state),
    .retrain_toggle      (retrain_toggle),
    .fallback_toggle     (fallback_toggle),
    .lock_lost_toggle    (lock_lost_toggle),
    .clock_loss_toggle   (clock_loss_toggle),
    .retrain_count_gray  (retrain_count_gray),
    .fallback_count_gray (fallback_count_gray)
  );

  // registers
  ahb_regs u_regs (
    .scan_mode            (scan_mode),
    .rst_link_n           (rst_link_n),
    .rst_ref_n            (rst_ref_n),
    .link_datapath_rst_n  (datapath_rst_n),
    .hclk                 (host_clk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .irq                  (irq),
    .rate_mode            (rate_mode),
    .return_full_toggle   (return_full_toggle),
    .lane_enable          (lane_enable),
    .fail_threshold       (fail_threshold),
    .fallback_frames      (fallback_frames),
    .lock_timeout         (lock_timeout),
    .cdr_gain             (cdr_gain),
    .frame_lock           (frame_lock),
    .full_rate            (phy_rate_sel),
    .switching            (switching),
    .lane_lock            (lane_lock),
    .control_state        (control_state),
    .retrain_count_gray   (retrain_count_gray),
    .fallback_count_gray  (fallback_count_gray),
    .overflow_toggle      (overflow_toggle),
    .uncorrectable_toggle (uncorrectable_toggle),
    .crc_fail_toggle      (crc_fail_toggle),
    .retrain_toggle       (retrain_toggle),
    .fallback_toggle      (fallback_toggle),
    .lock_lost_toggle     (lock_lost_toggle),
    .clock_loss_toggle    (clock_loss_toggle),
    .link_clk             (clk_link),
    .window_count         (window_count),
    .window_fill          (window_fill),
    .history_pointer      (history_pointer),
    .history_wrapped      (history_wrapped),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .crc_fail_count       (crc_fail_count),
    .dropped_count        (dropped_count),
    .freq_word            (lane_freq_word[0]),
    .history_read_start   (history_read_start),
    .history_read_row     (history_read_row),
    .history_read_valid   (history_read_valid),
    .history_read_data    (history_read_data)
  );

endmodule
