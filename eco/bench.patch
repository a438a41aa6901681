diff --git a/tb/skua_tb.sv b/tb/skua_tb.sv
index 67ec8b1..b7e5cf3 100644
--- a/tb/skua_tb.sv
+++ b/tb/skua_tb.sv
@@ -124,6 +124,8 @@ module skua_tb;
 
   // CLOCKS
   int unsigned core_cycle = 0;
+  int unsigned core_edges = 0;          // rising clk_core edges
+  int unsigned link_edges = 0;          // rising clk_link edges
 
   task automatic run_core_clock();
     forever begin
@@ -163,6 +165,9 @@ module skua_tb;
   endtask
 
   // LANE MODELS AND TOP REGISTERS
+  // The package keeps release 2.0's ID for the benches that share it
+  localparam bit [31:0] ID_RELEASE = 32'h534B4C21;
+
   lane_model models [4];
 
   bit        control_enable = 1;
@@ -176,6 +181,10 @@ module skua_tb;
 
   // RESET TRACKING
   int unsigned core_release_cycle  = 0;
+  int unsigned core_release_edge   = 0;
+  int unsigned core_release_link_edge = 0;
+  int unsigned fb_rise_edge        = 0;
+  real         fb_rise_time        = 0;
   bit          core_release_known  = 0;
   real         core_assert_time    = 0;
   real         core_release_time   = 0;
@@ -187,6 +196,7 @@ module skua_tb;
   bit          fb_rise_pending     = 1;
   bit          fb_seen_high        = 0;
   bit          port_closed         = 1;
+  int unsigned port_open_link_edge = 0;
   bit          drain_cut_seen      = 0;
 
   // DRAIN AND RESPONSE TRACKING
@@ -398,6 +408,7 @@ module skua_tb;
   typedef enum int {ARM_OFF, ARM_ON, ARM_RISING, ARM_FALLING} arm_t;
   arm_t        arm_state [4]    = '{default: ARM_RISING};
   bit          arm_after_reset  = 1;
+  bit          arm_in_clear     = 1;    // no lane armed since the last core reset
   int unsigned arm_settle_cycle = 0;
   bit          arm_settle_set   = 0;
   int unsigned arm_first_cycle  = 0;
@@ -565,11 +576,155 @@ module skua_tb;
     score_pop(bin, taken);
   endfunction
 
