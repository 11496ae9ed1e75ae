// ============================================================================
//  vrd_grower.sv    Run extraction, rectangle table and overlap settling
// ============================================================================

module vrd_grower (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        grow_start,
  input  logic [6:0]  cfg_cols,
  input  logic [6:0]  cfg_rows,
  input  logic        frame_half,
  input  logic [63:0] map_rd_data,
  output logic        grow_done,
  output logic [7:0]  dropped_runs,
  output logic        grow_rd_en,
  output logic [7:0]  grow_rd_addr,
  output logic [31:0] table_valid,
  input  logic [31:0] table_select,
  output logic [27:0] table_box
);

  localparam int ENTRIES  = 32;
  localparam int ROW_BITS = 120;

  typedef struct packed {
    logic [6:0] y1;
    logic [6:0] x1;
    logic [6:0] y0;
    logic [6:0] x0;
  } box_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_GROW,
    PHASE_CHECK,
    PHASE_MERGE
  } phase_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_FULL
  } fetch_t;

  // --------------------------------------------------------------------------
  //  Priority helpers
  // --------------------------------------------------------------------------

  function automatic logic [ENTRIES-1:0] entries_below(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    return vector & ~entries_below(vector);
  endfunction

  function automatic logic [ROW_BITS-1:0] columns_below(input logic [ROW_BITS-1:0] vector);
    logic [ROW_BITS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < ROW_BITS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic [6:0] lowest_column(input logic [ROW_BITS-1:0] vector);
    logic [ROW_BITS-1:0] first;
    logic [ROW_BITS-1:0] weight;
    logic [6:0]          column;
    first = vector & ~columns_below(vector);
    for (int b = 0; b < 7; b++) begin
      for (int c = 0; c < ROW_BITS; c++) begin
        weight[c] = c[b];
      end
      column[b] = |(first & weight);
    end
    return column;
  endfunction

  // --------------------------------------------------------------------------
  //  Declarations
  // --------------------------------------------------------------------------

  phase_t              phase;
  logic                growing;
  logic                settling;

  fetch_t              fetch_state;
  logic [6:0]          fetch_row;
  logic [7:0]          fetch_first_bit;
  logic [12:0]         fetch_last_bit;
  logic [12:0]         next_first_bit;
  logic [6:0]          fetch_word;
  logic [1:0]          fetch_count;
  logic [1:0]          fetch_count_last;
  logic                fetch_final_row;
  logic                capture_valid;
  logic [1:0]          capture_slot;
  logic [63:0]         word_buffer [3];
  logic [191:0]        fetch_window;
  logic [ROW_BITS-1:0] column_mask;
  logic [ROW_BITS-1:0] fetched_row;

  logic [ROW_BITS-1:0] row_bits;
  logic [6:0]          row_y;
  logic                row_nonempty;
  logic [ROW_BITS-1:0] run_starts;
  logic [ROW_BITS-1:0] run_ends;
  logic [ROW_BITS-1:0] row_remaining;
  logic                row_swap;
  logic                row_change;
  logic                run_pop;
  logic [6:0]          row_above;
  logic                ahead_valid;
  logic                ahead_any;
  logic                ahead_last;
  logic [6:0]          ahead_x0;
  logic [6:0]          ahead_x1;
  logic [ROW_BITS-1:0] ahead_remaining;

  box_t                probe;
  logic                probe_valid;
  logic                probe_take;
  logic                probe_load;
  box_t                probe_next;

  box_t                entry_box [ENTRIES];
  logic [ENTRIES-1:0]  entry_write;
  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  reach_x0;
  logic [ENTRIES-1:0]  reach_x1;
  logic [ENTRIES-1:0]  reach_y0;
  logic [ENTRIES-1:0]  reach_y1;
  logic [ENTRIES-1:0]  overlap;

  logic                fresh_x0;
  logic                fresh_x1;
  logic                fresh_y0;
  logic                fresh_y1;
  logic [ENTRIES-1:0]  updating;
  logic [ENTRIES-1:0]  valid_after;
  logic [ENTRIES-1:0]  match_after;

  logic                pick_valid;
  logic [ENTRIES-1:0]  pick_match;
  logic [ENTRIES-1:0]  pick_free;
  logic                pick_has_free;
  box_t                pick_box;
  logic                pick_any;
  logic                run_dropped;

  logic                update_valid;
  logic                update_alloc;
  logic [ENTRIES-1:0]  update_select;
  box_t                update_box;

  logic [ENTRIES-1:0]  read_select;
  box_t                table_read;
  box_t                merged;
  box_t                grown [ENTRIES];

  logic [ENTRIES-1:0]  settle_current;
  logic [ENTRIES-1:0]  settle_next;
  logic [ENTRIES-1:0]  settle_read;
  logic                settle_hit;
  logic                settle_store;
  logic                current_valid;
  logic [ENTRIES-1:0]  settle_hits;
  logic                merging;
  logic                settle_advance;
  logic                settle_finish;
  logic                grow_finished;

  logic                drop_enable;

  logic                row_clk;
  logic                ahead_clk;
  logic                probe_clk;
  logic                pick_clk;
  logic                update_clk;
  logic                drop_clk;

  // --------------------------------------------------------------------------
  //  Phase control
  // --------------------------------------------------------------------------

  assign growing  = phase == PHASE_GROW;
  assign settling = (phase == PHASE_CHECK) | (phase == PHASE_MERGE);

  assign grow_finished = growing & (fetch_state == FETCH_IDLE) & ~row_nonempty & ~probe_valid &
                         ~pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (grow_start) begin
      phase <= PHASE_GROW;
    end else begin
      case (phase)
        PHASE_GROW: begin
          if (grow_finished) begin
            phase <= PHASE_MERGE;
          end
        end
        PHASE_CHECK: begin
          phase <= PHASE_MERGE;
        end
        PHASE_MERGE: begin
          if (settle_finish) begin
            phase <= PHASE_IDLE;
          end else begin
            phase <= PHASE_CHECK;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grow_done <= 1'b0;
    end else begin
      grow_done <= settle_finish & ~grow_start;
    end
  end

  // --------------------------------------------------------------------------
  //  Row fetch
  // --------------------------------------------------------------------------

  assign fetch_count_last = fetch_last_bit[7:6] - fetch_first_bit[7:6];
  assign fetch_final_row  = fetch_row == cfg_rows - 7'd1;

  assign grow_rd_en   = fetch_state == FETCH_READ;
  assign grow_rd_addr = {frame_half, fetch_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state     <= FETCH_IDLE;
      fetch_row       <= '0;
      fetch_first_bit <= '0;
      next_first_bit  <= '0;
      fetch_last_bit  <= '0;
      fetch_word      <= '0;
      fetch_count     <= '0;
    end else if (grow_start) begin
      fetch_state     <= FETCH_READ;
      fetch_row       <= '0;
      fetch_first_bit <= '0;
      next_first_bit  <= 13'(cfg_cols);
      fetch_last_bit  <= 13'(cfg_cols) - 13'd1;
      fetch_word      <= '0;
      fetch_count     <= '0;
    end else begin
      case (fetch_state)
        FETCH_READ: begin
          fetch_word  <= fetch_word + 7'd1;
          fetch_count <= fetch_count + 2'd1;
          if (fetch_count == fetch_count_last) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          fetch_state <= FETCH_FULL;
        end
        FETCH_FULL: begin
          if (row_swap) begin
            if (fetch_final_row) begin
              fetch_state <= FETCH_IDLE;
            end else begin
              fetch_state     <= FETCH_READ;
              fetch_row       <= fetch_row + 7'd1;
              fetch_first_bit <= next_first_bit[7:0];
              next_first_bit  <= next_first_bit + 13'(cfg_cols);
              fetch_last_bit  <= fetch_last_bit + 13'(cfg_cols);
              fetch_word      <= next_first_bit[12:6];
              fetch_count     <= '0;
            end
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // Read data capture
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_slot  <= '0;
    end else begin
      capture_valid <= grow_rd_en;
      capture_slot  <= fetch_count;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    vrd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_valid & (capture_slot == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= map_rd_data;
    end

    assign word_buffer[slot] = word;
  end

  // Row alignment and column mask
  always_comb begin
    for (int c = 0; c < ROW_BITS; c++) begin
      column_mask[c] = 7'(c) < cfg_cols;
    end
  end

  assign fetch_window = {word_buffer[2], word_buffer[1], word_buffer[0]};
  assign fetched_row  = ROW_BITS'(fetch_window >> fetch_first_bit[5:0]) & column_mask;

  // --------------------------------------------------------------------------
  //  Run extraction
  // --------------------------------------------------------------------------

  assign row_nonempty  = |row_bits;
  assign run_starts    = row_bits & ~(row_bits << 1);
  assign run_ends      = row_bits & ~(row_bits >> 1);
  assign row_remaining = row_bits & columns_below(run_ends);
  assign row_above     = (row_y == 7'd0) ? 7'd0 : row_y - 7'd1;

  assign probe_take = growing & probe_valid & ~pick_valid;
  assign run_pop    = growing & ahead_valid & ahead_any & (~probe_valid | probe_take);
  assign row_swap   = growing & (fetch_state == FETCH_FULL) & (~row_nonempty | (run_pop & ahead_last));
  assign row_change = rst | grow_start | run_pop | row_swap;

  vrd_clock_gate u_row_clock_gate (
    .clk         (clk),
    .enable      (row_change),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst | grow_start) begin
      row_bits <= '0;
      row_y    <= '0;
    end else if (row_swap) begin
      row_bits <= fetched_row;
      row_y    <= fetch_row;
    end else begin
      row_bits <= ahead_remaining;
    end
  end

  // The next run is found in the cycle after the row changes and popped from
  // registers, which gives the priority encoders a whole cycle. A pop is
  // needed only every other cycle, so this costs no throughput as long as
  // the next row comes in with the last run's pop.
  vrd_clock_gate u_ahead_clock_gate (
    .clk         (clk),
    .enable      (~ahead_valid),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_any       <= row_nonempty;
    ahead_last      <= ~|row_remaining;
    ahead_x0        <= lowest_column(run_starts);
    ahead_x1        <= lowest_column(run_ends);
    ahead_remaining <= row_remaining;
  end

  always_ff @(posedge clk) begin
    if (row_change) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  //  Probe register
  // --------------------------------------------------------------------------

  // The probe holds the next run while growing and entry i while settling.
  // A run probes rows y-1 and y, so its y0 field is the row above.
  always_comb begin
    if (growing) begin
      probe_next.x0 = ahead_x0;
      probe_next.y0 = row_above;
      probe_next.x1 = ahead_x1;
      probe_next.y1 = row_y;
    end else if (merging) begin
      probe_next = merged;
    end else begin
      probe_next = table_read;
    end
  end

  assign probe_load = run_pop | merging | settle_advance;

  vrd_clock_gate u_probe_clock_gate (
    .clk         (clk),
    .enable      (probe_load),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe <= probe_next;
  end

  always_ff @(posedge clk) begin
    if (rst | grow_start) begin
      probe_valid <= 1'b0;
    end else if (run_pop) begin
      probe_valid <= 1'b1;
    end else if (probe_take) begin
      probe_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  //  Probe compare
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      reach_x0[k] = entry_box[k].x0 <= probe.x1;
      reach_x1[k] = entry_box[k].x1 >= probe.x0;
      reach_y0[k] = entry_box[k].y0 <= probe.y1;
      reach_y1[k] = entry_box[k].y1 >= probe.y0;
    end
  end

  assign overlap = reach_x0 & reach_x1 & reach_y0 & reach_y1;

  // The table write of the previous run lands in this cycle, so its entry is
  // compared here as it will be after the write. A grown entry is the
  // bounding box of its old extent and the run, which overlaps the probe
  // when either part reaches it on each side.
  assign fresh_x0 = update_box.x0 <= probe.x1;
  assign fresh_x1 = update_box.x1 >= probe.x0;
  assign fresh_y0 = update_box.y0 <= probe.y1;
  assign fresh_y1 = update_box.y1 >= probe.y0;

  assign updating    = update_valid ? update_select : '0;
  assign valid_after = valid | (update_alloc ? updating : '0);

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (updating[k] & update_alloc) begin
        match_after[k] = fresh_x0 & fresh_x1 & fresh_y0 & fresh_y1;
      end else if (updating[k]) begin
        match_after[k] = (reach_x0[k] | fresh_x0) & (reach_x1[k] | fresh_x1) &
                         (reach_y0[k] | fresh_y0) & (reach_y1[k] | fresh_y1);
      end else begin
        match_after[k] = valid[k] & overlap[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Pick stage
  // --------------------------------------------------------------------------

  vrd_clock_gate u_pick_clock_gate (
    .clk         (clk),
    .enable      (probe_take),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_match    <= match_after;
    pick_free     <= lowest_entry(~valid_after);
    pick_has_free <= ~&valid_after;
    pick_box.x0   <= probe.x0;
    pick_box.y0   <= probe.y1;
    pick_box.x1   <= probe.x1;
    pick_box.y1   <= probe.y1;
  end

  always_ff @(posedge clk) begin
    if (rst | grow_start) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= probe_take;
    end
  end

  assign pick_any    = |pick_match;
  assign run_dropped = pick_valid & ~pick_any & ~pick_has_free;

  // --------------------------------------------------------------------------
  //  Update stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | grow_start) begin
      update_valid  <= 1'b0;
      update_alloc  <= 1'b0;
      update_select <= '0;
    end else begin
      update_valid  <= pick_valid & (pick_any | pick_has_free);
      update_alloc  <= ~pick_any;
      update_select <= pick_any ? lowest_entry(pick_match) : pick_free;
    end
  end

  vrd_clock_gate u_update_clock_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_box <= pick_box;
  end

  // --------------------------------------------------------------------------
  //  Table read and merge
  // --------------------------------------------------------------------------

  assign read_select = settling ? settle_read : table_select;

  always_comb begin
    table_read = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      table_read = table_read | (read_select[k] ? entry_box[k] : box_t'(0));
    end
  end

  // The merged box goes to the probe only. Entry i takes it from the probe
  // in the next cycle, which keeps the table broadcast off this path. Entry i
  // is left out of that cycle's compare, so its stale copy is never seen.
  assign merged.x0 = (probe.x0 < table_read.x0) ? probe.x0 : table_read.x0;
  assign merged.y0 = (probe.y0 < table_read.y0) ? probe.y0 : table_read.y0;
  assign merged.x1 = (probe.x1 > table_read.x1) ? probe.x1 : table_read.x1;
  assign merged.y1 = (probe.y1 > table_read.y1) ? probe.y1 : table_read.y1;

  assign table_box   = table_read;
  assign table_valid = valid;

  // --------------------------------------------------------------------------
  //  Rectangle table
  // --------------------------------------------------------------------------

  // Each entry grows itself, so a run's update needs no table read
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      grown[k].x0 = (update_box.x0 < entry_box[k].x0) ? update_box.x0 : entry_box[k].x0;
      grown[k].y0 = entry_box[k].y0;
      grown[k].x1 = (update_box.x1 > entry_box[k].x1) ? update_box.x1 : entry_box[k].x1;
      grown[k].y1 = update_box.y1;
    end
  end

  assign settle_store = (phase == PHASE_CHECK) & settle_hit;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clk;
    box_t stored;

    assign entry_write[k] = (growing & update_valid & update_select[k]) |
                            (settle_store & settle_current[k]);

    vrd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (settling) begin
        stored <= probe;
      end else if (update_alloc) begin
        stored <= update_box;
      end else begin
        stored <= grown[k];
      end
    end

    assign entry_box[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst | grow_start) begin
      valid <= '0;
    end else if (growing & update_valid & update_alloc) begin
      valid <= valid | update_select;
    end else if (merging) begin
      valid <= valid & ~settle_read;
    end
  end

  // --------------------------------------------------------------------------
  //  Overlap settling
  // --------------------------------------------------------------------------

  assign current_valid  = |(valid & settle_current);
  assign settle_hits    = current_valid ? (valid & ~settle_current & overlap) : '0;
  assign merging        = (phase == PHASE_MERGE) & settle_hit;
  assign settle_advance = (phase == PHASE_MERGE) & ~settle_hit & ~settle_current[ENTRIES-1];
  assign settle_finish  = (phase == PHASE_MERGE) & ~settle_hit & settle_current[ENTRIES-1];

  // settle_read names the entry that the next merge cycle reads: the lowest
  // overlapping entry after a hit, else the next entry to check.
  always_ff @(posedge clk) begin
    if (rst | grow_start) begin
      settle_current <= '0;
      settle_next    <= '0;
      settle_read    <= '0;
      settle_hit     <= 1'b0;
    end else if (grow_finished) begin
      settle_current <= '0;
      settle_next    <= ENTRIES'(1);
      settle_read    <= ENTRIES'(1);
      settle_hit     <= 1'b0;
    end else if (phase == PHASE_CHECK) begin
      settle_read <= (|settle_hits) ? lowest_entry(settle_hits) : settle_next;
      settle_hit  <= |settle_hits;
    end else if (settle_advance) begin
      settle_current <= settle_next;
      settle_next    <= settle_next << 1;
    end
  end

  // --------------------------------------------------------------------------
  //  Dropped runs
  // --------------------------------------------------------------------------

  assign drop_enable = rst | grow_start | (run_dropped & ~&dropped_runs);

  vrd_clock_gate u_drop_clock_gate (
    .clk         (clk),
    .enable      (drop_enable),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (rst | grow_start) begin
      dropped_runs <= '0;
    end else begin
      dropped_runs <= dropped_runs + 8'd1;
    end
  end

endmodule
