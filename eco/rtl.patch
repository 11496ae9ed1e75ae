# ============================================================================
#  rtl.patch    RTL of revision 2: the neighbor minimum
# ============================================================================

--- a/rtl/vrd.sv
+++ b/rtl/vrd.sv
@@ -79,6 +79,7 @@
   logic [5:0]  cfg_changes_max;
   logic [3:0]  cfg_cur_eighths;
   logic [3:0]  cfg_prev_eighths;
+  logic [2:0]  cfg_neighbor_min;
   logic        cfg_fresh;
   logic        cfg_taken;
   logic        cfg_take_ok;
@@ -100,6 +101,7 @@
   logic [5:0]  reg_changes_max;
   logic [3:0]  reg_cur_eighths;
   logic [3:0]  reg_prev_eighths;
+  logic [2:0]  reg_neighbor_min;
   logic        reg_written;
   logic [31:0] reg_status;
   logic [31:0] reg_status_geom;
@@ -126,6 +128,7 @@
     .reg_changes_max  (reg_changes_max),
     .reg_cur_eighths  (reg_cur_eighths),
     .reg_prev_eighths (reg_prev_eighths),
+    .reg_neighbor_min (reg_neighbor_min),
     .reg_written      (reg_written),
     .reg_status       (reg_status),
     .reg_status_geom  (reg_status_geom)
@@ -146,6 +149,7 @@
     .cfg_changes_max   (cfg_changes_max),
     .cfg_cur_eighths   (cfg_cur_eighths),
     .cfg_prev_eighths  (cfg_prev_eighths),
+    .cfg_neighbor_min  (cfg_neighbor_min),
     .cfg_fresh         (cfg_fresh),
     .cfg_taken         (cfg_taken),
     .status_send       (status_send),
@@ -166,6 +170,7 @@
     .reg_changes_max   (reg_changes_max),
     .reg_cur_eighths   (reg_cur_eighths),
     .reg_prev_eighths  (reg_prev_eighths),
+    .reg_neighbor_min  (reg_neighbor_min),
     .reg_written       (reg_written),
     .reg_status        (reg_status),
     .reg_status_geom   (reg_status_geom)
@@ -396,6 +401,7 @@
     .frame_start    (beat_first),
     .cfg_cols       (cfg_cols),
     .cfg_rows       (cfg_rows),
+    .cfg_neighbor_min (cfg_neighbor_min),
     .tile_valid     (tile_valid),
     .tile_keys      (tile_keys),
     .tile_last      (tile_last),
--- a/rtl/vrd_cdc.sv
+++ b/rtl/vrd_cdc.sv
@@ -18,6 +18,7 @@
   output logic [5:0]    cfg_changes_max,
   output logic [3:0]    cfg_cur_eighths,
   output logic [3:0]    cfg_prev_eighths,
+  output logic [2:0]    cfg_neighbor_min,
   output logic          cfg_fresh,
   output logic          cfg_taken,
   input  logic          status_send,
@@ -40,6 +41,7 @@
   input  logic [5:0]    reg_changes_max,
   input  logic [3:0]    reg_cur_eighths,
   input  logic [3:0]    reg_prev_eighths,
+  input  logic [2:0]    reg_neighbor_min,
   input  logic          reg_written,
   output logic [31:0]   reg_status,
   output logic [31:0]   reg_status_geom
@@ -49,10 +51,12 @@
   //  Configuration fields
   // ==========================================================================
 
