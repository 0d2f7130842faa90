// Fetch unit model
module fetch_unit_model
  import jericho_scl_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           layer,
  input  logic         slow,
  input  longint       cycle,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [12:0]  req_line,
  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast
);

  int     pending_line[$];
  longint pending_start[$];
  int     pending_frame[$];
  int     request_count = 0;
  int     line = 0;
  int     beat = 0;
  int     beats = 0;
  bit     sending = 0;
  int     gap = 0;
  bit     padded = 0;
  int     source_width = 0;
  int     source_height = 0;
  int     latency = 0;
  int     frame = 0;

  // Pixels of one beat, unused slots zero unless the line is padded
  function automatic logic [127:0] beat_data(int row, int index, int width);
    logic [127:0] data;
    data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      int x = 4 * index + slot;
      if (x < width)
        data[32*slot +: 32] = layer_image[layer][2 + row * width + x];
      else if (padded || index >= (width + 3) / 4)
        data[32*slot +: 32] = 32'hA5C3_0000 | x;
    end
    return data;
  endfunction

  // Serve requests in order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_line.delete();
      pending_start.delete();
      pending_frame.delete();
      request_count = 0;
      sending = 0;
      gap = 0;
      req_ready <= 1'b0;
      tvalid <= 1'b0;
      tlast <= 1'b0;
      tdata <= '0;
    end else begin
      source_width = int'(layer_image[layer][0]);
      source_height = int'(layer_image[layer][1]);

      // Take a request
      if (req_valid && req_ready) begin
        latency = slow ? int'($urandom_range(100, 0)) : line_latency(layer, int'(req_line), frame_started);
        if (int'(req_line) >= source_height)
          report_error($sformatf("layer %0d requests line %0d of a %0d-line source at cycle %0d",
                                 layer, req_line, source_height, cycle));
        pending_line.push_back(int'(req_line));
        pending_start.push_back(cycle + latency);
        pending_frame.push_back(frame_started);
        request_count++;
      end

      // Retire an accepted beat
      if (tvalid && tready) begin
        beat++;
        if (tlast)
          sending = 0;
        gap = slow && $urandom_range(1, 0) == 0 ? int'($urandom_range(8, 1)) : 0;
      end

      // Start the next line
      if (!sending && pending_line.size() > 0 && cycle >= pending_start[0]) begin
        frame = pending_frame.pop_front();
        line = pending_line.pop_front();
        void'(pending_start.pop_front());
        beat = 0;
        beats = line_beats(layer, line, (source_width + 3) / 4, frame);
        padded = beats > (source_width + 3) / 4;
        sending = 1;
      end

      // Present a beat unless one is held
      if (!tvalid || tready) begin
        if (sending && gap == 0) begin
          tvalid <= 1'b1;
          tlast <= beat == beats - 1;
          tdata <= beat_data(line < source_height ? line : source_height - 1, beat, source_width);
        end else begin
          tvalid <= 1'b0;
          tlast <= 1'b0;
        end
        if (gap > 0)
          gap--;
      end

      req_ready <= slow ? $urandom_range(3, 0) != 0 : 1'b1;
    end
  end

endmodule
