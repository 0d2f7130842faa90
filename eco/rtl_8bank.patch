diff -ruN base/rtl/apb_regs.sv src/rtl/apb_regs.sv
--- base/rtl/apb_regs.sv	2026-12-22 02:50:06.869757751 +0000
+++ src/rtl/apb_regs.sv	2026-12-22 02:50:09.435423909 +0000
@@ -56,8 +56,8 @@
 
   // REVISION reads the release as major (bits 15:8) and minor (bits 7:0), a constant that no write or reset
   // changes
-  localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd5;
+  localparam logic [7:0] REVISION_MAJOR = 8'd2;
+  localparam logic [7:0] REVISION_MINOR = 8'd0;
 
   // layer register offsets
   localparam logic [2:0] LAYER_CTRL = 3'd0;
diff -ruN base/rtl/clock_gate.sv src/rtl/clock_gate.sv
--- base/rtl/clock_gate.sv	2026-12-22 02:50:06.867621250 +0000
+++ src/rtl/clock_gate.sv	2026-12-22 02:50:09.434961252 +0000
@@ -14,21 +14,3 @@
   );
 
 endmodule
-
-// Macro clock gate
-module macro_clock_gate (
-  input  logic clk,
-  input  logic enable,
-  input  logic test_enable,
-  output logic gated_clk
-);
-
-  // x2 drive for the macro clock pin and its wire
-  ICGx2_ASAP7_75t_R latch_gate (
-    .CLK (clk),
-    .ENA (enable),
-    .SE  (test_enable),
-    .GCLK(gated_clk)
-  );
-
-endmodule
diff -ruN base/rtl/jericho_scl.sv src/rtl/jericho_scl.sv
--- base/rtl/jericho_scl.sv	2026-12-22 02:50:06.858446599 +0000
+++ src/rtl/jericho_scl.sv	2026-12-22 02:50:09.435632519 +0000
@@ -2,7 +2,7 @@
 module jericho_scl
   import scl_pkg::*;
 #(
-  parameter int NUM_BANKS = 7
+  parameter int NUM_BANKS = 8
 ) (
   // layer streams
   input  logic [127:0] layer0_tdata,
diff -ruN base/rtl/macro_clock_gate.sv src/rtl/macro_clock_gate.sv
--- base/rtl/macro_clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ src/rtl/macro_clock_gate.sv	2026-12-22 02:50:09.435244943 +0000
@@ -0,0 +1,17 @@
+// Macro clock gate
+module macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // x2 drive for the macro clock pin and its wire
+  ICGx2_ASAP7_75t_R latch_gate (
+    .CLK (clk),
+    .ENA (enable),
+    .SE  (test_enable),
+    .GCLK(gated_clk)
+  );
+
+endmodule
