// One layer of the scaler
module layer_pipe
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int LAYER = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_open,
  input  logic                                 scan_en,
  // fetch stream and line requests
  input  logic [127:0]                         stream_data,
  input  logic                                 stream_valid,
  output logic                                 stream_ready,
  input  logic                                 stream_last,
  output logic                                 request_valid,
  input  logic                                 request_ready,
  output logic [12:0]                          request_line,
  // configuration and control
  input  layer_cfg_t                           cfg,
  input  logic                                 frame_start,
  input  logic                                 fill_start,
  input  bank_map_t                            bank_map,
  input  logic                                 row_start,
  output logic                                 row_done,
  output logic                                 length_error,
  // coefficient port
  input  logic                                 slot_early,
  output logic                                 coef_request_valid,
  output logic [4:0]                           coef_request_address,
  output logic                                 coef_request_first,
  input  logic                                 coef_read_valid,
  input  logic                                 coef_read_vertical,
  input  logic [35:0]                          coef_read_data,
  input  logic [35:0]                          coef_first_word,
  // line bank request registers
  output logic                                 read_valid,
  output logic [NUM_BANKS-1:0]                 read_bank,
  output logic [7:0]                           read_address,
  output logic [1:0]                           read_tag,
  output logic                                 write_valid,
  output logic [NUM_BANKS-1:0]                 write_bank,
  output logic [7:0]                           write_address,
  output logic [127:0]                         write_data,
  output logic                                 write_load,
  // line bank returns
  input  logic [NUM_BANKS-1:0]                 return_valid,
  input  logic [NUM_BANKS-1:0][NUM_LAYERS-1:0] return_owner,
  input  logic [NUM_BANKS-1:0][1:0]            return_tag,
  input  logic [NUM_BANKS-1:0][127:0]          return_data,
  // scaled pixels
  output logic [31:0]                          pix_data,
  output logic                                 pix_valid,
  input  logic                                 pix_ready
);

  logic             gated_clk;
  logic             clock_enable;
  logic             input_busy;
  logic             hscale_busy;
  logic             vscale_busy;
  logic             line_request;
  logic [12:0]      line_number;
  logic             request_free;
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic             beat_last;
  logic             beat_pop;
  logic             row_go;
  logic             hscale_idle;
  logic             position_ready;
  logic             pixel_valid;
  logic [31:0]      pixel_data;
  logic             pixel_pop;
  logic             horizontal_request;
  logic [3:0]       horizontal_phase;
  logic             horizontal_first;
  logic             vertical_claim;
  logic [3:0]       vertical_phase;
  logic [2:0][127:0] tap_word;
  logic             frame_start_held;
  logic             fill_start_held;
  logic             row_start_held;
  bank_map_t        bank_map_held;

  // Register the frame control pulses on the free-running clock, so that a pulse is never lost
  // while the layer clock is stopped
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_held <= 1'b0;
      fill_start_held <= 1'b0;
      row_start_held <= 1'b0;
    end else begin
      frame_start_held <= frame_start;
      fill_start_held <= fill_start;
      row_start_held <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    bank_map_held <= bank_map;
  end

  // layer clock
  assign clock_enable = cfg.enable | rst | frame_start_held | input_busy | hscale_busy | vscale_busy;

  clock_gate gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  layer_input input_stage (
    .clk          (gated_clk),
    .rst          (rst),
    .port_open    (port_open),
    .frame_start  (frame_start_held),
    .src_width    (cfg.src_width),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_last  (stream_last),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_line (request_line),
    .line_request (line_request),
    .line_number  (line_number),
    .request_free (request_free),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_pop     (beat_pop),
    .length_error (length_error),
    .busy         (input_busy)
  );

  hscale horizontal (
    .clk           (gated_clk),
    .rst           (rst),
    .frame_start   (frame_start_held),
    .cfg           (cfg),
    .row_go        (row_go),
    .row_idle      (hscale_idle),
    .position_ready(position_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .slot_early    (slot_early),
    .slot_claimed  (vertical_claim),
    .coef_request  (horizontal_request),
    .coef_phase    (horizontal_phase),
    .coef_first    (horizontal_first),
    .coef_valid    (coef_read_valid & ~coef_read_vertical),
    .coef_data     (coef_read_data),
    .first_word    (coef_first_word),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_pop     (pixel_pop),
    .busy          (hscale_busy)
  );

  vscale #(
    .NUM_BANKS(NUM_BANKS)
  ) vertical (
    .clk           (gated_clk),
    .rst           (rst),
    .frame_start   (frame_start_held),
    .fill_start    (fill_start_held),
    .row_start     (row_start_held),
    .bank_map      (bank_map_held),
    .cfg           (cfg),
    .row_done      (row_done),
    .request_free  (request_free),
    .line_request  (line_request),
    .line_number   (line_number),
    .position_ready(position_ready),
    .hscale_idle   (hscale_idle),
    .row_go        (row_go),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_pop     (pixel_pop),
    .slot_early    (slot_early),
    .coef_claim    (vertical_claim),
    .coef_phase    (vertical_phase),
    .coef_valid    (coef_read_valid & coef_read_vertical),
    .coef_data     (coef_read_data),
    .tap_word      (tap_word),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_tag      (read_tag),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_load    (write_load),
    .out_valid     (pix_valid),
    .out_data      (pix_data),
    .out_ready     (pix_ready),
    .busy          (vscale_busy)
  );

  tap_return #(
    .NUM_BANKS(NUM_BANKS),
    .LAYER    (LAYER)
  ) taps (
    .clk         (gated_clk),
    .rst         (rst),
    .return_valid(return_valid),
    .return_owner(return_owner),
    .return_tag  (return_tag),
    .return_data (return_data),
    .tap_word    (tap_word)
  );

  // coefficient request register, valid in the layer's slot
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coef_request_valid <= 1'b0;
    end else begin
      coef_request_valid <= horizontal_request | vertical_claim;
    end
  end

  always_ff @(posedge gated_clk) begin
    coef_request_address <= vertical_claim ? {1'b1, vertical_phase} : {1'b0, horizontal_phase};
    coef_request_first <= horizontal_first;
  end

  // the horizontal and vertical reads never share a slot
  one_coef_request: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    !(horizontal_request && vertical_claim));

endmodule
