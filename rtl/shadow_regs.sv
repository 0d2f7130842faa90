// Active configuration
module shadow_regs
  import scl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // working registers and commit request, pclk domain
  input  layer_cfg_t [NUM_LAYERS-1:0]  working_layer,
  input  frame_cfg_t                   working_frame,
  input  logic                         commit_req,
  output logic                         commit_ack,

  // frame start load cycle
  input  logic                         load,

  // active configuration
  output layer_cfg_t [NUM_LAYERS-1:0]  layer_cfg,
  output frame_cfg_t                   frame_cfg,

  // status events
  input  logic                         overrun,
  input  logic [NUM_LAYERS-1:0]        dropped,
  input  logic [NUM_LAYERS-1:0]        length_error,
  output logic [2*NUM_LAYERS:0]        event_level,
  output logic                         core_running
);

  localparam logic [7:0] DEFAULT_BLEND_ORDER = 8'hE4;

  logic                               request_sync;
  logic                               request_ready;
  logic [NUM_LAYERS-1:0][10:0]        staged_eff_width;
  logic                               take;
  logic [4:0]                         stretch_count;
  logic [2*NUM_LAYERS:0]              event_now;
  logic [2*NUM_LAYERS:0]              event_pending;

  // synchronise the commit request
  sync_cell u_request_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (request_sync)
  );

  // The working registers are held while the request is up, so they are sampled only behind the synchronised request.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_ready <= 1'b0;
    end else begin
      request_ready <= request_sync;
    end
  end

  // stage the effective widths
  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (rst) begin
        staged_eff_width[n] <= '0;
      end else if (request_sync) begin
        if (working_layer[n].x0 >= working_frame.width) begin
          staged_eff_width[n] <= '0;
        end else if (working_layer[n].width < working_frame.width - working_layer[n].x0) begin
          staged_eff_width[n] <= working_layer[n].width;
        end else begin
          staged_eff_width[n] <= working_frame.width - working_layer[n].x0;
        end
      end
    end
  end

  // load at frame start
  assign take = load & request_ready & ~commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cfg <= '0;
      frame_cfg.blend_order <= DEFAULT_BLEND_ORDER;
      layer_cfg <= '0;
    end else if (take) begin
      frame_cfg <= working_frame;
      for (int n = 0; n < NUM_LAYERS; n++) begin
        layer_cfg[n] <= working_layer[n];
        layer_cfg[n].eff_width <= staged_eff_width[n];
      end
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (take) begin
      commit_ack <= 1'b1;
    end else if (!request_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // flag the end of the core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Status events leave as levels held 16 cycles high and at least 16 low, so pclk samples every one and a
  // core reset can only lower them. Events that meet inside one period merge.
  assign event_now = {length_error, dropped, overrun};

  always_ff @(posedge clk) begin
    if (rst) begin
      stretch_count <= '0;
      event_pending <= '0;
      event_level <= '0;
    end else begin
      stretch_count <= stretch_count + 5'd1;
      if (stretch_count == 5'd0) begin
        event_level <= event_pending | event_now;
        event_pending <= '0;
      end else begin
        event_pending <= event_pending | event_now;
        if (stretch_count == 5'd16) begin
          event_level <= '0;
        end
      end
    end
  end

endmodule
