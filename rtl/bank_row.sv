// Line bank row
module bank_row
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic [NUM_BANKS-1:0]                         bank_owned,
  // request registers of the layers
  input  logic [NUM_LAYERS-1:0]                        read_valid,
  input  logic [NUM_LAYERS-1:0][NUM_BANKS-1:0]         read_bank,
  input  logic [NUM_LAYERS-1:0][7:0]                   read_address,
  input  logic [NUM_LAYERS-1:0][1:0]                   read_tag,
  input  logic [NUM_LAYERS-1:0]                        write_valid,
  input  logic [NUM_LAYERS-1:0][NUM_BANKS-1:0]         write_bank,
  input  logic [NUM_LAYERS-1:0][7:0]                   write_address,
  input  logic [NUM_LAYERS-1:0][127:0]                 write_data,
  input  logic [NUM_LAYERS-1:0]                        write_load,
  // read returns
  output logic [NUM_BANKS-1:0]                         return_valid,
  output logic [NUM_BANKS-1:0][NUM_LAYERS-1:0]         return_owner,
  output logic [NUM_BANKS-1:0][1:0]                    return_tag,
  output logic [NUM_BANKS-1:0][127:0]                  return_data
);

  logic [NUM_LAYERS-1:0][127:0]         shared_write_data;
  logic [NUM_BANKS-1:0][NUM_LAYERS-1:0] bank_read_valid;
  logic [NUM_BANKS-1:0][NUM_LAYERS-1:0] bank_write_valid;
  logic [NUM_BANKS-1:0][NUM_LAYERS-1:0] write_held;
  logic [NUM_LAYERS-1:0]                any_write_held;

  // write data, one register per layer for all banks, loaded ahead of the write request
  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (write_load[n]) begin
        shared_write_data[n] <= write_data[n];
      end
    end
  end

  // decode requests per bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int n = 0; n < NUM_LAYERS; n++) begin
        bank_read_valid[b][n] = read_valid[n] & read_bank[n][b];
        bank_write_valid[b][n] = write_valid[n] & write_bank[n][b];
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bank_port port (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .owned        (bank_owned[b]),
      .read_valid   (bank_read_valid[b]),
      .read_address (read_address),
      .read_tag     (read_tag),
      .write_valid  (bank_write_valid[b]),
      .write_address(write_address),
      .write_data   (shared_write_data),
      .write_held   (write_held[b]),
      .return_valid (return_valid[b]),
      .return_owner (return_owner[b]),
      .return_tag   (return_tag[b]),
      .return_data  (return_data[b])
    );
  end

  always_comb begin
    any_write_held = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      any_write_held = any_write_held | write_held[b];
    end
  end

  // a held write keeps its data register
  write_data_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((write_valid | write_load) & any_write_held) == '0);

endmodule
