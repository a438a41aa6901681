diff --git a/tb/skua_ref_pkg.sv b/tb/skua_ref_pkg.sv
index 8ece664..d35804f 100644
--- a/tb/skua_ref_pkg.sv
+++ b/tb/skua_ref_pkg.sv
@@ -9,7 +9,7 @@ package skua_ref_pkg;
   localparam int CHARGE_MAX    = 'hFFFFF;
   localparam int LOG_MAX       = 131071;
 
-  localparam bit [31:0] ID_VALUE      = 32'h534B4C01;
+  localparam bit [31:0] ID_VALUE      = 32'h534B4C02;
   localparam bit [15:0] PACKET_SYNC   = 16'hC35A;
   localparam bit [15:0] FRAME_SYNC    = 16'hA5C3;
 
diff --git a/tb/skua_tb.sv b/tb/skua_tb.sv
index c5827fc..29d555b 100644
--- a/tb/skua_tb.sv
+++ b/tb/skua_tb.sv
@@ -147,6 +147,7 @@ module skua_tb;
   lane_model models [4];
 
   bit        control_enable = 1;
+  bit [3:0]  lane_mask      = 0;
   bit [31:0] status_sticky  = 32'h8;
   bit [11:0] drain_first    = 0;
   bit        drain_first_known = 1;
@@ -365,7 +366,7 @@ module skua_tb;
   // change of that state the samples wait here until the lanes' counters
   // tell where the change fell.
   typedef enum int {ARM_OFF, ARM_ON, ARM_RISING, ARM_FALLING} arm_t;
-  arm_t        arm_state        = ARM_RISING;
+  arm_t        arm_state [4]    = '{default: ARM_RISING};
   bit          arm_after_reset  = 1;
   int unsigned arm_settle_cycle = 0;
   bit          arm_settle_set   = 0;
@@ -374,10 +375,10 @@ module skua_tb;
   int          pending_charge [4][$];
   int          pending_cycle  [4][$];
 
-  function automatic void arm_change(bit enable);
-    if (arm_state == ARM_RISING || arm_state == ARM_FALLING)
-      fail("bench: the armed state changed again before the last change was resolved");
-    arm_state = enable ? ARM_RISING : ARM_FALLING;
+  function automatic void arm_change(int lane, bit enable);
+    if (arm_state[lane] == ARM_RISING || arm_state[lane] == ARM_FALLING)
+      fail($sformatf("bench: lane %0d's armed state changed again before the last change was resolved", lane));
+    arm_state[lane] = enable ? ARM_RISING : ARM_FALLING;
     arm_after_reset = 0;
     arm_settle_set = 0;
   endfunction
@@ -409,6 +410,7 @@ module skua_tb;
   longint   drained_total    = 0;
   int       offered_count [4] = '{default: 0};
   int       unarmed_count [4] = '{default: 0};
+  int       masked_words  [4] = '{default: 0};
   bit [31:0] drained_sum   [4096];
   int        drained_count [4096];
   bit        drained_seen  [4096];
@@ -604,13 +606,16 @@ module skua_tb;
         end
       end
       if (hold == HOLD_ALL || !window) continue;
-      case (arm_state)
+      case (arm_state[lane])
         ARM_ON: begin
           offered_count[lane]++;
           offered_lanes[lane] = 1;
           score_update(lane, hist_bin[slot][lane], charge);
         end
-        ARM_OFF: unarmed_count[lane]++;
+        ARM_OFF: begin
+          unarmed_count[lane]++;
+          if (lane_mask[lane] && hold == HOLD_NONE) masked_words[lane]++;
+        end
         default: begin
           pending_bin[lane].push_back(hist_bin[slot][lane]);
           pending_charge[lane].push_back(charge);
@@ -639,6 +644,7 @@ module skua_tb;
       models[lane].reset();
     end
     control_enable = 1;
+    lane_mask      = 0;
     status_sticky  = 32'h8;
     drain_first    = 0;
     drain_first_known = 1;
@@ -659,7 +665,7 @@ module skua_tb;
     decoder_reset();
     tickets_may_drop();
     response_seq_next = 0;
-    arm_state = ARM_RISING;
+    arm_state = '{default: ARM_RISING};
     arm_after_reset = 1;
     arm_settle_set = 0;
     arm_clear_pending();
@@ -725,7 +731,7 @@ module skua_tb;
     core_reset_epoch++;
     link_reset_epoch++;
     core_quiet = 1;
-    arm_state = ARM_RISING;
+    arm_state = '{default: ARM_RISING};
     arm_after_reset = 1;
     #(length_ns);
     if (draw_below(rng_test, 2) == 0) begin
@@ -823,7 +829,7 @@ module skua_tb;
     value = 0;
     case (address)
       TOP_ID:      value = ID_VALUE;
