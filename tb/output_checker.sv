// Output stream checker
module output_checker
  import jericho_scl_tb_pkg::*;
(
  input  logic        clk,
  input  logic        judged,
  input  logic        port_open,
  input  longint      cycle,
  input  logic [23:0] out_tdata,
  input  logic        out_tvalid,
  input  logic        out_tready,
  input  logic        out_tlast,
  input  logic        out_tuser,
  input  logic        discard,
  output int          frames_done,
  output int          discarded
);

  int          frame = 0;
  int          pixel = 0;
  bit          primary_alive = 1;
  bit          alternative_alive = 1;
  int          frame_errors = 0;
  longint      line_first = 0;
  longint      frame_end = 0;
  logic        held = 1'b0;
  logic [25:0] held_beat = '0;

  initial begin
    frames_done = 0;
    discarded = 0;
  end

  // Skip frames that expect no output
  function automatic void skip_empty_frames();
    while (frame < frames.size() && frames[frame].width * frames[frame].out_lines == 0) begin
      frame++;
      frames_done++;
    end
  endfunction

  // Close one output line
  function automatic void finish_line(int line, int width);
    real    rate;
    longint latency;

    if (width > 1) begin
      rate = real'(cycle - line_first) / real'(width - 1);
      if (rate > worst_rate) begin
        worst_rate = rate;
        worst_rate_frame = frame;
        worst_rate_line = line;
      end
      if (test_name == "vdown" && rate > 8.0)
        report_error($sformatf("frame %0d line %0d takes %0.3f cycles per pixel, limit 8.0",
                               frame, line, rate));
    end
    if (line < sync_line_count[frame]) begin
      latency = cycle - sync_line_cycle[frame][line];
      if (latency > worst_latency)
        worst_latency = latency;
      if (test_name == "workload" && latency > 4 * width + 64)
        report_error($sformatf("frame %0d line %0d last beat %0d cycles after its sync_line, limit %0d",
                               frame, line, latency, 4 * width + 64));
    end
  endfunction

  // Compare one accepted pixel
  function automatic void check_pixel();
    frame_plan_t plan;
    int          size;
    int          line;
    int          x;
    logic [23:0] primary;
    logic [23:0] alternative;
    logic        last;
    logic        first;
    bit          alive;

    skip_empty_frames();
    if (frame >= frames.size() || frame > frame_started) begin
      report_error($sformatf("unexpected output pixel %06h at cycle %0d (frame %0d not started)",
                             out_tdata, cycle, frame));
      return;
    end

    plan = frames[frame];
    size = plan.width * plan.out_lines;
    line = pixel / plan.width;
    x = pixel % plan.width;
    primary = expected[plan.expect_base + pixel][23:0];
    alternative = plan.alt != 0 ? expected[plan.expect_base + size + pixel][23:0] : primary;
    last = x == plan.width - 1;
    first = pixel == 0;

    // Pixel value
    alive = primary_alive || alternative_alive;
    if (out_tdata != primary)
      primary_alive = 0;
    if (plan.alt == 0 || out_tdata != alternative)
      alternative_alive = 0;
    if (plan.alt == 0 && out_tdata != primary) begin
      frame_errors++;
      report_error($sformatf("frame %0d line %0d x %0d: got %06h, expected %06h at cycle %0d",
                             frame, line, x, out_tdata, primary, cycle));
    end
    if (plan.alt != 0 && !primary_alive && !alternative_alive &&
        (alive || (out_tdata != primary && out_tdata != alternative))) begin
      frame_errors++;
      report_error($sformatf("frame %0d line %0d x %0d: got %06h, expected %06h or %06h at cycle %0d",
                             frame, line, x, out_tdata, primary, alternative, cycle));
    end

    // Side bands
    if (out_tlast != last) begin
      frame_errors++;
      report_error($sformatf("frame %0d line %0d x %0d: out_tlast %0b, expected %0b", frame, line, x,
                             out_tlast, last));
    end
    if (out_tuser != first) begin
      frame_errors++;
      report_error($sformatf("frame %0d line %0d x %0d: out_tuser %0b, expected %0b", frame, line, x,
                             out_tuser, first));
    end

    // Line timing
    if (x == 0)
      line_first = cycle;
    if (last)
      finish_line(line, plan.width);

    // Frame end
    pixel++;
    if (pixel == size) begin
      frame_end = cycle;
      if (frame_errors == 0 && plan.alt != 0 && primary_alive)
        $display("frame %0d output matches the first expectation", frame);
      else if (frame_errors == 0 && plan.alt != 0)
        $display("frame %0d output matches the alternative expectation", frame);
      else if (frame_errors == 0)
        $display("frame %0d output matches (%0d lines of %0d pixels)", frame, plan.out_lines, plan.width);
      else
        $display("frame %0d output has %0d errors", frame, frame_errors);
      frame++;
      frames_done++;
      pixel = 0;
      primary_alive = 1;
      alternative_alive = 1;
      frame_errors = 0;
      skip_empty_frames();
    end
  endfunction

  // Accept and check output beats
  always @(posedge clk) begin
    if (judged && out_tvalid && out_tready && discard)
      discarded++;
    else if (judged && out_tvalid && out_tready)
      check_pixel();

    // Hold rule while not ready
    if (held && port_open) begin
      if (!out_tvalid)
        report_error($sformatf("out_tvalid dropped without a handshake at cycle %0d", cycle));
      else if ({out_tdata, out_tlast, out_tuser} != held_beat)
        report_error($sformatf("output beat changed while held at cycle %0d", cycle));
    end
    held <= port_open && out_tvalid && !out_tready;
    held_beat <= {out_tdata, out_tlast, out_tuser};
  end

endmodule
