module rx_clock_mux (
  input  logic clk_hs,
  input  logic clk_ls,
  input  logic sel_ls,
  input  logic rst_n,
  input  logic clear_hs,
  input  logic clear_ls,
  input  logic clear_latch_hs,
  input  logic clear_latch_ls,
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
  logic latch_clear_hs_n;
  logic latch_clear_ls_n;
  logic latch_in_hs;
  logic latch_in_ls;
  logic open_hs;
  logic open_ls;
  logic pass_hs;
  logic pass_ls;
  logic gated_hs;
  logic gated_ls;
  logic combined_n;
  logic scan_clk_n;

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

  // The latches are not reset by rst_n. A reset clears the enables, and each latch then shuts
  // at its source's next low phase. A clear just before its source rises can cut that pulse.
  assign latch_clear_hs_n = ~(clear_latch_hs & ~scan_mode);
  assign latch_clear_ls_n = ~(clear_latch_ls & ~scan_mode);

  // select and handshake synchronisers
  // A side waits for the other side's gate latch, not its enable, to be seen shut. A latch held
  // open by a clock that stopped high stays open until its clear, one clk_ref cycle after the
  // enable's, and the new side must not start under it.
  sync_bit u_sync_want_hs (
    .clk   (clk_hs_ctrl),
    .rst_n (clear_hs_n),
    .d     (~sel_ls),
    .q     (want_hs)
  );

  sync_bit u_sync_ls_in_hs (
    .clk   (clk_hs_ctrl),
    .rst_n (clear_hs_n),
    .d     (open_ls),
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
    .d     (open_hs),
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
  // Each gate is a latch that follows the enable while its source is low, and an and2 of the
  // source and the latch. Unlike an integrated gate, the latch has a clear, so a side whose
  // clock stopped high can still be shut. Scan mode shuts both gates behind their latches,
  // where the enable is settled long before the source rises again.
  assign latch_in_hs = enable_hs | scan_en;
  assign latch_in_ls = enable_ls | scan_en;

  sky130_fd_sc_hd__dlrtn_1 u_latch_hs (
    .D       (latch_in_hs),
    .GATE_N  (clk_hs),
    .RESET_B (latch_clear_hs_n),
    .Q       (open_hs)
  );

  sky130_fd_sc_hd__dlrtn_1 u_latch_ls (
    .D       (latch_in_ls),
    .GATE_N  (clk_ls),
    .RESET_B (latch_clear_ls_n),
    .Q       (open_ls)
  );

  assign pass_hs = open_hs & ~scan_mode;
  assign pass_ls = open_ls & ~scan_mode;

  sky130_fd_sc_hd__and2_4 u_gate_hs (
    .A (clk_hs),
    .B (pass_hs),
    .X (gated_hs)
  );

  sky130_fd_sc_hd__and2_4 u_gate_ls (
    .A (clk_ls),
    .B (pass_ls),
    .X (gated_ls)
  );

  // inverting combine and root with the scan clock
  // The nor2 and the nand2 are both slow on the falling edge of clk_link, which the gate's
  // own slow edge offsets on the rising one. Behind the layout's clkbuf_8 port buffers, and2_4
  // gates with a nand2_4 root keep the two edges within 30 ps at ss and ff. The layout keeps
  // every cell here as it is.
  sky130_fd_sc_hd__nor2_8 u_combine (
    .A (gated_hs),
    .B (gated_ls),
    .Y (combined_n)
  );

  sky130_fd_sc_hd__nand2_2 u_scan_gate (
    .A (scan_clk),
    .B (scan_mode),
    .Y (scan_clk_n)
  );

  sky130_fd_sc_hd__nand2_4 u_root (
    .A (combined_n),
    .B (scan_clk_n),
    .Y (clk_link)
  );

endmodule
