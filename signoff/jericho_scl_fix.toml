# Jericho-SCL release 1.6: release 1.5's function with five faults at the ports mended, laid out again from
# the patched RTL by release 1.4's settings
include = ["signoff/jericho_scl.limits.toml"]
design = "eco/design_fix.json"
patience = 3

[files]
synth = "build/fix/synth/jericho_scl.v"
def = "build/fix/eco/jericho_scl.def"
gds = "build/fix/eco/jericho_scl.gds"

# Release 1.5's ports, pins, pin order and outline stay. Macros and cells are placed again.
[frozen]
start = "build/revision/layout/jericho_scl.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 keeps release 1.5's outline and pins for the integration"

[[mode]]
name = "func"
sdc = ["build/fix/blend/src/constraints/jericho_scl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fix/blend/src/constraints/jericho_scl_shift.sdc"]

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

# Release 1.4's goals, power at the workload and cell area with the spare cells, against release 1.2's
# 52.8 mW and 11,399.3 um2
[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "cell_area_um2"
max = 11399.0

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
patch = "build/fix/faults/blend_no_clamp.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/blend_no_opaque.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/blend_no_premultiplied.patch"
fails = "bench"

# The clock gate check watches each gate's own pins through a probe bound to the gate cell, its owner half
# reads the bank allocator's owned banks, and the access check compares each macro's clock with its enable
# through a probe bound to the macro models. The main bench may do none of these, so they run in a bench of
# their own with the probes and checks added.
[[extra_bench]]
top = "jericho_scl_tb"
files = ["build/fix/blend/src/tb/jericho_scl_tb_pkg.sv", "build/fix/blend/src/tb/fetch_unit_model.sv",
         "build/fix/blend/src/tb/apb_master.sv", "build/fix/blend/src/tb/output_checker.sv",
         "build/fix/blend/src/tb/clock_gate_check.sv", "build/fix/blend/src/tb/clock_gate_probe.sv",
         "build/fix/blend/src/tb/clock_gate_owner_check.sv", "build/fix/blend/src/tb/clock_gate_access_check.sv",
         "build/fix/blend/src/tb/jericho_scl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +clock_gates", "+test=drain +clock_gates", "+test=core_reset,blend_core_reset +clock_gates",
            "+test=sync,blend_commit +clock_gates", "+test=apb_reset,blend_apb_reset +clock_gates"]

# A bank port's clock gate forced on, which only the clock gate check sees. The main bench cannot fail on
# it, so the fault runs the check's own simulation of the gate bench.
[[fault]]
patch = "build/fix/faults/blend_bank_clock_on.patch"
command = "make fix-gate-check GATE_RUNS=workload"
says = "bank 4 clock runs with no owner"

# Bank 4's clock gate held off while the bank is owned and no request comes in. The bank still works, so only
# the owner check of the gate bench sees it.
[[fault]]
patch = "build/fix/faults/blend_bank_clock_held.patch"
command = "make fix-gate-check GATE_RUNS=workload"
says = "bank 4 clock stopped with an owner"

# A line bank macro's clock that runs with no access, which only the access check sees
[[fault]]
patch = "build/fix/faults/lp_bank_clock_idle.patch"
command = "make fix-gate-check GATE_RUNS=workload"
says = "bank 4 macro clock runs with no access"

# A line bank macro's clock held off at reads, which the main bench must fail on stale data
[[fault]]
patch = "build/fix/faults/lp_bank_clock_held.patch"
fails = "bench"

# A line bank macro's clock held off at writes, whose unknown pixels the main bench now fails
[[fault]]
patch = "build/fix/faults/lp_bank_write_held.patch"
fails = "bench"

# The bench check starts its memories at zero, so the fault above fails it on wrong pixels. In four-state
# simulation the output checker must report the unknown pixels themselves.
[[fault]]
name = "lp_bank_write_held_unknown"
patch = "build/fix/faults/lp_bank_write_held.patch"
command = "make fix-bench-x BENCH_RUNS=workload"
says = "5040 of them unknown outputs"

# REVISION with bit 16 set
[[fault]]
patch = "build/fix/faults/rev_bit_wrong.patch"
fails = "bench"

# REVISION's minor release in a register that a write updates
[[fault]]
patch = "build/fix/faults/rev_write_changes.patch"
fails = "bench"

# The five faults at the ports that release 1.6 mends, each put back alone, which the testbench must catch
[[fault]]
patch = "build/fix/faults/fix_misaligned_write.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/fix_sync_line_lost.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/fix_line0_early.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/fix_core_reset_short.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/fix_abandon_request.patch"
fails = "bench"
