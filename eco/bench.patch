diff -ruN base/tb/jericho_scl_tb.sv src/tb/jericho_scl_tb.sv
--- base/tb/jericho_scl_tb.sv	2026-12-21 03:29:10.746197702 +0000
+++ src/tb/jericho_scl_tb.sv	2026-12-21 03:43:46.345906210 +0000
@@ -58,7 +58,8 @@
   logic [9:0]  irq_enable_model = '0;
   int          irq_enable_age = 0;
   longint      apb_release_edge = 0;
-  bit          case_loaded = 0;
+  int          case_number = 0;
+  longint      case_limit = 0;
 
   // Layer enables as the APB writes leave them
   logic [3:0]  working_enable = '0;
@@ -473,7 +474,7 @@
       default: ;
     endcase
     case (address[4:0])
-      5'h00: return 32'h0000_000F;
+      5'h00: return 32'h0000_003F;
       5'h04: return 32'h0FFF_07FF;
       5'h08: return 32'h0FFF_07FF;
       5'h0C: return 32'h1FFF_0FFF;
@@ -631,7 +632,7 @@
         @(negedge clk);
 
       // APB reset right after sync_line 1, with the first access waiting in it
-      if (test_name == "apb_reset" && frame == 1 && line == 1) begin
+      if (run_kind == "apb_reset" && frame == 1 && line == 1) begin
         bit first = 1;
         fork
           pulse_apb_reset(8);
@@ -681,7 +682,8 @@
 
   // Frames that start without waiting for the previous one
   function automatic bit early_start(int frame);
-    return test_name == "sync" && (frame == 5 || frame == 6);
+    return (test_name == "sync" && (frame == 5 || frame == 6)) ||
+           (test_name == "blend_commit" && frame > 0);
   endfunction
 
   // Wait for every output and action of the earlier frames
@@ -720,7 +722,7 @@
         @(negedge pclk);
 
       // Core reset with a commit pending
-      if (test_name == "core_reset" && frame == 4) begin
+      if (run_kind == "core_reset" && frame == 4) begin
         assert_core_reset();
         wait_cycle(cycle + 32);
         release_core_reset();
@@ -732,7 +734,7 @@
       @(negedge clk);
 
       // APB reset shortly before the frame start
-      if (test_name == "apb_reset" && (frame == 2 || frame == 4 || frame == 6)) begin
+      if (run_kind == "apb_reset" && (frame == 2 || frame == 4 || frame == 6)) begin
         longint target = cycle + (frame == 2 ? 48 : frame == 4 ? 28 : 20);
         fork
           pulse_apb_reset(8);
@@ -742,7 +744,7 @@
 
       if (test_name == "banks" && frame == 0 && irq)
         report_error("banks: irq high before frame 0");
-      discard = test_name == "core_reset" && frame == 1;
+      discard = run_kind == "core_reset" && frame == 1;
       pulse_sync_frame(frame, 1);
     end else begin
       $display("frame %0d at cycle %0d: %0d sync lines every %0d cycles, %0d lines of %0d pixels%s", frame,
@@ -751,7 +753,7 @@
         finish_failed($sformatf("frame %0d starts early and cannot have actions before it", frame));
       wait_cycle(last_line_cycle + 16);
       pulse_sync_frame(frame, 1);
-      if (frame == 5) begin
+      if (test_name == "sync" && frame == 5) begin
         wait_cycle(last_line_cycle + 48);
         pulse_sync_frame(frame, 0);
       end
@@ -777,7 +779,7 @@
       pulse_sync_line(frame);
 
       // Core reset in mid-frame, ending right before sync_line 2
-      if (test_name == "core_reset" && frame == 1 && line == 1) begin
+      if (run_kind == "core_reset" && frame == 1 && line == 1) begin
         longint fall = cycle - 1 + 64;
         longint rise = start + plan.blank + 2 * plan.period - 4;
         if (rise < fall + 8)
@@ -800,32 +802,55 @@
       wait_cycle(start + plan.blank + plan.lines * plan.period);
   endtask
 
-  // Watchdog over the whole run
+  // Watchdog over each case
   initial begin
-    longint limit = 100000;
+    int number;
 
-    wait (case_loaded);
-    foreach (frames[frame])
-      limit += frames[frame].blank + frames[frame].lines * frames[frame].period + WATCHDOG_MARGIN;
-    limit += 40 * actions.size();
-    wait_cycle(limit);
-    finish_failed($sformatf("watchdog: run not finished at cycle %0d", cycle));
+    number = 0;
+    forever begin
+      @(negedge clk);
+      if (case_number != number)
+        number = case_number;
+      else if (number > 0 && cycle >= case_limit)
+        finish_failed($sformatf("watchdog: case not finished at cycle %0d", cycle));
+    end
   end
 
-  // Case flow
-  initial begin
-    string name;
+  // Reset both domains and clear the bench's own state before the next case
+  task automatic restart_case();
+    @(negedge clk);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    discard = 1'b0;
+    apb_release_edge = 0;
+    working_enable = '0;
+    committed_enable = '0;
+    active_may_enable = '0;
+    commit_pending = 0;
+    reload_possible = 0;
+    commit_load_cycle = -1;
+    monitor.restart();
+    $display("both resets asserted at cycle %0d", cycle);
+  endtask
+
+  // Load a case and set its watchdog limit
+  task automatic start_case(string name);
+    longint limit = 100000;
 
-    if (!$value$plusargs("test=%s", name))
-      name = "workload";
     load_case(name);
-    case_loaded = 1;
+    foreach (frames[frame])
+      limit += frames[frame].blank + frames[frame].lines * frames[frame].period + WATCHDOG_MARGIN;
+    limit += 40 * actions.size();
+    case_limit = cycle + limit;
+    case_number++;
     $display("test %s: %0d frames, %0d APB actions, %0d expected pixels", name, frames.size(),
              actions.size(), expected.size());
     slow_fetch = name == "stream";
     random_ready = name == "stream";
+  endtask
 
-    // Reset both domains
+  // Run one case from the release of both resets
+  task automatic run_case(string name);
     repeat (30)
       @(negedge clk);
     rst_n = 1'b1;
@@ -847,7 +872,7 @@
       finish_failed("after the last frame");
 
     // Throughput figure
-    if (name == "workload") begin
+    if (run_kind == "workload") begin
       $display("FIGURE cycles_per_pixel %0.4f", worst_rate);
       $display("worst line: frame %0d line %0d, worst latency %0d cycles", worst_rate_frame,
                worst_rate_line, worst_latency);
@@ -867,6 +892,25 @@
              frame_windows, bridged_windows, held_windows);
     $display("line request check: %0d windows after a reset, %0d layer cycles watched", reset_windows,
              watched_cycles);
+    $display("test %s passed at cycle %0d", name, cycle);
+  endtask
+
+  // Case flow, each case of the +test list from a reset of both domains
+  initial begin
+    string list;
+    string names[$];
+
+    if (!$value$plusargs("test=%s", list))
+      list = "workload";
+    split_names(list, names);
+    if (names.size() == 0)
+      finish_failed("no case named in +test");
+    foreach (names[index]) begin
+      if (index > 0)
+        restart_case();
+      start_case(names[index]);
+      run_case(names[index]);
+    end
     $display("BENCH PASS");
     $finish;
   end
