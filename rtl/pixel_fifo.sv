module pixel_fifo #(
  parameter int DEPTH = 12
) (
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        link_rst_n,
  input  logic        pix_rst_n,

  input  logic        wr_clk,
  input  logic        wr_port_rst_n,
  input  logic        wr_valid,
  input  logic [95:0] wr_data,
  input  logic        wr_sof,
  output logic [31:0] dropped_count,
  output logic        overflow_toggle,

  input  logic        rd_clk,
  output logic        pix_valid,
  output logic [95:0] pix_data,
  output logic        pix_sof,
  input  logic        pix_ready
);

  // pointer code: 2*DEPTH states from the middle of the reflected gray sequence
  localparam int PTR_BITS = $clog2(2 * DEPTH);
  localparam int MIDDLE = 1 << (PTR_BITS - 1);
  localparam logic [PTR_BITS-1:0] FIRST = PTR_BITS'(MIDDLE - DEPTH);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(MIDDLE + DEPTH - 1);
  localparam logic [PTR_BITS-1:0] CODE_OFFSET = FIRST ^ (FIRST >> 1);
  localparam int ADDR_BITS = $clog2(DEPTH);

  function automatic logic [PTR_BITS-1:0] encode(input logic [PTR_BITS-1:0] index);
    return index ^ (index >> 1) ^ CODE_OFFSET;
  endfunction

  function automatic logic [PTR_BITS-1:0] decode(input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] gray;
    logic [PTR_BITS-1:0] index;
    gray = code ^ CODE_OFFSET;
    index[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] index);
    return (index == LAST) ? FIRST : index + 1'b1;
  endfunction

  function automatic logic single_step(input logic [PTR_BITS-1:0] change);
    return (change != '0) && ((change & (change - 1'b1)) == '0);
  endfunction

  // one reset for both sides
  logic fifo_arst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  assign fifo_arst_n = link_rst_n && pix_rst_n;

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .arst_n    (fifo_arst_n),
    .scan_mode (scan_mode),
    .rst_n     (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .arst_n    (fifo_arst_n),
    .scan_mode (scan_mode),
    .rst_n     (rd_rst_n)
  );

  // pointers
  logic [PTR_BITS-1:0]  rd_index;
  logic [PTR_BITS-1:0]  rd_index_next;
  logic [PTR_BITS-1:0]  rd_code;
  logic [PTR_BITS-1:0]  rd_code_next;
  logic [ADDR_BITS-1:0] rd_addr;
  logic [PTR_BITS-1:0]  wr_code_sync;
  logic                 empty;
  logic                 pop;
  logic [PTR_BITS-1:0]  wr_index;
  logic [PTR_BITS-1:0]  wr_index_next;
  logic [PTR_BITS-1:0]  wr_code;
  logic [PTR_BITS-1:0]  wr_code_next;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [PTR_BITS-1:0]  rd_code_sync;
  logic [PTR_BITS-1:0]  rd_index_seen;
  logic [PTR_BITS:0]    fill;
  logic                 full;
  logic                 push;

  // write side
  for (genvar b = 0; b < PTR_BITS; b++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_code[b]),
      .q     (rd_code_sync[b])
    );
  end

  assign rd_index_seen = decode(rd_code_sync);

  always_comb begin
    fill = {1'b0, wr_index} - {1'b0, rd_index_seen};
    if (wr_index < rd_index_seen) begin
      fill = fill + (PTR_BITS + 1)'(2 * DEPTH);
    end
  end

  assign full = fill == (PTR_BITS + 1)'(DEPTH);
  assign push = wr_valid && !full;
  assign wr_index_next = advance(wr_index);
  assign wr_code_next = encode(wr_index_next);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_index <= FIRST;
      wr_code <= '0;
      wr_addr <= '0;
    end else if (push) begin
      assert (single_step(wr_code_next ^ wr_code));
      wr_index <= wr_index_next;
      wr_code <= wr_code_next;
      wr_addr <= (wr_addr == ADDR_BITS'(DEPTH - 1)) ? '0 : wr_addr + 1'b1;
    end
  end

  // entries, each on its own gated clock
  logic [96:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [96:0] stored;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_addr == ADDR_BITS'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {wr_sof, wr_data};
    end

    assign entry[e] = stored;
  end

  // drops at a full fifo
  // A fifo reset clears the pointers at any point of the clk_link cycle, so full can take any
  // value until they settle, while DROPPED and the overflow event keep running. The raw reset
  // cuts the drop before it reaches the pointers through the reset synchronizer, and two flops
  // that only the link port reset clears resample the drop, so a reset neither tears the count
  // nor invents an event.
  logic drop;
  logic drop_seen;

  assign drop = wr_valid && full && fifo_arst_n;

  sync_bit u_drop_sync (
    .clk   (wr_clk),
    .rst_n (wr_port_rst_n),
    .d     (drop),
    .q     (drop_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_port_rst_n) begin
    if (!wr_port_rst_n) begin
      dropped_count <= '0;
    end else if (drop_seen && dropped_count != '1) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  // drops can come on consecutive cycles. The toggle is therefore held for four cycles (50.8 ns at
  // clk_hs), which covers two hclk periods plus the 10 ns bound on the crossing path.
  event_toggle #(
    .HOLD_CYCLES (4)
  ) u_overflow_event (
    .clk    (wr_clk),
    .rst_n  (wr_port_rst_n),
    .pulse  (drop_seen),
    .toggle (overflow_toggle)
  );

  // read side
  for (genvar b = 0; b < PTR_BITS; b++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_code[b]),
      .q     (wr_code_sync[b])
    );
  end

  assign empty = rd_code == wr_code_sync;
  assign pop = !empty && (!pix_valid || pix_ready);
  assign rd_index_next = advance(rd_index);
  assign rd_code_next = encode(rd_index_next);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_index <= FIRST;
      rd_code <= '0;
      rd_addr <= '0;
    end else if (pop) begin
      assert (single_step(rd_code_next ^ rd_code));
      rd_index <= rd_index_next;
      rd_code <= rd_code_next;
      rd_addr <= (rd_addr == ADDR_BITS'(DEPTH - 1)) ? '0 : rd_addr + 1'b1;
    end
  end

  // registered pixel output
  logic [96:0] read_entry;

  always_comb begin
    read_entry = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (rd_addr == ADDR_BITS'(e)) begin
        read_entry = entry[e];
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_sof <= 1'b0;
    end else if (pop) begin
      pix_valid <= 1'b1;
      {pix_sof, pix_data} <= read_entry;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

endmodule
