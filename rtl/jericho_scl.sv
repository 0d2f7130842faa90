// Scaler and compositor top
module jericho_scl
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 7
) (
  // layer streams
  input  logic [127:0] layer0_tdata,
  input  logic         layer0_tvalid,
  output logic         layer0_tready,
  input  logic         layer0_tlast,
  input  logic [127:0] layer1_tdata,
  input  logic         layer1_tvalid,
  output logic         layer1_tready,
  input  logic         layer1_tlast,
  input  logic [127:0] layer2_tdata,
  input  logic         layer2_tvalid,
  output logic         layer2_tready,
  input  logic         layer2_tlast,
  input  logic [127:0] layer3_tdata,
  input  logic         layer3_tvalid,
  output logic         layer3_tready,
  input  logic         layer3_tlast,

  // line requests
  output logic         layer0_req_valid,
  input  logic         layer0_req_ready,
  output logic [12:0]  layer0_req_line,
  output logic         layer1_req_valid,
  input  logic         layer1_req_ready,
  output logic [12:0]  layer1_req_line,
  output logic         layer2_req_valid,
  input  logic         layer2_req_ready,
  output logic [12:0]  layer2_req_line,
  output logic         layer3_req_valid,
  input  logic         layer3_req_ready,
  output logic [12:0]  layer3_req_line,

  // output stream
  output logic [23:0]  out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  output logic         out_tuser,
  input  logic         out_tready,

  // timing generator
  input  logic         sync_frame,
  input  logic         sync_line,

  // APB4 completer
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // interrupt
  output logic         irq,

  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int OUTPUT_INDEX_BITS = 3;

  logic                               rst;
  logic                               port_open;
  logic                               apb_rst;
  logic                               apb_port_open;
  layer_cfg_t [NUM_LAYERS-1:0]        working_layer;
  frame_cfg_t                         working_frame;
  logic                               commit_req;
  logic                               commit_ack;
  layer_cfg_t [NUM_LAYERS-1:0]        layer_cfg;
  frame_cfg_t                         frame_cfg;
  logic [NUM_LAYERS-1:0]              active_enable;
  logic [2*NUM_LAYERS:0]              event_level;
  logic                               core_running;
  logic                               load;
  logic                               frame_start;
  logic                               release_all;
  logic [NUM_LAYERS-1:0]              fill_request;
  logic [NUM_LAYERS-1:0]              fill_grant;
  logic [NUM_LAYERS-1:0]              window_close;
  logic [NUM_LAYERS-1:0]              dropped;
  bank_map_t [NUM_LAYERS-1:0]         bank_map;
  logic [NUM_BANKS-1:0]               bank_owned;
  logic [NUM_LAYERS-1:0]              row_start;
  logic [NUM_LAYERS-1:0]              row_done;
  logic [NUM_LAYERS-1:0]              length_error;
  logic                               line_start;
  logic [NUM_LAYERS-1:0]              row_mask;
  logic                               first_line;
  logic                               line_done;
  logic                               overrun;
  logic                               coef_wen;
  logic [6:0]                         coef_waddr;
  logic [35:0]                        coef_wdata;
  logic [NUM_LAYERS-1:0][127:0]       layer_tdata;
  logic [NUM_LAYERS-1:0]              layer_tvalid;
  logic [NUM_LAYERS-1:0]              layer_tready;
  logic [NUM_LAYERS-1:0]              layer_tlast;
  logic [NUM_LAYERS-1:0]              layer_req_valid;
  logic [NUM_LAYERS-1:0]              layer_req_ready;
  logic [NUM_LAYERS-1:0][12:0]        layer_req_line;
  logic [NUM_LAYERS-1:0][31:0]        pix_data;
  logic [NUM_LAYERS-1:0]              pix_valid;
  logic [NUM_LAYERS-1:0]              pix_ready;
  logic                               credit_return;
  logic                               pixel_valid;
  logic [23:0]                        pixel_data;
  logic                               pixel_last;
  logic                               pixel_first;

  // reset synchronisers
  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .port_open (port_open)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst),
    .port_open (apb_port_open)
  );

  // register block
  apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst           (apb_rst),
    .port_open     (apb_port_open),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .working_layer (working_layer),
    .working_frame (working_frame),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .event_level   (event_level),
    .core_running  (core_running),
    .active_enable (active_enable),
    .coef_wen      (coef_wen),
    .coef_waddr    (coef_waddr),
    .coef_wdata    (coef_wdata)
  );

  shadow_regs u_shadow_regs (
    .clk           (clk),
    .rst           (rst),
    .working_layer (working_layer),
    .working_frame (working_frame),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .load          (load),
    .layer_cfg     (layer_cfg),
    .frame_cfg     (frame_cfg),
    .overrun       (overrun),
    .dropped       (dropped),
    .length_error  (length_error),
    .event_level   (event_level),
    .core_running  (core_running)
  );

  always_comb begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      active_enable[n] = layer_cfg[n].enable;
    end
  end

  // frame and line control
  frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst          (rst),
    .sync_frame   (sync_frame),
    .sync_line    (sync_line),
    .frame_width  (frame_cfg.width),
    .frame_height (frame_cfg.height),
    .layer_cfg    (layer_cfg),
    .load         (load),
    .frame_start  (frame_start),
    .release_all  (release_all),
    .fill_request (fill_request),
    .fill_grant   (fill_grant),
    .window_close (window_close),
    .row_start    (row_start),
    .row_done     (row_done),
    .line_start   (line_start),
    .row_mask     (row_mask),
    .first_line   (first_line),
    .line_done    (line_done),
    .overrun      (overrun)
  );

  bank_alloc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_alloc (
    .clk          (clk),
    .rst          (rst),
    .layer_cfg    (layer_cfg),
    .release_all  (release_all),
    .fill_request (fill_request),
    .window_close (window_close),
    .fill_grant   (fill_grant),
    .dropped      (dropped),
    .bank_map     (bank_map),
    .bank_owned   (bank_owned)
  );

  // gather the layer ports
  assign layer_tdata = {layer3_tdata, layer2_tdata, layer1_tdata, layer0_tdata};
  assign layer_tvalid = {layer3_tvalid, layer2_tvalid, layer1_tvalid, layer0_tvalid};
  assign layer_tlast = {layer3_tlast, layer2_tlast, layer1_tlast, layer0_tlast};
  assign layer_req_ready = {layer3_req_ready, layer2_req_ready, layer1_req_ready, layer0_req_ready};
  assign {layer3_tready, layer2_tready, layer1_tready, layer0_tready} = layer_tready;
  assign {layer3_req_valid, layer2_req_valid, layer1_req_valid, layer0_req_valid} = layer_req_valid;
  assign {layer3_req_line, layer2_req_line, layer1_req_line, layer0_req_line} = layer_req_line;

  // scaler layers and line banks
  scaler_array #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scaler_array (
    .clk             (clk),
    .rst             (rst),
    .port_open       (port_open),
    .scan_en         (scan_en),
    .pclk            (pclk),
    .layer_tdata     (layer_tdata),
    .layer_tvalid    (layer_tvalid),
    .layer_tready    (layer_tready),
    .layer_tlast     (layer_tlast),
    .layer_req_valid (layer_req_valid),
    .layer_req_ready (layer_req_ready),
    .layer_req_line  (layer_req_line),
    .layer_cfg       (layer_cfg),
    .frame_start     (frame_start),
    .fill_start      (fill_grant),
    .bank_map        (bank_map),
    .row_start       (row_start),
    .row_done        (row_done),
    .length_error    (length_error),
    .bank_owned      (bank_owned),
    .coef_wen        (coef_wen),
    .coef_waddr      (coef_waddr),
    .coef_wdata      (coef_wdata),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready)
  );

  // blend and send
  blender #(
    .OUTPUT_DEPTH (2 ** OUTPUT_INDEX_BITS)
  ) u_blender (
    .clk           (clk),
    .rst           (rst),
    .frame_width   (frame_cfg.width),
    .background    (frame_cfg.background),
    .blend_order   (frame_cfg.blend_order),
    .layer_cfg     (layer_cfg),
    .line_start    (line_start),
    .row_mask      (row_mask),
    .first_line    (first_line),
    .line_done     (line_done),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .credit_return (credit_return),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_last    (pixel_last),
    .pixel_first   (pixel_first)
  );

  out_stream #(
    .INDEX_BITS (OUTPUT_INDEX_BITS)
  ) u_out_stream (
    .clk           (clk),
    .rst           (rst),
    .port_open     (port_open),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_last    (pixel_last),
    .pixel_first   (pixel_first),
    .credit_return (credit_return),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .out_tready    (out_tready)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // no handshake while a port is closed
  property core_ports_closed;
    @(posedge clk) !port_open |-> !out_tvalid && layer_tready == '0 && layer_req_valid == '0;
  endproperty
  assert property (core_ports_closed);

  property apb_port_closed;
    @(posedge pclk) !apb_port_open |-> !pready;
  endproperty
  assert property (apb_port_closed);

endmodule
