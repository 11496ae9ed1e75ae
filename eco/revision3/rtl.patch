# ============================================================================
#  rtl.patch    RTL of revision 3, the sticky error flag
# ============================================================================

diff -ruN a/rtl/vrd.sv b/rtl/vrd.sv
--- a/rtl/vrd.sv	2026-12-25 00:10:31.350995631 +0000
+++ b/rtl/vrd.sv	2026-12-25 00:10:38.172705817 +0000
@@ -103,6 +103,7 @@
   logic [3:0]  reg_prev_eighths;
   logic [2:0]  reg_neighbor_min;
   logic        reg_written;
+  logic        status_read;
   logic [31:0] reg_status;
   logic [31:0] reg_status_geom;
 
@@ -130,6 +131,7 @@
     .reg_prev_eighths (reg_prev_eighths),
     .reg_neighbor_min (reg_neighbor_min),
     .reg_written      (reg_written),
+    .status_read      (status_read),
     .reg_status       (reg_status),
     .reg_status_geom  (reg_status_geom)
   );
@@ -172,6 +174,7 @@
     .reg_prev_eighths  (reg_prev_eighths),
     .reg_neighbor_min  (reg_neighbor_min),
     .reg_written       (reg_written),
+    .status_read       (status_read),
     .reg_status        (reg_status),
     .reg_status_geom   (reg_status_geom)
   );
diff -ruN a/rtl/vrd_cdc.sv b/rtl/vrd_cdc.sv
--- a/rtl/vrd_cdc.sv	2026-12-25 00:10:31.351220572 +0000
+++ b/rtl/vrd_cdc.sv	2026-12-25 00:10:38.173077083 +0000
@@ -43,6 +43,7 @@
   input  logic [3:0]    reg_prev_eighths,
   input  logic [2:0]    reg_neighbor_min,
   input  logic          reg_written,
+  input  logic          status_read,
   output logic [31:0]   reg_status,
   output logic [31:0]   reg_status_geom
 );
@@ -59,8 +60,10 @@
   localparam logic [67:0] CONFIG_DEFAULT = {3'd0, 7'd120, 7'd68, 16'h0812, 6'd8, 6'd1, 3'd1,
                                             6'd8, 6'd32, 4'd4, 4'd4};
 
-  // Packed as {frame, error, restart, dropped, rect_count, cols, rows}
-  localparam int          STATUS_BITS    = 46;
+  // Packed as {new_error, frame, error, restart, dropped, rect_count, cols,
+  // rows}. The new error of revision 3 stands on top, so the bits below
+  // keep the places they had in revision 2.
+  localparam int          STATUS_BITS    = 47;
 
   // ==========================================================================
   //  Synchronizers
@@ -244,6 +247,9 @@
   logic                   status_open;
   logic [STATUS_BITS-1:0] status_snapshot;
   logic                   status_snapshot_clk;
+  logic                   cfg_taken_last;
+  logic                   new_error;
+  logic                   error_unsent;
 
   assign status_open = ~rst & ~status_req & ~status_ack_seen & (status_send | status_pending);
 
@@ -267,6 +273,29 @@
     end
   end
 
