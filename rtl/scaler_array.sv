// Scaler array
module scaler_array
  import scl_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_open,
  input  logic                         scan_en,
  input  logic                         pclk,
  // layer streams and line requests
  input  logic [NUM_LAYERS-1:0][127:0] layer_tdata,
  input  logic [NUM_LAYERS-1:0]        layer_tvalid,
  output logic [NUM_LAYERS-1:0]        layer_tready,
  input  logic [NUM_LAYERS-1:0]        layer_tlast,
  output logic [NUM_LAYERS-1:0]        layer_req_valid,
  input  logic [NUM_LAYERS-1:0]        layer_req_ready,
  output logic [NUM_LAYERS-1:0][12:0]  layer_req_line,
  // active configuration
  input  layer_cfg_t [NUM_LAYERS-1:0]  layer_cfg,
  // frame control
  input  logic                         frame_start,
  input  logic [NUM_LAYERS-1:0]        fill_start,
  input  bank_map_t [NUM_LAYERS-1:0]   bank_map,
  input  logic [NUM_LAYERS-1:0]        row_start,
  output logic [NUM_LAYERS-1:0]        row_done,
  output logic [NUM_LAYERS-1:0]        length_error,
  input  logic [NUM_BANKS-1:0]         bank_owned,
  // coefficient write port, pclk domain
  input  logic                         coef_wen,
  input  logic [6:0]                   coef_waddr,
  input  logic [35:0]                  coef_wdata,
  // scaled pixels to the blender
  output logic [NUM_LAYERS-1:0][31:0]  pix_data,
  output logic [NUM_LAYERS-1:0]        pix_valid,
  input  logic [NUM_LAYERS-1:0]        pix_ready
);

  logic [NUM_LAYERS-1:0]                       slot_early;
  logic [NUM_LAYERS-1:0]                       coef_request_valid;
  logic [NUM_LAYERS-1:0][4:0]                  coef_request_address;
  logic [NUM_LAYERS-1:0]                       coef_request_first;
  logic [NUM_LAYERS-1:0]                       coef_read_valid;
  logic                                        coef_read_vertical;
  logic [35:0]                                 coef_read_data;
  logic [NUM_LAYERS-1:0][35:0]                 coef_first_word;
  logic [NUM_LAYERS-1:0]                       read_valid;
  logic [NUM_LAYERS-1:0][NUM_BANKS-1:0]        read_bank;
  logic [NUM_LAYERS-1:0][7:0]                  read_address;
  logic [NUM_LAYERS-1:0][1:0]                  read_tag;
  logic [NUM_LAYERS-1:0]                       write_valid;
  logic [NUM_LAYERS-1:0][NUM_BANKS-1:0]        write_bank;
  logic [NUM_LAYERS-1:0][7:0]                  write_address;
  logic [NUM_LAYERS-1:0][127:0]                write_data;
  logic [NUM_LAYERS-1:0]                       write_load;
  logic [NUM_BANKS-1:0]                        return_valid;
  logic [NUM_BANKS-1:0][NUM_LAYERS-1:0]        return_owner;
  logic [NUM_BANKS-1:0][1:0]                   return_tag;
  logic [NUM_BANKS-1:0][127:0]                 return_data;

  for (genvar n = 0; n < NUM_LAYERS; n++) begin : g_layer
    layer_pipe #(
      .NUM_BANKS(NUM_BANKS),
      .LAYER    (n)
    ) layer (
      .clk                 (clk),
      .rst                 (rst),
      .port_open           (port_open),
      .scan_en             (scan_en),
      .stream_data         (layer_tdata[n]),
      .stream_valid        (layer_tvalid[n]),
      .stream_ready        (layer_tready[n]),
      .stream_last         (layer_tlast[n]),
      .request_valid       (layer_req_valid[n]),
      .request_ready       (layer_req_ready[n]),
      .request_line        (layer_req_line[n]),
      .cfg                 (layer_cfg[n]),
      .frame_start         (frame_start),
      .fill_start          (fill_start[n]),
      .bank_map            (bank_map[n]),
      .row_start           (row_start[n]),
      .row_done            (row_done[n]),
      .length_error        (length_error[n]),
      .slot_early          (slot_early[n]),
      .coef_request_valid  (coef_request_valid[n]),
      .coef_request_address(coef_request_address[n]),
      .coef_request_first  (coef_request_first[n]),
      .coef_read_valid     (coef_read_valid[n]),
      .coef_read_vertical  (coef_read_vertical),
      .coef_read_data      (coef_read_data),
      .coef_first_word     (coef_first_word[n]),
      .read_valid          (read_valid[n]),
      .read_bank           (read_bank[n]),
      .read_address        (read_address[n]),
      .read_tag            (read_tag[n]),
      .write_valid         (write_valid[n]),
      .write_bank          (write_bank[n]),
      .write_address       (write_address[n]),
      .write_data          (write_data[n]),
      .write_load          (write_load[n]),
      .return_valid        (return_valid),
      .return_owner        (return_owner),
      .return_tag          (return_tag),
      .return_data         (return_data),
      .pix_data            (pix_data[n]),
      .pix_valid           (pix_valid[n]),
      .pix_ready           (pix_ready[n])
    );
  end

  coef_store coefficients (
    .clk            (clk),
    .rst            (rst),
    .pclk           (pclk),
    .coef_wen       (coef_wen),
    .coef_waddr     (coef_waddr),
    .coef_wdata     (coef_wdata),
    .slot_early     (slot_early),
    .request_valid  (coef_request_valid),
    .request_address(coef_request_address),
    .request_first  (coef_request_first),
    .read_valid     (coef_read_valid),
    .read_vertical  (coef_read_vertical),
    .read_data      (coef_read_data),
    .first_word     (coef_first_word)
  );

  bank_row #(
    .NUM_BANKS(NUM_BANKS)
  ) banks (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_owned   (bank_owned),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_tag     (read_tag),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_address(write_address),
    .write_data   (write_data),
    .write_load   (write_load),
    .return_valid (return_valid),
    .return_owner (return_owner),
    .return_tag   (return_tag),
    .return_data  (return_data)
  );

endmodule
