// Jericho-SCL testbench data
package jericho_scl_tb_pkg;

  typedef int unsigned word_queue_t[$];

  // one APB action of a frame
  typedef struct {
    int unsigned when;
    int unsigned address;
    int unsigned data;
    int unsigned flags;
  } apb_action_t;

  // one frame of the case
  typedef struct {
    int unsigned blank;
    int unsigned period;
    int unsigned lines;
    int unsigned width;
    int unsigned out_lines;
    int unsigned alt;
    int          first_action;
    int          action_count;
    int          expect_base;
  } frame_plan_t;

  localparam int unsigned BEFORE_FRAME = 32'hFFFF_FFFF;
  localparam int unsigned FLAG_ERROR = 1;
  localparam int unsigned FLAG_READ = 2;
  localparam int MAX_REPORTS = 8;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_LINES = 256;

  // case contents
  string       test_name = "workload";
  word_queue_t layer_image[4];
  apb_action_t actions[$];
  frame_plan_t frames[$];
  word_queue_t expected;

  // run state common to the bench modules
  int          frame_started = -1;
  longint      sync_line_cycle[MAX_FRAMES][MAX_LINES];
  int          sync_line_count[MAX_FRAMES];
  int          error_count = 0;
  int          report_count = 0;
  real         worst_rate = 0.0;
  int          worst_rate_frame = -1;
  int          worst_rate_line = -1;
  longint      worst_latency = 0;

  // Record a failure, printing only the first few
  function automatic void report_error(string message);
    error_count++;
    if (report_count < MAX_REPORTS) begin
      report_count++;
      $display("ERROR %s", message);
    end
  endfunction

  // Read a hex file, skipping comment lines
  function automatic word_queue_t read_words(string path);
    word_queue_t words;
    string       text;
    int unsigned value;
    int          fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return words;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) == 1)
        words.push_back(value);
    end
    $fclose(fd);
    return words;
  endfunction

  // End the run as failed; nothing may print after this
  task automatic finish_failed(string reason);
    $display("BENCH FAIL %s (%0d errors)", reason, error_count);
    $finish;
    forever
      #1ns;
  endtask

  // Beats sent for a requested line: frame 1 of the stream run has one short and one long line
  function automatic int line_beats(int layer, int line, int normal, int frame);
    if (test_name == "stream" && frame == 1 && layer == 1 && line == 2)
      return 6;
    if (test_name == "stream" && frame == 1 && layer == 2 && line == 1)
      return normal + 3;
    return normal;
  endfunction

  // Cycles from a request to its first beat. The drain run keeps the fills of its frame 4 in flight over the
  // next frame start, and the banks run answers layer 1 late for a row that its frame 2 window never needs.
  function automatic int line_latency(int layer, int line, int frame);
    if (test_name == "drain" && frame == 4)
      return 1000;
    if (test_name == "banks" && frame == 2 && layer == 1 && line == 7)
      return 700;
    return 3;
  endfunction

  // Load every file of the case
  task automatic load_case(string name);
    word_queue_t config_words;
    int          position;
    int          frame_count;
    int          expect_words;

    test_name = name;
    for (int layer = 0; layer < 4; layer++) begin
      layer_image[layer] = read_words($sformatf("tests/cases/%s/layer%0d.hex", name, layer));
      if (layer_image[layer].size() < 2 ||
          layer_image[layer].size() != 2 + layer_image[layer][0] * layer_image[layer][1])
        finish_failed($sformatf("layer%0d.hex holds %0d words", layer, layer_image[layer].size()));
    end
    expected = read_words($sformatf("tests/cases/%s/expect.hex", name));
    config_words = read_words($sformatf("tests/cases/%s/config.hex", name));
    if (error_count > 0 || config_words.size() == 0)
      finish_failed($sformatf("case %s cannot be read", name));

    // Split the frame plans
    position = 0;
    frame_count = config_words[position++];
    expect_words = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_plan_t plan;
      if (position >= config_words.size())
        finish_failed($sformatf("config.hex ends in frame %0d", frame));
      plan.first_action = actions.size();
      plan.action_count = config_words[position++];
      for (int index = 0; index < plan.action_count; index++) begin
        apb_action_t action;
        action.when = config_words[position++];
        action.address = config_words[position++];
        action.data = config_words[position++];
        action.flags = config_words[position++];
        actions.push_back(action);
      end
      plan.blank = config_words[position++];
      plan.period = config_words[position++];
      plan.lines = config_words[position++];
      plan.width = config_words[position++];
      plan.out_lines = config_words[position++];
      plan.alt = config_words[position++];
      plan.expect_base = expect_words;
      expect_words += plan.width * plan.out_lines * (plan.alt != 0 ? 2 : 1);
      for (int index = 0; index < plan.action_count; index++) begin
        int unsigned when = actions[plan.first_action + index].when;
        if (when != BEFORE_FRAME && when >= plan.lines)
          finish_failed($sformatf("frame %0d has an action after line %0d", frame, when));
      end
      frames.push_back(plan);
    end
    if (position != config_words.size())
      finish_failed($sformatf("config.hex holds %0d words, %0d used", config_words.size(), position));
    if (frames.size() > MAX_FRAMES)
      finish_failed($sformatf("%0d frames, the bench holds %0d", frames.size(), MAX_FRAMES));
    foreach (frames[frame])
      if (frames[frame].lines > MAX_LINES)
        finish_failed($sformatf("frame %0d has %0d lines, the bench holds %0d", frame, frames[frame].lines,
                                MAX_LINES));
    if (expected.size() != expect_words)
      finish_failed($sformatf("expect.hex holds %0d words, frames need %0d", expected.size(), expect_words));
  endtask

endpackage
