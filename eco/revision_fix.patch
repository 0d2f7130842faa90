diff -ruN base/rtl/apb_regs.sv src/rtl/apb_regs.sv
--- base/rtl/apb_regs.sv	2026-12-23 00:13:01.521500116 +0000
+++ src/rtl/apb_regs.sv	2026-12-23 00:13:01.525428222 +0000
@@ -57,7 +57,7 @@
   // REVISION reads the release as major (bits 15:8) and minor (bits 7:0), a constant that no write or reset
   // changes
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd5;
+  localparam logic [7:0] REVISION_MINOR = 8'd6;
 
   // layer register offsets
   localparam logic [2:0] LAYER_CTRL = 3'd0;
