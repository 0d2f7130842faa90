// Frame and line control
module frame_ctrl
  import scl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // timing generator
  input  logic                         sync_frame,
  input  logic                         sync_line,

  // active configuration
  input  logic [10:0]                  frame_width,
  input  logic [11:0]                  frame_height,
  input  layer_cfg_t [NUM_LAYERS-1:0]  layer_cfg,

  // frame start
  output logic                         load,
  output logic                         frame_start,

  // bank allocation
  output logic                         release_all,
  output logic [NUM_LAYERS-1:0]        fill_request,
  input  logic [NUM_LAYERS-1:0]        fill_grant,
  output logic [NUM_LAYERS-1:0]        window_close,

  // rows of the scaler
  output logic [NUM_LAYERS-1:0]        row_start,
  input  logic [NUM_LAYERS-1:0]        row_done,

  // blender
  output logic                         line_start,
  output logic [NUM_LAYERS-1:0]        row_mask,
  output logic                         first_line,
  input  logic                         line_done,

  // status
  output logic                         overrun
);

  logic                               sync_frame_reg;
  logic                               sync_line_reg;
  logic                               frame_waiting;
  logic                               frame_go;
  logic [4:0]                         frame_step;
  logic                               frame_busy;
  logic                               line_held;
  logic                               line_go;
  logic                               line_busy;
  logic                               line_blocked;
  logic                               more_lines;
  logic                               frame_empty;
  logic [11:0]                        line_count;
  logic [11:0]                        line_number;
  logic                               line_decode;
  logic                               line_complete;
  logic [NUM_LAYERS-1:0]              rows_pending;
  logic                               blend_pending;
  logic [NUM_LAYERS-1:0]              window_open;
  logic [NUM_LAYERS-1:0]              close_at_end;
  logic                               close_all_at_end;
  logic [NUM_LAYERS-1:0]              shown;
  logic [NUM_LAYERS-1:0]              fill_early;
  logic [NUM_LAYERS-1:0]              fill_late;
  logic [NUM_LAYERS-1:0][11:0]        fill_line;
  logic [NUM_LAYERS-1:0][12:0]        last_row;
  logic [11:0]                        last_line;
  logic [NUM_LAYERS-1:0]              has_row;
  logic [NUM_LAYERS-1:0]              fill_here;
  logic [NUM_LAYERS-1:0]              last_here;

  // register the sync pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_frame_reg <= 1'b0;
      sync_line_reg <= 1'b0;
    end else begin
      sync_frame_reg <= sync_frame;
      sync_line_reg <= sync_line;
    end
  end

  // derive window rows from the active configuration
  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      shown[n] <= layer_cfg[n].enable & (layer_cfg[n].eff_width != 11'd0);
      fill_early[n] <= layer_cfg[n].y0 < 12'd2;
      fill_line[n] <= layer_cfg[n].y0 - 12'd2;
      last_row[n] <= {1'b0, layer_cfg[n].y0} + {1'b0, layer_cfg[n].height} - 13'd1;
    end
    last_line <= frame_height - 12'd1;
    frame_empty <= (frame_width == 11'd0) | (frame_height == 12'd0);
  end

  assign fill_late = shown & ~fill_early;
  assign more_lines = (line_count < frame_height) & ~frame_empty;

  // Frame start steps: 0 close windows and load the shadow, 1 frame start with the new configuration,
  // 2 window rows derived, 3 banks returned, 4 fills of windows that start on line 0 or 1. The banks return
  // two cycles after the scaler abandons its fills, so that requests in flight still reach clocked bank ports.
  assign frame_busy = |frame_step;
  assign frame_go = frame_waiting & ~line_busy & ~frame_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_waiting <= 1'b0;
      frame_step <= '0;
    end else begin
      frame_waiting <= (frame_waiting | sync_frame_reg) & ~frame_go;
      frame_step <= {frame_step[3:0], frame_go};
    end
  end

  assign load = frame_step[0];
  assign frame_start = frame_step[1];
  assign release_all = frame_step[3];

  // start a line when idle
  assign line_go = (line_held | sync_line_reg) & ~line_busy & ~frame_waiting & ~frame_busy;
  assign line_blocked = sync_line_reg & ~(line_go & ~line_held);

  // A held sync_line from before the frame start is dropped, one that comes during the frame start steps is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_held <= 1'b0;
    end else if (load) begin
      line_held <= sync_line_reg;
    end else begin
      line_held <= (line_held & ~line_go) | line_blocked;
    end
  end

  // count lines of the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= '0;
    end else if (load) begin
      line_count <= '0;
    end else if (line_go & more_lines) begin
      line_count <= line_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_go) begin
      line_number <= line_count;
    end
  end

  // flag lines composed late
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (load & more_lines) | (line_blocked & (more_lines | frame_busy));
    end
  end

  // decode the line one cycle after it starts
  always_ff @(posedge clk) begin
    if (rst) begin
      line_decode <= 1'b0;
    end else begin
      line_decode <= line_go & more_lines;
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      has_row[n] = window_open[n] & (line_number >= layer_cfg[n].y0);
      fill_here[n] = fill_late[n] & (line_number == fill_line[n]);
      last_here[n] = {1'b0, line_number} == last_row[n];
    end
  end

  // issue rows, line and fills
  always_ff @(posedge clk) begin
    if (rst) begin
      row_start <= '0;
      line_start <= 1'b0;
      fill_request <= '0;
    end else begin
      row_start <= line_decode ? has_row : '0;
      line_start <= line_decode;
      if (frame_step[3]) begin
        fill_request <= shown & fill_early & {NUM_LAYERS{~frame_empty}};
      end else if (line_decode) begin
        fill_request <= fill_here;
      end else begin
        fill_request <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_decode) begin
      row_mask <= has_row;
      first_line <= line_number == 12'd0;
      close_at_end <= has_row & last_here;
      close_all_at_end <= line_number == last_line;
    end
  end

  // wait for every row and the blender
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_pending <= '0;
      blend_pending <= 1'b0;
    end else if (line_decode) begin
      rows_pending <= has_row;
      blend_pending <= 1'b1;
    end else begin
      rows_pending <= rows_pending & ~row_done;
      if (line_done) begin
        blend_pending <= 1'b0;
      end
    end
  end

  assign line_complete = line_busy & ~line_decode & (rows_pending == '0) & ~blend_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_busy <= 1'b0;
    end else if (line_go & more_lines) begin
      line_busy <= 1'b1;
    end else if (line_complete) begin
      line_busy <= 1'b0;
    end
  end

  // open and close windows
  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= '0;
      window_close <= '0;
    end else if (load) begin
      window_open <= '0;
      window_close <= '0;
    end else if (line_complete) begin
      if (close_all_at_end) begin
        window_open <= '0;
        window_close <= window_open;
      end else begin
        window_open <= window_open & ~close_at_end;
        window_close <= close_at_end;
      end
    end else begin
      window_open <= window_open | fill_grant;
      window_close <= '0;
    end
  end

  // check the row handshake
  property row_done_expected;
    @(posedge clk) disable iff (rst !== 1'b0) (row_done & ~rows_pending) == '0;
  endproperty
  assert property (row_done_expected);

  property no_grant_at_close;
    @(posedge clk) disable iff (rst !== 1'b0) (line_complete | load) |-> fill_grant == '0;
  endproperty
  assert property (no_grant_at_close);

endmodule
