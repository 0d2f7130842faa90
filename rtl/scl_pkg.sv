// Jericho-SCL shared types
package scl_pkg;

  localparam int NUM_LAYERS = 4;
  localparam int BANK_INDEX_BITS = 4;

  // vertical filter modes
  localparam logic [1:0] VMODE_BYPASS = 2'd0;
  localparam logic [1:0] VMODE_BILINEAR = 2'd1;
  localparam logic [1:0] VMODE_FOUR_TAP = 2'd2;

  // active configuration of one layer
  typedef struct packed {
    logic        enable;
    logic        hmode;
    logic [1:0]  vmode;
    logic [10:0] x0;
    logic [11:0] y0;
    logic [10:0] width;
    logic [11:0] height;
    logic [11:0] src_width;
    logic [12:0] src_height;
    logic [17:0] hstep;
    logic [17:0] vstep;
    logic [11:0] hoffset;
    logic [11:0] srcx0;
    logic [10:0] eff_width;   // computed at shadow load
  } layer_cfg_t;

  // active configuration of the frame
  typedef struct packed {
    logic [10:0] width;
    logic [11:0] height;
    logic [23:0] background;
    logic [7:0]  blend_order;
  } frame_cfg_t;

  // physical bank of each of a layer's three slots
  typedef logic [2:0][BANK_INDEX_BITS-1:0] bank_map_t;

endpackage
