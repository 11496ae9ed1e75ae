# ============================================================================
#  tb.patch    Testbench checks of revision 3, the sticky error flag
# ============================================================================

diff -ruN a/tb/vrd_tb.sv b/tb/vrd_tb.sv
--- a/tb/vrd_tb.sv	2026-12-25 00:14:05.713002490 +0000
+++ b/tb/vrd_tb.sv	2026-12-25 00:20:53.378109849 +0000
@@ -167,6 +167,10 @@
   bit  status_frame_known;
   bit  status_error;
 
+  // The model's ERROR_SEEN holds unless a read may have met the landing of
+  // a new error, which leaves the flag open until the next read clears it
+  bit  error_seen_known;
+
   // ==========================================================================
   //  Ring agent state
   // ==========================================================================
@@ -199,6 +203,9 @@
   int  ring_accepted;
   int  ring_returned;
   int  ring_held;
+  int  ring_cycle;
+  int  ring_accept_cycle [RESPONSE_SLOTS];
+  int  ring_reset_end_cycle;
 
   bit  ring_sync1;
   bit  ring_sync2;
@@ -241,6 +248,7 @@
     status_known        = 1'b0;
     status_frame_known  = 1'b0;
     status_error        = 1'b0;
+    error_seen_known    = 1'b1;
     ring_next_id        = 0;
     ring_gap_permille   = 0;
     ring_out_permille   = 1000;
@@ -253,14 +261,17 @@
     ring_accepted       = 0;
     ring_returned       = 0;
     ring_held           = 0;
+    ring_cycle          = 0;
+    ring_reset_end_cycle = 0;
     ring_sync1          = 1'b1;
     ring_sync2          = 1'b1;
     ring_armed          = 1'b0;
     ring_was_in_reset   = 1'b0;
     ring_resets         = 0;
     for (int i = 0; i < RESPONSE_SLOTS; i++) begin
-      ring_response[i] = '0;
-      ring_seen[i]     = 1'b0;
+      ring_response[i]     = '0;
+      ring_seen[i]         = 1'b0;
+      ring_accept_cycle[i] = 0;
     end
 
     rst_n          = 1'b0;
@@ -436,6 +447,8 @@
     if (in_reset && !core_was_in_reset) begin
       if (core_armed) core_resets++;
       core_armed = 1'b1;
