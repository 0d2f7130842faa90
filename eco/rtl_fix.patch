diff -ruN base/rtl/apb_regs.sv src/rtl/apb_regs.sv
--- base/rtl/apb_regs.sv	2026-12-23 00:09:35.330441746 +0000
+++ src/rtl/apb_regs.sv	2026-12-23 00:09:35.334917969 +0000
@@ -76,6 +76,7 @@
   logic                               access;
   logic                               write;
   logic [9:0]                         word_reg;
+  logic                               aligned_reg;
   logic                               error_reg;
   logic [31:0]                        read_value;
   logic                               ack_sync;
@@ -203,17 +204,20 @@
   always_ff @(posedge pclk) begin
     if (capture) begin
       word_reg <= paddr[11:2];
+      aligned_reg <= aligned;
       prdata <= read_value;
       error_reg <= pwrite & ((working_hit & pending) | (coef_block & (enable[coef_layer] | active_sync[coef_layer])));
     end else if (rst) begin
       word_reg <= '0;
+      aligned_reg <= 1'b0;
       prdata <= '0;
       error_reg <= 1'b0;
     end
   end
 
   assign pslverr = error_reg;
-  assign write = access & pwrite & ~error_reg;
+  // A write to an unmapped address with paddr[1:0] other than 0 changes nothing
+  assign write = access & pwrite & aligned_reg & ~error_reg;
 
   // commit request
   always_ff @(posedge pclk) begin
diff -ruN base/rtl/frame_ctrl.sv src/rtl/frame_ctrl.sv
--- base/rtl/frame_ctrl.sv	2026-12-23 00:09:35.329480817 +0000
+++ src/rtl/frame_ctrl.sv	2026-12-23 00:09:35.334344655 +0000
@@ -22,6 +22,7 @@
   output logic                         release_all,
   output logic [NUM_LAYERS-1:0]        fill_request,
   input  logic [NUM_LAYERS-1:0]        fill_grant,
+  input  logic [NUM_LAYERS-1:0]        fill_dropped,
   output logic [NUM_LAYERS-1:0]        window_close,
 
   // rows of the scaler
@@ -45,6 +46,7 @@
   logic [4:0]                         frame_step;
   logic                               frame_busy;
   logic                               line_held;
+  logic [NUM_LAYERS-1:0]              fills_waiting;
   logic                               line_go;
   logic                               line_busy;
   logic                               line_blocked;
@@ -115,15 +117,28 @@
   assign frame_start = frame_step[1];
   assign release_all = frame_step[3];
 
+  // Line 0 waits until every fill of the frame start has been granted or dropped, because a window
+  // has a row in a line only once its grant is in.
+  always_ff @(posedge clk) begin
+    if (rst || load) begin
+      fills_waiting <= '0;
+    end else if (frame_step[3]) begin
+      fills_waiting <= shown & fill_early & {NUM_LAYERS{~frame_empty}};
+    end else begin
+      fills_waiting <= fills_waiting & ~(fill_grant | fill_dropped);
+    end
+  end
+
   // start a line when idle
-  assign line_go = (line_held | sync_line_reg) & ~line_busy & ~frame_waiting & ~frame_busy;
+  assign line_go = (line_held | sync_line_reg) & ~line_busy & ~frame_waiting & ~frame_busy & (fills_waiting == '0);
   assign line_blocked = sync_line_reg & ~(line_go & ~line_held);
 
-  // A held sync_line from before the frame start is dropped, one that comes during the frame start steps is kept.
+  // A held sync_line from before the frame start is dropped. One that comes in the cycle that starts the
+  // frame or during its steps is kept for line 0.
   always_ff @(posedge clk) begin
     if (rst) begin
       line_held <= 1'b0;
-    end else if (load) begin
+    end else if (frame_go) begin
       line_held <= sync_line_reg;
     end else begin
       line_held <= (line_held & ~line_go) | line_blocked;
@@ -152,7 +167,7 @@
     if (rst) begin
       overrun <= 1'b0;
     end else begin
-      overrun <= (load & more_lines) | (line_blocked & (more_lines | frame_busy));
+      overrun <= (load & more_lines) | (line_blocked & (more_lines | frame_go | frame_busy));
     end
   end
 
diff -ruN base/rtl/jericho_scl.sv src/rtl/jericho_scl.sv
--- base/rtl/jericho_scl.sv	2026-12-23 00:09:35.329235798 +0000
+++ src/rtl/jericho_scl.sv	2026-12-23 00:09:35.334163265 +0000
@@ -213,6 +213,7 @@
     .release_all  (release_all),
     .fill_request (fill_request),
     .fill_grant   (fill_grant),
+    .fill_dropped (dropped),
     .window_close (window_close),
     .row_start    (row_start),
     .row_done     (row_done),
diff -ruN base/rtl/shadow_regs.sv src/rtl/shadow_regs.sv
--- base/rtl/shadow_regs.sv	2026-12-23 00:09:35.330519151 +0000
+++ src/rtl/shadow_regs.sv	2026-12-23 00:09:35.334970908 +0000
@@ -101,11 +101,12 @@
     end
   end
 
-  // flag the end of the core reset
+  // The flag stays low for 32 cycles after the core reset ends, so that a reset of two cycles is still
+  // longer than two periods of the slowest pclk and its synchroniser sees the edge.
   always_ff @(posedge clk) begin
     if (rst) begin
       core_running <= 1'b0;
-    end else begin
+    end else if (stretch_count == 5'd31) begin
       core_running <= 1'b1;
     end
   end
diff -ruN base/rtl/vscale.sv src/rtl/vscale.sv
--- base/rtl/vscale.sv	2026-12-23 00:09:35.330681355 +0000
+++ src/rtl/vscale.sv	2026-12-23 00:09:35.335097996 +0000
@@ -288,9 +288,10 @@
   end
 
   // row sequencer: the next output row is planned ahead, and its passes start once its row_start
-  // has arrived, so that no bank of a closed window is ever written
+  // has arrived, so that no bank of a closed window is ever written. No pass starts in the frame start
+  // cycle, because its line request would reach the fetch unit after the rows were abandoned.
   assign pass_go = ((state == REQUEST) | ((state == READY) & (row_start | row_started)))
-                   & request_free & position_ready & hscale_idle & ~pass_active;
+                   & request_free & position_ready & hscale_idle & ~pass_active & ~frame_start;
   assign line_request = pass_go;
   assign line_number = pass_line;
   assign row_go = pass_go;
