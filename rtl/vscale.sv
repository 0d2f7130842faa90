// Vertical scaler and row sequencer
module vscale
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 frame_start,
  input  logic                 fill_start,
  input  logic                 row_start,
  input  bank_map_t            bank_map,
  input  layer_cfg_t           cfg,
  output logic                 row_done,
  // line requests
  input  logic                 request_free,
  output logic                 line_request,
  output logic [12:0]          line_number,
  // horizontal scaler
  input  logic                 position_ready,
  input  logic                 hscale_idle,
  output logic                 row_go,
  input  logic                 pixel_valid,
  input  logic [31:0]          pixel_data,
  output logic                 pixel_pop,
  // vertical coefficient read
  input  logic                 slot_early,
  output logic                 coef_claim,
  output logic [3:0]           coef_phase,
  input  logic                 coef_valid,
  input  logic [35:0]          coef_data,
  // line bank taps and request registers
  input  logic [2:0][127:0]    tap_word,
  output logic                 read_valid,
  output logic [NUM_BANKS-1:0] read_bank,
  output logic [7:0]           read_address,
  output logic [1:0]           read_tag,
  output logic                 write_valid,
  output logic [NUM_BANKS-1:0] write_bank,
  output logic [7:0]           write_address,
  output logic [127:0]         write_data,
  output logic                 write_load,
  // scaled pixels
  output logic                 out_valid,
  output logic [31:0]          out_data,
  input  logic                 out_ready,
  output logic                 busy
);

  localparam int DEPTH = 3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    PLAN_ROWS,
    PLAN_PASS,
    READY,
    REQUEST,
    RUN
  } state_t;

  state_t                      state;
  logic                        four_tap;
  logic                        bypass;
  logic                        bilinear;
  logic                        job_row;
  logic                        row_started;
  logic [11:0]                 row_count;
  logic [18:0]                 position_step;
  logic signed [31:0]          position_y;
  logic signed [13:0]          top_row;
  logic [12:0]                 last_row;
  logic signed [14:0]          source_row;
  logic signed [15:0]          row_excess;
  logic [3:0]                  row_below;
  logic [3:0]                  row_above;
  logic [12:0]                 row_center;
  logic [1:0]                  center_slot;
  logic                        row_advance;
  logic [1:0]                  last_slot;
  logic [3:1][12:0]            clamped_row;
  logic [3:0][1:0]             clamped_slot;
  logic [3:1][12:0]            plan_row;
  logic [3:0][1:0]             plan_slot;
  logic [1:0]                  top_slot;
  logic [1:0]                  extra_slot;
  logic                        plan_advance;
  logic [3:0]                  plan_phase;
  logic [12:0]                 plan_bypass_row;
  logic [12:0]                 extra_last;
  logic [12:0]                 live_row;
  logic [12:0]                 extra_row;
  logic                        need_extra;
  logic [1:0]                  written_slot;
  logic [12:0]                 pass_line;
  logic                        pass_output;
  logic                        pass_write;
  logic                        pass_reads;
  logic [2:0]                  pass_read_mask;
  logic [2:0][NUM_BANKS-1:0]   pass_read_bank;
  logic [NUM_BANKS-1:0]        pass_write_bank;
  logic [1:0]                  pass_slot;
  logic [3:0]                  pass_phase;
  logic                        pass_filtered;
  logic                        pass_bilinear;
  logic                        pass_go;
  logic                        pass_active;
  logic                        pass_finished;
  logic [10:0]                 mac_count;
  logic [10:0]                 last_pixel;
  logic [1:0]                  mac_wait;
  logic                        credit;
  logic                        write_clear;
  logic                        mac_start;
  logic                        word_trigger;
  logic                        final_wanted;
  logic                        final_trigger;
  logic                        trigger;
  logic                        more_words;
  logic [7:0]                  next_word;
  logic [4:0]                  period_slot;
  logic                        period_read;
  logic [7:0]                  period_word;
  logic                        period_write;
  logic [7:0]                  write_word;
  logic                        coef_pending;
  logic                        coef_ready;
  logic [8:0]                  coef_live;
  logic [2:0][8:0]             coef_tap;
  logic [2:0]                  tap_use;
  logic [1:0]                  lane;
  logic                        select_valid;
  logic [2:0]                  select_step;
  logic [1:0]                  select_lane;
  logic [31:0]                 select_pixel;
  logic [8:0]                  select_coef;
  logic                        operand_valid;
  logic                        operand_first;
  logic                        operand_last;
  logic [31:0]                 operand_pixel;
  logic signed [8:0]           operand_coef;
  logic signed [8:0]           operand_channel [4];
  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic signed [16:0]          product [4];
  logic                        sum_done;
  logic signed [18:0]          sum [4];
  logic signed [11:0]          rounded [4];
  logic [31:0]                 result;
  logic                        push;
  logic                        pop;
  logic [1:0]                  in_flight;
  logic [DEPTH-1:0][31:0]      storage;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  count;

  // residue of a row number modulo 3, from the sum of its base-4 digits
  function automatic logic [1:0] modulo_three(input logic [13:0] value);
    logic [4:0] digits;
    logic [2:0] folded;
    digits = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6]) + 5'(value[9:8])
             + 5'(value[11:10]) + 5'(value[13:12]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]) + 3'(digits[4]);
    case (folded)
      3'd1, 3'd4, 3'd7: modulo_three = 2'd1;
      3'd2, 3'd5: modulo_three = 2'd2;
      default: modulo_three = 2'd0;
    endcase
  endfunction

  // slot of the row k - 1 rows after a row in the given slot
  function automatic logic [1:0] slot_after(input logic [1:0] slot, input int k);
    logic [2:0] total;
    total = 3'(slot) + 3'(k + 2);
    slot_after = (total >= 3'd6) ? 2'(total - 3'd6) : (total >= 3'd3) ? 2'(total - 3'd3) : 2'(total);
  endfunction

  function automatic logic [NUM_BANKS-1:0] bank_select(input logic [BANK_INDEX_BITS-1:0] index);
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_select[b] = index == BANK_INDEX_BITS'(b);
    end
  endfunction

  // bank of a slot; slots run 0 to 2, and the select names each, so that no slot value reads past the end of
  // the map
  function automatic logic [BANK_INDEX_BITS-1:0] slot_bank(input bank_map_t map, input logic [1:0] slot);
    slot_bank = map[0];
    if (slot == 2'd1) slot_bank = map[1];
    if (slot == 2'd2) slot_bank = map[2];
  endfunction

  // mode, sizes and the step between rows (2 * vstep), registered off the configuration
  always_ff @(posedge clk) begin
    four_tap <= cfg.vmode >= VMODE_FOUR_TAP;
    bypass <= cfg.vmode == VMODE_BYPASS;
    bilinear <= cfg.vmode == VMODE_BILINEAR;
    last_row <= cfg.src_height - 13'd1;
    last_slot <= modulo_three({1'b0, last_row});
    last_pixel <= cfg.eff_width - 11'd1;
    position_step <= {cfg.vstep, 1'b0};
  end

  assign source_row = position_y[31:17];

  // Compare the tap rows with the source edges while the position settles, and clamp them in the
  // next cycle, so that neither step carries the full compare and select. The slot of the centre
  // row is taken three rows on, so that row -1 gives slot 2.
  assign row_excess = 16'(source_row) - signed'({3'd0, last_row});

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      for (int k = 0; k < 4; k++) begin
        row_below[k] <= source_row < 15'(1 - k);
        row_above[k] <= row_excess > 16'(1 - k);
      end
      row_center <= source_row[12:0];
      center_slot <= modulo_three(14'(source_row + 15'sd3));
      // the next row lies further down when the fraction and the step carry past a row
      row_advance <= (position_y[16:0] > ~position_step[16:0]) | (position_step[18:17] != 2'd0);
    end
  end

  // clamped rows and their slots (row mod 3); tap 0 needs its slot only
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (row_below[k]) begin
        clamped_slot[k] = 2'd0;
      end else if (row_above[k]) begin
        clamped_slot[k] = last_slot;
      end else begin
        clamped_slot[k] = slot_after(center_slot, k);
      end
    end
    for (int k = 1; k < 4; k++) begin
      if (row_below[k]) begin
        clamped_row[k] = 13'd0;
      end else if (row_above[k]) begin
        clamped_row[k] = last_row;
      end else begin
        clamped_row[k] = row_center + 13'(k - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PLAN_ROWS) begin
      plan_row <= clamped_row;
      plan_slot <= clamped_slot;
      plan_advance <= row_advance;
      plan_phase <= position_y[16:13];
      plan_bypass_row <= 13'(row_count) > last_row ? last_row : 13'(row_count);
    end
  end

  // next produced row: an extra row written without output, or the output pass
  assign extra_last = four_tap ? plan_row[2] : plan_row[1];
  assign live_row = four_tap ? plan_row[3] : plan_row[2];
  assign extra_row = 13'(top_row + 14'sd1);
  assign need_extra = ~bypass & (top_row < signed'({1'b0, extra_last}));
  assign extra_slot = (top_slot == 2'd2) ? 2'd0 : top_slot + 2'd1;
  assign written_slot = need_extra ? extra_slot : (four_tap ? plan_slot[3] : plan_slot[2]);

  always_ff @(posedge clk) begin
    if (state == PLAN_PASS) begin
      pass_line <= bypass ? plan_bypass_row : (need_extra ? extra_row : live_row);
      pass_output <= ~need_extra;
      pass_write <= ~bypass & (need_extra | (plan_advance & (signed'({1'b0, live_row}) > top_row)));
      pass_reads <= ~bypass & ~need_extra;
      pass_read_mask <= four_tap ? 3'b111 : 3'b010;
      pass_slot <= written_slot;
      pass_phase <= plan_phase;
      pass_filtered <= four_tap & ~need_extra;
      pass_bilinear <= bilinear;
      if (four_tap) begin
        for (int k = 0; k < 3; k++) begin
          pass_read_bank[k] <= bank_select(slot_bank(bank_map, plan_slot[k]));
        end
        pass_write_bank <= bank_select(slot_bank(bank_map, written_slot));
      end else begin
        for (int k = 0; k < 3; k++) begin
          pass_read_bank[k] <= bank_select(bank_map[0]);
        end
        pass_write_bank <= bank_select(bank_map[0]);
      end
    end
  end

  // row sequencer: the next output row is planned ahead, and its passes start once its row_start
  // has arrived, so that no bank of a closed window is ever written
  assign pass_go = ((state == REQUEST) | ((state == READY) & (row_start | row_started)))
                   & request_free & position_ready & hscale_idle & ~pass_active;
  assign line_request = pass_go;
  assign line_number = pass_line;
  assign row_go = pass_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      row_started <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= 1'b0;
      if (row_start) begin
        row_started <= 1'b1;
      end
      if (frame_start) begin
        state <= IDLE;
        row_started <= 1'b0;
      end else begin
        case (state)
          SETTLE: begin
            state <= PLAN_ROWS;
          end
          PLAN_ROWS: begin
            state <= PLAN_PASS;
          end
          PLAN_PASS: begin
            if (job_row || need_extra) begin
              state <= (row_started || !job_row) ? REQUEST : READY;
            end
          end
          READY, REQUEST: begin
            if (pass_go) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (!pass_active && hscale_idle) begin
              state <= pass_output ? SETTLE : PLAN_PASS;
              row_done <= pass_output;
              if (pass_output) begin
                row_started <= 1'b0;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
      if (fill_start) begin
        state <= SETTLE;
      end
    end
  end

  // a fill becomes the plan of row 0 once its extra rows are written
  always_ff @(posedge clk) begin
    if (fill_start) begin
      job_row <= 1'b0;
    end else if (state == PLAN_PASS && !need_extra) begin
      job_row <= 1'b1;
    end
  end

  // window geometry
  always_ff @(posedge clk) begin
    if (fill_start || frame_start) begin
      row_count <= 12'd0;
    end else if (state == RUN && !pass_active && hscale_idle && pass_output) begin
      row_count <= row_count + 12'd1;
    end
  end

  // A frame start needs no term here, because every window starts again with its fill
  always_ff @(posedge clk) begin
    if (fill_start) begin
      position_y <= signed'({14'd0, cfg.vstep}) - 32'sd65536;
      top_row <= -14'sd1;
      top_slot <= 2'd2;
    end else if (state == RUN && !pass_active && hscale_idle) begin
      if (pass_output) begin
        position_y <= position_y + signed'({13'd0, position_step});
      end
      if (pass_write) begin
        top_row <= signed'({1'b0, pass_line});
        top_slot <= pass_slot;
      end
    end
  end

  // pixel schedule: taps of word p are read in slots 0 to 2 of the period that the last pixel of
  // word p - 1 starts, and the live word p - 1 is written in slot 8 of the same period
  assign lane = mac_count[1:0];
  assign credit = (3'(in_flight) + count) < 3'(DEPTH);
  assign mac_start = pass_active & (mac_count != cfg.eff_width) & pixel_valid & (mac_wait == 2'd0)
                     & (~pass_reads | (period_slot >= 5'd3)) & (~pass_output | credit) & coef_ready;
  assign pixel_pop = mac_start;
  assign word_trigger = mac_start & (lane == 2'd3);
  assign more_words = pass_go | (word_trigger & (mac_count != last_pixel));
  assign next_word = pass_go ? 8'd0 : mac_count[9:2] + 8'd1;

  // A short last word is written in a period of its own, started once the write of the word before
  // it has reached the bank, because the bank row still holds that word's data until then
  assign write_clear = ~period_write | (period_slot >= 5'd9);
  assign final_trigger = final_wanted & write_clear;
  assign trigger = pass_go | word_trigger | final_trigger;
  assign pass_finished = pass_active & (mac_count == cfg.eff_width) & ~final_wanted & (period_slot == 5'd10);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      final_wanted <= 1'b0;
    end else if (mac_start && mac_count == last_pixel && lane != 2'd3) begin
      final_wanted <= 1'b1;
    end else if (final_trigger) begin
      final_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      pass_active <= 1'b0;
    end else if (pass_go) begin
      pass_active <= 1'b1;
    end else if (pass_finished) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      period_slot <= 5'd16;
      period_read <= 1'b0;
      period_write <= 1'b0;
      mac_wait <= 2'd0;
    end else begin
      if (trigger) begin
        period_slot <= 5'd0;
        period_read <= pass_reads & more_words;
        period_write <= ~pass_go & pass_write;
      end else if (period_slot != 5'd16) begin
        period_slot <= period_slot + 5'd1;
      end
      if (mac_start) begin
        mac_wait <= 2'd3;
      end else if (mac_wait != 2'd0) begin
        mac_wait <= mac_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      mac_count <= 11'd0;
    end else if (mac_start) begin
      mac_count <= mac_count + 11'd1;
    end
    if (trigger) begin
      period_word <= next_word;
      write_word <= mac_count[9:2];
    end
  end

  // bank request registers
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= (trigger & pass_reads & more_words & pass_read_mask[0])
                    | (period_slot == 5'd0 & period_read & pass_read_mask[1])
                    | (period_slot == 5'd1 & period_read & pass_read_mask[2]);
      write_valid <= (period_slot == 5'd7) & period_write;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      read_tag <= 2'd0;
      read_bank <= pass_read_bank[0];
      read_address <= next_word;
    end else if (period_slot == 5'd0) begin
      read_tag <= 2'd1;
      read_bank <= pass_read_bank[1];
      read_address <= period_word;
    end else if (period_slot == 5'd1) begin
      read_tag <= 2'd2;
      read_bank <= pass_read_bank[2];
      read_address <= period_word;
    end
    if (period_slot == 5'd7) begin
      write_bank <= pass_write_bank;
      write_address <= write_word;
    end
  end

  // Collect the live row word in place. The bank row copies a whole word in the cycle after its
  // last pixel, long before the next word's first pixel arrives, and holds it for the write in slot 8.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (mac_start && pass_write && lane == 2'(l)) begin
        write_data[32*l +: 32] <= pixel_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_load <= 1'b0;
    end else begin
      write_load <= pass_write & (word_trigger | final_trigger);
    end
  end

  // vertical coefficients of the pass
  assign coef_claim = coef_pending & slot_early;
  assign coef_phase = pass_phase;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      coef_pending <= 1'b0;
      coef_ready <= 1'b0;
    end else if (pass_go) begin
      coef_pending <= pass_filtered;
      coef_ready <= ~pass_filtered;
    end else begin
      if (coef_claim) begin
        coef_pending <= 1'b0;
      end
      if (coef_valid) begin
        coef_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      if (pass_filtered) begin
        tap_use <= 3'b111;
      end else if (pass_bilinear && pass_output) begin
        tap_use <= 3'b010;
        coef_tap[0] <= 9'd0;
        coef_tap[1] <= 9'd128 - {2'd0, pass_phase, 3'd0};
        coef_tap[2] <= 9'd0;
        coef_live <= {2'd0, pass_phase, 3'd0};
      end else begin
        tap_use <= 3'b000;
        coef_tap <= '0;
        coef_live <= 9'd128;
      end
    end else if (coef_valid) begin
      coef_tap[0] <= coef_data[8:0];
      coef_tap[1] <= coef_data[17:9];
      coef_tap[2] <= coef_data[26:18];
      coef_live <= coef_data[35:27];
    end
  end

  // tap select: the live pixel first, then the three bank taps, one-hot step
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      select_valid <= 1'b0;
      select_step <= 3'd0;
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= mac_start | select_valid;
      if (mac_start) begin
        select_valid <= 1'b1;
        select_step <= 3'b001;
      end else if (select_valid) begin
        select_valid <= ~select_step[2];
        select_step <= {select_step[1:0], 1'b0};
      end
    end
  end

  always_comb begin
    select_pixel = '0;
    select_coef = '0;
    for (int k = 0; k < 3; k++) begin
      select_pixel = select_pixel
                     | ({32{select_step[k] & tap_use[k]}} & tap_word[k][32*select_lane +: 32]);
      select_coef = select_coef | ({9{select_step[k]}} & coef_tap[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (mac_start) begin
      select_lane <= lane;
      operand_pixel <= pixel_data;
      operand_coef <= signed'(coef_live);
      operand_first <= 1'b1;
      operand_last <= 1'b0;
    end else begin
      operand_pixel <= select_pixel;
      operand_coef <= signed'(select_coef);
      operand_first <= 1'b0;
      operand_last <= select_step[2];
    end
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

  // output buffer toward the blender
  assign push = sum_done & pass_output;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (push) begin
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
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      in_flight <= in_flight + 2'(mac_start) - 2'(sum_done);
    end
  end

  assign out_valid = count != 3'd0;
  // The pointer wraps at DEPTH - 1, so it never reaches 3; the read names each entry, so that no pointer value
  // reads past the end of the array
  always_comb begin
    out_data = storage[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_pointer == 2'(k)) out_data = storage[k];
    end
  end

  assign busy = (state != IDLE) | row_started | pass_active | out_valid | read_valid | write_valid | write_load
                | row_done;

endmodule
