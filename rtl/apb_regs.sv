// APB register block
module apb_regs
  import scl_pkg::*;
(
  input  logic                         pclk,
  input  logic                         rst,
  input  logic                         port_open,

  // APB4 completer
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [11:0]                  paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                  pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                   pstrb,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr,
  output logic                         irq,

  // working configuration
  output layer_cfg_t [NUM_LAYERS-1:0]  working_layer,
  output frame_cfg_t                   working_frame,

  // commit handshake
  output logic                         commit_req,
  input  logic                         commit_ack,

  // core status, clk domain
  input  logic [2*NUM_LAYERS:0]        event_level,
  input  logic                         core_running,
  input  logic [NUM_LAYERS-1:0]        active_enable,

  // coefficient write port
  output logic                         coef_wen,
  output logic [6:0]                   coef_waddr,
  output logic [35:0]                  coef_wdata
);

  localparam logic [7:0] DEFAULT_BLEND_ORDER = 8'hE4;
  localparam int STATUS_BITS = 2 * NUM_LAYERS + 2;
  localparam int IMAGE_BITS = 29;

  // register word addresses (byte address / 4)
  localparam logic [4:0] WORD_CTRL = 5'h00;
  localparam logic [4:0] WORD_STATUS = 5'h01;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'h02;
  localparam logic [4:0] WORD_ACTIVE = 5'h03;
  localparam logic [4:0] WORD_FRAME_SIZE = 5'h04;
  localparam logic [4:0] WORD_BACKGROUND = 5'h05;
  localparam logic [4:0] WORD_BLEND_ORDER = 5'h06;

  // layer register offsets
  localparam logic [2:0] LAYER_CTRL = 3'd0;
  localparam logic [2:0] WIN_POS = 3'd1;
  localparam logic [2:0] WIN_SIZE = 3'd2;
  localparam logic [2:0] SRC_SIZE = 3'd3;
  localparam logic [2:0] HSTEP = 3'd4;
  localparam logic [2:0] VSTEP = 3'd5;
  localparam logic [2:0] HOFFSET = 3'd6;
  localparam logic [2:0] SRCX0 = 3'd7;

  logic                               reset_delay1;
  logic                               reset_delay2;
  logic                               ready;
  logic                               capture;
  logic                               access;
  logic                               write;
  logic [9:0]                         word_reg;
  logic                               error_reg;
  logic [31:0]                        read_value;
  logic                               ack_sync;
  logic                               pending;
  logic [STATUS_BITS-1:0]             status_sync;
  logic [STATUS_BITS-1:0]             status_previous;
  logic [STATUS_BITS-1:0]             status;
  logic [STATUS_BITS-1:0]             irq_enable;
  logic [NUM_LAYERS-1:0]              active_sync;
  logic [17:0]                        coef_staged;
  logic                               low_block;
  logic                               layer_block;
  logic                               coef_block;
  logic                               working_hit;
  logic [1:0]                         coef_layer;
  logic                               aligned;
  logic [IMAGE_BITS-1:0]              written;
  logic [STATUS_BITS-1:0]             cleared;

  // working register fields
  logic [10:0]                        frame_width;
  logic [11:0]                        frame_height;
  logic [23:0]                        background;
  logic [7:0]                         blend_order;
  logic [NUM_LAYERS-1:0]              enable;
  logic [NUM_LAYERS-1:0]              hmode;
  logic [NUM_LAYERS-1:0][1:0]         vmode;
  logic [NUM_LAYERS-1:0][10:0]        x0;
  logic [NUM_LAYERS-1:0][11:0]        y0;
  logic [NUM_LAYERS-1:0][10:0]        width;
  logic [NUM_LAYERS-1:0][11:0]        height;
  logic [NUM_LAYERS-1:0][11:0]        src_width;
  logic [NUM_LAYERS-1:0][12:0]        src_height;
  logic [NUM_LAYERS-1:0][17:0]        hstep;
  logic [NUM_LAYERS-1:0][17:0]        vstep;
  logic [NUM_LAYERS-1:0][11:0]        hoffset;
  logic [NUM_LAYERS-1:0][11:0]        srcx0;

  // apply byte strobes to a register image
  function automatic logic [IMAGE_BITS-1:0] merge(input logic [IMAGE_BITS-1:0] current,
                                                  input logic [IMAGE_BITS-1:0] data, input logic [3:0] strobe);
    for (int i = 0; i < IMAGE_BITS; i++) begin
      merge[i] = strobe[i/8] ? data[i] : current[i];
    end
  endfunction

  // The working registers clear two cycles after the commit request, so a copy that the core starts from a
  // request still in its synchroniser sees stable values. Transfers wait until both resets have ended.
  always_ff @(posedge pclk) begin
    reset_delay1 <= rst;
    reset_delay2 <= reset_delay1;
  end

  assign ready = port_open & ~reset_delay2;
  assign pready = ready;

  // synchronise from the core
  sync_cell u_ack_sync (
    .clk (pclk),
    .d   (commit_ack),
    .q   (ack_sync)
  );

  sync_cell #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk (pclk),
    .d   ({core_running, event_level}),
    .q   (status_sync)
  );

  sync_cell #(
    .WIDTH (NUM_LAYERS)
  ) u_active_sync (
    .clk (pclk),
    .d   (active_enable),
    .q   (active_sync)
  );

  assign pending = commit_req | ack_sync;

  // decode in the setup phase
  assign capture = psel & ~(penable & ready);
  assign access = psel & penable & ready;
  assign aligned = paddr[1:0] == 2'b00;
  assign low_block = aligned & (paddr[11:7] == 5'b00000);
  assign layer_block = aligned & (paddr[11:7] == 5'b00010);
  assign coef_block = aligned & (paddr[11:10] == 2'b10);
  assign coef_layer = paddr[9:8];
  assign working_hit = (low_block & (paddr[6:2] == WORD_FRAME_SIZE || paddr[6:2] == WORD_BACKGROUND ||
                                     paddr[6:2] == WORD_BLEND_ORDER)) | layer_block;

  always_comb begin
    read_value = '0;
    if (low_block) begin
      case (paddr[6:2])
        WORD_CTRL: read_value[0] = pending;
        WORD_STATUS: read_value[STATUS_BITS-1:0] = status;
        WORD_IRQ_ENABLE: read_value[STATUS_BITS-1:0] = irq_enable;
        WORD_ACTIVE: read_value[NUM_LAYERS-1:0] = active_sync;
        WORD_FRAME_SIZE: read_value = {4'd0, frame_height, 5'd0, frame_width};
        WORD_BACKGROUND: read_value = {8'd0, background};
        WORD_BLEND_ORDER: read_value = {24'd0, blend_order};
        default: read_value = '0;
      endcase
    end else if (layer_block) begin
      case (paddr[4:2])
        LAYER_CTRL: read_value = {28'd0, vmode[paddr[6:5]], hmode[paddr[6:5]], enable[paddr[6:5]]};
        WIN_POS: read_value = {4'd0, y0[paddr[6:5]], 5'd0, x0[paddr[6:5]]};
        WIN_SIZE: read_value = {4'd0, height[paddr[6:5]], 5'd0, width[paddr[6:5]]};
        SRC_SIZE: read_value = {3'd0, src_height[paddr[6:5]], 4'd0, src_width[paddr[6:5]]};
        HSTEP: read_value = {14'd0, hstep[paddr[6:5]]};
        VSTEP: read_value = {14'd0, vstep[paddr[6:5]]};
        HOFFSET: read_value = {20'd0, hoffset[paddr[6:5]]};
        SRCX0: read_value = {20'd0, srcx0[paddr[6:5]]};
        default: read_value = '0;
      endcase
    end
  end

  // Read data and the error are taken at the end of the setup phase and again while a reset holds the access.
  always_ff @(posedge pclk) begin
    if (capture) begin
      word_reg <= paddr[11:2];
      prdata <= read_value;
      error_reg <= pwrite & ((working_hit & pending) | (coef_block & (enable[coef_layer] | active_sync[coef_layer])));
    end else if (rst) begin
      word_reg <= '0;
      prdata <= '0;
      error_reg <= 1'b0;
    end
  end

  assign pslverr = error_reg;
  assign write = access & pwrite & ~error_reg;

  // commit request
  always_ff @(posedge pclk) begin
    if (rst) begin
      commit_req <= 1'b0;
    end else if (write && word_reg == {5'd0, WORD_CTRL} && pstrb[0] && pwdata[0] && !pending) begin
      commit_req <= 1'b1;
    end else if (ack_sync) begin
      commit_req <= 1'b0;
    end
  end

  // Sticky status from the core. The previous value follows the synchroniser through resets, so neither reset
  // alone fakes an event.
  always_ff @(posedge pclk) begin
    status_previous <= status_sync;
  end

  // The image read in the setup phase is the current value of a writable register, so strobes merge into it.
  assign written = merge(prdata[IMAGE_BITS-1:0], pwdata[IMAGE_BITS-1:0], pstrb);
  assign cleared = pwdata[STATUS_BITS-1:0] & {{(STATUS_BITS-8){pstrb[1]}}, {8{pstrb[0]}}};

  always_ff @(posedge pclk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= status & ~((write && word_reg == {5'd0, WORD_STATUS}) ? cleared : '0) |
                (status_sync & ~status_previous);
    end
  end

  // interrupt
  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write && word_reg == {5'd0, WORD_IRQ_ENABLE}) begin
        irq_enable <= written[STATUS_BITS-1:0];
      end
      irq <= |(status & irq_enable);
    end
  end

  // frame registers
  always_ff @(posedge pclk) begin
    if (reset_delay2) begin
      frame_width <= '0;
      frame_height <= '0;
      background <= '0;
      blend_order <= DEFAULT_BLEND_ORDER;
    end else if (write && word_reg[9:5] == 5'd0) begin
      case (word_reg[4:0])
        WORD_FRAME_SIZE: begin
          frame_width <= written[10:0];
          frame_height <= written[27:16];
        end
        WORD_BACKGROUND: begin
          background <= written[23:0];
        end
        WORD_BLEND_ORDER: begin
          blend_order <= written[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // layer registers
  always_ff @(posedge pclk) begin
    for (int n = 0; n < NUM_LAYERS; n++) begin
      if (reset_delay2) begin
        enable[n] <= 1'b0;
        hmode[n] <= 1'b0;
        vmode[n] <= '0;
        x0[n] <= '0;
        y0[n] <= '0;
        width[n] <= '0;
        height[n] <= '0;
        src_width[n] <= '0;
        src_height[n] <= '0;
        hstep[n] <= '0;
        vstep[n] <= '0;
        hoffset[n] <= '0;
        srcx0[n] <= '0;
      end else if (write && word_reg[9:5] == 5'b00010 && word_reg[4:3] == 2'(n)) begin
        case (word_reg[2:0])
          LAYER_CTRL: begin
            enable[n] <= written[0];
            hmode[n] <= written[1];
            vmode[n] <= written[3:2];
          end
          WIN_POS: begin
            x0[n] <= written[10:0];
            y0[n] <= written[27:16];
          end
          WIN_SIZE: begin
            width[n] <= written[10:0];
            height[n] <= written[27:16];
          end
          SRC_SIZE: begin
            src_width[n] <= written[11:0];
            src_height[n] <= written[28:16];
          end
          HSTEP: begin
            hstep[n] <= written[17:0];
          end
          VSTEP: begin
            vstep[n] <= written[17:0];
          end
          HOFFSET: begin
            hoffset[n] <= written[11:0];
          end
          SRCX0: begin
            srcx0[n] <= written[11:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // present the working configuration
  always_comb begin
    working_frame = '{width: frame_width, height: frame_height, background: background, blend_order: blend_order};
    for (int n = 0; n < NUM_LAYERS; n++) begin
      working_layer[n] = '{enable: enable[n], hmode: hmode[n], vmode: vmode[n], x0: x0[n], y0: y0[n],
                           width: width[n], height: height[n], src_width: src_width[n],
                           src_height: src_height[n], hstep: hstep[n], vstep: vstep[n],
                           hoffset: hoffset[n], srcx0: srcx0[n], eff_width: 11'd0};
    end
  end

  // Coefficient words of a layer are written only while the layer is off in both configurations. The second
  // write of a word sends all four coefficients to the macro at once.
  always_ff @(posedge pclk) begin
    if (rst) begin
      coef_staged <= '0;
      coef_wen <= 1'b0;
      coef_waddr <= '0;
      coef_wdata <= '0;
    end else begin
      coef_wen <= 1'b0;
      if (write && word_reg[9:8] == 2'b10) begin
        if (word_reg[0]) begin
          coef_wen <= 1'b1;
          coef_waddr <= word_reg[7:1];
          coef_wdata <= {pwdata[24:16], pwdata[8:0], coef_staged};
        end else begin
          coef_staged <= {pwdata[24:16], pwdata[8:0]};
        end
      end
    end
  end

  // check the working registers stay put while a commit is pending
  property working_held;
    @(posedge pclk) disable iff (reset_delay2 !== 1'b0) pending |=> $stable(working_frame) && $stable(working_layer);
  endproperty
  assert property (working_held);

endmodule
