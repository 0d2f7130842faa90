// Coefficient store and read schedule
module coef_store
  import scl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             pclk,
  // write port from the register interface
  input  logic                             coef_wen,
  input  logic [6:0]                       coef_waddr,
  input  logic [35:0]                      coef_wdata,
  // read schedule, layer n owns every cycle with slot n
  output logic [NUM_LAYERS-1:0]            slot_early,
  input  logic [NUM_LAYERS-1:0]            request_valid,
  input  logic [NUM_LAYERS-1:0][4:0]       request_address,
  input  logic [NUM_LAYERS-1:0]            request_first,
  output logic [NUM_LAYERS-1:0]            read_valid,
  output logic                             read_vertical,
  output logic [35:0]                      read_data,
  output logic [NUM_LAYERS-1:0][35:0]      first_word
);

  logic [NUM_LAYERS-1:0] slot;
  logic                  selected_valid;
  logic [6:0]            selected_address;
  logic                  selected_first;
  logic                  ram_enable;
  logic [6:0]            ram_address;
  logic [NUM_LAYERS-1:0] ram_owner;
  logic                  ram_first;
  logic [NUM_LAYERS-1:0] data_owner;
  logic                  data_first;
  logic                  data_vertical;
  logic [35:0]           ram_read_data;

  // slot ring
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= {{(NUM_LAYERS-1){1'b0}}, 1'b1};
    end else begin
      slot <= {slot[NUM_LAYERS-2:0], slot[NUM_LAYERS-1]};
    end
  end

  assign slot_early = {slot[NUM_LAYERS-2:0], slot[NUM_LAYERS-1]};

  // take the request of the slot owner
  always_comb begin
    selected_valid = 1'b0;
    selected_address = '0;
    selected_first = 1'b0;
    for (int n = 0; n < NUM_LAYERS; n++) begin
      selected_valid = selected_valid | (slot[n] & request_valid[n]);
      selected_address = selected_address | ({7{slot[n]}} & {2'(n), request_address[n]});
      selected_first = selected_first | (slot[n] & request_first[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= selected_address;
    ram_owner <= slot;
    ram_first <= selected_first;
  end

  coef_ram ram (
    .write_clk    (pclk),
    .write_enable (coef_wen),
    .write_address(coef_waddr),
    .write_data   (coef_wdata),
    .read_clk     (clk),
    .read_enable  (ram_enable),
    .read_address (ram_address),
    .read_data    (ram_read_data)
  );

  // follow the read by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      data_owner <= '0;
    end else begin
      data_owner <= ram_owner & {NUM_LAYERS{ram_enable}};
    end
  end

  always_ff @(posedge clk) begin
    data_first <= ram_first;
    data_vertical <= ram_address[4];
  end

  // returned word, and pixel 0 word kept per layer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= data_owner & {NUM_LAYERS{~data_first}};
    end
  end

  always_ff @(posedge clk) begin
    if ((|data_owner) && !data_first) begin
      read_data <= ram_read_data;
      read_vertical <= data_vertical;
    end
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (data_owner[n] && data_first) begin
        first_word[n] <= ram_read_data;
      end
    end
  end

  // a layer asks only in its own slot, so never twice in one slot
  for (genvar n = 0; n < NUM_LAYERS; n++) begin : g_check
    own_slot_only: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      request_valid[n] |-> slot[n]);
  end

endmodule
