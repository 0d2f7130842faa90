diff -ruN base/model/scl_model.py src/model/scl_model.py
--- base/model/scl_model.py	2026-12-21 22:18:15.178676009 +0000
+++ src/model/scl_model.py	2026-12-21 22:19:16.439211822 +0000
@@ -16,6 +16,7 @@
 FRAME_SIZE = 0x010
 BACKGROUND = 0x014
 BLEND_ORDER = 0x018
+REVISION = 0x01C
 LAYER_BASE = 0x100
 LAYER_STRIDE = 0x20
 LAYER_CTRL = 0x00
@@ -42,6 +43,9 @@
 }
 BLEND_ORDER_RESET = 0xE4
 
+# release 1.5, major in bits 15:8 and minor in bits 7:0
+REVISION_VALUE = 0x0105
+
 # status bits
 OVERRUN = 1 << 0
 CORE_RESET = 1 << 9
@@ -314,6 +318,8 @@
             return self.irq_enable
         if address == ACTIVE:
             return sum(setting.enable << layer for layer, setting in enumerate(self.active_layers))
+        if address == REVISION:
+            return REVISION_VALUE
         if self.register_mask(address) is not None:
             return self.working[address]
         return 0
diff -ruN base/model/test_model.py src/model/test_model.py
--- base/model/test_model.py	2026-12-21 22:18:15.178723397 +0000
+++ src/model/test_model.py	2026-12-21 22:19:16.439466308 +0000
@@ -18,6 +18,7 @@
     "opaque": ("OPAQUE_MODES", ()),
     "reserved": ("OPAQUE_MODES", (scl.BLEND_OPAQUE,)),
     "band": ("CLAMP_SUM", 255 * 255),
+    "revision": ("REVISION_VALUE", 0x0104),
 }
 
 
@@ -262,6 +263,22 @@
     return bool(ok)
 
 
+def check_revision():
+    # read-only, the same after a write and after either reset
+    block = scl.ScalerBlock([np.full((2, 4), 0xFF000000, dtype=np.uint32)])
+    reads = [block.apb_read(scl.REVISION)]
+    errors = [block.apb_write(scl.REVISION, 0xFFFFFFFF)]
+    reads.append(block.apb_read(scl.REVISION))
+    block.apb_write(scl.CTRL, 1)
+    errors.append(block.apb_write(scl.REVISION, 0xFFFFFFFF))
+    block.reset_apb()
+    reads.append(block.apb_read(scl.REVISION))
+    block.reset_core()
+    reads.append(block.apb_read(scl.REVISION))
+    neighbours = [block.apb_read(scl.BLEND_ORDER), block.apb_read(0x020)]
+    return reads == [0x0105] * 4 and errors == [0, 0] and neighbours == [scl.BLEND_ORDER_RESET, 0]
+
+
 def check_mode_held():
     # a mode committed during a frame applies from the next frame start
     image = np.full((2, 4), 0x80FF4000, dtype=np.uint32)
@@ -433,6 +450,7 @@
     ("wrong-length line padding", check_length_padding),
     ("blend mode field, strobes and resets", check_mode_register),
     ("committed mode held to the frame end", check_mode_held),
+    ("REVISION reads 0x105 after writes and resets", check_revision),
     ("composed line equals a scalar evaluation", check_scalar_line),
     ("line in every mode equals a scalar evaluation", check_scalar_modes),
 ]
diff -ruN base/tb/apb_master.sv src/tb/apb_master.sv
--- base/tb/apb_master.sv	2026-12-21 22:18:15.178199977 +0000
+++ src/tb/apb_master.sv	2026-12-21 22:18:31.140654251 +0000
@@ -46,6 +46,10 @@
   task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
     @(negedge pclk);
+
+    // Two processes of the bench must never drive one transfer
+    if (psel)
+      finish_failed($sformatf("APB transfer to %03h started while another is in progress", address));
     psel = 1'b1;
     penable = 1'b0;
     pwrite = write;
@@ -57,7 +61,7 @@
     penable = 1'b1;
 
     // Give up on a completer that never answers
