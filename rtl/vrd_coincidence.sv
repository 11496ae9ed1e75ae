// ============================================================================
//  vrd_coincidence.sv    Row line buffers and the neighbour rule
// ============================================================================

module vrd_coincidence (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          frame_start,
  input  logic [6:0]    cfg_cols,
  input  logic [6:0]    cfg_rows,
  input  logic [2:0]    cfg_neighbor_min,
  input  logic          tile_valid,
  input  logic [31:0]   tile_keys,
  input  logic          tile_last,
  output logic          decision_valid,
  output logic [3:0]    decision_video,
  output logic [2:0]    decision_width,
  output logic          decision_last
);

  localparam int         LINE_GROUPS = 30;
  localparam logic [7:0] KEY_NONE    = 8'h0f;

  logic [4:0]                    last_column;
  logic [2:0]                    last_width;
  logic [6:0]                    last_row;
  logic [5:0]                    groups;
  logic [LINE_GROUPS-1:0]        line_entry;
  logic                          flushing;
  logic                          step;
  logic                          decide;
  logic                          decide_final;
  logic [5:0]                    step_count;
  logic [6:0]                    decide_row;
  logic [4:0]                    decide_column;
  logic [31:0]                   incoming;
  logic                          line_clk;
  logic [LINE_GROUPS-1:0][31:0]  line_same;
  logic [LINE_GROUPS-1:0][31:0]  line_above;
  logic [2:0][31:0]              column_now;
  logic [2:0][31:0]              column_one;
  logic [2:0][31:0]              column_two;
  logic [5:0][7:0]               above;
  logic [5:0][7:0]               same;
  logic [5:0][7:0]               below;
  logic                          left_ok;
  logic                          right_ok;
  logic                          top_ok;
  logic [3:0]                    video;
  logic [7:0]                    agree;
  logic [7:0]                    own;
  logic [3:0]                    match_count;
  logic [3:0]                    neighbor_min;

  // Frame geometry
  always_ff @(posedge clk) begin
    if (rst) begin
      last_column <= 5'd0;
      last_width  <= 3'd4;
      last_row    <= 7'd0;
      groups      <= 6'd1;
    end else begin
      last_column <= 5'((cfg_cols - 7'd1) >> 2);
      last_width  <= {1'b0, 2'(cfg_cols - 7'd1)} + 3'd1;
      last_row    <= cfg_rows - 7'd1;
      groups      <= 6'((cfg_cols + 7'd3) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINE_GROUPS; k++) begin
      line_entry[k] <= (k == LINE_GROUPS - int'(groups));
    end
  end

  // Step and decision control
  // The group decided at step n is group n - G - 1, so the last row is
  // decided by G + 1 flush steps of empty keys after the last group. These
  // keys also stand for the row below the last, which needs no mask.
  assign step         = tile_valid | flushing;
  assign decide       = step & (step_count > groups);
  assign decide_final = (decide_row == last_row) & (decide_column == last_column);
  assign incoming     = flushing ? {4{KEY_NONE}} : tile_keys;

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      flushing      <= 1'b0;
      step_count    <= 6'd0;
      decide_row    <= 7'd0;
      decide_column <= 5'd0;
    end else begin
      if (tile_valid & tile_last) begin
        flushing <= 1'b1;
      end else if (decide & decide_final) begin
        flushing <= 1'b0;
      end
      if (step && (step_count != 6'd63)) begin
        step_count <= step_count + 6'd1;
      end
      if (decide) begin
        if (decide_column == last_column) begin
          decide_column <= 5'd0;
          decide_row    <= decide_row + 7'd1;
        end else begin
          decide_column <= decide_column + 5'd1;
        end
      end
    end
  end

  // Line buffers
  // Each line is a shift register of G groups, entered at LINE_GROUPS - G
  // and read at the far end, so it delays the key stream by one row.
  vrd_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_same[0]  <= incoming;
    line_above[0] <= line_same[LINE_GROUPS-1];
    for (int k = 1; k < LINE_GROUPS; k++) begin
      line_same[k]  <= line_entry[k] ? incoming : line_same[k-1];
      line_above[k] <= line_entry[k] ? line_same[LINE_GROUPS-1] : line_above[k-1];
    end
    column_one <= column_now;
    column_two <= column_one;
  end

  // Neighbour window
  // Column triples hold below, same and above row keys, newest first.
  assign column_now = {line_above[LINE_GROUPS-1], line_same[LINE_GROUPS-1], incoming};

  always_comb begin
    above[0] = column_two[2][31:24];
    same[0]  = column_two[1][31:24];
    below[0] = column_two[0][31:24];
    for (int t = 0; t < 4; t++) begin
      above[t+1] = column_one[2][8*t +: 8];
      same[t+1]  = column_one[1][8*t +: 8];
      below[t+1] = column_one[0][8*t +: 8];
    end
    above[5] = column_now[2][7:0];
    same[5]  = column_now[1][7:0];
    below[5] = column_now[0][7:0];
  end

  assign left_ok   = decide_column != 5'd0;
  assign right_ok  = decide_column != last_column;
  assign top_ok    = decide_row != 7'd0;

  // Neighbour rule
  // The field value 0 keeps the minimum of revision 1
  assign neighbor_min = (cfg_neighbor_min == 3'd0) ? 4'd2 : {1'b0, cfg_neighbor_min};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      own        = same[t+1];
      agree[0] = top_ok & (left_ok | (t != 0)) & (above[t] == own);
      agree[1] = top_ok & (above[t+1] == own);
      agree[2] = top_ok & (right_ok | (t != 3)) & (above[t+2] == own);
      agree[3] = (left_ok | (t != 0)) & (same[t] == own);
      agree[4] = (right_ok | (t != 3)) & (same[t+2] == own);
      agree[5] = (left_ok | (t != 0)) & (below[t] == own);
      agree[6] = below[t+1] == own;
      agree[7] = (right_ok | (t != 3)) & (below[t+2] == own);
      match_count = 4'(agree[0]) + 4'(agree[1]) + 4'(agree[2]) + 4'(agree[3])
                  + 4'(agree[4]) + 4'(agree[5]) + 4'(agree[6]) + 4'(agree[7]);
      video[t] = (own != KEY_NONE) & (match_count >= neighbor_min);
    end
  end

  // Decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_last  <= 1'b0;
    end else begin
      decision_valid <= decide;
      decision_last  <= decide & decide_final;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decision_video <= video;
      decision_width <= right_ok ? 3'd4 : last_width;
    end
  end

endmodule
