module rs_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_frame_start,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         out_block_last,
  output logic [3:0]   out_block_errors,
  output logic         out_block_fail
);

  // block position of the incoming word
  logic       framed;
  logic [3:0] word_count;
  logic [3:0] block_count;
  logic [3:0] slot_count;
  logic       accept;
  logic [3:0] position;
  logic [3:0] block_index;

  // registered input word
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [127:0] word_data;
  logic [7:0]   word_row;
  logic [3:0]   word_block;

  logic [127:0] syndromes;

  // solvers
  logic         solver_select;
  logic [1:0]   solver_start;
  logic [1:0]   solver_clock;
  logic [1:0]   solver_active;
  logic [1:0]   solver_done;
  logic [71:0]  solver_locator [2];
  logic [63:0]  solver_evaluator [2];
  logic [3:0]   solver_degree [2];
  logic [1:0]   solver_overflow;
  logic [3:0]   solver_slot [2];
  logic [3:0]   solver_block [2];
  logic         chosen;

  logic         read_enable;
  logic [7:0]   read_row;
  logic         correction_valid;
  logic [127:0] correction_data;
  logic         correction_first;
  logic         correction_last;
  logic         correction_block_last;
  logic [3:0]   correction_errors;
  logic         correction_fail;

  // a frame start restarts at block 0, word 0 and drops a partial block. the slot
  // advances only when a block is complete, so the dropped rows are written over.
  assign accept = in_valid && (in_frame_start || framed);
  assign position = in_frame_start ? 4'd0 : word_count;
  assign block_index = in_frame_start ? 4'd0 : block_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      word_count <= 4'd0;
      block_count <= 4'd0;
      slot_count <= 4'd0;
    end else if (accept) begin
      framed <= 1'b1;
      if (position == 4'd14) begin
        word_count <= 4'd0;
        block_count <= block_index + 4'd1;
        slot_count <= slot_count + 4'd1;
      end else begin
        word_count <= position + 4'd1;
        block_count <= block_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_row <= 8'd0;
      word_block <= 4'd0;
    end else begin
      word_valid <= accept;
      word_first <= position == 4'd0;
      word_last <= position == 4'd14;
      word_row <= {slot_count, position};
      word_block <= block_index;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  // syndromes
  rs_syndrome u_syndrome (
    .clk       (clk),
    .in_valid  (word_valid),
    .in_first  (word_first),
    .in_data   (word_data),
    .syndromes (syndromes)
  );

  // blocks alternate between the two solvers. a solver starts in the one cycle in
  // which the final syndromes stand.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_select <= 1'b0;
    end else if (word_valid && word_last) begin
      solver_select <= !solver_select;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_solver
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        solver_start[n] <= 1'b0;
        solver_slot[n] <= 4'd0;
        solver_block[n] <= 4'd0;
      end else begin
        solver_start[n] <= word_valid && word_last && solver_select == n;
        if (word_valid && word_last && solver_select == n) begin
          solver_slot[n] <= word_row[7:4];
          solver_block[n] <= word_block;
        end
      end
    end

    // an idle solver's clock stops
    clock_gate u_gate (
      .clk         (clk),
      .enable      (solver_start[n] || solver_active[n]),
      .test_enable (test_enable),
      .gclk        (solver_clock[n])
    );

    rs_kes u_kes (
      .clk       (solver_clock[n]),
      .rst_n     (rst_n),
      .start     (solver_start[n]),
      .syndromes (syndromes),
      .active    (solver_active[n]),
      .done      (solver_done[n]),
      .locator   (solver_locator[n]),
      .evaluator (solver_evaluator[n]),
      .degree    (solver_degree[n]),
      .overflow  (solver_overflow[n])
    );
  end

  // solvers finish at least 15 cycles apart, so never both in one cycle
  assign chosen = solver_done[1];

  rs_chien_forney u_chien_forney (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .load                  (solver_done[0] || solver_done[1]),
    .locator               (solver_locator[chosen]),
    .evaluator             (solver_evaluator[chosen]),
    .degree                (solver_degree[chosen]),
    .overflow              (solver_overflow[chosen]),
    .slot                  (solver_slot[chosen]),
    .block                 (solver_block[chosen]),
    .read_enable           (read_enable),
    .read_row              (read_row),
    .correction_valid      (correction_valid),
    .correction_data       (correction_data),
    .correction_first      (correction_first),
    .correction_last       (correction_last),
    .correction_block_last (correction_block_last),
    .correction_errors     (correction_errors),
    .correction_fail       (correction_fail)
  );

  rs_block_buffer u_block_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .write_enable          (word_valid),
    .write_row             (word_row),
    .write_data            (word_data),
    .read_enable           (read_enable),
    .read_row              (read_row),
    .correction_valid      (correction_valid),
    .correction_data       (correction_data),
    .correction_first      (correction_first),
    .correction_last       (correction_last),
    .correction_block_last (correction_block_last),
    .correction_errors     (correction_errors),
    .correction_fail       (correction_fail),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .out_first             (out_first),
    .out_last              (out_last),
    .out_block_last        (out_block_last),
    .out_block_errors      (out_block_errors),
    .out_block_fail        (out_block_fail)
  );

endmodule
