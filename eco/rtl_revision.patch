diff -ruN base/rtl/apb_regs.sv src/rtl/apb_regs.sv
--- base/rtl/apb_regs.sv	2026-12-21 22:14:19.214202746 +0000
+++ src/rtl/apb_regs.sv	2026-12-21 22:14:24.921489177 +0000
@@ -52,6 +52,12 @@
   localparam logic [4:0] WORD_FRAME_SIZE = 5'h04;
   localparam logic [4:0] WORD_BACKGROUND = 5'h05;
   localparam logic [4:0] WORD_BLEND_ORDER = 5'h06;
+  localparam logic [4:0] WORD_REVISION = 5'h07;
+
+  // REVISION reads the release as major (bits 15:8) and minor (bits 7:0), a constant that no write or reset
+  // changes
+  localparam logic [7:0] REVISION_MAJOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd5;
 
   // layer register offsets
   localparam logic [2:0] LAYER_CTRL = 3'd0;
@@ -174,6 +180,7 @@
         WORD_FRAME_SIZE: read_value = {4'd0, frame_height, 5'd0, frame_width};
         WORD_BACKGROUND: read_value = {8'd0, background};
         WORD_BLEND_ORDER: read_value = {24'd0, blend_order};
+        WORD_REVISION: read_value = {16'd0, REVISION_MAJOR, REVISION_MINOR};
         default: read_value = '0;
       endcase
     end else if (layer_block) begin
