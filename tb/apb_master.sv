// APB4 requester model
module apb_master
  import jericho_scl_tb_pkg::*;
(
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TRANSFER_LIMIT = 4000;

  logic        completed = 1'b0;
  logic [31:0] completed_data = '0;
  logic        completed_error = 1'b0;
  int          transfer_count = 0;
  longint      edge_count = 0;
  longint      completed_edge = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
  end

  // Capture the completing edge
  always @(posedge pclk) begin
    edge_count <= edge_count + 1;
    if (psel && penable && pready)
      completed_edge <= edge_count + 1;
    completed <= psel && penable && pready;
    completed_data <= prdata;
    completed_error <= pslverr;
  end

  // Drive on the falling edge, finish when pready was high at the rising edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    pstrb = write ? strobe : '0;

    @(negedge pclk);
    penable = 1'b1;

    // Give up on a completer that never answers
    for (int waited = 0; !completed; waited++) begin
      if (waited == TRANSFER_LIMIT)
        finish_failed($sformatf("watchdog: APB transfer to %03h not completed", address));
      @(negedge pclk);
    end
    read_data = completed_data;
    error = completed_error;
    psel = 1'b0;
    penable = 1'b0;
    transfer_count++;
  endtask

endmodule
