`timescale 1ns / 1ps

module xsim_tb;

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
  logic [3:0] phy_rx_early = '0;
  logic [3:0] phy_rx_late = '0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic pix_ready = 1;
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
    .phy_rx_early  (phy_rx_early),
    .phy_rx_late   (phy_rx_late),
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
    .pix_ready     (pix_ready)
  );

  // clocks at random phase
  real phase [5];
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    #(phase[0]);
    forever #6.349 clk_hs = ~clk_hs;
  end

  initial begin
    wait (clocks_on);
    #(phase[1]);
    forever #9.8765 clk_ls = ~clk_ls;
  end

  initial begin
    wait (clocks_on);
    #(phase[2]);
    forever #20.0 clk_ref = ~clk_ref;
  end

  initial begin
    wait (clocks_on);
    #(phase[3]);
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    wait (clocks_on);
    #(phase[4]);
    forever #6.6665 pclk = ~pclk;
  end

  // random lane words and votes on the selected word clock
  always @(posedge clk_hs) if (phy_rate_sel === 1'b1) begin
    phy_rx_data <= #2.0 {$urandom, $urandom, $urandom, $urandom};
    phy_rx_early <= #2.0 4'($urandom);
    phy_rx_late <= #2.0 4'($urandom);
  end
  always @(posedge clk_ls) if (phy_rate_sel !== 1'b1) begin
    phy_rx_data <= #2.0 {$urandom, $urandom, $urandom, $urandom};
    phy_rx_early <= #2.0 4'($urandom);
    phy_rx_late <= #2.0 4'($urandom);
  end

  // control outputs, known from the moment every reset has acted
  localparam real SETTLE = 200.0;
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"phy_pi_code", "phy_freq_word", "phy_rate_sel", "ahb_hreadyout", "ahb_hresp", "irq",
                             "pix_valid", "pix_sof", "scan_out"};
  bit checking = 0;
  int unknown = 0;
  int unsigned samples = 0;
  logic [OUTPUTS-1:0] unknown_seen = '0;

  function automatic logic [OUTPUTS-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(pix_sof), $isunknown(pix_valid), $isunknown(irq), $isunknown(ahb_hresp),
            $isunknown(ahb_hreadyout), $isunknown(phy_rate_sel), $isunknown(phy_freq_word), $isunknown(phy_pi_code)};
  endfunction

  always #1.0 if (checking) begin
    samples++;
    if (unknown_now() != 0) begin
      unknown++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_now()[i] && !unknown_seen[i]) $error("%s unknown at %0.1f ns", names[i], $realtime);
      end
      unknown_seen |= unknown_now();
    end
  end

  // ahb master
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 200) $fatal(1, "ahb bus never ready");
    end
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 300) $fatal(1, "ahb read of %h has no answer", address);
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // status and a link-domain register, read while the link runs
  task automatic read_registers(input string when);
    logic [31:0] status;
    logic [31:0] fail_count;
    bit error;
    ahb_read(12'h008, status, error);
    ahb_read(12'h040, fail_count, error);
    if ($isunknown(status)) $error("STATUS unknown %s: %h", when, status);
    if (!error && $isunknown(fail_count)) $error("FAIL_COUNT unknown %s: %h", when, fail_count);
    $display("%s: STATUS %h, FAIL_COUNT %h%s", when, status, fail_count, error ? " (error response)" : "");
  endtask

  task automatic pulse_reset(input int which);
    #($urandom_range(1000, 0) * 1.0);
    case (which)
      0: rst_link_n = 0;
      1: rst_ref_n = 0;
      2: ahb_hresetn = 0;
      3: pix_rst_n = 0;
    endcase
    #(1000.0 + $urandom_range(500, 0) * 1.0);
    case (which)
      0: rst_link_n = 1;
      1: rst_ref_n = 1;
      2: ahb_hresetn = 1;
      3: pix_rst_n = 1;
    endcase
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase[0] = $urandom_range(1000, 0) * 12.698 / 1000.0;
    phase[1] = $urandom_range(1000, 0) * 19.753 / 1000.0;
    phase[2] = $urandom_range(1000, 0) * 40.0 / 1000.0;
    phase[3] = $urandom_range(1000, 0) * 20.0 / 1000.0;
    phase[4] = $urandom_range(1000, 0) * 13.333 / 1000.0;

    // every reset from the start, a falling edge out of the unknown state, then released at random times
    rst_link_n = 0;
    rst_ref_n = 0;
    ahb_hresetn = 0;
    pix_rst_n = 0;
    clocks_on = 1;
    #(SETTLE);
    checking = 1;
    #(100.0);
    fork
      #($urandom_range(100, 0) * 1.0) rst_ref_n = 1;
      #($urandom_range(100, 0) * 1.0) ahb_hresetn = 1;
      #($urandom_range(100, 0) * 1.0) pix_rst_n = 1;
      #($urandom_range(100, 0) * 1.0) rst_link_n = 1;
    join
    #(10000.0);
    read_registers("after power-up");

    // each reset alone while the clocks run
    for (int which = 0; which < 4; which++) begin
      pulse_reset(which);
      #(5000.0);
      read_registers($sformatf("after reset %0d alone", which));
    end

    // long enough for the lock timer to expire and retrain
    #(25000.0);
    read_registers("at the end");
    checking = 0;
    $display("%0d samples of %0d control outputs, %0d with an unknown", samples, OUTPUTS, unknown);
    if (unknown != 0) begin
      for (int i = 0; i < OUTPUTS; i++) if (unknown_seen[i]) $display("unknown after reset: %s", names[i]);
      $display("at the end: phy_pi_code %h, phy_freq_word %h, scan_out %b", phy_pi_code, phy_freq_word, scan_out);
      $error("XSIM FAIL: control outputs unknown after reset");
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

endmodule
