// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [3:0] layer_tready;
  logic [3:0] layer_req_valid;
  logic [3:0][12:0] layer_req_line;
  logic [23:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tuser;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  int expected_length [CHAINS];
  bit driven [CHAINS][2*MAX_LENGTH];
  logic seen [CHAINS][2*MAX_LENGTH];
  int cycles;
  int errors = 0;

  jericho_scl dut (
    .clk(clk), .rst_n(1'b0), .pclk(pclk), .presetn(1'b0),
    .layer0_tdata('0), .layer0_tvalid(1'b0), .layer0_tready(layer_tready[0]), .layer0_tlast(1'b0),
    .layer1_tdata('0), .layer1_tvalid(1'b0), .layer1_tready(layer_tready[1]), .layer1_tlast(1'b0),
    .layer2_tdata('0), .layer2_tvalid(1'b0), .layer2_tready(layer_tready[2]), .layer2_tlast(1'b0),
    .layer3_tdata('0), .layer3_tvalid(1'b0), .layer3_tready(layer_tready[3]), .layer3_tlast(1'b0),
    .layer0_req_valid(layer_req_valid[0]), .layer0_req_ready(1'b0), .layer0_req_line(layer_req_line[0]),
    .layer1_req_valid(layer_req_valid[1]), .layer1_req_ready(1'b0), .layer1_req_line(layer_req_line[1]),
    .layer2_req_valid(layer_req_valid[2]), .layer2_req_ready(1'b0), .layer2_req_line(layer_req_line[2]),
    .layer3_req_valid(layer_req_valid[3]), .layer3_req_ready(1'b0), .layer3_req_line(layer_req_line[3]),
    .out_tdata(out_tdata), .out_tvalid(out_tvalid), .out_tlast(out_tlast), .out_tuser(out_tuser), .out_tready(1'b0),
    .sync_frame(1'b0), .sync_line(1'b0),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr('0), .pwdata('0), .pstrb('0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // find where a chain's output follows its input
  function automatic int follows(int chain, int delay, ref int inverted);
    int first;
    first = -1;
    for (int t = delay; t < cycles; t++) begin
      if ($isunknown(seen[chain][t])) begin
        return 0;
      end
      if (first < 0) begin
        first = (seen[chain][t] != driven[chain][t - delay]);
        inverted = first;
      end else if ((seen[chain][t] != driven[chain][t - delay]) != first) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected_length[chain])) begin
        $error("scan_shift: FAIL no +chain%0d=LENGTH given", chain);
        $finish;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (longest < 1 || longest > MAX_LENGTH) begin
      $error("scan_shift: FAIL chain length out of range: %0d", longest);
      $finish;
    end
    cycles = 2 * longest + 16;
    $display("scan_shift: shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    // shift a pseudo-random pattern, both clocks at 10 ns
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][t] = $urandom_range(0, 1);
        scan_in[chain] = driven[chain][t];
      end
      #4;
      clk = 1'b1;
      pclk = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      #4;
      clk = 1'b0;
      pclk = 1'b0;
      #1;
    end

    // each chain must pass its pattern after exactly its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      int delay;
      delay = expected_length[chain] - 1;
      if (follows(chain, delay, inverted)) begin
        $display("scan_shift: chain %0d passes %0d bits after %0d flip-flops%s", chain,
                 cycles - delay, expected_length[chain], inverted ? ", inverted" : "");
      end else begin
        errors++;
        $display("scan_shift: chain %0d does not pass its pattern after %0d flip-flops", chain, expected_length[chain]);
        for (int other = 0; other < cycles - 8; other++) begin
          if (follows(chain, other, inverted)) begin
            $display("scan_shift: chain %0d passes it after %0d", chain, other + 1);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("scan_shift: PASS all %0d chains shift", CHAINS);
    end else begin
      $error("scan_shift: FAIL %0d chains", errors);
    end
    $finish;
  end

endmodule
