// Layer stream input
module layer_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,
  input  logic         frame_start,
  input  logic [11:0]  src_width,
  // fetch stream
  input  logic [127:0] stream_data,
  input  logic         stream_valid,
  output logic         stream_ready,
  input  logic         stream_last,
  // line requests to the fetch unit
  output logic         request_valid,
  input  logic         request_ready,
  output logic [12:0]  request_line,
  // line requests from the row sequencer
  input  logic         line_request,
  input  logic [12:0]  line_number,
  output logic         request_free,
  // source beats, exactly one line of ceil(src_width / 4) beats per request
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_pop,
  output logic         length_error,
  output logic         busy
);

  logic                    request_pending;
  logic                    request_accepted;
  logic                    stream_accepted;
  logic                    line_end;
  logic [1:0]              outstanding;
  logic [1:0]              stale;
  logic                    push;
  logic                    pop;
  logic [128:0]            storage;
  logic                    storage_open;
  logic                    head_valid;
  logic [127:0]            head_data;
  logic                    head_last;
  logic [8:0]              last_index;
  logic [8:0]              beat_index;
  logic                    pad_mode;
  logic                    drop_mode;
  logic [31:0]             pad_pixel;
  logic                    shaped_pop;
  logic                    expected_last;

  // line request register
  assign request_valid = request_pending & port_open;
  assign request_accepted = request_valid & request_ready;
  assign request_free = ~request_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (line_request) begin
      request_pending <= 1'b1;
    end else if (request_accepted) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_request) begin
      request_line <= line_number;
    end
  end

  // count requested lines until their last beat
  assign stream_ready = port_open & (outstanding != 2'd0) & ((stale != 2'd0) | ~head_valid);
  assign stream_accepted = stream_valid & stream_ready;
  assign line_end = stream_accepted & stream_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(line_request) - 2'(line_end);
    end
  end

  // Lines requested before a frame start still arrive, so they are counted here and dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 2'd0;
    end else if (frame_start) begin
      stale <= outstanding - 2'(line_end);
    end else if (line_end && stale != 2'd0) begin
      stale <= stale - 2'd1;
    end
  end

  // One beat register is enough, because the horizontal scaler holds two more beats and needs a
  // new one at most every eighth cycle while it scales
  assign push = stream_accepted & (stale == 2'd0) & ~frame_start;
  assign head_data = storage[127:0];
  assign head_last = storage[128];

  // The empty register takes the stream every cycle and only its valid flag waits for stream_valid,
  // which keeps the late input off the enables of the data flops
  always_ff @(posedge clk) begin
    if (storage_open) begin
      storage <= {stream_last, stream_data};
    end
  end

  // the open flag is a copy of ~head_valid that only drives the data enables
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      head_valid <= 1'b0;
      storage_open <= 1'b1;
    end else begin
      head_valid <= push | (head_valid & ~pop);
      storage_open <= ~push & ~(head_valid & ~pop);
    end
  end

  // line shaping: pad a short line with its last pixel, drop beats past the expected last
  always_ff @(posedge clk) begin
    last_index <= 9'((src_width - 12'd1) >> 2);
  end

  assign expected_last = beat_index == last_index;
  assign beat_valid = pad_mode | (head_valid & ~drop_mode);
  assign beat_data = pad_mode ? {4{pad_pixel}} : head_data;
  assign beat_last = expected_last;
  assign shaped_pop = beat_pop & beat_valid;
  assign pop = (shaped_pop & ~pad_mode) | (drop_mode & head_valid);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      beat_index <= 9'd0;
      pad_mode <= 1'b0;
      drop_mode <= 1'b0;
      length_error <= 1'b0;
    end else begin
      length_error <= 1'b0;
      if (shaped_pop) begin
        beat_index <= expected_last ? 9'd0 : beat_index + 9'd1;
      end
      if (shaped_pop && pad_mode && expected_last) begin
        pad_mode <= 1'b0;
      end
      if (shaped_pop && !pad_mode && head_last && !expected_last) begin
        pad_mode <= 1'b1;
        length_error <= 1'b1;
      end
      if (shaped_pop && !pad_mode && !head_last && expected_last) begin
        drop_mode <= 1'b1;
        length_error <= 1'b1;
      end
      if (drop_mode && head_valid && head_last) begin
        drop_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shaped_pop && !pad_mode) begin
      pad_pixel <= head_data[127:96];
    end
  end

  assign busy = request_pending | (outstanding != 2'd0) | head_valid | pad_mode | drop_mode | length_error;

endmodule
