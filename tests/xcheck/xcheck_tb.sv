// Four-state check of the control outputs after reset
`timescale 1ns/1ps
module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0][127:0] layer_tdata = '0;
  logic [3:0] layer_tvalid = '0;
  logic [3:0] layer_tlast = '0;
  logic [3:0] layer_tready;
  logic [3:0] layer_req_valid;
  logic [3:0] layer_req_ready = '0;
  logic [3:0][12:0] layer_req_line;
  logic [23:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tuser;
  logic out_tready = 1'b1;
  logic sync_frame = 1'b0;
  logic sync_line = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int errors = 0;

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  jericho_scl dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .layer0_tdata(layer_tdata[0]), .layer0_tvalid(layer_tvalid[0]), .layer0_tready(layer_tready[0]), .layer0_tlast(layer_tlast[0]),
    .layer1_tdata(layer_tdata[1]), .layer1_tvalid(layer_tvalid[1]), .layer1_tready(layer_tready[1]), .layer1_tlast(layer_tlast[1]),
    .layer2_tdata(layer_tdata[2]), .layer2_tvalid(layer_tvalid[2]), .layer2_tready(layer_tready[2]), .layer2_tlast(layer_tlast[2]),
    .layer3_tdata(layer_tdata[3]), .layer3_tvalid(layer_tvalid[3]), .layer3_tready(layer_tready[3]), .layer3_tlast(layer_tlast[3]),
    .layer0_req_valid(layer_req_valid[0]), .layer0_req_ready(layer_req_ready[0]), .layer0_req_line(layer_req_line[0]),
    .layer1_req_valid(layer_req_valid[1]), .layer1_req_ready(layer_req_ready[1]), .layer1_req_line(layer_req_line[1]),
    .layer2_req_valid(layer_req_valid[2]), .layer2_req_ready(layer_req_ready[2]), .layer2_req_line(layer_req_line[2]),
    .layer3_req_valid(layer_req_valid[3]), .layer3_req_ready(layer_req_ready[3]), .layer3_req_line(layer_req_line[3]),
    .out_tdata(out_tdata), .out_tvalid(out_tvalid), .out_tlast(out_tlast), .out_tuser(out_tuser), .out_tready(out_tready),
    .sync_frame(sync_frame), .sync_line(sync_line),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata), .pstrb(pstrb),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // check every control output for unknown bits
  task automatic check_known(string phase);
    if ($isunknown({layer_tready, layer_req_valid, out_tvalid, pready, irq})) begin
      errors++;
      $display("xcheck: %s: unknown control output at %0t ns: tready=%b req_valid=%b out_tvalid=%b pready=%b irq=%b",
               phase, $time, layer_tready, layer_req_valid, out_tvalid, pready, irq);
    end
    if (out_tvalid === 1'b1 && $isunknown({out_tlast, out_tuser})) begin
      errors++;
      $display("xcheck: %s: unknown out_tlast or out_tuser while out_tvalid at %0t ns", phase, $time);
    end
    if (pready === 1'b1 && psel && penable && $isunknown(pslverr)) begin
      errors++;
      $display("xcheck: %s: unknown pslverr in an access at %0t ns", phase, $time);
    end
  endtask

  // write one register
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      check_known("apb write");
    end while (pready !== 1'b1);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  initial begin
    $display("xcheck: both resets asserted");
    repeat (6) @(posedge pclk);
    $display("xcheck: checking during reset");
    repeat (20) begin
      @(posedge clk);
      check_known("in reset");
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released");
    repeat (8) @(posedge pclk);
    repeat (200) begin
      @(posedge clk);
      check_known("idle after reset");
    end
    $display("xcheck: configuring one frame over APB");
    apb_write(12'h010, 32'h0004_0010);
    apb_write(12'h100, 32'h0000_0001);
    apb_write(12'h108, 32'h0004_0010);
    apb_write(12'h10C, 32'h0004_0010);
    apb_write(12'h110, 32'h0001_0000);
    apb_write(12'h114, 32'h0001_0000);
    apb_write(12'h000, 32'h0000_0001);
    repeat (20) @(posedge pclk);
    $display("xcheck: sync_frame and lines");
    @(negedge clk);
    sync_frame = 1'b1;
    @(negedge clk);
    sync_frame = 1'b0;
    repeat (300) begin
      @(posedge clk);
      check_known("frame start");
    end
    @(negedge clk);
    sync_line = 1'b1;
    @(negedge clk);
    sync_line = 1'b0;
    repeat (300) begin
      @(posedge clk);
      check_known("first line");
    end
    if (errors == 0) begin
      $display("xcheck: PASS no control output unknown after reset");
    end else begin
      $error("xcheck: FAIL %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
