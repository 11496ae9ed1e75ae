// ============================================================================
//  vrd_tile_scorer.sv    Lag scores, period, phase and candidate of one tile
// ============================================================================

module vrd_tile_scorer (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          advance,
  input  logic          restart,
  input  logic          dirty,
  input  logic          in_frame,
  input  logic [63:0]   stored,
  input  logic [15:0]   cfg_lag_mask,
  input  logic [5:0]    cfg_score_min,
  input  logic [5:0]    cfg_score_tol,
  input  logic [2:0]    cfg_stable_min,
  input  logic [5:0]    cfg_changes_min,
  input  logic [5:0]    cfg_changes_max,
  output logic [63:0]   updated,
  output logic [7:0]    key
);

  // A period 1 tile always has phase 0, so this code is free
  localparam logic [7:0] KEY_NONE = 8'h0f;

  function automatic logic [4:0] count_twenty(input logic [19:0] bits);
    logic [2:0] quarter [0:4];
    for (int q = 0; q < 5; q++) begin
      quarter[q] = 3'(bits[4*q]) + 3'(bits[4*q+1]) + 3'(bits[4*q+2]) + 3'(bits[4*q+3]);
    end
    count_twenty = (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3])) + 5'(quarter[4]);
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    larger = (a >= b) ? a : b;
  endfunction

  logic          stage_clk;

  logic [55:0]   history_d;
  logic [7:0]    cadence_d;
  logic          frame_d;

  logic [15:0][4:0]  low_s1;
  logic [15:0][4:0]  high_s1;
  logic [4:0]        changes_low_s1;
  logic [4:0]        changes_high_s1;
  logic [55:0]       history_s1;
  logic [7:0]        cadence_s1;
  logic              frame_s1;

  logic [15:0][5:0]  score_s2;
  logic [5:0]        changes_s2;
  logic [55:0]       history_s2;
  logic [7:0]        cadence_s2;
  logic              frame_s2;

  logic [7:0][5:0]   pair_best;
  logic [3:0][5:0]   quad_best_s3;
  logic [15:0][5:0]  score_s3;
  logic [5:0]        changes_s3;
  logic [55:0]       history_s3;
  logic [7:0]        cadence_s3;
  logic              frame_s3;

  logic [5:0]        best_s4;
  logic [15:0][5:0]  score_s4;
  logic [5:0]        changes_s4;
  logic [55:0]       history_s4;
  logic [7:0]        cadence_s4;
  logic              frame_s4;

  logic [15:0]       reach;
  logic [15:0]       winner;
  logic [5:0]        winner_score;
  logic [15:0]       period_s5;
  logic [5:0]        score_s5;
  logic [5:0]        changes_s5;
  logic [55:0]       history_s5;
  logic [7:0]        cadence_s5;
  logic              frame_s5;

  logic [3:0]        period_less;
  logic [4:0]        period_number;
  logic [2:0]        stable_old;
  logic [2:0]        stable_new;
  logic              candidate;
  logic [15:0]       window_valid;
  logic [15:0][15:0] window_value;
  logic [7:0][15:0]  half_value;
  logic [7:0][3:0]   half_index;
  logic [7:0]        half_valid;
  logic [7:0][15:0]  phase_value_s6;
  logic [7:0][3:0]   phase_index_s6;
  logic [7:0]        phase_valid_s6;
  logic [3:0]        period_less_s6;
  logic              candidate_s6;
  logic [55:0]       history_s6;
  logic [7:0]        cadence_s6;

  logic [3:0][15:0]  quarter_value;
  logic [3:0][3:0]   quarter_index;
  logic [3:0]        quarter_valid;
  logic [1:0][15:0]  phase_value_s7;
  logic [1:0][3:0]   phase_index_s7;
  logic              phase_valid_s7;
  logic [3:0]        period_less_s7;
  logic              candidate_s7;
  logic [55:0]       history_s7;
  logic [7:0]        cadence_s7;

  logic [3:0]        phase;
  logic [7:0]        key_s8;
  logic [55:0]       history_s8;
  logic [7:0]        cadence_s8;

  vrd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // D: new history
  always_ff @(posedge stage_clk) begin
    history_d <= restart ? {55'd0, dirty} : {stored[54:0], dirty};
    cadence_d <= restart ? 8'd0 : stored[63:56];
    frame_d   <= in_frame;
  end

  // S1: lag products counted in halves
  always_ff @(posedge stage_clk) begin
    for (int k = 1; k <= 16; k++) begin
      low_s1[k-1]  <= count_twenty(history_d[19:0] & history_d[k +: 20]);
      high_s1[k-1] <= count_twenty(history_d[39:20] & history_d[20+k +: 20]);
    end
    changes_low_s1  <= count_twenty(history_d[19:0]);
    changes_high_s1 <= count_twenty(history_d[39:20]);
    history_s1      <= history_d;
    cadence_s1      <= cadence_d;
    frame_s1        <= frame_d;
  end

  // S2: lag scores
  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 16; k++) begin
      score_s2[k] <= 6'(low_s1[k]) + 6'(high_s1[k]);
    end
    changes_s2 <= 6'(changes_low_s1) + 6'(changes_high_s1);
    history_s2 <= history_s1;
    cadence_s2 <= cadence_s1;
    frame_s2   <= frame_s1;
  end

  // S3: best score, first half
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_best[i] = larger(score_s2[2*i], score_s2[2*i+1]);
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 4; i++) begin
      quad_best_s3[i] <= larger(pair_best[2*i], pair_best[2*i+1]);
    end
    score_s3   <= score_s2;
    changes_s3 <= changes_s2;
    history_s3 <= history_s2;
    cadence_s3 <= cadence_s2;
    frame_s3   <= frame_s2;
  end

  // S4: best score, second half
  always_ff @(posedge stage_clk) begin
    best_s4    <= larger(larger(quad_best_s3[0], quad_best_s3[1]), larger(quad_best_s3[2], quad_best_s3[3]));
    score_s4   <= score_s3;
    changes_s4 <= changes_s3;
    history_s4 <= history_s3;
    cadence_s4 <= cadence_s3;
    frame_s4   <= frame_s3;
  end

  // S5: period within the tolerance
  always_comb begin
    winner_score = 6'd0;
    for (int k = 0; k < 16; k++) begin
      reach[k] = (7'(score_s4[k]) + 7'(cfg_score_tol)) >= 7'(best_s4);
    end
    for (int k = 0; k < 16; k++) begin
      winner[k] = reach[k] & ~|(reach & ((16'd1 << k) - 16'd1));
    end
    for (int k = 0; k < 16; k++) begin
      winner_score = winner_score | (winner[k] ? score_s4[k] : 6'd0);
    end
  end

  always_ff @(posedge stage_clk) begin
    period_s5  <= winner;
    score_s5   <= winner_score;
    changes_s5 <= changes_s4;
    history_s5 <= history_s4;
    cadence_s5 <= cadence_s4;
    frame_s5   <= frame_s4;
  end

  // S6: cadence state, candidate flag, phase windows
  always_comb begin
    period_less = 4'd0;
    for (int k = 0; k < 16; k++) begin
      period_less = period_less | (period_s5[k] ? 4'(k) : 4'd0);
    end
    period_number = 5'(period_less) + 5'd1;
    stable_old    = cadence_s5[7:5];
    if (period_number != cadence_s5[4:0]) begin
      stable_new = 3'd0;
    end else if (stable_old == 3'd7) begin
      stable_new = 3'd7;
    end else begin
      stable_new = stable_old + 3'd1;
    end
    candidate = frame_s5
              & (|(period_s5 & cfg_lag_mask))
              & (score_s5 >= cfg_score_min)
              & (changes_s5 >= cfg_changes_min)
              & (changes_s5 <= cfg_changes_max)
              & (stable_new >= cfg_stable_min);
  end

  // A window takes part when its rotation is below the period
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      window_valid[r] = |(period_s5 >> r);
      window_value[r] = history_s5[r +: 16];
    end
    for (int i = 0; i < 8; i++) begin
      if (window_valid[2*i+1] && (window_value[2*i+1] < window_value[2*i])) begin
        half_value[i] = window_value[2*i+1];
        half_index[i] = 4'(2*i+1);
      end else begin
        half_value[i] = window_value[2*i];
        half_index[i] = 4'(2*i);
      end
      half_valid[i] = window_valid[2*i];
    end
  end

  always_ff @(posedge stage_clk) begin
    phase_value_s6 <= half_value;
    phase_index_s6 <= half_index;
    phase_valid_s6 <= half_valid;
    period_less_s6 <= period_less;
    candidate_s6   <= candidate;
    history_s6     <= history_s5;
    cadence_s6     <= {stable_new, period_number};
  end

  // S7: phase minimum down to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (phase_valid_s6[2*i+1] && (phase_value_s6[2*i+1] < phase_value_s6[2*i])) begin
        quarter_value[i] = phase_value_s6[2*i+1];
        quarter_index[i] = phase_index_s6[2*i+1];
      end else begin
        quarter_value[i] = phase_value_s6[2*i];
        quarter_index[i] = phase_index_s6[2*i];
      end
      quarter_valid[i] = phase_valid_s6[2*i];
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (quarter_valid[2*i+1] && (quarter_value[2*i+1] < quarter_value[2*i])) begin
        phase_value_s7[i] <= quarter_value[2*i+1];
        phase_index_s7[i] <= quarter_index[2*i+1];
      end else begin
        phase_value_s7[i] <= quarter_value[2*i];
        phase_index_s7[i] <= quarter_index[2*i];
      end
    end
    phase_valid_s7 <= quarter_valid[2];
    period_less_s7 <= period_less_s6;
    candidate_s7   <= candidate_s6;
    history_s7     <= history_s6;
    cadence_s7     <= cadence_s6;
  end

  // S8: phase and neighbour key
  assign phase = (phase_valid_s7 && (phase_value_s7[1] < phase_value_s7[0])) ? phase_index_s7[1] : phase_index_s7[0];

  always_ff @(posedge stage_clk) begin
    key_s8     <= candidate_s7 ? {period_less_s7, phase} : KEY_NONE;
    history_s8 <= history_s7;
    cadence_s8 <= cadence_s7;
  end

  // W: write-back word
  always_ff @(posedge stage_clk) begin
    updated <= {cadence_s8, history_s8};
    key     <= key_s8;
  end

endmodule
