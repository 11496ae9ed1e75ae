// ============================================================================
//  vrd_ring_node.sv    Register-ring node and register file
// ============================================================================

module vrd_ring_node #(
  parameter int RING_NODE = 1
) (
  input  logic          ring_domain_clk,
  input  logic          ring_rst,
  input  logic          scan_en,

  // Ring link
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [47:0]   ring_out_data,

  // Register file towards the crossing
  output logic [6:0]    reg_cols,
  output logic [6:0]    reg_rows,
  output logic [15:0]   reg_lag_mask,
  output logic [5:0]    reg_score_min,
  output logic [5:0]    reg_score_tol,
  output logic [2:0]    reg_stable_min,
  output logic [5:0]    reg_changes_min,
  output logic [5:0]    reg_changes_max,
  output logic [3:0]    reg_cur_eighths,
  output logic [3:0]    reg_prev_eighths,
  output logic [2:0]    reg_neighbor_min,
  output logic          reg_written,
  output logic          status_read,
  input  logic [31:0]   reg_status,
  input  logic [31:0]   reg_status_geom
);

  // ==========================================================================
  //  Addresses and reset values
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_GEOMETRY    = 8'h01;
  localparam logic [7:0]  ADDR_LAG_MASK    = 8'h02;
  localparam logic [7:0]  ADDR_SCORE       = 8'h03;
  localparam logic [7:0]  ADDR_CHANGES     = 8'h04;
  localparam logic [7:0]  ADDR_VERIFY      = 8'h05;
  localparam logic [7:0]  ADDR_STATUS      = 8'h10;
  localparam logic [7:0]  ADDR_STATUS_GEOM = 8'h11;

  localparam logic [31:0] ID_VALUE         = 32'h5652_4403;

  localparam logic [6:0]  COLS_MIN         = 7'd4;
  localparam logic [6:0]  COLS_MAX         = 7'd120;
  localparam logic [6:0]  ROWS_MIN         = 7'd2;
  localparam logic [6:0]  ROWS_MAX         = 7'd68;

  localparam logic [5:0]  NODE             = RING_NODE[5:0];

  // ==========================================================================
  //  Incoming message
  // ==========================================================================

  logic [1:0]  in_kind;
  logic [5:0]  in_node;
  logic [7:0]  in_addr;
  logic [31:0] in_value;
  logic        accept;
  logic        request_hit;
  logic        write_hit;

  assign in_kind  = ring_in_data[47:46];
  assign in_node  = ring_in_data[45:40];
  assign in_addr  = ring_in_data[39:32];
  assign in_value = ring_in_data[31:0];

  assign accept      = ring_in_valid & ring_in_ready;
  assign request_hit = ~in_kind[1] & (in_node == NODE);
  assign write_hit   = accept & request_hit & in_kind[0];

  // Register writes
  logic write_geometry;
  logic write_lag_mask;
  logic write_score;
  logic write_changes;
  logic write_verify;

  assign write_geometry = write_hit & (in_addr == ADDR_GEOMETRY);
  assign write_lag_mask = write_hit & (in_addr == ADDR_LAG_MASK);
  assign write_score    = write_hit & (in_addr == ADDR_SCORE);
  assign write_changes  = write_hit & (in_addr == ADDR_CHANGES);
  assign write_verify   = write_hit & (in_addr == ADDR_VERIFY);

  assign reg_written = write_geometry | write_lag_mask | write_score | write_changes | write_verify;

  // A STATUS read clears the sticky error flag
  assign status_read = accept & request_hit & ~in_kind[0] & (in_addr == ADDR_STATUS);

  // Geometry clamp
  logic [6:0] write_cols;
  logic [6:0] write_rows;

  always_comb begin
    write_cols = in_value[6:0];
    if (in_value[6:0] < COLS_MIN) begin
      write_cols = COLS_MIN;
    end
    if (in_value[6:0] > COLS_MAX) begin
      write_cols = COLS_MAX;
    end
  end

  always_comb begin
    write_rows = in_value[14:8];
    if (in_value[14:8] < ROWS_MIN) begin
      write_rows = ROWS_MIN;
    end
    if (in_value[14:8] > ROWS_MAX) begin
      write_rows = ROWS_MAX;
    end
  end

  // ==========================================================================
  //  Register file
  // ==========================================================================

  logic geometry_clk;
  logic lag_mask_clk;
  logic score_clk;
  logic changes_clk;
  logic verify_clk;

  vrd_clock_gate u_geometry_gate (
    .clk         (ring_domain_clk),
    .enable      (write_geometry | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  vrd_clock_gate u_lag_mask_gate (
    .clk         (ring_domain_clk),
    .enable      (write_lag_mask | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (lag_mask_clk)
  );

  vrd_clock_gate u_score_gate (
    .clk         (ring_domain_clk),
    .enable      (write_score | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  vrd_clock_gate u_changes_gate (
    .clk         (ring_domain_clk),
    .enable      (write_changes | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (changes_clk)
  );

  vrd_clock_gate u_verify_gate (
    .clk         (ring_domain_clk),
    .enable      (write_verify | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (verify_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (ring_rst) begin
      reg_cols <= 7'd120;
      reg_rows <= 7'd68;
    end else begin
      reg_cols <= write_cols;
      reg_rows <= write_rows;
    end
  end

  always_ff @(posedge lag_mask_clk) begin
    if (ring_rst) begin
      reg_lag_mask <= 16'h0812;
    end else begin
      reg_lag_mask <= in_value[15:0];
    end
  end

  always_ff @(posedge score_clk) begin
    if (ring_rst) begin
      reg_score_min  <= 6'd8;
      reg_score_tol  <= 6'd1;
      reg_stable_min <= 3'd1;
      reg_neighbor_min <= 3'd0;
    end else begin
      reg_score_min  <= in_value[5:0];
      reg_score_tol  <= in_value[13:8];
      reg_stable_min <= in_value[18:16];
      reg_neighbor_min <= in_value[22:20];
    end
  end

  always_ff @(posedge changes_clk) begin
    if (ring_rst) begin
      reg_changes_min <= 6'd8;
      reg_changes_max <= 6'd32;
    end else begin
      reg_changes_min <= in_value[5:0];
      reg_changes_max <= in_value[13:8];
    end
  end

  always_ff @(posedge verify_clk) begin
    if (ring_rst) begin
      reg_cur_eighths  <= 4'd4;
      reg_prev_eighths <= 4'd4;
    end else begin
      reg_cur_eighths  <= in_value[3:0];
      reg_prev_eighths <= in_value[11:8];
    end
  end

  // ==========================================================================
  //  Response
  // ==========================================================================

  // A write answers with the value the register holds after it, so the
  // readback is taken from the write data as the register will store it.
  logic [31:0] geometry_value;
  logic [31:0] lag_mask_value;
  logic [31:0] score_value;
  logic [31:0] changes_value;
  logic [31:0] verify_value;

  always_comb begin
    geometry_value = {17'd0, reg_rows, 1'b0, reg_cols};
    lag_mask_value = {16'd0, reg_lag_mask};
    score_value    = {9'd0, reg_neighbor_min, 1'b0, reg_stable_min, 2'd0, reg_score_tol, 2'd0, reg_score_min};
    changes_value  = {18'd0, reg_changes_max, 2'd0, reg_changes_min};
    verify_value   = {20'd0, reg_prev_eighths, 4'd0, reg_cur_eighths};
    if (in_kind[0]) begin
      geometry_value = {17'd0, write_rows, 1'b0, write_cols};
      lag_mask_value = in_value & 32'h0000_FFFF;
      score_value    = in_value & 32'h0077_3F3F;
      changes_value  = in_value & 32'h0000_3F3F;
      verify_value   = in_value & 32'h0000_0F0F;
    end
  end

  // Bits 7:0 of ID_VALUE record the revision that the tie cells of
  // u_revision hold today; the answer reads them from the cells.
  logic [7:0] revision;

  vrd_revision u_revision (
    .revision (revision)
  );

  logic [31:0] answer_value;

  always_comb begin
    case (in_addr)
      ADDR_ID:          answer_value = {ID_VALUE[31:8], revision};
      ADDR_GEOMETRY:    answer_value = geometry_value;
      ADDR_LAG_MASK:    answer_value = lag_mask_value;
      ADDR_SCORE:       answer_value = score_value;
      ADDR_CHANGES:     answer_value = changes_value;
      ADDR_VERIFY:      answer_value = verify_value;
      ADDR_STATUS:      answer_value = reg_status;
      ADDR_STATUS_GEOM: answer_value = reg_status_geom;
      default:          answer_value = 32'd0;
    endcase
  end

  logic [47:0] entry_in;

  always_comb begin
    entry_in = ring_in_data;
    if (request_hit) begin
      entry_in = {1'b1, in_kind[0], in_node, in_addr, answer_value};
    end
  end

  // ==========================================================================
  //  Two-entry queue
  // ==========================================================================

  logic [1:0]  entry_valid;
  logic        write_slot;
  logic        read_slot;
  logic        send;
  logic [47:0] entry_data_0;
  logic [47:0] entry_data_1;

  assign ring_in_ready  = ~ring_rst & ~(entry_valid[0] & entry_valid[1]);
  assign ring_out_valid = ~ring_rst & entry_valid[read_slot];
  assign ring_out_data  = read_slot ? entry_data_1 : entry_data_0;
  assign send           = ring_out_valid & ring_out_ready;

  always_ff @(posedge ring_domain_clk) begin
    if (ring_rst) begin
      entry_valid <= 2'b00;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[write_slot] <= 1'b1;
        write_slot              <= ~write_slot;
      end
      if (send) begin
        entry_valid[read_slot] <= 1'b0;
        read_slot              <= ~read_slot;
      end
    end
  end

  logic entry_0_clk;
  logic entry_1_clk;

  vrd_clock_gate u_entry_0_gate (
    .clk         (ring_domain_clk),
    .enable      ((accept & ~write_slot) | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  vrd_clock_gate u_entry_1_gate (
    .clk         (ring_domain_clk),
    .enable      ((accept & write_slot) | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    if (ring_rst) begin
      entry_data_0 <= 48'd0;
    end else begin
      entry_data_0 <= entry_in;
    end
  end

  always_ff @(posedge entry_1_clk) begin
    if (ring_rst) begin
      entry_data_1 <= 48'd0;
    end else begin
      entry_data_1 <= entry_in;
    end
  end

endmodule
