module event_toggle #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  output logic toggle
);

  // the toggle moves at most once every HOLD_CYCLES cycles, so that the receiving synchroniser
  // samples every level it takes. A pulse during the hold is kept and moves the toggle when it ends.
  logic [$clog2(HOLD_CYCLES)-1:0] hold_count;
  logic                           pending;
  logic                           move;

  assign move = (pulse || pending) && hold_count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      pending <= 1'b0;
      hold_count <= '0;
    end else if (move) begin
      toggle <= !toggle;
      pending <= 1'b0;
      hold_count <= $bits(hold_count)'(HOLD_CYCLES - 1);
    end else begin
      if (pulse) begin
        pending <= 1'b1;
      end
      if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

endmodule
