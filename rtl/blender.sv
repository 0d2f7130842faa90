// Layer blender
module blender
  import scl_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst,

  // active configuration
  input  logic [10:0]                       frame_width,
  input  logic [23:0]                       background,
  input  logic [7:0]                        blend_order,
  input  layer_cfg_t [NUM_LAYERS-1:0]       layer_cfg,

  // line control
  input  logic                              line_start,
  input  logic [NUM_LAYERS-1:0]             row_mask,
  input  logic                              first_line,
  output logic                              line_done,

  // scaled layer pixels
  input  logic [NUM_LAYERS-1:0][31:0]       pix_data,
  input  logic [NUM_LAYERS-1:0]             pix_valid,
  output logic [NUM_LAYERS-1:0]             pix_ready,

  // output FIFO
  input  logic                              credit_return,
  output logic                              pixel_valid,
  output logic [23:0]                       pixel_data,
  output logic                              pixel_last,
  output logic                              pixel_first
);

  localparam int CREDIT_BITS = 4;

  typedef struct packed {
    logic valid;
    logic last;
    logic first;
  } pixel_flags_t;

  logic [1:0]                           phase;
  logic [10:0]                          pixels_left;
  logic [NUM_LAYERS-1:0][10:0]          skip_count;
  logic [NUM_LAYERS-1:0][10:0]          take_count;
  logic                                 first_pending;
  logic [CREDIT_BITS-1:0]               credit;
  logic [NUM_LAYERS-1:0]                covered;
  logic                                 issue;
  logic [NUM_LAYERS-1:0][31:0]          masked;
  logic [NUM_LAYERS-1:0][31:0]          chosen;
  pixel_flags_t                         flags0;
  pixel_flags_t                         flags1;
  pixel_flags_t                         flags2;
  pixel_flags_t                         flags3;
  logic [NUM_LAYERS-1:0][31:0]          stage0;
  logic [1:0][31:0]                     stage1;
  logic [31:0]                          stage2;
  logic [31:0]                          operand;
  logic [7:0]                           alpha;
  logic [7:0]                           alpha_rest;
  logic [2:0][7:0]                      blend;
  logic [2:0][15:0]                     source_product;
  logic [2:0][15:0]                     dest_product;
  logic [2:0][15:0]                     total;
  logic [2:0][15:0]                     rounded;
  logic [2:0][7:0]                      quotient;

  // Pixel slots come every four cycles. Step k of the pixel issued at cycle I multiplies at I + 2 + 3k, so the
  // four steps of successive pixels share one multiplier set with no collision and each step finds the previous
  // result three cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // window coverage of the next pixel
  always_comb begin
    for (int m = 0; m < NUM_LAYERS; m++) begin
      covered[m] = (skip_count[m] == 11'd0) & (take_count[m] != 11'd0);
    end
  end

  // issue when every covering layer has its pixel
  assign issue = (phase == 2'd0) & (pixels_left != 11'd0) & (credit != '0) & ((~covered | pix_valid) == '1);
  assign pix_ready = covered & {NUM_LAYERS{issue}};

  // walk the line
  always_ff @(posedge clk) begin
    if (rst) begin
      pixels_left <= '0;
      skip_count <= '0;
      take_count <= '0;
      first_pending <= 1'b0;
    end else if (line_start) begin
      pixels_left <= frame_width;
      first_pending <= first_line;
      for (int m = 0; m < NUM_LAYERS; m++) begin
        skip_count[m] <= layer_cfg[m].x0;
        take_count[m] <= row_mask[m] ? layer_cfg[m].eff_width : 11'd0;
      end
    end else if (issue) begin
      pixels_left <= pixels_left - 11'd1;
      first_pending <= 1'b0;
      for (int m = 0; m < NUM_LAYERS; m++) begin
        if (skip_count[m] != 11'd0) begin
          skip_count[m] <= skip_count[m] - 11'd1;
        end else if (take_count[m] != 11'd0) begin
          take_count[m] <= take_count[m] - 11'd1;
        end
      end
    end
  end

  // reserve output FIFO entries
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  // Uncovered layers blend as fully transparent pixels, which leave the colour unchanged.
  always_comb begin
    for (int m = 0; m < NUM_LAYERS; m++) begin
      masked[m] = covered[m] ? pix_data[m] : 32'd0;
    end
    for (int k = 0; k < NUM_LAYERS; k++) begin
      chosen[k] = masked[blend_order[2*k +: 2]];
    end
  end

  // shift pixel slots
  always_ff @(posedge clk) begin
    if (rst) begin
      flags0 <= '0;
      flags1 <= '0;
      flags2 <= '0;
      flags3 <= '0;
    end else if (phase == 2'd0) begin
      flags0 <= '{valid: issue, last: pixels_left == 11'd1, first: first_pending};
      flags1 <= flags0;
      flags2 <= flags1;
      flags3 <= flags2;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      stage0 <= chosen;
      stage1 <= stage0[3:2];
      stage2 <= stage1[1];
    end
  end

  // select the operand of the next step
  always_ff @(posedge clk) begin
    case (phase)
      2'd1: operand <= stage0[0];
      2'd0: operand <= stage0[1];
      2'd3: operand <= stage1[0];
      default: operand <= stage2;
    endcase
  end

  // multiply
  assign alpha = operand[31:24];
  assign alpha_rest = ~alpha;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      source_product[c] <= operand[8*c +: 8] * alpha;
      dest_product[c] <= blend[c] * alpha_rest;
    end
  end

  // add with rounding
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      total[c] <= source_product[c] + dest_product[c] + 16'd127;
    end
  end

  // Divide by 255 exactly: (t + 1 + (t >> 8)) >> 8 equals t / 255 for every t below 65535.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] = total[c] + 16'd1 + {8'd0, total[c][15:8]};
      quotient[c] = rounded[c][15:8];
    end
  end

  // The first step of each pixel starts from the background, loaded in the cycle the last step finishes.
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      blend <= background;
    end else begin
      blend <= quotient;
    end
  end

  // pass finished pixels to the output FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      line_done <= 1'b0;
    end else begin
      pixel_valid <= (phase == 2'd1) & flags3.valid;
      line_done <= (phase == 2'd1) & flags3.valid & flags3.last;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      pixel_data <= quotient;
      pixel_last <= flags3.last;
      pixel_first <= flags3.first;
    end
  end

  // check the line handshake
  property line_start_when_idle;
    @(posedge clk) disable iff (rst !== 1'b0) line_start |-> pixels_left == 11'd0;
  endproperty
  assert property (line_start_when_idle);

  property credit_in_range;
    @(posedge clk) disable iff (rst !== 1'b0) credit <= CREDIT_BITS'(OUTPUT_DEPTH);
  endproperty
  assert property (credit_in_range);

endmodule
