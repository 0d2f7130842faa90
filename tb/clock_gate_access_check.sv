// Macro clock gate access check

package clock_gate_access_pkg;

  localparam int MAX_CLOCKS = 16;

  // one entry per gated macro clock
  int     clock_count = 0;
  int     dropped_clocks = 0;
  string  clock_names[MAX_CLOCKS];
  string  clock_labels[MAX_CLOCKS];
  int     clock_banks[MAX_CLOCKS];
  bit     apb_sourced[MAX_CLOCKS];
  logic   enables[MAX_CLOCKS];
  longint pulses[MAX_CLOCKS] = '{default: 0};
  longint unknown_edges[MAX_CLOCKS] = '{default: 0};

  function automatic int add_clock(string name, string label, int bank, bit apb);
    int index = clock_count;

    if (index >= MAX_CLOCKS) begin
      dropped_clocks++;
      return -1;
    end
    clock_names[index] = name;
    clock_labels[index] = label;
    clock_banks[index] = bank;
    apb_sourced[index] = apb;
    clock_count++;
    return index;
  endfunction

endpackage

// The probe is bound to the macro models, which the RTL and the netlists share, and takes its bank from its
// own instance path
module macro_clock_probe #(
  parameter string KIND = "bank",
  parameter string LABEL = "B",
  parameter bit    APB_SOURCE = 0
) (
  input logic macro_clock,
  input logic enable
);
  import clock_gate_access_pkg::*;

  int   index = -1;
  logic previous = 1'bx;

  function automatic int index_after(string text, string key);
    int value = 0;
    int digits = 0;

    for (int start = 0; start + key.len() <= text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) != key)
        continue;
      for (int position = start + key.len(); position < text.len() && text[position] inside {["0":"9"]};
           position++) begin
        value = 10 * value + (text[position] - "0");
        digits++;
      end
      return digits > 0 ? value : -1;
    end
    return -1;
  endfunction

  // Register this clock under its bank or as the coefficient macro
  initial begin
    string path;
    int    bank;

    path = $sformatf("%m");
    bank = KIND == "bank" ? index_after(path, "g_bank[") : -1;
    if (KIND != "bank")
      index = add_clock(KIND, LABEL, -1, APB_SOURCE);
    else if (bank >= 0)
      index = add_clock($sformatf("bank %0d macro clock", bank), $sformatf("%s%0d", LABEL, bank), bank,
                        APB_SOURCE);
    else
      index = add_clock({"macro clock at ", path}, "?", -1, APB_SOURCE);
    if (index >= 0)
      enables[index] = enable;
  end

  always @(enable)
    if (index >= 0)
      enables[index] = enable;

  // Count rising edges, and edges to an unknown level apart
  always @(macro_clock) begin
    if (index >= 0) begin
      if (macro_clock === 1'b1 && previous !== 1'b1)
        pulses[index]++;
      else if (macro_clock !== 1'b0 && macro_clock !== 1'b1)
        unknown_edges[index]++;
    end
    previous = macro_clock;
  end

endmodule

module clock_gate_access_check
  import jericho_scl_tb_pkg::*;
  import clock_gate_access_pkg::*;
