module lane_cdr #(
  parameter bit                 FREQ_STEER = 1'b0,
  parameter logic signed [21:0] INTEGRAL_MIN = -22'sd65536,
  parameter logic signed [21:0] INTEGRAL_MAX = FREQ_STEER ? 22'sd786431 : 22'sd65535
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
  logic               lock_seen;
  logic [10:0]        unlocked_words;
  logic               searching;
  logic               sweep_down;
  logic               vote_up;
  logic               vote_down;
  logic               opposed;
  logic               along;
  logic               opposed_q;
  logic signed [4:0]  sweep_eighths;
  logic signed [4:0]  eighths;
  logic signed [25:0] integral_shifted;
  logic signed [22:0] integral_wide;
  logic               integral_above;
  logic               integral_below;
  logic signed [21:0] integral_next;
  logic               settling;
  logic [6:0]         settle_words;
  logic               capture;

  // loop stops while held or unused
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable & ~hold),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // settling after a hold
  // For 96 running words after a hold the phase steps twice and the integral half as far as at
  // acquisition. Pulling in 0.5 UI of phase then moves lane 0's frequency by 256 ppm, not 1,024,
  // and the doubled step holds twice the offset while the spread moves on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
    end else if (hold) begin
      settling <= 1'b1;
    end else if (enable && settle_words == 7'd96) begin
      settling <= 1'b0;
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_words <= '0;
    end else if (!settling) begin
      settle_words <= '0;
    end else if (settle_words != 7'd96) begin
      settle_words <= settle_words + 7'd1;
    end
  end

  // gain set
  assign capture = settling && !locked && !(FREQ_STEER && searching);
  assign kp = locked ? gains[11:8] : capture ? gains[3:0] + 4'd1 : gains[3:0];
  assign ki = locked ? gains[15:12] : capture ? gains[7:4] - 4'd1 : gains[7:4];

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

  // frequency search
  // Lane 0's integral sweeps between the bounds from rst_link_n until its aligner locks, and again
  // from a loss of that lock while the datapath runs, or after 1,536 running words without lock,
  // until the aligner locks. A retrain, fallback or rate switch resets the aligner with hold set and
  // keeps the frequency, which was the transmitter's, so that loss starts no search. The word count
  // catches a pull-in by the votes that fails, as after a signal loss that meets a datapath reset.
  // 1,536 words (19.5 us at full rate, 30.3 us at fallback) lie beyond the 400 clk_ref cycles of a
  // switch's lock and ahead of the 41 us lock timer.
  // Each word moves the integral by eighths of a vote's step: 5 on with a vote along the sweep, 11
  // on with one that follows a vote against it, 1 on with no vote, 3 back with a vote against it.
  // Beyond about 0.1% of error the PHY's code delay can turn the vote-driven integral away from the
  // transmitter. Far from it the votes turn every few words and the sweep outruns that drift; near
  // it they run long, the sweep slows, and a loop that holds the phase outweighs it.

  // lock as the loop last saw it running: cleared while held, kept while the lane is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen <= 1'b0;
    end else if (hold) begin
      lock_seen <= 1'b0;
    end else if (enable) begin
      lock_seen <= locked;
    end
  end

  // running words without lock
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      unlocked_words <= '0;
    end else if (locked) begin
      unlocked_words <= '0;
    end else if (unlocked_words != 11'd1536) begin
      unlocked_words <= unlocked_words + 11'd1;
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= FREQ_STEER;
    end else if (locked) begin
      searching <= 1'b0;
    end else if (lock_seen || unlocked_words == 11'd1536) begin
      searching <= FREQ_STEER;
    end
  end

  // search steps
  assign vote_up = early_q && !late_q;
  assign vote_down = late_q && !early_q;
  assign opposed = sweep_down ? vote_up : vote_down;
  assign along = sweep_down ? vote_down : vote_up;

  always_comb begin
    if (opposed) begin
      sweep_eighths = 5'sd3;
    end else if (along && opposed_q) begin
      sweep_eighths = 5'sd11;
    end else if (along) begin
      sweep_eighths = 5'sd5;
    end else begin
      sweep_eighths = 5'sd1;
    end
    if (FREQ_STEER && searching && !locked) begin
      eighths = (sweep_down != opposed) ? -sweep_eighths : sweep_eighths;
    end else if (vote_up) begin
      eighths = 5'sd8;
    end else if (vote_down) begin
      eighths = -5'sd8;
    end else begin
      eighths = 5'sd0;
    end
  end

  // integral bounds
  // Lane 0's bounds cover the down-spread with crystal tolerance (frequency word -1024 to 12287).
  // Lanes 1 to 3 carry only the residual to lane 0, so their narrow bounds keep a wound-up lane
  // within reach of its own votes.
  assign integral_shifted = 26'(eighths) <<< ki;
  assign integral_wide = 23'(integral) + 23'(integral_shifted >>> 3);
  assign integral_above = integral_wide > 23'(INTEGRAL_MAX);
  assign integral_below = integral_wide < 23'(INTEGRAL_MIN);

  always_comb begin
    if (integral_above) begin
      integral_next = INTEGRAL_MAX;
    end else if (integral_below) begin
      integral_next = INTEGRAL_MIN;
    end else begin
      integral_next = integral_wide[21:0];
    end
  end

  // loop state
  // Cleared by the link port reset only, so the frequency survives retrains and rate switches.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      integral <= '0;
      sweep_down <= 1'b1;
      opposed_q <= 1'b0;
    end else begin
      integral <= integral_next;
      opposed_q <= opposed;
      if (early_q && !late_q) begin
        phase <= phase_up;
      end else if (late_q && !early_q) begin
        phase <= phase_down;
      end else begin
        phase <= phase_base;
      end
      if (integral_above) begin
        sweep_down <= 1'b1;
      end else if (integral_below) begin
        sweep_down <= 1'b0;
      end
    end
  end

  assign pi_code = phase[16:10];
  assign freq_word = integral[21:6];

endmodule
