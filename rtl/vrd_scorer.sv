// ============================================================================
//  vrd_scorer.sv    Scoring pipeline, bank addressing and write-back
// ============================================================================

module vrd_scorer #(
  parameter int TILES_PER_CYCLE = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            frame_start,
  input  logic            frame_restart,
  input  logic [15:0]     cfg_lag_mask,
  input  logic [5:0]      cfg_score_min,
  input  logic [5:0]      cfg_score_tol,
  input  logic [2:0]      cfg_stable_min,
  input  logic [5:0]      cfg_changes_min,
  input  logic [5:0]      cfg_changes_max,
  input  logic            group_valid,
  input  logic [3:0]      group_dirty,
  input  logic [3:0]      group_tiles,
  input  logic            group_last,
  output logic            advance,
  output logic            west_rd_en,
  output logic [1:0]      west_rd_bank,
  output logic [7:0]      west_rd_addr,
  input  logic [255:0]    west_rd_data,
  output logic            west_wr_en,
  output logic [1:0]      west_wr_bank,
  output logic [7:0]      west_wr_addr,
  output logic            east_rd_en,
  output logic [1:0]      east_rd_bank,
  output logic [7:0]      east_rd_addr,
  input  logic [255:0]    east_rd_data,
  output logic            east_wr_en,
  output logic [1:0]      east_wr_bank,
  output logic [7:0]      east_wr_addr,
  output logic [255:0]    bank_wr_data,
  output logic            tile_valid,
  output logic [31:0]     tile_keys,
  output logic            tile_last
);

  // Only four tiles a cycle are built. Eight would need two groups a cycle
  // in the reader, here and in the neighbour stage.
  localparam bit TILES_PER_CYCLE_BUILT = (TILES_PER_CYCLE == 4);

  // Advancing cycles from a bank read to its write-back. It equals the
  // registers from the read data to the write port plus one, and must not
  // be a multiple of 4 or 8.
  localparam int WRITEBACK_L = 11;
  localparam int STAGES      = WRITEBACK_L - 1;

  localparam logic [7:0] KEY_NONE = 8'h0f;

  logic                 read;
  logic                 write;
  logic [10:0]          read_group;
  logic [10:0]          write_group;
  logic [3:0]           drain_count;
  logic [STAGES:0]      stage_valid;
  logic [STAGES:0]      stage_last;
  logic                 read_q;
  logic [31:0]          side_q;
  logic [255:0]         returned;
  logic [255:0]         captured;
  logic [255:0]         stored;
  logic                 capture_clk;
  logic                 group_clk;
  logic [3:0]           dirty_r;
  logic [3:0]           tiles_r;
  logic [31:0]          keys;

  // Advance
  // Once the last group is read, the pipeline drains for WRITEBACK_L
  // cycles so that its write-back lands.
  assign advance = group_valid | (drain_count != 4'd0);
  assign read    = group_valid;
  assign write   = advance & stage_valid[STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 4'd0;
    end else if (read & group_last) begin
      drain_count <= 4'(WRITEBACK_L);
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Group counters
  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      read_group  <= 11'd0;
      write_group <= 11'd0;
    end else begin
      if (read) begin
        read_group <= read_group + 11'd1;
      end
      if (write) begin
        write_group <= write_group + 11'd1;
      end
    end
  end

  // Bank addressing
  assign west_rd_en   = read & ~read_group[0];
  assign east_rd_en   = read & read_group[0];
  assign west_rd_bank = read_group[2:1];
  assign east_rd_bank = read_group[2:1];
  assign west_rd_addr = read_group[10:3];
  assign east_rd_addr = read_group[10:3];

  assign west_wr_en   = write & ~write_group[0];
  assign east_wr_en   = write & write_group[0];
  assign west_wr_bank = write_group[2:1];
  assign east_wr_bank = write_group[2:1];
  assign west_wr_addr = write_group[10:3];
  assign east_wr_addr = write_group[10:3];

  // Stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:0], read};
      stage_last  <= {stage_last[STAGES-1:0], read & group_last};
    end
  end

  // Read data capture
  // The banks drive unknown data in cycles without an access. Data that
  // returns while the pipeline stalls is held here until the next advance.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  // The side select has one copy for each byte lane of the read bus, each
  // beside its own lane's mux cells, as the bank groups' selects have
  always_ff @(posedge clk) begin
    if (read) begin
      side_q <= {32{read_group[0]}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      returned[8*lane +: 8] = side_q[lane] ? east_rd_data[8*lane +: 8] : west_rd_data[8*lane +: 8];
    end
  end

  vrd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q & ~advance),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= returned;
  end

  assign stored = read_q ? returned : captured;

  // Dirty bits of the group being read
  vrd_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    dirty_r <= group_dirty;
    tiles_r <= group_tiles;
  end

  // Tile scorers
  for (genvar t = 0; t < 4; t++) begin : g_tile
    vrd_tile_scorer u_tile_scorer (
      .clk             (clk),
      .scan_en         (scan_en),
      .advance         (advance),
      .restart         (frame_restart),
      .dirty           (dirty_r[t]),
      .in_frame        (tiles_r[t]),
      .stored          (stored[64*t +: 64]),
      .cfg_lag_mask    (cfg_lag_mask),
      .cfg_score_min   (cfg_score_min),
      .cfg_score_tol   (cfg_score_tol),
      .cfg_stable_min  (cfg_stable_min),
      .cfg_changes_min (cfg_changes_min),
      .cfg_changes_max (cfg_changes_max),
      .updated         (bank_wr_data[64*t +: 64]),
      .key             (keys[8*t +: 8])
    );
  end

  // Neighbour stage output
  assign tile_valid = write;
  assign tile_keys  = stage_valid[STAGES] ? keys : {4{KEY_NONE}};
  assign tile_last  = stage_last[STAGES];

  tiles_per_cycle_built : assert property (@(posedge clk) TILES_PER_CYCLE_BUILT);

endmodule
