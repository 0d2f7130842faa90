# Jericho-SCL

Jericho-SCL is the four-layer scaler and compositor bank of a phone display processor. It takes four
ARGB8888 layers on 128-bit AXI4-Stream, scales each one horizontally and then vertically with a 4-tap,
16-phase polyphase filter (8x up to 1/2 down), keeps the vertical filter's lines in a pool of seven
256x128 line banks behind a crossbar, blends the layers in z-order over a background colour and sends
RGB888 on a 24-bit AXI4-Stream, one pixel every four cycles. Configuration is APB4 on its own clock,
shadowed at frame start. The block is a flat ASAP7 layout at 1.0 GHz with an L-shaped outline, about
60,000 standard cells and eight SRAM macros (seven line banks and the coefficient register file).

<img src="doc/layout.png" alt="Layout of the routed block" width="420">

## Targets and results

Figures come from the final whole run: `make signoff` on a clean checkout of commit 16b5352, recorded in
`runs/signoff.csv`, with the project's own checks on the same database. Each row names the run or check
that measured it. The run records in [runs/](runs/README.rst) give the history.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, hold also at FF | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty, 5% OCV | +30.1 ps worst setup (func, SS), +17.8 ps worst hold (FF); clock skew 27.3 ps, clock pin slew 32.2 ps at TT | sign-off `slack`, `clocks` |
| Clock insertion delay | recorded for the top's tree | registers 272.7 to 314.1 ps at SS and 162.1 to 193.8 ps at FF, without derates; 7 or 8 levels of LVT buffers and gates | `make views-check` (Liberty against the routed block); `make clock-report`; run record *Clock tree insertion delay* |
| APB clock `pclk` | 200 MHz, asynchronous, 150 ps setup uncertainty | included above; six crossings listed and their structure found | sign-off `slack`, `crossings` |
| Modes | functional, and scan shift at 100 MHz | both timed; a pattern passes all 8 chains of the final netlist | sign-off `slack`; `make scan-shift` |
| Port budgets | layer streams 400 ps, output 350 ps, sync 550 ps, APB 2.5 ns | SDC meets the specification's limits; port registers within 12.2 ps of the mean clock arrival | sign-off `sdc`, `clocks` |
| Outline | L shape, notch at the north-east, a quarter of the box; die at most 62,730 um² | 264.0 x 237.6 um box (62,726 um²), 132.0 x 118.8 um notch, nothing in it | sign-off `goals`; `make check-floorplan` |
| Utilization | 46% | 45.3% placed (20,839 of 45,966 um² of the L-shaped core); 11,352 um² of cells after the ECO | `make check-floorplan`; sign-off `placement` |
| SLVT share | at most 32% of cells | 2.77% | `make slvt` |
| Static IR drop, each rail | 3% (1.2 mW a bank, 0.5 mW the coefficient file) | 0.58% (4.06 mV) worst rail at the workload's 52.7 mW | sign-off `ir` |
| Crossbar setup slack, each bank, after routing | none negative | 39.4 ps worst (bank 4); banks 0 to 6: 106.0, 140.9, 107.1, 168.5, 39.4, 41.5, 125.1 ps | `make bank-slack` (extracted SPEF of the views, SS, func, 5% OCV) |
| Throughput, requirement 2 | at most 4.0 cycles per pixel | 4.0 on the RTL; 4.0 on the final netlist; every line within 4·W + 64 cycles (worst 2,922 of 2,944) | sign-off `bench` goal; `make netlist-workload` |
| Vertical downscale | may halve the rate | at most 8 cycles per pixel, 4.0 within each line | bench run `vdown` |
| Size | about 50,000 cells (limit 100,000) | 60,432 cells at synthesis, `NUM_BANKS` = 7 | sign-off `size`; run record *First synthesis and the bank count* |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC markers beyond the stock ones, LVS clean (macros as black boxes) | sign-off `drc`, `lvs` |
| Power at the workload | recorded | 52.7 mW (macros 26.7, clock 7.1, leakage 1.1) | sign-off `power` |
| Mutation check | 85% of 30 over all modules, 70% of 20 in control logic | 24 of 30 (80%, open), 16 of 20 (80%) | sign-off `mutants`; run record *Mutation runs* |

## What is closed and what is open

The block is **not signed off**: the final whole run ended `SIGNOFF OPEN`, and only `SIGNOFF PASS` is
signed off. Every check that applied passed but one: the function against the reference model (12 bench runs on the RTL
and on the final netlist, from random and all-ones starts), coverage, equivalence and the RTL proof,
crossings, every timing check in both modes at all three corners, the clock tree, electrical limits,
placement, grid, routing, IR drop, power, DRC, LVS and the goals, and the lock check passed in the working
repository. The project's own checks pass too: the
floorplan, SLVT share, crossbar slack, throughput on the final netlist, scan shift, the four-state reset check
and the read-back of every hand-off view.

