# Jericho-SCL release 2.0: the eight-bank derivative, release 1.5's function at NUM_BANKS 8 with eight line
# bank macros and the coefficient macro, laid out anew on an outline derived from its netlist
include = ["signoff/jericho_scl_8bank.limits.toml"]
design = "eco/design_8bank.json"
patience = 3

[files]
synth = "build/8bank/synth/jericho_scl.v"
def = "build/8bank/eco/jericho_scl.def"
gds = "build/8bank/eco/jericho_scl.gds"

# The integrator's port list and order stay, while the outline and the pins' places move with the new height
[frozen]
start = "build/revision/layout/jericho_scl.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 1.5's port list and pin order for the integration; its outline is taller, so the pins move along the same edges"

[[mode]]
name = "func"
sdc = ["build/8bank/blend/src/constraints/jericho_scl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/8bank/blend/src/constraints/jericho_scl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains stitched after global placement"

[power]
workload = "test=workload"

# Power at the workload, release 1.4's goal
[[goal]]
figure = "power_mw"
max = 42.0

# shift mode keeps the functional ports' budgets; scan ports get 40% of the shift period
[[timing.port]]
name = ["layer*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["sync_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "prdata", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "raw resets, each into its own domain's three-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req"]
to = ["u_shadow_regs.u_request_sync.meta"]
reason = "commit request, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.frame_width", "u_apb_regs.frame_height", "u_apb_regs.background", "u_apb_regs.blend_order", "u_apb_regs.enable", "u_apb_regs.hmode", "u_apb_regs.vmode", "u_apb_regs.x0", "u_apb_regs.y0", "u_apb_regs.width", "u_apb_regs.height", "u_apb_regs.src_width", "u_apb_regs.src_height", "u_apb_regs.hstep", "u_apb_regs.vstep", "u_apb_regs.hoffset", "u_apb_regs.srcx0", "u_apb_regs.blend_mode"]
to = ["u_shadow_regs.staged_eff_width", "u_shadow_regs.layer_cfg", "u_shadow_regs.frame_cfg", "u_shadow_regs.layer_blend_mode"]
gated_by = ["u_shadow_regs.u_request_sync.sync"]
reason = "working registers, held while a commit is pending, copied behind the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow_regs.commit_ack"]
to = ["u_apb_regs.u_ack_sync.meta"]
reason = "commit acknowledge, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow_regs.event_level", "u_shadow_regs.core_running"]
to = ["u_apb_regs.u_status_sync.meta"]
reason = "status events as levels held 16 core cycles, and the end of the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow_regs.layer_cfg"]
to = ["u_apb_regs.u_active_sync.meta"]
reason = "active layer enables, which change only at a shadow load"

