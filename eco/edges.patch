diff --git a/tests/skua_edges_tb.sv b/tests/skua_edges_tb.sv
index 9198cad..c294643 100644
--- a/tests/skua_edges_tb.sv
+++ b/tests/skua_edges_tb.sv
@@ -12,6 +12,9 @@ module skua_edges_tb;
   int    errors      = 0;
   int    error_limit = 30;
 
+  // Release 2.1: base revision 2, metal revision 1
+  localparam bit [31:0] RELEASE_ID = 32'h534B4C21;
+
   // PORTS
   logic        clk_core       = 0;
   logic        clk_link       = 0;
@@ -220,11 +223,83 @@ module skua_edges_tb;
   int          expected_count [4096];
   longint      fill_total     = 0;
 
+  // LANE MASK MODEL
+  // A CONTROL write's command enters the command FIFO at the clk_link edge
+  // after the one that took its last word. Counted in clk_core edges after
+  // that push, CONTROL takes it at the fourth and lane_mask at the fifth, so
+  // the word loaded at the sixth is the first under the new mask.
+  localparam int MARK_EDGE = 6;
+
+  typedef struct {
+    real      taken;                           // link edge that took the last word
+    real      pushed;                          // link edge of the push, 0 before it
+    bit       tie;                             // a clk_core edge fell at the push
+    int       edges;                           // clk_core edges after the push
+    bit [3:0] mask;
+  } mask_write_t;
+
+  mask_write_t mask_writes [$];
+  real         word_taken_time = 0;
+  real         core_edge_time  = -1.0;
+  bit [3:0]    mark_model      = 0;            // mask of the words now on the outputs
+  bit [3:0]    mark_either     = 0;            // lanes whose word may show either mask
+  int          marked_seen [4] = '{default: 0};
+
+  function automatic void mask_write(bit [3:0] mask);
+    mask_write_t write;
+    write.taken  = word_taken_time;
+    write.pushed = 0.0;
+    write.tie    = 0;
+    write.edges  = 0;
+    write.mask   = mask;
+    mask_writes.push_back(write);
+  endfunction
+
+  // A clk_core edge at the very time of the push may sample the write
+  // pointer from before it or after it, so the word loaded one edge early
+  // may show either mask.
+  always @(posedge clk_link)
+    foreach (mask_writes[i])
+      if (mask_writes[i].pushed == 0.0 && $realtime > mask_writes[i].taken) begin
+        mask_writes[i].pushed = $realtime;
+        mask_writes[i].tie    = core_edge_time == $realtime;
+      end
+
+  always @(posedge clk_core) begin
+    core_edge_time = $realtime;
+    foreach (mask_writes[i]) begin
+      if (mask_writes[i].pushed == 0.0) continue;
+      if (mask_writes[i].pushed == $realtime) mask_writes[i].tie = 1;
+      else mask_writes[i].edges++;
+    end
+  end
+
+  function automatic void step_mask();
+    mark_either = 0;
+    while (mask_writes.size() > 0 && mask_writes[0].edges >= MARK_EDGE) begin
+      mark_model = mask_writes[0].mask;
+      void'(mask_writes.pop_front());
+    end
+    if (mask_writes.size() > 0 && mask_writes[0].tie && mask_writes[0].edges == MARK_EDGE - 1)
+      mark_either = mark_model ^ mask_writes[0].mask;
+  endfunction
+
+  function automatic void clear_mask();
+    mask_writes.delete();
+    mark_model  = 0;
+    mark_either = 0;
+  endfunction
+
+  // Bit 31 is the saturation or the mask in force
   function automatic void check_words(int slot);
-    for (int lane = 0; lane < 4; lane++)
-      if (fb_word[lane] !== hist_word[slot][lane])
+    for (int lane = 0; lane < 4; lane++) begin
+      bit [31:0] expected = hist_word[slot][lane] | {mark_model[lane], 31'b0};
+      if (mark_either[lane] && !expected[31]) expected[31] = fb_word[lane][31];
+      if (mark_model[lane]) marked_seen[lane]++;
+      if (fb_word[lane] !== expected)
         fail($sformatf("fb_word%0d = %h, expected %h (sample of edge %0d)", lane, fb_word[lane],
-                       hist_word[slot][lane], core_edges - LATENCY));
+                       expected, core_edges - LATENCY));
+    end
   endfunction
 
   function automatic void words_zero();
@@ -300,7 +375,10 @@ module skua_edges_tb;
 
   always @(negedge clk_core) begin
     if (fb_state == FB_UNJUDGED && $realtime > 4.0 * link_period && !rst_core_n) fb_state = FB_RESET;
+    step_mask();
     check_stream();
+    // The core reset clears CONTROL and lane_mask with the stream
+    if (fb_state == FB_RESET) clear_mask();
     drive_inputs();
   end
 
@@ -607,6 +685,7 @@ module skua_edges_tb;
       end
     end
     @(posedge clk_link);
+    word_taken_time = $realtime;
   endtask
 
   task automatic send_packet(int op, int target, int address, bit [31:0] data);
@@ -627,6 +706,7 @@ module skua_edges_tb;
 
   task automatic reg_write(int target, int address, bit [31:0] data);
     send_packet(1, target, address, data);
+    if (target == TARGET_TOP && address == CONTROL) mask_write(data[7:4]);
   endtask
 
   task automatic reg_read(int target, int address, output bit [31:0] value);
@@ -771,7 +851,7 @@ module skua_edges_tb;
     power_on();
     burst = plan_burst();
     wait_port_open();
-    reg_expect(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_expect(TARGET_TOP, TOP_ID, RELEASE_ID);
     check_after_core_reset(burst);
     for (int position = 0; position <= 15; position++) positions.push_back(position);
     positions.shuffle();
@@ -801,6 +881,10 @@ module skua_edges_tb;
     if (frames_in_drain != 6) fail($sformatf("last drain gave %0d frames, expected 6", frames_in_drain));
     reg_expect(TARGET_TOP, DRAIN_LAST, 32'h80000FFF);
     reg_expect(TARGET_TOP, LINK_LAST, 32'h80000FFF);
+    note($sformatf("marked words compared, lanes 0 to 3: %0d %0d %0d %0d", marked_seen[0], marked_seen[1],
+                   marked_seen[2], marked_seen[3]));
+    for (int lane = 0; lane < 4; lane++)
+      if (marked_seen[lane] == 0) fail($sformatf("bench: no marked word of lane %0d was compared", lane));
   endtask
 
   // Link resets cut a drain at every word of a frame. The histogram holds
@@ -811,7 +895,7 @@ module skua_edges_tb;
     int resume;
     power_on();
     wait_port_open();
-    reg_expect(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_expect(TARGET_TOP, TOP_ID, RELEASE_ID);
     reg_write(TARGET_TOP, STATUS, 32'h08);
     wait_status(0, 1, 20000.0);
     stim_mode = STIM_FILL;
