// Coefficient memory wrapper
module coef_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [35:0] read_data
);

  logic [63:0] macro_read_data;

  // Only bits 35:0 are used, so the upper bits are masked off and tied low
  fakeregfile_128x64 macro (
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in ({28'd0, write_data}),
    .wmask_in ({28'd0, {36{1'b1}}}),
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(macro_read_data)
  );

  assign read_data = macro_read_data[35:0];

endmodule
