module rs_kes
  import rs_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [127:0] syndromes,

  output logic         active,
  output logic         done,
  output logic [71:0]  locator,
  output logic [63:0]  evaluator,
  output logic [3:0]   degree,
  output logic         overflow
);

  // reformulated inversionless berlekamp-massey, t = 8, 3t + 1 cells
  localparam int T = 8;
  localparam int CELLS = 3 * T + 1;

  logic [7:0] delta [CELLS];
  logic [7:0] theta [CELLS];
  logic [7:0] gamma;
  logic signed [5:0] k;

  logic running;
  logic [3:0] iteration;
  logic update;

  // iteration control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      iteration <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= running && iteration == 4'd15;
      if (start) begin
        running <= 1'b1;
        iteration <= 4'd0;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign active = running || done;

  assign update = delta[0] != 8'h00 && k >= 0;

  // discrepancy and length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= 8'h01;
      k <= 6'sd0;
    end else if (start) begin
      gamma <= 8'h01;
      k <= 6'sd0;
    end else if (running) begin
      if (update) begin
        gamma <= delta[0];
        k <= -k - 6'sd1;
      end else begin
        k <= k + 6'sd1;
      end
    end
  end

  // processing cells
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    logic [7:0] above;
    logic [7:0] initial_value;

    if (i < CELLS - 1) begin : g_inner
      assign above = delta[i + 1];
    end else begin : g_top
      assign above = 8'h00;
    end

    if (i < 2 * T) begin : g_syndrome
      assign initial_value = syndromes[8 * i +: 8];
    end else if (i < 3 * T) begin : g_zero
      assign initial_value = 8'h00;
    end else begin : g_one
      assign initial_value = 8'h01;
    end

    always_ff @(posedge clk) begin
      if (start) begin
        delta[i] <= initial_value;
        theta[i] <= initial_value;
      end else if (running) begin
        delta[i] <= gf_multiply(gamma, above) ^ gf_multiply(delta[0], theta[i]);
        if (update) begin
          theta[i] <= above;
        end
      end
    end
  end

  // locator in cells t..2t, high-order evaluator in cells 0..t-1
  for (genvar i = 0; i <= T; i++) begin : g_locator
    assign locator[8 * i +: 8] = delta[T + i];
  end

  for (genvar i = 0; i < T; i++) begin : g_evaluator
    assign evaluator[8 * i +: 8] = delta[i];
  end

  // k = 2t - 2L after the last iteration
  assign overflow = k < 0;
  assign degree = 4'd8 - 4'(k[4:1]);

endmodule
