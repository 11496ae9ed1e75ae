// ============================================================================
//  vrd.sv    Malahide-VRD video-region detector, top level
// ============================================================================

module vrd #(
  parameter int TILES_PER_CYCLE = 4,
  parameter int RING_NODE       = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bitmap_valid,
  output logic        bitmap_ready,
  input  logic [63:0] bitmap_data,
  input  logic        bitmap_last,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [47:0] desc_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  //  Clocks and resets
  // ==========================================================================

  logic ring_domain_clk;
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_core_sync;
  logic rst;
  logic ring_rst;

  vrd_clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ring_domain_clk)
  );

  vrd_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  vrd_sync u_ring_reset_sync (
    .clk (ring_domain_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  // The core domain also learns the ring reset input on its own clock, so
  // that it sees a ring reset before the ring domain's clock has acted on it
  vrd_sync u_ring_reset_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core_sync)
  );

  assign rst      = ~core_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // ==========================================================================
  //  Configuration and status crossing
  // ==========================================================================

  logic [6:0]  cfg_cols;
  logic [6:0]  cfg_rows;
  logic [15:0] cfg_lag_mask;
  logic [5:0]  cfg_score_min;
  logic [5:0]  cfg_score_tol;
  logic [2:0]  cfg_stable_min;
  logic [5:0]  cfg_changes_min;
  logic [5:0]  cfg_changes_max;
  logic [3:0]  cfg_cur_eighths;
  logic [3:0]  cfg_prev_eighths;
  logic [2:0]  cfg_neighbor_min;
  logic        cfg_fresh;
  logic        cfg_taken;
  logic        cfg_take_ok;

  logic        status_send;
  logic [15:0] status_frame;
  logic        status_error;
  logic        status_restart;
  logic [7:0]  status_dropped;
  logic [5:0]  status_rect_count;

  logic [6:0]  reg_cols;
  logic [6:0]  reg_rows;
  logic [15:0] reg_lag_mask;
  logic [5:0]  reg_score_min;
  logic [5:0]  reg_score_tol;
  logic [2:0]  reg_stable_min;
  logic [5:0]  reg_changes_min;
  logic [5:0]  reg_changes_max;
  logic [3:0]  reg_cur_eighths;
  logic [3:0]  reg_prev_eighths;
  logic [2:0]  reg_neighbor_min;
  logic        reg_written;
  logic        status_read;
  logic [31:0] reg_status;
  logic [31:0] reg_status_geom;

  vrd_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_domain_clk  (ring_domain_clk),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .reg_cols         (reg_cols),
    .reg_rows         (reg_rows),
    .reg_lag_mask     (reg_lag_mask),
    .reg_score_min    (reg_score_min),
    .reg_score_tol    (reg_score_tol),
    .reg_stable_min   (reg_stable_min),
    .reg_changes_min  (reg_changes_min),
    .reg_changes_max  (reg_changes_max),
    .reg_cur_eighths  (reg_cur_eighths),
    .reg_prev_eighths (reg_prev_eighths),
    .reg_neighbor_min (reg_neighbor_min),
    .reg_written      (reg_written),
    .status_read      (status_read),
    .reg_status       (reg_status),
    .reg_status_geom  (reg_status_geom)
  );

  vrd_cdc u_cdc (
    .clk               (clk),
    .rst               (rst),
    .ring_rst_input    (~ring_rst_n_core_sync),
    .scan_en           (scan_en),
    .cfg_take_ok       (cfg_take_ok),
    .cfg_cols          (cfg_cols),
    .cfg_rows          (cfg_rows),
    .cfg_lag_mask      (cfg_lag_mask),
    .cfg_score_min     (cfg_score_min),
    .cfg_score_tol     (cfg_score_tol),
    .cfg_stable_min    (cfg_stable_min),
    .cfg_changes_min   (cfg_changes_min),
    .cfg_changes_max   (cfg_changes_max),
    .cfg_cur_eighths   (cfg_cur_eighths),
    .cfg_prev_eighths  (cfg_prev_eighths),
    .cfg_neighbor_min  (cfg_neighbor_min),
    .cfg_fresh         (cfg_fresh),
    .cfg_taken         (cfg_taken),
    .status_send       (status_send),
    .status_frame      (status_frame),
    .status_error      (status_error),
    .status_restart    (status_restart),
    .status_dropped    (status_dropped),
    .status_rect_count (status_rect_count),
    .ring_domain_clk   (ring_domain_clk),
    .ring_rst          (ring_rst),
    .reg_cols          (reg_cols),
    .reg_rows          (reg_rows),
    .reg_lag_mask      (reg_lag_mask),
    .reg_score_min     (reg_score_min),
    .reg_score_tol     (reg_score_tol),
    .reg_stable_min    (reg_stable_min),
    .reg_changes_min   (reg_changes_min),
    .reg_changes_max   (reg_changes_max),
    .reg_cur_eighths   (reg_cur_eighths),
    .reg_prev_eighths  (reg_prev_eighths),
    .reg_neighbor_min  (reg_neighbor_min),
    .reg_written       (reg_written),
    .status_read       (status_read),
    .reg_status        (reg_status),
    .reg_status_geom   (reg_status_geom)
  );

  // ==========================================================================
  //  Frame control
  // ==========================================================================

  logic        link_open;
  logic        beat_first;
  logic        beat_last;
  logic        count_error;
  logic        frame_restart;
  logic        frame_half;
  logic        map_done;
  logic        grow_start;
  logic        grow_done;
  logic [7:0]  dropped_runs;
  logic        verify_start;
  logic        verify_done;
  logic [5:0]  rect_count;
  logic        ctrl_push_valid;
  logic [47:0] ctrl_push_data;
  logic        push_valid;
  logic [47:0] push_data;
  logic        push_ready;
  logic        desc_idle;

  vrd_frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_cols          (cfg_cols),
    .cfg_rows          (cfg_rows),
    .cfg_fresh         (cfg_fresh),
    .cfg_taken         (cfg_taken),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .count_error       (count_error),
    .map_done          (map_done),
    .grow_done         (grow_done),
    .dropped_runs      (dropped_runs),
    .verify_done       (verify_done),
    .rect_count        (rect_count),
    .push_ready        (push_ready),
    .desc_idle         (desc_idle),
    .cfg_take_ok       (cfg_take_ok),
    .link_open         (link_open),
    .frame_restart     (frame_restart),
    .frame_half        (frame_half),
    .grow_start        (grow_start),
    .verify_start      (verify_start),
    .ctrl_push_valid   (ctrl_push_valid),
    .ctrl_push_data    (ctrl_push_data),
    .status_send       (status_send),
    .status_frame      (status_frame),
    .status_error      (status_error),
    .status_restart    (status_restart),
    .status_dropped    (status_dropped),
    .status_rect_count (status_rect_count)
  );

  // ==========================================================================
  //  Bitmap input and tile reader
  // ==========================================================================

  logic        buffer_read;
  logic [6:0]  buffer_read_addr;
  logic [63:0] buffer_read_data;
  logic [7:0]  frame_beats;
  logic [7:0]  beats_stored;
  logic        beats_ended;
  logic        advance;
  logic        group_valid;
  logic [3:0]  group_dirty;
  logic [3:0]  group_tiles;
  logic        group_last;

  vrd_bitmap_in u_bitmap_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bitmap_valid     (bitmap_valid),
    .bitmap_data      (bitmap_data),
    .bitmap_last      (bitmap_last),
    .bitmap_ready     (bitmap_ready),
    .link_open        (link_open),
    .cfg_cols         (cfg_cols),
    .cfg_rows         (cfg_rows),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .count_error      (count_error),
    .buffer_read      (buffer_read),
    .buffer_read_addr (buffer_read_addr),
    .buffer_read_data (buffer_read_data),
    .frame_beats      (frame_beats),
    .beats_stored     (beats_stored),
    .beats_ended      (beats_ended)
  );

  vrd_tile_reader u_tile_reader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (beat_first),
    .cfg_cols         (cfg_cols),
    .cfg_rows         (cfg_rows),
    .frame_beats      (frame_beats),
    .beats_stored     (beats_stored),
    .beats_ended      (beats_ended),
    .buffer_read      (buffer_read),
    .buffer_read_addr (buffer_read_addr),
    .buffer_read_data (buffer_read_data),
    .advance          (advance),
    .group_valid      (group_valid),
    .group_dirty      (group_dirty),
    .group_tiles      (group_tiles),
    .group_last       (group_last)
  );

  // ==========================================================================
  //  History banks and scorer
  // ==========================================================================

  logic         west_rd_en;
  logic [1:0]   west_rd_bank;
  logic [7:0]   west_rd_addr;
  logic [255:0] west_rd_data;
  logic         west_wr_en;
  logic [1:0]   west_wr_bank;
  logic [7:0]   west_wr_addr;
  logic         east_rd_en;
  logic [1:0]   east_rd_bank;
  logic [7:0]   east_rd_addr;
  logic [255:0] east_rd_data;
  logic         east_wr_en;
  logic [1:0]   east_wr_bank;
  logic [7:0]   east_wr_addr;
  logic [255:0] bank_wr_data;
  logic         tile_valid;
  logic [31:0]  tile_keys;
  logic         tile_last;

  vrd_bank_group u_bank_west (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (west_rd_en),
    .rd_bank (west_rd_bank),
    .rd_addr (west_rd_addr),
    .rd_data (west_rd_data),
    .wr_en   (west_wr_en),
    .wr_bank (west_wr_bank),
    .wr_addr (west_wr_addr),
    .wr_data (bank_wr_data)
  );

  vrd_bank_group u_bank_east (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (east_rd_en),
    .rd_bank (east_rd_bank),
    .rd_addr (east_rd_addr),
    .rd_data (east_rd_data),
    .wr_en   (east_wr_en),
    .wr_bank (east_wr_bank),
    .wr_addr (east_wr_addr),
    .wr_data (bank_wr_data)
  );

  vrd_scorer #(
    .TILES_PER_CYCLE (TILES_PER_CYCLE)
  ) u_scorer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (beat_first),
    .frame_restart   (frame_restart),
    .cfg_lag_mask    (cfg_lag_mask),
    .cfg_score_min   (cfg_score_min),
    .cfg_score_tol   (cfg_score_tol),
    .cfg_stable_min  (cfg_stable_min),
    .cfg_changes_min (cfg_changes_min),
    .cfg_changes_max (cfg_changes_max),
    .group_valid     (group_valid),
    .group_dirty     (group_dirty),
    .group_tiles     (group_tiles),
    .group_last      (group_last),
    .advance         (advance),
    .west_rd_en      (west_rd_en),
    .west_rd_bank    (west_rd_bank),
    .west_rd_addr    (west_rd_addr),
    .west_rd_data    (west_rd_data),
    .west_wr_en      (west_wr_en),
    .west_wr_bank    (west_wr_bank),
    .west_wr_addr    (west_wr_addr),
    .east_rd_en      (east_rd_en),
    .east_rd_bank    (east_rd_bank),
    .east_rd_addr    (east_rd_addr),
    .east_rd_data    (east_rd_data),
    .east_wr_en      (east_wr_en),
    .east_wr_bank    (east_wr_bank),
    .east_wr_addr    (east_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .tile_valid      (tile_valid),
    .tile_keys       (tile_keys),
    .tile_last       (tile_last)
  );

  // ==========================================================================
  //  Neighbor coincidence and video map
  // ==========================================================================

  logic        decision_valid;
  logic [3:0]  decision_video;
  logic [2:0]  decision_width;
  logic        decision_last;
  logic        map_rd_en;
  logic [7:0]  map_rd_addr;
  logic [63:0] map_rd_data;

  vrd_coincidence u_coincidence (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (beat_first),
    .cfg_cols       (cfg_cols),
    .cfg_rows       (cfg_rows),
    .cfg_neighbor_min (cfg_neighbor_min),
    .tile_valid     (tile_valid),
    .tile_keys      (tile_keys),
    .tile_last      (tile_last),
    .decision_valid (decision_valid),
    .decision_video (decision_video),
    .decision_width (decision_width),
    .decision_last  (decision_last)
  );

  vrd_video_map u_video_map (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (beat_first),
    .frame_half     (frame_half),
    .decision_valid (decision_valid),
    .decision_video (decision_video),
    .decision_width (decision_width),
    .decision_last  (decision_last),
    .map_done       (map_done),
    .map_rd_en      (map_rd_en),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (map_rd_data)
  );

  // ==========================================================================
  //  Growth, verification and descriptor output
  // ==========================================================================

  logic        grow_rd_en;
  logic [7:0]  grow_rd_addr;
  logic        verify_rd_en;
  logic [7:0]  verify_rd_addr;
  logic [31:0] table_valid;
  logic [31:0] table_select;
  logic [27:0] table_box;
  logic        rect_push_valid;
  logic [47:0] rect_push_data;

  vrd_grower u_grower (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .grow_start   (grow_start),
    .cfg_cols     (cfg_cols),
    .cfg_rows     (cfg_rows),
    .frame_half   (frame_half),
    .map_rd_data  (map_rd_data),
    .grow_done    (grow_done),
    .dropped_runs (dropped_runs),
    .grow_rd_en   (grow_rd_en),
    .grow_rd_addr (grow_rd_addr),
    .table_valid  (table_valid),
    .table_select (table_select),
    .table_box    (table_box)
  );

  vrd_verifier u_verifier (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .verify_start     (verify_start),
    .frame_half       (frame_half),
    .frame_restart    (frame_restart),
    .cfg_cols         (cfg_cols),
    .cfg_cur_eighths  (cfg_cur_eighths),
    .cfg_prev_eighths (cfg_prev_eighths),
    .map_rd_data      (map_rd_data),
    .push_ready       (push_ready),
    .verify_done      (verify_done),
    .rect_count       (rect_count),
    .verify_rd_en     (verify_rd_en),
    .verify_rd_addr   (verify_rd_addr),
    .rect_push_valid  (rect_push_valid),
    .rect_push_data   (rect_push_data),
    .table_valid      (table_valid),
    .table_select     (table_select),
    .table_box        (table_box)
  );

  // The grower and the verifier never read in the same cycle, and the frame
  // controller never pushes while the verifier does.
  assign map_rd_en   = grow_rd_en | verify_rd_en;
  assign map_rd_addr = grow_rd_en ? grow_rd_addr : verify_rd_addr;
  assign push_valid  = ctrl_push_valid | rect_push_valid;
  assign push_data   = ctrl_push_valid ? ctrl_push_data : rect_push_data;

  vrd_desc_out u_desc_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_ready (push_ready),
    .desc_idle  (desc_idle),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
