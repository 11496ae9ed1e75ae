# ============================================================================
#  model.patch    Reference model of revision 2
# ============================================================================

--- a/model/vrd_model_pkg.sv
+++ b/model/vrd_model_pkg.sv
@@ -25,7 +25,7 @@
   localparam bit [7:0] ADDR_STATUS      = 8'h10;
   localparam bit [7:0] ADDR_STATUS_GEOM = 8'h11;
 
-  localparam bit [31:0] RESET_ID       = 32'h5652_4401;
+  localparam bit [31:0] RESET_ID       = 32'h5652_4402;
   localparam bit [31:0] RESET_GEOMETRY = 32'h0000_4478;
   localparam bit [31:0] RESET_LAG_MASK = 32'h0000_0812;
   localparam bit [31:0] RESET_SCORE    = 32'h0001_0108;
@@ -34,7 +34,7 @@
 
   localparam bit [31:0] MASK_GEOMETRY  = 32'h0000_7f7f;
   localparam bit [31:0] MASK_LAG_MASK  = 32'h0000_ffff;
-  localparam bit [31:0] MASK_SCORE     = 32'h0007_3f3f;
+  localparam bit [31:0] MASK_SCORE     = 32'h0077_3f3f;
   localparam bit [31:0] MASK_CHANGES   = 32'h0000_3f3f;
   localparam bit [31:0] MASK_VERIFY    = 32'h0000_0f0f;
 
@@ -58,6 +58,7 @@
     int        score_min;
     int        score_tol;
     int        stable_min;
+    int        neighbor_min;
     int        changes_min;
     int        changes_max;
     int        cur_eighths;
@@ -115,6 +116,7 @@
     cfg.score_min    = int'(score[5:0]);
     cfg.score_tol    = int'(score[13:8]);
     cfg.stable_min   = int'(score[18:16]);
+    cfg.neighbor_min = int'(score[22:20]);
     cfg.changes_min  = int'(changes[5:0]);
     cfg.changes_max  = int'(changes[13:8]);
     cfg.cur_eighths  = int'(verify[3:0]);
@@ -483,7 +485,7 @@
                   phase_of[other] == phase_of[index]) agreeing++;
             end
           end
-          video[index] = agreeing >= 2;
+          video[index] = agreeing >= ((cfg.neighbor_min == 0) ? 2 : cfg.neighbor_min);
         end
       end
     endfunction
