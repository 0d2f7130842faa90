// Clock gate owner check

module clock_gate_owner_check
  import jericho_scl_tb_pkg::*;
  import clock_gate_check_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input logic                 clk,
  input logic [NUM_BANKS-1:0] bank_owned
);

  localparam int FIRST_CHECKED = 8;
  localparam int MAX_MESSAGES = 8;

  bit                   wanted = 0;
  bit                   gates_known = 0;
  longint               cycle = 0;
  int                   messages = 0;
  logic [NUM_BANKS-1:0] owned_before = '0;
  longint               pulses_seen[NUM_BANKS] = '{default: 0};
  longint               owned_cycles[NUM_BANKS] = '{default: 0};

  function automatic void fail(string message);
    report_error(message);
    if (messages < MAX_MESSAGES)
      $error("clock gate owner check: %s", message);
    messages++;
  endfunction

  // Every bank of the allocator has exactly one probed gate
  function automatic void check_gates();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (bank_gates[bank] != 1)
        fail($sformatf("%0d clock gates found for bank %0d of %0d", bank_gates[bank], bank, NUM_BANKS));
    $display("clock gate owner check: %0d banks in the allocator", NUM_BANKS);
    gates_known = 1;
  endfunction

  initial begin
    wanted = $test$plusargs("clock_gates");
    if (!wanted)
      $display("clock gate owner check: not run, +clock_gates not given");
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Compare each edge's pulse with the owner in the cycle before it
  always @(negedge clk) begin
    bit pulsed;

    if (wanted && cycle == FIRST_CHECKED)
      check_gates();

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pulsed = bank_pulses[bank] != pulses_seen[bank];
      pulses_seen[bank] = bank_pulses[bank];
      if (gates_known && owned_before[bank] === 1'b1) begin
        owned_cycles[bank]++;
        if (!pulsed)
          fail($sformatf("bank %0d clock stopped with an owner at cycle %0d", bank, cycle));
      end
    end
    owned_before = bank_owned;
  end

  // Fail a run in which no bank was ever owned
  final if (wanted) begin
    automatic string owned = "";
    automatic longint total = 0;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      owned = {owned, $sformatf(" B%0d:%0d", bank, owned_cycles[bank])};
      total += owned_cycles[bank];
    end
    if (!gates_known || total == 0)
      fail("no bank was checked with an owner");
    $display("clock gate owner check: owned cycles%s", owned);
    $display("clock gate owner check: %0d failures", messages);
  end

endmodule

bind bank_alloc clock_gate_owner_check #(.NUM_BANKS(NUM_BANKS)) owner_check (.clk(clk), .bank_owned(bank_owned));
