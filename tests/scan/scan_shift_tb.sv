`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 50.0;

  logic         clk_hs = 0;
  logic         clk_ls = 0;
  logic         clk_ref = 0;
  logic         hclk = 0;
  logic         pclk = 0;
  logic         scan_clk = 0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;
  wire  [27:0]  phy_pi_code;
  wire  [15:0]  phy_freq_word;
  wire          phy_rate_sel;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;
  wire  [95:0]  pix_data;
  wire          pix_valid;
  wire          pix_sof;

  // every reset inactive, shift mode throughout
  milbank_rx dut (
    .clk_hs        (clk_hs),
    .clk_ls        (clk_ls),
    .rst_link_n    (1'b1),
    .phy_rx_data   (128'h0),
    .phy_rx_early  (4'h0),
    .phy_rx_late   (4'h0),
    .phy_pi_code   (phy_pi_code),
    .phy_freq_word (phy_freq_word),
    .phy_rate_sel  (phy_rate_sel),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hclk          (hclk),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .clk_ref       (clk_ref),
    .rst_ref_n     (1'b1),
    .pclk          (pclk),
    .pix_rst_n     (1'b1),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_ready     (1'b1)
  );

  `include "chains.svh"

  // the functional clocks run too, and must not reach a chain
  always #6.349 clk_hs = ~clk_hs;
  always #9.8765 clk_ls = ~clk_ls;
  always #20.0 clk_ref = ~clk_ref;
  always #10.0 hclk = ~hclk;
  always #6.6665 pclk = ~pclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // no reset pin of a chain flop may fall while shifting
  int reset_events = 0;
  always @(reset_pins) begin
    if ($time > 0 && reset_pins !== {RESET_NETS{1'b1}}) begin
      reset_events++;
      for (int i = 0; i < RESET_NETS; i++) begin
        if (reset_pins[i] !== 1'b1 && reset_events <= 5)
          $error("reset net %s of chain flops at %b while shifting, %0.1f ns", RESET_NAMES[RESET_NETS - 1 - i],
                 reset_pins[i], $realtime);
      end
    end
  end

  int max_length;
  int cycles;
  logic [11:0] pushed [$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_length = 0;
    foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > max_length) max_length = CHAIN_LENGTH[k];
    cycles = 2 * max_length + 64;

    // cycle t drives scan_in before rising edge t + 1, so after edge t + L the last flop
    // of a chain of length L holds what was driven in cycle t
    scan_in = 12'($urandom);
    pushed.push_back(scan_in);
    for (int t = 1; t <= cycles; t++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= CHAIN_LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pushed[t - CHAIN_LENGTH[k]][k] ^ CHAIN_INVERTED[k])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", k, t, scan_out[k],
                     pushed[t - CHAIN_LENGTH[k]][k] ^ CHAIN_INVERTED[k]);
          end
        end
      end
      scan_in = 12'($urandom);
      pushed.push_back(scan_in);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  length %4d  compared %5d  mismatches %0d", k, CHAIN_LENGTH[k], compared[k],
               mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < cycles / 2) failed++;
    end
    $display("reset pin events %0d", reset_events);
    if (failed != 0 || reset_events != 0) begin
      $error("SCAN FAIL: %0d chains mismatch, %0d reset events", failed, reset_events);
    end else begin
      $display("SCAN PASS: %0d chains, %0d cycles at %0.0f ns", CHAINS, cycles, SCAN_PERIOD);
    end
    $finish;
  end

endmodule
