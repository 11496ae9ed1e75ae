# ============================================================================
#  tb.patch    Testbench of revision 2: the neighbor minimum
# ============================================================================

--- a/tb/vrd_tb.sv
+++ b/tb/vrd_tb.sv
@@ -148,6 +148,7 @@
   int  last_classify;
   int  last_descriptor;
   int  rects_seen;
+  bit  [47:0] rect_log[$];
   int  desc_ready_permille;
   int  desc_hold_until;
   int  beats_accepted;
@@ -389,7 +390,10 @@
               last_classify = cycle - first_beat_cycle;
               if (last_classify > max_classify) max_classify = last_classify;
             end
-            DESC_RECT: rects_seen++;
+            DESC_RECT: begin
+              rects_seen++;
+              rect_log.push_back(desc_data);
+            end
             DESC_END: begin
               last_descriptor = cycle - first_beat_cycle;
               if (last_descriptor > max_descriptor) max_descriptor = last_descriptor;
@@ -891,6 +895,45 @@
     return scene;
   endfunction
 
+  // Shapes of one cadence for the neighbor minimum, at the corners and edges
+  // of the default geometry. The boxes sit at least two tiles apart.
+  localparam int SHAPES = 6;
+
+  string shape_names [SHAPES] = '{"lone", "pair", "strip", "L", "corner", "notched"};
+
+  // x0, y0, x1, y1
+  int shape_boxes [SHAPES][4] = '{'{40, 30, 40, 30}, '{79, 30, 80, 30}, '{114, 1, 119, 1},
+                                  '{60, 65, 62, 67}, '{0, 0, 2, 2}, '{117, 65, 119, 67}};
+
+  // Video tiles and rectangles of each shape for field values 0 to 7
+  int shape_tiles [SHAPES][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0},
+                                  '{0, 2, 0, 0, 0, 0, 0, 0},
+                                  '{4, 6, 4, 0, 0, 0, 0, 0},
+                                  '{3, 5, 3, 2, 0, 0, 0, 0},
+                                  '{9, 9, 9, 9, 5, 5, 1, 1},
+                                  '{8, 8, 8, 8, 5, 3, 1, 1}};
+  int shape_rects [SHAPES][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0},
+                                  '{0, 1, 0, 0, 0, 0, 0, 0},
+                                  '{1, 1, 1, 0, 0, 0, 0, 0},
+                                  '{1, 1, 1, 2, 0, 0, 0, 0},
+                                  '{1, 1, 1, 1, 1, 1, 1, 1},
+                                  '{1, 1, 1, 1, 1, 1, 1, 1}};
+  localparam int SHAPE_CANDIDATES = 31;
+
+  function automatic vrd_scene neighbor_scene();
+    vrd_scene scene;
+    scene = new(120, 68);
+    scene.video(40, 30, 40, 30, 2, PATTERN_30FPS, 0, 0);
+    scene.video(79, 30, 80, 30, 2, PATTERN_30FPS, 0, 0);
+    scene.video(114, 1, 119, 1, 2, PATTERN_30FPS, 0, 0);
+    scene.video(60, 65, 60, 67, 2, PATTERN_30FPS, 0, 0);
+    scene.video(61, 67, 62, 67, 2, PATTERN_30FPS, 0, 0);
+    scene.video(0, 0, 2, 2, 2, PATTERN_30FPS, 0, 0);
+    scene.video(118, 65, 119, 65, 2, PATTERN_30FPS, 0, 0);
+    scene.video(117, 66, 119, 67, 2, PATTERN_30FPS, 0, 0);
+    return scene;
+  endfunction
+
   // ==========================================================================
   //  Ring register checks
   // ==========================================================================
@@ -1492,6 +1535,167 @@
     check_status();
   endtask
 
