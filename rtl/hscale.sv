// Horizontal scaler
module hscale
  import scl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  layer_cfg_t   cfg,
  // row control
  input  logic         row_go,
  output logic         row_idle,
  output logic         position_ready,
  // source beats
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_pop,
  // coefficient port
  input  logic         slot_early,
  input  logic         slot_claimed,
  output logic         coef_request,
  output logic [3:0]   coef_phase,
  output logic         coef_first,
  input  logic         coef_valid,
  input  logic [35:0]  coef_data,
  input  logic [35:0]  first_word,
  // scaled pixels
  output logic         pixel_valid,
  output logic [31:0]  pixel_data,
  input  logic         pixel_pop,
  output logic         busy
);

  localparam int DEPTH = 3;

  logic                      four_tap;
  logic                      setup_active;
  logic [3:0]                setup_count;
  logic [12:0]               setup_multiplier;
  logic [29:0]               setup_multiplicand;
  logic signed [31:0]        start_position;
  logic                      first_wanted;
  logic [2:0]                first_wait;
  logic                      first_waiting;
  logic                      row_active;
  logic signed [31:0]        position;
  logic [18:0]               position_step;
  logic [10:0]               pixel_count;
  logic                      pixels_pending;
  logic                      tap_valid;
  logic                      index_valid;
  logic [3:0][10:0]          tap_registered;
  logic [3:0]                tap_phase;
  logic [3:0]                tap_next_phase;
  logic [10:0]               last_pixel;
  logic signed [14:0]        source_index;
  logic [3:0][10:0]          tap_index;
  logic [8:0]                base_beat;
  logic [8:0]                index_base_beat;
  logic                      index_top_next;
  logic [3:0][2:0]           index_offset;
  logic [3:0]                index_phase;
  logic [3:0]                index_next_phase;
  logic [3:0]                next_phase;
  logic [127:0]              window_low;
  logic [127:0]              window_high;
  logic                      window_low_valid;
  logic                      window_high_valid;
  logic [8:0]                window_base;
  logic                      line_consumed;
  logic [7:0][31:0]          window_pixels;
  logic                      window_ready;
  logic                      credit;
  logic                      accept;
  logic                      fill_low;
  logic                      fill_high;
  logic                      advance;
  logic                      refill_high;
  logic                      drain;
  logic [2:0][2:0]           launch_offset;
  logic [2:0]                select_offset;
  logic [31:0]               last_tap;
  logic [3:0]                launch_phase;
  logic [35:0]               coef_word;
  logic                      select_valid;
  logic [1:0]                select_tap;
  logic [8:0]                select_coef;
  logic                      operand_valid;
  logic                      operand_first;
  logic                      operand_last;
  logic [31:0]               operand_pixel;
  logic signed [8:0]         operand_coef;
  logic signed [8:0]         operand_channel [4];
  logic                      product_valid;
  logic                      product_first;
  logic                      product_last;
  logic signed [16:0]        product [4];
  logic                      sum_done;
  logic signed [18:0]        sum [4];
  logic signed [11:0]        rounded [4];
  logic [31:0]               result;
  logic [1:0]                in_flight;
  logic [DEPTH-1:0][31:0]    storage;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [2:0]                count;

  assign four_tap = ~cfg.hmode;

  // position of pixel 0, (2 * hoffset + 1) * hstep - 2^16 - srcx0 * 2^17, by shift and add
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_active <= 1'b0;
    end else if (frame_start) begin
      setup_active <= 1'b1;
    end else if (setup_count == 4'd12) begin
      setup_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      setup_count <= 4'd0;
      setup_multiplier <= {cfg.hoffset, 1'b1};
      setup_multiplicand <= 30'(cfg.hstep);
      start_position <= -32'sd65536 - signed'({3'd0, cfg.srcx0, 17'd0});
    end else if (setup_active) begin
      setup_count <= setup_count + 4'd1;
      setup_multiplier <= setup_multiplier >> 1;
      setup_multiplicand <= setup_multiplicand << 1;
      if (setup_multiplier[0]) begin
        start_position <= start_position + signed'({2'd0, setup_multiplicand});
      end
    end
  end

  // pixel 0 coefficient word, read once per frame
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      first_wanted <= 1'b0;
      first_waiting <= 1'b0;
      first_wait <= 3'd0;
      position_ready <= 1'b0;
    end else begin
      if (setup_active && setup_count == 4'd12) begin
        first_wanted <= four_tap;
        position_ready <= ~four_tap;
      end
      if (coef_first) begin
        first_wanted <= 1'b0;
        first_waiting <= 1'b1;
        first_wait <= 3'd0;
      end
      if (first_waiting) begin
        first_wait <= first_wait + 3'd1;
      end
      if (first_waiting && first_wait == 3'd4) begin
        first_waiting <= 1'b0;
        position_ready <= 1'b1;
      end
    end
  end

  // tap indices of the pending pixel, clamped to the source line
  always_ff @(posedge clk) begin
    last_pixel <= 11'(cfg.src_width - 12'd1);
  end

  assign source_index = position[31:17];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [15:0] candidate;
      candidate = 16'(source_index) + 16'(k - 1);
      if (candidate < 0) begin
        tap_index[k] = 11'd0;
      end else if (candidate > signed'({5'd0, last_pixel})) begin
        tap_index[k] = last_pixel;
      end else begin
        tap_index[k] = candidate[10:0];
      end
    end
  end

  // step between pixels, 2 * hstep, registered off the configuration
  always_ff @(posedge clk) begin
    position_step <= {cfg.hstep, 1'b0};
  end

  assign next_phase = 4'((position[16:0] + position_step[16:0]) >> 13);

  always_ff @(posedge clk) begin
    tap_registered <= tap_index;
    tap_phase <= position[16:13];
    tap_next_phase <= next_phase;
  end

  // beat and offsets within the window
  assign base_beat = tap_registered[0][10:2];

  always_ff @(posedge clk) begin
    index_base_beat <= base_beat;
    index_top_next <= tap_registered[3][10:2] != base_beat;
    for (int k = 0; k < 4; k++) begin
      index_offset[k] <= {tap_registered[k][10:2] != base_beat, tap_registered[k][1:0]};
    end
    index_phase <= tap_phase;
    index_next_phase <= tap_next_phase;
  end

  // indices follow a new position two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      tap_valid <= row_active & ~row_go & ~accept;
      index_valid <= tap_valid & ~row_go & ~accept;
    end
  end

  // window of two consecutive source beats
  assign window_pixels = {window_high, window_low};
  assign pixels_pending = pixel_count != cfg.eff_width;
  assign window_ready = index_valid & window_low_valid & (window_base == index_base_beat)
                        & (~index_top_next | window_high_valid);
  assign credit = (3'(in_flight) + count) < 3'(DEPTH);
  assign accept = row_active & pixels_pending & window_ready & credit & slot_early & ~slot_claimed;

  assign fill_low = row_active & pixels_pending & ~window_low_valid & beat_valid & ~line_consumed;
  assign fill_high = row_active & pixels_pending & window_low_valid & ~window_high_valid & beat_valid
                     & ~line_consumed;
  assign advance = row_active & pixels_pending & index_valid & window_low_valid & window_high_valid
                   & (window_base != index_base_beat);
  assign refill_high = advance & beat_valid & ~line_consumed;
  assign drain = row_active & ~pixels_pending & beat_valid & ~line_consumed;
  assign beat_pop = fill_low | fill_high | refill_high | drain;

  always_ff @(posedge clk) begin
    if (rst || frame_start || row_go) begin
      window_low_valid <= 1'b0;
      window_high_valid <= 1'b0;
      window_base <= 9'd0;
      line_consumed <= 1'b0;
    end else begin
      if (beat_pop && beat_last) begin
        line_consumed <= 1'b1;
      end
      if (fill_low) begin
        window_low_valid <= 1'b1;
      end
      if (fill_high) begin
        window_high_valid <= 1'b1;
      end
      if (advance) begin
        window_base <= window_base + 9'd1;
        window_high_valid <= refill_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_low) begin
      window_low <= beat_data;
    end
    if (advance) begin
      window_low <= window_high;
    end
    if (fill_high || refill_high) begin
      window_high <= beat_data;
    end
  end

  // row progress
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      row_active <= 1'b0;
    end else if (row_go) begin
      row_active <= 1'b1;
    end else if (!pixels_pending && line_consumed && in_flight == 2'd0) begin
      row_active <= 1'b0;
    end
  end

  assign row_idle = ~row_active;

  always_ff @(posedge clk) begin
    if (row_go) begin
      position <= start_position;
      pixel_count <= 11'd0;
    end else if (accept) begin
      position <= position + signed'({13'd0, position_step});
      pixel_count <= pixel_count + 11'd1;
    end
  end

  // Accept a pixel: keep the window offsets of its first three taps and a copy of the last tap.
  // The window can move on three cycles after the accept, when only the last tap is still unread.
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int k = 0; k < 3; k++) begin
        launch_offset[k] <= index_offset[k];
      end
      last_tap <= window_pixels[index_offset[3]];
      launch_phase <= index_phase;
    end
  end

  assign coef_request = (accept & four_tap & (pixel_count + 11'd1 != cfg.eff_width))
                        | (first_wanted & slot_early & ~slot_claimed);
  assign coef_first = first_wanted & slot_early & ~slot_claimed;
  assign coef_phase = first_wanted ? start_position[16:13] : index_next_phase;

  always_ff @(posedge clk) begin
    if (row_go) begin
      coef_word <= first_word;
    end else if (coef_valid) begin
      coef_word <= coef_data;
    end
  end

  // tap select, one tap a cycle
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      select_valid <= 1'b0;
      select_tap <= 2'd0;
    end else if (accept) begin
      select_valid <= 1'b1;
      select_tap <= 2'd0;
    end else if (select_valid) begin
      select_valid <= select_tap != 2'd3;
      select_tap <= select_tap + 2'd1;
    end
  end

  always_comb begin
    if (four_tap) begin
      select_coef = coef_word[9*select_tap +: 9];
    end else begin
      case (select_tap)
        2'd1: select_coef = 9'd128 - {2'd0, launch_phase, 3'd0};
        2'd2: select_coef = {2'd0, launch_phase, 3'd0};
        default: select_coef = 9'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_comb begin
    case (select_tap)
      2'd0: select_offset = launch_offset[0];
      2'd1: select_offset = launch_offset[1];
      default: select_offset = launch_offset[2];
    endcase
  end

  always_ff @(posedge clk) begin
    operand_first <= select_tap == 2'd0;
    operand_last <= select_tap == 2'd3;
    operand_pixel <= (select_tap == 2'd3) ? last_tap : window_pixels[select_offset];
    operand_coef <= signed'(select_coef);
  end

  // multiply, one product per channel
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      operand_channel[c] = signed'({1'b0, operand_pixel[8*c +: 8]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    for (int c = 0; c < 4; c++) begin
      product[c] <= operand_coef * operand_channel[c];
    end
  end

  // accumulate, starting from the rounding constant
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int c = 0; c < 4; c++) begin
        sum[c] <= (product_first ? 19'sd64 : sum[c]) + 19'(product[c]);
      end
    end
  end

  // round and clamp
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rounded[c] = 12'(sum[c] >>> 7);
      if (rounded[c] < 0) begin
        result[8*c +: 8] = 8'd0;
      end else if (rounded[c] > 12'sd255) begin
        result[8*c +: 8] = 8'd255;
      end else begin
        result[8*c +: 8] = rounded[c][7:0];
      end
    end
  end

  // pixel buffer toward the vertical scaler
  always_ff @(posedge clk) begin
    if (sum_done) begin
      storage[write_pointer] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      in_flight <= 2'd0;
    end else begin
      if (sum_done) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pixel_pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 3'(sum_done) - 3'(pixel_pop);
      in_flight <= in_flight + 2'(accept) - 2'(sum_done);
    end
  end

  assign pixel_valid = count != 3'd0;
  // The pointer wraps at DEPTH - 1, so it never reaches 3; the read names each entry, so that no pointer value
  // reads past the end of the array
  always_comb begin
    pixel_data = storage[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_pointer == 2'(k)) pixel_data = storage[k];
    end
  end

  assign busy = setup_active | first_wanted | first_waiting | row_active | pixel_valid;

endmodule
