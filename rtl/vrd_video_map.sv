// ============================================================================
//  vrd_video_map.sv    Video bit packing, video map and its read port
// ============================================================================

module vrd_video_map (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          frame_start,
  input  logic          frame_half,
  input  logic          decision_valid,
  input  logic [3:0]    decision_video,
  input  logic [2:0]    decision_width,
  input  logic          decision_last,
  output logic          map_done,
  input  logic          map_rd_en,
  input  logic [7:0]    map_rd_addr,
  output logic [63:0]   map_rd_data
);

  logic [63:0]   pending;
  logic [5:0]    fill;
  logic [6:0]    word_index;
  logic [66:0]   merged;
  logic [6:0]    total;
  logic          word_full;
  logic          finishing;
  logic          emit;
  logic          emit_last;
  logic          done_delay;
  logic          pending_clk;
  logic          write_q;
  logic [7:0]    write_addr_q;
  logic [63:0]   write_data_q;
  logic          write_clk;

  // Packing
  // Bits stay in tile order r*COLS + c, so the missing tiles of a row's
  // last group take no place in the map.
  assign merged    = {3'd0, pending} | (67'(decision_video) << fill);
  assign total     = {1'b0, fill} + {4'd0, decision_width};
  assign word_full = total[6];
  assign emit      = decision_valid & word_full;
  assign emit_last = finishing & (fill != 6'd0);

  vrd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (decision_valid | frame_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (frame_start) begin
      pending <= 64'd0;
    end else if (word_full) begin
      pending <= {61'd0, merged[66:64]};
    end else begin
      pending <= merged[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      fill       <= 6'd0;
      word_index <= 7'd0;
    end else begin
      if (decision_valid) begin
        fill <= total[5:0];
      end
      if (emit) begin
        word_index <= word_index + 7'd1;
      end
    end
  end

  // Frame end
  // The partial last word is written one cycle after the last decision, and
  // map_done follows the cycle in which the last write lands.
  always_ff @(posedge clk) begin
    if (rst) begin
      finishing  <= 1'b0;
      done_delay <= 1'b0;
      map_done   <= 1'b0;
    end else begin
      finishing  <= decision_valid & decision_last;
      done_delay <= finishing;
      map_done   <= done_delay;
    end
  end

  // Word write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= emit | emit_last;
    end
  end

  vrd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (emit | emit_last),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= {frame_half, word_index};
    write_data_q <= emit ? merged[63:0] : pending;
  end

  // Video map
  vrd_sram_256x64 u_map (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_q | map_rd_en),
    .write   (write_q),
    .addr    (write_q ? write_addr_q : map_rd_addr),
    .wdata   (write_data_q),
    .rdata   (map_rd_data)
  );

endmodule