+  // ==========================================================================
+  //  Neighbor minimum
+  // ==========================================================================
+
+  function automatic bit [31:0] neighbor_score(int field);
+    return RESET_SCORE | (32'(field) << 20);
+  endfunction
+
+  // Sorts the rectangles of the last frame by shape and checks them against
+  // the shape tables, so that a wrong rule fails even where the model agrees
+  task automatic check_neighbor_frame(int field, string what, output int signature [SHAPES][2]);
+    int    x0;
+    int    y0;
+    int    x1;
+    int    y1;
+    int    shape;
+    int    stray;
+    int    candidates;
+    string line;
+
+    foreach (signature[s]) begin
+      signature[s][0] = 0;
+      signature[s][1] = 0;
+    end
+    stray = 0;
+    foreach (rect_log[i]) begin
+      x0    = int'(rect_log[i][6:0]);
+      y0    = int'(rect_log[i][14:8]);
+      x1    = int'(rect_log[i][22:16]);
+      y1    = int'(rect_log[i][30:24]);
+      shape = -1;
+      for (int s = 0; s < SHAPES; s++) begin
+        if (x0 >= shape_boxes[s][0] && y0 >= shape_boxes[s][1] &&
+            x1 <= shape_boxes[s][2] && y1 <= shape_boxes[s][3]) shape = s;
+      end
+      if (shape < 0) begin
+        stray++;
+      end else begin
+        signature[shape][0]++;
+        signature[shape][1] += int'(rect_log[i][45:32]);
+      end
+    end
+
+    // Every shape tile must hold a candidate of the one cadence
+    candidates = 0;
+    for (int i = 0; i < 120 * 68; i++) candidates += int'(model.candidate[i]);
+
+    line = $sformatf("neighbor minimum %0d, %s: %0d rectangles;", field, what, rect_log.size());
+    foreach (shape_names[s]) begin
+      line = {line, $sformatf(" %s %0d/%0d", shape_names[s], signature[s][0], signature[s][1])};
+    end
+    $display("%s", line);
+
+    if (candidates != SHAPE_CANDIDATES) begin
+      fail($sformatf("%s: %0d candidates, expected %0d", what, candidates, SHAPE_CANDIDATES));
+    end
+    if (stray != 0) fail($sformatf("%s: %0d rectangles outside the shapes", what, stray));
+    foreach (shape_names[s]) begin
+      if (signature[s][0] != shape_rects[s][field] || signature[s][1] != shape_tiles[s][field]) begin
+        fail($sformatf("%s, minimum %0d: %s has %0d rectangles of %0d tiles, expected %0d of %0d",
+                       what, field, shape_names[s], signature[s][0], signature[s][1],
+                       shape_rects[s][field], shape_tiles[s][field]));
+      end
+    end
+  endtask
+
+  // Two frames, so that the second is verified against a map of the same rule
+  task automatic run_neighbor_frames(vrd_scene scene, inout int frame, input int field,
+                                     input string what, output int signature [SHAPES][2]);
+    run_scene(scene, frame, 1, 0);
+    rect_log.delete();
+    run_scene(scene, frame + 1, 1, 0);
+    frame += 2;
+    check_neighbor_frame(field, what, signature);
+  endtask
+
+  function automatic bit same_map(int first [SHAPES][2], int second [SHAPES][2]);
+    foreach (first[s]) begin
+      if (first[s][0] != second[s][0] || first[s][1] != second[s][1]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic test_neighbor_min();
+    vrd_scene  scene;
+    bit [31:0] value;
+    int        frame;
+    int        maps [8][SHAPES][2];
+    int        map [SHAPES][2];
+    watchdog_ns = 2_000_000.0;
+    startup();
+
+    // Identity and the unnamed bits of SCORE
+    ring_read(ADDR_ID, value);
+    if (value !== 32'h5652_4402) fail($sformatf("ID reads %08h", value));
+    ring_write(ADDR_SCORE, 32'hffff_ffff);
+    ring_read(ADDR_SCORE, value);
+    if (value[23] !== 1'b0) fail($sformatf("SCORE bit 23 reads 1 (%08h)", value));
+    if (value !== 32'h0077_3f3f) fail($sformatf("SCORE reads %08h after all ones", value));
+
+    // Lock with the defaults
+    ring_write(ADDR_SCORE, neighbor_score(0));
+    wait_handover();
+    scene = neighbor_scene();
+    frame = 0;
+    run_scene(scene, frame, 22, 0);
+    frame += 22;
+
+    // Every field value
+    for (int field = 0; field < 8; field++) begin
+      ring_write(ADDR_SCORE, neighbor_score(field));
+      wait_handover();
+      run_neighbor_frames(scene, frame, field, "sweep", maps[field]);
+    end
+    if (!same_map(maps[0], maps[2])) fail("field values 0 and 2 gave different maps");
+    for (int field = 1; field < 6; field++) begin
+      if (same_map(maps[field], maps[field + 1])) begin
+        fail($sformatf("minimums %0d and %0d gave the same map", field, field + 1));
+      end
+    end
+
+    // A write in mid-frame waits for the frame to end. The frame holds after
+    // 40 beats while the write and a handover's time pass, and keeps the
+    // minimum of 7 that the sweep left.
+    rect_log.delete();
+    stop_after_beats = beats_accepted + 40;
+    queue_scene(scene, frame, 1, 0);
+    frame++;
+    wait (beat_stop_hit);
+    ring_write(ADDR_SCORE, neighbor_score(1));
+    repeat (HANDOVER_WAIT) @(posedge ring_clk);
+    stop_after_beats = -1;
+    beat_stop_hit    = 1'b0;
+    wait_idle(40000);
+    check_neighbor_frame(7, "frame of the write", map);
+    wait_handover();
+    run_neighbor_frames(scene, frame, 1, "after the handover", map);
+
+    // A ring reset clears the field, while the core keeps 7 until
+    // the next handover
+    ring_write(ADDR_SCORE, neighbor_score(7));
+    wait_handover();
+    run_neighbor_frames(scene, frame, 7, "before ring reset", map);
+    ring_reset(2);
+    ring_read(ADDR_SCORE, value);
+    if (value !== RESET_SCORE) fail($sformatf("SCORE reads %08h after a ring reset", value));
+    run_neighbor_frames(scene, frame, 7, "after ring reset", map);
+    ring_write(ADDR_SCORE, neighbor_score(3));
+    wait_handover();
+    run_neighbor_frames(scene, frame, 3, "after SCORE write", map);
+
+    // A core reset keeps the field, and the core takes it again. The restart
+    // clears the histories, so the shapes lock anew.
+    core_reset(4);
+    ring_read(ADDR_SCORE, value);
+    if (value[22:20] !== 3'd3) fail($sformatf("SCORE reads %08h after a core reset", value));
+    run_scene(scene, frame, 22, 0);
+    frame += 22;
+    run_neighbor_frames(scene, frame, 3, "after core reset", map);
+  endtask
+
   // Reset and a few frames, for the four-state check of the outputs
   task automatic test_resetx();
     vrd_scene scene;
@@ -1533,6 +1737,7 @@
       "table":     test_table();
       "stripes":   test_stripes();
       "cadence":   test_cadence();
+      "neighbor_min": test_neighbor_min();
       "resetx":    test_resetx();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
