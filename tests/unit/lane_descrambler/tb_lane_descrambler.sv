module tb_lane_descrambler;

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam int FRAMES = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] in_word = '0;
  logic         in_marker = 1'b0;
  logic         in_locked = 1'b0;
  logic [127:0] out_word;
  logic [3:0]   out_marker;
  logic [3:0]   out_locked;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane_descrambler #(.LANE(n)) dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_word    (in_word[32*n +: 32]),
      .in_marker  (in_marker),
      .in_locked  (in_locked),
      .out_word   (out_word[32*n +: 32]),
      .out_marker (out_marker[n]),
      .out_locked (out_locked[n])
    );
  end

  always #5 clk = ~clk;

  // bench keystream, one bit at a time from the polynomial
  bit keystream [4][240*32];

  function automatic void build_keystream();
    logic [22:0] seed;
    for (int n = 0; n < 4; n++) begin
      seed = 23'h7FFFF0 + 23'(n);
      for (int i = 0; i < 240 * 32; i++) begin
        if (i < 23) begin
          keystream[n][i] = seed[i];
        end else begin
          keystream[n][i] = keystream[n][i - 23] ^ keystream[n][i - 18];
        end
      end
    end
  endfunction

  function automatic logic [31:0] plain(int f, int k, int n);
    return 32'(f * 1000003 + k * 7919 + n * 104729) ^ 32'hC3A5_0F96;
  endfunction

  logic [127:0] expected [$];
  logic [3:0]   expected_marker [$];
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n && expected.size() > 0 && out_locked[0]) begin
      logic [127:0] e;
      logic [3:0] m;
      e = expected.pop_front();
      m = expected_marker.pop_front();
      if (out_word !== e || out_marker !== m) begin
        if (errors < 10) begin
          $display("mismatch %0d: got %h/%b expected %h/%b", checked, out_word, out_marker, e, m);
        end
        errors++;
      end
      checked++;
    end
  end

  // time limit, and no end before the verdict
  bit finished = 1'b0;

  initial begin
    #60ns;
    $fatal(1, "FAIL lane_descrambler: no end after 60 ns");
  end

  final begin
    if (!finished) begin
      $fatal(1, "FAIL lane_descrambler: run ended before the verdict");
    end
  end

  initial begin
    build_keystream();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // unaligned words before the first marker are not checked
    repeat (5) begin
      @(negedge clk);
      in_word = {4{32'hDEAD_BEEF}};
    end

    for (int f = 0; f < FRAMES; f++) begin
      @(negedge clk);
      in_locked = 1'b1;
      in_marker = 1'b1;
      in_word = {4{MARKER}};
      expected.push_back({4{MARKER}});
      expected_marker.push_back(4'hF);
      for (int k = 0; k < 240; k++) begin
        logic [127:0] d;
        logic [127:0] s;
        for (int n = 0; n < 4; n++) begin
          d[32*n +: 32] = plain(f, k, n);
          for (int j = 0; j < 32; j++) begin
            s[32*n + j] = d[32*n + j] ^ keystream[n][32*k + j];
          end
        end
        @(negedge clk);
        in_marker = 1'b0;
        in_word = s;
        expected.push_back(d);
        expected_marker.push_back(4'h0);
      end
    end
    repeat (3) @(posedge clk);

    if (checked != FRAMES * 241) begin
      $display("FAIL: %0d words checked", checked);
      errors++;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS lane_descrambler: %0d words of 4 lanes", checked);
    end else begin
      $fatal(1, "FAIL lane_descrambler: %0d errors", errors);
    end
    $finish;
  end

endmodule
