diff --git a/tests/skua_control_tb.sv b/tests/skua_control_tb.sv
index 19068a1..bf79c20 100644
--- a/tests/skua_control_tb.sv
+++ b/tests/skua_control_tb.sv
@@ -16,6 +16,15 @@ module skua_control_tb;
   // lane_hist_armed at the third.
   localparam int ARM_LATENCY = 3;
 
+  // A word's bit 31 takes lane_mask in the cycle before the word is loaded,
+  // so the mark moves at the same edge as the armed register. Inputs change
+  // just after a rising edge, and the word of what is driven at a falling
+  // edge is on the outputs eleven falling edges later.
+  localparam int WORD_DELAY = 11;
+
+  // Release 2.1: base revision 2, metal revision 1
+  localparam bit [31:0] RELEASE_ID = 32'h534B4C21;
+
   // PORTS
   logic        clk_core       = 0;
   logic        clk_link       = 0;
@@ -141,13 +150,47 @@ module skua_control_tb;
   int          changed_after [4] = '{default: -1};
   longint      cycles_checked = 0;
 
+  // STREAM MODEL
+  lane_model   models [4];
+  bit [31:0]   driven_word [16][4];
+  bit [3:0]    mask_expected  = 0;
+  bit [3:0]    mask_due       = 0;
+  bit [3:0]    mark_at_write  = 0;
+  int          mark_changed_after [4] = '{default: -1};
+  longint      marked_words   = 0;
+  int          mark_errors [4] = '{default: 0};
+
+  function automatic bit [31:0] reference_word(int lane);
+    bit window;
+    int bin;
+    return models[lane].word(adc_hg[lane], adc_lg[lane], phase_rf, phase_bucket, window, bin);
+  endfunction
+
+  // Bit 31 is the saturation or the mask in force
+  function automatic void check_words();
+    int slot = int'((cycle - WORD_DELAY) % 16);
+    if (fb_valid !== 1'b1) fail($sformatf("fb_valid is %b in cycle %0d", fb_valid, cycle));
+    for (int lane = 0; lane < 4; lane++) begin
+      bit [31:0] expected = driven_word[slot][lane] | {mask_expected[lane], 31'b0};
+      if (mask_expected[lane]) marked_words++;
+      if (fb_word[lane][31] !== expected[31]) mark_errors[lane]++;
+      if (fb_word[lane] !== expected)
+        fail($sformatf("lane %0d fb_word%0d is %h in cycle %0d, expected %h (mask %b, write executed in cycle %0d)",
+                       lane, lane, fb_word[lane], cycle, expected, mask_expected, write_cycle));
+      if (mark_changed_after[lane] < 0 && cycle <= write_cycle + 8 && fb_word[lane][31] !== mark_at_write[lane])
+        mark_changed_after[lane] = int'(cycle - write_cycle);
+    end
+  endfunction
+
   always @(negedge clk_core) begin
     cycle++;
     if (model_on) begin
       if (change_due && cycle == due_cycle) begin
         armed_expected = armed_due;
+        mask_expected  = mask_due;
         change_due = 0;
       end
+      check_words();
 
       for (int lane = 0; lane < 4; lane++) begin
         if (armed_register[lane] !== armed_expected[lane])
@@ -165,8 +208,13 @@ module skua_control_tb;
       cycles_checked++;
     end
 
+    for (int lane = 0; lane < 4; lane++) driven_word[cycle % 16][lane] = reference_word(lane);
+
     if (write_executes) begin
       armed_due      = {4{write_data[0]}} & ~write_data[7:4];
+      mask_due       = write_data[7:4];
+      mark_at_write  = {fb_word[3][31], fb_word[2][31], fb_word[1][31], fb_word[0][31]};
+      mark_changed_after = '{default: -1};
       due_cycle      = cycle + ARM_LATENCY;
       change_due     = 1;
       write_cycle    = cycle;
@@ -270,6 +318,10 @@ module skua_control_tb;
     bit [31:0] value;
     bit [3:0]  armed_before = armed_expected;
     bit [3:0]  armed_after  = {4{data[0]}} & ~data[7:4];
+    bit [3:0]  saturated    = {driven_word[cycle % 16][3][31], driven_word[cycle % 16][2][31],
+                               driven_word[cycle % 16][1][31], driven_word[cycle % 16][0][31]};
+    bit [3:0]  marks_before = saturated | mask_expected;
+    bit [3:0]  marks_after  = saturated | data[7:4];
     int        writes_before = writes_seen;
     string     lanes = "";
     send_packet(1, TARGET_TOP, CONTROL, data);
@@ -286,6 +338,16 @@ module skua_control_tb;
         fail($sformatf("lane %0d changed %0d edges after the write of %h, which leaves it %s", lane,
                        changed_after[lane], data, armed_after[lane] ? "armed" : "unarmed"));
       end
+      if (marks_before[lane] != marks_after[lane]) begin
+        lanes = {lanes, $sformatf(" lane %0d %s after %0d", lane, marks_after[lane] ? "marked" : "unmarked",
+                                  mark_changed_after[lane])};
+        if (mark_changed_after[lane] != ARM_LATENCY)
+          fail($sformatf("lane %0d bit 31 %s %0d edges after the write of %h executed, expected %0d", lane,
+                         marks_after[lane] ? "set" : "cleared", mark_changed_after[lane], data, ARM_LATENCY));
+      end else if (mark_changed_after[lane] >= 0) begin
+        fail($sformatf("lane %0d bit 31 changed %0d edges after the write of %h, which leaves it %b", lane,
+                       mark_changed_after[lane], data, marks_after[lane]));
+      end
     end
     note($sformatf("check %s: CONTROL %h in cycle %0d:%s", group, data, write_cycle,
                    lanes.len() > 0 ? lanes : " no lane changes"));
@@ -347,6 +409,8 @@ module skua_control_tb;
     bit [7:0]  mask;
 
     bring_up();
+    reg_read(TARGET_TOP, TOP_ID, value);
+    if (value !== RELEASE_ID) fail($sformatf("ID reads %h, expected %h", value, RELEASE_ID));
     reg_read(TARGET_TOP, CONTROL, value);
     if (value !== 32'h01) fail($sformatf("CONTROL reads %h after reset, expected 01", value));
     if (armed_register !== 4'hF) fail($sformatf("armed registers %b after arming, expected 1111", armed_register));
@@ -385,10 +449,24 @@ module skua_control_tb;
     write_control(32'hFFFFFFF1, 8'hF1);
     write_control(32'hFFFFFF0F, 8'h01);
 
+    // Lanes 0 and 1 saturated, so their bit 31 stays set through the masks
+    group = "s";
+    @(posedge clk_core);
+    #1.0;
+    adc_lg[0] = 12'd4095;
+    adc_lg[1] = 12'd4095;
+    run_core_cycles(WORD_DELAY + 2);
+    write_control(32'h31, 8'h31);
+    write_control(32'hC1, 8'hC1);
+    write_control(32'h01, 8'h01);
+
     run_core_cycles(20);
     group = "end";
-    if (writes_seen != 34) fail($sformatf("%0d CONTROL writes executed, expected 34", writes_seen));
-    note($sformatf("%0d CONTROL writes, %0d core cycles checked", writes_seen, cycles_checked));
+    if (writes_seen != 37) fail($sformatf("%0d CONTROL writes executed, expected 37", writes_seen));
+    note($sformatf("%0d CONTROL writes, %0d core cycles checked, %0d marked words", writes_seen, cycles_checked,
+                   marked_words));
+    note($sformatf("cycles with bit 31 wrong, lanes 0 to 3: %0d %0d %0d %0d", mark_errors[0], mark_errors[1],
+                   mark_errors[2], mark_errors[3]));
   endtask
 
   // MAIN
@@ -396,6 +474,7 @@ module skua_control_tb;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
     if (!$value$plusargs("link_phase_ns=%f", link_phase_ns)) link_phase_ns = 3.1;
     note($sformatf("core period %0.3f ns, link phase %0.3f ns", core_period, link_phase_ns));
+    for (int lane = 0; lane < 4; lane++) models[lane] = new(lane);
     run_test();
     finish_test();
   end