-      CONTROL:     value = 32'(control_enable);
+      CONTROL:     value = {24'b0, lane_mask, 3'b0, control_enable};
       COMMAND:     value = 0;
       DRAIN_FIRST: begin
         value = 32'(drain_first);
@@ -837,9 +843,16 @@ module skua_tb;
 
   function automatic void top_write(int address, bit [31:0] data);
     case (address)
+      // A lane's mask bit reaches its armed register one cycle before
+      // ENABLE does, so the bench writes only one of the two at a time.
       CONTROL: begin
-        if (data[0] != control_enable) arm_change(data[0]);
+        if (data[0] != control_enable && data[7:4] != lane_mask)
+          fail("bench: a CONTROL write changes both ENABLE and LANE_MASK");
+        for (int lane = 0; lane < 4; lane++)
+          if ((data[0] && !data[4 + lane]) != (control_enable && !lane_mask[lane]))
+            arm_change(lane, data[0] && !data[4 + lane]);
         control_enable = data[0];
+        lane_mask      = data[7:4];
       end
       COMMAND:
         if (data[1:0] != 0) begin
@@ -1014,18 +1027,26 @@ module skua_tb;
 
   // Splits the samples held across an arming change into unarmed and
   // offered ones. The count that stops growing after the change tells where
-  // it fell: UNARMED for arming, ACCEPTED + DROPPED for disarming.
+  // it fell: UNARMED for arming, ACCEPTED + DROPPED for disarming. The lanes
+  // that change in one write, whichever way, must change in one cycle.
   task automatic serve_resolve();
     bit [31:0] unarmed, accepted, dropped;
-    bit rising = arm_state == ARM_RISING;
+    bit rising [4], changing [4], any_rising = 0, any_changing = 0;
     int first_offered = 32'h7FFFFFFF, last_unarmed = -1;
-    int last_offered = -1, first_unarmed = 32'h7FFFFFFF;
+    int last_before = -1, first_after = 32'h7FFFFFFF;
     int split [4];
     while (arm_settle_set) @(negedge clk_core);
-    if (arm_state != ARM_RISING && arm_state != ARM_FALLING) return;
+    for (int lane = 0; lane < 4; lane++) begin
+      rising[lane] = arm_state[lane] == ARM_RISING;
+      changing[lane] = rising[lane] || arm_state[lane] == ARM_FALLING;
+      any_rising |= rising[lane];
+      any_changing |= changing[lane];
+    end
+    if (!any_changing) return;
     for (int lane = 0; lane < 4; lane++) begin
       int size = pending_cycle[lane].size();
-      if (rising) begin
+      if (!changing[lane]) continue;
+      if (rising[lane]) begin
         serve_read(lane, UNARMED, unarmed);
         split[lane] = int'(unarmed) - unarmed_count[lane];
       end else begin
@@ -1035,34 +1056,34 @@ module skua_tb;
       end
       if (split[lane] < 0 || split[lane] > size) begin
         fail($sformatf("lane %0d counters put the %s at %0d of the %0d in-window samples across it", lane,
-                       rising ? "arming" : "disarming", split[lane], size));
+                       rising[lane] ? "arming" : "disarming", split[lane], size));
         split[lane] = split[lane] < 0 ? 0 : size;
       end
     end
     for (int lane = 0; lane < 4; lane++) begin
-      int size = pending_cycle[lane].size();
+      int size = changing[lane] ? pending_cycle[lane].size() : 0;
       for (int i = 0; i < size; i++) begin
-        bit offered = (i >= split[lane]) == rising;
+        bit offered = (i >= split[lane]) == rising[lane];
         int cycle = pending_cycle[lane][i];
         if (offered) begin
           offered_count[lane]++;
           score_insert(lane, pending_bin[lane][i], pending_charge[lane][i], cycle);
-          if (cycle < first_offered) first_offered = cycle;
-          if (cycle > last_offered) last_offered = cycle;
+          if (rising[lane] && cycle < first_offered) first_offered = cycle;
         end else begin
           unarmed_count[lane]++;
-          if (cycle > last_unarmed) last_unarmed = cycle;
-          if (cycle < first_unarmed) first_unarmed = cycle;
+          if (rising[lane] && cycle > last_unarmed) last_unarmed = cycle;
+        end
+        if (offered == rising[lane]) begin
+          if (cycle < first_after) first_after = cycle;
+        end else if (cycle > last_before) begin
+          last_before = cycle;
         end
       end
     end