diff -ruN base/tb/jericho_scl_tb_pkg.sv src/tb/jericho_scl_tb_pkg.sv
--- base/tb/jericho_scl_tb_pkg.sv	2026-12-21 03:29:10.746284946 +0000
+++ src/tb/jericho_scl_tb_pkg.sv	2026-12-21 03:36:04.302957609 +0000
@@ -33,6 +33,7 @@
 
   // case contents
   string       test_name = "workload";
+  string       run_kind = "workload";
   word_queue_t layer_image[4];
   apb_action_t actions[$];
   frame_plan_t frames[$];
@@ -82,7 +83,7 @@
 
   // End the run as failed; nothing may print after this
   task automatic finish_failed(string reason);
-    $display("BENCH FAIL %s (%0d errors)", reason, error_count);
+    $display("BENCH FAIL %s: %s (%0d errors)", test_name, reason, error_count);
     $finish;
     forever
       #1ns;
@@ -107,6 +108,27 @@
     return 3;
   endfunction
 
+  // Cases that repeat a release run with blend modes set take that run's special handling
+  function automatic string kind_of(string name);
+    case (name)
+      "blend_workload": return "workload";
+      "blend_core_reset": return "core_reset";
+      "blend_apb_reset": return "apb_reset";
+      default: return name;
+    endcase
+  endfunction
+
+  // Split a comma-separated list of case names
+  function automatic void split_names(string list, ref string names[$]);
+    int first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        if (index > first)
+          names.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endfunction
+
   // Load every file of the case
   task automatic load_case(string name);
     word_queue_t config_words;
@@ -115,6 +137,14 @@
     int          expect_words;
 
     test_name = name;
