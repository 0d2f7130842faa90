diff -ruN base/constraints/jericho_scl.sdc src/constraints/jericho_scl.sdc
--- base/constraints/jericho_scl.sdc	2026-12-21 03:34:05.650630527 +0000
+++ src/constraints/jericho_scl.sdc	2026-12-21 03:34:05.894407023 +0000
@@ -146,8 +146,9 @@
     u_apb_regs.blend_order*/CLK u_apb_regs.enable*/CLK u_apb_regs.hmode*/CLK u_apb_regs.vmode*/CLK
     u_apb_regs.x0*/CLK u_apb_regs.y0*/CLK u_apb_regs.width*/CLK u_apb_regs.height*/CLK
     u_apb_regs.src_width*/CLK u_apb_regs.src_height*/CLK u_apb_regs.hstep*/CLK u_apb_regs.vstep*/CLK
-    u_apb_regs.hoffset*/CLK u_apb_regs.srcx0*/CLK}]
-set shadow [get_pins {u_shadow_regs.staged_eff_width*/D u_shadow_regs.layer_cfg*/D u_shadow_regs.frame_cfg*/D}]
+    u_apb_regs.hoffset*/CLK u_apb_regs.srcx0*/CLK u_apb_regs.blend_mode*/CLK}]
+set shadow [get_pins {u_shadow_regs.staged_eff_width*/D u_shadow_regs.layer_cfg*/D u_shadow_regs.frame_cfg*/D
+    u_shadow_regs.layer_blend_mode*/D}]
 # The working registers are held from before the commit request rises until its acknowledge has returned,
 # and the shadow registers sample them only behind the synchronised request. They are written at least two
 # pclk cycles before the request rises, so a bound of one pclk period settles the copy before it starts.
