// ============================================================================
//  vrd_frame_ctrl.sv    Frame sequencing, header and end-of-list descriptors
// ============================================================================

module vrd_frame_ctrl (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Configuration
  input  logic [6:0]    cfg_cols,
  input  logic [6:0]    cfg_rows,
  input  logic          cfg_fresh,
  input  logic          cfg_taken,
  output logic          cfg_take_ok,

  // Bitmap link
  output logic          link_open,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic          count_error,

  // Frame flags for the datapath
  output logic          frame_restart,
  output logic          frame_half,

  // Back end
  input  logic          map_done,
  output logic          grow_start,
  input  logic          grow_done,
  input  logic [7:0]    dropped_runs,
  output logic          verify_start,
  input  logic          verify_done,
  input  logic [5:0]    rect_count,

  // Descriptor queue
  output logic          ctrl_push_valid,
  output logic [47:0]   ctrl_push_data,
  input  logic          push_ready,
  input  logic          desc_idle,

  // Status towards the ring
  output logic          status_send,
  output logic [15:0]   status_frame,
  output logic          status_error,
  output logic          status_restart,
  output logic [7:0]    status_dropped,
  output logic [5:0]    status_rect_count
);

  // ==========================================================================
  //  Frame state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    MAP,
    HEADER,
    GROW,
    VERIFY,
    CLOSE,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic last_seen;
  logic frame_error;
  logic header_push;
  logic end_push;
  logic frame_end;

  assign header_push = (state == HEADER) & push_ready;
  assign end_push    = (state == CLOSE) & last_seen & push_ready;
  assign frame_end   = (state == DRAIN) & desc_idle;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (beat_first) begin
          state_next = MAP;
        end
      end
      MAP: begin
        if (map_done) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (header_push) begin
          state_next = frame_error ? CLOSE : GROW;
        end
      end
      GROW: begin
        if (grow_done) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (verify_done) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (end_push) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (frame_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The bitmap_last beat can come with the first beat of a short frame
  logic last_seen_next;

  always_comb begin
    last_seen_next = last_seen | beat_last;
    if (beat_first) begin
      last_seen_next = beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen <= 1'b0;
    end else begin
      last_seen <= last_seen_next;
    end
  end

  // Error flag for the header, the list and the restart rule
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else if ((state == MAP) & map_done) begin
      frame_error <= count_error;
    end
  end

  // ==========================================================================
  //  Bitmap link and configuration handover
  // ==========================================================================

  logic link_open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_open_q <= 1'b0;
    end else begin
      link_open_q <= cfg_fresh & ((state_next == IDLE) | ~last_seen_next);
    end
  end

  // Closed from the first cycle of a core reset, before the flop sees it
  assign link_open   = link_open_q & ~rst;

  // A handover is taken between frames: in the cycle in which a frame ends,
  // when the link is closed, or in an idle cycle without a first beat. The
  // frame-end cycle lets a waiting first beat, accepted in the first cycle
  // of the open link, start its frame with the new configuration.
  assign cfg_take_ok = frame_end | ((state == IDLE) & ~beat_first);

  // ==========================================================================
  //  Frame number and restart rule
  // ==========================================================================

  logic        history_void;
  logic [6:0]  last_cols;
  logic [6:0]  last_rows;
  logic [15:0] frame_number;
  logic        start_clk;

  // A core reset or an error frame leaves no usable history
  always_ff @(posedge clk) begin
    if (rst) begin
      history_void <= 1'b1;
    end else if (frame_end) begin
      history_void <= frame_error;
    end
  end

  vrd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (beat_first | rst),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  // The number resets to all ones so that the first frame is frame 0
  always_ff @(posedge start_clk) begin
    if (rst) begin
      frame_number  <= 16'hFFFF;
      frame_restart <= 1'b1;
      last_cols     <= 7'd0;
      last_rows     <= 7'd0;
    end else begin
      frame_number  <= frame_number + 16'd1;
      frame_restart <= history_void | (cfg_cols != last_cols) | (cfg_rows != last_rows);
      last_cols     <= cfg_cols;
      last_rows     <= cfg_rows;
    end
  end

  assign frame_half = frame_number[0];

  // ==========================================================================
  //  Back-end starts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      grow_start   <= 1'b0;
      verify_start <= 1'b0;
    end else begin
      grow_start   <= header_push & ~frame_error;
      verify_start <= (state == GROW) & grow_done;
    end
  end

  // ==========================================================================
  //  Header and end-of-list
  // ==========================================================================

  logic [7:0]  list_dropped;
  logic [5:0]  list_rect_count;
  logic [47:0] header_data;
  logic [47:0] end_data;

  // An error frame skips growth and verification, so its figures are 0
  assign list_dropped    = frame_error ? 8'd0 : dropped_runs;
  assign list_rect_count = frame_error ? 6'd0 : rect_count;

  assign header_data = {2'b00, frame_error, frame_restart, 12'd0, frame_number, 1'b0, cfg_rows,
                        1'b0, cfg_cols};
  assign end_data    = {2'b10, frame_error, 13'd0, frame_number, list_dropped, 2'b00,
                        list_rect_count};

  assign ctrl_push_valid = header_push | end_push;
  assign ctrl_push_data  = (state == HEADER) ? header_data : end_data;

  // ==========================================================================
  //  Status
  // ==========================================================================

  logic status_clk;

  vrd_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (frame_end | rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_frame      <= 16'd0;
      status_error      <= 1'b0;
      status_restart    <= 1'b0;
      status_dropped    <= 8'd0;
      status_rect_count <= 6'd0;
    end else begin
      status_frame      <= frame_number;
      status_error      <= frame_error;
      status_restart    <= frame_restart;
      status_dropped    <= list_dropped;
      status_rect_count <= list_rect_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_send <= 1'b0;
    end else begin
      status_send <= frame_end | cfg_taken;
    end
  end

endmodule