(
  input logic clk,
  input logic pclk,
  input logic scan_en
);

  localparam int LINE_BANKS = 7;
  localparam int MAX_MESSAGES = 8;

  bit     wanted = 0;
  bit     macros_known = 0;
  int     messages = 0;
  longint core_cycle = 0;
  longint apb_cycle = 0;
  int     order[$];

  // Expectation from the last falling edge of each clock's source
  bit     armed[MAX_CLOCKS] = '{default: 0};
  bit     expected[MAX_CLOCKS] = '{default: 0};
  bit     by_scan[MAX_CLOCKS] = '{default: 0};
  longint pulses_seen[MAX_CLOCKS] = '{default: 0};
  longint unknown_seen[MAX_CLOCKS] = '{default: 0};
  bit     enable_was_known[MAX_CLOCKS] = '{default: 0};

  // Evidence
  longint accesses[MAX_CLOCKS] = '{default: 0};
  longint idle_cycles[MAX_CLOCKS] = '{default: 0};
  longint scan_cycles[MAX_CLOCKS] = '{default: 0};
  longint unknown_cycles[MAX_CLOCKS] = '{default: 0};

  function automatic void fail(string message, bit always_shown = 0);
    report_error(message);
    if (messages < MAX_MESSAGES || always_shown)
      $error("clock gate access check: %s", message);
    messages++;
  endfunction

  // Exactly one gated clock per line bank, and the coefficient macro's read and write clocks
  function automatic void check_macros();
    int per_bank[LINE_BANKS] = '{default: 0};
    int line_clocks = 0;
    int read_clocks = 0;
    int write_clocks = 0;

    for (int index = 0; index < clock_count; index++) begin
      if (clock_banks[index] >= 0 && clock_banks[index] < LINE_BANKS) begin
        per_bank[clock_banks[index]]++;
        line_clocks++;
      end else if (clock_names[index] == "coefficient read clock") begin
        read_clocks++;
      end else if (clock_names[index] == "coefficient write clock") begin
        write_clocks++;
      end else begin
        fail($sformatf("%s belongs to no line bank or coefficient macro", clock_names[index]));
      end
    end
    if (dropped_clocks != 0)
      fail($sformatf("%0d more macro clocks than the check can hold", dropped_clocks));
    for (int bank = 0; bank < LINE_BANKS; bank++)
      if (per_bank[bank] != 1)
        fail($sformatf("%0d macros found for line bank %0d", per_bank[bank], bank));
    if (read_clocks != 1 || write_clocks != 1)
      fail($sformatf("%0d coefficient macros found", read_clocks > write_clocks ? read_clocks : write_clocks));
    $display("clock gate access check: %0d line bank macros and %0d coefficient macro found", line_clocks,
             read_clocks);

    // Report the banks in order, then the coefficient clocks
    for (int index = 0; index < clock_count; index++)
      order.push_back(index);
    order.sort() with (clock_banks[item] >= 0 ? clock_banks[item] :
                       clock_labels[item] == "CR" ? MAX_CLOCKS : clock_labels[item] == "CW" ? MAX_CLOCKS + 1 :
                       MAX_CLOCKS + 2);
    macros_known = 1;
  endfunction

  // Compare the pulses since the last falling edge with the enable sampled there, then sample again
  function automatic void check_source(bit apb, longint cycle);
    string  source = apb ? "pclk" : "clk";
    longint pulsed;
    longint unknown;

    for (int index = 0; index < clock_count; index++) begin
      if (apb_sourced[index] != apb)
        continue;
      pulsed = pulses[index] - pulses_seen[index];
      unknown = unknown_edges[index] - unknown_seen[index];
      pulses_seen[index] = pulses[index];
      unknown_seen[index] = unknown_edges[index];

      if (armed[index]) begin
        if (unknown != 0)
          fail($sformatf("%s goes unknown with a known enable at %s cycle %0d", clock_names[index], source, cycle));
        else if (expected[index] && pulsed == 0 && by_scan[index])
          fail($sformatf("%s stopped with scan_en high at %s cycle %0d", clock_names[index], source, cycle));
        else if (expected[index] && pulsed == 0)
          fail($sformatf("%s stopped at an access at %s cycle %0d", clock_names[index], source, cycle));
        else if (expected[index] && pulsed > 1)
          fail($sformatf("%s pulsed %0d times in one access at %s cycle %0d", clock_names[index], pulsed,
                         source, cycle));
        else if (!expected[index] && pulsed != 0)
          fail($sformatf("%s runs with no access at %s cycle %0d", clock_names[index], source, cycle));
        if (by_scan[index])
          scan_cycles[index]++;
        else if (expected[index])
          accesses[index]++;
        else
          idle_cycles[index]++;
      end

      // An unknown enable is left unchecked until reset, and fails once the enable has been known
      armed[index] = 1;
      by_scan[index] = scan_en === 1'b1;
      if (scan_en === 1'b1) begin
        expected[index] = 1;
      end else if (scan_en === 1'b0 && enables[index] === 1'b1) begin
        expected[index] = 1;
        enable_was_known[index] = 1;
      end else if (scan_en === 1'b0 && enables[index] === 1'b0) begin
        expected[index] = 0;
        enable_was_known[index] = 1;
      end else begin
        armed[index] = 0;
        unknown_cycles[index]++;
        if (enable_was_known[index])
          fail($sformatf("%s has an unknown enable or scan_en at %s cycle %0d", clock_names[index], source,
                         cycle));
      end
    end
  endfunction

  initial begin
    wanted = $test$plusargs("clock_gates");
    if (!wanted)
      $display("clock gate access check: not run, +clock_gates not given");
  end

  // Sample at the falling edges, where the enables are settled
  always @(negedge clk)
    if (wanted) begin
      if (!macros_known)
        check_macros();
      check_source(0, core_cycle);
      core_cycle++;
    end

  always @(negedge pclk)
    if (wanted && macros_known) begin
      check_source(1, apb_cycle);
      apb_cycle++;
    end

  // Fail a run in which a macro clock was never checked idle, or no line bank or coefficient port at an access.
  // Some runs own four banks at most, so a line bank without accesses is listed but not failed.
  final if (wanted) begin
    string  access_counts = "";
    string  idle_counts = "";
    string  never_accessed = "";
    longint bank_accesses = 0;
    longint scan_total = 0;
    longint unknown_total = 0;

    foreach (order[position]) begin
      automatic int index = order[position];

      access_counts = {access_counts, $sformatf(" %s:%0d", clock_labels[index], accesses[index])};
      idle_counts = {idle_counts, $sformatf(" %s:%0d", clock_labels[index], idle_cycles[index])};
      scan_total += scan_cycles[index];
      unknown_total += unknown_cycles[index];
      if (clock_banks[index] >= 0)
        bank_accesses += accesses[index];
      if (accesses[index] == 0 && clock_banks[index] >= 0)
        never_accessed = {never_accessed, " ", clock_labels[index]};
      else if (accesses[index] == 0)
        fail($sformatf("%s was never checked at an access", clock_names[index]), 1);
      if (idle_cycles[index] == 0)
        fail($sformatf("%s was never checked without an access", clock_names[index]), 1);
    end
    if (!macros_known || clock_count == 0)
      fail("no macro clock was checked", 1);
    else if (bank_accesses == 0)
      fail("no line bank macro was checked at an access", 1);
    $display("clock gate access check: accesses%s", access_counts);
    $display("clock gate access check: idle cycles%s", idle_counts);
    if (never_accessed != "")
      $display("clock gate access check: line banks never accessed in this run:%s", never_accessed);
    $display("clock gate access check: %0d cycles with scan_en high, %0d unchecked with an unknown enable",
             scan_total, unknown_total);
    $display("clock gate access check: %0d failures", messages);
  end

endmodule

bind fakeram_256x128 macro_clock_probe #(.KIND("bank")) access_probe (.macro_clock(clk), .enable(ce_in));
bind fakeregfile_128x64 macro_clock_probe #(.KIND("coefficient read clock"), .LABEL("CR")) read_probe (
  .macro_clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 macro_clock_probe #(.KIND("coefficient write clock"), .LABEL("CW"), .APB_SOURCE(1))
  write_probe (.macro_clock(wclk), .enable(wen_in));
bind jericho_scl clock_gate_access_check access_check (.clk(clk), .pclk(pclk), .scan_en(scan_en));
