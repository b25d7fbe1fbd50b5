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
  logic clk_link_n;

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
  // These are kit cells rather than the clock_gate wrapper, because their size sets the duty
  // of clk_link. sdlclkp_1 on the combine's slower input matches sdlclkp_2 on the other.
  sky130_fd_sc_hd__sdlclkp_1 u_gate_hs (
    .CLK  (clk_hs),
    .GATE (enable_hs),
    .SCE  (scan_en),
    .GCLK (gated_hs)
  );

  sky130_fd_sc_hd__sdlclkp_2 u_gate_ls (
    .CLK  (clk_ls),
    .GATE (enable_ls),
    .SCE  (scan_en),
    .GCLK (gated_ls)
  );

  // inverting combine, scan select and root
  // Four inverting stages, each slow on its rising edge, so that the slow edges fall
  // alternately on the rising and the falling edge of clk_link. With these sizes the high
  // phase from either word clock keeps within 30 ps of half the period at ss, tt and ff.
  // The layout keeps every cell here as it is.
  sky130_fd_sc_hd__nor2_2 u_combine (
    .A (gated_hs),
    .B (gated_ls),
    .Y (combined_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_scan_invert (
    .A (scan_clk),
    .Y (scan_clk_n)
  );

  sky130_fd_sc_hd__mux2i_4 u_scan_select (
    .A0 (combined_n),
    .A1 (scan_clk_n),
    .S  (scan_mode),
    .Y  (mux_out)
  );

  sky130_fd_sc_hd__clkinv_2 u_root_drive (
    .A (mux_out),
    .Y (clk_link_n)
  );

  sky130_fd_sc_hd__clkinv_8 u_root (
    .A (clk_link_n),
    .Y (clk_link)
  );

endmodule