-    if (!rising && last_offered >= first_unarmed)
-      fail($sformatf("lanes disagree on the disarming: offered sample of cycle %0d, unarmed one of cycle %0d",
-                     last_offered, first_unarmed));
-    if (rising) begin
-      if (last_unarmed >= first_offered)
-        fail($sformatf("lanes disagree on the arming: unarmed sample of cycle %0d, offered one of cycle %0d",
-                       last_unarmed, first_offered));
+    if (last_before >= first_after)
+      fail($sformatf("lanes disagree on the %s: sample of cycle %0d before the change, one of cycle %0d after it",
+                     any_rising ? "arming" : "disarming", last_before, first_after));
+    if (any_rising) begin
       if (arm_after_reset && first_offered < 32'h7FFFFFFF) begin
         int after = first_offered + LATENCY + 1 - int'(core_release_cycle);
         if (after < 512)
@@ -1071,10 +1092,9 @@ module skua_tb;
           fail($sformatf("histogram not armed %0d cycles after the core reset", last_unarmed + LATENCY + 1 - int'(core_release_cycle)));
       end
       arm_first_cycle = first_offered;
-      arm_state = ARM_ON;
-    end else begin
-      arm_state = ARM_OFF;
     end
+    for (int lane = 0; lane < 4; lane++)
+      if (changing[lane]) arm_state[lane] = rising[lane] ? ARM_ON : ARM_OFF;
     arm_clear_pending();
   endtask
 
@@ -1530,9 +1550,9 @@ module skua_tb;
   endtask
 
   // VECTORS
-  localparam string VECTORS_RESET = "tests/cases/lane_vectors_reset.hex";
-  localparam string CONFIG_CAL    = "tests/cases/lane_config_cal.hex";
-  localparam string VECTORS_CAL   = "tests/cases/lane_vectors_cal.hex";
+  localparam string VECTORS_RESET = "build/eco/src/tests/cases/lane_vectors_reset.hex";
+  localparam string CONFIG_CAL    = "build/eco/src/tests/cases/lane_config_cal.hex";
+  localparam string VECTORS_CAL   = "build/eco/src/tests/cases/lane_vectors_cal.hex";
 
   bit [47:0] config_mem [4096];
   int        config_count = 0;
@@ -1745,6 +1765,7 @@ module skua_tb;
     stim_mode = STIM_UNIFORM;
     ready_mode = READY_RANDOM;
     ready_percent = 85;
+    reg_write(TARGET_TOP, CONTROL, 32'h21);
     start_drain(0);
     while (drain_frames_got < drain_frames_expected) begin
       int pick = draw_below(rng_test, 6);
@@ -1777,6 +1798,7 @@ module skua_tb;
     end
     wait_drain_done(100000.0);
     note($sformatf("%0d register reads during the drain", reads));
+    reg_write(TARGET_TOP, CONTROL, 32'h01);
     workload_run(500);
     final_check();
   endtask
@@ -1797,6 +1819,7 @@ module skua_tb;
     reg_write(0, PHASE_OFFSET, RESET_OFFSET[3]);
     reg_write(3, PHASE_OFFSET, RESET_OFFSET[0]);
     reg_write(TARGET_ALL, WINDOW_START, 100);
+    reg_write(TARGET_TOP, CONTROL, 32'hA1);
     uniform_low = 100;
     workload_run(2000);
     start_drain(0);
@@ -1833,6 +1856,7 @@ module skua_tb;
       reg_check(lane, DROPPED, 0);
     end
     reg_check(TARGET_TOP, DRAIN_LAST, 0);
+    reg_check(TARGET_TOP, CONTROL, 32'h01);
     wait_armed();
     note($sformatf("first update offered %0d cycles after the core reset release",
                    arm_first_cycle + LATENCY + 1 - core_release_cycle));
@@ -1847,9 +1871,57 @@ module skua_tb;
     reg_write(TARGET_TOP, CONTROL, 1);
     check_status(32'h01, 32'h01);
     workload_run(1000);
+    mask_sequence();
     final_check();
   endtask
 
+  // LANE MASK
+  // With the traffic stopped, the counters of every lane, masked or not,
+  // equal the bench's.
+  task automatic check_counters();
+    bit [31:0] accepted [4], dropped [4], unarmed [4];
+    stim_mode = STIM_OUT;
+    run_core_cycles(LATENCY + 20);
+    read_counters(accepted, dropped, unarmed);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (unarmed[lane] != 32'(unarmed_count[lane]))
+        fail($sformatf("lane %0d UNARMED %0d with mask %b, bench counted %0d", lane, unarmed[lane], lane_mask,
+                       unarmed_count[lane]));
+      if (accepted[lane] + dropped[lane] != 32'(offered_count[lane]))
+        fail($sformatf("lane %0d accepted %0d + dropped %0d with mask %b, but %0d were offered", lane,
+                       accepted[lane], dropped[lane], lane_mask, offered_count[lane]));
+    end
+  endtask
+
+  // Each lane masked alone, the mask moved from one lane to the next in one
+  // write, all four masked, and ENABLE cleared and set with lanes masked,
+  // every write under traffic
+  task automatic mask_sequence();
+    for (int lane = 0; lane < 4; lane++) begin
+      reg_write(TARGET_TOP, CONTROL, 32'h01 | 32'h10 << lane);
+      workload_run(400);
+    end
+    reg_write(TARGET_TOP, CONTROL, 32'hF1);
+    check_status(32'h01, 32'h01);
+    workload_run(400);
+    check_counters();
+    workload_run(200);
+    reg_write(TARGET_TOP, CONTROL, 32'hF0);
+    check_status(32'h00, 32'h01);
+    reg_write(TARGET_TOP, CONTROL, 32'h50);
+    workload_run(400);
+    reg_write(TARGET_TOP, CONTROL, 32'h51);
+    workload_run(400);
+    check_counters();
+    workload_run(200);
+    reg_write(TARGET_TOP, CONTROL, 32'h01);
+    workload_run(600);
+    for (int lane = 0; lane < 4; lane++)
+      if (masked_words[lane] == 0) fail($sformatf("bench: no in-window word of lane %0d was compared while it was masked", lane));
+    note($sformatf("in-window words compared while masked: %0d %0d %0d %0d", masked_words[0], masked_words[1],
+                   masked_words[2], masked_words[3]));
+  endtask
+
   // LINK RESET ALONE IN MID-DRAIN
   task automatic wait_drain_stopped(real limit_ns);
     wait_status_idle(1, limit_ns);
@@ -2018,6 +2090,10 @@ module skua_tb;
     // Register semantics: read-only and unused addresses, reserved targets
     reg_write(TARGET_TOP, TOP_ID, 0);
     reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_write(TARGET_TOP, CONTROL, 32'hFFFFFFF1);
+    reg_check(TARGET_TOP, CONTROL, 32'h000000F1);
+    reg_write(TARGET_TOP, CONTROL, 32'hFFFFFF0F);
+    reg_check(TARGET_TOP, CONTROL, 32'h00000001);
     reg_write(0, LANE_INFO, 3);
     reg_write(1, ACCEPTED, 77);
     reg_write(2, 'h009, 32'h1234);
@@ -2111,7 +2187,7 @@ module skua_tb;
     rst_core_n = 0;
     rst_link_n = 0;
     core_quiet = 1;
-    arm_state = ARM_RISING;
+    arm_state = '{default: ARM_RISING};
     #100.0;
     core_reset_release();
     link_reset_release();
@@ -2363,6 +2439,10 @@ module skua_tb;
     for (int lane = 0; lane < 4; lane++) reg_write(lane, PHASE_OFFSET, 64 * lane);
     for (int lane = 0; lane < 4; lane++) charges[lane] = models[lane].charge(fixed_hg[lane], fixed_lg[lane], saturated);
     queue_phase("four lanes, one bank", 20, charges, 0);
+    // Lanes 2 and 3 masked: their bins stay empty
+    reg_write(TARGET_TOP, CONTROL, 32'hC1);
+    queue_phase("lanes 0 and 1, lanes 2 and 3 masked", 27, charges, 0);
+    reg_write(TARGET_TOP, CONTROL, 32'h01);
     // Two lanes, so the rotation shows as three grants to one
     reg_write(2, WINDOW_START, 900);
     reg_write(3, WINDOW_START, 900);
@@ -2434,9 +2514,10 @@ module skua_tb;
     reg_write(TARGET_ALL, RING_BUCKETS, 2047);
     workload_run(600);
 
-    // A clear empties every bin
+    // A clear empties every bin, with lane 3 masked
     stim_mode = STIM_OUT;
     run_core_cycles(60);
+    reg_write(TARGET_TOP, CONTROL, 32'h81);
     reg_write(TARGET_TOP, COMMAND, 2);
     wait_status_idle(2, 100000.0);
     clear_active = 0;
diff --git a/tests/skua_edges_tb.sv b/tests/skua_edges_tb.sv
index 7b5e021..bde1d35 100644
--- a/tests/skua_edges_tb.sv
+++ b/tests/skua_edges_tb.sv
@@ -773,6 +773,8 @@ module skua_edges_tb;
       wait_status(0, 1, 20000.0);
       stim_mode = STIM_WINDOW;
       run_core_cycles(100 + draw_below(rng_test, 200));
+      // A lane mask that the core reset must clear
+      reg_write(TARGET_TOP, CONTROL, 32'h01 | 32'(position % 15 + 1) << 4);
       if (position == 0) ready_hold = 1;
       start_drain(8 * draw_below(rng_test, 500));
       wait_cut_point(position, frame);
