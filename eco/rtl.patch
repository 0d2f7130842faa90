diff -ruN base/rtl/apb_regs.sv src/rtl/apb_regs.sv
--- base/rtl/apb_regs.sv	2026-12-21 03:29:10.743974140 +0000
+++ src/rtl/apb_regs.sv	2026-12-21 03:29:16.754116161 +0000
@@ -23,6 +23,7 @@
   // working configuration
   output layer_cfg_t [NUM_LAYERS-1:0]  working_layer,
   output frame_cfg_t                   working_frame,
+  output logic [NUM_LAYERS-1:0][1:0]   working_blend_mode,
 
   // commit handshake
   output logic                         commit_req,
@@ -106,6 +107,7 @@
   logic [NUM_LAYERS-1:0][17:0]        vstep;
   logic [NUM_LAYERS-1:0][11:0]        hoffset;
   logic [NUM_LAYERS-1:0][11:0]        srcx0;
+  logic [NUM_LAYERS-1:0][1:0]         blend_mode;
 
   // apply byte strobes to a register image
   function automatic logic [IMAGE_BITS-1:0] merge(input logic [IMAGE_BITS-1:0] current,
@@ -176,7 +178,8 @@
       endcase
     end else if (layer_block) begin
       case (paddr[4:2])
-        LAYER_CTRL: read_value = {28'd0, vmode[paddr[6:5]], hmode[paddr[6:5]], enable[paddr[6:5]]};
+        LAYER_CTRL: read_value = {26'd0, blend_mode[paddr[6:5]], vmode[paddr[6:5]], hmode[paddr[6:5]],
+                                  enable[paddr[6:5]]};
         WIN_POS: read_value = {4'd0, y0[paddr[6:5]], 5'd0, x0[paddr[6:5]]};
         WIN_SIZE: read_value = {4'd0, height[paddr[6:5]], 5'd0, width[paddr[6:5]]};
         SRC_SIZE: read_value = {3'd0, src_height[paddr[6:5]], 4'd0, src_width[paddr[6:5]]};
@@ -290,12 +293,14 @@
         vstep[n] <= '0;
         hoffset[n] <= '0;
         srcx0[n] <= '0;
+        blend_mode[n] <= BLEND_COVERAGE;
       end else if (write && word_reg[9:5] == 5'b00010 && word_reg[4:3] == 2'(n)) begin
         case (word_reg[2:0])
           LAYER_CTRL: begin
             enable[n] <= written[0];
             hmode[n] <= written[1];
             vmode[n] <= written[3:2];
+            blend_mode[n] <= written[5:4];
           end
           WIN_POS: begin
             x0[n] <= written[10:0];
@@ -337,6 +342,7 @@
                            src_height: src_height[n], hstep: hstep[n], vstep: vstep[n],
                            hoffset: hoffset[n], srcx0: srcx0[n], eff_width: 11'd0};
     end
+    working_blend_mode = blend_mode;
   end
 
   // Coefficient words of a layer are written only while the layer is off in both configurations. The second
@@ -363,7 +369,8 @@
 
   // check the working registers stay put while a commit is pending
   property working_held;
-    @(posedge pclk) disable iff (reset_delay2 !== 1'b0) pending |=> $stable(working_frame) && $stable(working_layer);
+    @(posedge pclk) disable iff (reset_delay2 !== 1'b0) pending |=> $stable(working_frame) && $stable(working_layer) &&
+                                                               $stable(working_blend_mode);
   endproperty
   assert property (working_held);
 
diff -ruN base/rtl/blender.sv src/rtl/blender.sv
--- base/rtl/blender.sv	2026-12-21 03:29:10.744253948 +0000
+++ src/rtl/blender.sv	2026-12-21 03:29:27.208129443 +0000
@@ -12,6 +12,7 @@
   input  logic [23:0]                       background,
   input  logic [7:0]                        blend_order,
   input  layer_cfg_t [NUM_LAYERS-1:0]       layer_cfg,
+  input  logic [NUM_LAYERS-1:0][1:0]        blend_mode,
 
   // line control
   input  logic                              line_start,
@@ -49,6 +50,8 @@
   logic [NUM_LAYERS-1:0]                covered;
   logic                                 issue;
   logic [NUM_LAYERS-1:0][31:0]          masked;
+  logic [NUM_LAYERS-1:0]                premultiplied_step;
+  logic [7:0]                           source_factor;
   logic [NUM_LAYERS-1:0][31:0]          chosen;
   pixel_flags_t                         flags0;
   pixel_flags_t                         flags1;
@@ -64,6 +67,8 @@
   logic [2:0][15:0]                     source_product;
   logic [2:0][15:0]                     dest_product;
   logic [2:0][15:0]                     total;
+  logic [2:0]                           total_carry;
+  logic [2:0]                           clamp;
   logic [2:0][15:0]                     rounded;
   logic [2:0][7:0]                      quotient;
 
@@ -125,10 +130,12 @@
     end
   end
 
-  // Uncovered layers blend as fully transparent pixels, which leave the colour unchanged.
+  // Uncovered layers blend as fully transparent pixels, which leave the colour unchanged. An opaque layer
+  // takes alpha 255 only inside its window.
   always_comb begin
     for (int m = 0; m < NUM_LAYERS; m++) begin
       masked[m] = covered[m] ? pix_data[m] : 32'd0;
+      masked[m][31:24] = masked[m][31:24] | {8{covered[m] & blend_mode[m][1]}};
     end
     for (int k = 0; k < NUM_LAYERS; k++) begin
       chosen[k] = masked[blend_order[2*k +: 2]];
@@ -158,13 +165,33 @@
     end
   end
 
-  // select the operand of the next step
+  // mode of each step's layer, registered ahead of the multiply
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < NUM_LAYERS; k++) begin
+      premultiplied_step[k] <= blend_mode[blend_order[2*k +: 2]] == BLEND_PREMULTIPLIED;
+    end
+  end
+
+  // Select the operand of the next step. A premultiplied layer's colour is taken at full weight, so its
+  // source factor is 255 while the destination still gets 255 - alpha.
   always_ff @(posedge clk) begin
     case (phase)
-      2'd1: operand <= stage0[0];
-      2'd0: operand <= stage0[1];
-      2'd3: operand <= stage1[0];
-      default: operand <= stage2;
+      2'd1: begin
+        operand <= stage0[0];
+        source_factor <= stage0[0][31:24] | {8{premultiplied_step[0]}};
+      end
+      2'd0: begin
+        operand <= stage0[1];
+        source_factor <= stage0[1][31:24] | {8{premultiplied_step[1]}};
+      end
+      2'd3: begin
+        operand <= stage1[0];
+        source_factor <= stage1[0][31:24] | {8{premultiplied_step[2]}};
+      end
+      default: begin
+        operand <= stage2;
+        source_factor <= stage2[31:24] | {8{premultiplied_step[3]}};
+      end
     endcase
   end
 
@@ -174,7 +201,7 @@
 
   always_ff @(posedge clk) begin
     for (int c = 0; c < 3; c++) begin
-      source_product[c] <= operand[8*c +: 8] * alpha;
+      source_product[c] <= operand[8*c +: 8] * source_factor;
       dest_product[c] <= blend[c] * alpha_rest;
     end
   end
@@ -182,15 +209,17 @@
   // add with rounding
   always_ff @(posedge clk) begin
     for (int c = 0; c < 3; c++) begin
-      total[c] <= source_product[c] + dest_product[c] + 16'd127;
+      {total_carry[c], total[c]} <= 17'(source_product[c]) + 17'(dest_product[c]) + 17'd127;
     end
   end
 
-  // Divide by 255 exactly: (t + 1 + (t >> 8)) >> 8 equals t / 255 for every t below 65535.
+  // Divide by 255 exactly: (t + 1 + (t >> 8)) >> 8 equals t / 255 for every t below 65535. Coverage sums stay
+  // below 65280, while a premultiplied colour above its alpha can pass it, so the quotient clamps at 255.
   always_comb begin
     for (int c = 0; c < 3; c++) begin
+      clamp[c] = total_carry[c] | (total[c][15:8] == 8'hFF);
       rounded[c] = total[c] + 16'd1 + {8'd0, total[c][15:8]};
-      quotient[c] = rounded[c][15:8];
+      quotient[c] = clamp[c] ? 8'hFF : rounded[c][15:8];
     end
   end
 
diff -ruN base/rtl/jericho_scl.sv src/rtl/jericho_scl.sv
--- base/rtl/jericho_scl.sv	2026-12-21 03:29:10.744838719 +0000
+++ src/rtl/jericho_scl.sv	2026-12-21 03:29:16.758677232 +0000
@@ -84,10 +84,12 @@
   logic                               apb_port_open;
   layer_cfg_t [NUM_LAYERS-1:0]        working_layer;
   frame_cfg_t                         working_frame;
+  logic [NUM_LAYERS-1:0][1:0]         working_blend_mode;
   logic                               commit_req;
   logic                               commit_ack;
   layer_cfg_t [NUM_LAYERS-1:0]        layer_cfg;
   frame_cfg_t                         frame_cfg;
+  logic [NUM_LAYERS-1:0][1:0]         layer_blend_mode;
   logic [NUM_LAYERS-1:0]              active_enable;
   logic [2*NUM_LAYERS:0]              event_level;
   logic                               core_running;
@@ -161,6 +163,7 @@
     .irq           (irq),
     .working_layer (working_layer),
     .working_frame (working_frame),
+    .working_blend_mode (working_blend_mode),
     .commit_req    (commit_req),
     .commit_ack    (commit_ack),
     .event_level   (event_level),
@@ -176,11 +179,13 @@
     .rst           (rst),
     .working_layer (working_layer),
     .working_frame (working_frame),
+    .working_blend_mode (working_blend_mode),
     .commit_req    (commit_req),
     .commit_ack    (commit_ack),
     .load          (load),
     .layer_cfg     (layer_cfg),
     .frame_cfg     (frame_cfg),
+    .layer_blend_mode (layer_blend_mode),
     .overrun       (overrun),
     .dropped       (dropped),
     .length_error  (length_error),
@@ -284,6 +289,7 @@
     .background    (frame_cfg.background),
     .blend_order   (frame_cfg.blend_order),
     .layer_cfg     (layer_cfg),
+    .blend_mode    (layer_blend_mode),
     .line_start    (line_start),
     .row_mask      (row_mask),
     .first_line    (first_line),
diff -ruN base/rtl/scl_pkg.sv src/rtl/scl_pkg.sv
--- base/rtl/scl_pkg.sv	2026-12-21 03:29:10.745611553 +0000
+++ src/rtl/scl_pkg.sv	2026-12-21 03:29:16.747612533 +0000
@@ -9,6 +9,11 @@
   localparam logic [1:0] VMODE_BILINEAR = 2'd1;
   localparam logic [1:0] VMODE_FOUR_TAP = 2'd2;
 
+  // blend modes; code 3 is reserved and composes as opaque
+  localparam logic [1:0] BLEND_COVERAGE = 2'd0;
+  localparam logic [1:0] BLEND_PREMULTIPLIED = 2'd1;
+  localparam logic [1:0] BLEND_OPAQUE = 2'd2;
+
   // active configuration of one layer
   typedef struct packed {
     logic        enable;
diff -ruN base/rtl/shadow_regs.sv src/rtl/shadow_regs.sv
--- base/rtl/shadow_regs.sv	2026-12-21 03:29:10.745666638 +0000
+++ src/rtl/shadow_regs.sv	2026-12-21 03:29:16.755852536 +0000
@@ -8,6 +8,7 @@
   // working registers and commit request, pclk domain
   input  layer_cfg_t [NUM_LAYERS-1:0]  working_layer,
   input  frame_cfg_t                   working_frame,
+  input  logic [NUM_LAYERS-1:0][1:0]   working_blend_mode,
   input  logic                         commit_req,
   output logic                         commit_ack,
 
@@ -17,6 +18,7 @@
   // active configuration
   output layer_cfg_t [NUM_LAYERS-1:0]  layer_cfg,
   output frame_cfg_t                   frame_cfg,
+  output logic [NUM_LAYERS-1:0][1:0]   layer_blend_mode,
 
   // status events
   input  logic                         overrun,
@@ -77,8 +79,10 @@
       frame_cfg <= '0;
       frame_cfg.blend_order <= DEFAULT_BLEND_ORDER;
       layer_cfg <= '0;
+      layer_blend_mode <= '0;
     end else if (take) begin
       frame_cfg <= working_frame;
+      layer_blend_mode <= working_blend_mode;
       for (int n = 0; n < NUM_LAYERS; n++) begin
         layer_cfg[n] <= working_layer[n];
         layer_cfg[n].eff_width <= staged_eff_width[n];
