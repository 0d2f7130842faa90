# Jericho-SCL

Jericho-SCL is the four-layer scaler and compositor bank of a phone display processor. It takes four
ARGB8888 layers on 128-bit AXI4-Stream, scales each one horizontally and then vertically with a 4-tap,
16-phase polyphase filter (8x up to 1/2 down), keeps the vertical filter's lines in a pool of seven
256x128 line banks behind a crossbar, blends the layers in z-order over a background colour and sends
RGB888 on a 24-bit AXI4-Stream, one pixel every four cycles. Configuration is APB4 on its own clock,
shadowed at frame start. The block is a flat ASAP7 layout at 1.0 GHz with an L-shaped outline, about
60,000 standard cells and eight SRAM macros (seven line banks and the coefficient register file).

![Layout of the routed block](doc/layout.png)

## Targets and results

Figures come from commit 1594703, its layout, its own checks and its whole sign-off run, unless a row
names another. Each row names the run or check that measured it.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, hold also at FF | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty, 5% OCV | +35.0 ps worst setup (func, SS), +16.4 ps worst hold (FF); clock skew 38 ps, clock pin slew 35 ps at TT | sign-off `slack` |
| APB clock `pclk` | 200 MHz, asynchronous, 150 ps setup uncertainty | included above; six crossings listed and their structure found | sign-off `slack`, `crossings` |
| Modes | functional, and scan shift at 100 MHz | both timed; a pattern passes all 8 chains of the final netlist | sign-off `slack`; `make scan-shift` |
| Port budgets | layer streams 400 ps, output 350 ps, sync 550 ps, APB 2.5 ns | SDC meets the specification's limits | sign-off `sdc` |
| Utilization | 46% | 45.2% placed, 47.6% after the ECO (cells 11,578, macros 10,112 and taps 188 um² over 45,966) | `make check-floorplan` |
| SLVT share | at most 32% of cells | 3.36% | `make slvt` |
| Static IR drop, each rail | 3% (1.2 mW a bank, 0.5 mW the coefficient file) | 0.54% (3.8 mV) worst rail at the workload's 53.4 mW | sign-off `ir` |
| Crossbar setup slack, each bank, after routing | none negative | 58.4 ps worst (bank 4); banks 0 to 6: 114.9, 97.4, 136.0, 74.7, 58.4, 59.1, 83.3 ps | `make bank-slack` (the flow's parasitics, slow corner) |
| Throughput, requirement 2 | at most 4.0 cycles per pixel | 4.0 on the RTL; 4.0 on the final netlist; every line within 4·W + 64 cycles (worst 2,922 of 2,944) | sign-off `bench` goal; `make netlist-workload` |
| Vertical downscale | may halve the rate | at most 8 cycles per pixel, 4.0 within each line | bench run `vdown` |
| Size | about 50,000 cells (limit 100,000) | 60,148 cells at synthesis, `NUM_BANKS` = 7 | sign-off `size`; runs/01-first-synthesis.rst |
| Outline | L shape, notch at the north-east, a quarter of the box | 264.0 x 237.6 um box, 132.0 x 118.8 um notch, nothing in it | `make check-floorplan` |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC markers beyond the stock ones, LVS clean (macros as black boxes) | sign-off `drc`, `lvs` |
| Power at the workload | recorded | 53.4 mW (macros 26.7, clock 7.8, leakage 1.1) | sign-off `power` |

## What is closed and what is open

Closed: the function against the reference model (12 bench runs on the RTL and the final netlist, from
random and all-ones starts), coverage, equivalence and the RTL proof, crossings, every timing check in both
modes at both corners, the clock tree, electrical limits, placement, grid, routing, IR drop, power, DRC and
LVS, the floorplan, SLVT share, crossbar slack, throughput, scan shift and the four-state reset check.

The whole run of `signoff run signoff/jericho_scl.toml` on the ECO database of commit 1594703 ended
`SIGNOFF OPEN jericho_scl (not signed off): 27 passed; open: mutants`. The block is therefore not signed
off: only SIGNOFF PASS is. Its last lines:

```
PASS  slack        36 of 36 items passed
PASS  clocks       16 of 16 items passed
PASS  drc          3 of 3 items passed
PASS  ir           2 of 2 items passed
OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
figures: bench_cycles_per_pixel=4 synth_cells=60140 ... power_mw=53.397 period_ns=1 setup_slack_ns=0.035005 hold_slack_ns=0.016422
SIGNOFF OPEN jericho_scl (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The sign-off command's own utilisation figure (35.5%) divides by the bounding box of the core; the project's
floorplan check measures the L-shaped core, which is the target's basis.

Open, with reasons in `signoff/pending` and the run records:

- The mutation check catches 24 of 30 mutants over all modules against a bar of 26 (16 of 20 in control
  logic, bar 14). The six survivors change only clock-gate enables, or need an arbitration loss, a one-cycle
  core reset during a disabled window's fill request, or a row end in the cycle of a frame start, none of
  which any input can produce (runs/02-mutants.rst).
- The block is about 20% over the planned 50,000 cells at the fewest banks that requirement 2 allows; the two
  filters are larger than planned (runs/01-first-synthesis.rst).
- The M8 and M9 mesh stands only over the macros; over the core, the M1 and M2 rails stack straight to the M9
  straps, because M8 straps there cost the rails their stacks (doc/specification.rst, "Power grid").
- Timing through the two macros rests on their typical-only views, derated by 10%, so those figures are
  estimates.

The RTL is frozen at commit 6b5f7b7: later RTL changes need a reason from a report, a review or a failing
test.

## Using the repository

You need the tools listed in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
equivalence checking), OpenROAD and OpenSTA, Verilator, Yosys, KLayout, Python 3 with NumPy, Tcl, and the
sign-off command `signoff` with its ASAP7 set-up, which judges the design. The ASAP7 platform of
OpenROAD-flow-scripts must be at `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make -j 2 ci` | The test command that CI runs (through `.ci/run`, which first installs what it uses): model self-test, cases against a fresh generation, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the reset X-check, placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run on the placed DEF. |
| `make` | Every stage from the RTL to the GDS, the scripted ECO, the hand-off views and the layout picture. A stage runs again only when its inputs' content changes. |
| `make signoff` | `make`, then the whole `signoff run signoff/jericho_scl.toml`, then the project's own checks. |
| `make views` | GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC in `build/views/`. |
| `make own-checks` | Floorplan and scan targets, SLVT share, crossbar slack per bank, requirement 2's workload and the scan shift on the final netlist, and the four-state reset check. |
| `make selftests` | Each own check on a bad input, where it must fail. |

`build/` holds every generated file and is not committed. The specification is in [doc/](doc/index.rst),
the run records in [runs/](runs/README.rst), and the open items in `signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module a file; `rtl/models/` has the macros' simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of the bench cases |
| `tests/` | bench cases (generated), the X-check and scan shift benches, negative cases of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes and the layout view |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, routing, ECO and views |
| `scripts/` | the own checks (floorplan, SLVT share, crossbar slack) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `tools/` | everything that names the four tools of the flow, with their versions |
