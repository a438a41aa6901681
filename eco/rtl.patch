diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 89a6632..60005c5 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -17,6 +17,7 @@ module core_regs (
   input  logic [127:0] cfg_rdata,        // lane k in bits 32k+31:32k
   input  logic [3:0]   clear_done,
   output logic         hist_armed,
+  output logic [3:0]   lane_mask,
   output logic         drain_start,
   output logic         clear_start,
   output logic [8:0]   drain_first,
@@ -27,7 +28,7 @@ module core_regs (
   input  logic [11:0]  last_bin
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h534B4C01;
+  localparam logic [31:0] IDENTIFIER = 32'h534B4C02;
   localparam logic [2:0]  TARGET_ALL = 3'd4;
   localparam logic [2:0]  TARGET_TOP = 3'd7;
   localparam logic [10:0] ADDRESS_ID = 11'h000;
@@ -140,7 +141,7 @@ module core_regs (
   always_comb begin
     case (held_address)
       ADDRESS_ID:          top_value = IDENTIFIER;
-      ADDRESS_CONTROL:     top_value = {31'b0, control_enable};
+      ADDRESS_CONTROL:     top_value = {24'b0, lane_mask, 3'b0, control_enable};
       ADDRESS_STATUS:      top_value = status_value;
       ADDRESS_DRAIN_FIRST: top_value = {20'b0, drain_first, 3'b000};
       ADDRESS_DRAIN_LAST:  top_value = {last_valid, 19'b0, last_bin};
@@ -179,6 +180,7 @@ module core_regs (
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       control_enable <= 1'b1;
+      lane_mask <= '0;
       drain_first <= '0;
       reset_seen <= 1'b1;
       drain_was_cut <= 1'b0;
@@ -187,6 +189,7 @@ module core_regs (
     end else begin
       if (top_write && held_address == ADDRESS_CONTROL) begin
         control_enable <= held_data[0];
+        lane_mask <= held_data[7:4];
       end
       if (top_write && held_address == ADDRESS_DRAIN_FIRST) begin
         drain_first <= held_data[11:3];
diff --git a/rtl/skua_ldm.sv b/rtl/skua_ldm.sv
index 3f13a8e..b1caad8 100644
--- a/rtl/skua_ldm.sv
+++ b/rtl/skua_ldm.sv
@@ -92,6 +92,7 @@ module skua_ldm (
 
   // CORE REGISTERS
   logic         hist_armed;
+  logic [3:0]   lane_mask;
   logic [3:0]   cfg_valid;
   logic         cfg_write;
   logic [10:0]  cfg_addr;
@@ -289,7 +290,7 @@ module skua_ldm (
       rd_valid <= '0;
       cfg_rvalid <= '0;
     end else begin
-      lane_hist_armed <= {4{hist_armed}};
+      lane_hist_armed <= {4{hist_armed}} & ~lane_mask;
       lane_op_valid <= op_valid;
       lane_op_kind <= op_kind;
       lane_op_addr <= op_addr;
@@ -435,6 +436,7 @@ module skua_ldm (
     .cfg_rdata      (cfg_rdata),
     .clear_done     (clear_done),
     .hist_armed     (hist_armed),
+    .lane_mask      (lane_mask),
     .drain_start    (drain_start),
     .clear_start    (clear_start),
     .drain_first    (drain_first),
