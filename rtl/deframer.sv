module deframer
  import milbank_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_block_last,
  input  logic [3:0]   in_block_errors,
  input  logic         in_block_fail,

  input  logic [9:0]   fail_threshold,
  input  logic [9:0]   fallback_frames,

  output logic         beat_valid,
  output logic [95:0]  beat_data,
  output logic         beat_sof,

  output logic         exceed_toggle,
  output logic         exceed_early_toggle,
  output logic         uncorrectable_toggle,
  output logic         crc_fail_toggle,

  output logic [9:0]   window_count,
  output logic [9:0]   window_fill,
  output logic [8:0]   history_pointer,
  output logic         history_wrapped,
  output logic [31:0]  corrected_count,
  output logic [31:0]  uncorrectable_count,
  output logic [31:0]  crc_fail_count,

  input  logic         history_read_start,
  input  logic [8:0]   history_read_row,
  output logic         history_read_valid,
  output logic [31:0]  history_read_data,
  output logic         record_busy
);

  // crc over one word as xor masks: state bit i takes the masked state and data bits
  function automatic logic [31:0] state_mask(input int i);
    logic [31:0] column;
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      column = crc32_step128(32'(1) << j, 128'h0);
      mask[j] = column[i];
    end
    return mask;
  endfunction

  function automatic logic [127:0] data_mask(input int i);
    logic [31:0] column;
    logic [127:0] mask;
    for (int j = 0; j < 128; j++) begin
      column = crc32_step128(32'h0, 128'(1) << j);
      mask[j] = column[i];
    end
    return mask;
  endfunction

  localparam logic [31:0] CRC_FIRST = crc32_step128(CRC_INIT, 128'h0);

  // frame tracking
  logic framing;
  logic accept;

  assign accept = in_valid && (in_first || framing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        framing <= 1'b0;
      end else if (in_first) begin
        framing <= 1'b1;
      end
    end
  end

  // beats to the fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_sof <= 1'b0;
    end else begin
      beat_valid <= accept && !in_last && in_data[TAG_VALID];
      if (accept && !in_last) begin
        beat_data <= in_data[BEAT_WIDTH-1:0];
        beat_sof <= in_data[TAG_FRAME_START];
      end
    end
  end

  // frame statistics
  logic [7:0] frame_beats;
  logic [5:0] frame_lines;
  logic [7:0] frame_corrected;
  logic       frame_uncorrectable;
  logic [7:0] frame_sequence;
  logic [7:0] beats_next;
  logic [5:0] lines_next;
  logic [7:0] corrected_next;
  logic       uncorrectable_next;
  logic       word_beat;
  logic       word_line;
  logic       block_good;
  logic       block_bad;

  assign word_beat = !in_last && in_data[TAG_VALID];
  assign word_line = word_beat && in_data[TAG_LINE_START];
  assign block_good = in_block_last && !in_block_fail;
  assign block_bad = in_block_last && in_block_fail;

  always_comb begin
    beats_next = (in_first ? 8'd0 : frame_beats) + {7'd0, word_beat};
    lines_next = in_first ? 6'd0 : frame_lines;
    if (word_line && lines_next != 6'd63) begin
      lines_next = lines_next + 6'd1;
    end
    corrected_next = (in_first ? 8'd0 : frame_corrected) + (block_good ? {4'd0, in_block_errors} : 8'd0);
    uncorrectable_next = (!in_first && frame_uncorrectable) || block_bad;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_beats <= '0;
      frame_lines <= '0;
      frame_corrected <= '0;
      frame_uncorrectable <= 1'b0;
      frame_sequence <= '0;
    end else if (accept) begin
      frame_beats <= beats_next;
      frame_lines <= lines_next;
      frame_corrected <= corrected_next;
      frame_uncorrectable <= uncorrectable_next;
      if (in_first) begin
        frame_sequence <= in_data[TAG_SEQUENCE +: 8];
      end
    end
  end

  // record fields at the crc word
  logic [7:0] record_beats;
  logic [5:0] record_lines;
  logic [7:0] record_corrected;
  logic       record_uncorrectable;
  logic [7:0] record_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_beats <= '0;
      record_lines <= '0;
      record_corrected <= '0;
      record_uncorrectable <= 1'b0;
      record_sequence <= '0;
    end else if (accept && in_last) begin
      record_beats <= beats_next;
      record_lines <= lines_next;
      record_corrected <= corrected_next;
      record_uncorrectable <= uncorrectable_next;
      record_sequence <= in_first ? in_data[TAG_SEQUENCE +: 8] : frame_sequence;
    end
  end

  // crc stage one: data term of each word
  logic [31:0] data_term;
  logic [31:0] state_term;
  logic [31:0] crc_state;
  logic        crc_valid;
  logic        crc_first;
  logic        crc_last;
  logic [31:0] crc_term;
  logic [31:0] crc_received;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [31:0] STATE_MASK = state_mask(i);
    localparam logic [127:0] DATA_MASK = data_mask(i);

    assign data_term[i] = ^(in_data & DATA_MASK);
    assign state_term[i] = ^(crc_state & STATE_MASK);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_first <= 1'b0;
      crc_last <= 1'b0;
      crc_term <= '0;
      crc_received <= '0;
    end else begin
      crc_valid <= accept;
      crc_first <= in_first;
      crc_last <= in_last;
      if (accept) begin
        crc_term <= data_term;
        crc_received <= in_data[31:0];
      end
    end
  end

  // crc stage two: register term of the previous state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= CRC_INIT;
    end else if (crc_valid && !crc_last) begin
      crc_state <= (crc_first ? CRC_FIRST : state_term) ^ crc_term;
    end
  end

  // frame record
  logic        frame_end;
  logic        crc_fail;
  logic [31:0] record;

  assign frame_end = crc_valid && crc_last;
  assign crc_fail = (crc_state ^ CRC_FINAL_XOR) != crc_received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (frame_end) begin
      record <= {crc_fail, record_uncorrectable, record_corrected, record_beats, record_lines, record_sequence};
    end
  end

  // history port: frame read, frame write, then host reads
  logic        write_next;
  logic        host_pending;
  logic [8:0]  host_row;
  logic        sram_en;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        sram_host;
  logic [31:0] sram_rdata;
  logic        capture_old;
  logic        capture_host;
  logic [31:0] read_data;
  logic        old_valid;

  // a datapath reset waits until the record's read and write are in the SRAM's registers
  assign record_busy = frame_end || write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next <= 1'b0;
      host_pending <= 1'b0;
      host_row <= '0;
      sram_en <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      sram_host <= 1'b0;
    end else begin
      write_next <= frame_end;
      if (history_read_start) begin
        host_pending <= 1'b1;
        host_row <= history_read_row;
      end
      if (frame_end) begin
        sram_en <= 1'b1;
        sram_write <= 1'b0;
        sram_addr <= history_pointer;
        sram_host <= 1'b0;
      end else if (write_next) begin
        sram_en <= 1'b1;
        sram_write <= 1'b1;
        sram_addr <= history_pointer;
        sram_wdata <= record;
        sram_host <= 1'b0;
      end else if (host_pending) begin
        sram_en <= 1'b1;
        sram_write <= 1'b0;
        sram_addr <= host_row;
        sram_host <= 1'b1;
        host_pending <= 1'b0;
      end else begin
        sram_en <= 1'b0;
        sram_write <= 1'b0;
        sram_host <= 1'b0;
      end
    end
  end

  sram_512x32 u_history (
    .clk     (clk),
    .en      (sram_en),
    .wr_en   (sram_write),
    .addr    (sram_addr),
    .wr_data (sram_wdata),
    .rd_data (sram_rdata)
  );

  // read data registered at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_old <= 1'b0;
      capture_host <= 1'b0;
      old_valid <= 1'b0;
      history_read_valid <= 1'b0;
    end else begin
      capture_old <= sram_en && !sram_write && !sram_host;
      capture_host <= sram_en && !sram_write && sram_host;
      old_valid <= capture_old;
      history_read_valid <= capture_host;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_old || capture_host) begin
      read_data <= sram_rdata;
    end
  end

  assign history_read_data = read_data;

  // failure window
  logic       window_full;
  logic       window_check;
  logic       window_early;
  logic [9:0] count_next;
  logic       new_fail;
  logic       old_fail;

  assign window_full = window_fill == 10'(WINDOW_FRAMES);
  assign new_fail = record[RECORD_CRC_FAIL];
  assign old_fail = window_full && read_data[RECORD_CRC_FAIL];
  assign count_next = window_count + {9'd0, new_fail} - {9'd0, old_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_fill <= '0;
      window_check <= 1'b0;
      window_early <= 1'b0;
    end else begin
      window_check <= old_valid;
      if (old_valid) begin
        window_count <= count_next;
        window_early <= window_fill < fallback_frames;
        if (!window_full) begin
          window_fill <= window_fill + 10'd1;
        end
      end
    end
  end

  // history pointer and counters survive the datapath reset
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      history_pointer <= '0;
      history_wrapped <= 1'b0;
    end else if (sram_en && sram_write) begin
      history_pointer <= history_pointer + 9'd1;
      if (history_pointer == 9'(HISTORY_ROWS - 1)) begin
        history_wrapped <= 1'b1;
      end
    end
  end

  logic [31:0] corrected_sum;
  logic        corrected_carry;

  assign {corrected_carry, corrected_sum} = {1'b0, corrected_count} + {29'd0, in_block_errors};

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      uncorrectable_toggle <= 1'b0;
    end else if (accept) begin
      if (block_good) begin
        corrected_count <= corrected_carry ? '1 : corrected_sum;
      end
      if (block_bad) begin
        uncorrectable_toggle <= !uncorrectable_toggle;
        if (uncorrectable_count != '1) begin
          uncorrectable_count <= uncorrectable_count + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      crc_fail_count <= '0;
      crc_fail_toggle <= 1'b0;
    end else if (frame_end && crc_fail) begin
      crc_fail_toggle <= !crc_fail_toggle;
      if (crc_fail_count != '1) begin
        crc_fail_count <= crc_fail_count + 32'd1;
      end
    end
  end

  // exceed events, one a frame
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      exceed_toggle <= 1'b0;
      exceed_early_toggle <= 1'b0;
    end else if (window_check && window_count > fail_threshold) begin
      if (window_early) begin
        exceed_early_toggle <= !exceed_early_toggle;
      end else begin
        exceed_toggle <= !exceed_toggle;
      end
    end
  end

endmodule