+    run_kind = kind_of(name);
+    actions.delete();
+    frames.delete();
+    frame_started = -1;
+    worst_rate = 0.0;
+    worst_rate_frame = -1;
+    worst_rate_line = -1;
+    worst_latency = 0;
     for (int layer = 0; layer < 4; layer++) begin
       layer_image[layer] = read_words($sformatf("tests/cases/%s/layer%0d.hex", name, layer));
       if (layer_image[layer].size() < 2 ||
diff -ruN base/tb/output_checker.sv src/tb/output_checker.sv
--- base/tb/output_checker.sv	2026-12-21 03:29:10.746371953 +0000
+++ src/tb/output_checker.sv	2026-12-21 03:36:04.303515840 +0000
@@ -31,6 +31,17 @@
     discarded = 0;
   end
 
+  // Start over for the next case of the run
+  function automatic void restart();
+    frame = 0;
+    pixel = 0;
+    primary_alive = 1;
+    alternative_alive = 1;
+    frame_errors = 0;
+    frames_done = 0;
+    discarded = 0;
+  endfunction
+
   // Skip frames that expect no output
   function automatic void skip_empty_frames();
     while (frame < frames.size() && frames[frame].width * frames[frame].out_lines == 0) begin
@@ -59,7 +70,7 @@
       latency = cycle - sync_line_cycle[frame][line];
       if (latency > worst_latency)
         worst_latency = latency;
-      if (test_name == "workload" && latency > 4 * width + 64)
+      if (run_kind == "workload" && latency > 4 * width + 64)
         report_error($sformatf("frame %0d line %0d last beat %0d cycles after its sync_line, limit %0d",
                                frame, line, latency, 4 * width + 64));
     end
diff -ruN base/model/gen_cases.py src/model/gen_cases.py
--- base/model/gen_cases.py	2026-12-21 09:04:41.805056244 +0000
+++ src/model/gen_cases.py	2026-12-21 09:11:26.132648980 +0000
@@ -90,9 +90,9 @@
 
 
 def layer_writes(layer, x0, y0, width, height, source, hstep, vstep=0x10000, hmode=0, vmode=2,
-                 enable=1, hoffset=0, srcx0=0, when=BEFORE):
+                 enable=1, hoffset=0, srcx0=0, blend=scl.BLEND_COVERAGE, when=BEFORE):
     fields = {
-        scl.LAYER_CTRL: vmode << 2 | hmode << 1 | enable,
+        scl.LAYER_CTRL: layer_control(hmode, vmode, enable, blend),
         scl.WIN_POS: y0 << 16 | x0,
         scl.WIN_SIZE: height << 16 | width,
         scl.SRC_SIZE: source[1] << 16 | source[0],
@@ -104,6 +104,15 @@
     return [write(scl.layer_register(layer, offset), value, when) for offset, value in fields.items()]
 
 
+def layer_control(hmode=0, vmode=2, enable=1, blend=scl.BLEND_COVERAGE):
+    return blend << 4 | vmode << 2 | hmode << 1 | enable
+
+
+def mode_write(layer, blend, hmode=0, vmode=2, enable=1, when=BEFORE, error=False):
+    return write(scl.layer_register(layer, scl.LAYER_CTRL), layer_control(hmode, vmode, enable, blend), when,
+                 error=error)
+
+
 def disable_layer(layer, when=BEFORE):
     return [write(scl.layer_register(layer, scl.LAYER_CTRL), 0, when)]
 
@@ -157,6 +166,38 @@
     return words.astype(np.uint32)
 
 
+def premultiply(image):
+    """The same image with every colour channel scaled by its alpha, rounded to nearest."""
+    words = image.astype(np.int64)
+    alpha = words >> 24
+    result = alpha << 24
+    for shift in (16, 8, 0):
+        result |= ((words >> shift & 0xFF) * alpha + 127) // 255 << shift
+    return result.astype(np.uint32)
+
+
+def with_alpha(image, seed, low, high):
+    """The same colours with a random alpha from low to high."""
+    rng = np.random.default_rng(seed)
+    alpha = rng.integers(low, high + 1, size=image.shape).astype(np.uint32)
+    return (image & 0x00FFFFFF) | alpha << 24
+
+
+def overshoot_image(seed, width, height):
+    """Premultiplied image of opaque dark pixels among translucent bright ones.
+
+    The negative lobes of a sharpening filter take alpha from a translucent pixel's opaque neighbours more than
+    colour, so the filtered colour exceeds the filtered alpha on either pass."""
+    rng = np.random.default_rng(seed)
+    alpha = rng.integers(60, 256, size=(height, width))
+    colour = [alpha * rng.integers(160, 256, size=(height, width)) // 255 for _ in range(3)]
+    dark = rng.random((height, width)) < 0.4
+    alpha = np.where(dark, 255, alpha)
+    colour = [np.where(dark, rng.integers(0, 24, size=(height, width)), c) for c in colour]
+    words = alpha << 24 | colour[0] << 16 | colour[1] << 8 | colour[2]
+    return words.astype(np.uint32)
+
+
 # case builder
 
 class Frame:
@@ -168,6 +209,9 @@
         self.width = 0
         self.outputs = []
         self.alt = False
+        self.clamped = [0] * scl.NUM_LAYERS
+        self.carried = [0] * scl.NUM_LAYERS
+        self.band = [0] * scl.NUM_LAYERS
 
 
 class Case:
@@ -197,6 +241,9 @@
         """Run one frame in every world and record its actions and expected output."""
         tagged = sorted(tagged, key=lambda action: action.when)
         frame = Frame(list(before) + tagged, blank, period, lines)
+        clamped = list(self.worlds[0].clamped)
+        carried = list(self.worlds[0].carried)
+        band = list(self.worlds[0].band)
         pulses = pulses or ["normal"] * lines
         after_pulse = after_pulse or {}
 
@@ -258,11 +305,23 @@
         if alternative and frame.outputs[0] == frame.outputs[1]:
             raise AssertionError(f"{self.name}: frame {len(self.frames)} outcomes do not differ")
         frame.alt = bool(alternative)
+
+        # clamped channels of the first outcome
+        frame.clamped = [now - earlier for now, earlier in zip(worlds[0].clamped, clamped)]
+        frame.carried = [now - earlier for now, earlier in zip(worlds[0].carried, carried)]
+        frame.band = [now - earlier for now, earlier in zip(worlds[0].band, band)]
         if skip:
             frame.outputs = [[] for _ in frame.outputs]
         self.frames.append(frame)
         return frame
 
+    def clamped(self):
+        return sum(sum(frame.clamped) for frame in self.frames), sum(sum(frame.carried) for frame in self.frames)
+
+    def band(self):
+        # band channels by blend step
+        return [sum(frame.band[level] for frame in self.frames) for level in range(scl.NUM_LAYERS)]
+
     def cycles(self):
         total = 0
         for frame in self.frames:
@@ -315,25 +374,35 @@
 
 # runs
 
-def workload():
+def workload_case(name, modes=(scl.BLEND_COVERAGE,) * 4):
     width = 720
     sources = [(480, 6), (1080, 7), (640, 8), (300, 8)]
-    case = Case("workload", images(*sources, seed=1))
+    layers = images(*sources, seed=1)
+
+    # premultiplied layers get premultiplied sources
+    for layer, mode in enumerate(modes):
+        if mode == scl.BLEND_PREMULTIPLIED:
+            layers[layer] = premultiply(layers[layer])
+    case = Case(name, layers)
     setup = []
     for layer in range(4):
         setup += coefficient_writes(layer, False, BICUBIC)
     for layer in range(2):
         setup += coefficient_writes(layer, True, BICUBIC)
     setup += frame_writes(width, 8, 0x203040)
-    setup += layer_writes(0, 0, 0, width, 8, sources[0], step(480, width), 0xC000)
-    setup += layer_writes(1, 0, 0, width, 8, sources[1], 0x18000, 0xB000)
-    setup += layer_writes(2, 0, 0, width, 8, sources[2], step(640, width), 0xE000, vmode=1)
-    setup += layer_writes(3, 100, 1, 400, 7, sources[3], 0xC000, vmode=0)
+    setup += layer_writes(0, 0, 0, width, 8, sources[0], step(480, width), 0xC000, blend=modes[0])
+    setup += layer_writes(1, 0, 0, width, 8, sources[1], 0x18000, 0xB000, blend=modes[1])
+    setup += layer_writes(2, 0, 0, width, 8, sources[2], step(640, width), 0xE000, vmode=1, blend=modes[2])
+    setup += layer_writes(3, 100, 1, 400, 7, sources[3], 0xC000, vmode=0, blend=modes[3])
     setup.append(commit())
     case.frame(setup, blank=6000, period=3000, lines=8)
     return case
 
 
+def workload():
+    return workload_case("workload")
+
+
 def vdown():
     width = 128
     sources = [(256, 12), (200, 10), (175, 9), (256, 6)]
@@ -767,7 +836,347 @@
     return case
 
 
-RUNS = [workload, vdown, up8, edges, stream, core_reset, apb_reset, coef, banks, drain, seam, sync]
+# blend mode runs
+
+COVERAGE = scl.BLEND_COVERAGE
+PREMULTIPLIED = scl.BLEND_PREMULTIPLIED
+OPAQUE = scl.BLEND_OPAQUE
+RESERVED = scl.BLEND_RESERVED
+
+
+def order(*layers):
+    """BLEND_ORDER from the bottom entry to the top one."""
+    return sum(layer << (2 * level) for level, layer in enumerate(layers))
+
+
+def blend_workload():
+    return workload_case("blend_workload", (COVERAGE, PREMULTIPLIED, PREMULTIPLIED, OPAQUE))
+
+
+def blend_modes():
+    width = 64
+    sources = [(48, 5), (40, 4), (30, 4), (20, 4)]
+    layers = images(*sources, seed=21)
+    layers[0] = premultiply(layers[0])
+    case = Case("blend_modes", layers)
+    timing = dict(blank=768, period=384, lines=4)
+    filters = [(0, 2), (1, 1), (0, 2), (0, 0)]
+
+    def modes(*codes, when=BEFORE):
+        return [mode_write(layer, code, *filters[layer], when=when) for layer, code in enumerate(codes)]
+
+    def read_controls(when):
+        return [read(scl.layer_register(layer, scl.LAYER_CTRL), when) for layer in range(4)]
+
+    # field read-back with byte strobes
+    control = scl.layer_register(1, scl.LAYER_CTRL)
+    strobes = [
+        write(control, 0xFFFFFFFF), read(control),
+        write(control, 0x00000000, strobe=0b1110), read(control),
+        write(control, 0xFFFFFF17, strobe=0b0001), read(control),
+        write(control, 0x0000002B, strobe=0b0000), read(control),
+        write(control, 0x000000E5), read(control),
+    ]
+
+    setup = []
+    for layer in range(4):
+        setup += coefficient_writes(layer, False, BICUBIC)
+    setup += coefficient_writes(0, True, BICUBIC) + coefficient_writes(2, True, BICUBIC)
+    setup += strobes
+    setup += frame_writes(width, 4, 0x6080A0)
+    setup += layer_writes(0, 0, 0, 64, 4, sources[0], step(48, 64), 0xC000, blend=PREMULTIPLIED)
+    setup += layer_writes(1, 10, 0, 40, 4, sources[1], 0x10000, 0xC000, hmode=1, vmode=1, blend=PREMULTIPLIED)
+    setup += layer_writes(2, 30, 1, 30, 3, sources[2], 0x10000, 0x10000)
+    setup += layer_writes(3, 20, 0, 20, 4, sources[3], 0x10000, vmode=0)
+    setup.append(commit())
+    tagged = read_controls(1)
+    case.frame(setup, tagged=tagged, **timing)
+    assert [action.data for action in strobes[1::2]] == [0x3F, 0x3F, 0x17, 0x17, 0x25]
+    assert [action.data for action in tagged] == [0x19, 0x17, 0x09, 0x01]
+
+    # opaque layers 1 and 3 overlapping, layer 3 above layer 1
+    second = [write(scl.BLEND_ORDER, order(1, 2, 3, 0))] + modes(COVERAGE, OPAQUE, PREMULTIPLIED, OPAQUE)
+    case.frame(second + [commit()], **timing)
+
+    # reserved code on layers 0 and 2, premultiplied layer 1 on top, refused while the commit is pending
+    third = [write(scl.BLEND_ORDER, order(0, 3, 2, 1))] + modes(RESERVED, PREMULTIPLIED, RESERVED, COVERAGE)
+    third += [commit(), mode_write(0, COVERAGE, *filters[0], error=True)]
+    tagged = read_controls(0)
+    case.frame(third, tagged=tagged, **timing)
+    assert [action.data >> 4 for action in tagged] == [RESERVED, PREMULTIPLIED, RESERVED, COVERAGE]
+
+    # premultiplied layer 1 listed twice, opaque layer 2 fetched but not listed
+    fourth = [write(scl.BLEND_ORDER, order(1, 0, 1, 3))] + modes(COVERAGE, PREMULTIPLIED, OPAQUE, OPAQUE)
+    case.frame(fourth + [commit()], **timing)
+    return case
+
+
+def blend_clamp():
+    width = 64
+    sources = [(64, 4), (64, 6), (32, 4), None]
+    layers = [overshoot_image(31, *sources[0]), overshoot_image(32, *sources[1]), make_image(33, *sources[2]), None]
+    case = Case("blend_clamp", layers)
+    timing = dict(blank=768, period=384, lines=4)
+
+    # layer 0 sharpens horizontally, layer 1 vertically after a horizontal copy
+    setup = coefficient_writes(0, False, SHARP) + coefficient_writes(0, True, SHARP)
+    setup += coefficient_writes(1, False, BICUBIC) + coefficient_writes(1, True, SHARP)
+    setup += coefficient_writes(2, False, BICUBIC)
+    setup += frame_writes(width, 4, 0xE0E8F0, blend_order=order(2, 0, 1, 3))
+    setup += layer_writes(0, 0, 0, 64, 4, sources[0], 0x10000, vmode=0, blend=PREMULTIPLIED)
+    setup += layer_writes(1, 8, 0, 48, 4, sources[1], 0x10000, 0x10000, blend=PREMULTIPLIED)
+    setup += layer_writes(2, 16, 0, 32, 4, sources[2], 0x10000, hmode=1, vmode=0)
+    setup += disable_layer(3)
+    setup.append(commit())
+    first = case.frame(setup, **timing)
+    assert first.clamped[0] > 0 and first.clamped[1] > 0
+
+    # bilinear in both passes keeps Cs <= As, so nothing clamps
+    smooth = layer_writes(0, 0, 0, 64, 4, sources[0], 0xC000, 0xC000, hmode=1, vmode=1, blend=PREMULTIPLIED)
+    smooth += layer_writes(1, 8, 0, 48, 4, sources[1], 0xC000, 0xC000, hmode=1, vmode=1, blend=PREMULTIPLIED)
+    second = case.frame(smooth + [commit()], **timing)
+    assert sum(second.clamped) == 0
+
+    # both passes sharpen at fractional steps
+    sharp = layer_writes(0, 0, 0, 64, 4, sources[0], 0xB000, 0xC000, blend=PREMULTIPLIED)
+    sharp += layer_writes(1, 8, 0, 48, 4, sources[1], 0xD000, 0x14000, blend=PREMULTIPLIED)
+    third = case.frame(sharp + [commit()], blank=768, period=640, lines=4)
+    assert third.clamped[0] > 0 and third.clamped[1] > 0
+
+    # sums from 65280 to 65535 and sums past 16 bits both reach the clamp
+    clamped, carried = case.clamped()
+    assert 0 < carried < clamped
+    return case
+
+
+def blend_opaque():
+    width = 64
+    sources = [(32, 4), (40, 4), (24, 3), (16, 4)]
+    layers = images(*sources, seed=41)
+    layers[2] = premultiply(layers[2])
+    case = Case("blend_opaque", layers)
+    timing = dict(blank=768, period=384, lines=4)
+
+    # layer 1 opaque in the middle, its window on lines 1 and 2 only
+    setup = []
+    for layer in range(4):
+        setup += coefficient_writes(layer, False, BICUBIC)
+    setup += coefficient_writes(0, True, BICUBIC) + coefficient_writes(1, True, BICUBIC)
+    setup += frame_writes(width, 4, 0x305070)
+    setup += layer_writes(0, 0, 0, 64, 4, sources[0], step(32, 64), 0xC000)
+    setup += layer_writes(1, 10, 1, 40, 2, sources[1], 0x10000, 0xC000, blend=OPAQUE)
+    setup += layer_writes(2, 20, 0, 30, 4, sources[2], step(24, 30), vmode=0, blend=PREMULTIPLIED)
+    setup += layer_writes(3, 0, 0, 16, 4, sources[3], 0x10000, vmode=0)
+    setup.append(commit())
+    case.frame(setup, **timing)
+
+    # opaque layer 1 on top of a reserved-code layer 0 that covers the frame
+    top = [write(scl.BLEND_ORDER, order(0, 2, 3, 1))]
+    top += layer_writes(0, 0, 0, 64, 4, sources[0], step(32, 64), 0xC000, blend=RESERVED)
+    top += layer_writes(1, 10, 0, 40, 4, sources[1], 0x10000, 0xC000, blend=OPAQUE)
+    case.frame(top + [commit()], **timing)
+
+    # opaque at the bottom, with the reserved code, and above the middle
+    both = [write(scl.BLEND_ORDER, order(1, 0, 3, 2)), mode_write(1, RESERVED)]
+    both += layer_writes(0, 4, 1, 56, 3, sources[0], step(32, 56), 0xC000)
+    both += layer_writes(3, 24, 0, 32, 4, sources[3], step(16, 32), vmode=0, hmode=1, blend=OPAQUE)
+    case.frame(both + [commit()], **timing)
+
+    # opaque layers with no pixels: layer 2 past the frame edge, layer 3 dropped for lack of banks
+    hidden = layer_writes(2, 64, 0, 30, 4, sources[2], step(24, 30), vmode=0, blend=OPAQUE)
+    hidden += layer_writes(3, 0, 0, 64, 4, sources[3], step(16, 64), 0x10000, blend=OPAQUE)
+    tagged = [read(scl.STATUS, 3)]
+    case.frame(hidden + [commit()], tagged=tagged, **timing)
+    assert tagged[0].data == scl.dropped_bit(3)
+
+    # disabled opaque and premultiplied layers
+    disabled = [write(scl.STATUS, scl.dropped_bit(3))]
+    disabled += layer_writes(2, 20, 0, 30, 4, sources[2], step(24, 30), vmode=0, enable=0, blend=OPAQUE)
+    disabled += layer_writes(3, 24, 0, 32, 4, sources[3], step(16, 32), vmode=0, enable=0, blend=PREMULTIPLIED)
+    tagged = [read(scl.STATUS, 3)]
+    case.frame(disabled + [commit()], tagged=tagged, **timing)
+    assert tagged[0].data == 0
+    return case
+
+
+def blend_commit():
+    width = 64
+    sources = [(48, 4), (40, 4), (24, 4), None]
+    layers = images(*sources, seed=51)
+    layers[0] = with_alpha(layers[0], 510, 40, 215)
+    case = Case("blend_commit", layers)
+    timing = dict(blank=768, period=384, lines=4)
+    filters = [(0, 2), (1, 1), (0, 0)]
+    sequence = [
+        (COVERAGE, PREMULTIPLIED, OPAQUE),
+        (PREMULTIPLIED, OPAQUE, COVERAGE),
+        (RESERVED, COVERAGE, PREMULTIPLIED),
+        (COVERAGE, COVERAGE, COVERAGE),
+    ]
+
+    setup = coefficient_writes(0, False, BICUBIC) + coefficient_writes(0, True, BICUBIC)
+    setup += coefficient_writes(2, False, BICUBIC)
+    setup += frame_writes(width, 4, 0x8090A0, blend_order=order(0, 1, 3, 2))
+    setup += layer_writes(0, 0, 0, 64, 4, sources[0], step(48, 64), 0x10000, blend=sequence[0][0])
+    setup += layer_writes(1, 8, 0, 40, 4, sources[1], 0x10000, 0x10000, hmode=1, vmode=1, blend=sequence[0][1])
+    setup += layer_writes(2, 40, 1, 24, 3, sources[2], 0x10000, vmode=0, blend=sequence[0][2])
+    setup += disable_layer(3)
+    setup.append(commit())
+
+    # each frame commits the next modes on line 1, and the next frame starts during its last line
+    for index, codes in enumerate(sequence):
+        tagged = []
+        if index + 1 < len(sequence):
+            following = sequence[index + 1]
+            tagged += [mode_write(layer, following[layer], *filters[layer], when=1) for layer in range(3)]
+            tagged += [commit(1), read(scl.CTRL, 2), read(scl.layer_register(0, scl.LAYER_CTRL), 2)]
+        case.frame(setup if index == 0 else [], tagged=tagged, **timing)
+        if tagged:
+            assert tagged[-2].data == 1 and tagged[-1].data >> 4 == following[0]
+
+    # the first and the last pixel of each frame show its own modes
+    for earlier, later in zip(case.frames, case.frames[1:]):
+        assert earlier.outputs[0][0][0] != later.outputs[0][0][0]
+        assert earlier.outputs[0][-1][-1] != later.outputs[0][-1][-1]
+    return case
+
+
+def blend_core_reset():
+    width = 64
+    sources = [(40, 5), (32, 3), None, (40, 4)]
+    layers = images(*sources, seed=61)
+    layers[0] = premultiply(layers[0])
+    case = Case("blend_core_reset", layers)
+    timing = dict(blank=768, period=384, lines=4)
+    controls = [scl.layer_register(layer, scl.LAYER_CTRL) for layer in (0, 1, 3)]
+    setup = coefficient_writes(0, False, BICUBIC) + coefficient_writes(3, False, BICUBIC)
+    setup += coefficient_writes(0, True, BICUBIC)
+    setup += [write(scl.IRQ_ENABLE, scl.CORE_RESET)]
+    setup += frame_writes(width, 4, 0xC0A080)
+    setup += layer_writes(0, 0, 0, 64, 4, sources[0], 0xA000, 0x9000, blend=PREMULTIPLIED)
+    setup += layer_writes(1, 10, 1, 40, 3, sources[1], step(32, 40), 0x8000, hmode=1, vmode=1, blend=OPAQUE)
+    setup += layer_writes(3, 24, 0, 40, 4, sources[3], 0x10000, vmode=0, blend=RESERVED)
+    setup.append(commit())
+    case.frame(setup, **timing)
+
+    # core reset during line 1
+    case.frame(after_pulse={1: lambda world: world.reset_core()}, skip=True, **timing)
+
+    # the working modes stay, nothing is active
+    check = [read(scl.STATUS), read(scl.ACTIVE), read(scl.CTRL)] + [read(address) for address in controls]
+    check += [write(scl.STATUS, scl.CORE_RESET), read(scl.STATUS)]
+    case.frame(check, blank=768, period=384, lines=2)
+    assert check[0].data == scl.CORE_RESET and check[1].data == 0
+    assert [action.data >> 4 for action in check[3:6]] == [PREMULTIPLIED, OPAQUE, RESERVED]
+
+    # the same working registers committed again
+    case.frame([commit()], **timing)
+
+    # core reset while a commit of new modes is pending
+    change = [write(scl.BACKGROUND, 0x102030)]
+    change += [mode_write(0, OPAQUE), mode_write(1, PREMULTIPLIED, 1, 1), mode_write(3, COVERAGE, 0, 0)]
+    change += [commit(), mode_write(0, COVERAGE, error=True), read(controls[0]), read(scl.CTRL)]
+    case.frame(change, after_before=lambda world: world.reset_core(), **timing)
+    assert change[-2].data >> 4 == OPAQUE and change[-1].data == 1
+
+    check = [read(scl.STATUS), write(scl.STATUS, scl.CORE_RESET), read(scl.STATUS), read(scl.ACTIVE)]
+    check += [read(address) for address in controls]
+    case.frame(check, **timing)
+    assert check[0].data == scl.CORE_RESET and check[3].data == 0b1011
+    return case
+
+
+def blend_apb_reset():
+    width = 48
+    sources = [(32, 4), (24, 3), (20, 3), (16, 3)]
+    layers = images(*sources, seed=71)
+    layers[1] = premultiply(layers[1])
+    case = Case("blend_apb_reset", layers)
+    timing = dict(blank=640, period=320, lines=3)
+
+    def configuration(variant):
+        writes = []
+        if variant == "A":
+            writes += frame_writes(width, 3, 0x102030)
+            writes += layer_writes(0, 0, 0, 48, 3, sources[0], step(32, 48), 0xAAAA, blend=OPAQUE)
+            writes += layer_writes(1, 8, 0, 30, 3, sources[1], step(24, 30), hmode=1, vmode=0, blend=PREMULTIPLIED)
+            writes += disable_layer(2) + disable_layer(3)
+        elif variant == "B":
+            writes += frame_writes(width, 3, 0x405060, blend_order=0x1B)
+            writes += layer_writes(0, 6, 0, 42, 3, sources[0], step(32, 42), 0x8000, blend=PREMULTIPLIED)
+            writes += layer_writes(1, 12, 1, 30, 2, sources[1], step(24, 30), hmode=1, vmode=0, blend=RESERVED)
+            writes += layer_writes(2, 0, 0, 48, 3, sources[2], step(20, 48), 0x8000, vmode=1)
+            writes += disable_layer(3)
+        elif variant == "C":
+            writes += frame_writes(width, 3, 0xF0E0D0)
+            writes += layer_writes(0, 0, 0, 48, 3, sources[0], step(32, 48), 0xC000, hmode=1, vmode=1)
+            writes += disable_layer(1) + disable_layer(2)
+            writes += layer_writes(3, 16, 0, 32, 3, sources[3], 0x8000, 0xC000, blend=OPAQUE)
+        elif variant == "D":
+            writes += frame_writes(width, 3, 0xF0E0D0)
+            writes += layer_writes(0, 0, 0, 48, 3, sources[0], step(32, 48), 0xC000, hmode=1, vmode=1,
+                                   blend=PREMULTIPLIED)
+            writes += layer_writes(1, 0, 1, 24, 2, sources[1], 0x10000, vmode=0, blend=PREMULTIPLIED)
+            writes += disable_layer(2)
+            writes += layer_writes(3, 10, 0, 32, 3, sources[3], 0x8000, 0xC000)
+        elif variant == "E":
+            writes += frame_writes(width, 3, 0x102030)
+            writes += layer_writes(0, 0, 0, 48, 3, sources[0], step(32, 48), 0xAAAA, blend=PREMULTIPLIED)
+            writes += layer_writes(1, 0, 0, 48, 3, sources[1], step(24, 48), hmode=1, vmode=0, blend=OPAQUE)
+            writes += disable_layer(2)
+            writes += layer_writes(3, 30, 1, 18, 2, sources[3], 0xE000, 0x8000, hmode=1, vmode=1, blend=RESERVED)
+        return writes + [commit()]
+
+    # the mode field is read first, in the first cycle after the reset
+    def reset_values(when):
+        addresses = [scl.layer_register(0, scl.LAYER_CTRL), scl.layer_register(1, scl.LAYER_CTRL), scl.BLEND_ORDER,
+                     scl.CTRL, scl.STATUS, scl.IRQ_ENABLE, scl.FRAME_SIZE, scl.BACKGROUND,
+                     scl.layer_register(3, scl.LAYER_CTRL)]
+        return [read(address, when) for address in addresses]
+
+    def taken(world):
+        world.frame_start()
+        world.reset_apb()
+
+    def not_taken(world):
+        world.reset_apb()
+        world.frame_start()
+
+    setup = []
+    for layer in range(4):
+        setup += coefficient_writes(layer, False, BICUBIC) + coefficient_writes(layer, True, BICUBIC)
+    setup += [write(scl.IRQ_ENABLE, 0x3FF)]
+    case.frame(setup + configuration("A"), **timing)
+
+    # reset in mid-frame: the core keeps its modes for lines 1 and 2, the working fields read 0
+    tagged = reset_values(1) + [read(scl.ACTIVE, 2)]
+    case.frame(tagged=tagged, after_pulse={1: lambda world: world.reset_apb()}, **timing)
+    assert tagged[0].data == 0 and tagged[1].data == 0 and tagged[-1].data == 0b0011
+
+    # reset around a frame start with a commit of new modes pending
+    case.frame(configuration("B"), tagged=reset_values(0), start=taken, alternative=not_taken, **timing)
+
+    # byte lanes on the mode field
+    control = scl.layer_register(3, scl.LAYER_CTRL)
+    steady = configuration("C")
+    steady = steady[:-1] + [
+        write(control, 0x00000000, strobe=0b1110),
+        read(control),
+        write(control, 0xFFFFFF11, strobe=0b0001),
+        read(control),
+        write(control, layer_control(0, 2, 1, OPAQUE), strobe=0b0001),
+    ] + steady[-1:]
+    case.frame(steady, **timing)
+    assert steady[-5].data == 0x29 and steady[-3].data == 0x11
+
+    case.frame(configuration("D"), tagged=reset_values(0), start=taken, alternative=not_taken, **timing)
+    case.frame(configuration("A"), **timing)
+    case.frame(configuration("E"), tagged=reset_values(0), start=taken, alternative=not_taken, **timing)
+    return case
+
+
+RUNS = [workload, vdown, up8, edges, stream, core_reset, apb_reset, coef, banks, drain, seam, sync,
+        blend_workload, blend_modes, blend_clamp, blend_opaque, blend_commit, blend_core_reset, blend_apb_reset]
 
 
 def main():
@@ -786,7 +1195,12 @@
         lines = sum(len(frame.outputs[0]) for frame in case.frames)
         cycles = case.cycles()
         total += cycles
-        print(f"{case.name:12s} frames {len(case.frames):2d}  output lines {lines:3d}  cycles {cycles:7d}")
+        clamped, carried = case.clamped()
+        band = case.band()
+        print(f"{case.name:16s} frames {len(case.frames):2d}  output lines {lines:3d}  cycles {cycles:7d}  "
+              f"clamped channels {clamped:5d} ({sum(band)} in the band, {carried} past 16 bits)")
+        if sum(band):
+            print(f"{'':16s} band channels by blend step {' '.join(f'{count:4d}' for count in band)}")
     print(f"total cycles {total}")
 
 
diff -ruN base/model/scl_model.py src/model/scl_model.py
--- base/model/scl_model.py	2026-12-21 09:04:41.805125417 +0000
+++ src/model/scl_model.py	2026-12-21 09:11:26.132264577 +0000
@@ -6,6 +6,7 @@
 UNITY = 128
 FILTER_ROUND = 64
 BLEND_ROUND = 127
+BLEND_LIMIT = 255
 
 # register map
 CTRL = 0x000
@@ -30,7 +31,7 @@
 
 FRAME_MASKS = {FRAME_SIZE: 0x0FFF07FF, BACKGROUND: 0x00FFFFFF, BLEND_ORDER: 0xFF}
 LAYER_MASKS = {
-    LAYER_CTRL: 0xF,
+    LAYER_CTRL: 0x3F,
     WIN_POS: 0x0FFF07FF,
     WIN_SIZE: 0x0FFF07FF,
     SRC_SIZE: 0x1FFF0FFF,
@@ -51,6 +52,16 @@
 VMODE_BILINEAR = 1
 VMODE_FOUR_TAP = 2
 
+# blend modes (code 3 is reserved and composes as opaque)
+BLEND_COVERAGE = 0
+BLEND_PREMULTIPLIED = 1
+BLEND_OPAQUE = 2
+BLEND_RESERVED = 3
+OPAQUE_MODES = (BLEND_OPAQUE, BLEND_RESERVED)
+
+# A premultiplied sum reaches the clamp from this value on, because 65280 / 255 = 256.
+CLAMP_SUM = 256 * 255
+
 
 def layer_register(layer, offset):
     return LAYER_BASE + LAYER_STRIDE * layer + offset
@@ -143,10 +154,20 @@
     return apply_filter(taps, weights)
 
 
-def blend(destination, source):
-    # destination (n, 3) RGB, source (n, 4) ARGB
+def blend_sum(destination, source, mode=BLEND_COVERAGE):
+    # rounded sum ahead of the division by 255, destination (n, 3) RGB and source (n, 4) ARGB
     alpha = source[:, :1]
-    return (source[:, 1:] * alpha + destination * (255 - alpha) + BLEND_ROUND) // 255
+    colour = source[:, 1:]
+    if mode in OPAQUE_MODES:
+        alpha = np.full_like(alpha, 255)
+    factor = 255 if mode == BLEND_PREMULTIPLIED else alpha
+    return colour * factor + destination * (255 - alpha) + BLEND_ROUND
+
+
+def blend(destination, source, mode=BLEND_COVERAGE):
+    # The limit applies in every mode but only a premultiplied sum can pass it. The result keeps eight bits, as
+    # the output word does, so a missing clamp wraps.
+    return np.minimum(blend_sum(destination, source, mode) // 255, BLEND_LIMIT) & 0xFF
 
 
 # configuration
@@ -158,6 +179,7 @@
         self.enable = control & 1
         self.hmode = control >> 1 & 1
         self.vmode = min(control >> 2 & 3, VMODE_FOUR_TAP)
+        self.blend_mode = control >> 4 & 3
         position = registers.get(WIN_POS, 0)
         self.x0 = position & 0x7FF
         self.y0 = position >> 16 & 0xFFF
@@ -212,6 +234,9 @@
             if image is not None and image.size:
                 self.images[layer] = split_argb(image)
         self.coefficients = [None] * 128
+        self.clamped = [0] * NUM_LAYERS
+        self.carried = [0] * NUM_LAYERS
+        self.band = [0] * NUM_LAYERS
         self.reset_apb()
         self.reset_core()
 
@@ -445,6 +470,14 @@
 
     # line composition
 
+    def count_clamps(self, layer, level, total):
+        # channels whose sum passes the clamp, those of them past 16 bits, and the band between by blend step
+        clamped = total >= CLAMP_SUM
+        carried = total >= 1 << 16
+        self.clamped[layer] += int(np.count_nonzero(clamped))
+        self.carried[layer] += int(np.count_nonzero(carried))
+        self.band[level] += int(np.count_nonzero(clamped & ~carried))
+
     def compose_line(self, line):
         frame = self.active_frame
 
@@ -467,7 +500,8 @@
             if layer in rows:
                 setting = self.active_layers[layer]
                 span = slice(setting.x0, setting.x0 + setting.eff_width)
-                output[span] = blend(output[span], rows[layer])
+                self.count_clamps(layer, level, blend_sum(output[span], rows[layer], setting.blend_mode))
+                output[span] = blend(output[span], rows[layer], setting.blend_mode)
 
         # windows whose last row was this line
         for window in self.windows:
diff -ruN base/model/test_model.py src/model/test_model.py
--- base/model/test_model.py	2026-12-21 09:04:41.805171049 +0000
+++ src/model/test_model.py	2026-12-21 09:12:24.260884340 +0000
@@ -11,7 +11,14 @@
 import scl_model as scl
 from gen_cases import BICUBIC, coefficient_address
 
-FAULTS = {"filter": ("FILTER_ROUND", 63), "blend": ("BLEND_ROUND", 128)}
+FAULTS = {
+    "filter": ("FILTER_ROUND", 63),
+    "blend": ("BLEND_ROUND", 128),
+    "clamp": ("BLEND_LIMIT", 511),
+    "opaque": ("OPAQUE_MODES", ()),
+    "reserved": ("OPAQUE_MODES", (scl.BLEND_OPAQUE,)),
+    "band": ("CLAMP_SUM", 255 * 255),
+}
 
 
 def gray(values, alpha=255):
@@ -97,6 +104,52 @@
     return scl.blend(destination, source).tolist() == expected
 
 
+def check_premultiplied():
+    destination = np.array([
+        [200, 100, 0],
+        [200, 100, 0],
+        [10, 20, 30],
+        [0, 255, 64],
+        [0, 0, 0],
+    ], dtype=np.int64)
+    source = np.array([
+        [0, 0, 0, 0],         # transparent zero keeps Cd
+        [255, 1, 2, 3],       # As = 255 gives Cs
+        [128, 64, 0, 128],    # Cs + Cd*127/255 is 68.98, 9.96 and 142.94
+        [1, 1, 0, 1],         # Cs + Cd*254/255 is 1.00, 254.00 and 64.75
+        [100, 100, 7, 0],     # Cs <= As over black is Cs itself
+    ], dtype=np.int64)
+    expected = [[200, 100, 0], [1, 2, 3], [69, 10, 143], [1, 254, 65], [100, 7, 0]]
+    return scl.blend(destination, source, scl.BLEND_PREMULTIPLIED).tolist() == expected
+
+
+def check_premultiplied_clamp():
+    # sums of 65279, 65280 and 65407, then two sums past 16 bits
+    destination = np.array([[127, 128, 255], [255, 255, 255], [3, 4, 255]], dtype=np.int64)
+    source = np.array([
+        [254, 255, 255, 255],
+        [0, 255, 128, 0],
+        [255, 255, 255, 255],   # As = 255 never clamps
+    ], dtype=np.int64)
+    result = scl.blend(destination, source, scl.BLEND_PREMULTIPLIED).tolist()
+    total = scl.blend_sum(destination, source, scl.BLEND_PREMULTIPLIED)
+    ok = result == [[255, 255, 255], [255, 255, 255], [255, 255, 255]]
+    ok &= total[0].tolist() == [65279, 65280, 65407]
+    ok &= int(np.count_nonzero(total >= scl.CLAMP_SUM)) == 4
+    ok &= int(np.count_nonzero(total >= 1 << 16)) == 2
+    return bool(ok)
+
+
+def check_opaque():
+    destination = np.array([[200, 100, 0], [9, 9, 9], [255, 255, 255]], dtype=np.int64)
+    source = np.array([[0, 1, 2, 3], [128, 250, 0, 77], [255, 0, 0, 0]], dtype=np.int64)
+    expected = [[1, 2, 3], [250, 0, 77], [0, 0, 0]]
+    opaque = scl.blend(destination, source, scl.BLEND_OPAQUE).tolist()
+    reserved = scl.blend(destination, source, scl.BLEND_RESERVED).tolist()
+    coverage = scl.blend(destination, source, scl.BLEND_COVERAGE).tolist()
+    return opaque == expected and reserved == expected and coverage != expected
+
+
 # block checks
 
 def unity_block(image):
@@ -178,6 +231,55 @@
     return bool(ok)
 
 
+def check_mode_register():
+    image = np.full((2, 4), 0xFF000000, dtype=np.uint32)
+    block = unity_block(image)
+    address = scl.layer_register(0, scl.LAYER_CTRL)
+    block.frame_start()
+
+    # field bits 5:4, byte lanes, reserved code read back as written
+    reads = []
+    for data, strobe in ((0xFFFFFFFF, 0xF), (0x00000000, 0xE), (0xFFFFFF17, 0x1), (0x00000000, 0x0),
+                         (0x00000031, 0x1)):
+        block.apb_write(address, data, strobe)
+        reads.append(block.apb_read(address))
+    ok = reads == [0x3F, 0x3F, 0x17, 0x17, 0x31]
+    ok &= block.working[address] >> 4 == scl.BLEND_RESERVED
+
+    # refused while a commit is pending, active only from the next frame start
+    block.apb_write(scl.CTRL, 1)
+    ok &= block.apb_write(address, 0x13) == 1 and block.apb_read(address) == 0x31
+    ok &= block.active_layers[0].blend_mode == scl.BLEND_COVERAGE
+    block.frame_start()
+    ok &= block.active_layers[0].blend_mode == scl.BLEND_RESERVED
+
+    # the APB reset clears the working field only, the core reset the active one only
+    block.reset_apb()
+    ok &= block.apb_read(address) == 0 and block.active_layers[0].blend_mode == scl.BLEND_RESERVED
+    block.apb_write(address, 0x11)
+    block.reset_core()
+    ok &= block.apb_read(address) == 0x11 and block.active_layers[0].blend_mode == scl.BLEND_COVERAGE
+    return bool(ok)
+
+
+def check_mode_held():
+    # a mode committed during a frame applies from the next frame start
+    image = np.full((2, 4), 0x80FF4000, dtype=np.uint32)
+    block = unity_block(image)
+    block.frame_start()
+    first = block.sync_line()
+    block.apb_write(scl.layer_register(0, scl.LAYER_CTRL), 0x13)
+    block.apb_write(scl.CTRL, 1)
+    second = block.sync_line()
+    block.frame_start()
+    third = block.sync_line()
+
+    # coverage weights red 0xFF by 128/255 over 0x10, premultiplied adds it at full weight
+    coverage = (255 * 128 + 0x10 * 127 + 127) // 255
+    premultiplied = min(255, (255 * 255 + 0x10 * 127 + 127) // 255)
+    return first == second and first[0] >> 16 == coverage and third[0] >> 16 == premultiplied
+
+
 def check_length_padding():
     image = (np.arange(40, dtype=np.uint32).reshape(2, 20) + 1) | 0xFF000000
     block = unity_block(image)
@@ -251,6 +353,67 @@
     return lines[3] == expected
 
 
+def check_scalar_modes():
+    # coverage, opaque and premultiplied twice from the bottom, reserved code unlisted, against plain loops
+    rng = np.random.default_rng(7)
+    images = [rng.integers(0, 1 << 32, size=(3, 20), dtype=np.uint64).astype(np.uint32) for _ in range(4)]
+    windows = [(0, 20, 0x03), (4, 16, 0x13), (10, 20, 0x23), (2, 9, 0x33)]
+    order = (0, 2, 1, 1)
+    block = scl.ScalerBlock(images)
+    block.apb_write(scl.FRAME_SIZE, 3 << 16 | 24)
+    block.apb_write(scl.BACKGROUND, 0xF0D0B0)
+    block.apb_write(scl.BLEND_ORDER, sum(layer << (2 * level) for level, layer in enumerate(order)))
+    for layer, (x0, width, control) in enumerate(windows):
+        block.apb_write(scl.layer_register(layer, scl.LAYER_CTRL), control)
+        block.apb_write(scl.layer_register(layer, scl.WIN_POS), x0)
+        block.apb_write(scl.layer_register(layer, scl.WIN_SIZE), 3 << 16 | width)
+        block.apb_write(scl.layer_register(layer, scl.SRC_SIZE), 3 << 16 | 20)
+        block.apb_write(scl.layer_register(layer, scl.HSTEP), 0x10000)
+    block.apb_write(scl.CTRL, 1)
+    block.frame_start()
+    lines = [block.sync_line() for _ in range(3)]
+
+    # bilinear at step 1.0 in vertical bypass copies the source pixel
+    expected = []
+    clamped = 0
+    for x in range(24):
+        colour = [0xF0, 0xD0, 0xB0]
+        for layer in order:
+            x0, width, control = windows[layer]
+            if not x0 <= x < min(x0 + width, 24):
+                continue
+            word = int(images[layer][2][x - x0])
+            alpha, source = word >> 24, [word >> 16 & 255, word >> 8 & 255, word & 255]
+            mode = control >> 4
+            if mode >= 2:
+                alpha = 255
+            factor = 255 if mode == 1 else alpha
+            sums = [source[c] * factor + colour[c] * (255 - alpha) + 127 for c in range(3)]
+            clamped += sum(total >= 65280 for total in sums)
+            colour = [min(255, total // 255) for total in sums]
+        expected.append(colour[0] << 16 | colour[1] << 8 | colour[2])
+    return lines[2] == expected and clamped > 0 and block.clamped[1] >= clamped
+
+
+def check_band_count():
+    # one premultiplied layer on blend step 2, over a background of 255, 22 and 128
+    words = [0xE2E3FEC8, 0x0001FFFF, 0xFEFFFFFF, 0x64FF0A0A]
+    block = unity_block(np.array([words], dtype=np.uint32))
+    block.frame_start()
+    block.apb_write(scl.BACKGROUND, 0xFF1680)
+    block.apb_write(scl.BLEND_ORDER, 0b11_00_10_01)
+    block.apb_write(scl.layer_register(0, scl.LAYER_CTRL), 0x13)
+    block.apb_write(scl.CTRL, 1)
+    block.frame_start()
+    line = block.sync_line()
+
+    # band sums 65407, 65535, 65407, 65407 and 65280; 70762, 97792 and 104677 pass 16 bits
+    ok = block.band == [0, 0, 5, 0]
+    ok &= block.clamped[0] == 8 and block.carried[0] == 3
+    ok &= line == [0xFFFFD7, 0xFFFFFF, 0xFFFFFF, 0xFF1758]
+    return bool(ok)
+
+
 CHECKS = [
     ("unity step at phase 0 copies pixels", check_unity),
     ("bilinear at phase 8 rounds half up", check_bilinear_half),
@@ -260,11 +423,18 @@
     ("first position for steps 0.5 and 2.0", check_first_position),
     ("hoffset and srcx0 shift the position", check_offsets),
     ("blend rounding at alpha 0, 255 and between", check_blend),
+    ("premultiplied blend rounding", check_premultiplied),
+    ("premultiplied clamp at a sum of 65280", check_premultiplied_clamp),
+    ("clamp band counted by blend step", check_band_count),
+    ("opaque and reserved codes ignore alpha", check_opaque),
     ("unity frame copies the source", check_frame_copy),
     ("registers, commit, coefficient protection", check_registers),
     ("bank drop and overrun", check_drop_and_overrun),
     ("wrong-length line padding", check_length_padding),
+    ("blend mode field, strobes and resets", check_mode_register),
+    ("committed mode held to the frame end", check_mode_held),
     ("composed line equals a scalar evaluation", check_scalar_line),
+    ("line in every mode equals a scalar evaluation", check_scalar_modes),
 ]
 
 
@@ -311,7 +481,7 @@
     print("fault injection")
     for fault in sorted(FAULTS):
         caught = with_fault(fault, False)
-        print(f"  {'ok  ' if caught else 'FAIL'} {fault} rounding fault caught by {caught} checks")
+        print(f"  {'ok  ' if caught else 'FAIL'} {fault} fault caught by {caught} checks")
         failures += not caught
 
     print("PASS" if failures == 0 else f"FAIL ({failures} failures)")
