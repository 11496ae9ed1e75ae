# ============================================================================
#  design.patch    Design description of the patched copy
# ============================================================================

--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "vrd",
   "files": [
-    "rtl/vrd_sync.sv",
-    "rtl/vrd_clock_gate.sv",
-    "rtl/vrd_clock_mux.sv",
-    "rtl/vrd_sram_128x64.sv",
-    "rtl/vrd_sram_256x256.sv",
-    "rtl/vrd_sram_256x64.sv",
-    "rtl/vrd_bitmap_in.sv",
-    "rtl/vrd_tile_reader.sv",
-    "rtl/vrd_bank_group.sv",
-    "rtl/vrd_tile_scorer.sv",
-    "rtl/vrd_scorer.sv",
-    "rtl/vrd_coincidence.sv",
-    "rtl/vrd_video_map.sv",
-    "rtl/vrd_grower.sv",
-    "rtl/vrd_verifier.sv",
-    "rtl/vrd_desc_out.sv",
-    "rtl/vrd_frame_ctrl.sv",
-    "rtl/vrd_revision.sv",
-    "rtl/vrd_ring_node.sv",
-    "rtl/vrd_cdc.sv",
-    "rtl/vrd.sv"
+    "build/eco/src/rtl/vrd_sync.sv",
+    "build/eco/src/rtl/vrd_clock_gate.sv",
+    "build/eco/src/rtl/vrd_clock_mux.sv",
+    "build/eco/src/rtl/vrd_sram_128x64.sv",
+    "build/eco/src/rtl/vrd_sram_256x256.sv",
+    "build/eco/src/rtl/vrd_sram_256x64.sv",
+    "build/eco/src/rtl/vrd_bitmap_in.sv",
+    "build/eco/src/rtl/vrd_tile_reader.sv",
+    "build/eco/src/rtl/vrd_bank_group.sv",
+    "build/eco/src/rtl/vrd_tile_scorer.sv",
+    "build/eco/src/rtl/vrd_scorer.sv",
+    "build/eco/src/rtl/vrd_coincidence.sv",
+    "build/eco/src/rtl/vrd_video_map.sv",
+    "build/eco/src/rtl/vrd_grower.sv",
+    "build/eco/src/rtl/vrd_verifier.sv",
+    "build/eco/src/rtl/vrd_desc_out.sv",
+    "build/eco/src/rtl/vrd_frame_ctrl.sv",
+    "build/eco/src/rtl/vrd_revision.sv",
+    "build/eco/src/rtl/vrd_ring_node.sv",
+    "build/eco/src/rtl/vrd_cdc.sv",
+    "build/eco/src/rtl/vrd.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,9 +51,9 @@
   "bench": {
     "top": "vrd_tb",
     "files": [
-      "model/vrd_model_pkg.sv",
-      "tb/vrd_tb_pkg.sv",
-      "tb/vrd_tb.sv"
+      "build/eco/src/model/vrd_model_pkg.sv",
+      "build/eco/src/tb/vrd_tb_pkg.sv",
+      "build/eco/src/tb/vrd_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -75,7 +75,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/vrd_model_pkg.sv",
+  "model": "build/eco/src/model/vrd_model_pkg.sv",
   "macros": [
     "fakeram7_128x64",
     "fakeram7_256x256",
