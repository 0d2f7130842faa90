diff -ruN base/rtl/bank_port.sv src/rtl/bank_port.sv
--- base/rtl/bank_port.sv	2026-12-21 18:15:11.858464959 +0000
+++ src/rtl/bank_port.sv	2026-12-21 18:19:00.625220651 +0000
@@ -37,6 +37,7 @@
   logic [REQUESTERS-1:0]             unmasked_first;
   logic [REQUESTERS-1:0]             grant;
   logic                              ram_enable;
+  logic                              ram_clk;
   logic                              ram_write;
   logic [7:0]                        ram_address;
   logic [127:0]                      ram_write_data;
@@ -127,8 +128,17 @@
     end
   end
 
+  // Clock the macro from clk only after cycles that access it, because it draws clock power on every
+  // edge whether enabled or not
+  macro_clock_gate ram_gate (
+    .clk        (clk),
+    .enable     (ram_enable),
+    .test_enable(scan_en),
+    .gated_clk  (ram_clk)
+  );
+
   line_bank_ram ram (
-    .clk       (gated_clk),
+    .clk       (ram_clk),
     .enable    (ram_enable),
     .write     (ram_write),
     .address   (ram_address),
diff -ruN base/rtl/clock_gate.sv src/rtl/clock_gate.sv
--- base/rtl/clock_gate.sv	2026-12-21 18:15:11.858670274 +0000
+++ src/rtl/clock_gate.sv	2026-12-21 18:15:23.262771045 +0000
@@ -14,3 +14,21 @@
   );
 
 endmodule
+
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
diff -ruN base/rtl/coef_store.sv src/rtl/coef_store.sv
--- base/rtl/coef_store.sv	2026-12-21 18:15:11.858791431 +0000
+++ src/rtl/coef_store.sv	2026-12-21 18:15:18.892743654 +0000
@@ -5,6 +5,7 @@
   input  logic                             clk,
   input  logic                             rst,
   input  logic                             pclk,
+  input  logic                             scan_en,
   // write port from the register interface
   input  logic                             coef_wen,
   input  logic [6:0]                       coef_waddr,
@@ -32,6 +33,8 @@
   logic                  data_first;
   logic                  data_vertical;
   logic [35:0]           ram_read_data;
+  logic                  read_clk;
+  logic                  write_clk;
 
   // slot ring
   always_ff @(posedge clk) begin
@@ -70,12 +73,27 @@
     ram_first <= selected_first;
   end
 
+  // Clock each macro port only in cycles that access it, the read port from clk and the write port from pclk
+  macro_clock_gate read_gate (
+    .clk        (clk),
+    .enable     (ram_enable),
+    .test_enable(scan_en),
+    .gated_clk  (read_clk)
+  );
+
+  macro_clock_gate write_gate (
+    .clk        (pclk),
+    .enable     (coef_wen),
+    .test_enable(scan_en),
+    .gated_clk  (write_clk)
+  );
+
   coef_ram ram (
-    .write_clk    (pclk),
+    .write_clk    (write_clk),
     .write_enable (coef_wen),
     .write_address(coef_waddr),
     .write_data   (coef_wdata),
-    .read_clk     (clk),
+    .read_clk     (read_clk),
     .read_enable  (ram_enable),
     .read_address (ram_address),
     .read_data    (ram_read_data)
diff -ruN base/rtl/scaler_array.sv src/rtl/scaler_array.sv
--- base/rtl/scaler_array.sv	2026-12-21 18:15:11.859692748 +0000
+++ src/rtl/scaler_array.sv	2026-12-21 18:15:18.893075676 +0000
@@ -113,6 +113,7 @@
     .clk            (clk),
     .rst            (rst),
     .pclk           (pclk),
+    .scan_en        (scan_en),
     .coef_wen       (coef_wen),
     .coef_waddr     (coef_waddr),
     .coef_wdata     (coef_wdata),