Open, with reasons in `signoff/pending` and the run records:

- The mutation check catches 24 of 30 mutants over all modules against a bar of 26. Three survivors change
  only clock-gate enables, and three need an arbitration loss, a one-cycle core reset on the cycle of a fill
  request, or a row end in the cycle of a frame start. Comparison runs against the design over every top
  input, resets and test inputs included, found no output that any survivor changes, and the sign-off
  command's proof does not set them aside, at a patience of 3 or 30 (run record *Mutation runs*). The design is not changed
  to remove a mutant.
- The block is about 20% over the planned 50,000 cells at the fewest banks that requirement 2 allows; the two
  filters are larger than planned (run record *First synthesis and the bank count*).
- The M8 and M9 mesh stands only over the macros; over the core, the M1 and M2 rails stack straight to the M9
  straps, because M8 straps there cost the rails their stacks (*Jericho-SCL Specification*, section "Power grid").
- Timing through the two macros rests on their typical-only views, derated by 10%, so those figures are
  estimates. The kit has no layout for either macro, so the GDS carries them as empty cells that the
  integrator replaces (*Jericho-SCL Integration Notes*, section "Hand-off views").

The RTL changed once after its freeze, for the three reads past the end of an array that synthesis warned
about (run record *Bounded reads and equivalence without a don't-care*). The outline is frozen at 264.0 x 237.6 um.

## Release 1.0

Release 1.0 is commit 16b5352, tagged `v1.0`. It is the best routed build, not a signed-off one. From a
clean checkout of that commit, `make signoff` rebuilt every stage and ran the sign-off command with
`--record`, and `signoff run signoff/jericho_scl.toml --release` ran on the same build (run record *Sign-off runs*).

| Run | Verdict | Checks |
|---|---|---|
| `make signoff` (whole run, recorded) | `SIGNOFF OPEN` | 26 passed, mutation check open; own checks, clock report and views' read-back passed |
| `signoff run ... --release` | `SIGNOFF FAIL` | 27 passed, the record check among them; the mutation check fails, because a release admits no open item |

In both runs the `lock` check had nothing to compare, because the clean checkout lay outside the folder that
holds the specification's lock; in the working repository it passed. The open items of the release:

| Item | Figure | Cause |
|---|---|---|
| Mutation check, all modules | 24 of 30 caught (80%), bar 85% | six survivors that no input shows in comparison runs and that the command's proof does not set aside (run record *Mutation runs*) |
| Size | 60,432 cells against about 50,000 planned | the two filters are larger than planned, at the fewest banks that requirement 2 allows |
| Macro timing | estimates, typical-only views derated by 10% | the kit has no slow or fast view of either macro |
| Macro layouts | empty cells in the GDS | the kit has no layout of either macro; the integrator merges them by name |
| Power grid | M8 and M9 mesh only over the macros | core M8 straps cost the rails their stacks to M9; IR drop is 0.58% |

The design builds from that commit with `make`, and `make views` writes the hand-off views from it.

## Using the repository

You need the tools listed in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
equivalence checking), OpenROAD and OpenSTA, Verilator, Yosys, KLayout, Python 3 with NumPy, Tcl, and the
sign-off command `signoff` with its ASAP7 set-up, which judges the design. The ASAP7 platform of
OpenROAD-flow-scripts must be at `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make -j 2 ci` | The test command that CI runs (through `.ci/run`, which first installs what it uses): model self-test, cases against a fresh generation, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the reset X-check, placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run on the placed DEF. |
| `make` | Every stage from the RTL to the GDS, the scripted ECO, the hand-off views and the layout picture. A stage runs again only when its inputs' content changes. |
| `make signoff` | `make`, then the whole `signoff run signoff/jericho_scl.toml --record`, the project's own checks, the clock report and the views' read-back, then `make excerpts`. |
| `make views` | GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist, and SDC for each mode in `build/views/`. |
| `make views-check` | Reads each view back (LEF, GDS, Liberty against the routed block, netlist with SPEF and SDC against `runs/signoff.csv`) into `build/views/readback/`. |
| `make clock-report` | Clock insertion delay, skew, levels and buffer counts of the routed block at each corner. |
| `make excerpts` | Short excerpts of the last whole run's reports into `runs/final/`. |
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
| `scripts/` | the own checks (floorplan, SLVT share, crossbar slack), the views' read-back, the clock report and the excerpts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `tools/` | everything that names the four tools of the flow, with their versions |
