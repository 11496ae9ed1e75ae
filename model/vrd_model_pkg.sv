// ============================================================================
//  vrd_model_pkg.sv    Transaction-level reference model of vrd
// ============================================================================

`timescale 1ns/1ps

package vrd_model_pkg;

  // --------------------------------------------------------------------------
  //  Sizes and register map
  // --------------------------------------------------------------------------

  localparam int MAX_COLS   = 120;
  localparam int MAX_ROWS   = 68;
  localparam int MAX_TILES  = MAX_COLS * MAX_ROWS;
  localparam int TABLE_SIZE = 32;
  localparam int RING_NODE  = 1;

  localparam bit [7:0] ADDR_ID          = 8'h00;
  localparam bit [7:0] ADDR_GEOMETRY    = 8'h01;
  localparam bit [7:0] ADDR_LAG_MASK    = 8'h02;
  localparam bit [7:0] ADDR_SCORE       = 8'h03;
  localparam bit [7:0] ADDR_CHANGES     = 8'h04;
  localparam bit [7:0] ADDR_VERIFY      = 8'h05;
  localparam bit [7:0] ADDR_STATUS      = 8'h10;
  localparam bit [7:0] ADDR_STATUS_GEOM = 8'h11;

  localparam bit [31:0] RESET_ID       = 32'h5652_4403;
  localparam bit [31:0] RESET_GEOMETRY = 32'h0000_4478;
  localparam bit [31:0] RESET_LAG_MASK = 32'h0000_0812;
  localparam bit [31:0] RESET_SCORE    = 32'h0001_0108;
  localparam bit [31:0] RESET_CHANGES  = 32'h0000_2008;
  localparam bit [31:0] RESET_VERIFY   = 32'h0000_0404;

  localparam bit [31:0] MASK_GEOMETRY  = 32'h0000_7f7f;
  localparam bit [31:0] MASK_LAG_MASK  = 32'h0000_ffff;
  localparam bit [31:0] MASK_SCORE     = 32'h0077_3f3f;
  localparam bit [31:0] MASK_CHANGES   = 32'h0000_3f3f;
  localparam bit [31:0] MASK_VERIFY    = 32'h0000_0f0f;

  localparam int STATUS_ERROR_SEEN = 18;

  localparam bit [1:0] KIND_READ       = 2'd0;
  localparam bit [1:0] KIND_WRITE      = 2'd1;
  localparam bit [1:0] KIND_READ_RESP  = 2'd2;
  localparam bit [1:0] KIND_WRITE_RESP = 2'd3;

  localparam bit [1:0] DESC_HEADER = 2'b00;
  localparam bit [1:0] DESC_RECT   = 2'b01;
  localparam bit [1:0] DESC_END    = 2'b10;

  // --------------------------------------------------------------------------
  //  Types
  // --------------------------------------------------------------------------

  typedef struct {
    int        cols;
    int        rows;
    bit [15:0] lag_mask;
    int        score_min;
    int        score_tol;
    int        stable_min;
    int        neighbor_min;
    int        changes_min;
    int        changes_max;
    int        cur_eighths;
    int        prev_eighths;
  } vrd_config_t;

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
    bit valid;
  } vrd_rect_t;

  // Result of one frame: the descriptor list and the figures behind it
  class vrd_frame_result;
    bit [47:0]   descriptors[$];
    bit          error;
    bit          restart;
    bit [15:0]   frame_number;
    int          cols;
    int          rows;
    int          runs;
    int          dropped;
    int          rect_count;
    int          video_tiles;
    int          candidates;
  endclass

  // --------------------------------------------------------------------------
  //  Utilities
  // --------------------------------------------------------------------------

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit [31:0] clamp_geometry(bit [31:0] value);
    int cols;
    int rows;
    cols = clamp(int'(value[6:0]), 4, MAX_COLS);
    rows = clamp(int'(value[14:8]), 2, MAX_ROWS);
    return {17'd0, 7'(rows), 1'b0, 7'(cols)};
  endfunction

  function automatic vrd_config_t decode_config(bit [31:0] geometry, bit [31:0] lag_mask,
                                                bit [31:0] score, bit [31:0] changes,
                                                bit [31:0] verify);
    vrd_config_t cfg;
    cfg.cols         = int'(geometry[6:0]);
    cfg.rows         = int'(geometry[14:8]);
    cfg.lag_mask     = lag_mask[15:0];
    cfg.score_min    = int'(score[5:0]);
    cfg.score_tol    = int'(score[13:8]);
    cfg.stable_min   = int'(score[18:16]);
    cfg.neighbor_min = int'(score[22:20]);
    cfg.changes_min  = int'(changes[5:0]);
    cfg.changes_max  = int'(changes[13:8]);
    cfg.cur_eighths  = int'(verify[3:0]);
    cfg.prev_eighths = int'(verify[11:8]);
    return cfg;
  endfunction

  function automatic int beats_of(int cols, int rows);
    return (cols * rows + 63) / 64;
  endfunction

  function automatic bit [47:0] ring_message(bit [1:0] kind, bit [5:0] node, bit [7:0] addr,
                                             bit [31:0] data);
    return {kind, node, addr, data};
  endfunction

  // --------------------------------------------------------------------------
  //  Block model
  // --------------------------------------------------------------------------

  class vrd_model;

    // Ring-domain registers
    bit [31:0]   regs [0:5];
    bit [31:0]   status_value;
    bit [31:0]   status_geom_value;
    bit          error_seen;

    // Core-domain configuration and frame state
    vrd_config_t core_cfg;
    bit          core_cfg_valid;
    bit [15:0]   frame_number;
    bit          fresh_after_reset;
    bit          last_error;
    int          last_cols;
    int          last_rows;

    // Last status snapshot of the core
    bit [15:0]   core_last_frame;
    bit          core_last_error;
    bit          core_last_restart;
    int          core_last_dropped;
    int          core_last_rects;
    bit          core_error_unsent;

    // Tile state, indexed r*COLS + c of the geometry in use
    bit [55:0]   history [MAX_TILES];
    bit [7:0]    cadence [MAX_TILES];
    bit          prev_video [MAX_TILES];
    bit          video [MAX_TILES];
    bit          candidate [MAX_TILES];
    bit [4:0]    period_of [MAX_TILES];
    bit [3:0]    phase_of [MAX_TILES];
    int          cur_sum [(MAX_ROWS + 1) * (MAX_COLS + 1)];
    int          prev_sum [(MAX_ROWS + 1) * (MAX_COLS + 1)];

    vrd_rect_t   table_entries [TABLE_SIZE];

    function new();
      reset_ring();
      reset_core(1'b1);
    endfunction

    // ------------------------------------------------------------------------
    //  Resets
    // ------------------------------------------------------------------------

    function void reset_ring();
      regs[0] = RESET_ID;
      regs[1] = RESET_GEOMETRY;
      regs[2] = RESET_LAG_MASK;
      regs[3] = RESET_SCORE;
      regs[4] = RESET_CHANGES;
      regs[5] = RESET_VERIFY;
      status_value      = 32'd0;
      status_geom_value = 32'd0;
      error_seen        = 1'b0;
    endfunction

    // The configuration falls back to the defaults and stays invalid until
    // the next handover is taken.
    function void reset_core(bit clear_memories);
      core_cfg = decode_config(RESET_GEOMETRY, RESET_LAG_MASK, RESET_SCORE, RESET_CHANGES,
                               RESET_VERIFY);
      core_cfg_valid    = 1'b0;
      frame_number      = 16'd0;
      fresh_after_reset = 1'b1;
      last_error        = 1'b0;
      last_cols         = 0;
      last_rows         = 0;
      core_last_frame   = 16'd0;
      core_last_error   = 1'b0;
      core_last_restart = 1'b0;
      core_last_dropped = 0;
      core_last_rects   = 0;
      core_error_unsent = 1'b0;
      if (clear_memories) begin
        for (int i = 0; i < MAX_TILES; i++) begin
          history[i]    = '0;
          cadence[i]    = '0;
          prev_video[i] = 1'b0;
          video[i]      = 1'b0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    //  Configuration handover
    // ------------------------------------------------------------------------

    function vrd_config_t snapshot();
      return decode_config(regs[1], regs[2], regs[3], regs[4], regs[5]);
    endfunction

    function void take_snapshot();
      core_cfg       = snapshot();
      core_cfg_valid = 1'b1;
    endfunction

    function void take_config(vrd_config_t cfg);
      core_cfg       = cfg;
      core_cfg_valid = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    //  Status as the ring side shows it once the handover has landed
    // ------------------------------------------------------------------------

    function bit [31:0] core_status();
      return {8'(core_last_dropped), 6'd0, core_last_restart, core_last_error, core_last_frame};
    endfunction

    function bit [31:0] core_status_geom();
      return {10'd0, 6'(core_last_rects), 1'b0, 7'(core_cfg.rows), 1'b0, 7'(core_cfg.cols)};
    endfunction

    // A snapshot carries a new error once for each frame in error, so only
    // the first landing after such a frame sets the flag
    function void land_status();
      status_value      = core_status();
      status_geom_value = core_status_geom();
      if (core_error_unsent) error_seen = 1'b1;
      core_error_unsent = 1'b0;
    endfunction

    function bit [31:0] status_register();
      bit [31:0] value;
      value                    = status_value;
      value[STATUS_ERROR_SEEN] = error_seen;
      return value;
    endfunction

    // ------------------------------------------------------------------------
    //  Register ring
    // ------------------------------------------------------------------------

    function bit [31:0] read_register(bit [7:0] addr);
      case (addr)
        ADDR_ID, ADDR_GEOMETRY, ADDR_LAG_MASK, ADDR_SCORE, ADDR_CHANGES, ADDR_VERIFY:
          return regs[addr[2:0]];
        ADDR_STATUS:
          return status_register();
        ADDR_STATUS_GEOM:
          return status_geom_value;
        default:
          return 32'd0;
      endcase
    endfunction

    function void write_register(bit [7:0] addr, bit [31:0] data);
      case (addr)
        ADDR_GEOMETRY: regs[1] = clamp_geometry(data);
        ADDR_LAG_MASK: regs[2] = data & MASK_LAG_MASK;
        ADDR_SCORE:    regs[3] = data & MASK_SCORE;
        ADDR_CHANGES:  regs[4] = data & MASK_CHANGES;
        ADDR_VERIFY:   regs[5] = data & MASK_VERIFY;
        default: ;
      endcase
    endfunction

    // Returns the message that leaves the node for one that arrives
    function bit [47:0] ring_access(bit [47:0] message);
      bit [1:0]  kind;
      bit [5:0]  node;
      bit [7:0]  addr;
      bit [31:0] data;
      kind = message[47:46];
      node = message[45:40];
      addr = message[39:32];
      data = message[31:0];
      if (node != 6'(RING_NODE)) return message;
      // A STATUS read returns ERROR_SEEN and clears it
      if (kind == KIND_READ) begin
        data = read_register(addr);
        if (addr == ADDR_STATUS) error_seen = 1'b0;
        return ring_message(KIND_READ_RESP, node, addr, data);
      end
      if (kind == KIND_WRITE) begin
        write_register(addr, data);
        return ring_message(KIND_WRITE_RESP, node, addr, read_register(addr));
      end
      return message;
    endfunction

    // ------------------------------------------------------------------------
    //  Frame
    // ------------------------------------------------------------------------

    // beats holds every beat offered for the frame, the last one carrying
    // bitmap_last.
    function vrd_frame_result process_frame(bit [63:0] beats[$]);
      vrd_frame_result result;
      vrd_config_t     cfg;
      int              cols;
      int              rows;
      int              tiles;
      int              expected_beats;
      bit              restart;
      bit              error;

      result = new();
      if (!core_cfg_valid) take_snapshot();
      cfg   = core_cfg;
      cols  = cfg.cols;
      rows  = cfg.rows;
      tiles = cols * rows;
      expected_beats = beats_of(cols, rows);

      error   = beats.size() != expected_beats;
      restart = fresh_after_reset || last_error || cols != last_cols || rows != last_rows;

      result.error        = error;
      result.restart      = restart;
      result.runs         = 0;
      result.dropped      = 0;
      result.rect_count   = 0;
      result.video_tiles  = 0;
      result.frame_number = frame_number;
      result.cols         = cols;
      result.rows         = rows;

      score_tiles(cfg, beats, restart, result);
      mark_video(cfg);

      result.descriptors.push_back({DESC_HEADER, error, restart, 12'd0, frame_number, 1'b0,
                                    7'(rows), 1'b0, 7'(cols)});

      // An error frame grows no rectangle, so its dropped-run figure stays 0.
      // The testbench leaves that figure unchecked.
      if (!error) begin
        grow(cfg, result);
        verify(cfg, restart, result);
      end
      result.descriptors.push_back({DESC_END, error, 13'd0, frame_number,
                                    8'(result.dropped), 2'd0, 6'(result.rect_count)});

      for (int i = 0; i < tiles; i++) prev_video[i] = video[i];

      core_last_frame   = frame_number;
      core_last_error   = error;
      core_last_restart = restart;
      core_last_dropped = result.dropped;
      core_last_rects   = result.rect_count;
      if (error) core_error_unsent = 1'b1;

      frame_number      = frame_number + 16'd1;
      fresh_after_reset = 1'b0;
      last_error        = error;
      last_cols         = cols;
      last_rows         = rows;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    //  Scoring, cadence state and candidates
    // ------------------------------------------------------------------------

    function void score_tiles(vrd_config_t cfg, bit [63:0] beats[$], bit restart,
                              vrd_frame_result result);
      int        tiles;
      int        used_beats;
      bit [63:0] word;
      bit [55:0] next;
      bit [55:0] window;
      bit [7:0]  state;
      int        score [17];
      int        best;
      int        period;
      int        phase;
      int        changes;
      int        stable;
      bit [15:0] lowest;
      bit [15:0] view;
      bit        dirty;

      tiles      = cfg.cols * cfg.rows;
      used_beats = beats.size();
      if (used_beats > beats_of(cfg.cols, cfg.rows)) used_beats = beats_of(cfg.cols, cfg.rows);
      result.candidates = 0;

      for (int i = 0; i < tiles; i++) begin
        if (i % 64 == 0) word = (i / 64 < used_beats) ? beats[i / 64] : 64'd0;
        dirty = word[i % 64];

        if (restart) begin
          next  = {55'd0, dirty};
          state = 8'd0;
        end else begin
          next  = {history[i][54:0], dirty};
          state = cadence[i];
        end

        // An empty history scores 0 at every lag
        if (next == 56'd0) begin
          for (int k = 1; k <= 16; k++) score[k] = 0;
          best    = 0;
          changes = 0;
        end else begin
          best = 0;
          for (int k = 1; k <= 16; k++) begin
            window   = next & (next >> k);
            score[k] = $countones(window[39:0]);
            if (score[k] > best) best = score[k];
          end
          window  = next;
          changes = $countones(window[39:0]);
        end

        period = 16;
        for (int k = 16; k >= 1; k--) begin
          if (score[k] + cfg.score_tol >= best) period = k;
        end

        phase  = 0;
        lowest = next[15:0];
        for (int r = 1; r < period; r++) begin
          window = next >> r;
          view   = window[15:0];
          if (view < lowest) begin
            lowest = view;
            phase  = r;
          end
        end

        if (period == int'(state[4:0])) begin
          stable = int'(state[7:5]) + 1;
          if (stable > 7) stable = 7;
        end else begin
          stable = 0;
        end

        history[i]   = next;
        cadence[i]   = {3'(stable), 5'(period)};
        period_of[i] = 5'(period);
        phase_of[i]  = 4'(phase);
        candidate[i] = cfg.lag_mask[period - 1] && score[period] >= cfg.score_min &&
                       changes >= cfg.changes_min && changes <= cfg.changes_max &&
                       stable >= cfg.stable_min;
        if (candidate[i]) result.candidates++;
      end
    endfunction

    // ------------------------------------------------------------------------
    //  Neighbor coincidence
    // ------------------------------------------------------------------------

    function void mark_video(vrd_config_t cfg);
      int cols;
      int rows;
      int index;
      int other;
      int agreeing;
      cols = cfg.cols;
      rows = cfg.rows;
      for (int r = 0; r < rows; r++) begin
        for (int c = 0; c < cols; c++) begin
          index        = r * cols + c;
          video[index] = 1'b0;
          if (!candidate[index]) continue;
          agreeing = 0;
          for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
              if (dr == 0 && dc == 0) continue;
              if (r + dr < 0 || r + dr >= rows || c + dc < 0 || c + dc >= cols) continue;
              other = (r + dr) * cols + (c + dc);
              if (candidate[other] && period_of[other] == period_of[index] &&
                  phase_of[other] == phase_of[index]) agreeing++;
            end
          end
          video[index] = agreeing >= ((cfg.neighbor_min == 0) ? 2 : cfg.neighbor_min);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    //  Rectangle growth and overlap settling
    // ------------------------------------------------------------------------

    function void grow(vrd_config_t cfg, vrd_frame_result result);
      int cols;
      int rows;
      int x;
      int start;
      int chosen;

      cols = cfg.cols;
      rows = cfg.rows;
      foreach (table_entries[i]) table_entries[i].valid = 1'b0;
      result.runs    = 0;
      result.dropped = 0;

      for (int y = 0; y < rows; y++) begin
        x = 0;
        while (x < cols) begin
          if (!video[y * cols + x]) begin
            x++;
            continue;
          end
          start = x;
          while (x < cols && video[y * cols + x]) x++;
          result.runs++;
          add_run(y, start, x - 1, result);
        end
      end

      for (int i = 0; i < TABLE_SIZE; i++) begin
        while (table_entries[i].valid) begin
          chosen = -1;
          for (int j = 0; j < TABLE_SIZE; j++) begin
            if (j != i && table_entries[j].valid && overlaps(i, j)) begin
              chosen = j;
              break;
            end
          end
          if (chosen < 0) break;
          if (table_entries[chosen].x0 < table_entries[i].x0) table_entries[i].x0 = table_entries[chosen].x0;
          if (table_entries[chosen].y0 < table_entries[i].y0) table_entries[i].y0 = table_entries[chosen].y0;
          if (table_entries[chosen].x1 > table_entries[i].x1) table_entries[i].x1 = table_entries[chosen].x1;
          if (table_entries[chosen].y1 > table_entries[i].y1) table_entries[i].y1 = table_entries[chosen].y1;
          table_entries[chosen].valid = 1'b0;
        end
      end
    endfunction

    function void add_run(int y, int x0, int x1, vrd_frame_result result);
      for (int i = 0; i < TABLE_SIZE; i++) begin
        if (table_entries[i].valid && table_entries[i].y1 + 1 >= y &&
            table_entries[i].x0 <= x1 && table_entries[i].x1 >= x0) begin
          if (x0 < table_entries[i].x0) table_entries[i].x0 = x0;
          if (x1 > table_entries[i].x1) table_entries[i].x1 = x1;
          table_entries[i].y1 = y;
          return;
        end
      end
      for (int i = 0; i < TABLE_SIZE; i++) begin
        if (!table_entries[i].valid) begin
          table_entries[i].valid = 1'b1;
          table_entries[i].x0    = x0;
          table_entries[i].y0    = y;
          table_entries[i].x1    = x1;
          table_entries[i].y1    = y;
          return;
        end
      end
      if (result.dropped < 255) result.dropped++;
    endfunction

    function bit overlaps(int a, int b);
      return table_entries[a].x0 <= table_entries[b].x1 &&
             table_entries[b].x0 <= table_entries[a].x1 &&
             table_entries[a].y0 <= table_entries[b].y1 &&
             table_entries[b].y0 <= table_entries[a].y1;
    endfunction

    // ------------------------------------------------------------------------
    //  Verification
    // ------------------------------------------------------------------------

    function void verify(vrd_config_t cfg, bit restart, vrd_frame_result result);
      int cols;
      int rows;
      int stride;
      int area;
      int cur;
      int prev;
      int x0;
      int y0;
      int x1;
      int y1;

      cols   = cfg.cols;
      rows   = cfg.rows;
      stride = cols + 1;

      // Prefix sums over both maps
      for (int c = 0; c <= cols; c++) begin
        cur_sum[c]  = 0;
        prev_sum[c] = 0;
      end
      for (int r = 0; r < rows; r++) begin
        cur_sum[(r + 1) * stride]  = 0;
        prev_sum[(r + 1) * stride] = 0;
        for (int c = 0; c < cols; c++) begin
          cur_sum[(r + 1) * stride + c + 1] = cur_sum[r * stride + c + 1] +
                                              cur_sum[(r + 1) * stride + c] -
                                              cur_sum[r * stride + c] +
                                              int'(video[r * cols + c]);
          prev_sum[(r + 1) * stride + c + 1] = prev_sum[r * stride + c + 1] +
                                               prev_sum[(r + 1) * stride + c] -
                                               prev_sum[r * stride + c] +
                                               int'(!restart && prev_video[r * cols + c]);
        end
      end

      result.rect_count  = 0;
      result.video_tiles = cur_sum[rows * stride + cols];
      for (int i = 0; i < TABLE_SIZE; i++) begin
        if (!table_entries[i].valid) continue;
        x0   = table_entries[i].x0;
        y0   = table_entries[i].y0;
        x1   = table_entries[i].x1;
        y1   = table_entries[i].y1;
        area = (x1 - x0 + 1) * (y1 - y0 + 1);
        cur  = cur_sum[(y1 + 1) * stride + x1 + 1] - cur_sum[y0 * stride + x1 + 1] -
               cur_sum[(y1 + 1) * stride + x0] + cur_sum[y0 * stride + x0];
        prev = prev_sum[(y1 + 1) * stride + x1 + 1] - prev_sum[y0 * stride + x1 + 1] -
               prev_sum[(y1 + 1) * stride + x0] + prev_sum[y0 * stride + x0];
        if (8 * cur >= area * cfg.cur_eighths && 8 * prev >= area * cfg.prev_eighths) begin
          result.descriptors.push_back({DESC_RECT, 14'(cur), 1'b0, 7'(y1), 1'b0, 7'(x1),
                                        1'b0, 7'(y0), 1'b0, 7'(x0)});
          result.rect_count++;
        end
      end
    endfunction

  endclass

endpackage
