diff -ruN base/constraints/jericho_scl.sdc src/constraints/jericho_scl.sdc
--- base/constraints/jericho_scl.sdc	2026-12-21 13:24:27.485170215 +0000
+++ src/constraints/jericho_scl.sdc	2026-12-21 13:24:27.494991317 +0000
@@ -1,4 +1,4 @@
-# Jericho-SCL timing constraints
+# Jericho-SCL timing constraints, 1.1 GHz speed grade (909 ps core clock)
 
 # Read alone, this file is the layout view. It has the functional clocks and leaves scan_en and test_mode
 # free, so that the scan paths get hold repair too. The mode files set constraint_mode to func or shift.
@@ -8,7 +8,7 @@
 switch -- $constraint_mode {
     func -
     layout {
-        set core_period 1000
+        set core_period 909
         set apb_period 5000
     }
     shift {
@@ -127,11 +127,11 @@
 set_input_delay 0 -clock clk [get_ports rst_n]
 set_input_delay 0 -clock pclk [get_ports presetn]
 # rst_n is asynchronous to clk and enters only the first stage of the core reset synchroniser.
-set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1*/D}]
+set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1*/D}]
 # The synchroniser resolves the raw reset, so its first stage has no hold check.
 set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1*/D}]
 # presetn is asynchronous to pclk and enters only the first stage of the APB reset synchroniser.
-set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_apb_reset.stage1*/D}]
+set_max_delay 909 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_apb_reset.stage1*/D}]
 # The synchroniser resolves the raw reset, so its first stage has no hold check.
 set_false_path -hold -from [get_ports presetn] -to [get_pins {u_apb_reset.stage1*/D}]
 
@@ -139,7 +139,7 @@
 set request_first [get_pins {u_shadow_regs.u_request_sync.meta*/D}]
 # The commit request enters a two-flop synchroniser. A bound of one core period lets the core see a request
 # cleared by an APB reset, and end any copy, well within the two pclk cycles before the working registers clear.
-set_max_delay 1000 -ignore_clock_latency -to $request_first
+set_max_delay 909 -ignore_clock_latency -to $request_first
 # The synchroniser resolves the request, so its first stage has no hold check.
 set_false_path -hold -to $request_first
 set working [get_pins {u_apb_regs.frame_width*/CLK u_apb_regs.frame_height*/CLK u_apb_regs.background*/CLK
@@ -159,17 +159,17 @@
 # From clk to pclk
 set acknowledge_first [get_pins {u_apb_regs.u_ack_sync.meta*/D}]
 # The commit acknowledge enters a two-flop synchroniser.
-set_max_delay 1000 -ignore_clock_latency -to $acknowledge_first
+set_max_delay 909 -ignore_clock_latency -to $acknowledge_first
 # The synchroniser resolves the acknowledge, so its first stage has no hold check.
 set_false_path -hold -to $acknowledge_first
 set status_first [get_pins {u_apb_regs.u_status_sync.meta*/D}]
 # Status events leave the core as levels held for 16 cycles and each bit enters its own synchroniser.
-set_max_delay 1000 -ignore_clock_latency -to $status_first
+set_max_delay 909 -ignore_clock_latency -to $status_first
 # The synchronisers resolve the levels, so their first stages have no hold check.
 set_false_path -hold -to $status_first
 set active_first [get_pins {u_apb_regs.u_active_sync.meta*/D}]
 # The active layer enables change only at a shadow load, and each bit enters its own synchroniser.
-set_max_delay 1000 -ignore_clock_latency -to $active_first
+set_max_delay 909 -ignore_clock_latency -to $active_first
 # The synchronisers resolve the enables, so their first stages have no hold check.
 set_false_path -hold -to $active_first
 