-    for (int waited = 0; !completed; waited++) begin
+    for (int waited = 0; completed !== 1'b1; waited++) begin
       if (waited == TRANSFER_LIMIT)
         finish_failed($sformatf("watchdog: APB transfer to %03h not completed", address));
       @(negedge pclk);
diff -ruN base/tb/jericho_scl_tb.sv src/tb/jericho_scl_tb.sv
--- base/tb/jericho_scl_tb.sv	2026-12-21 22:18:15.178516169 +0000
+++ src/tb/jericho_scl_tb.sv	2026-12-21 22:21:01.918781476 +0000
@@ -61,6 +61,13 @@
   int          case_number = 0;
   longint      case_limit = 0;
 
+  // REVISION reads, expected 0x105 unless +revision= gives another value
+  localparam logic [11:0] REVISION = 12'h01C;
+  logic [31:0] revision_value = 32'h0000_0105;
+  int          revision_reads = 0;
+  int          revision_writes = 0;
+  bit          revision_streamed = 0;
+
   // Layer enables as the APB writes leave them
   logic [3:0]  working_enable = '0;
   logic [3:0]  committed_enable = '0;
@@ -242,23 +249,37 @@
   // Core handshakes closed in reset
   always @(posedge clk) begin
     if (core_judged && !core_open) begin
-      if (layer_tready != '0)
+      if (layer_tready !== '0)
         report_error($sformatf("layer tready %b while the core port is closed at cycle %0d",
                                layer_tready, cycle));
-      if (layer_req_valid != '0)
+      if (layer_req_valid !== '0)
         report_error($sformatf("line request valid %b while the core port is closed at cycle %0d",
                                layer_req_valid, cycle));
-      if (out_tvalid)
+      if (out_tvalid !== 1'b0)
         report_error($sformatf("out_tvalid while the core port is closed at cycle %0d", cycle));
     end
     core_history <= {core_history[2:0], rst_n};
   end
 
+  // APB outputs known wherever the interface defines them
+  always @(posedge pclk) begin
+    if (apb_judged && $isunknown(pready))
+      report_unknown($sformatf("pready unknown at pclk cycle %0d", pclk_cycle));
+    if (psel && penable && pready === 1'b1 && $isunknown(pslverr))
+      report_unknown($sformatf("pslverr unknown in the access phase to %03h at pclk cycle %0d", paddr,
+                               pclk_cycle));
+    if (psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata))
+      report_unknown($sformatf("prdata %h unknown in the access phase of a read of %03h at pclk cycle %0d",
+                               prdata, paddr, pclk_cycle));
+    if (irq_judged && $isunknown(irq))
+      report_unknown($sformatf("irq unknown at pclk cycle %0d", pclk_cycle));
+  end
+
   // APB handshakes closed in reset
   always @(posedge pclk) begin
-    if (apb_judged && !apb_open && pready)
+    if (apb_judged && !apb_open && pready !== 1'b0)
       report_error($sformatf("pready while the APB port is closed at pclk cycle %0d", pclk_cycle));
-    if (irq_judged && irq && irq_enable_age >= 2)
+    if (irq_judged && irq !== 1'b0 && irq_enable_age >= 2)
       report_error($sformatf("irq with IRQ_ENABLE clear at pclk cycle %0d", pclk_cycle));
     if (!apb_history[3])
       irq_enable_model = '0;
@@ -479,7 +500,7 @@
 
     apb.transfer(1'b1, address, data, strobe, unused, error);
     note_write(address, data, strobe, error);
-    if (error != expect_error)
+    if (error !== expect_error)
       report_error($sformatf("write of %03h got pslverr %0b, expected %0b", address, error, expect_error));
     if (!error && address == 12'h008)
       for (int index = 0; index < 10; index++)
@@ -492,12 +513,80 @@
     logic        error;
 
     apb.transfer(1'b0, address, '0, '0, data, error);
-    if (error)
-      report_error($sformatf("read of %03h got pslverr", address));
-    if (data != expected_data)
+    if (error !== 1'b0)
+      report_error($sformatf("read of %03h got pslverr %b", address, error));
+    if (data !== expected_data)
       report_error($sformatf("read of %03h returned %08h, expected %08h", address, data, expected_data));
   endtask
 
+  // Read REVISION and compare all 32 bits
+  task automatic read_revision(string moment);
+    logic [31:0] data;
+    logic        error;
+
+    apb.transfer(1'b0, REVISION, '0, '0, data, error);
+    revision_reads++;
+    if (error !== 1'b0)
+      report_error($sformatf("REVISION read %s got pslverr %b", moment, error));
+    if (data !== revision_value)
+      report_error($sformatf("REVISION read %s returned %08h, expected %08h at cycle %0d", moment, data,
+                             revision_value, cycle));
+    else
+      $display("REVISION reads %08h %s at cycle %0d", data, moment, cycle);
+  endtask
+
+  // Write all ones to REVISION, which ignores it without an error, and read it again
+  task automatic write_revision(string moment);
+    logic [31:0] unused;
+    logic        error;
+
+    apb.transfer(1'b1, REVISION, 32'hFFFF_FFFF, 4'hF, unused, error);
+    revision_writes++;
+    if (error !== 1'b0)
+      report_error($sformatf("REVISION write %s got pslverr %b", moment, error));
+    read_revision({"after a write ", moment});
+  endtask
+
+  // Read REVISION as the first transfer after a reset ends. A transfer that waits in the closed port must
+  // complete within eight pclk edges of the release.
+  task automatic first_revision(string moment, bit held);
+    int     transfers = apb.transfer_count;
+    longint edge_number;
+
+    read_revision({"as the first access after ", moment});
+    if (apb.transfer_count != transfers + 1)
+      report_error($sformatf("another transfer completed before the REVISION read after %s", moment));
+    if (held) begin
+      edge_number = apb.completed_edge - apb_release_edge;
+      if (apb_release_edge < 0 || edge_number <= 0)
+        report_error($sformatf("REVISION read completed while %s was asserted", moment));
+      else if (edge_number > 8)
+        report_error($sformatf("REVISION read after %s took %0d pclk edges", moment, edge_number));
+    end
+  endtask
+
+  // REVISION read, written and read again while the pixels of a line stream. The accesses start a quarter
+  // of the way into the line's output, and wait for a later frame if the next line starts first.
+  task automatic stream_revision(int frame, int line);
+    int     target = (line + 1) * int'(frames[frame].width) - 3 * int'(frames[frame].width) / 4;
+    longint beats;
+
+    while (!(monitor.frame == frame && monitor.pixel >= target) && lines_sent[frame] <= line + 1 &&
+           frames_done <= frame)
+      @(negedge clk);
+    if (!(monitor.frame == frame && monitor.pixel >= target))
+      return;
+
+    beats = monitor.beats;
+    read_revision($sformatf("in frame %0d line %0d", frame, line));
+    write_revision($sformatf("in frame %0d line %0d", frame, line));
+    if (monitor.beats == beats)
+      report_error($sformatf("no output beat while REVISION was accessed in frame %0d", frame));
+    else
+      $display("%0d output beats during the REVISION accesses of frame %0d", monitor.beats - beats, frame);
+    revision_streamed = 1;
+  endtask
+
   // Writable fields of a working register
   function automatic logic [31:0] field_mask(logic [11:0] address);
     case (address)
@@ -545,7 +634,7 @@
   // Exercise the register file while no commit is pending
   task automatic sweep_registers();
     word_queue_t list = register_list();
-    int unsigned unmapped[$] = '{32'h01C, 32'h020, 32'h0FC, 32'h180, 32'h7FC, 32'hC00, 32'hFFC};
+    int unsigned unmapped[$] = '{32'h020, 32'h0FC, 32'h180, 32'h7FC, 32'hC00, 32'hFFC};
     int unsigned coefficients[$] = '{32'h800, 32'h804, 32'hBFC};
 
     $display("register sweep at cycle %0d", cycle);
@@ -577,6 +666,11 @@
     end
     foreach (coefficients[index])
       apb_read(coefficients[index][11:0], 32'h0);
+
+    // REVISION ignores a write, and its neighbours keep their own values
+    read_revision("in the register sweep");
+    write_revision("in the register sweep");
+    apb_read(12'h020, 32'h0);
     apb_read(12'h018, (32'h5A5A_A5A5 ^ (32'h0101_0101 * 3)) & 32'hFF);
 
     // Back to reset values
@@ -601,16 +695,16 @@
     expect_error = (action.flags & FLAG_ERROR) != 0;
     strobe = ~action.flags[7:4];
     irq_clear = test_name == "banks" && frame == 1 && !read && action.address == 32'h004;
-    if (irq_clear && !irq)
+    if (irq_clear && irq !== 1'b1)
       report_error("banks: irq low before the STATUS write of frame 1");
 
     apb.transfer(!read, action.address[11:0], action.data, strobe, data, error);
     if (!read)
       note_write(action.address[11:0], action.data, strobe, error);
-    if (error != expect_error)
+    if (error !== expect_error)
       report_error($sformatf("frame %0d: %s of %03h got pslverr %0b, expected %0b", frame,
                              read ? "read" : "write", action.address, error, expect_error));
-    if (read && data != action.data)
+    if (read && data !== action.data)
       report_error($sformatf("frame %0d: read of %03h returned %08h, expected %08h", frame,
                              action.address, data, action.data));
     if (!read && !error && action.address == 32'h008)
@@ -622,7 +716,7 @@
     if (read && action.address == 32'h004 && (action.data[9:0] & irq_enable_model) != 0) begin
       repeat (2)
         @(negedge pclk);
-      if (!irq)
+      if (irq !== 1'b1)
         report_error($sformatf("frame %0d: irq low with STATUS %03h and IRQ_ENABLE %03h", frame,
                                action.data[9:0], irq_enable_model));
     end
@@ -631,7 +725,7 @@
     if (irq_clear) begin
       repeat (3)
         @(negedge pclk);
-      if (irq)
+      if (irq !== 1'b0)
         report_error("banks: irq still high after the STATUS write of frame 1");
       else
         $display("irq fell after the STATUS write at cycle %0d", cycle);
@@ -661,6 +755,10 @@
   task automatic frame_actions(int frame);
     frame_plan_t plan = frames[frame];
 
+    // REVISION waits in an APB reset that spans the frame start
+    if (run_kind == "apb_reset" && (frame == 2 || frame == 4 || frame == 6))
+      first_revision("presetn", 1);
+
     for (int line = 0; line < int'(plan.lines); line++) begin
       while (lines_sent[frame] <= line)
         @(negedge clk);
@@ -673,6 +771,13 @@
         join_none
         repeat (2)
           @(posedge pclk);
+
+        // REVISION waits in the reset ahead of the case's reads. The blend run keeps its mode field read
+        // first, since that read is the point of its case.
+        if (test_name == "apb_reset") begin
+          first_revision("presetn", 1);
+          first = 0;
+        end
         for (int index = plan.first_action; index < plan.first_action + plan.action_count; index++)
           if (actions[index].when == 1) begin
             perform(frame, actions[index]);
@@ -688,6 +793,8 @@
               first = 0;
             end
           end
+        if (test_name != "apb_reset")
+          read_revision("after presetn");
         continue;
       end
 
@@ -710,6 +817,8 @@
       end
 
       perform_tagged(frame, line);
+      if (line == 1 && !revision_streamed && plan.out_lines > 2)
+        stream_revision(frame, line);
     end
     action_processes--;
   endtask
@@ -747,7 +856,7 @@
       wait_frames(frame, WATCHDOG_MARGIN);
       repeat (20)
         @(negedge pclk);
-      if (test_name == "banks" && frame == 1 && !irq)
+      if (test_name == "banks" && frame == 1 && irq !== 1'b1)
         report_error("banks: irq did not rise in frame 0");
       $display("frame %0d at cycle %0d: %0d sync lines every %0d cycles, %0d lines of %0d pixels%s", frame,
                cycle, plan.lines, plan.period, plan.out_lines, plan.width, outcome);
@@ -757,9 +866,13 @@
 
       // Core reset with a commit pending
       if (run_kind == "core_reset" && frame == 4) begin
+        longint asserted;
         assert_core_reset();
-        wait_cycle(cycle + 32);
+        asserted = cycle;
+        read_revision("during rst_n");
+        wait_cycle(asserted + 32);
         release_core_reset();
+        first_revision("rst_n", 0);
         wait_cycle(cycle + 5);
         repeat (20)
           @(negedge pclk);
@@ -776,7 +889,7 @@
         wait_cycle(target);
       end
 
-      if (test_name == "banks" && frame == 0 && irq)
+      if (test_name == "banks" && frame == 0 && irq !== 1'b0)
         report_error("banks: irq high before frame 0");
       discard = run_kind == "core_reset" && frame == 1;
       pulse_sync_frame(frame, 1);
@@ -826,8 +939,10 @@
             wait_cycle(fall + 4);
             discard = 1'b0;
             $display("%0d output pixels of frame 1 discarded", discarded);
+            read_revision("during rst_n");
             wait_cycle(rise);
             release_core_reset();
+            first_revision("rst_n", 0);
           end
         join_none
       end
@@ -879,6 +994,7 @@
     case_number++;
     $display("test %s: %0d frames, %0d APB actions, %0d expected pixels", name, frames.size(),
              actions.size(), expected.size());
+    revision_streamed = 0;
     slow_fetch = run_kind == "stream";
     random_ready = run_kind == "stream";
   endtask
@@ -892,7 +1008,9 @@
       @(posedge pclk);
     @(negedge clk);
     presetn = 1'b1;
+    apb_release_edge = apb.edge_count;
     $display("reset released at cycle %0d", cycle);
+    first_revision("both resets", 1);
     if (name == "apb_reset")
       sweep_registers();
 
@@ -926,6 +1044,11 @@
              frame_windows, bridged_windows, held_windows);
     $display("line request check: %0d windows after a reset, %0d layer cycles watched", reset_windows,
              watched_cycles);
+    if (!revision_streamed)
+      finish_failed("no frame streamed long enough for the REVISION accesses");
+    $display("REVISION: %0d reads and %0d writes so far", revision_reads, revision_writes);
+    $display("four-state check: %0d output beats and %0d APB transfers so far, %0d unknown outputs",
+             monitor.beats, apb.transfer_count, unknown_count);
     $display("test %s passed at cycle %0d", name, cycle);
   endtask
 
@@ -936,6 +1059,8 @@
 
     if (!$value$plusargs("test=%s", list))
       list = "workload";
+    if ($value$plusargs("revision=%h", revision_value))
+      $display("REVISION expected as %08h", revision_value);
     split_names(list, names);
     if (names.size() == 0)
       finish_failed("no case named in +test");
diff -ruN base/tb/jericho_scl_tb_pkg.sv src/tb/jericho_scl_tb_pkg.sv
--- base/tb/jericho_scl_tb_pkg.sv	2026-12-21 22:18:15.178358815 +0000
+++ src/tb/jericho_scl_tb_pkg.sv	2026-12-21 22:18:28.570952986 +0000
@@ -44,6 +44,7 @@
   longint      sync_line_cycle[MAX_FRAMES][MAX_LINES];
   int          sync_line_count[MAX_FRAMES];
   int          error_count = 0;
+  int          unknown_count = 0;
   int          report_count = 0;
   real         worst_rate = 0.0;
   int          worst_rate_frame = -1;
@@ -59,6 +60,12 @@
     end
   endfunction
 
+  // Record an output with unknown bits where the interface defines it
+  function automatic void report_unknown(string message);
+    unknown_count++;
+    report_error(message);
+  endfunction
+
   // Read a hex file, skipping comment lines
   function automatic word_queue_t read_words(string path);
     word_queue_t words;
@@ -83,7 +90,8 @@
 
   // End the run as failed; nothing may print after this
   task automatic finish_failed(string reason);
-    $display("BENCH FAIL %s: %s (%0d errors)", test_name, reason, error_count);
+    $display("BENCH FAIL %s: %s (%0d errors, %0d of them unknown outputs)", test_name, reason, error_count,
+             unknown_count);
     $finish;
     forever
       #1ns;
diff -ruN base/tb/output_checker.sv src/tb/output_checker.sv
--- base/tb/output_checker.sv	2026-12-21 22:18:15.178398278 +0000
+++ src/tb/output_checker.sv	2026-12-21 22:21:04.710275954 +0000
@@ -25,6 +25,7 @@
   longint      frame_end = 0;
   logic        held = 1'b0;
   logic [25:0] held_beat = '0;
+  longint      beats = 0;
 
   initial begin
     frames_done = 0;
@@ -106,29 +107,29 @@
 
     // Pixel value
     alive = primary_alive || alternative_alive;
-    if (out_tdata != primary)
+    if (out_tdata !== primary)
       primary_alive = 0;
-    if (plan.alt == 0 || out_tdata != alternative)
+    if (plan.alt == 0 || out_tdata !== alternative)
       alternative_alive = 0;
-    if (plan.alt == 0 && out_tdata != primary) begin
+    if (plan.alt == 0 && out_tdata !== primary) begin
       frame_errors++;
       report_error($sformatf("frame %0d line %0d x %0d: got %06h, expected %06h at cycle %0d",
                              frame, line, x, out_tdata, primary, cycle));
     end
     if (plan.alt != 0 && !primary_alive && !alternative_alive &&
-        (alive || (out_tdata != primary && out_tdata != alternative))) begin
+        (alive || (out_tdata !== primary && out_tdata !== alternative))) begin
       frame_errors++;
       report_error($sformatf("frame %0d line %0d x %0d: got %06h, expected %06h or %06h at cycle %0d",
                              frame, line, x, out_tdata, primary, alternative, cycle));
     end
 
     // Side bands
-    if (out_tlast != last) begin
+    if (out_tlast !== last) begin
       frame_errors++;
       report_error($sformatf("frame %0d line %0d x %0d: out_tlast %0b, expected %0b", frame, line, x,
                              out_tlast, last));
     end
-    if (out_tuser != first) begin
+    if (out_tuser !== first) begin
       frame_errors++;
       report_error($sformatf("frame %0d line %0d x %0d: out_tuser %0b, expected %0b", frame, line, x,
                              out_tuser, first));
@@ -164,16 +165,23 @@
 
   // Accept and check output beats
   always @(posedge clk) begin
-    if (judged && out_tvalid && out_tready && discard)
+    if (judged && $isunknown(out_tvalid))
+      report_unknown($sformatf("out_tvalid unknown (%b) at cycle %0d", out_tvalid, cycle));
+    if (judged && out_tvalid === 1'b1 && out_tready && $isunknown({out_tdata, out_tlast, out_tuser}))
+      report_unknown($sformatf("unknown bits in a valid beat at cycle %0d: tdata %h, tlast %b, tuser %b", cycle,
+                               out_tdata, out_tlast, out_tuser));
+    if (judged && out_tvalid === 1'b1 && out_tready)
+      beats++;
+    if (judged && out_tvalid === 1'b1 && out_tready && discard)
       discarded++;
-    else if (judged && out_tvalid && out_tready)
+    else if (judged && out_tvalid === 1'b1 && out_tready)
       check_pixel();
 
     // Hold rule while not ready
     if (held && port_open) begin
-      if (!out_tvalid)
+      if (out_tvalid !== 1'b1)
         report_error($sformatf("out_tvalid dropped without a handshake at cycle %0d", cycle));
-      else if ({out_tdata, out_tlast, out_tuser} != held_beat)
+      else if ({out_tdata, out_tlast, out_tuser} !== held_beat)
         report_error($sformatf("output beat changed while held at cycle %0d", cycle));
     end
     held <= port_open && out_tvalid && !out_tready;
