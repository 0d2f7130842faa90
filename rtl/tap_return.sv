// Tap read data select
module tap_return
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int LAYER = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [NUM_BANKS-1:0]                 return_valid,
  input  logic [NUM_BANKS-1:0][NUM_LAYERS-1:0] return_owner,
  input  logic [NUM_BANKS-1:0][1:0]            return_tag,
  input  logic [NUM_BANKS-1:0][127:0]          return_data,
  output logic [2:0][127:0]                    tap_word
);

  logic [NUM_BANKS-1:0] match;
  logic [127:0]         selected_data;
  logic [2:0]           tap_load;

  // pick this layer's return, and decode its tap from each bank's tag
  always_comb begin
    selected_data = '0;
    tap_load = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      match[b] = return_valid[b] & return_owner[b][LAYER];
      selected_data = selected_data | ({128{match[b]}} & return_data[b]);
      for (int k = 0; k < 3; k++) begin
        tap_load[k] = tap_load[k] | (match[b] & (return_tag[b] == 2'(k)));
      end
    end
  end

  // tap registers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (tap_load[k]) begin
        tap_word[k] <= selected_data;
      end
    end
  end

  // at most one return per cycle
  single_return: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (match & (match - NUM_BANKS'(1))) == '0);

endmodule
