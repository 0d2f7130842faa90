// Survivor invariants of the eight-bank derivative

// Vertical scaler
module vscale_invariants (
  input logic       clk,
  input logic       rst,
  input logic       frame_start,
  input logic [2:0] state,
  input logic       mac_other_terms,
  input logic       coef_ready,
  input logic       run_end,
  input logic       pass_output,
  input logic [1:0] pass_slot,
  input logic [1:0] written_slot
);
  localparam logic [2:0] READY = 3'd4;
  localparam logic [2:0] REQUEST = 3'd5;
  localparam logic [2:0] RUN = 3'd6;

  // coefficients are in before the first pixel (mutants 92 and 94)
  coef_before_pixel: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    mac_other_terms |-> coef_ready)
    else $error("survivor invariant coef_before_pixel failed");

  // the slot planned for the pass holds until its end, so a copy taken in any cycle of the pass is the same
  // (mutant 95)
  slot_held_to_run_end: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state inside {READY, REQUEST, RUN} && !frame_start) |-> pass_slot == written_slot)
    else $error("survivor invariant slot_held_to_run_end failed");

  // no output pass ends in a frame start cycle (mutant 21)
  no_row_end_at_frame_start: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (frame_start && state == RUN && run_end) |-> !pass_output)
    else $error("survivor invariant no_row_end_at_frame_start failed");

  // count the cycles that each property judged, so that a vacuous pass shows
  int mac_cycles = 0;
  int pass_cycles = 0;
  int frame_starts_in_run = 0;

  always_ff @(posedge clk) begin
    if (rst === 1'b0) begin
      mac_cycles <= mac_cycles + int'(mac_other_terms === 1'b1);
      pass_cycles <= pass_cycles + int'(state inside {READY, REQUEST, RUN} && frame_start === 1'b0);
      frame_starts_in_run <= frame_starts_in_run + int'(frame_start === 1'b1 && state == RUN);
    end
  end

  final $display("survivor invariants: %m MAC starts %0d, pass cycles %0d, frame starts in a pass %0d",
                 mac_cycles, pass_cycles, frame_starts_in_run);
endmodule

bind vscale vscale_invariants vscale_check (
  .clk            (clk),
  .rst            (rst),
  .frame_start    (frame_start),
  .state          (state),
  .mac_other_terms(pass_active & (mac_count != cfg.eff_width) & pixel_valid & (mac_wait == 2'd0)
                   & (~pass_reads | (period_slot >= 5'd3)) & (~pass_output | credit)),
  .coef_ready     (coef_ready),
  .run_end        (!pass_active && hscale_idle),
  .pass_output    (pass_output),
  .pass_slot      (pass_slot),
  .written_slot   (written_slot)
);

// Bank port
module bank_port_invariants (
  input logic       clk,
  input logic       rst,
  input logic [7:0] arrival_valid,
  input logic [7:0] grant
);
  // every arrival is granted in its first cycle (mutant 25)
  no_arbitration_loss: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (arrival_valid & ~grant) == 8'd0)
    else $error("survivor invariant no_arbitration_loss failed");

  int arrivals = 0;

  always_ff @(posedge clk) begin
    if (rst === 1'b0) begin
      arrivals <= arrivals + $countones(arrival_valid);
    end
  end

  final $display("survivor invariants: %m arrivals %0d", arrivals);
endmodule

bind bank_port bank_port_invariants bank_port_check (
  .clk          (gated_clk),
  .rst          (rst),
  .arrival_valid(arrival_valid),
  .grant        (grant)
);

// Frame control
module frame_ctrl_invariants (
  input logic clk,
  input logic rst
);
  logic rst_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

  // the core reset lasts two cycles at least, so the allocator is still in reset when a fill request
  // from the first reset cycle reaches it (mutant 10)
  reset_two_cycles: assert property (@(posedge clk) (rst === 1'b1 && rst_before === 1'b0) |=> rst === 1'b1)
    else $error("survivor invariant reset_two_cycles failed");

  int resets = 0;

  always_ff @(posedge clk) begin
    resets <= resets + int'(rst === 1'b1 && rst_before === 1'b0);
  end

  final $display("survivor invariants: %m core resets %0d", resets);
endmodule

bind frame_ctrl frame_ctrl_invariants frame_ctrl_check (
  .clk(clk),
  .rst(rst)
);
