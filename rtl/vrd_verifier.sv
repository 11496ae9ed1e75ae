// ============================================================================
//  vrd_verifier.sv    Video tile counts and pass test per rectangle
// ============================================================================

module vrd_verifier (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        verify_start,
  input  logic        frame_half,
  input  logic        frame_restart,
  input  logic [6:0]  cfg_cols,
  input  logic [3:0]  cfg_cur_eighths,
  input  logic [3:0]  cfg_prev_eighths,
  input  logic [63:0] map_rd_data,
  input  logic        push_ready,
  output logic        verify_done,
  output logic [5:0]  rect_count,
  output logic        verify_rd_en,
  output logic [7:0]  verify_rd_addr,
  output logic        rect_push_valid,
  output logic [47:0] rect_push_data,
  input  logic [31:0] table_valid,
  output logic [31:0] table_select,
  input  logic [27:0] table_box
);

  localparam int ENTRIES = 32;

  typedef struct packed {
    logic [6:0] y1;
    logic [6:0] x1;
    logic [6:0] y0;
    logic [6:0] x0;
  } box_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       previous;
    logic [5:0] low;
    logic [5:0] high;
  } tag_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PICK,
    STATE_SETUP,
    STATE_PREPARE,
    STATE_READ,
    STATE_FINISH
  } state_t;

  // --------------------------------------------------------------------------
  //  Helpers
  // --------------------------------------------------------------------------

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair   [8];
    logic [2:0] nibble [4];
    logic [3:0] octet  [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      nibble[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(nibble[2*i]) + 4'(nibble[2*i+1]);
    end
    return 5'(octet[0]) + 5'(octet[1]);
  endfunction

  // --------------------------------------------------------------------------
  //  Declarations
  // --------------------------------------------------------------------------

  state_t             state;
  logic [ENTRIES-1:0] todo;
  logic [ENTRIES-1:0] todo_next;
  logic [ENTRIES-1:0] pick_select;

  box_t               box;
  logic [6:0]         width;
  logic [6:0]         height;
  logic [6:0]         row_span;
  logic [12:0]        row_base;
  logic [12:0]        area;
  logic [12:0]        first_low;
  logic [12:0]        first_high;
  logic [12:0]        start_low;
  logic [12:0]        start_high;

  logic [6:0]         read_word;
  logic [12:0]        read_low;
  logic [12:0]        read_high;
  logic [6:0]         rows_left;
  logic               read_previous;
  logic               read_first;
  logic               word_is_first;
  logic               word_is_last;
  logic               row_is_last;
  logic               half_is_last;
  logic               read_final;
  logic [12:0]        next_low;
  logic [12:0]        next_high;
  tag_t               read_tag;
  logic               read_go;

  logic               pending;
  box_t               judge_box;
  logic [16:0]        judge_cur_limit;
  logic [16:0]        judge_prev_limit;

  logic               stage1_valid;
  tag_t               stage1_tag;
  logic               stage2_valid;
  tag_t               stage2_tag;
  logic [63:0]        stage2_word;
  logic [63:0]        stage2_mask;
  logic               stage3_valid;
  logic               stage3_first;
  logic               stage3_last;
  logic               stage3_previous;
  logic [4:0]         stage3_count [4];
  logic [6:0]         word_count;
  logic [13:0]        cur_total;
  logic [13:0]        prev_total;
  logic               totals_ready;

  logic               decide;
  logic               pass;

  logic               box_clk;
  logic               setup_clk;
  logic               prepare_clk;
  logic               judge_clk;
  logic               word_clk;
  logic               count_clk;
  logic               total_clk;
  logic               push_clk;
  logic               rect_clk;

  // --------------------------------------------------------------------------
  //  Entry walk
  // --------------------------------------------------------------------------

  // The lowest entry still to do is kept in a register, so the table read
  // starts from a flop.
  always_comb begin
    if (verify_start) begin
      todo_next = table_valid;
    end else if (state == STATE_PICK) begin
      todo_next = todo & ~pick_select;
    end else begin
      todo_next = todo;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      todo        <= '0;
      pick_select <= '0;
    end else begin
      todo        <= todo_next;
      pick_select <= lowest_entry(todo_next);
    end
  end

  assign table_select = pick_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else if (verify_start) begin
      state <= STATE_PICK;
    end else begin
      case (state)
        STATE_PICK: begin
          if (|todo) begin
            state <= STATE_SETUP;
          end else begin
            state <= STATE_FINISH;
          end
        end
        STATE_SETUP: begin
          state <= STATE_PREPARE;
        end
        STATE_PREPARE: begin
          if (read_go) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (read_final) begin
            state <= STATE_PICK;
          end
        end
        STATE_FINISH: begin
          if (~pending & ~rect_push_valid) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verify_done <= 1'b0;
    end else begin
      verify_done <= (state == STATE_FINISH) & ~pending & ~rect_push_valid & ~verify_start;
    end
  end

  // --------------------------------------------------------------------------
  //  Rectangle set-up
  // --------------------------------------------------------------------------

  vrd_clock_gate u_box_clock_gate (
    .clk         (clk),
    .enable      (state == STATE_PICK),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box <= table_box;
  end

  vrd_clock_gate u_setup_clock_gate (
    .clk         (clk),
    .enable      (state == STATE_SETUP),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    width    <= box.x1 - box.x0 + 7'd1;
    height   <= box.y1 - box.y0 + 7'd1;
    row_span <= box.y1 - box.y0;
    row_base <= 13'(box.y0) * 13'(cfg_cols);
  end

  vrd_clock_gate u_prepare_clock_gate (
    .clk         (clk),
    .enable      (state == STATE_PREPARE),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  assign first_low  = row_base + 13'(box.x0);
  assign first_high = row_base + 13'(box.x1);

  always_ff @(posedge prepare_clk) begin
    area       <= 13'(width) * 13'(height);
    start_low  <= first_low;
    start_high <= first_high;
  end

  // --------------------------------------------------------------------------
  //  Map reads
  // --------------------------------------------------------------------------

  // A rectangle may start its reads in the cycle in which the previous one
  // is decided, because its first count reaches the totals three cycles
  // later.
  assign read_go = ~pending | decide;

  assign next_low      = read_low + 13'(cfg_cols);
  assign next_high     = read_high + 13'(cfg_cols);
  assign word_is_first = read_word == read_low[12:6];
  assign word_is_last  = read_word == read_high[12:6];
  assign row_is_last   = rows_left == 7'd0;
  assign half_is_last  = read_previous | frame_restart;
  assign read_final    = (state == STATE_READ) & word_is_last & row_is_last & half_is_last;

  assign verify_rd_en   = state == STATE_READ;
  assign verify_rd_addr = {frame_half ^ read_previous, read_word};

  assign read_tag.first    = read_first;
  assign read_tag.last     = read_final;
  assign read_tag.previous = read_previous;
  assign read_tag.low      = word_is_first ? read_low[5:0] : 6'd0;
  assign read_tag.high     = word_is_last ? read_high[5:0] : 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word     <= '0;
      read_low      <= '0;
      read_high     <= '0;
      rows_left     <= '0;
      read_previous <= 1'b0;
      read_first    <= 1'b0;
    end else if (state == STATE_PREPARE) begin
      read_word     <= first_low[12:6];
      read_low      <= first_low;
      read_high     <= first_high;
      rows_left     <= row_span;
      read_previous <= 1'b0;
      read_first    <= 1'b1;
    end else if (state == STATE_READ) begin
      read_first <= 1'b0;
      if (!word_is_last) begin
        read_word <= read_word + 7'd1;
      end else if (!row_is_last) begin
        read_word <= next_low[12:6];
        read_low  <= next_low;
        read_high <= next_high;
        rows_left <= rows_left - 7'd1;
      end else if (!half_is_last) begin
        read_word     <= start_low[12:6];
        read_low      <= start_low;
        read_high     <= start_high;
        rows_left     <= row_span;
        read_previous <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Count pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | verify_start) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= verify_rd_en;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_tag <= '0;
      stage2_tag <= '0;
      stage3_first    <= 1'b0;
      stage3_last     <= 1'b0;
      stage3_previous <= 1'b0;
    end else begin
      stage1_tag <= read_tag;
      stage2_tag <= stage1_tag;
      stage3_first    <= stage2_tag.first;
      stage3_last     <= stage2_tag.last;
      stage3_previous <= stage2_tag.previous;
    end
  end

  // Read data capture
  vrd_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    stage2_word <= map_rd_data;
  end

  // Masked quarter counts
  assign stage2_mask = ({64{1'b1}} << stage2_tag.low) & ({64{1'b1}} >> (6'd63 - stage2_tag.high));

  vrd_clock_gate u_count_clock_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int q = 0; q < 4; q++) begin
      stage3_count[q] <= count_ones(stage2_word[16*q +: 16] & stage2_mask[16*q +: 16]);
    end
  end

  // Totals
  assign word_count = 7'(stage3_count[0]) + 7'(stage3_count[1]) +
                      7'(stage3_count[2]) + 7'(stage3_count[3]);

  vrd_clock_gate u_total_clock_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (stage3_first) begin
      cur_total  <= 14'(word_count);
      prev_total <= '0;
    end else if (stage3_previous) begin
      prev_total <= prev_total + 14'(word_count);
    end else begin
      cur_total <= cur_total + 14'(word_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | verify_start) begin
      totals_ready <= 1'b0;
    end else if (stage3_valid & stage3_last) begin
      totals_ready <= 1'b1;
    end else if (decide) begin
      totals_ready <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  //  Decision
  // --------------------------------------------------------------------------

  // The box and the limits are copied at the last read, so that the next
  // rectangle can be set up while the counts of this one drain.
  vrd_clock_gate u_judge_clock_gate (
    .clk         (clk),
    .enable      (read_final),
    .test_enable (scan_en),
    .gated_clk   (judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    judge_box        <= box;
    judge_cur_limit  <= 17'(area) * 17'(cfg_cur_eighths);
    judge_prev_limit <= 17'(area) * 17'(cfg_prev_eighths);
  end

  assign decide = totals_ready & (~rect_push_valid | push_ready);
  assign pass   = ({cur_total, 3'b000} >= judge_cur_limit) &
                  ({prev_total, 3'b000} >= judge_prev_limit);

  always_ff @(posedge clk) begin
    if (rst | verify_start) begin
      pending <= 1'b0;
    end else if (read_final) begin
      pending <= 1'b1;
    end else if (decide) begin
      pending <= 1'b0;
    end
  end

  vrd_clock_gate u_push_clock_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    rect_push_data <= {2'b01, cur_total, 1'b0, judge_box.y1, 1'b0, judge_box.x1,
                       1'b0, judge_box.y0, 1'b0, judge_box.x0};
  end

  always_ff @(posedge clk) begin
    if (rst | verify_start) begin
      rect_push_valid <= 1'b0;
    end else if (decide) begin
      rect_push_valid <= pass;
    end else if (push_ready) begin
      rect_push_valid <= 1'b0;
    end
  end

  vrd_clock_gate u_rect_clock_gate (
    .clk         (clk),
    .enable      (rst | verify_start | (decide & pass)),
    .test_enable (scan_en),
    .gated_clk   (rect_clk)
  );

  always_ff @(posedge rect_clk) begin
    if (rst | verify_start) begin
      rect_count <= '0;
    end else begin
      rect_count <= rect_count + 6'd1;
    end
  end

endmodule