[[allow]]
what = "unread_input"
names = ["pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no APB register has a field in bits 31 to 29, so the completer never reads them"

# Faults of the blend change, planted in the patched copy of this build, that the testbench must catch
[[fault]]
patch = "build/8bank/faults/blend_no_clamp.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/blend_no_opaque.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/blend_no_premultiplied.patch"
fails = "bench"

# The gate bench with the eight-bank runs that own bank 7 (b8_sustain, b8_drop frame 1 and b8_reuse frames
# 0 and 2), so that the owner and access checks see bank 7 with an owner and at an access. The workload owns
# banks 0 to 6 only, so a fault that stops bank 7's clock passes it.
[[extra_bench]]
top = "jericho_scl_tb"
files = ["build/8bank/blend/src/tb/jericho_scl_tb_pkg.sv", "build/8bank/blend/src/tb/fetch_unit_model.sv",
         "build/8bank/blend/src/tb/apb_master.sv", "build/8bank/blend/src/tb/output_checker.sv",
         "build/8bank/blend/src/tb/clock_gate_check.sv", "build/8bank/blend/src/tb/clock_gate_probe.sv",
         "build/8bank/blend/src/tb/clock_gate_owner_check.sv", "build/8bank/blend/src/tb/clock_gate_access_check.sv",
         "build/8bank/blend/src/tb/jericho_scl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +clock_gates", "+test=drain +clock_gates", "+test=core_reset,blend_core_reset +clock_gates",
            "+test=sync,blend_commit +clock_gates", "+test=apb_reset,blend_apb_reset +clock_gates",
            "+test=b8_sustain +clock_gates", "+test=b8_drop,b8_reuse +clock_gates"]

[[fault]]
patch = "build/8bank/faults/blend_bank_clock_on.patch"
command = "make 8bank-gate-check GATE_RUNS=workload"
says = "bank 4 clock runs with no owner"

# Bank 4's clock gate held off while the bank is owned and no request comes in. The bank still works, so only
# the owner check of the gate bench sees it.
[[fault]]
patch = "build/8bank/faults/blend_bank_clock_held.patch"
command = "make 8bank-gate-check GATE_RUNS=workload"
says = "bank 4 clock stopped with an owner"

# A line bank macro's clock that runs with no access, which only the access check sees
[[fault]]
patch = "build/8bank/faults/lp_bank_clock_idle.patch"
command = "make 8bank-gate-check GATE_RUNS=workload"
says = "bank 4 macro clock runs with no access"

# A line bank macro's clock held off at reads, which the main bench must fail on stale data
[[fault]]
patch = "build/8bank/faults/lp_bank_clock_held.patch"
fails = "bench"

# A line bank macro's clock held off at writes, which the main bench fails on wrong pixels
[[fault]]
patch = "build/8bank/faults/lp_bank_write_held.patch"
fails = "bench"

# In four-state simulation the output checker must report the unknown pixels themselves
[[fault]]
name = "lp_bank_write_held_unknown"
patch = "build/8bank/faults/lp_bank_write_held.patch"
command = "make 8bank-bench-x BENCH_RUNS=workload"
says = "5040 of them unknown outputs"

# NUM_BANKS left at 7 in the top: the window that needs bank 7 in b8_sustain, b8_drop frame 1 and b8_reuse
# frame 0 is dropped, and their pixels differ
[[fault]]
patch = "build/8bank/faults/b8_num_banks_7.patch"
fails = "bench"

# Bank 7's macro clock held off at reads of odd addresses, which the main bench fails on stale data
[[fault]]
patch = "build/8bank/faults/b8_bank7_clock_held.patch"
fails = "bench"

# Bank 7's macro clock held off at writes, which the main bench fails on wrong pixels
[[fault]]
patch = "build/8bank/faults/b8_bank7_write_held.patch"
fails = "bench"

# The same fault in the gate bench, where the access check sees the stopped macro clock
[[fault]]
name = "b8_bank7_write_held_access"
patch = "build/8bank/faults/b8_bank7_write_held.patch"
command = "make 8bank-gate-check GATE_RUNS=b8_sustain"
says = "bank 7 macro clock stopped at an access"

# Bank 7's clock gate forced on, which only the clock gate check sees
[[fault]]
patch = "build/8bank/faults/b8_bank7_clock_on.patch"
command = "make 8bank-gate-check GATE_RUNS=b8_sustain"
says = "bank 7 clock runs with no owner"

# Bank 7's clock gate held off while the bank is owned and idle, which only the owner check sees. The
# workload never owns bank 7, so the fault runs b8_sustain.
[[fault]]
patch = "build/8bank/faults/b8_bank7_owner_held.patch"
command = "make 8bank-gate-check GATE_RUNS=b8_sustain"
says = "bank 7 clock stopped with an owner"

# Bank 7's macro clock running with no access, which only the access check sees
[[fault]]
patch = "build/8bank/faults/b8_bank7_clock_idle.patch"
command = "make 8bank-gate-check GATE_RUNS=b8_sustain"
says = "bank 7 macro clock runs with no access"

# The line request register not loaded at line 0, whose unknown line number only a four-state run reports
[[fault]]
patch = "build/8bank/faults/b8_req_line_unloaded.patch"
command = "make 8bank-bench-x BENCH_RUNS=workload"
says = "requests line xxxxxxxxxxxxx, unknown"

# REVISION with bit 16 set, and its minor release in a register that a write updates
[[fault]]
patch = "build/8bank/faults/rev_bit_wrong.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/rev_write_changes.patch"
fails = "bench"

# The five faults at the ports that release 1.6 mends, each put back alone, which the testbench must catch
[[fault]]
patch = "build/8bank/faults/fix_misaligned_write.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/fix_sync_line_lost.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/fix_line0_early.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/fix_core_reset_short.patch"
fails = "bench"

[[fault]]
patch = "build/8bank/faults/fix_abandon_request.patch"
fails = "bench"
