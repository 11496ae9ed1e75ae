// ============================================================================
//  vrd_bitmap_in.sv    Bitmap beat intake, buffer and beat-count check
// ============================================================================

module vrd_bitmap_in (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          bitmap_valid,
  input  logic [63:0]   bitmap_data,
  input  logic          bitmap_last,
  output logic          bitmap_ready,
  input  logic          link_open,
  input  logic [6:0]    cfg_cols,
  input  logic [6:0]    cfg_rows,
  output logic          beat_first,
  output logic          beat_last,
  output logic          count_error,
  input  logic          buffer_read,
  input  logic [6:0]    buffer_read_addr,
  output logic [63:0]   buffer_read_data,
  output logic [7:0]    frame_beats,
  output logic [7:0]    beats_stored,
  output logic          beats_ended
);

  logic          receiving;
  logic          accept;
  logic [7:0]    beat_index;
  logic          beat_write;
  logic [13:0]   frame_tiles;
  logic          check_valid;
  logic [7:0]    check_index;
  logic          check_last;
  logic          early_end;
  logic          late_end;

  // Beat handshake
  // The tile reader registers its buffer reads one cycle ahead, so this is
  // an AND of two flops.
  assign bitmap_ready = link_open & ~buffer_read;
  assign accept       = bitmap_valid & bitmap_ready;
  assign beat_first   = accept & ~receiving;
  assign beat_last    = accept & bitmap_last;

  assign beat_index = receiving ? beats_stored : 8'd0;
  assign beat_write = accept & (beat_index < frame_beats);

  // Beats in a frame
  assign frame_tiles = cfg_rows * cfg_cols;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_beats <= 8'd0;
    end else begin
      frame_beats <= 8'((frame_tiles + 14'd63) >> 6);
    end
  end

  // Frame progress
  always_ff @(posedge clk) begin
    if (rst) begin
      receiving    <= 1'b0;
      beats_stored <= 8'd0;
    end else if (accept) begin
      receiving <= ~bitmap_last;
      if (beat_index != 8'd128) begin
        beats_stored <= beat_index + 8'd1;
      end else begin
        beats_stored <= beat_index;
      end
    end
  end

  assign beats_ended = ~receiving;

  // Beat count check
  // The check runs one cycle after the beat, so that the beat count of a
  // configuration taken just before the first beat has settled.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      check_index <= beat_index;
      check_last  <= bitmap_last;
    end
  end

  assign early_end = check_valid & check_last & (check_index + 8'd1 < frame_beats);
  assign late_end  = check_valid & ~check_last & (check_index + 8'd1 == frame_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_error <= 1'b0;
    end else if (beat_first) begin
      count_error <= 1'b0;
    end else if (early_end | late_end) begin
      count_error <= 1'b1;
    end
  end

  // Bitmap buffer
  vrd_sram_128x64 u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (buffer_read | beat_write),
    .write   (~buffer_read),
    .addr    (buffer_read ? buffer_read_addr : beat_index[6:0]),
    .wdata   (bitmap_data),
    .rdata   (buffer_read_data)
  );

endmodule
