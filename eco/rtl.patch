diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 2748f58..c196c47 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -28,7 +28,7 @@ module core_regs (
   input  logic [11:0]  last_bin
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h534B4C20;
+  localparam logic [31:0] IDENTIFIER = 32'h534B4C21;
   localparam logic [2:0]  TARGET_ALL = 3'd4;
   localparam logic [2:0]  TARGET_TOP = 3'd7;
   localparam logic [10:0] ADDRESS_ID = 11'h000;
diff --git a/rtl/skua_ldm.sv b/rtl/skua_ldm.sv
index b1caad8..fc0b89a 100644
--- a/rtl/skua_ldm.sv
+++ b/rtl/skua_ldm.sv
@@ -410,6 +410,7 @@ module skua_ldm (
     .rst_n        (core_rst_n),
     .stream_word  (stream_word),
     .stream_valid (stream_valid),
+    .lane_mask    (lane_mask),
     .fb_word0     (fb_word0),
     .fb_word1     (fb_word1),
     .fb_word2     (fb_word2),
diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
index 7cac4c9..f44dcc5 100644
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -4,6 +4,7 @@ module stream_out (
   input  logic         rst_n,
   input  logic [127:0] stream_word,
   input  logic [3:0]   stream_valid,
+  input  logic [3:0]   lane_mask,        // LANE_MASK in force, from core_regs
   output logic [31:0]  fb_word0,
   output logic [31:0]  fb_word1,
   output logic [31:0]  fb_word2,
@@ -16,6 +17,19 @@ module stream_out (
 
   assign valid = &stream_valid;
 
+  // From release 2.1 bit 31 of a masked lane's word is 1, so that the
+  // feedback does not use it. The mask is combinational from the register
+  // beside hist_armed, and the mark shares the word's valid term, so every
+  // output stays 0 while fb_valid is low.
+  logic [127:0] marked_word;
+
+  always_comb begin
+    marked_word = stream_word;
+    for (int lane = 0; lane < 4; lane++) begin
+      marked_word[32*lane+31] = stream_word[32*lane+31] | lane_mask[lane];
+    end
+  end
+
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       fb_valid <= 1'b0;
@@ -25,10 +39,10 @@ module stream_out (
       fb_word3 <= '0;
     end else begin
       fb_valid <= valid;
-      fb_word0 <= valid ? stream_word[31:0] : '0;
-      fb_word1 <= valid ? stream_word[63:32] : '0;
-      fb_word2 <= valid ? stream_word[95:64] : '0;
-      fb_word3 <= valid ? stream_word[127:96] : '0;
+      fb_word0 <= valid ? marked_word[31:0] : '0;
+      fb_word1 <= valid ? marked_word[63:32] : '0;
+      fb_word2 <= valid ? marked_word[95:64] : '0;
+      fb_word3 <= valid ? marked_word[127:96] : '0;
     end
   end
 
