module deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_word,
  input  logic [3:0]   in_marker,
  input  logic [3:0]   in_locked,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_frame_start,
  output logic         frame_lock,
  output logic [3:0]   lane_lock
);

  localparam int LANES = 4;
  localparam logic [7:0] LAST_SLOT = 8'd240;
  localparam logic [7:0] AGE_LIMIT = 8'd119;
  localparam logic [7:0] AGE_NONE = 8'd255;

  logic [7:0]  write_addr [LANES];
  logic [7:0]  base_addr [LANES];
  logic [7:0]  read_addr [LANES];
  logic [7:0]  age [LANES];
  logic [31:0] read_data [LANES];
  logic [31:0] read_data_q [LANES];
  logic [LANES-1:0] write_en;
  logic [LANES-1:0] near;
  logic        all_locked;
  logic        aligned;
  logic        start;
  logic        running;
  logic [7:0]  slot;
  logic        read_en;
  logic        read_first;
  logic        fetch_valid;
  logic        fetch_first;

  assign all_locked = &in_locked;

  // lane writes and marker ages
  // age counts the words since a lane's latest marker, less one; 255 means none since lock.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign write_en[n] = in_locked[n] & ~in_marker[n];
    assign near[n] = in_marker[n] | (age[n] <= AGE_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_addr[n] <= '0;
        base_addr[n] <= '0;
        age[n] <= AGE_NONE;
      end else begin
        if (write_en[n]) begin
          write_addr[n] <= write_addr[n] + 8'd1;
        end

        if (in_marker[n]) begin
          base_addr[n] <= write_addr[n];
        end

        if (!in_locked[n]) begin
          age[n] <= AGE_NONE;
        end else if (in_marker[n]) begin
          age[n] <= '0;
        end else if (age[n] != AGE_NONE) begin
          age[n] <= age[n] + 8'd1;
        end
      end
    end

    sram_256x32 u_sram (
      .clk     (clk),
      .wr_en   (write_en[n]),
      .wr_addr (write_addr[n]),
      .wr_data (in_word[32*n +: 32]),
      .rd_en   (read_en),
      .rd_addr (read_addr[n]),
      .rd_data (read_data[n])
    );

    // read data arrive after the falling edge
    always_ff @(posedge clk) begin
      read_data_q[n] <= read_data[n];
    end

    assign out_data[32*n +: 32] = read_data_q[n];
  end

  // frame agreement
  // Only markers within half a frame of each other belong to one frame, which also keeps a
  // lane that locks a frame late from pairing with the wrong frame of the others.
  assign aligned = all_locked & (|in_marker) & (&near);

  // common read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      running <= 1'b0;
      slot <= '0;
      read_en <= 1'b0;
      read_first <= 1'b0;
      for (int n = 0; n < LANES; n++) begin
        read_addr[n] <= '0;
      end
    end else begin
      start <= aligned & ~running & ~start;

      if (!all_locked) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end

      if (!all_locked) begin
        read_en <= 1'b0;
        read_first <= 1'b0;
        slot <= '0;
      end else if (start) begin
        read_en <= 1'b1;
        read_first <= 1'b1;
        slot <= '0;
        for (int n = 0; n < LANES; n++) begin
          read_addr[n] <= base_addr[n];
        end
      end else if (running) begin
        if (slot == LAST_SLOT) begin
          slot <= '0;
        end else begin
          slot <= slot + 8'd1;
        end
        read_en <= (slot != LAST_SLOT - 8'd1);
        read_first <= (slot == LAST_SLOT);
        if (read_en) begin
          for (int n = 0; n < LANES; n++) begin
            read_addr[n] <= read_addr[n] + 8'd1;
          end
        end
      end
    end
  end

  // output flags follow the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      frame_lock <= 1'b0;
      lane_lock <= '0;
    end else begin
      fetch_valid <= read_en & all_locked;
      fetch_first <= read_first & all_locked;
      out_valid <= fetch_valid & all_locked;
      out_frame_start <= fetch_first & all_locked;
      frame_lock <= running & all_locked;
      lane_lock <= in_locked;
    end
  end

endmodule
