// Pass slot property of the vertical scaler

module vscale_slot_property (
  input logic                                     clk,
  input logic                                     rst,
  input logic                                     frame_start,
  input logic [2:0]                               state,
  input logic [1:0]                               pass_slot,
  input logic [1:0]                               written_slot,
  input logic [$bits(scl_pkg::layer_cfg_t)-1:0]   cfg
);
  logic [$bits(scl_pkg::layer_cfg_t)-1:0] cfg_before;
  logic                                   changed_before;
  logic                                   started = 1'b0;

  always_ff @(posedge clk) begin
    cfg_before <= cfg;
    changed_before <= started && (cfg != cfg_before);
    started <= 1'b1;
  end

  // Allow a new configuration only where the block loads one: in the cycle before the layer's frame start
  // (the load cycle's take is seen one cycle ahead of the registered frame start) or in reset.
  always_comb assume (!changed_before || frame_start || rst);
  always_comb assume (started || rst);

  // pass slot equal to its source in READY, REQUEST and RUN outside a frame start
  always_comb begin
    if (!rst && (state == 3'd4 || state == 3'd5 || state == 3'd6) && !frame_start) begin
      assert (pass_slot == written_slot);
    end
  end
endmodule

bind vscale vscale_slot_property slot_property (
  .clk         (clk),
  .rst         (rst),
  .frame_start (frame_start),
  .state       (state),
  .pass_slot   (pass_slot),
  .written_slot(written_slot),
  .cfg         (cfg)
);