-  // Packed as {cols, rows, lag_mask, score_min, score_tol, stable_min,
-  // changes_min, changes_max, cur_eighths, prev_eighths}
-  localparam int          CONFIG_BITS    = 65;
-  localparam logic [64:0] CONFIG_DEFAULT = {7'd120, 7'd68, 16'h0812, 6'd8, 6'd1, 3'd1,
+  // Packed as {neighbor_min, cols, rows, lag_mask, score_min, score_tol,
+  // stable_min, changes_min, changes_max, cur_eighths, prev_eighths}. The
+  // neighbor minimum of revision 2 stands on top, so the bits below keep
+  // the places they had in revision 1.
+  localparam int          CONFIG_BITS    = 68;
+  localparam logic [67:0] CONFIG_DEFAULT = {3'd0, 7'd120, 7'd68, 16'h0812, 6'd8, 6'd1, 3'd1,
                                             6'd8, 6'd32, 4'd4, 4'd4};
 
   // Packed as {frame, error, restart, dropped, rect_count, cols, rows}
@@ -171,9 +175,9 @@
     if (ring_both_reset) begin
       config_snapshot <= CONFIG_DEFAULT;
     end else begin
-      config_snapshot <= {reg_cols, reg_rows, reg_lag_mask, reg_score_min, reg_score_tol,
-                          reg_stable_min, reg_changes_min, reg_changes_max, reg_cur_eighths,
-                          reg_prev_eighths};
+      config_snapshot <= {reg_neighbor_min, reg_cols, reg_rows, reg_lag_mask, reg_score_min,
+                          reg_score_tol, reg_stable_min, reg_changes_min, reg_changes_max,
+                          reg_cur_eighths, reg_prev_eighths};
     end
   end
 
@@ -222,11 +226,13 @@
 
   always_ff @(posedge config_clk) begin
     if (rst) begin
-      {cfg_cols, cfg_rows, cfg_lag_mask, cfg_score_min, cfg_score_tol, cfg_stable_min,
-       cfg_changes_min, cfg_changes_max, cfg_cur_eighths, cfg_prev_eighths} <= CONFIG_DEFAULT;
+      {cfg_neighbor_min, cfg_cols, cfg_rows, cfg_lag_mask, cfg_score_min, cfg_score_tol,
+       cfg_stable_min, cfg_changes_min, cfg_changes_max, cfg_cur_eighths,
+       cfg_prev_eighths} <= CONFIG_DEFAULT;
     end else begin
-      {cfg_cols, cfg_rows, cfg_lag_mask, cfg_score_min, cfg_score_tol, cfg_stable_min,
-       cfg_changes_min, cfg_changes_max, cfg_cur_eighths, cfg_prev_eighths} <= config_snapshot;
+      {cfg_neighbor_min, cfg_cols, cfg_rows, cfg_lag_mask, cfg_score_min, cfg_score_tol,
+       cfg_stable_min, cfg_changes_min, cfg_changes_max, cfg_cur_eighths,
+       cfg_prev_eighths} <= config_snapshot;
     end
   end
 
--- a/rtl/vrd_coincidence.sv
+++ b/rtl/vrd_coincidence.sv
@@ -9,6 +9,7 @@
   input  logic          frame_start,
   input  logic [6:0]    cfg_cols,
   input  logic [6:0]    cfg_rows,
+  input  logic [2:0]    cfg_neighbor_min,
   input  logic          tile_valid,
   input  logic [31:0]   tile_keys,
   input  logic          tile_last,
@@ -50,6 +51,7 @@
   logic [7:0]                    agree;
   logic [7:0]                    own;
   logic [3:0]                    match_count;
+  logic [3:0]                    neighbor_min;
 
   // Frame geometry
   always_ff @(posedge clk) begin
@@ -151,6 +153,9 @@
   assign top_ok    = decide_row != 7'd0;
 
   // Neighbour rule
+  // The field value 0 keeps the minimum of revision 1
+  assign neighbor_min = (cfg_neighbor_min == 3'd0) ? 4'd2 : {1'b0, cfg_neighbor_min};
+
   always_comb begin
     for (int t = 0; t < 4; t++) begin
       own        = same[t+1];
@@ -164,7 +169,7 @@
       agree[7] = (right_ok | (t != 3)) & (below[t+2] == own);
       match_count = 4'(agree[0]) + 4'(agree[1]) + 4'(agree[2]) + 4'(agree[3])
                   + 4'(agree[4]) + 4'(agree[5]) + 4'(agree[6]) + 4'(agree[7]);
-      video[t] = (own != KEY_NONE) & (match_count >= 4'd2);
+      video[t] = (own != KEY_NONE) & (match_count >= neighbor_min);
     end
   end
 
--- a/rtl/vrd_ring_node.sv
+++ b/rtl/vrd_ring_node.sv
@@ -28,6 +28,7 @@
   output logic [5:0]    reg_changes_max,
   output logic [3:0]    reg_cur_eighths,
   output logic [3:0]    reg_prev_eighths,
+  output logic [2:0]    reg_neighbor_min,
   output logic          reg_written,
   input  logic [31:0]   reg_status,
   input  logic [31:0]   reg_status_geom
@@ -46,7 +47,7 @@
   localparam logic [7:0]  ADDR_STATUS      = 8'h10;
   localparam logic [7:0]  ADDR_STATUS_GEOM = 8'h11;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5652_4401;
+  localparam logic [31:0] ID_VALUE         = 32'h5652_4402;
 
   localparam logic [6:0]  COLS_MIN         = 7'd4;
   localparam logic [6:0]  COLS_MAX         = 7'd120;
@@ -183,10 +184,12 @@
       reg_score_min  <= 6'd8;
       reg_score_tol  <= 6'd1;
       reg_stable_min <= 3'd1;
+      reg_neighbor_min <= 3'd0;
     end else begin
       reg_score_min  <= in_value[5:0];
       reg_score_tol  <= in_value[13:8];
       reg_stable_min <= in_value[18:16];
+      reg_neighbor_min <= in_value[22:20];
     end
   end
 
@@ -225,13 +228,13 @@
   always_comb begin
     geometry_value = {17'd0, reg_rows, 1'b0, reg_cols};
     lag_mask_value = {16'd0, reg_lag_mask};
-    score_value    = {13'd0, reg_stable_min, 2'd0, reg_score_tol, 2'd0, reg_score_min};
+    score_value    = {9'd0, reg_neighbor_min, 1'b0, reg_stable_min, 2'd0, reg_score_tol, 2'd0, reg_score_min};
     changes_value  = {18'd0, reg_changes_max, 2'd0, reg_changes_min};
     verify_value   = {20'd0, reg_prev_eighths, 4'd0, reg_cur_eighths};
     if (in_kind[0]) begin
       geometry_value = {17'd0, write_rows, 1'b0, write_cols};
       lag_mask_value = in_value & 32'h0000_FFFF;
-      score_value    = in_value & 32'h0007_3F3F;
+      score_value    = in_value & 32'h0077_3F3F;
       changes_value  = in_value & 32'h0000_3F3F;
       verify_value   = in_value & 32'h0000_0F0F;
     end
