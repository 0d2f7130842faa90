// Line bank allocator
module bank_alloc
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  // active configuration
  input  layer_cfg_t [NUM_LAYERS-1:0]  layer_cfg,

  // requests and returns from frame control
  input  logic                         release_all,
  input  logic [NUM_LAYERS-1:0]        fill_request,
  input  logic [NUM_LAYERS-1:0]        window_close,

  // results
  output logic [NUM_LAYERS-1:0]        fill_grant,
  output logic [NUM_LAYERS-1:0]        dropped,
  output bank_map_t [NUM_LAYERS-1:0]   bank_map,
  output logic [NUM_BANKS-1:0]         bank_owned
);

  logic [NUM_LAYERS-1:0]                  pending;
  logic [NUM_LAYERS-1:0]                  serve;
  logic [1:0]                             serve_layer;
  logic [1:0]                             need;
  logic [NUM_LAYERS-1:0][NUM_BANKS-1:0]   layer_banks;
  logic [NUM_BANKS-1:0]                   free;
  logic [NUM_BANKS-1:0][1:0]              rank;
  logic [NUM_BANKS-1:0]                   take;
  logic                                   enough;
  bank_map_t                              new_map;

  // serve the lowest pending layer first
  always_comb begin
    serve = '0;
    serve_layer = '0;
    for (int n = NUM_LAYERS - 1; n >= 0; n--) begin
      if (pending[n]) begin
        serve = '0;
        serve[n] = 1'b1;
        serve_layer = 2'(n);
      end
    end
  end

  // banks needed by the vertical mode
  always_comb begin
    case (layer_cfg[serve_layer].vmode)
      VMODE_BYPASS: need = 2'd0;
      VMODE_BILINEAR: need = 2'd1;
      default: need = 2'd3;
    endcase
  end

  // rank the free banks, saturating at three
  always_comb begin
    logic [1:0] count;
    free = ~bank_owned;
    count = 2'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rank[b] = count;
      if (free[b] && count != 2'd3) begin
        count = count + 2'd1;
      end
    end
    enough = count >= need;
  end

  // pick the lowest free banks
  always_comb begin
    new_map = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      take[b] = free[b] & (rank[b] < need);
      for (int k = 0; k < 3; k++) begin
        if (take[b] && rank[b] == 2'(k)) begin
          new_map[k] = new_map[k] | BANK_INDEX_BITS'(b);
        end
      end
    end
  end

  // grant or drop
  always_ff @(posedge clk) begin
    if (rst || release_all) begin
      pending <= '0;
      fill_grant <= '0;
      dropped <= '0;
    end else begin
      pending <= (pending & ~serve) | fill_request;
      fill_grant <= enough ? serve : '0;
      dropped <= enough ? '0 : serve;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (rst || release_all || window_close[n]) begin
        layer_banks[n] <= '0;
      end else if (serve[n] && enough) begin
        layer_banks[n] <= take;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (rst) begin
        bank_map[n] <= '0;
      end else if (serve[n] && enough) begin
        bank_map[n] <= new_map;
      end
    end
  end

  // owned banks
  always_comb begin
    bank_owned = '0;
    for (int n = 0; n < NUM_LAYERS; n++) begin
      bank_owned = bank_owned | layer_banks[n];
    end
  end

  // frame control spaces requests and returns apart
  property no_request_at_return;
    @(posedge clk) disable iff (rst !== 1'b0) (window_close != '0) |-> (pending == '0) && (fill_request == '0);
  endproperty
  assert property (no_request_at_return);

endmodule
