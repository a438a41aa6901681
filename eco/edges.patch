diff --git a/tests/skua_edges_tb.sv b/tests/skua_edges_tb.sv
index 9198cad..12ef809 100644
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
@@ -220,11 +223,46 @@ module skua_edges_tb;
   int          expected_count [4096];
   longint      fill_total     = 0;
 
+  // LANE MASK MODEL
+  // A CONTROL write executes in one core cycle, CONTROL takes it at the
+  // next edge and lane_mask at the one after. A word takes its mark from
+  // lane_mask in the cycle before it is loaded, so the mark moves at the
+  // third edge after the write, with the lane's armed register.
+  wire       control_executes = dut.u_core_regs.top_write === 1'b1
+                                && dut.u_core_regs.held_address === 11'(CONTROL);
+  wire [3:0] control_written  = dut.u_core_regs.held_data[7:4];
+
+  bit        write_due       = 0;
+  bit [3:0]  write_mask      = 0;
+  bit [3:0]  control_model   = 0;
+  bit [3:0]  lane_mask_model = 0;
+  bit [3:0]  mark_model      = 0;              // mask of the words now on the outputs
+  int        marked_seen [4] = '{default: 0};
+
+  function automatic void step_mask();
+    mark_model      = lane_mask_model;
+    lane_mask_model = control_model;
+    if (write_due) control_model = write_mask;
+    write_due  = control_executes;
+    write_mask = control_written;
+  endfunction
+
+  function automatic void clear_mask();
+    write_due       = 0;
+    control_model   = 0;
+    lane_mask_model = 0;
+    mark_model      = 0;
+  endfunction
+
+  // Bit 31 is the saturation or the mask in force
   function automatic void check_words(int slot);
-    for (int lane = 0; lane < 4; lane++)
-      if (fb_word[lane] !== hist_word[slot][lane])
+    for (int lane = 0; lane < 4; lane++) begin
+      bit [31:0] expected = hist_word[slot][lane] | {mark_model[lane], 31'b0};
+      if (mark_model[lane]) marked_seen[lane]++;
+      if (fb_word[lane] !== expected)
         fail($sformatf("fb_word%0d = %h, expected %h (sample of edge %0d)", lane, fb_word[lane],
-                       hist_word[slot][lane], core_edges - LATENCY));
+                       expected, core_edges - LATENCY));
+    end
   endfunction
 
   function automatic void words_zero();
@@ -300,7 +338,10 @@ module skua_edges_tb;
 
   always @(negedge clk_core) begin
     if (fb_state == FB_UNJUDGED && $realtime > 4.0 * link_period && !rst_core_n) fb_state = FB_RESET;
+    step_mask();
     check_stream();
+    // The core reset clears CONTROL and lane_mask with the stream
+    if (fb_state == FB_RESET) clear_mask();
     drive_inputs();
   end
 
@@ -771,7 +812,7 @@ module skua_edges_tb;
     power_on();
     burst = plan_burst();
     wait_port_open();
-    reg_expect(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_expect(TARGET_TOP, TOP_ID, RELEASE_ID);
     check_after_core_reset(burst);
     for (int position = 0; position <= 15; position++) positions.push_back(position);
     positions.shuffle();
@@ -801,6 +842,10 @@ module skua_edges_tb;
     if (frames_in_drain != 6) fail($sformatf("last drain gave %0d frames, expected 6", frames_in_drain));
     reg_expect(TARGET_TOP, DRAIN_LAST, 32'h80000FFF);
     reg_expect(TARGET_TOP, LINK_LAST, 32'h80000FFF);
+    note($sformatf("marked words compared, lanes 0 to 3: %0d %0d %0d %0d", marked_seen[0], marked_seen[1],
+                   marked_seen[2], marked_seen[3]));
+    for (int lane = 0; lane < 4; lane++)
+      if (marked_seen[lane] == 0) fail($sformatf("bench: no marked word of lane %0d was compared", lane));
   endtask
 
   // Link resets cut a drain at every word of a frame. The histogram holds
@@ -811,7 +856,7 @@ module skua_edges_tb;
     int resume;
     power_on();
     wait_port_open();
-    reg_expect(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_expect(TARGET_TOP, TOP_ID, RELEASE_ID);
     reg_write(TARGET_TOP, STATUS, 32'h08);
     wait_status(0, 1, 20000.0);
     stim_mode = STIM_FILL;
