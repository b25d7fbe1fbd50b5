module lane_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] raw,
  output logic [31:0] word,
  output logic        marker,
  output logic        locked
);

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam logic [7:0] LAST_SLOT = 8'd240;
  localparam logic [1:0] MISS_LIMIT = 2'd3;

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCKED
  } state_t;

  logic [31:0] raw_q;
  logic [31:0] prev_q;
  logic [31:0] older_q;
  logic [63:0] window;
  logic [63:0] window_q;
  logic [31:0] hit;
  logic [31:0] hit_q;
  logic        any_hit;
  logic [4:0]  first_hit;
  logic [4:0]  offset;
  logic        offset_hit;
  logic [7:0]  count;
  logic        slot;
  logic [1:0]  misses;
  state_t      state;
  state_t      state_next;
  logic        marker_next;

  // input words
  // raw_q takes the port directly, so it can serve as the port register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_q <= '0;
      prev_q <= '0;
      older_q <= '0;
    end else begin
      raw_q <= raw;
      prev_q <= raw_q;
      older_q <= prev_q;
    end
  end

  // marker compare at every offset
  assign window = {raw_q, prev_q};
  assign window_q = {prev_q, older_q};

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      hit[o] = (window[o +: 32] == MARKER);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  // lowest offset wins
  always_comb begin
    first_hit = 5'd0;
    for (int o = 31; o >= 0; o--) begin
      if (hit_q[o]) begin
        first_hit = 5'(o);
      end
    end
  end

  assign any_hit = |hit_q;
  assign offset_hit = hit_q[offset];
  assign slot = (count == LAST_SLOT);

  // search, verify and flywheel
  always_comb begin
    state_next = state;
    marker_next = 1'b0;
    case (state)
      SEARCH: begin
        if (any_hit) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (slot) begin
          if (offset_hit) begin
            state_next = LOCKED;
            marker_next = 1'b1;
          end else begin
            state_next = SEARCH;
          end
        end
      end
      LOCKED: begin
        if (slot) begin
          if (!offset_hit && misses == MISS_LIMIT) begin
            state_next = SEARCH;
          end else begin
            marker_next = 1'b1;
          end
        end
      end
      default: begin
        state_next = SEARCH;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      offset <= '0;
      count <= '0;
      misses <= '0;
    end else begin
      state <= state_next;

      if (state == SEARCH) begin
        offset <= first_hit;
      end

      if (state == SEARCH || slot) begin
        count <= '0;
      end else begin
        count <= count + 8'd1;
      end

      if (state != LOCKED || (slot && offset_hit)) begin
        misses <= '0;
      end else if (slot) begin
        misses <= misses + 2'd1;
      end
    end
  end

  // aligned output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      marker <= 1'b0;
      locked <= 1'b0;
    end else begin
      word <= window_q[{1'b0, offset} +: 32];
      marker <= marker_next;
      locked <= (state_next == LOCKED);
    end
  end

endmodule
