module lane_cdr #(
  parameter bit                 FREQ_STEER = 1'b0,
  parameter logic signed [21:0] INTEGRAL_MIN = -22'sd65536,
  parameter logic signed [21:0] INTEGRAL_MAX = 22'sd786431
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        early,
  input  logic        late,
  input  logic        hold,
  input  logic        locked,
  input  logic        enable,
  input  logic [15:0] gains,
  output logic [6:0]  pi_code,
  output logic [15:0] freq_word
);

  logic               loop_clk;
  logic [3:0]         kp;
  logic [3:0]         ki;
  logic [16:0]        phase;
  logic signed [21:0] integral;
  logic [16:0]        phase_step;
  logic [16:0]        phase_base;
  logic [16:0]        phase_up;
  logic [16:0]        phase_down;
  logic signed [22:0] integral_step;
  logic signed [22:0] integral_up_wide;
  logic signed [22:0] integral_down_wide;
  logic signed [21:0] integral_up;
  logic signed [21:0] integral_down;

  // loop stops while held or unused
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable & ~hold),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // gain set
  assign kp = locked ? gains[11:8] : gains[3:0];
  assign ki = locked ? gains[15:12] : gains[7:4];

  // port registers for the votes
  logic early_q;
  logic late_q;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      early_q <= early;
      late_q <= late;
    end
  end

  // candidates for each vote
  // The steering lane's integral acts through the PHY's frequency alone. Adding it to the
  // phase as well would split the offset between the two paths and keep every code turning.
  assign phase_step = 17'd1 << kp;
  assign phase_base = FREQ_STEER ? phase : phase + {integral[21], integral[21:6]};
  assign phase_up = phase_base + phase_step;
  assign phase_down = phase_base - phase_step;

  // integral bounds
  // The bounds cover a down-spread transmitter with crystal tolerance (frequency word -1024 to
  // 12287). A loop that misses pull-in drifts away from the true frequency, and retrains keep the
  // integral, so a wider range could leave a lane unable to lock until rst_link_n.
  assign integral_step = 23'sd1 <<< ki;
  assign integral_up_wide = 23'(integral) + integral_step;
  assign integral_down_wide = 23'(integral) - integral_step;
  assign integral_up = (integral_up_wide > 23'(INTEGRAL_MAX)) ? INTEGRAL_MAX : integral_up_wide[21:0];
  assign integral_down = (integral_down_wide < 23'(INTEGRAL_MIN)) ? INTEGRAL_MIN : integral_down_wide[21:0];

  // loop state
  // Cleared by the link port reset only, so the frequency survives retrains and rate switches.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      integral <= '0;
    end else begin
      if (early_q && !late_q) begin
        phase <= phase_up;
        integral <= integral_up;
      end else if (late_q && !early_q) begin
        phase <= phase_down;
        integral <= integral_down;
      end else begin
        phase <= phase_base;
      end
    end
  end

  assign pi_code = phase[16:10];
  assign freq_word = integral[21:6];

endmodule
