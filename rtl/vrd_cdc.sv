// ============================================================================
//  vrd_cdc.sv    Configuration and status handshakes between clock domains
// ============================================================================

module vrd_cdc (
  // Core side
  input  logic          clk,
  input  logic          rst,
  input  logic          ring_rst_input,
  input  logic          scan_en,
  input  logic          cfg_take_ok,
  output logic [6:0]    cfg_cols,
  output logic [6:0]    cfg_rows,
  output logic [15:0]   cfg_lag_mask,
  output logic [5:0]    cfg_score_min,
  output logic [5:0]    cfg_score_tol,
  output logic [2:0]    cfg_stable_min,
  output logic [5:0]    cfg_changes_min,
  output logic [5:0]    cfg_changes_max,
  output logic [3:0]    cfg_cur_eighths,
  output logic [3:0]    cfg_prev_eighths,
  output logic [2:0]    cfg_neighbor_min,
  output logic          cfg_fresh,
  output logic          cfg_taken,
  input  logic          status_send,
  input  logic [15:0]   status_frame,
  input  logic          status_error,
  input  logic          status_restart,
  input  logic [7:0]    status_dropped,
  input  logic [5:0]    status_rect_count,

  // Ring side
  input  logic          ring_domain_clk,
  input  logic          ring_rst,
  input  logic [6:0]    reg_cols,
  input  logic [6:0]    reg_rows,
  input  logic [15:0]   reg_lag_mask,
  input  logic [5:0]    reg_score_min,
  input  logic [5:0]    reg_score_tol,
  input  logic [2:0]    reg_stable_min,
  input  logic [5:0]    reg_changes_min,
  input  logic [5:0]    reg_changes_max,
  input  logic [3:0]    reg_cur_eighths,
  input  logic [3:0]    reg_prev_eighths,
  input  logic [2:0]    reg_neighbor_min,
  input  logic          reg_written,
  input  logic          status_read,
  output logic [31:0]   reg_status,
  output logic [31:0]   reg_status_geom
);

  // ==========================================================================
  //  Configuration fields
  // ==========================================================================

  // Packed as {neighbor_min, cols, rows, lag_mask, score_min, score_tol,
  // stable_min, changes_min, changes_max, cur_eighths, prev_eighths}. The
  // neighbor minimum of revision 2 stands on top, so the bits below keep
  // the places they had in revision 1.
  localparam int          CONFIG_BITS    = 68;
  localparam logic [67:0] CONFIG_DEFAULT = {3'd0, 7'd120, 7'd68, 16'h0812, 6'd8, 6'd1, 3'd1,
                                            6'd8, 6'd32, 4'd4, 4'd4};

  // Packed as {new_error, frame, error, restart, dropped, rect_count, cols,
  // rows}. The new error of revision 3 stands on top, so the bits below
  // keep the places they had in revision 2.
  localparam int          STATUS_BITS    = 47;

  // ==========================================================================
  //  Synchronizers
  // ==========================================================================

  logic config_req;
  logic config_req_seen;
  logic config_ack;
  logic config_ack_seen;
  logic config_need;
  logic config_need_seen;
  logic status_req;
  logic status_req_seen;
  logic status_ack;
  logic status_ack_seen;
  logic ring_reset_seen;

  // Core domain
  vrd_sync u_config_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_seen)
  );

  vrd_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  vrd_sync u_ring_reset_seen_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (ring_reset_seen)
  );

  // Ring domain
  vrd_sync u_config_ack_sync (
    .clk (ring_domain_clk),
    .d   (config_ack),
    .q   (config_ack_seen)
  );

  vrd_sync u_config_need_sync (
    .clk (ring_domain_clk),
    .d   (config_need),
    .q   (config_need_seen)
  );

  vrd_sync u_status_req_sync (
    .clk (ring_domain_clk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // The handshake flops clear only in a reset of both domains. A reset of
  // one domain alone leaves an open handover to complete with its data.
  //
  // The core side sees the ring domain in reset from the ring reset input,
  // synchronized on clk (ring_rst_input), or from the ring domain's own
  // reset. The first covers a ring reset whose clock has not yet acted on
  // it, as at power-up; the second the two ring cycles by which the ring
  // domain's reset outlasts its input.
  //
  // The ring side sees a core reset from the core's request for a snapshot
  // (config_need), which a core reset raises and only the core's next take
  // lowers. The core takes nothing while it sees the ring domain in reset,
  // so a core reset shorter than a ring_clk period, or one that has ended
  // before the ring clock's first edge, is still seen by every ring cycle of
  // a ring reset that follows it or overlaps it.
  logic ring_reset_any;
  logic core_both_reset;
  logic ring_both_reset;

  assign ring_reset_any  = ring_reset_seen | ring_rst_input;
  assign core_both_reset = rst & ring_reset_any;
  assign ring_both_reset = ring_rst & config_need_seen;

  // ==========================================================================
  //  Configuration, ring side
  // ==========================================================================

  logic                   config_dirty;
  logic                   config_open;
  logic [CONFIG_BITS-1:0] config_snapshot;
  logic                   config_snapshot_clk;

  assign config_open = ~ring_rst & ~config_req & ~config_ack_seen & (config_dirty | config_need_seen);

  always_ff @(posedge ring_domain_clk) begin
    if (ring_both_reset) begin
      config_req <= 1'b0;
    end else if (config_open) begin
      config_req <= 1'b1;
    end else if (~ring_rst & config_ack_seen) begin
      config_req <= 1'b0;
    end
  end

  // A write in the cycle that opens a handover is left for the next one,
  // because the snapshot takes the registers from before the write.
  always_ff @(posedge ring_domain_clk) begin
    if (ring_rst) begin
      config_dirty <= 1'b0;
    end else if (reg_written) begin
      config_dirty <= 1'b1;
    end else if (config_open) begin
      config_dirty <= 1'b0;
    end
  end

  vrd_clock_gate u_config_snapshot_gate (
    .clk         (ring_domain_clk),
    .enable      (config_open | ring_both_reset),
    .test_enable (scan_en),
    .gated_clk   (config_snapshot_clk)
  );

  always_ff @(posedge config_snapshot_clk) begin
    if (ring_both_reset) begin
      config_snapshot <= CONFIG_DEFAULT;
    end else begin
      config_snapshot <= {reg_neighbor_min, reg_cols, reg_rows, reg_lag_mask, reg_score_min,
                          reg_score_tol, reg_stable_min, reg_changes_min, reg_changes_max,
                          reg_cur_eighths, reg_prev_eighths};
    end
  end

  // ==========================================================================
  //  Configuration, core side
  // ==========================================================================

  // The core does not take while it sees the ring domain in reset. A reset
  // of both domains clears the request and the snapshot during the ring
  // reset, and the stale request must not capture the snapshot changing.
  logic config_take;
  logic config_clk;

  assign config_take = config_req_seen & ~config_ack & cfg_take_ok & ~rst & ~ring_reset_any;

  always_ff @(posedge clk) begin
    if (core_both_reset) begin
      config_ack <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
    end else if (~rst & ~config_req_seen) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_need <= 1'b1;
      cfg_fresh   <= 1'b0;
      cfg_taken   <= 1'b0;
    end else begin
      if (config_take) begin
        config_need <= 1'b0;
        cfg_fresh   <= 1'b1;
      end
      cfg_taken <= config_take;
    end
  end

  vrd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_take | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      {cfg_neighbor_min, cfg_cols, cfg_rows, cfg_lag_mask, cfg_score_min, cfg_score_tol,
       cfg_stable_min, cfg_changes_min, cfg_changes_max, cfg_cur_eighths,
       cfg_prev_eighths} <= CONFIG_DEFAULT;
    end else begin
      {cfg_neighbor_min, cfg_cols, cfg_rows, cfg_lag_mask, cfg_score_min, cfg_score_tol,
       cfg_stable_min, cfg_changes_min, cfg_changes_max, cfg_cur_eighths,
       cfg_prev_eighths} <= config_snapshot;
    end
  end

  // ==========================================================================
  //  Status, core side
  // ==========================================================================

  logic                   status_pending;
  logic                   status_open;
  logic [STATUS_BITS-1:0] status_snapshot;
  logic                   status_snapshot_clk;
  logic                   cfg_taken_last;
  logic                   new_error;
  logic                   error_unsent;

  assign status_open = ~rst & ~status_req & ~status_ack_seen & (status_send | status_pending);

  always_ff @(posedge clk) begin
    if (core_both_reset) begin
      status_req <= 1'b0;
    end else if (status_open) begin
      status_req <= 1'b1;
    end else if (~rst & status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b0;
    end else if (status_open) begin
      status_pending <= 1'b0;
    end else if (status_send) begin
      status_pending <= 1'b1;
    end
  end

  // A status send follows a frame end or a configuration take by one cycle.
  // Only the send of a frame end in error brings a new error, which is held
  // until a snapshot carries it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taken_last <= 1'b0;
    end else begin
      cfg_taken_last <= cfg_taken;
    end
  end

  assign new_error = status_send & status_error & ~cfg_taken_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_unsent <= 1'b0;
    end else if (status_open) begin
      error_unsent <= 1'b0;
    end else if (new_error) begin
      error_unsent <= 1'b1;
    end
  end

  vrd_clock_gate u_status_snapshot_gate (
    .clk         (clk),
    .enable      (status_open | core_both_reset),
    .test_enable (scan_en),
    .gated_clk   (status_snapshot_clk)
  );

  always_ff @(posedge status_snapshot_clk) begin
    if (core_both_reset) begin
      status_snapshot <= '0;
    end else begin
      status_snapshot <= {new_error | error_unsent, status_frame, status_error, status_restart,
                          status_dropped, status_rect_count, cfg_cols, cfg_rows};
    end
  end

  // ==========================================================================
  //  Status, ring side
  // ==========================================================================

  logic status_take;
  logic status_clk;

  logic [15:0] ring_frame;
  logic        ring_error;
  logic        ring_restart;
  logic [7:0]  ring_dropped;
  logic [5:0]  ring_rect_count;
  logic [6:0]  ring_cols;
  logic [6:0]  ring_rows;
  logic        error_seen;

  assign status_take = status_req_seen & ~status_ack & ~ring_rst;

  always_ff @(posedge ring_domain_clk) begin
    if (ring_both_reset) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (~ring_rst & ~status_req_seen) begin
      status_ack <= 1'b0;
    end
  end

  vrd_clock_gate u_status_gate (
    .clk         (ring_domain_clk),
    .enable      (status_take | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst) begin
      {ring_frame, ring_error, ring_restart, ring_dropped, ring_rect_count, ring_cols,
       ring_rows} <= '0;
    end else begin
      {ring_frame, ring_error, ring_restart, ring_dropped, ring_rect_count, ring_cols,
       ring_rows} <= status_snapshot[STATUS_BITS-2:0];
    end
  end

  // Sticky error flag. A load with a new error wins over the clear of a
  // STATUS read in the same cycle, so no error frame is lost.
  always_ff @(posedge ring_domain_clk) begin
    if (ring_rst) begin
      error_seen <= 1'b0;
    end else if (status_take & status_snapshot[STATUS_BITS-1]) begin
      error_seen <= 1'b1;
    end else if (status_read) begin
      error_seen <= 1'b0;
    end
  end

  assign reg_status      = {ring_dropped, 5'd0, error_seen, ring_restart, ring_error, ring_frame};
  assign reg_status_geom = {10'd0, ring_rect_count, 1'b0, ring_rows, 1'b0, ring_cols};

endmodule
