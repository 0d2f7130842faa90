// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst,
  output logic port_open
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic rst_reg;
  logic open_reg;

  // sample the raw reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Ports close one cycle before the logic enters reset and reopen in the cycle it leaves.
  always_ff @(posedge clk) begin
    open_reg <= stage2 & stage3;
    rst_reg <= ~stage3;
  end

  // Test mode overrides after the registers so that scan shift never resets the logic.
  assign rst = rst_reg & ~test_mode;
  assign port_open = open_reg | test_mode;

endmodule
