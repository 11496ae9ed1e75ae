# ============================================================================
#  model.patch    Reference model of revision 3, the sticky error flag
# ============================================================================

diff -ruN a/model/vrd_model_pkg.sv b/model/vrd_model_pkg.sv
--- a/model/vrd_model_pkg.sv	2026-12-25 00:14:05.712541357 +0000
+++ b/model/vrd_model_pkg.sv	2026-12-25 00:20:46.042431846 +0000
@@ -25,7 +25,7 @@
   localparam bit [7:0] ADDR_STATUS      = 8'h10;
   localparam bit [7:0] ADDR_STATUS_GEOM = 8'h11;
 
-  localparam bit [31:0] RESET_ID       = 32'h5652_4402;
+  localparam bit [31:0] RESET_ID       = 32'h5652_4403;
   localparam bit [31:0] RESET_GEOMETRY = 32'h0000_4478;
   localparam bit [31:0] RESET_LAG_MASK = 32'h0000_0812;
   localparam bit [31:0] RESET_SCORE    = 32'h0001_0108;
@@ -38,6 +38,8 @@
   localparam bit [31:0] MASK_CHANGES   = 32'h0000_3f3f;
   localparam bit [31:0] MASK_VERIFY    = 32'h0000_0f0f;
 
+  localparam int STATUS_ERROR_SEEN = 18;
+
   localparam bit [1:0] KIND_READ       = 2'd0;
   localparam bit [1:0] KIND_WRITE      = 2'd1;
   localparam bit [1:0] KIND_READ_RESP  = 2'd2;
@@ -143,6 +145,7 @@
     bit [31:0]   regs [0:5];
     bit [31:0]   status_value;
     bit [31:0]   status_geom_value;
+    bit          error_seen;
 
     // Core-domain configuration and frame state
     vrd_config_t core_cfg;
@@ -159,6 +162,7 @@
     bit          core_last_restart;
     int          core_last_dropped;
     int          core_last_rects;
+    bit          core_error_unsent;
 
     // Tile state, indexed r*COLS + c of the geometry in use
     bit [55:0]   history [MAX_TILES];
@@ -191,6 +195,7 @@
       regs[5] = RESET_VERIFY;
       status_value      = 32'd0;
       status_geom_value = 32'd0;
+      error_seen        = 1'b0;
     endfunction
 
     // The configuration falls back to the defaults and stays invalid until
@@ -209,6 +214,7 @@
       core_last_restart = 1'b0;
       core_last_dropped = 0;
       core_last_rects   = 0;
+      core_error_unsent = 1'b0;
       if (clear_memories) begin
         for (int i = 0; i < MAX_TILES; i++) begin
           history[i]    = '0;
@@ -249,9 +255,20 @@
       return {10'd0, 6'(core_last_rects), 1'b0, 7'(core_cfg.rows), 1'b0, 7'(core_cfg.cols)};
     endfunction
 
+    // A snapshot carries a new error once for each frame in error, so only
+    // the first landing after such a frame sets the flag
     function void land_status();
       status_value      = core_status();
       status_geom_value = core_status_geom();
+      if (core_error_unsent) error_seen = 1'b1;
+      core_error_unsent = 1'b0;
+    endfunction
+
+    function bit [31:0] status_register();
+      bit [31:0] value;
+      value                    = status_value;
+      value[STATUS_ERROR_SEEN] = error_seen;
+      return value;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -263,7 +280,7 @@
         ADDR_ID, ADDR_GEOMETRY, ADDR_LAG_MASK, ADDR_SCORE, ADDR_CHANGES, ADDR_VERIFY:
           return regs[addr[2:0]];
         ADDR_STATUS:
-          return status_value;
+          return status_register();
         ADDR_STATUS_GEOM:
           return status_geom_value;
         default:
@@ -293,7 +310,12 @@
       addr = message[39:32];
       data = message[31:0];
       if (node != 6'(RING_NODE)) return message;
-      if (kind == KIND_READ) return ring_message(KIND_READ_RESP, node, addr, read_register(addr));
+      // A STATUS read returns ERROR_SEEN and clears it
+      if (kind == KIND_READ) begin
+        data = read_register(addr);
+        if (addr == ADDR_STATUS) error_seen = 1'b0;
+        return ring_message(KIND_READ_RESP, node, addr, data);
+      end
       if (kind == KIND_WRITE) begin
         write_register(addr, data);
         return ring_message(KIND_WRITE_RESP, node, addr, read_register(addr));
@@ -360,6 +382,7 @@
       core_last_restart = restart;
       core_last_dropped = result.dropped;
       core_last_rects   = result.rect_count;
+      if (error) core_error_unsent = 1'b1;
 
       frame_number      = frame_number + 16'd1;
       fresh_after_reset = 1'b0;
