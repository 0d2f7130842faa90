// Line bank port and arbiter
module bank_port
  import scl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         owned,
  // requests from the layers, already decoded for this bank
  input  logic [NUM_LAYERS-1:0]        read_valid,
  input  logic [NUM_LAYERS-1:0][7:0]   read_address,
  input  logic [NUM_LAYERS-1:0][1:0]   read_tag,
  input  logic [NUM_LAYERS-1:0]        write_valid,
  input  logic [NUM_LAYERS-1:0][7:0]   write_address,
  input  logic [NUM_LAYERS-1:0][127:0] write_data,
  output logic [NUM_LAYERS-1:0]        write_held,
  // read return
  output logic                         return_valid,
  output logic [NUM_LAYERS-1:0]        return_owner,
  output logic [1:0]                   return_tag,
  output logic [127:0]                 return_data
);

  localparam int REQUESTERS = 2 * NUM_LAYERS;

  logic                              gated_clk;
  logic                              clock_enable;
  logic [REQUESTERS-1:0]             incoming_valid;
  logic [REQUESTERS-1:0][7:0]        incoming_address;
  logic [REQUESTERS-1:0]             arrival_valid;
  logic [REQUESTERS-1:0][7:0]        arrival_address;
  logic [NUM_LAYERS-1:0][1:0]        arrival_tag;
  logic [REQUESTERS-1:0]             arrival_free;
  logic [REQUESTERS-1:0]             priority_mask;
  logic [REQUESTERS-1:0]             masked_valid;
  logic [REQUESTERS-1:0]             masked_first;
  logic [REQUESTERS-1:0]             unmasked_first;
  logic [REQUESTERS-1:0]             grant;
  logic                              ram_enable;
  logic                              ram_write;
  logic [7:0]                        ram_address;
  logic [127:0]                      ram_write_data;
  logic [127:0]                      ram_read_data;
  logic [1:0]                        granted_tag;
  logic                              read_pending;
  logic [NUM_LAYERS-1:0]             read_owner;
  logic [1:0]                        read_tag_pending;

  // Keep the clock running while a request or a read return is still in flight, so that a request
  // captured just before the bank is released is never left waiting behind a stopped clock
  assign clock_enable = owned | rst | (|arrival_valid) | read_pending | return_valid;

  clock_gate gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // requesters 0..3 read, 4..7 write
  assign incoming_valid = {write_valid, read_valid};
  assign incoming_address = {write_address, read_address};
  assign arrival_free = ~arrival_valid | grant;

  // arrival registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrival_valid <= '0;
    end else begin
      for (int j = 0; j < REQUESTERS; j++) begin
        if (arrival_free[j]) begin
          arrival_valid[j] <= incoming_valid[j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < REQUESTERS; j++) begin
      if (arrival_free[j] && incoming_valid[j]) begin
        arrival_address[j] <= incoming_address[j];
      end
    end
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (arrival_free[n] && read_valid[n]) begin
        arrival_tag[n] <= read_tag[n];
      end
    end
  end

  // Rotating priority without a carry chain: the mask marks the requesters after the last grant,
  // and the first masked request wins, else the first request of all
  function automatic logic [REQUESTERS-1:0] any_below(input logic [REQUESTERS-1:0] value);
    any_below[0] = 1'b0;
    for (int j = 1; j < REQUESTERS; j++) begin
      any_below[j] = any_below[j-1] | value[j-1];
    end
  endfunction

  assign masked_valid = arrival_valid & priority_mask;
  assign masked_first = masked_valid & ~any_below(masked_valid);
  assign unmasked_first = arrival_valid & ~any_below(arrival_valid);
  assign grant = (|masked_valid) ? masked_first : unmasked_first;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (|grant) begin
      priority_mask <= any_below(grant);
    end
  end

  // memory pins
  assign ram_enable = |grant;
  assign ram_write = |grant[REQUESTERS-1:NUM_LAYERS];

  always_comb begin
    ram_address = '0;
    ram_write_data = '0;
    granted_tag = '0;
    for (int j = 0; j < REQUESTERS; j++) begin
      ram_address = ram_address | ({8{grant[j]}} & arrival_address[j]);
    end
    for (int n = 0; n < NUM_LAYERS; n++) begin
      ram_write_data = ram_write_data | ({128{grant[NUM_LAYERS+n]}} & write_data[n]);
      granted_tag = granted_tag | ({2{grant[n]}} & arrival_tag[n]);
    end
  end

  line_bank_ram ram (
    .clk       (gated_clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  // read data follows one cycle after the read
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |grant[NUM_LAYERS-1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    read_owner <= grant[NUM_LAYERS-1:0];
    read_tag_pending <= granted_tag;
  end

  // output register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      return_owner <= read_owner;
      return_tag <= read_tag_pending;
      return_data <= ram_read_data;
    end
  end

  assign write_held = arrival_valid[REQUESTERS-1:NUM_LAYERS] & ~grant[REQUESTERS-1:NUM_LAYERS];

  // one owner never reads and writes this bank in one cycle
  read_write_apart: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    (arrival_valid[NUM_LAYERS-1:0] & arrival_valid[REQUESTERS-1:NUM_LAYERS]) == '0);

  // a request that lost arbitration is never overwritten
  held_request_kept: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    (arrival_valid & ~grant & incoming_valid) == '0);

endmodule