+  // A CONTROL write in the clear after a core reset only decides whether
+  // the lane arms when the clear ends. Until then every in-window sample is
+  // unarmed, so a lane that the write holds back has its samples counted.
+  function automatic void clear_arm(int lane, bit arms);
+    if (core_cycle > core_release_cycle + 400)
+      fail($sformatf("bench: CONTROL written %0d cycles after the core reset, before the bench saw the histogram armed",
+                     core_cycle - core_release_cycle));
+    if (arms) begin
+      arm_state[lane] = ARM_RISING;
+      return;
+    end
+    unarmed_count[lane] += pending_cycle[lane].size();
+    pending_bin[lane].delete();
+    pending_charge[lane].delete();
+    pending_cycle[lane].delete();
+    arm_state[lane] = ARM_OFF;
+  endfunction
+
+  // MASK MARK
+  // Bit 31 of a masked lane's word is set. A CONTROL write's command enters
+  // the command FIFO at the link edge after the one that took its last
+  // word. Counted in clk_core edges after that push, the core registers
+  // hold the command at the third, CONTROL takes it at the fourth and
+  // lane_mask at the fifth, so the word loaded at the sixth is the first
+  // under the new mask. lane_hist_armed takes the write at that same edge,
+  // and the lane's own armed register decides from the sample three cycles
+  // later. A command that waits behind a read in the core registers comes
+  // later, so CONTROL is written with no read outstanding.
+  localparam int MARK_EDGE = 6;
+  localparam int MARK_LEAD = 3;
+
+  // A clk_core edge at the very time of the push samples the pointer from
+  // before it. The bench then also accepts the word one cycle earlier.
+  typedef struct {
+    real         taken;                 // link edge that took the last word
+    real         pushed;                // link edge of the push, 0 before it
+    int unsigned pushed_edge;
+    bit          tie;                   // a clk_core edge fell at the push
+    int          edges;                 // clk_core edges after the push
+    int unsigned first;                 // check cycle of the first word under the mask
+    int unsigned first_edge;
+    real         first_time;
+    int unsigned either;                // check cycle one earlier
+    bit [3:0]    mask;
+    bit          arming;                // the write arms or holds back a lane
+  } mark_write_t;
+
+  mark_write_t mark_writes [$];
+  bit [3:0]    mark_mask         = 0;   // mask of the word now checked
+  bit [3:0]    mark_changed      = 0;   // lanes whose mark changes at this word
+  bit [3:0]    mark_either       = 0;   // lanes whose word may show either mask
+  real         core_edge_time    = -1.0;
+  int          arm_edge_sample   = -1;  // first sample that the last write arms or holds back
+  bit          arm_edge_tie      = 0;
+  int unsigned mark_last_edge    = 0;   // clk_core edge of the last mark change
+  int unsigned mark_last_push    = 0;   // clk_link edge of its push
+  real         mark_last_time    = 0;
+  int          control_writes    = 0;
+  int          mark_changes      = 0;
+  int          mark_combined     = 0;   // writes that change ENABLE and the mask
+  int          arm_edge_checks   = 0;
+  int          marked_seen   [4] = '{default: 0};
+  int          edge_seen     [4] = '{default: 0};
+  bit          last_decisive [4] = '{default: 0};
+
+  function automatic void mark_write(bit [3:0] mask, bit arming);
+    mark_write_t write;
+    write.taken = $realtime;
+    write.pushed = 0.0;
+    write.pushed_edge = 0;
+    write.tie = 0;
+    write.edges = 0;
+    write.first = 0;
+    write.first_edge = 0;
+    write.first_time = 0.0;
+    write.either = 0;
+    write.mask = mask;
+    write.arming = arming;
+    mark_writes.push_back(write);
+  endfunction
+
+  function automatic void mark_reset();
+    mark_writes.delete();
+    mark_mask = 0;
+    mark_changed = 0;
+    mark_either = 0;
+    arm_edge_sample = -1;
+    last_decisive = '{default: 0};
+  endfunction
+
+  always @(posedge clk_link) begin
+    link_edges++;
+    foreach (mark_writes[i])
+      if (mark_writes[i].pushed == 0.0 && $realtime > mark_writes[i].taken) begin
+        mark_writes[i].pushed = $realtime;
+        mark_writes[i].pushed_edge = link_edges;
+        mark_writes[i].tie = core_edge_time == $realtime;
+      end
+  end
+
+  always @(posedge clk_core) begin
+    core_edges++;
+    core_edge_time = $realtime;
+    foreach (mark_writes[i]) begin
+      if (mark_writes[i].pushed == 0.0) continue;
+      if ($realtime == mark_writes[i].pushed) begin
+        mark_writes[i].tie = 1;
+        continue;
+      end
+      mark_writes[i].edges++;
+      if (mark_writes[i].edges == MARK_EDGE - 1) mark_writes[i].either = core_cycle;
+      if (mark_writes[i].edges == MARK_EDGE) begin
+        mark_writes[i].first = core_cycle;
+        mark_writes[i].first_edge = core_edges;
+        mark_writes[i].first_time = $realtime;
+      end
+    end
+  end
+
+  // Brings the mask up to the word checked in this cycle
+  function automatic void mark_update();
+    mark_changed = 0;
+    mark_either = 0;
+    while (mark_writes.size() > 0 && mark_writes[0].edges >= MARK_EDGE && core_cycle >= mark_writes[0].first) begin
+      mark_write_t write = mark_writes.pop_front();
+      if (write.mask != mark_mask) begin
+        mark_changes++;
+        mark_last_edge = write.first_edge;
+        mark_last_push = write.pushed_edge;
+        mark_last_time = write.first_time;
+        mark_changed |= write.mask ^ mark_mask;
+      end
+      mark_mask = write.mask;
+      if (write.arming) begin
+        arm_edge_sample = int'(write.first) - LATENCY - 1 + MARK_LEAD;
+        arm_edge_tie = write.tie;
+      end
+    end
+    if (mark_writes.size() > 0 && mark_writes[0].tie && mark_writes[0].edges >= MARK_EDGE - 1
+        && core_cycle == mark_writes[0].either)
+      mark_either = mark_mask ^ mark_writes[0].mask;
+  endfunction
+
   // CORE SIDE MONITOR
   function automatic void check_outputs();
     int  slot = int'((core_cycle - LATENCY - 1) % HISTORY);
     bit [3:0] offered_lanes = 0;
 