+  // A status send follows a frame end or a configuration take by one cycle.
+  // Only the send of a frame end in error brings a new error, which is held
+  // until a snapshot carries it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_taken_last <= 1'b0;
+    end else begin
+      cfg_taken_last <= cfg_taken;
+    end
+  end
+
+  assign new_error = status_send & status_error & ~cfg_taken_last;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_unsent <= 1'b0;
+    end else if (status_open) begin
+      error_unsent <= 1'b0;
+    end else if (new_error) begin
+      error_unsent <= 1'b1;
+    end
+  end
+
   vrd_clock_gate u_status_snapshot_gate (
     .clk         (clk),
     .enable      (status_open | core_both_reset),
@@ -278,8 +307,8 @@
     if (core_both_reset) begin
       status_snapshot <= '0;
     end else begin
-      status_snapshot <= {status_frame, status_error, status_restart, status_dropped,
-                          status_rect_count, cfg_cols, cfg_rows};
+      status_snapshot <= {new_error | error_unsent, status_frame, status_error, status_restart,
+                          status_dropped, status_rect_count, cfg_cols, cfg_rows};
     end
   end
 
@@ -297,6 +326,7 @@
   logic [5:0]  ring_rect_count;
   logic [6:0]  ring_cols;
   logic [6:0]  ring_rows;
+  logic        error_seen;
 
   assign status_take = status_req_seen & ~status_ack & ~ring_rst;
 
@@ -323,11 +353,23 @@
        ring_rows} <= '0;
     end else begin
       {ring_frame, ring_error, ring_restart, ring_dropped, ring_rect_count, ring_cols,
-       ring_rows} <= status_snapshot;
+       ring_rows} <= status_snapshot[STATUS_BITS-2:0];
+    end
+  end
+
+  // Sticky error flag. A load with a new error wins over the clear of a
+  // STATUS read in the same cycle, so no error frame is lost.
+  always_ff @(posedge ring_domain_clk) begin
+    if (ring_rst) begin
+      error_seen <= 1'b0;
+    end else if (status_take & status_snapshot[STATUS_BITS-1]) begin
+      error_seen <= 1'b1;
+    end else if (status_read) begin
+      error_seen <= 1'b0;
     end
   end
 
-  assign reg_status      = {ring_dropped, 6'd0, ring_restart, ring_error, ring_frame};
+  assign reg_status      = {ring_dropped, 5'd0, error_seen, ring_restart, ring_error, ring_frame};
   assign reg_status_geom = {10'd0, ring_rect_count, 1'b0, ring_rows, 1'b0, ring_cols};
 
 endmodule
diff -ruN a/rtl/vrd_revision.sv b/rtl/vrd_revision.sv
--- a/rtl/vrd_revision.sv	2026-12-25 00:10:31.351681605 +0000
+++ b/rtl/vrd_revision.sv	2026-12-25 00:10:31.529925675 +0000
@@ -9,6 +9,6 @@
   // Synthesis keeps this module with its ports and gives each bit a tie cell
   // of its own, so that a metal change can set a new revision without new
   // base layers.
-  assign revision = 8'h02;
+  assign revision = 8'h03;
 
 endmodule
diff -ruN a/rtl/vrd_ring_node.sv b/rtl/vrd_ring_node.sv
--- a/rtl/vrd_ring_node.sv	2026-12-25 00:10:31.351734845 +0000
+++ b/rtl/vrd_ring_node.sv	2026-12-25 00:10:31.530139877 +0000
@@ -30,6 +30,7 @@
   output logic [3:0]    reg_prev_eighths,
   output logic [2:0]    reg_neighbor_min,
   output logic          reg_written,
+  output logic          status_read,
   input  logic [31:0]   reg_status,
   input  logic [31:0]   reg_status_geom
 );
@@ -47,7 +48,7 @@
   localparam logic [7:0]  ADDR_STATUS      = 8'h10;
   localparam logic [7:0]  ADDR_STATUS_GEOM = 8'h11;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5652_4402;
+  localparam logic [31:0] ID_VALUE         = 32'h5652_4403;
 
   localparam logic [6:0]  COLS_MIN         = 7'd4;
   localparam logic [6:0]  COLS_MAX         = 7'd120;
@@ -92,6 +93,9 @@
 
   assign reg_written = write_geometry | write_lag_mask | write_score | write_changes | write_verify;
 
+  // A STATUS read clears the sticky error flag
+  assign status_read = accept & request_hit & ~in_kind[0] & (in_addr == ADDR_STATUS);
+
   // Geometry clamp
   logic [6:0] write_cols;
   logic [6:0] write_rows;
