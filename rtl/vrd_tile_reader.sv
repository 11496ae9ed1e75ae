// ============================================================================
//  vrd_tile_reader.sv    Bitmap buffer reader delivering one tile group
// ============================================================================

module vrd_tile_reader (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          frame_start,
  input  logic [6:0]    cfg_cols,
  input  logic [6:0]    cfg_rows,
  input  logic [7:0]    frame_beats,
  input  logic [7:0]    beats_stored,
  input  logic          beats_ended,
  output logic          buffer_read,
  output logic [6:0]    buffer_read_addr,
  input  logic [63:0]   buffer_read_data,
  input  logic          advance,
  output logic          group_valid,
  output logic [3:0]    group_dirty,
  output logic [3:0]    group_tiles,
  output logic          group_last
);

  logic [4:0]    last_column;
  logic [2:0]    last_width;
  logic [6:0]    last_row;
  logic          active;
  logic [7:0]    fetch_word;
  logic          fetch_room;
  logic          zero_word;
  logic          data_word;
  logic          fetch;
  logic          issue_valid;
  logic          issue_zero;
  logic          return_valid;
  logic          return_zero;
  logic [63:0]   returned;
  logic [63:0]   word_low;
  logic [63:0]   word_high;
  logic          low_full;
  logic          high_full;
  logic          push;
  logic          pop;
  logic          window_clk;
  logic [5:0]    offset;
  logic [4:0]    column;
  logic [6:0]    row;
  logic [127:0]  window;
  logic [2:0]    width;
  logic [3:0]    tiles;
  logic [3:0]    bits;
  logic [6:0]    next_offset;
  logic          straddle;
  logic          take;
  logic          take_last;
  logic          group_clk;

  // Frame geometry
  always_ff @(posedge clk) begin
    if (rst) begin
      last_column <= 5'd0;
      last_width  <= 3'd4;
      last_row    <= 7'd0;
    end else begin
      last_column <= 5'((cfg_cols - 7'd1) >> 2);
      last_width  <= {1'b0, 2'(cfg_cols - 7'd1)} + 3'd1;
      last_row    <= cfg_rows - 7'd1;
    end
  end

  // Word fetch
  // At most two words are held or in flight. A word past the frame's beat
  // count, or past an early bitmap_last, enters the window as zeros without
  // a buffer read.
  assign fetch_room = (3'(low_full) + 3'(high_full) + 3'(issue_valid) + 3'(return_valid)) < 3'd2;
  assign zero_word  = (fetch_word >= frame_beats) | (beats_ended & (fetch_word >= beats_stored));
  assign data_word  = fetch_word < beats_stored;
  assign fetch      = active & fetch_room & (zero_word | data_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid  <= 1'b0;
      return_valid <= 1'b0;
      buffer_read  <= 1'b0;
      fetch_word   <= 8'd0;
    end else begin
      issue_valid  <= fetch;
      return_valid <= issue_valid;
      buffer_read  <= fetch & ~zero_word;
      if (frame_start) begin
        fetch_word <= 8'd0;
      end else if (fetch) begin
        fetch_word <= fetch_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      buffer_read_addr <= fetch_word[6:0];
      issue_zero       <= zero_word;
    end
    return_zero <= issue_zero;
  end

  assign returned = return_zero ? 64'd0 : buffer_read_data;

  // Two-word window
  // The high word is only needed by a group that straddles the two words,
  // so the refill of a popped word overlaps the rest of the low word.
  assign push = return_valid;
  assign pop  = take & next_offset[6];

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      low_full  <= 1'b0;
      high_full <= 1'b0;
    end else if (pop) begin
      low_full  <= high_full | push;
      high_full <= high_full & push;
    end else if (push) begin
      low_full  <= 1'b1;
      high_full <= low_full;
    end
  end

  vrd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (pop) begin
      word_low <= high_full ? word_high : returned;
    end else if (!low_full) begin
      word_low <= returned;
    end
    if (pop | low_full) begin
      word_high <= returned;
    end
  end

  // Group extraction
  assign window      = {word_high, word_low};
  assign width       = (column == last_column) ? last_width : 3'd4;
  assign tiles       = 4'b1111 >> (3'd4 - width);
  assign bits        = window[{1'b0, offset} +: 4];
  assign next_offset = {1'b0, offset} + {4'd0, width};
  assign straddle    = next_offset[6] & (next_offset[5:0] != 6'd0);
  assign take        = active & low_full & (high_full | ~straddle) & (~group_valid | advance);
  assign take_last   = (row == last_row) & (column == last_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      offset <= 6'd0;
      column <= 5'd0;
      row    <= 7'd0;
    end else if (frame_start) begin
      active <= 1'b1;
      offset <= 6'd0;
      column <= 5'd0;
      row    <= 7'd0;
    end else if (take) begin
      offset <= next_offset[5:0];
      if (take_last) begin
        active <= 1'b0;
      end
      if (column == last_column) begin
        column <= 5'd0;
        row    <= row + 7'd1;
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  // Group register
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= take | (group_valid & ~advance);
    end
  end

  vrd_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_dirty <= bits & tiles;
    group_tiles <= tiles;
    group_last  <= take_last;
  end

endmodule
