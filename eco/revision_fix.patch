diff -ruN base/rtl/apb_regs.sv src/rtl/apb_regs.sv
--- base/rtl/apb_regs.sv	2026-12-23 00:36:51.392721627 +0000
+++ src/rtl/apb_regs.sv	2026-12-23 00:36:51.398002736 +0000
@@ -57,7 +57,7 @@
   // REVISION reads the release as major (bits 15:8) and minor (bits 7:0), a constant that no write or reset
   // changes
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd5;
+  localparam logic [7:0] REVISION_MINOR = 8'd6;
 
   // layer register offsets
   localparam logic [2:0] LAYER_CTRL = 3'd0;
diff -ruN base/tb/jericho_scl_tb.sv src/tb/jericho_scl_tb.sv
--- base/tb/jericho_scl_tb.sv	2026-12-23 00:36:51.395120579 +0000
+++ src/tb/jericho_scl_tb.sv	2026-12-23 00:37:05.004793004 +0000
@@ -67,9 +67,9 @@
   int          case_number = 0;
   longint      case_limit = 0;
 
-  // REVISION reads, expected 0x105 unless +revision= gives another value
+  // REVISION reads, expected 0x106 unless +revision= gives another value
   localparam logic [11:0] REVISION = 12'h01C;
-  logic [31:0] revision_value = 32'h0000_0105;
+  logic [31:0] revision_value = 32'h0000_0106;
   int          revision_reads = 0;
   int          revision_writes = 0;
   bit          revision_streamed = 0;
