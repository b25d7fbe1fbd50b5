module rx_clock_mux (
  input  logic clk_hs,
  input  logic clk_ls,
  input  logic sel_ls,
  input  logic rst_n,
  input  logic clear_hs,
  input  logic clear_ls,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_link,
  output logic hs_enabled,
  output logic ls_enabled
);

  logic clk_hs_ctrl;
  logic clk_ls_ctrl;
  logic want_hs;
  logic want_ls;
  logic ls_seen_in_hs;
  logic hs_seen_in_ls;
  logic enable_hs;
  logic enable_ls;
  logic clear_hs_n;
  logic clear_ls_n;
  logic gated_hs;
  logic gated_ls;
  logic combined_n;
  logic scan_clk_n;
  logic mux_out;

  // control flops shift on scan_clk in scan mode
  clock_scan_mux u_scan_mux_hs (
    .clk       (clk_hs),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_hs_ctrl)
  );

  clock_scan_mux u_scan_mux_ls (
    .clk       (clk_ls),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_ls_ctrl)
  );

  // side clears
  // The clears come from scan flops of another domain, so they are blocked in scan mode.
  // A clear resets the side's synchronisers too, so a source that restarts after a clear
  // cannot act on a select it sampled before it stopped.
  assign clear_hs_n = rst_n & ~(clear_hs & ~scan_mode);
  assign clear_ls_n = rst_n & ~(clear_ls & ~scan_mode);

  // select and handshake synchronisers
  sync_bit u_sync_want_hs (
    .clk   (clk_hs_ctrl),
    .rst_n (clear_hs_n),
    .d     (~sel_ls),
    .q     (want_hs)
  );

  sync_bit u_sync_ls_in_hs (
    .clk   (clk_hs_ctrl),
    .rst_n (clear_hs_n),
    .d     (enable_ls),
    .q     (ls_seen_in_hs)
  );

  sync_bit u_sync_want_ls (
    .clk   (clk_ls_ctrl),
    .rst_n (clear_ls_n),
    .d     (sel_ls),
    .q     (want_ls)
  );

  sync_bit u_sync_hs_in_ls (
    .clk   (clk_ls_ctrl),
    .rst_n (clear_ls_n),
    .d     (enable_hs),
    .q     (hs_seen_in_ls)
  );

  // enable flops
  always_ff @(posedge clk_hs_ctrl or negedge clear_hs_n) begin
    if (!clear_hs_n) begin
      enable_hs <= 1'b0;
    end else begin
      enable_hs <= want_hs & ~ls_seen_in_hs;
    end
  end

  always_ff @(posedge clk_ls_ctrl or negedge clear_ls_n) begin
    if (!clear_ls_n) begin
      enable_ls <= 1'b0;
    end else begin
      enable_ls <= want_ls & ~hs_seen_in_ls;
    end
  end

  assign hs_enabled = enable_hs;
  assign ls_enabled = enable_ls;

  // source gates
  clock_gate u_gate_hs (
    .clk         (clk_hs),
    .enable      (enable_hs),
    .test_enable (scan_en),
    .gclk        (gated_hs)
  );

  clock_gate u_gate_ls (
    .clk         (clk_ls),
    .enable      (enable_ls),
    .test_enable (scan_en),
    .gclk        (gated_ls)
  );

  // inverting combine and scan select
  // The sizes are chosen from the Liberty tables so that, with the gate, rising and falling
  // edges of clk_link match within 30 ps at ss and ff; the root buffer fixes the mux load.
  // Do not resize these cells.
  sky130_fd_sc_hd__nor2_2 u_combine (
    .A (gated_hs),
    .B (gated_ls),
    .Y (combined_n)
  );

  sky130_fd_sc_hd__clkinv_1 u_scan_invert (
    .A (scan_clk),
    .Y (scan_clk_n)
  );

  sky130_fd_sc_hd__mux2i_1 u_scan_select (
    .A0 (combined_n),
    .A1 (scan_clk_n),
    .S  (scan_mode),
    .Y  (mux_out)
  );

  sky130_fd_sc_hd__clkbuf_16 u_root (
    .A (mux_out),
    .X (clk_link)
  );

endmodule
