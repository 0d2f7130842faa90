// Jericho-SCL top-level testbench
module jericho_scl_tb;
  import jericho_scl_tb_pkg::*;

  localparam int WATCHDOG_MARGIN = 40000;
  localparam int REQUEST_WINDOW_DELAY = 8;
  // A core reset this soon after a shadow load can lose the acknowledge, and the commit then loads again
  localparam int RELOAD_GUARD = 256;

  // Clocks and resets
  real         period_ns = 1.0;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  longint      cycle = 0;
  longint      pclk_cycle = 0;

  // Stimulus
  logic        sync_frame = 1'b0;
  logic        sync_line = 1'b0;
  logic        out_tready = 1'b1;
  logic        slow_fetch = 1'b0;
  logic        random_ready = 1'b0;

  // Design ports
  logic [3:0][127:0] layer_tdata;
  logic [3:0]        layer_tvalid;
  logic [3:0]        layer_tready;
  logic [3:0]        layer_tlast;
  logic [3:0]        layer_req_valid;
  logic [3:0]        layer_req_ready;
  logic [3:0][12:0]  layer_req_line;
  logic [23:0]       out_tdata;
  logic              out_tvalid;
  logic              out_tlast;
  logic              out_tuser;
  logic              psel;
  logic              penable;
  logic              pwrite;
  logic [11:0]       paddr;
  logic [31:0]       pwdata;
  logic [3:0]        pstrb;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;
  logic [7:0]        scan_out;

  // Run state
  int          frames_done;
  int          discarded;
  logic        discard = 1'b0;
  int          lines_sent[MAX_FRAMES];
  int          action_processes = 0;
  longint      frame_start_cycle = 0;
  longint      last_line_cycle = 0;
  logic [9:0]  irq_enable_model = '0;
  int          irq_enable_age = 0;
  longint      apb_release_edge = 0;
  bit          case_loaded = 0;

  // Layer enables as the APB writes leave them
  logic [3:0]  working_enable = '0;
  logic [3:0]  committed_enable = '0;
  logic [3:0]  active_may_enable = '0;
  bit          commit_pending = 0;
  bit          reload_possible = 0;
  longint      commit_load_cycle = -1;

  // Windows in which a disabled layer must not request a line
  logic [3:0]  request_watch = '0;
  logic [3:0]  request_carried = '0;
  logic [3:0]  request_bridged = '0;
  logic [3:0]  bridge_request = '0;
  int          bridge_line[4];
  longint      bridge_cycle[4];
  int          request_window_frame[4];
  int          sync_frame_pulses = 0;
  int          frame_windows = 0;
  int          reset_windows = 0;
  int          held_windows = 0;
  int          bridged_windows = 0;
  longint      watched_cycles = 0;
  bit          core_was_closed = 0;

  // Core clock from the period argument
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // APB clock, off the core clock's edges
  initial begin
    #1.37ns;
    forever #2.5ns pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  jericho_scl dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .layer0_tdata     (layer_tdata[0]),
    .layer0_tvalid    (layer_tvalid[0]),
    .layer0_tready    (layer_tready[0]),
    .layer0_tlast     (layer_tlast[0]),
    .layer0_req_valid (layer_req_valid[0]),
    .layer0_req_ready (layer_req_ready[0]),
    .layer0_req_line  (layer_req_line[0]),
    .layer1_tdata     (layer_tdata[1]),
    .layer1_tvalid    (layer_tvalid[1]),
    .layer1_tready    (layer_tready[1]),
    .layer1_tlast     (layer_tlast[1]),
    .layer1_req_valid (layer_req_valid[1]),
    .layer1_req_ready (layer_req_ready[1]),
    .layer1_req_line  (layer_req_line[1]),
    .layer2_tdata     (layer_tdata[2]),
    .layer2_tvalid    (layer_tvalid[2]),
    .layer2_tready    (layer_tready[2]),
    .layer2_tlast     (layer_tlast[2]),
    .layer2_req_valid (layer_req_valid[2]),
    .layer2_req_ready (layer_req_ready[2]),
    .layer2_req_line  (layer_req_line[2]),
    .layer3_tdata     (layer_tdata[3]),
    .layer3_tvalid    (layer_tvalid[3]),
    .layer3_tready    (layer_tready[3]),
    .layer3_tlast     (layer_tlast[3]),
    .layer3_req_valid (layer_req_valid[3]),
    .layer3_req_ready (layer_req_ready[3]),
    .layer3_req_line  (layer_req_line[3]),
    .out_tdata        (out_tdata),
    .out_tvalid       (out_tvalid),
    .out_tready       (out_tready),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser),
    .sync_frame       (sync_frame),
    .sync_line        (sync_line),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Fetch units
  for (genvar layer = 0; layer < 4; layer++) begin : fetch
    fetch_unit_model unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .layer     (layer),
      .slow      (slow_fetch),
      .cycle     (cycle),
      .req_valid (layer_req_valid[layer]),
      .req_ready (layer_req_ready[layer]),
      .req_line  (layer_req_line[layer]),
      .tdata     (layer_tdata[layer]),
      .tvalid    (layer_tvalid[layer]),
      .tready    (layer_tready[layer]),
      .tlast     (layer_tlast[layer])
    );
  end

  apb_master apb (
    .pclk    (pclk),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // Port state that the reset synchronisers must give: closed from the fourth edge that sees the
  // reset low up to the fourth edge that sees it high.
  logic [3:0] core_history = '0;
  logic [3:0] apb_history = '0;
  wire        core_open = core_history[2] && core_history[3];
  wire        apb_open = apb_history[2] && apb_history[3];
  wire        core_judged = cycle >= 3;
  wire        apb_judged = pclk_cycle >= 3;
  wire        irq_judged = pclk_cycle >= 6;

  output_checker monitor (
    .clk         (clk),
    .judged      (core_judged),
    .port_open   (core_open && core_judged),
    .cycle       (cycle),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .discard     (discard),
    .frames_done (frames_done),
    .discarded   (discarded)
  );

  // Output back-pressure
  always @(posedge clk)
    out_tready <= random_ready ? $urandom_range(3, 0) != 0 : 1'b1;

  // Core handshakes closed in reset
  always @(posedge clk) begin
    if (core_judged && !core_open) begin
      if (layer_tready != '0)
        report_error($sformatf("layer tready %b while the core port is closed at cycle %0d",
                               layer_tready, cycle));
      if (layer_req_valid != '0)
        report_error($sformatf("line request valid %b while the core port is closed at cycle %0d",
                               layer_req_valid, cycle));
      if (out_tvalid)
        report_error($sformatf("out_tvalid while the core port is closed at cycle %0d", cycle));
    end
    core_history <= {core_history[2:0], rst_n};
  end

  // APB handshakes closed in reset
  always @(posedge pclk) begin
    if (apb_judged && !apb_open && pready)
      report_error($sformatf("pready while the APB port is closed at pclk cycle %0d", pclk_cycle));
    if (irq_judged && irq && irq_enable_age >= 2)
      report_error($sformatf("irq with IRQ_ENABLE clear at pclk cycle %0d", pclk_cycle));
    if (!apb_history[3])
      irq_enable_model = '0;
    irq_enable_age = irq_enable_model == '0 ? irq_enable_age + 1 : 0;
    apb_history <= {apb_history[2:0], presetn};
  end

  // Line requests of disabled layers
  always @(posedge clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (!(request_watch[layer] || request_bridged[layer]) || !core_open)
        continue;
      watched_cycles++;
      if (layer_req_valid[layer] && request_carried[layer]) begin
        if (layer_req_ready[layer])
          request_carried[layer] = 1'b0;
      end else if (layer_req_valid[layer] && request_bridged[layer]) begin
        if (!bridge_request[layer]) begin
          bridge_request[layer] = 1'b1;
          bridge_line[layer] = int'(layer_req_line[layer]);
          bridge_cycle[layer] = cycle;
        end
      end else if (layer_req_valid[layer]) begin
        report_error($sformatf("layer %0d requests line %0d at cycle %0d, disabled %s", layer,
                               layer_req_line[layer], cycle, window_name(layer)));
        request_watch[layer] = 1'b0;
      end
    end

    // A core reset clears the active configuration, and a commit loaded just before it may load again
    if (core_judged && !core_open && !core_was_closed) begin
      reload_possible = commit_load_cycle >= 0 && cycle - commit_load_cycle < RELOAD_GUARD;
      active_may_enable = '0;
      reset_windows += 4;
      for (int layer = 0; layer < 4; layer++)
        request_window_frame[layer] = -1;
    end
    if (core_judged && !core_open) begin
      request_watch = '1;
      request_carried = '0;
      request_bridged = '0;
      bridge_request = '0;
    end
    core_was_closed = core_judged && !core_open;

    // Requests between sync_frame and the next window are judged when that window opens
    if (sync_frame) begin
      sync_frame_pulses++;
      request_bridged |= request_watch;
      request_watch = '0;
    end
  end

  // Wait until the core clock edge numbered target is next
  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Pulse a sync input for the next edge, called at a falling edge
  task automatic pulse_sync_frame(int frame, bit first);
    sync_frame = 1'b1;
    if (first) begin
      frame_started = frame;
      frame_start_cycle = cycle;
      sync_line_count[frame] = 0;
      lines_sent[frame] = 0;
    end
    @(negedge clk);
    sync_frame = 1'b0;
  endtask

  task automatic pulse_sync_line(int frame);
    sync_line = 1'b1;
    sync_line_cycle[frame][sync_line_count[frame]] = cycle;
    sync_line_count[frame]++;
    last_line_cycle = cycle;
    @(negedge clk);
    sync_line = 1'b0;
    lines_sent[frame]++;
  endtask

  // Core reset alone, falling at the next edge
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    $display("rst_n asserted at cycle %0d", cycle);
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    $display("rst_n released at cycle %0d, ports open from cycle %0d", cycle, cycle + 4);
  endtask

  // APB reset alone for a number of pclk cycles, released just after a pclk rising edge
  task automatic pulse_apb_reset(int length);
    presetn = 1'b0;
    apb_release_edge = -1;
    working_enable = '0;
    commit_pending = 0;
    $display("presetn asserted at cycle %0d", cycle);
    repeat (length)
      @(posedge pclk);
    @(negedge clk);
    presetn = 1'b1;
    apb_release_edge = apb.edge_count;
    $display("presetn released at cycle %0d", cycle);
  endtask

  // Follow the layer enables and commits of an accepted write
  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                     logic error);
    if (error || !strobe[0])
      return;
    if (address[11:7] == 5'b00010 && address[4:0] == 5'h00)
      working_enable[address[6:5]] = data[0];
    if (address == 12'h000 && data[0] && !commit_pending) begin
      commit_pending = 1;
      committed_enable = working_enable;
    end
  endfunction

  function automatic string layer_list(logic [3:0] layers);
    string text = "";
    for (int layer = 0; layer < 4; layer++)
      if (layers[layer])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", layer)};
    return text;
  endfunction

  function automatic string window_name(int layer);
    if (request_window_frame[layer] < 0)
      return "since the core reset";
    return $sformatf("in frame %0d", request_window_frame[layer]);
  endfunction

  // Watch the disabled layers of one frame until the next sync_frame. The delay from sync_frame to the
  // load cycle is not specified, so the window opens eight cycles after sync_frame, or after the last
  // output pixel of the previous frame if a line was still being composed. That is no earlier than the
  // fifth frame-start cycle for a delay of up to three cycles. A layer that was disabled in the frame
  // before as well is watched through the frame start, since it has no fill to abandon.
  task automatic watch_requests(int frame);
    int         pulses = sync_frame_pulses;
    logic [3:0] disabled;
    int         held = 0;
    int         bridged = 0;

    while (frames_done < frame)
      @(negedge clk);
    wait_cycle(cycle + REQUEST_WINDOW_DELAY);

    // A frame with two expectations may or may not have taken the commit, so count both enables
    if (frames[frame].alt != 0) begin
      active_may_enable |= committed_enable;
      commit_load_cycle = cycle;
    end else if (commit_pending) begin
      active_may_enable = working_enable;
      commit_pending = 0;
      commit_load_cycle = cycle;
    end
    if (reload_possible) begin
      active_may_enable |= committed_enable;
      reload_possible = 0;
    end
    disabled = ~active_may_enable;

    if (sync_frame_pulses != pulses) begin
      $display("frame %0d: next sync_frame came first, no request window", frame);
      return;
    end

    // Open or extend the windows
    for (int layer = 0; layer < 4; layer++) begin
      request_watch[layer] = disabled[layer];
      if (disabled[layer] && request_bridged[layer]) begin
        bridged++;
        if (bridge_request[layer]) begin
          report_error($sformatf("layer %0d requests line %0d at cycle %0d, disabled %s and in frame %0d",
                                 layer, bridge_line[layer], bridge_cycle[layer], window_name(layer),
                                 frame));
          request_watch[layer] = 1'b0;
        end
      end else if (disabled[layer]) begin
        request_carried[layer] = layer_req_valid[layer];
      end
      held += request_carried[layer] && disabled[layer];
      request_window_frame[layer] = frame;
    end
    request_bridged = '0;
    bridge_request = '0;
    frame_windows += $countones(disabled);
    held_windows += held;
    bridged_windows += bridged;
    if (disabled != '0)
      $display("frame %0d: disabled layers %s watched from cycle %0d, %0d from the frame before, %0d held",
               frame, layer_list(disabled), cycle, bridged, held);
  endtask

  // Register accesses of the bench's own
  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit expect_error);
    logic [31:0] unused;
    logic        error;

    apb.transfer(1'b1, address, data, strobe, unused, error);
    note_write(address, data, strobe, error);
    if (error != expect_error)
      report_error($sformatf("write of %03h got pslverr %0b, expected %0b", address, error, expect_error));
    if (!error && address == 12'h008)
      for (int index = 0; index < 10; index++)
        if (strobe[index / 8])
          irq_enable_model[index] = data[index];
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] expected_data);
    logic [31:0] data;
    logic        error;

    apb.transfer(1'b0, address, '0, '0, data, error);
    if (error)
      report_error($sformatf("read of %03h got pslverr", address));
    if (data != expected_data)
      report_error($sformatf("read of %03h returned %08h, expected %08h", address, data, expected_data));
  endtask

  // Writable fields of a working register
  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      12'h008: return 32'h0000_03FF;
      12'h010: return 32'h0FFF_07FF;
      12'h014: return 32'h00FF_FFFF;
      12'h018: return 32'h0000_00FF;
      default: ;
    endcase
    case (address[4:0])
      5'h00: return 32'h0000_000F;
      5'h04: return 32'h0FFF_07FF;
      5'h08: return 32'h0FFF_07FF;
      5'h0C: return 32'h1FFF_0FFF;
      5'h10: return 32'h0003_FFFF;
      5'h14: return 32'h0003_FFFF;
      default: return 32'h0000_0FFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    return address == 12'h018 ? 32'h0000_00E4 : 32'h0;
  endfunction

  // Registers in reset-value order
  function automatic word_queue_t register_list();
    word_queue_t list = '{32'h008, 32'h010, 32'h014, 32'h018};
    for (int layer = 0; layer < 4; layer++)
      for (int offset = 0; offset < 32; offset += 4)
        list.push_back(32'h100 + 32 * layer + offset);
    return list;
  endfunction

  // Read every register at its reset value, twice in a row, so that a bit that toggles shows at one of the
  // two reads, three pclk cycles apart
  task automatic check_reset_values();
    word_queue_t list = register_list();

    apb_read(12'h000, 32'h0);
    foreach (list[index])
      repeat (2)
        apb_read(list[index][11:0], reset_value(list[index][11:0]));
  endtask

  // Exercise the register file while no commit is pending
  task automatic sweep_registers();
    word_queue_t list = register_list();
    int unsigned unmapped[$] = '{32'h01C, 32'h020, 32'h0FC, 32'h180, 32'h7FC, 32'hC00, 32'hFFC};
    int unsigned coefficients[$] = '{32'h800, 32'h804, 32'hBFC};

    $display("register sweep at cycle %0d", cycle);
    check_reset_values();
    apb_read(12'h00C, 32'h0);

    // Every field written and read back
    foreach (list[index]) begin
      logic [11:0] address = list[index][11:0];
      apb_write(address, 32'hFFFF_FFFF, 4'hF, 1'b0);
      apb_read(address, field_mask(address));
      apb_write(address, 32'h5A5A_A5A5 ^ (32'h0101_0101 * index), 4'hF, 1'b0);
      apb_read(address, (32'h5A5A_A5A5 ^ (32'h0101_0101 * index)) & field_mask(address));
    end

    // Byte strobes
    apb_write(12'h014, 32'h0, 4'hF, 1'b0);
    apb_write(12'h014, 32'h00A1_B2C3, 4'b0101, 1'b0);
    apb_read(12'h014, 32'h00A1_00C3);
    apb_write(12'h014, 32'hFFD4_E5F6, 4'b1010, 1'b0);
    apb_read(12'h014, 32'h00A1_E5C3);
    apb_write(12'h110, 32'h0003_FFFF, 4'b0100, 1'b0);
    apb_read(12'h110, 32'h0003_0000 | ((32'h5A5A_A5A5 ^ (32'h0101_0101 * 8)) & 32'h0000_FFFF));

    // Unmapped and write-only addresses
    foreach (unmapped[index]) begin
      apb_write(unmapped[index][11:0], 32'hFFFF_FFFF, 4'hF, 1'b0);
      apb_read(unmapped[index][11:0], 32'h0);
    end
    foreach (coefficients[index])
      apb_read(coefficients[index][11:0], 32'h0);
    apb_read(12'h018, (32'h5A5A_A5A5 ^ (32'h0101_0101 * 3)) & 32'hFF);

    // Back to reset values
    foreach (list[index])
      apb_write(list[index][11:0], reset_value(list[index][11:0]), 4'hF, 1'b0);
    check_reset_values();
    if (error_count > 0)
      finish_failed("register sweep");
    $display("register sweep done at cycle %0d", cycle);
  endtask

  // Perform one APB action of the case
  task automatic perform(int frame, apb_action_t action);
    logic [31:0] data;
    logic        error;
    logic [3:0]  strobe;
    bit          read;
    bit          expect_error;
    bit          irq_clear;

    read = (action.flags & FLAG_READ) != 0;
    expect_error = (action.flags & FLAG_ERROR) != 0;
    strobe = ~action.flags[7:4];
    irq_clear = test_name == "banks" && frame == 1 && !read && action.address == 32'h004;
    if (irq_clear && !irq)
      report_error("banks: irq low before the STATUS write of frame 1");

    apb.transfer(!read, action.address[11:0], action.data, strobe, data, error);
    if (!read)
      note_write(action.address[11:0], action.data, strobe, error);
    if (error != expect_error)
      report_error($sformatf("frame %0d: %s of %03h got pslverr %0b, expected %0b", frame,
                             read ? "read" : "write", action.address, error, expect_error));
    if (read && data != action.data)
      report_error($sformatf("frame %0d: read of %03h returned %08h, expected %08h", frame,
                             action.address, data, action.data));
    if (!read && !error && action.address == 32'h008)
      for (int index = 0; index < 10; index++)
        if (strobe[index / 8])
          irq_enable_model[index] = action.data[index];

    // Check irq against the status just read
    if (read && action.address == 32'h004 && (action.data[9:0] & irq_enable_model) != 0) begin
      repeat (2)
        @(negedge pclk);
      if (!irq)
        report_error($sformatf("frame %0d: irq low with STATUS %03h and IRQ_ENABLE %03h", frame,
                               action.data[9:0], irq_enable_model));
    end

    // Check that the STATUS write cleared irq
    if (irq_clear) begin
      repeat (3)
        @(negedge pclk);
      if (irq)
        report_error("banks: irq still high after the STATUS write of frame 1");
      else
        $display("irq fell after the STATUS write at cycle %0d", cycle);
    end
  endtask

  // Perform the actions of one frame with a given tag
  task automatic perform_tagged(int frame, int unsigned when);
    frame_plan_t plan = frames[frame];
    for (int index = plan.first_action; index < plan.first_action + plan.action_count; index++)
      if (actions[index].when == when)
        perform(frame, actions[index]);
  endtask

  // Time the commit write of the sync run close to the last pixel of its frame
  task automatic delay_racing_commit(int frame);
    int size = int'(frames[frame].width * frames[frame].out_lines);
    int remaining = int'($urandom_range(6, 1));

    while (frames_done <= frame && !(monitor.frame == frame && monitor.pixel >= size - remaining))
      @(negedge clk);
    $display("commit write started %0d pixels before the end of frame %0d at cycle %0d", remaining,
             frame, cycle);
  endtask

  // Actions tagged with line numbers, running beside the sync pulses
  task automatic frame_actions(int frame);
    frame_plan_t plan = frames[frame];

    for (int line = 0; line < int'(plan.lines); line++) begin
      while (lines_sent[frame] <= line)
        @(negedge clk);

      // APB reset right after sync_line 1, with the first access waiting in it
      if (test_name == "apb_reset" && frame == 1 && line == 1) begin
        bit first = 1;
        fork
          pulse_apb_reset(8);
        join_none
        repeat (2)
          @(posedge pclk);
        for (int index = plan.first_action; index < plan.first_action + plan.action_count; index++)
          if (actions[index].when == 1) begin
            perform(frame, actions[index]);
            if (first) begin
              longint edge_number = apb.completed_edge - apb_release_edge;
              if (apb_release_edge < 0 || edge_number <= 0)
                report_error("access completed while presetn was asserted");
              else
                $display("access held over presetn completed at pclk edge %0d after the release",
                         edge_number);
              if (edge_number > 8)
                report_error($sformatf("first access after presetn took %0d pclk edges", edge_number));
              first = 0;
            end
          end
        continue;
      end

      if (test_name == "sync" && frame == 5 && line == 3) begin
        for (int index = plan.first_action; index < plan.first_action + plan.action_count; index++)
          if (actions[index].when == 3) begin
            if (actions[index].address == 32'h000 && (actions[index].flags & FLAG_READ) == 0) begin
              longint written;
              delay_racing_commit(frame);
              perform(frame, actions[index]);
              written = cycle;
              while (frames_done <= frame)
                @(negedge clk);
              $display("commit write completed %0d cycles after the last pixel of frame %0d", written -
                       monitor.frame_end, frame);
            end else
              perform(frame, actions[index]);
          end
        continue;
      end

      perform_tagged(frame, line);
    end
    action_processes--;
  endtask

  // Frames that start without waiting for the previous one
  function automatic bit early_start(int frame);
    return test_name == "sync" && (frame == 5 || frame == 6);
  endfunction

  // Wait for every output and action of the earlier frames
  task automatic wait_frames(int count, longint limit);
    longint deadline = cycle + limit;

    while ((frames_done < count || action_processes > 0) && cycle < deadline)
      @(negedge clk);
    if (frames_done < count)
      finish_failed($sformatf("watchdog: frame %0d output incomplete at cycle %0d", frames_done, cycle));
    if (action_processes > 0)
      finish_failed($sformatf("watchdog: APB actions still running at cycle %0d", cycle));
    if (error_count > 0)
      finish_failed(count > 0 ? $sformatf("frame %0d", count - 1) : "before frame 0");
  endtask

  // Run one frame of the case
  task automatic run_frame(int frame);
    frame_plan_t plan = frames[frame];
    longint      start;
    longint      offset;
    string       outcome = "";

    if (plan.alt != 0)
      outcome = ", two outcomes";
    if (!early_start(frame)) begin
      wait_frames(frame, WATCHDOG_MARGIN);
      repeat (20)
        @(negedge pclk);
      if (test_name == "banks" && frame == 1 && !irq)
        report_error("banks: irq did not rise in frame 0");
      $display("frame %0d at cycle %0d: %0d sync lines every %0d cycles, %0d lines of %0d pixels%s", frame,
               cycle, plan.lines, plan.period, plan.out_lines, plan.width, outcome);
      perform_tagged(frame, BEFORE_FRAME);
      repeat (20)
        @(negedge pclk);

      // Core reset with a commit pending
      if (test_name == "core_reset" && frame == 4) begin
        assert_core_reset();
        wait_cycle(cycle + 32);
        release_core_reset();
        wait_cycle(cycle + 5);
        repeat (20)
          @(negedge pclk);
      end

      @(negedge clk);

      // APB reset shortly before the frame start
      if (test_name == "apb_reset" && (frame == 2 || frame == 4 || frame == 6)) begin
        longint target = cycle + (frame == 2 ? 48 : frame == 4 ? 28 : 20);
        fork
          pulse_apb_reset(8);
        join_none
        wait_cycle(target);
      end

      if (test_name == "banks" && frame == 0 && irq)
        report_error("banks: irq high before frame 0");
      discard = test_name == "core_reset" && frame == 1;
      pulse_sync_frame(frame, 1);
    end else begin
      $display("frame %0d at cycle %0d: %0d sync lines every %0d cycles, %0d lines of %0d pixels%s", frame,
               cycle, plan.lines, plan.period, plan.out_lines, plan.width, outcome);
      if (plan.action_count > 0 && actions[plan.first_action].when == BEFORE_FRAME)
        finish_failed($sformatf("frame %0d starts early and cannot have actions before it", frame));
      wait_cycle(last_line_cycle + 16);
      pulse_sync_frame(frame, 1);
      if (frame == 5) begin
        wait_cycle(last_line_cycle + 48);
        pulse_sync_frame(frame, 0);
      end
    end
    start = frame_start_cycle;
    fork
      watch_requests(frame);
    join_none

    action_processes++;
    fork
      frame_actions(frame);
    join_none

    // Sync line pulses
    for (int line = 0; line < int'(plan.lines); line++) begin
      offset = longint'(line) * plan.period;
      if (test_name == "sync" && (frame == 1 || frame == 2) && line == 1)
        offset = 16;
      if (test_name == "sync" && frame == 2 && line == 2)
        offset = 32;
      wait_cycle(start + plan.blank + offset);
      pulse_sync_line(frame);

      // Core reset in mid-frame, ending right before sync_line 2
      if (test_name == "core_reset" && frame == 1 && line == 1) begin
        longint fall = cycle - 1 + 64;
        longint rise = start + plan.blank + 2 * plan.period - 4;
        if (rise < fall + 8)
          finish_failed("core_reset frame 1 leaves no room for the reset");
        fork
          begin
            wait_cycle(fall);
            rst_n = 1'b0;
            $display("rst_n asserted at cycle %0d, %0d output pixels discarded so far", cycle, discarded);
            wait_cycle(fall + 4);
            discard = 1'b0;
            $display("%0d output pixels of frame 1 discarded", discarded);
            wait_cycle(rise);
            release_core_reset();
          end
        join_none
      end
    end
    if (!early_start(frame + 1))
      wait_cycle(start + plan.blank + plan.lines * plan.period);
  endtask

  // Watchdog over the whole run
  initial begin
    longint limit = 100000;

    wait (case_loaded);
    foreach (frames[frame])
      limit += frames[frame].blank + frames[frame].lines * frames[frame].period + WATCHDOG_MARGIN;
    limit += 40 * actions.size();
    wait_cycle(limit);
    finish_failed($sformatf("watchdog: run not finished at cycle %0d", cycle));
  end

  // Case flow
  initial begin
    string name;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    load_case(name);
    case_loaded = 1;
    $display("test %s: %0d frames, %0d APB actions, %0d expected pixels", name, frames.size(),
             actions.size(), expected.size());
    slow_fetch = name == "stream";
    random_ready = name == "stream";

    // Reset both domains
    repeat (30)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (12)
      @(posedge pclk);
    @(negedge clk);
    presetn = 1'b1;
    $display("reset released at cycle %0d", cycle);
    if (name == "apb_reset")
      sweep_registers();

    for (int frame = 0; frame < frames.size(); frame++)
      run_frame(frame);
    wait_frames(frames.size(), WATCHDOG_MARGIN);

    // Allow for late extra output
    wait_cycle(cycle + 2000 + 2 * frames[frames.size() - 1].period);
    if (error_count > 0)
      finish_failed("after the last frame");

    // Throughput figure
    if (name == "workload") begin
      $display("FIGURE cycles_per_pixel %0.4f", worst_rate);
      $display("worst line: frame %0d line %0d, worst latency %0d cycles", worst_rate_frame,
               worst_rate_line, worst_latency);
      if (worst_rate > 4.0)
        finish_failed($sformatf("cycles_per_pixel %0.4f above 4.0", worst_rate));
    end
    if (name == "vdown") begin
      $display("worst line rate %0.4f cycles per pixel, last beat up to %0d cycles after sync_line",
               worst_rate, worst_latency);
      if (worst_rate > 8.0)
        finish_failed($sformatf("line rate %0.4f above 8.0", worst_rate));
    end
    $display("%0d frames checked, %0d APB transfers, %0d line requests", frames_done, apb.transfer_count,
             fetch[0].unit.request_count + fetch[1].unit.request_count + fetch[2].unit.request_count +
             fetch[3].unit.request_count);
    $display("line request check: %0d frame windows, %0d from the frame before, %0d held",
             frame_windows, bridged_windows, held_windows);
    $display("line request check: %0d windows after a reset, %0d layer cycles watched", reset_windows,
             watched_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