+    mark_update();
     if (fb_valid !== 1'b1) begin
       if (fb_valid !== 1'b0) fail("fb_valid is unknown");
       for (int lane = 0; lane < 4; lane++)
@@ -592,6 +747,8 @@ module skua_tb;
       if (core_release_known && core_cycle < core_release_cycle + LATENCY)
         fail($sformatf("fb_valid rose %0d cycles after the core reset release", core_cycle - core_release_cycle));
       fb_rise_pending = 0;
+      fb_rise_edge = core_edges;
+      fb_rise_time = core_edge_time;
     end
     fb_seen_high = 1;
 
@@ -609,7 +766,8 @@ module skua_tb;
 
     for (int lane = 0; lane < 4; lane++) begin
       bit [31:0] observed = fb_word[lane];
-      bit [31:0] expected = hist_word[slot][lane];
+      bit [31:0] reference = hist_word[slot][lane];
+      bit [31:0] expected = reference | {mark_mask[lane], 31'b0};
       int        hold = hist_hold[slot][lane];
       bit        window = hist_window[slot][lane];
       int        charge = hold == HOLD_NONE ? int'(expected[19:0]) : int'(observed[19:0]);
@@ -618,7 +776,11 @@ module skua_tb;
         stream_fail(lane, $sformatf("fb_word%0d has unknown bits: %h", lane, observed));
         continue;
       end
-      if (hold == HOLD_NONE && observed != expected)
+      if (mark_either[lane] && !reference[31]) expected[31] = observed[31];
+      if (hold == HOLD_NONE && (observed ^ expected) == 32'h80000000)
+        stream_fail(lane, $sformatf("fb_word%0d = %h, expected %h with lane %0d %s (sample of cycle %0d)", lane,
+                                    observed, expected, lane, mark_mask[lane] ? "masked" : "not masked", cycle));
+      else if (hold == HOLD_NONE && observed != expected)
         stream_fail(lane, $sformatf("fb_word%0d = %h, expected %h (sample of cycle %0d)", lane, observed, expected,
                                     cycle));
       if (hold == HOLD_CHARGE && observed[30:20] != expected[30:20])
@@ -626,15 +788,27 @@ module skua_tb;
                                     expected[30:20]));
       if (hold == HOLD_ALL && observed[30])
         fail($sformatf("bench: fb_word%0d in a window while its position registers change", lane));
+      // Under a hold the saturated flag is not known, so only the mark is checked
+      if (hold != HOLD_NONE && mark_mask[lane] && !mark_either[lane] && !observed[31])
+        stream_fail(lane, $sformatf("fb_word%0d = %h with bit 31 clear while lane %0d is masked", lane, observed, lane));
+
+      // Words whose bit 31 shows the mask alone
+      if (hold == HOLD_NONE && !reference[31]) begin
+        if (mark_mask[lane]) marked_seen[lane]++;
+        if (mark_changed[lane] && last_decisive[lane]) edge_seen[lane]++;
+        last_decisive[lane] = 1;
+      end else begin
+        last_decisive[lane] = 0;
+      end
       if (hist_has_file[slot]) begin
         vector_checked++;
         if (observed != hist_file[slot][lane])
           stream_fail(lane, $sformatf("fb_word%0d = %h, vector expects %h (vector cycle %0d)", lane, observed,
                                       hist_file[slot][lane], vector_checked / 4));
-        if (expected != hist_file[slot][lane]) begin
+        if (reference != hist_file[slot][lane]) begin
           vector_reference_mismatches++;
           if (vector_reference_mismatches <= 10)
-            fail($sformatf("bench reference %h disagrees with vector %h, lane %0d", expected, hist_file[slot][lane], lane));
+            fail($sformatf("bench reference %h disagrees with vector %h, lane %0d", reference, hist_file[slot][lane], lane));
         end
       end
       if (hold == HOLD_ALL || !window) continue;
@@ -699,9 +873,11 @@ module skua_tb;
     response_seq_next = 0;
     arm_state = '{default: ARM_RISING};
     arm_after_reset = 1;
+    arm_in_clear = 1;
     arm_settle_set = 0;
     arm_clear_pending();
     for (int lane = 0; lane < 4; lane++) hold_kind[lane] = HOLD_NONE;
+    mark_reset();
   endfunction
 
   // The core enters reset once the link side has closed the port, at most
@@ -728,6 +904,8 @@ module skua_tb;
     rst_core_n = 1;
     core_release_time = $realtime;
     core_release_cycle = core_cycle;
+    core_release_edge = core_edges;
+    core_release_link_edge = link_edges;
     core_release_known = 1;
     core_quiet = 0;
     fb_rise_pending = 1;
@@ -808,6 +986,7 @@ module skua_tb;
         if ($realtime - later_release > 8.0 * link_period + 0.5)
           fail($sformatf("link_cfg_ready rose %0.1f ns after the later release", $realtime - later_release));
         port_closed = 0;
+        port_open_link_edge = link_edges;
       end else begin
         if (link_ro_valid === 1'b1) fail("link_ro_valid rose before link_cfg_ready reopened");
         if ($realtime - later_release > 8.0 * link_period + 0.5
@@ -864,7 +1043,7 @@ module skua_tb;
   function automatic bit top_known(int address, output bit [31:0] value);
     value = 0;
     case (address)
-      TOP_ID:      value = ID_VALUE;
+      TOP_ID:      value = ID_RELEASE;
       CONTROL:     value = {24'b0, lane_mask, 3'b0, control_enable};
       COMMAND:     value = 0;
       DRAIN_FIRST: begin
@@ -879,14 +1058,26 @@ module skua_tb;
 
   function automatic void top_write(int address, bit [31:0] data);
     case (address)
-      // A lane's mask bit reaches its armed register one cycle before
-      // ENABLE does, so the bench writes only one of the two at a time.
+      // ENABLE and the mask reach the armed registers at the same edge, so
+      // a write of both moves every lane it changes in one cycle, and a
+      // lane whose armed state stays the same does not change at all.
       CONTROL: begin
-        if (data[0] != control_enable && data[7:4] != lane_mask)
-          fail("bench: a CONTROL write changes both ENABLE and LANE_MASK");
+        bit arming = 0;
+        control_writes++;
+        foreach (ticket_order[i])
+          if (!ticket_droppable[ticket_order[i]])
+            fail("bench: CONTROL written with a read outstanding, so the edge of its mark is not known");
+        if (data[0] != control_enable && data[7:4] != lane_mask) mark_combined++;
         for (int lane = 0; lane < 4; lane++)
-          if ((data[0] && !data[4 + lane]) != (control_enable && !lane_mask[lane]))
-            arm_change(lane, data[0] && !data[4 + lane]);
+          if ((data[0] && !data[4 + lane]) != (control_enable && !lane_mask[lane])) begin
+            if (arm_in_clear) begin
+              clear_arm(lane, data[0] && !data[4 + lane]);
+            end else begin
+              arm_change(lane, data[0] && !data[4 + lane]);
+              arming = 1;
+            end
+          end
+        mark_write(data[7:4], arming);
         control_enable = data[0];
         lane_mask      = data[7:4];
       end
@@ -1057,7 +1248,7 @@ module skua_tb;
     if (target == TARGET_TOP && address == CONTROL) begin
       serve_read(TARGET_TOP, CONTROL, value);
       arm_settle_after(LATENCY + 4);
-      serve_resolve();
+      if (!arm_in_clear) serve_resolve();
     end
   endtask
 
@@ -1071,7 +1262,13 @@ module skua_tb;
     int first_offered = 32'h7FFFFFFF, last_unarmed = -1;
     int last_before = -1, first_after = 32'h7FFFFFFF;
     int split [4];
+    int edge_sample;
+    bit edge_tie;
     while (arm_settle_set) @(negedge clk_core);
+    edge_sample = arm_edge_sample;
+    edge_tie = arm_edge_tie;
+    arm_edge_sample = -1;
+    arm_in_clear = 0;
     for (int lane = 0; lane < 4; lane++) begin
       rising[lane] = arm_state[lane] == ARM_RISING;
       changing[lane] = rising[lane] || arm_state[lane] == ARM_FALLING;
@@ -1095,6 +1292,18 @@ module skua_tb;
                        rising[lane] ? "arming" : "disarming", split[lane], size));
         split[lane] = split[lane] < 0 ? 0 : size;
       end
+      // A write's change comes three samples after its first word under the new mask
+      if (edge_sample >= 0) begin
+        int earlier = 0, earlier_tie = 0;
+        foreach (pending_cycle[lane][i]) begin
+          if (pending_cycle[lane][i] < edge_sample) earlier++;
+          if (pending_cycle[lane][i] < edge_sample - 1) earlier_tie++;
+        end
+        arm_edge_checks++;
+        if (split[lane] != earlier && !(edge_tie && split[lane] == earlier_tie))
+          fail($sformatf("lane %0d counters put the %s after %0d of its %0d in-window samples, the write's edge after %0d (sample of cycle %0d first)",
+                         lane, rising[lane] ? "arming" : "disarming", split[lane], size, earlier, edge_sample));
+      end
     end
     for (int lane = 0; lane < 4; lane++) begin
       int size = changing[lane] ? pending_cycle[lane].size() : 0;
@@ -1412,7 +1621,7 @@ module skua_tb;
 
   task automatic check_offsets(string after);
     bit [31:0] value;
-    reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
     for (int lane = 0; lane < 4; lane++) begin
       reg_read(lane, PHASE_OFFSET, value);
       if (value != 32'(models[lane].phase_offset))
@@ -1539,6 +1748,8 @@ module skua_tb;
       "saturation":  test_saturation();
       "full_queue":  test_full_queue();
       "ring":        test_ring();
+      "mask_mark":   test_mask_mark();
+      "mask_reset":  test_mask_reset();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2194,7 +2405,7 @@ module skua_tb;
       for (int cut = 0; cut < 3; cut++) begin
         build_packet(2, TARGET_TOP, TOP_ID, 0, words);
         reset_in_packet(words, cut, domain != 1, domain != 0);
-        reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+        reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
         check_rejects();
       end
     release_holds();
@@ -2245,7 +2456,7 @@ module skua_tb;
 
     // Register semantics: read-only and unused addresses, reserved targets
     reg_write(TARGET_TOP, TOP_ID, 0);
-    reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
     reg_write(TARGET_TOP, CONTROL, 32'hFFFFFFF1);
     reg_check(TARGET_TOP, CONTROL, 32'h000000F1);
     reg_write(TARGET_TOP, CONTROL, 32'hFFFFFF0F);
@@ -2367,7 +2578,7 @@ module skua_tb;
       endcase
       wait_port_open();
       settle_lost_reads();
-      reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+      reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
       check_status(32'h08, 32'h3A);
     end
     stim_mode = STIM_OUT;
@@ -2393,7 +2604,7 @@ module skua_tb;
         end
         read_async(TARGET_TOP, TOP_ID);
         transfer_reset(step, (domain + 1) % 3);
-        reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+        reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
       end
 
     // In each cycle of a drain frame's crossing
@@ -2422,7 +2633,7 @@ module skua_tb;
     link_reset_release();
     wait_port_open();
     settle_lost_reads();
-    reg_check(TARGET_TOP, TOP_ID, ID_VALUE);
+    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
     wait_armed();
     workload_run(300);
     core_reset_assert();
@@ -2683,6 +2894,122 @@ module skua_tb;
     final_check();
   endtask
 
+  // MASK MARK IN MID-STREAM
+  // Every sample lies in every lane's window, so the counters place each
+  // arming change at its sample, and each write's edge is checked there as
+  // well as in every word around it. In each lane: the mask set and
+  // cleared alone, written together with ENABLE in all four ways, written
+  // while ENABLE is clear, and moved to the next lane in one write.
+  task automatic mask_step(bit [31:0] control);
+    workload_run(40 + draw_below(rng_test, 80));
+    reg_write(TARGET_TOP, CONTROL, control);
+  endtask
+
+  task automatic test_mask_mark();
+    watchdog_ns = 900000.0;
+    uniform_low  = 0;
+    uniform_span = 61;
+    bring_up();
+    workload_run(300);
+    for (int lane = 0; lane < 4; lane++) begin
+      bit [31:0] mask = 32'h10 << lane;
+      mask_step(32'h01 | mask);
+      mask_step(32'h01);
+      mask_step(mask);
+      mask_step(32'h01);
+      mask_step(32'h01 | mask);
+      mask_step(32'h00);
+      mask_step(mask);
+      mask_step(32'h00);
+      mask_step(32'h01 | mask);
+      mask_step(32'h01 | (32'h10 << ((lane + 1) % 4)));
+      mask_step(32'h01);
+    end
+    mask_step(32'hF1);
+    mask_step(32'hF0);
+    mask_step(32'h01);
+    workload_run(200);
+    check_counters();
+    for (int lane = 0; lane < 4; lane++) begin
+      if (marked_seen[lane] == 0) fail($sformatf("bench: no unsaturated word of lane %0d was seen marked", lane));
+      if (edge_seen[lane] < 8)
+        fail($sformatf("bench: only %0d changes of lane %0d's mark were seen at their edge", edge_seen[lane], lane));
+    end
+    if (arm_edge_checks == 0) fail("bench: no arming change was checked against its write's edge");
+    note($sformatf("mask_mark summary: %0d CONTROL writes, %0d of them with ENABLE and the mask, %0d mark changes; marked words %0d %0d %0d %0d; changes seen at their edge %0d %0d %0d %0d; %0d lane arming changes found 3 samples after the mark",
+                   control_writes, mark_combined, mark_changes, marked_seen[0], marked_seen[1], marked_seen[2],
+                   marked_seen[3], edge_seen[0], edge_seen[1], edge_seen[2], edge_seen[3], arm_edge_checks));
+    final_check();
+  endtask
+
+  // MASK ACROSS A CORE RESET
+  // In each lane, a mask set before a reset of the core alone, and the
+  // earliest write after it. The write's packet waits at the port, so its
+  // words are taken from the first clk_link edge after link_cfg_ready
+  // rises. Edges are counted from the rise of rst_core_n, which comes
+  // between two rising clk_core edges.
+  task automatic core_release_between_edges();
+    real offset;
+    @(negedge clk_core);
+    offset = 0.5 + real'(draw_below(rng_test, 1000)) / 1000.0 * (core_period / 2.0 - 1.0);
+    if (draw_below(rng_test, 2) == 0) offset += core_period / 2.0;
+    #(offset);
+    core_reset_release();
+  endtask
+
+  task automatic test_mask_reset();
+    int fb_edge [4], ready_edge [4], push_edge [4], mark_edge [4];
+    real fb_ns [4], mark_ns [4];
+    watchdog_ns = 900000.0;
+    uniform_low  = 0;
+    uniform_span = 61;
+    bring_up();
+    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
+    for (int lane = 0; lane < 4; lane++) begin
+      bit [31:0] control = 32'h01 | (32'h10 << lane);
+      workload_run(200 + draw_below(rng_test, 200));
+      reg_write(TARGET_TOP, CONTROL, control);
+      workload_run(300 + draw_below(rng_test, 200));
+      if (mark_mask != control[7:4]) fail($sformatf("bench: lane %0d not marked before the core reset", lane));
+      core_reset_assert();
+      #(100.0 + real'(draw_below(rng_test, 200)));
+      core_release_between_edges();
+      reg_write(TARGET_TOP, CONTROL, control);
+      fb_edge[lane]    = int'(fb_rise_edge - core_release_edge);
+      fb_ns[lane]      = fb_rise_time - core_release_time;
+      ready_edge[lane] = int'(port_open_link_edge - core_release_link_edge);
+      push_edge[lane]  = int'(mark_last_push - core_release_link_edge);
+      mark_edge[lane]  = int'(mark_last_edge - core_release_edge);
+      mark_ns[lane]    = mark_last_time - core_release_time;
+      if (mark_last_edge < core_release_edge || mark_mask != control[7:4])
+        fail($sformatf("bench: the write after the core reset has not reached lane %0d's mark", lane));
+      if (push_edge[lane] != ready_edge[lane] + 6)
+        fail($sformatf("bench: the write after the core reset was pushed at clk_link edge %0d, the port opened at %0d",
+                       push_edge[lane], ready_edge[lane]));
+      // Two edges of the reset synchronizer and the one that takes the first sample
+      if (fb_edge[lane] != LATENCY + 3)
+        fail($sformatf("fb_valid rose at clk_core edge %0d after rst_core_n, expected %0d", fb_edge[lane], LATENCY + 3));
+      if (mark_edge[lane] <= fb_edge[lane])
+        fail($sformatf("lane %0d's first marked word at clk_core edge %0d after rst_core_n, fb_valid rose at %0d",
+                       lane, mark_edge[lane], fb_edge[lane]));
+      note($sformatf("lane %0d masked again after the core reset: fb_valid at clk_core edge %0d, link_cfg_ready at clk_link edge %0d, command pushed at clk_link edge %0d, lane_mask at clk_core edge %0d, first marked word at edge %0d",
+                     lane, fb_edge[lane], ready_edge[lane], push_edge[lane], mark_edge[lane] - 1, mark_edge[lane]));
+      reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
+      wait_armed();
+      workload_run(300);
+      reg_write(TARGET_TOP, CONTROL, 32'h01);
+    end
+    workload_run(200);
+    check_counters();
+    note($sformatf("mask_reset summary: from the rise of rst_core_n, fb_valid at clk_core edge %0d %0d %0d %0d (%0.1f %0.1f %0.1f %0.1f ns), lane_mask at edge %0d %0d %0d %0d and first marked word at edge %0d %0d %0d %0d (%0.1f %0.1f %0.1f %0.1f ns), %0d %0d %0d %0d unmarked words first, lanes 0 to 3; ID %h",
+                   fb_edge[0], fb_edge[1], fb_edge[2], fb_edge[3], fb_ns[0], fb_ns[1], fb_ns[2], fb_ns[3],
+                   mark_edge[0] - 1, mark_edge[1] - 1, mark_edge[2] - 1, mark_edge[3] - 1,
+                   mark_edge[0], mark_edge[1], mark_edge[2], mark_edge[3], mark_ns[0], mark_ns[1], mark_ns[2], mark_ns[3],
+                   mark_edge[0] - fb_edge[0], mark_edge[1] - fb_edge[1], mark_edge[2] - fb_edge[2],
+                   mark_edge[3] - fb_edge[3], ID_RELEASE));
+    final_check();
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
