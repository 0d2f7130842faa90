// Output stream FIFO
module out_stream #(
  parameter int INDEX_BITS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,

  // blended pixels
  input  logic        pixel_valid,
  input  logic [23:0] pixel_data,
  input  logic        pixel_last,
  input  logic        pixel_first,
  output logic        credit_return,

  // AXI4-Stream
  output logic [23:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic        out_tuser,
  input  logic        out_tready
);

  localparam int DEPTH = 2 ** INDEX_BITS;

  logic [DEPTH-1:0][23:0]    data_store;
  logic [DEPTH-1:0]          last_store;
  logic [DEPTH-1:0]          first_store;
  logic [INDEX_BITS-1:0]     write_index;
  logic [INDEX_BITS-1:0]     read_index;
  logic [INDEX_BITS:0]       count;
  logic                      head_valid;
  logic                      pop;
  logic                      head_load;
  logic                      store_empty;
  logic                      store_read;
  logic                      store_write;

  // The port is driven straight from a head register, because the output budget leaves no room for the store mux.
  // A pixel bypasses the store only into an empty head, so out_tready never reaches the store write enables.
  assign pop = out_tvalid & out_tready;
  assign credit_return = pop;
  assign head_load = ~head_valid | pop;
  assign store_empty = count == '0;
  assign store_read = head_load & ~store_empty;
  assign store_write = pixel_valid & (head_valid | ~store_empty);

  // write entries
  always_ff @(posedge clk) begin
    if (store_write) begin
      data_store[write_index] <= pixel_data;
      last_store[write_index] <= pixel_last;
      first_store[write_index] <= pixel_first;
    end
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (store_write) begin
        write_index <= write_index + INDEX_BITS'(1);
      end
      if (store_read) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      count <= count + (INDEX_BITS + 1)'(store_write) - (INDEX_BITS + 1)'(store_read);
    end
  end

  // fill the head from the store, or straight from the blender when the store is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      out_tlast <= 1'b0;
      out_tuser <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~store_empty | (pixel_valid & ~head_valid);
      if (!store_empty) begin
        out_tlast <= last_store[read_index];
        out_tuser <= first_store[read_index];
      end else begin
        out_tlast <= pixel_last;
        out_tuser <= pixel_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_tdata <= store_empty ? pixel_data : data_store[read_index];
    end
  end

  assign out_tvalid = head_valid & port_open;

  // the blender reserves an entry for every pixel it issues
  property no_overflow;
    @(posedge clk) disable iff (rst !== 1'b0) store_write |-> count != (INDEX_BITS + 1)'(DEPTH);
  endproperty
  assert property (no_overflow);

endmodule