+      // The status of an ended frame in error may have landed already
+      if (model.core_error_unsent) error_seen_known = 1'b0;
       model.reset_core(1'b0);
       if (frame_open) frames_dropped++;
       desc_expected.delete();
@@ -498,6 +511,7 @@
     if (message[39:32] == ADDR_STATUS) begin
       if (!status_known || !status_frame_known) mask[31:0] = 32'd0;
       else if (status_error) mask[31:24] = 8'd0;
+      mask[STATUS_ERROR_SEEN] = error_seen_known && !model.core_error_unsent;
     end
     if (message[39:32] == ADDR_STATUS_GEOM) begin
       if (!status_known) mask[31:0] = 32'd0;
@@ -506,6 +520,11 @@
     return mask;
   endfunction
 
+  function automatic bit status_read(bit [47:0] message);
+    return message[47:46] == KIND_READ && message[45:40] == 6'(RING_NODE) &&
+           message[39:32] == ADDR_STATUS;
+  endfunction
+
   // Rests in test mode, where the ring domain runs on clk
   always @(posedge ring_clk) if (test_mode !== 1'b1) begin : ring_domain
     bit               in_reset;
@@ -514,8 +533,10 @@
     vrd_ring_expect_t entry;
     vrd_ring_expect_t head;
 
+    ring_cycle  = ring_cycle + 1;
     in_reset    = !ring_sync2;
     first_after = ring_was_in_reset && !in_reset;
+    if (first_after) ring_reset_end_cycle = ring_cycle;
 
     // As in the core domain, the outputs are low from the first edge of the
     // reset, and both places are cleared one edge later
@@ -570,6 +591,8 @@
           entry.mask = response_mask(post.message);
           entry.data = model.ring_access(post.message);
           entry.id   = post.id;
+          if (status_read(post.message)) error_seen_known = !model.core_error_unsent;
+          ring_accept_cycle[post.id % RESPONSE_SLOTS] = ring_cycle;
           ring_expected.push_back(entry);
           ring_accepted++;
           ring_held++;
@@ -604,6 +627,7 @@
       if (ring_armed) ring_resets++;
       ring_armed = 1'b1;
       model.reset_ring();
+      error_seen_known = !model.core_error_unsent;
       ring_expected.delete();
       ring_held        = 0;
       ring_out_pending = 1'b0;
@@ -998,7 +1022,7 @@
     ring_read(ADDR_STATUS, value);
     ring_read(ADDR_STATUS_GEOM, value);
     ring_read(ADDR_ID, value);
-    if (value !== 32'h5652_4402) fail($sformatf("ID reads %08h", value));
+    if (value !== 32'h5652_4403) fail($sformatf("ID reads %08h", value));
 
     // Read-only and unlisted addresses
     ring_write(ADDR_ID, 32'hffff_ffff);
@@ -1220,6 +1244,7 @@
     neighbor_resets();
 
     check_status_across_reset();
+    check_error_seen_resets();
     check_test_mode();
   endtask
 
@@ -1351,6 +1376,10 @@
     run_scene(scene, 1, 1, 0);
     settle();
     check_status();
+
+    check_error_seen();
+    check_error_seen_take();
+    check_error_seen_race();
   endtask
 
   // R-6: gaps on the bitmap link, descriptor and ring back-pressure. Gaps
@@ -1795,6 +1824,254 @@
   endtask
 
   // ==========================================================================
+  //  Error flag of revision 3
+  // ==========================================================================
+
+  localparam int RACE_STEPS = 40;
+
+  task automatic expect_error_seen(bit value, string what);
+    bit [31:0] status;
+    ring_read(ADDR_STATUS, status);
+    if (status[STATUS_ERROR_SEEN] !== value) begin
+      fail($sformatf("%s: STATUS reads %08h, ERROR_SEEN is not %0b", what, status, value));
+    end
+  endtask
+
+  // One frame of the scene with bitmap_last one beat early, or three late
+  task automatic queue_error_frame(vrd_scene scene, int frame, bit late);
+    bit [63:0] full[$];
+    bit [63:0] beats[$];
+    scene.build(frame, scene_random, full);
+    if (late) begin
+      beats = full;
+      for (int i = 0; i < 3; i++) beats.push_back({scene_random.next(), scene_random.next()});
+    end else begin
+      beats = full[0:full.size() - 2];
+    end
+    queue_frame(beats, 0);
+  endtask
+
+  // Each kind of frame error sets the flag, which a read returns and clears.
+  // A good frame leaves it set, and writes to STATUS leave it alone.
+  task automatic check_error_seen();
+    vrd_scene  scene;
+    bit [47:0] response;
+    bit [31:0] writes [2] = '{32'h0004_0000, 32'hffff_ffff};
+    int        id;
+
+    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
+    scene = small_scene(12, 6, 2);
+    run_scene(scene, 0, 4, 0);
+    settle();
+    expect_error_seen(1'b0, "good frames");
+
+    queue_error_frame(scene, 4, 1'b0);
+    settle();
+    expect_error_seen(1'b1, "early end");
+    expect_error_seen(1'b0, "read after an early end");
+
+    queue_error_frame(scene, 5, 1'b1);
+    settle();
+    expect_error_seen(1'b1, "late end");
+    expect_error_seen(1'b0, "read after a late end");
+
+    queue_error_frame(scene, 6, 1'b0);
+    run_scene(scene, 7, 2, 0);
+    settle();
+    expect_error_seen(1'b1, "good frames after an early end");
+    expect_error_seen(1'b0, "read after the good frames");
+
+    queue_error_frame(scene, 9, 1'b1);
+    settle();
+    foreach (writes[i]) begin
+      ring_post(ring_message(KIND_WRITE, 6'(RING_NODE), ADDR_STATUS, writes[i]), id);
+      ring_wait(id, response);
+      if (response[STATUS_ERROR_SEEN] !== 1'b1) begin
+        fail($sformatf("write of %08h to STATUS responds %08h, without ERROR_SEEN", writes[i],
+                       response[31:0]));
+      end
+    end
+    expect_error_seen(1'b1, "writes to STATUS");
+    expect_error_seen(1'b0, "read after the writes");
+  endtask
+
+  // A configuration take sends the last frame's status again, error bit
+  // included, and the repeat must not set the flag. The same holds after a
+  // ring reset, which clears the ring side's copy of that status.
+  task automatic check_error_seen_take();
+    vrd_scene  scene;
+    bit [31:0] value;
+    string     cases [2] = '{"take", "take after a ring reset"};
+
+    for (int i = 0; i < 2; i++) begin
+      scene = small_scene(12 + i, 6, 3 + i);
+      queue_error_frame(scene, 0, 1'(i));
+      settle();
+      expect_error_seen(1'b1, {"error frame before a ", cases[i]});
+      if (i == 1) ring_reset(2);
+      configure(13 - i, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
+      poll_geometry(13 - i, 6, cases[i]);
+      settle();
+      ring_read(ADDR_STATUS, value);
+      if (value[16] !== 1'b1 || value[STATUS_ERROR_SEEN] !== 1'b0) begin
+        fail($sformatf("%s: STATUS reads %08h, expected the error bit alone", cases[i], value));
+      end
+    end
+  endtask
+
+  // A read accepted in the ring cycle that loads a snapshot with a new error
+  // returns the old STATUS, and the flag is set afterwards. Two reads go out
+  // in consecutive ring cycles, one core cycle later after each error frame,
+  // so that they step over the ring cycles of the status handover. Where
+  // the first shows the old frame number and the second the new one, the
+  // load fell at the edge between them.
+  task automatic check_error_seen_race();
+    vrd_scene  scene;
+    bit [31:0] old_status;
+    bit [31:0] new_status;
+    bit [31:0] first;
+    bit [31:0] second;
+    bit [31:0] third;
+    bit [47:0] response;
+    int        ids [2];
+    int        cycles [2];
+    int        done;
+    int        hits;
+    bit        third_flag;
+
+    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
+    scene = small_scene(12, 6, 5);
+    run_scene(scene, 0, 2, 0);
+    settle();
+    check_status();
+
+    hits = 0;
+    for (int step = 0; step < RACE_STEPS; step++) begin
+      old_status = model.status_value;
+      done       = frames_done;
+      queue_error_frame(scene, 2 + step, 1'(step % 2));
+      wait (frames_done != done);
+
+      // Posted between ring edges, so the first read is offered from the
+      // next edge on and accepted one cycle later
+      repeat (step) @(posedge clk);
+      @(negedge ring_clk);
+      ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), ids[0]);
+      ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), ids[1]);
+      ring_wait(ids[0], response);
+      first = response[31:0];
+      ring_wait(ids[1], response);
+      second = response[31:0];
+      settle();
+      new_status = model.status_value;
+      ring_read(ADDR_STATUS, third);
+
+      foreach (ids[i]) cycles[i] = ring_accept_cycle[ids[i] % RESPONSE_SLOTS];
+      if (cycles[1] != cycles[0] + 1) begin
+        fail($sformatf("race step %0d: reads accepted in ring cycles %0d and %0d", step, cycles[0],
+                       cycles[1]));
+      end
+      if (new_status[15:0] == old_status[15:0] || new_status[16] !== 1'b1) begin
+        fail($sformatf("race step %0d: model status %08h after %08h", step, new_status, old_status));
+      end
+
+      // Frame number, error and restart tell old from new
+      if (first[17:0] == old_status[17:0] && second[17:0] == new_status[17:0]) begin
+        hits++;
+        if (first[STATUS_ERROR_SEEN] !== 1'b0 || second[STATUS_ERROR_SEEN] !== 1'b1) begin
+          fail($sformatf("race step %0d: reads across the load show %08h and %08h", step, first,
+                         second));
+        end
+        third_flag = 1'b0;
+      end else if (first[17:0] == old_status[17:0] && second[17:0] == old_status[17:0]) begin
+        if (first[STATUS_ERROR_SEEN] !== 1'b0 || second[STATUS_ERROR_SEEN] !== 1'b0) begin
+          fail($sformatf("race step %0d: reads before the load show %08h and %08h", step, first,
+                         second));
+        end
+        third_flag = 1'b1;
+      end else if (first[17:0] == new_status[17:0] && second[17:0] == new_status[17:0]) begin
+        if (first[STATUS_ERROR_SEEN] !== 1'b1 || second[STATUS_ERROR_SEEN] !== 1'b0) begin
+          fail($sformatf("race step %0d: reads after the load show %08h and %08h", step, first,
+                         second));
+        end
+        third_flag = 1'b0;
+      end else begin
+        fail($sformatf("race step %0d: reads show %08h and %08h, status was %08h and then %08h",
+                       step, first, second, old_status, new_status));
+        third_flag = third[STATUS_ERROR_SEEN];
+      end
+      if (third[STATUS_ERROR_SEEN] !== third_flag) begin
+        fail($sformatf("race step %0d: STATUS reads %08h after the load, ERROR_SEEN is not %0b",
+                       step, third, third_flag));
+      end
+      if (verbose) $display("race step %0d: %08h %08h %08h", step, first, second, third);
+    end
+    $display("ERROR_SEEN race: %0d of %0d error frames read in the cycle of the load", hits,
+             RACE_STEPS);
+    if (hits == 0) fail("no read met the load of a new error");
+  endtask
+
+  // A ring reset alone clears the flag and a core reset alone keeps it, as a
+  // read in the first ring cycle after each shows
+  task automatic check_error_seen_resets();
+    vrd_scene  scene;
+    bit [47:0] response;
+    int        id;
+    int        posted;
+
+    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
+    scene = small_scene(12, 6, 6);
+    run_scene(scene, 0, 4, 0);
+    queue_error_frame(scene, 4, 1'b0);
+    settle();
+
+    // Ring reset in mid-traffic, with the read offered throughout it
+    queue_scene(scene, 5, 6, 0);
+    repeat (300) @(posedge clk);
+    ring_reset_on();
+    repeat (2) @(posedge ring_clk);
+    ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), id);
+    repeat (3) @(posedge ring_clk);
+    ring_reset_off();
+    ring_wait(id, response);
+    if (ring_accept_cycle[id % RESPONSE_SLOTS] != ring_reset_end_cycle) begin
+      fail($sformatf("STATUS read accepted in ring cycle %0d, the ring reset ended in %0d",
+                     ring_accept_cycle[id % RESPONSE_SLOTS], ring_reset_end_cycle));
+    end
+    if (response[31:0] !== 32'd0) fail($sformatf("STATUS reads %08h after a ring reset", response[31:0]));
+    wait_idle(200000);
+
+    // The registers hold the defaults again
+    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
+    queue_error_frame(scene, 11, 1'b1);
+    settle();
+
+    // Core reset in mid-traffic, with the read posted as the reset ends
+    queue_scene(scene, 12, 6, 0);
+    repeat (300) @(posedge clk);
+    core_reset_on();
+    repeat (4) @(posedge clk);
+    core_reset_off();
+    repeat (2) @(posedge clk);
+    posted = ring_cycle;
+    ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), id);
+    ring_wait(id, response);
+    if (ring_accept_cycle[id % RESPONSE_SLOTS] != posted + 2) begin
+      fail($sformatf("STATUS read accepted in ring cycle %0d, expected %0d",
+                     ring_accept_cycle[id % RESPONSE_SLOTS], posted + 2));
+    end
+    if (response[STATUS_ERROR_SEEN] !== 1'b1) begin
+      fail($sformatf("STATUS reads %08h after a core reset, without ERROR_SEEN", response[31:0]));
+    end
+    wait_bitmap_ready(4000);
+    if (!model.core_cfg_valid) model.take_snapshot();
+    wait_idle(200000);
+    expect_error_seen(1'b0, "read after the core reset");
+    settle();
+    check_status();
+  endtask
+
+  // ==========================================================================
   //  Neighbor minimum
   // ==========================================================================
 
