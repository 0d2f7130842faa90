# Jericho-SCL

Jericho-SCL is the four-layer scaler and compositor bank of a phone display processor. It takes four
ARGB8888 layers on 128-bit AXI4-Stream, scales each one horizontally and then vertically with a 4-tap,
16-phase polyphase filter (8x up to 1/2 down), keeps the vertical filter's lines in a pool of seven
256x128 line banks behind a crossbar, blends the layers in z-order over a background colour and sends
RGB888 on a 24-bit AXI4-Stream, one pixel every four cycles. Configuration is APB4 on its own clock,
shadowed at frame start. The block is a flat ASAP7 layout at 1.0 GHz with an L-shaped outline, about
60,000 standard cells and eight SRAM macros (seven line banks and the coefficient register file).
Releases 1.1 and 1.2 add a blend mode to each layer (coverage, premultiplied or opaque), made as a
functional ECO on release 1.0's routed database. Release 1.3 is a 1.1 GHz speed grade of release 1.2,
synthesized, placed and routed again from the patched RTL on the same outline, pins and macros. Release 1.4
is release 1.2's block laid out again at 1.0 GHz with each macro's clock gated by access, less power and
cell area, and spare cells for a metal-only fix. Release 1.5 adds a read-only `REVISION` register to
release 1.4 by a change in the metal layers alone, wired from release 1.4's spare cells on its final routed
database. Release 1.6 mends five faults at the ports of release 1.5 and is laid out again from the
patched RTL on release 1.5's outline and pins; it is the current one. The eight-bank derivative, release
2.0, is release 1.6's function at eight line banks on a taller outline; it has passed its whole sign-off run
and is not yet released.

<img src="doc/layout_fix.png" alt="Placement of the routed release 1.6 block, spare cells in red" width="420">

## Targets and results

Release 1.0's figures come from its final whole run, `make signoff` on a clean checkout of commit 16b5352,
recorded in `runs/signoff.csv`. Release 1.2's come from `make signoff` on a clean clone of commit 42a8a65
placed beside the project's checkout and built from an empty build folder, recorded in the same file under
`jericho_scl_blend`. Release 1.3's come from `make signoff` on a clean clone of commit 8a5a0d0 in the same
way, recorded under `jericho_scl_1100` (run record *Release 1.3, the 1.1 GHz speed grade*). Release 1.4's
come from `make signoff` on a clean clone of commit e8f9649, recorded under `jericho_scl_lp` (run record
*Release 1.4, power and area recovery*). Release 1.5 (from `make signoff` on a clean clone of commit b16f23f, recorded under `jericho_scl_revision`) keeps every target and figure of release 1.4 but those
that its section below gives. Release 1.6's are in its section below, from its whole run at commit c25b1e6,
recorded under `jericho_scl_fix`. Release 1.1's are in its section below and in the run record *Blend-mode ECO*. Each row
names the run or check that measured it, and the run records in [runs/](runs/README.rst) give the history.

| Target | Specification | Release 1.0 | Release 1.2 | Release 1.3 | Release 1.4 | Where |
|---|---|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, hold also at FF | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty, 5% OCV | +30.1 ps worst setup (func, SS), +17.8 ps worst hold (FF); clock skew 27.3 ps, clock pin slew 32.2 ps at TT | +28.2 ps worst setup (func, SS, release 1.0's own worst path; the new paths +32.2 ps), +17.1 ps worst hold (FF); clock skew 27.5 ps, clock pin slew 32.2 ps at TT | 1.1 GHz (909 ps), same uncertainties: +37.6 ps worst setup (func, SS, a scaler product), +17.9 ps worst hold (FF); clock skew 39.9 ps, clock pin slew 29.5 ps at TT | sign-off `slack`, `clocks` |
| Clock insertion delay | recorded for the top's tree | registers 272.7 to 314.1 ps at SS and 162.1 to 193.8 ps at FF, without derates; 7 or 8 levels of LVT buffers and gates | registers 276.2 to 316.3 ps at SS and 165.7 to 199.1 ps at FF, on sign-off's extraction; the same 608 `clk` buffers and gates | registers 314.6 to 366.1 ps at SS and 185.8 to 214.0 ps at FF, on sign-off's extraction; 795 `clk` buffers and gates, 9 to 12 levels | registers 323.5 to 361.4 ps at SS and 188.0 to 216.5 ps at FF, on sign-off's extraction; 701 `clk` buffers and gates, 9 to 12 levels; bank macros +64 to +70 ps after their registers | `make views-check`, `make blend-views-check`; `make clock-report`, `make blend-clock-report` |
| APB clock `pclk` | 200 MHz, asynchronous, 150 ps setup uncertainty | included above; six crossings listed and their structure found | included above; the same six crossings, with the new working and active blend-mode registers | included above; the same six crossings | included above; the same six crossings | sign-off `slack`, `crossings` |
| Modes | functional, and scan shift at 100 MHz | both timed; a pattern passes all 8 chains of the final netlist | both timed (shift: +827.6 ps setup, +17.1 ps hold); a pattern passes all 8 chains of the ECO netlist | both timed (shift: +763.8 ps setup, +17.9 ps hold); a pattern passes all 8 chains of the final netlist | both timed (shift: +849.3 ps setup, +12.7 ps hold); a pattern passes all 8 chains of the final netlist | sign-off `slack`; `make scan-shift` |
| Port budgets | layer streams 400 ps, output 350 ps, sync 550 ps, APB 2.5 ns | SDC meets the specification's limits; port registers within 12.2 ps of the mean clock arrival | SDC meets the specification's limits; port registers within 11.9 ps of the mean clock arrival | SDC meets the specification's limits; port registers within 12.3 ps of the mean clock arrival | SDC meets the specification's limits; port registers within 14.6 ps of the mean clock arrival | sign-off `sdc`, `clocks` |
| Outline | L shape, notch at the north-east, a quarter of the box; die at most 62,730 um² | 264.0 x 237.6 um box (62,726 um²), 132.0 x 118.8 um notch, nothing in it | unchanged (frozen) | unchanged (ports, pins, pin order and outline frozen against release 1.2) | unchanged (ports, pins, pin order and outline frozen against release 1.2) | sign-off `goals`, `frozen`; `make check-floorplan` |
| Utilization | 46% | 45.3% placed (20,839 of 45,966 um² of the L-shaped core); 11,352 um² of cells after the ECO | 47.2% placed (21,699 of 45,966 um²); 11,399 um² of cells | 45.5% placed (20,911 of 45,966 um²); 11,547 um² of cells | 45.5% placed (20,914 of 45,966 um²); 11,265 um² of cells with 47 spare groups (goal at most 11,399) | `make check-floorplan`; sign-off `placement` |
| SLVT share | at most 32% of cells | 2.77% | 2.78% | 4.59% | 4.20% | `make slvt` |
| Static IR drop, each rail | 3% (1.2 mW a bank, 0.5 mW the coefficient file) | 0.58% (4.06 mV) worst rail at the workload's 52.7 mW | 0.58% (4.06 mV) worst rail at the workload's 52.8 mW | 0.53% (3.74 mV) worst rail at the workload's 58.8 mW, with 1.32 mW a bank and 0.55 mW the coefficient file | 0.50% (3.53 mV) worst rail at the workload's 38.6 mW (goal at most 42.0 mW) | sign-off `ir` |
| Crossbar setup slack, each bank, after routing | none negative | 39.4 ps worst (bank 4); banks 0 to 6: 106.0, 140.9, 107.1, 168.5, 39.4, 41.5, 125.1 ps | 49.1 ps worst (bank 4); banks 0 to 6: 120.0, 139.8, 121.2, 182.8, 49.1, 54.6, 141.4 ps, on sign-off's extraction | 42.0 ps worst (bank 6); banks 0 to 6: 92.4, 115.3, 98.0, 67.8, 44.5, 48.3, 42.0 ps, on sign-off's extraction | 99.9 ps worst (bank 4); banks 0 to 6: 152.0, 117.1, 116.4, 177.4, 99.9, 137.5, 143.6 ps, on sign-off's extraction | `make bank-slack` (extracted SPEF of the views, SS, func, 5% OCV) |
| Throughput, requirement 2 | at most 4.0 cycles per pixel | 4.0 on the RTL; 4.0 on the final netlist; every line within 4·W + 64 cycles (worst 2,922 of 2,944) | 4.0 on the RTL, also with two layers premultiplied and one opaque; 4.0 on the ECO netlist in both runs, worst line 2,922 cycles | 4.0 on the RTL; 4.0 on the final netlist at 909 ps in both runs | 4.0 on the RTL; 4.0 on the final netlist in both runs | sign-off `bench` goal; `make netlist-workload` |
| Vertical downscale | may halve the rate, every line within 8·W + 96 cycles | at most 8 cycles per pixel, every line within 8·W + 96 cycles (worst 1,094 of 1,120 at W = 128) | the same run, unchanged | the same run, unchanged | the same run, unchanged | bench run `vdown` |
| Size | about 50,000 cells (limit 100,000) | 60,432 cells at synthesis, `NUM_BANKS` = 7 | 60,746 cells at synthesis of the patched RTL | 61,482 cells at synthesis at 909 ps (limit 120,000); 78,752 after routing, fill and taps aside | 60,782 cells at synthesis; 75,538 after routing, fill and taps aside | sign-off `size` |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC markers beyond the stock ones, LVS clean (macros as black boxes) | 0 DRC markers beyond the stock ones, LVS clean (macros as black boxes) | 0 DRC markers beyond the stock ones, LVS clean (macros as black boxes) | 0 DRC markers beyond the stock ones, LVS clean (macros as black boxes) | sign-off `drc`, `lvs` |
| Power at the workload | recorded | 52.7 mW (macros 26.7, clock 7.1, leakage 1.1) | 52.8 mW (macros 26.7, clock 7.1, leakage 1.1) | 58.8 mW at 1.1 GHz (macros 29.1, clock 8.9, leakage 1.1) | 38.6 mW (macros 12.3, of them 8.9 the specification's fixed macro power; clock 7.4, leakage 1.1); goal at most 42.0 mW | sign-off `power` |
| Cell area | recorded (release 1.4: at most 11,399 um²) | 11,351.7 um² | 11,399.3 um² | 11,546.5 um² | 11,265.4 um², 50.7 um² of it spare cells | sign-off `placement`, `goals` |
| Mutation check | 85% of 30 over all modules, 70% of 20 in control logic | 24 of 30 (80%, open), 16 of 20 (80%) | 28 of 30 (93%) with the clock gate check's extra bench, 25 of 30 (83%) by the main bench, which alone counts at a release; 16 of 20 (80%); 4 of 4 planted faults caught | 28 of 30 (93%) with the extra bench, 25 of 30 (83%) by the main bench, which alone counts at a release; 16 of 20 (80%); 5 of 5 planted faults caught | 27 of 30 (90%) with the extra bench; 24 of 30 (80%) by the main bench; 16 of 20 (80%); 8 of 8 planted faults caught | sign-off `mutants`, `faults`; run records *Mutation runs*, *Clock gate check* |

## What is closed and what is open

The block is **not signed off**: only `SIGNOFF PASS` at the release bars would sign it off, and each
release run fails on the mutation check. Release 1.6's configuration, `signoff/jericho_scl_fix.toml`, gives
`SIGNOFF PASS` in its whole run at commit c25b1e6 (30 checks passed, the frozen check on release 1.5's ports, pins, pin order and outline, the goals on power and cell area, and the sixteen planted faults, the five port faults among them), and its `--release` run fails only on the mutation check (24 of 30 by the main bench, bar 26). Release 1.5's configuration, `signoff/jericho_scl_revision.toml`,
gives `SIGNOFF PASS` in its whole run from a clean clone of commit b16f23f (30 checks passed, the frozen check on release 1.4's final DEF with
its base layers and every layer from V4 up among them, and all nine goals met: no cell added, removed, moved
or resized, 12 nets rerouted against the plan's 12, and release 1.4's power and area goals), and its
`--release` run fails only on the mutation check (25 of 30 by the main bench, bar 26). Release 1.4's configuration, `signoff/jericho_scl_lp.toml`, gives
`SIGNOFF PASS` in its whole run from a clean clone of commit e8f9649 (30 checks passed, none open, record written), with both of its goals met (38.6 mW at the workload against at most 42.0, and
11,265.4 um² of cells against at most 11,399), and its `--release` run fails only on the mutation check (24 of 30 by the main bench, bar 26; the record check 16 of 16 and the faults 8 of 8 among the 30 checks that passed). Release 1.3's
configuration, `signoff/jericho_scl_1100.toml`, gives `SIGNOFF PASS` in its whole run (30 checks passed) in the same clone at 909 ps. Release 1.2's own
configuration, `signoff/jericho_scl_blend.toml`, gives `SIGNOFF PASS` in its whole run (31 checks passed in
release 1.4's build, none open), with every check that applied: the function
against the reference model (12 bench runs on the RTL and on both netlists, from random and all-ones
starts), coverage, the mutation check with the clock gate check's extra bench, equivalence and the RTL
proof, crossings, the frozen comparison with release 1.0, every timing check in both modes at all three
corners, the clock tree, electrical limits, placement, grid, routing, IR drop, power, DRC, LVS, the lock
check, the goals on the change's size and the four planted faults. Its `--release` run fails only on the
mutation check, because at a release only the main bench counts, and it catches 25 of 30 mutants against
a bar of 26. Release 1.0's configuration stays as released, `SIGNOFF OPEN` on its mutation check. The
project's own checks pass for all four releases: the floorplan, SLVT share, crossbar slack, throughput on the
final netlist, scan shift, the four-state reset check, the clock gate checks on the RTL and both netlists,
release 1.4's spare cover, and the read-back of every hand-off view.

The eight-bank derivative's configuration, `signoff/jericho_scl_8bank.toml`, gives `SIGNOFF PASS` in its
first whole run (30 checks, commit ece75e5) and `SIGNOFF PASS` (30 checks, twenty-four planted faults) in its whole run on the mended RTL at commit
c25b1e6; its release run, views for hand-off and the outline goal belong to release 2.0 (section "Release
2.0" below).

Open, with reasons in `signoff/pending` and the run records:

- The mutation check at a release: the main bench catches 25 of 30 mutants over all modules in releases 1.2
  and 1.3 (24 of 30 in releases 1.0, 1.4 and 1.6, 25 of 30 in release 1.5), against a bar of 26. Three survivors only keep a clock gate running where no
  register behind it changes, so no port shows them. The clock gate check catches all three, but sign-off
  refuses a main bench that reaches inside the design, and an extra bench does not count at a release
  (run record *Clock gate check*). Two more need an arbitration loss or a one-cycle core reset on the cycle
  of a fill request (run record *Mutation runs*). The design is not changed to remove a mutant.
- In release 1.2, release 1.0's worst path, `blend[4]` to `dest_product[14]`, lost 1.9 ps to the ECO's new
  wires around it and is that release's worst path at +28.2 ps, against +30.1 ps in release 1.0. Its cells
  are locked. Release 1.3, laid out again, has +37.6 ps at 909 ps.
- Release 1.3's margin against the flow's settings is not known: it was laid out once, by release 1.0's
  settings. Release 1.4 was laid out a second time with another placement and routing seed, which closed
  with +33.4 ps of setup and +13.1 ps of hold.
- Release 1.4: the macro clock target of +35 ps was not met (one buffer moves a macro by about 70 ps, so
  every bank is clocked +64 to +70 ps after its registers), the tree has 701 `clk` buffers and gates where
  about 600 were planned, the recovery step after the tree changed no cell and leakage at SS rose from 1.37
  to 1.44 mW, no metal-only fix was tried on the spares, and hold at sign-off is +12.7 ps after the hold
  margin went to 10 ps for the area goal (run record *Release 1.4, power and area recovery*).
- The testbench's output checker lets an unknown pixel pass in four-state simulation, so a macro clock held
  off at every write passes it. Release 1.4's access check catches that fault; the testbench is locked.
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

Release 1.0 is commit 16b5352. It is the best routed build, not a signed-off one. From a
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

The design builds from that commit with `make`, and `make views` writes the hand-off views from it. Release
1.0's RTL, testbench, constraints and flow scripts are unchanged since, so `make` still builds release 1.0's
database as released: a clone of commit 38df3d3 built it from an empty build folder with `make` in 7 min
11 s, and its DEF, netlist and SPEF were byte for byte those of the release build.

## Release 1.1

Release 1.1 is commit ef2cbd7. It adds a two-bit blend mode to each layer in bits 5:4 of `LAYER_CTRL(n)`:
coverage (the reset value, release 1.0's blend), premultiplied, with the result clamped to 255, and opaque
(*Jericho-SCL Interface*, section "Blend modes"). The change was made as a functional ECO on release 1.0's
final routed database, in the way the block's requirements describe a change asked for as an ECO:

- The RTL, constraint, model and testbench changes are patches in `eco/`, which `make blend-src` applies to
  a copy under `build/blend/src/`. `rtl/`, `tb/`, `model/`, `constraints/` and release 1.0's flow scripts
  are unchanged, so `make` still builds release 1.0's database as released.
- `make blend` synthesizes the patched RTL, computes the netlist patch against the routed netlist
  (`scripts/eco_patch.py`), applies it to the routed database with every release cell locked, routes the
  touched nets incrementally, repairs only new cells and nets, fills, and writes the database, DEF, netlist,
  parasitics and GDS into `build/blend/layout/`. The 31 new flip-flops are scan flops on the existing chains.
- The ECO has its own sign-off configuration, `signoff/jericho_scl_blend.toml`, with the same limits, a
  `[frozen]` table whose start is release 1.0's final DEF (ports, pins, pin order, outline, placement and
  clock tree kept, with the 653 removed gates and 31 added flip-flops excepted), goals on the change's size,
  and three planted blend faults.

The whole run took place in a clone placed beside the project's checkout. The clone, made at commit 944c22a,
built release 1.0 and the ECO from an empty build folder with `make` in 14 min 48 s. Updated to commit
40da618, whose routing script had changed, `make signoff` rebuilt only the ECO's routing and later stages,
by their inputs' content, and ran both configurations side by side. The ECO's first whole run ended
`SIGNOFF FAIL` on one goal, 3,076 rerouted nets against 3,000. That miss was then listed in
`signoff/pending` (commit ef2cbd7, which changes nothing else), and on the same build `make signoff-blend`
ran the ECO's configuration again, followed by the own checks, and `make signoff-blend-release` ran its
release bars.

| Run | Verdict | Checks |
|---|---|---|
| release 1.0, `signoff/jericho_scl.toml` | `SIGNOFF OPEN` | 28 passed, the lock check (3 of 3 items) and the record check among them; mutation check open |
| release 1.1, first whole run, recorded | `SIGNOFF FAIL` | 28 passed; goal `nets_rerouted` failed (not yet listed); mutation check open |
| release 1.1, whole run again, recorded | `SIGNOFF OPEN` | 28 passed, the lock, frozen and faults (3 of 3) checks among them; mutation check and goal `nets_rerouted` open |
| release 1.1, `--release` | `SIGNOFF FAIL` | 29 passed, the record check among them; the mutation check and the goal fail, because a release admits no open item |
| own checks, both releases | all passed for release 1.0; for release 1.1 all but the views' timing read-back in func mode at SS | floorplan and scan targets, SLVT share, crossbar slack, workload on the final netlist (release 1.1: also the blend workload), scan shift, four-state reset check, clock report and views' read-back |


Open items of release 1.1, as its run record *Blend-mode ECO* gives them. Release 1.2 closes the goal, the
read-back and the setup margin of the new paths:

| Item | Figure | Cause |
|---|---|---|
| Mutation check, all modules | 25 of 30 caught (83%), bar 85% | the draw is release 1.0's, and five of its survivors remain; none lies in the changed logic, which the three planted blend faults cover |
| Goal `nets_rerouted` | 3,076, goal 3,000 | the patch touched more nets than the plan's estimate; release 1.1's record put the difference down to the scan chains, but they account for only 50 nets (run record *Release 1.2*) |
| Views' read-back, func mode at SS (`make blend-views-check`) | +5.0 ps from the views against +19.8 ps recorded, 14.8 ps apart (tolerance 10 ps) | the views' parasitics, extracted by the router, are more pessimistic than sign-off's on the new source-product paths; with sign-off's parasitics the views' netlist and constraints give +19.8 ps exactly. The other read-backs pass |
| Items of release 1.0 | size, macro timing, macro layouts, power grid | as listed above; the ECO changes none of them |

In release 1.1, timing closed with less margin than in release 1.0: +19.8 ps worst setup against +30.1 ps,
on a path into the new source product, because the new paths were repaired only to 10 ps.

## Release 1.2

Release 1.2 is commit 42a8a65. It has release 1.1's function and pins and is built the same way, as a
functional ECO on release 1.0's final routed database, with changed ECO scripts, testbench and views
(run record *Release 1.2*):

- The netlist patch proves the four vertical `read_valid` cones equal to the release's with a SAT solver,
  although their supports differ, and keeps their cells. Repair may not touch a release net that the patch
  does not reroute, and repairs the new paths to 25 ps. New flip-flops join only clock leaves whose
  launched paths keep 40 ps of setup slack. Nets rerouted fall from 3,076 to 2,778.
- The testbench checks every clock gate against its enable rule in an extra bench of the ECO's
  configuration (run record *Clock gate check*), and three new cases run back-pressure, slow fetch and a
  racing commit with premultiplied layers and reach the clamp band on 5,901 channels (run record
  *Blend-mode testbench*).
- The views' parasitics are extracted from the final DEF as sign-off extracts them, and their read-back
  now gives sign-off's slack exactly. Release 1.0's views keep the router's extraction.
- The routing stage's guard against moved release cells has a self-test (`make blend-guard-selftest`), and
  `make congestion-compare` reports both releases' congestion after a full global route.

<img src="doc/layout_blend.png" alt="Placement of release 1.2 with the cells that the ECO added in red" width="420">

The picture, generated by `make blend-picture`, shows the placement of release 1.2 with the 1,134 cells
that the ECO added in red: the blender's new source multipliers, alpha logic and clamp at the top of the
west arm, the blend-mode registers and their logic beside the APB and shadow registers further south, and a
few buffers on scan nets elsewhere. Global routing's tightest area, south of the notch corner at
(140.2, 95.8) um, took none of the patch's cells.

| ECO figure | Estimate of the plan (goal) | Release 1.1 | Release 1.2 |
|---|---|---|---|
| cells added | 1,093 (at most 1,250) | 1,220 | 1,134 |
| cells removed | 639 (at most 700) | 653 | 641 |
| cells resized | not estimated | 0 | 0 |
| cells moved | 0 | 0 | 0 |
| nets rerouted | about 2,600 (at most 3,000) | 3,076 (missed) | 2,778 |

A clone of commit 42a8a65 beside the project's checkout built everything from an empty build folder with
`make signoff` in 1 h 53 min. Release 1.0's DEF, netlist and SPEF, after routing and after its timing ECO,
were byte for byte those of release 1.1's clean build.

| Run | Verdict | Checks |
|---|---|---|
| release 1.0, `signoff/jericho_scl.toml` | `SIGNOFF OPEN` | 28 passed, the lock check (3 of 3 items) and the record check among them; mutation check open |
| release 1.2, `signoff/jericho_scl_blend.toml`, recorded | `SIGNOFF PASS` | 30 passed, the lock (2 of 2), frozen (7 of 7), goals (6 of 6), mutants (28 of 30 with the extra bench) and faults (4 of 4) among them |
| release 1.2, `--release` | `SIGNOFF FAIL` | 30 passed, the record check (16 of 16) among them; the mutation check fails at 25 of 30, because an extra bench does not count at a release |
| own checks, both releases | all passed | floorplan and scan targets, SLVT share, crossbar slack, workload on the final netlist (release 1.2: also the blend workload), scan shift, four-state reset check, clock gate check (release 1.2), clock report and views' read-back |

Open items of release 1.2, the first also as a row of its own in `signoff/pending` (`blend-release-mutants`), because the whole run, where the extra bench counts, passes the check:

| Item | Figure | Cause |
|---|---|---|
| Mutation check at a release | 25 of 30 by the main bench (83%), bar 85%; 28 of 30 with the extra bench | the clock gate check must read the gated clocks, which sign-off refuses in the main bench, and an extra bench does not count at a release (three attempts, run record *Release 1.2*) |
| Release 1.0's worst path | +28.2 ps against +30.1 ps in release 1.0 | coupling to the ECO's new wires; its cells are locked |
| Items of release 1.0 | size, macro timing, macro layouts, power grid | as listed above; the ECO changes none of them |

## Release 1.3

Release 1.3 is the 1.1 GHz speed grade of release 1.2: the same function, registers, outline, pins, pin
order and macros, with the core clock at 909 ps and every other target of the specification unchanged
(*Jericho-SCL Specification*, section "1.1 GHz speed grade"). It is not an ECO. `make grade` applies release
1.2's patches and `eco/constraints_1100.patch` to a copy of the sources under `build/g1100/`, synthesizes it
at the slow corner and runs the whole flow again there with `flow/config_1100.mk`, which keeps release
1.0's settings. `signoff/jericho_scl_1100.toml` signs it off under the grade's locked limits. Its
`[frozen]` table holds ports, pins, pin order and outline to release 1.2's final DEF, and it plants release
1.2's four faults and one more for the clock gate check's new owner half.

The plan's first step closed every path class: synthesized at 909 ps, the netlist met the clock at
placement within 5.1 ps and after routing with +37.6 ps at sign-off. The banks stay where they were, no
useful skew was added and the RTL is unchanged (run record *Release 1.3, the 1.1 GHz speed grade*). The plan
was checked from the requirements and its own section, and its seven findings are rows G1 to G7 of
*Jericho-SCL Design Review*.

A clone of commit 8a5a0d0 beside the project's checkout ran `make signoff` from an empty build folder, and
then `make signoff-grade-release` on the same build. A first attempt ran out of memory while a third whole
run went on in the project's build, and was started again in the same clone with nothing else running; the
three configurations and every own check then took 1 h 10 min. Releases 1.0 and 1.2 came out byte for byte
as before, and their checksums and the grade's are in `runs/release_checksums.txt`.

| Run | Verdict | Checks |
|---|---|---|
| release 1.0, `signoff/jericho_scl.toml` | `SIGNOFF OPEN` | 28 passed, lock and record among them; mutation check open, as released |
| release 1.2, `signoff/jericho_scl_blend.toml` | `SIGNOFF PASS` | 31 passed, lock, frozen (7 of 7), goals, faults (4 of 4) and record (16 of 16) among them |
| release 1.3, `signoff/jericho_scl_1100.toml`, recorded | `SIGNOFF PASS` | 30 passed, lock (3 of 3), frozen (4 of 4), mutants (28 of 30 and 16 of 20) and faults (5 of 5) among them |
| release 1.3, `--release` | `SIGNOFF FAIL` | 30 passed, the record check (16 of 16) and faults (5 of 5) among them; the mutation check fails at 25 of 30, because an extra bench does not count at a release |
| own checks of the three releases | all passed | floorplan and scan targets, SLVT share, crossbar slack, the workloads on the final netlists (the grade's at 909 ps), scan shift, four-state reset check, clock gate checks, clock reports and the read-back of every view; the grade's self-tests passed too |

Open items of release 1.3, the first as the row `grade-release-mutants` of `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Mutation check at a release | 25 of 30 by the main bench (83%), bar 85%; 28 of 30 with the extra bench | the grade has release 1.2's RTL and testbench, and the same three clock-gate survivors show only at the gated clocks, which the main bench may not read |
| Margin against the flow's settings | not measured | the grade was laid out once, by release 1.0's settings; only the thread count of the early stages was varied |
| Items of release 1.0 | size, macro timing, macro layouts, power grid | as listed above; the grade keeps the floorplan and grid |

The picture [doc/layout_1100.png](doc/layout_1100.png), generated by `make grade-picture`, shows the placed and routed grade: the seven banks in the
south row and the coefficient file in the south-west corner, as in release 1.0, and the logic spread over
the west arm and along the bank row.

## Release 1.4

Release 1.4 recovers power and area on release 1.2's block at 1.0 GHz: the same function, registers, ports,
outline, pins, pin order, macro positions and power grid, laid out again from the RTL with each macro's
clock gated by access and with spare cells for a later metal-only fix (*Jericho-SCL Specification*,
section "Power and area recovery"). `make lp` applies release 1.2's patches and `eco/rtl_lp.patch` to a copy
of the sources under `build/lp/`, synthesizes it at the slow corner and runs the whole flow there with
`flow/config_lp.mk`. `signoff/jericho_scl_lp.toml` signs it off under the specification's locked limits
with two goals of its own, at most 42.0 mW at the workload and at most 11,399 um² of cell area, and plants
release 1.2's four faults, the speed grade's fault for the owner check and three of its own for the macro
clock gates.

The plan was checked from the requirements and its own section, and its ten findings are rows P1 to P10 of
*Jericho-SCL Design Review*. Three layouts decided it (run record *Release 1.4, power and area recovery*):
the first missed the area goal by 71 um², the second met it with hold repaired at 10 ps, and the third
spread the spare groups over the rows as well, so that no cell is more than 30 um from one.

| Figure | Release 1.2 | Release 1.4 |
|---|---|---|
| Power at the workload, TT (goal at most 42.0 mW) | 52.8 mW | 38.6 mW |
| Macro clock pins | 16.75 mW | 2.32 mW |
| Cell area (goal at most 11,399 um²) | 11,399.3 um² | 11,265.4 um², spare cells in |
| Hold buffers (line bank macro inputs) | 8,401 (1,508) | 5,951 (401) |
| Setup at SS, hold at FF | +28.2 ps, +17.1 ps | +57.7 ps, +12.7 ps |
| Crossbar slack, worst bank | 49.1 ps (bank 4) | 99.9 ps (bank 4) |
| Static drop, worst rail | 0.58% | 0.50% |
| Leakage at TT, at SS | 1.09 mW, 1.37 mW | 1.10 mW, 1.44 mW |
| Spare cells | none | 47 groups of 10 cells, every cell within 27.3 um of one |

A clone of commit e8f9649 beside the project's checkout ran `make signoff` from an empty build folder, and
then `make signoff-lp-release` on the same build. It built all four releases again: releases 1.0 to 1.3
came out byte for byte as recorded, release 1.4 byte for byte as in the project's build, and its checksums
joined the others in `runs/release_checksums.txt`. Release 1.2's own checks stopped once on a race between
two checks that rewrote the same synthesis stamp side by side; they ran again in the same clone at the same
commit and passed, and the stamps now go through a temporary file of each process (commits c556fca and
576dfa9).

| Run | Verdict | Checks |
|---|---|---|
| release 1.0, `signoff/jericho_scl.toml` | `SIGNOFF OPEN` | 28 passed, lock and record among them; mutation check open, as released |
| release 1.2, `signoff/jericho_scl_blend.toml` | `SIGNOFF PASS` | 31 passed, lock, frozen (7 of 7), goals, faults (4 of 4) and record (16 of 16) among them |
| release 1.3, `signoff/jericho_scl_1100.toml` | `SIGNOFF PASS` | 30 passed |
| release 1.4, `signoff/jericho_scl_lp.toml`, recorded | `SIGNOFF PASS` | 30 passed: lock, frozen (4 of 4), goals (4 of 4, power and cell area among them), mutants (27 of 30 and 16 of 20 with the gate bench) and faults (8 of 8) among them |
| release 1.4, `--release` | `SIGNOFF FAIL` | 30 passed, record (16 of 16) and faults (8 of 8) among them; the mutation check fails at 24 of 30 by the main bench, bar 26 |
| own checks of the four releases | all passed | floorplan and scan targets, SLVT share, crossbar slack, the workloads on the final netlists, scan shift, four-state reset check, clock gate checks, release 1.4's access check and spare cover, clock reports and the read-back of every view |

Open items of release 1.4, the first as the row `lp-release-mutants` of `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Mutation check at a release | 24 of 30 by the main bench (80%), bar 85%; 27 of 30 with the gate bench | three survivors only keep a clock gate running, which the gate bench catches and the main bench may not see; three more survive every bench, and the testbench is locked |
| Macro clock target | +64 to +70 ps against a target of +35 ps | one buffer moves a macro's clock by about 70 ps; a finer step was not tried |
| Clock tree | 701 `clk` buffers and gates, 9 to 12 levels | a fresh placement needs one more level than release 1.0's, as release 1.3's did |
| Leakage at SS | 1.44 mW against 1.37 mW | the recovery step after the tree changed no cell, and the repair took faster cells for setup; a scripted swap to RVT on the routed database, tried after the release run, gives 1.26 mW with 40 ps of setup kept but is not in the release |
| Spare cells | not tried in a fix | no metal-only fix was made on release 1.4's final database, and the spare flip-flop has no scan or reset; release 1.5 is the first fix on them |

The picture `doc/layout_lp.png`, generated by `make lp-picture`, shows release 1.4's placed and routed block with
the 470 spare cells in red: the seven banks in the south row and the coefficient file in the south-west
corner, as in release 1.0, and the spare groups spread over the logic and the rows.

## Release 1.5

Release 1.5 adds a read-only `REVISION` register at offset 0x01C, which reads 0x0000_0105 (major release 1,
minor release 5), to release 1.4 by a change in the metal layers of release 1.4's final routed database
(*Jericho-SCL Specification*, section "Metal-only revision"). Every cell of release 1.4, fill and taps
included, keeps its master, its place and its Vt, and only M1 to M4 and the vias V1 to V3 change. `make
revision` applies `eco/rtl_revision.patch` after release 1.4's patches to a copy of the sources in
`build/revision/`, synthesizes it as the reference for the equivalence check, and runs three scripted
steps on release 1.4's database: the rewiring of four spare cells (group 03's NOR2, OAI21 and XOR2, group
07's XOR2) and of the inverter that the OAI21 frees, the routing of the twelve changed nets alone with every
other wire fixed, and the copy of their wiring into release 1.4's DEF. `eco/bench_revision.patch` adds the
register's reads to the testbench and makes its output checker compare in four states.
`signoff/jericho_scl_revision.toml` signs it off under the specification's locked limits, with a `[frozen]`
table on release 1.4's final DEF, goals on the size of the change and release 1.4's goals, and release
1.4's planted faults with two of its own. The plan's eleven review findings are rows V1 to V11 of
*Jericho-SCL Design Review*, and the run record *Release 1.5, metal-only revision register* gives the
figures.

A clone of commit b16f23f beside the project's checkout ran `make signoff` from an empty build folder, and
then `make signoff-revision-release` on the same build. It built all five releases again, and the final
DEF, netlist and SPEF of each came out byte for byte as recorded in `runs/release_checksums.txt`. A first
clone, of commit 61fceae, failed that comparison on release 1.5's SPEF alone, because the extractor that
wrote it puts the time of the run into the file. The final step now writes the layout's SPEF with the
router's extractor, as release 1.4's final stage does. CI (`.ci/run` with an empty `HOME`) passed in 6 min
13 s at commit 68c0ec6, with release 1.5's lock, design and bench checks in it, while the release build ran
beside it, and in 6 min 37 s at commit c6127df.

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Cells added, removed, moved or resized | (laid out again) | 0, 0, 0, 0 |
| Nets rerouted (goal at most 12) | (laid out again) | 12; +25.0 um on M2, +61.4 on M3, +144.7 on M4 |
| Setup at SS, hold at FF (func; shift) | +57.7 ps, +12.7 ps; +849.3 ps, +12.7 ps | the same |
| New paths: least setup at SS, hold at FF | none | +1,359.3 ps, +72.3 ps |
| Crossbar slack, worst bank | 99.9 ps (bank 4) | 99.9 ps (bank 4) |
| Power at the workload, TT | 38.60 mW | 38.57 mW, the workload with the new reads |
| Cell area, static drop | 11,265.4 um², 0.50% | 11,265.4 um², 0.50% |
| Spare groups complete | 47 | 45 (466 free cells, every cell within 27.3 um of a group) |
| Testbench in four states, 12 runs | release 1.4's RTL and final netlist: no unknown output | release 1.5's RTL and final netlist: no unknown output |
| Mutation check, whole run and at a release | 27 and 24 of 30 | 28 and 25 of 30 (bar 26) |

| Run | Verdict | Checks |
|---|---|---|
| release 1.0, `signoff/jericho_scl.toml` | `SIGNOFF OPEN` | 28 passed; mutation check open, as released |
| release 1.2, `signoff/jericho_scl_blend.toml` | `SIGNOFF PASS` | 31 passed |
| release 1.3, `signoff/jericho_scl_1100.toml` | `SIGNOFF PASS` | 30 passed |
| release 1.4, `signoff/jericho_scl_lp.toml` | `SIGNOFF PASS` | 30 passed |
| release 1.5, `signoff/jericho_scl_revision.toml`, recorded | `SIGNOFF PASS` | 30 passed: lock, frozen (19 of 19), equiv, rtl, goals (9 of 9), mutants (28 of 30 with the gate bench) and faults (11 of 11) among them |
| release 1.5, `--release` | `SIGNOFF FAIL` | 30 passed, record (16 of 16), frozen, goals and faults among them; the mutation check fails at 25 of 30 by the main bench, bar 26 |
| own checks of the five releases | all passed | tap query and its self-test, spare cover with the used cells, new paths at SS and FF, wire by layer, the workloads on the final netlist, scan shift, four-state reset check, four-state testbench runs on the RTL and the final netlist, clock reports and the read-back of every view |

Open items of release 1.5, the first as the row `revision-release-mutants` of `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Mutation check at a release | 25 of 30 by the main bench (83%), bar 85% | three survivors only keep a clock gate running, which the gate bench catches; two (a fill request without its reset and a bank arrival register that a new request may overwrite) survive every bench; none lies in the changed logic |
| Four-state check in sign-off | not applied there | sign-off's bench runs in two states, so the four-state check acts in the project's own runs and in one planted fault |
| XOR for OR on two bits | proved, not structural | rests on word 7's old read value being 0, which sign-off's equivalence proof confirms for this release |

<img src="doc/layout_revision.png" alt="Layout of the routed release 1.5 block, the used cells in red and the changed nets by layer" width="420">

The picture, generated by `make revision-picture`, shows release 1.5's block with the five used
cells in red and the twelve changed nets by layer (M2 green, M3 blue, M4 orange);
`doc/layout_revision_zoom.png` shows the change around the APB registers.

## Release 1.6

Release 1.6 is commit c8fdf41. It is release 1.5's function with five faults at the ports mended: a write to an address with
`paddr[1:0]` other than 0 now changes nothing, a `sync_line` in the cycle after `sync_frame` at an idle block
starts line 0 and sets `OVERRUN`, line 0 waits until the windows that fill at the frame start have their
grants, every core reset of two cycles or more sets `STATUS.CORE_RESET`, and no line request of an abandoned
fill follows a frame start (*Jericho-SCL Specification*, section "Port fault release"). `REVISION` reads
0x0000_0106. `make fix` applies release 1.5's patches, `eco/rtl_fix.patch`, `eco/bench_fix.patch` and
`eco/revision_fix.patch` to a copy of the sources in `build/fix/` and lays the block out again by release
1.4's settings (`flow/config_lp.mk`) on release 1.5's outline, pins, pin order and macro places. A functional
ECO on release 1.5's routed database was not made, because the change reaches four units, a new port between
two of them and the row sequencer of all four layers. `signoff/jericho_scl_fix.toml` signs it off under the
specification's locked limits with a `[frozen]` table on release 1.5's final DEF (ports, pins, pin order,
outline), release 1.4's power and cell area goals, and release 1.5's planted faults with the five port faults
put back one at a time. The run record *Release 1.6: five faults at the ports mended, and the derivative
laid out again* gives the faults, tests and runs. Release 1.5's metal-change scripts (`flow/revision_*.tcl`,
`scripts/revision_*.py`) stay in the build only to rebuild release 1.5 as released at commit b16f23f.

The whole run and the release bars ran in the project's build, which started from an empty build folder on
this build machine; in the same build, releases 1.0 to 1.5 came out byte for byte as recorded
(`make release-checksums-check`, now over eighteen files with release 1.6's). A clone of commit 4862b24 with an
empty build folder built release 1.6 and the derivative with `make fix` and `make 8bank` in 5 min 49 s, and
their final DEF, netlist and SPEF were byte for byte those of the project's build. CI (`.ci/run` with an empty
`HOME`, in a clone of commit 4862b24) passed in 9 min 56 s with release 1.6's checks in it, while other runs
went beside it.

| Run | Verdict | Checks |
|---|---|---|
| release 1.6, `signoff/jericho_scl_fix.toml`, first whole run at commit e9860c0 | `SIGNOFF FAIL` | 29 passed; the faults check missed `fix_abandon_request`, which the run `fix_abandon` then caught only at one start phase (run record) |
| release 1.6, `signoff/jericho_scl_fix.toml`, whole run at commit c25b1e6, recorded | `SIGNOFF PASS` | 30 passed: lock, frozen (4 of 4), goals (4 of 4), mutants (27 of 30 and 16 of 20 with the gate bench) and faults (16 of 16) among them |
| release 1.6, `--release` | `SIGNOFF FAIL` | 30 passed, record (16 of 16) and faults among them; the mutation check fails at 24 of 30 by the main bench, bar 26 |
| own checks of release 1.6 | all passed | floorplan and scan targets, SLVT share, crossbar slack, the workloads on the final netlist, scan shift, four-state reset check, gate bench, spare cover, the design file's twelve runs in four states on the RTL and the final netlist, clock report and the read-back of every view |

| Figure | Release 1.5 | Release 1.6 |
|---|---|---|
| Setup at SS, hold at FF (func) | +57.7 ps, +12.7 ps | +66.1 ps, +14.7 ps |
| Crossbar slack by bank | 99.9 ps worst (bank 4) | 65.7 ps worst (bank 3); banks 0 to 6: 109.7, 99.4, 126.3, 65.7, 141.7, 108.1, 145.5 ps |
| Requirement 2 on the final netlist | 4.0 cycles per pixel | 4.0, worst line 2,922 cycles; the blend workload 4.0 |
| Power at the workload, TT (goal 42.0 mW) | 38.57 mW | 38.44 mW |
| Static drop, worst rail | 0.50% | 0.58% |
| Cells at synthesis, placed; cell area (goal 11,399 um²) | 60,709 (release 1.4's netlist), 75,538; 11,265.4 um² | 60,666, 75,198; 11,252.5 um² |
| Utilization after placement, SLVT share | 45.5%, 4.20% | 45.4%, 4.47% |
| `clk` tree | 701 buffers and gates, 9 to 12 levels | 649, 7 to 9 levels; insertion 281.4 to 430.0 ps at SS |
| Bank macro clock after its registers, SS, at the tree stage | +64 to +70 ps | +77.6 to +83.4 ps |
| Spare groups complete | 45 | 46, every logic cell within 26.9 um of one |
| Global route overflow | n/a | 1,653 tracks, none short (release 1.4's layout: 777); 0 routing violations |
| DRC, LVS | no marker beyond the stock rules, clean | the same |
| Mutation check, whole run and main bench alone | 28 and 25 of 30 | 27 and 24 of 30 |
| Testbench in four states, 12 runs on the RTL and the final netlist | no unknown output | no unknown output, the five port fault runs among them |

Open items of release 1.6, the first as the row `fix-release-mutants` of `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Mutation check at a release | 24 of 30 by the main bench (80%), bar 26; 27 of 30 with the gate bench | three survivors only keep a clock gate running, which the gate bench catches; three survive every bench: frame_ctrl's fill request without its reset (9), layer 3's vertical row state over a frame start (21) and a bank arrival register that a new request may overwrite (23), the kinds that releases 1.4 and 1.5 left |
| Macro clock target | +77.6 to +83.4 ps at the tree stage against +35 ps | one buffer moves a macro's clock by about 70 ps, as in release 1.4 |
| Global route | 1,653 tracks over the adjusted capacity, none short | routed with no violation; not studied for this layout |

The picture at the top, generated by `make fix-picture`, shows release 1.6's placement with the seven banks in
the south row and the coefficient file in the south-west corner, as in release 1.4, and its 460 spare cells
in red.

## Release 2.0, eight-bank derivative (not yet released)

Release 2.0 is release 1.6's function at `NUM_BANKS` = 8, with eight line bank macros and the coefficient
macro, laid out anew on an L-shaped outline of 264.00 x 257.04 um derived from its netlist (*Jericho-SCL
Specification*, section "Eight-bank derivative"). Two four-tap and two bilinear layers can then be scaled
vertically at once, and `REVISION` reads 0x0000_0200. `make 8bank` applies release 1.5's patches,
`eco/rtl_8bank.patch`, `eco/bench_8bank.patch` and release 1.6's `eco/rtl_fix.patch` and
`eco/bench_fix.patch` to a copy of the sources in `build/8bank/` and runs synthesis and the whole flow there
with `flow/config_8bank.mk`. `signoff/jericho_scl_8bank.toml` signs it off under the derivative's locked
limits, with a `[frozen]` table on release 1.5's port list and pin order, release 1.4's power goal and
twenty-four planted faults, six of them on bank 7 and five the port faults that release 1.6 mends. The plan's fifteen review
findings are rows E1 to E15 of *Jericho-SCL Design Review*, and the run record *Release 2.0, eight-bank
derivative: first full pass* gives the history.

This job takes the derivative to its first full pass and its RTL freeze. The first whole run of
`make signoff-8bank`, on commit ece75e5, gave **`SIGNOFF PASS`** (30 checks), so the RTL is frozen at commit
77f8a0b and the outline at 264.00 x 257.04 um, a box of 67,858.6 um². The outline goal joins the
derivative's limits with release 2.0. The hand-off views, the release run and release 2.0 itself are the
next job.

The port faults that release 1.6 mends were in the derivative too, so its RTL changed after the freeze by
`eco/rtl_fix.patch`, and it was laid out again from the new netlist (62,258 cells at synthesis) on the frozen
outline. Its whole run at commit c25b1e6 gave **`SIGNOFF PASS`** (30 checks, the twenty-four planted faults among them). The figures of the first pass below are those of
commit ece75e5, and the column "Eight banks, mended" those of the new layout.

A clone of commit 3ee6f83 beside the project's checkout ran `make signoff` from an empty build folder. All
fifteen release files of releases 1.0 to 1.5 came out byte for byte (`make release-checksums-check`), the
derivative's DEF, netlist and SPEF equalled the project's build, and every configuration kept its verdict:
release 1.0 `SIGNOFF OPEN` on its mutation check, release 1.2 `SIGNOFF PASS` (31), releases 1.3, 1.4 and
1.5 `SIGNOFF PASS` (30 each), and the derivative `SIGNOFF PASS` (30) with the same recorded figures. Every
own check of the six builds passed. The run stopped at its last step, the excerpts, because
`make 8bank-excerpts` quoted the outline query and the placed path classes without making them; after the
fix (commit 5acdeae) that step alone, run in the same clone, wrote every excerpt as committed. The whole run
took 2 h 41 min. CI (`.ci/run` with an empty `HOME`) passed in 9 min 29 s at commit 2566888 and in 9 min 16 s at commit e1740a1, with the
derivative's checks and early run in it. On a replaced build machine, `make signoff` from an empty build folder (commits
7037e45 and 84f0e7e, run record *Eight-bank derivative: power with every bank owned, a second layout, and the
rebuild*) again matched all fifteen release files, gave every configuration its recorded verdict, built the
derivative's DEF, netlist and SPEF byte for byte and passed every own check; CI passed there in 8 min 23 s at
commit a735458, beside other runs, and in 8 min 2 s at commit 3db121b on an otherwise idle machine.

| Figure | Release 1.5 | Eight banks, first pass | Eight banks, mended |
|---|---|---|---|
| Setup at SS, hold at FF (func; shift) | +57.7 ps, +12.7 ps; +849.3 ps, +12.7 ps | +31.8 ps, +12.8 ps; +830.8 ps, +12.8 ps | +35.4 ps, +12.5 ps |
| Crossbar slack by bank | 99.9 ps worst (bank 4), seven banks | 102.7 ps worst (bank 7); banks 0 to 7: 124.2, 138.7, 117.4, 116.6, 125.8, 123.2, 133.1, 102.7 ps | 65.0 ps worst (bank 2); banks 0 to 7: 91.9, 142.3, 65.0, 134.8, 115.3, 131.0, 109.4, 97.4 ps |
| Requirement 2 on the final netlist | 4.0 cycles per pixel | 4.0; the eight-bank run (`b8_sustain`, every bank owned) 4.0 | 4.0; `b8_sustain` 4.0 |
| Power at the workload, TT (goal 42.0 mW) | 38.57 mW | 39.63 mW | 39.99 mW |
| Static drop, worst rail | 0.50% | 0.64% (10.1 mW of macro power) | 0.44% |
| Power and drop with every bank owned (`b8_sustain` as the workload), TT | not run | 39.13 mW, 0.63% (`make 8bank-fullpool-power`) | not run |
| Utilization after placement | 45.5% | 45.5% of 49,773 um² | 45.4% |
| SLVT share | 4.20% | 3.35% | 4.37% |
| `clk` tree | 701 buffers and gates, 9 to 12 levels | 642, 7 to 9 levels; insertion 285.6 to 423.2 ps at SS | 750, registers at depth 8 or 9; insertion 306.2 to 453.3 ps at SS |
| Bank macro clock after its registers, SS | +64 to +70 ps | +59.3 to +74.4 ps (FF +27.0 to +38.1) | +63.5 to +85.2 ps (FF +27.1 to +41.8) |
| Cells at synthesis, placed; cell area | 60,709 (synthesis of the patched RTL), 75,538; 11,265.4 um² | 62,515, 77,299; 11,524.5 um² | 62,258, 77,470; 11,570.7 um² |
| Global route overflow | n/a | 2,060 tracks, none short | 1,477 tracks, none short |
| DRC, LVS | no marker beyond the stock rules, clean | the same | the same |
| Mutation check, whole run and main bench alone | 28 and 25 of 30 | 27 and 24 of 30 | 27 and 24 of 30 |

With every bank owned, sign-off's power check with the sustained eight-bank run as the workload measured
39.13 mW and a drop of 0.63%, 0.51 mW below requirement 2's workload: owning bank 7 adds 0.25 mW, and the
specification's fixed macro power counts in both runs, where the plan had estimated about 2.5 mW more. A
second layout of the same netlist with another placement and routing seed (`make 8bank-alt-signoff`)
passed sign-off's placement, routing, timing, DRC and LVS checks with +33.4 ps of setup at SS and +12.4 ps
of hold at FF (run record *Eight-bank derivative: power with every bank owned, a second layout, and the
rebuild*, scripts of commit a735458).

<img src="doc/layout_8bank.png" alt="Placement of the eight-bank derivative, spare cells in red" width="420">

The picture, generated by `make 8bank-picture`, shows the derivative's placement with its eight banks in the
south row and the coefficient macro in the south-west corner; the spare cells are red.

Open items of the derivative, for its closure:

| Item | Figure | Cause |
|---|---|---|
| Mutation check at a release (`signoff run --release`: `SIGNOFF FAIL` on it alone; row `8bank-release-mutants`) | 24 of 30 by the main bench, bar 26 | 0, 17 and 28 only reach a clock gate, which the gate bench catches; survivors 10 and 25 as in releases 1.4 and 1.5, 21 (layer 3's row state over a frame start, not caught by a run written for it); 92, 94, 95, 102 in the vertical filter's control. Traced by hand, six change no output under legal stimulus and 92 moves one line request by a cycle (run record *Eight-bank derivative: mutation survivors*) |
| Macro clock window 35 +/- 20 ps | +63.5 to +85.2 ps at SS in the mended layout (+59.3 to +74.4 ps in the first pass) | one BUFx2 moves a macro clock by about 70 ps |
| Global route | 1,477 tracks over the adjusted capacity in the mended layout, none short (2,060 in the first pass, 1,986 in its second layout) | routed with no violation; the plan asked for no overflow. Nearly all of it is local wiring in two bands, in both layouts: the 8.64 um strip of rows under the bank row, whose cells reach the block only along the strip to a pin channel, and the north ends of the pin channels above the row. A trial with soft placement blockages under the bank macros (`make 8bank-strip-trial`) left 655, nearly all on M6, with 0 routing violations and timing met at the flow's ECO stage; it is not yet part of `make 8bank` |

## Using the repository

You need the tools listed in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
equivalence checking), OpenROAD and OpenSTA, Verilator, Yosys, KLayout, the SAT solver Z3, Python 3 with NumPy, Tcl, and the
sign-off command `signoff` with its ASAP7 set-up, which judges the design. The ASAP7 platform of
OpenROAD-flow-scripts must be at `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make -j 2 ci` | The test command that CI runs (through `.ci/run`, which first installs what it uses): model self-test, cases against a fresh generation, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the reset X-check, placement with the floorplan check, equivalence of the placed netlist, the early sign-off run on the placed DEF, for the blend-mode ECO the patched model's self-test, its cases, and the ECO configuration's lock, design and bench checks on the patched copy, the speed grade configuration's lock, design and bench checks on its own patched copy, release 1.4's likewise, release 1.5's, release 1.6's with its port fault runs against a fresh generation (`make fix-cases-check`), and for the eight-bank derivative its configuration's lock, design and bench checks, its model's self-test, its cases, its flow through placement and the early sign-off run on that placement. |
| `make` | Every stage from the RTL to the GDS, release 1.0's timing ECO, its hand-off views and layout picture, the blend-mode ECO (release 1.2) with its views and picture, the 1.1 GHz speed grade (release 1.3), release 1.4, release 1.5's metal-only change, release 1.6 and the eight-bank derivative, each with its views and picture. A stage runs again only when its inputs' content changes. |
| `make signoff` | `make`, then the configurations (`signoff/jericho_scl.toml` and `signoff/jericho_scl_blend.toml` side by side against their committed records, then `signoff/jericho_scl_1100.toml` and `signoff/jericho_scl_lp.toml` side by side with `--record`, then `signoff/jericho_scl_revision.toml`, `signoff/jericho_scl_fix.toml` and `signoff/jericho_scl_8bank.toml` with `--record`), each release's own checks, clock report and views' read-back side by side, both ECO releases' congestion, the ECO's rerouted nets by class, and the excerpts of the six runs. |
| `make views` | GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist, and SDC for each mode in `build/views/`. |
| `make views-check` | Reads each view back (LEF, GDS, Liberty against the routed block, netlist with SPEF and SDC against `runs/signoff.csv`) into `build/views/readback/`. |
| `make clock-report` | Clock insertion delay, skew, levels and buffer counts of the routed block at each corner. |
| `make congestion`, `make blend-congestion` | A full global route of release 1.0's or the blend-mode ECO's final database, read from a copy, with the routing stage's layers, adjustments and arguments, into `build/congestion/`: overflow by layer, and usage and overflow of a 10 um window around (140.2, 95.8) um. |
| `make congestion-compare` | Both releases' congestion reports side by side, into `build/congestion/compare.txt`. |
| `make excerpts` | Short excerpts of the last whole run's reports into `runs/final/`. |
| `make own-checks` | Floorplan and scan targets, SLVT share, crossbar slack per bank, requirement 2's workload and the scan shift on the final netlist, and the four-state reset check. |
| `make selftests` | Each own check on a bad input, where it must fail. |
| `make signoff-blend-release` | The release bars on the blend-mode ECO's configuration, into `build/signoff/jericho_scl_blend_release/`. |
| `make blend` | The blend-mode ECO (release 1.2): the patched copy, its synthesis, the netlist patch, placement, routing, repair and fill, into `build/blend/layout/`. |
| `make blend-views`, `make blend-views-check` | The ECO's hand-off views in `build/blend/views/`, with parasitics extracted as sign-off extracts them, and their read-back against its record. |
| `make blend-own-checks`, `make blend-clock-report` | The own checks and the clock report on the ECO's database, with the workload and the blend workload on its netlist and the clock gate check on the patched RTL and both netlists. |
| `make blend-gate-check`, `make blend-gate-check-netlists` | The clock gate check's runs on the patched RTL, and its workload run on the patched synthesis and the ECO's netlist. |
| `make blend-selftests`, `make blend-guard-selftest` | The own checks' self-tests on the ECO's files, and the routing stage's guard on the ECO's database with one release cell moved. |
| `make blend-rerouted-nets` | The ECO's rerouted nets by class, from release 1.0's and the ECO's final DEF. |
| `make blend-equiv` | Equivalence of the ECO's routed netlist, scan held off, with the patched RTL. |
| `make blend-excerpts` | Short excerpts of the ECO's last whole run into `runs/final-blend/`. |
| `make grade` | The 1.1 GHz speed grade (release 1.3): its patched copy, synthesis at 909 ps and the whole flow to the GDS and its ECO stage, into `build/g1100/`; `make grade-synth`, `grade-place`, `grade-cts` and `grade-route` stop at a stage. |
| `make grade-classes CLASSES_STAGE=place` | The grade's worst setup and hold slack by path class (blender, scalers, ports, macros, each bank's crossbar) on its database after `place`, `cts`, `route` or `eco`. |
| `make grade-views`, `make grade-views-check`, `make grade-clock-report` | The grade's hand-off views in `build/g1100/views/`, their read-back against its record, and its clock report. |
| `make grade-own-checks`, `make grade-selftests` | The own checks on the grade's files (the workload runs on its netlist at 909 ps, the clock gate check with its owner half on the RTL and the gate half on both netlists), and their self-tests. |
| `make signoff-grade-release` | The release bars on the grade's configuration, into `build/signoff/jericho_scl_1100_release/`. |
| `make grade-excerpts` | Short excerpts of the grade's last whole run into `runs/final-1100/`. |
| `make lp` | Release 1.4: its patched copy, synthesis at 1,000 ps and the whole flow with the spare groups, the macro clock stage and the ECO stage, into `build/lp/`; `make lp-synth`, `lp-place`, `lp-cts` and `lp-route` stop at a stage. |
| `make lp-classes CLASSES_STAGE=place` | Release 1.4's worst setup and hold slack by path class on its database after `place`, `cts`, `route` or `eco`. |
| `make lp-views`, `make lp-views-check`, `make lp-clock-report` | Release 1.4's hand-off views in `build/lp/views/`, their read-back against its record, and its clock report. |
| `make lp-own-checks`, `make lp-selftests` | The own checks on release 1.4's files, with the clock gate, owner and access checks on the RTL (`make lp-gate-check`) and the gate and access checks on both netlists, and the spare cover check (`make lp-spares`); and their self-tests. |
| `make lp-alt` | A second layout of release 1.4's netlist with another placement and routing seed on four threads, into `build/lp-alt/`; `signoff run signoff/jericho_scl_lp.toml -D layout=lp-alt` judges it. |
| `make lp-picture`, `make lp-excerpts` | Release 1.4's layout picture with its spare cells marked, and short excerpts of its last whole run into `runs/final-lp/`. |
| `make signoff-lp-release` | The release bars on release 1.4's configuration, into `build/signoff/jericho_scl_lp_release/`. |
| `make revision` | Release 1.5: its patched copy and the synthesis that equivalence takes, then the rewiring, the routing of the changed nets alone and the splice on release 1.4's final database, into `build/revision/layout/`, with a database after each step in `build/revision/flow/results/`. |
| `make revision-views`, `make revision-views-check`, `make revision-clock-report` | Release 1.5's hand-off views in `build/revision/views/`, their read-back against its record, and its clock report. |
| `make revision-own-checks`, `make revision-selftests` | The own checks on release 1.5's files: the tap query (`make revision-taps`), the spare cover with the used cells (`make revision-spares`), the new paths at SS and FF (`make revision-paths`), the wire by layer (`make revision-wire`), the workloads and scan shift on the final netlist, and the four-state testbench runs on the RTL and the final netlist (`make revision-bench-x`, `make revision-netlist-x`); and their self-tests. |
| `make lp-record-bench-x`, `make lp-record-netlist-x` | Release 1.5's testbench in four states on release 1.4's RTL and final netlist, expecting 0 at 0x01C (`+revision=0`). |
| `make revision-picture`, `make revision-excerpts`, `make signoff-revision-release` | Release 1.5's layout pictures, short excerpts of its last whole run and checks into `runs/final-revision/`, and the release bars on its configuration into `build/signoff/jericho_scl_revision_release/`. |
| `make fix` | Release 1.6: its patched copy, synthesis and the whole flow by release 1.4's settings with the spare groups, the macro clock stage and the ECO stage, into `build/fix/`; `make fix-synth`, `fix-place`, `fix-cts` and `fix-route` stop at a stage. |
| `make fix-views`, `make fix-views-check`, `make fix-clock-report`, `make fix-classes CLASSES_STAGE=place` | Release 1.6's views in `build/fix/views/`, their read-back against its record, its clock report, and its slack by path class after a stage. |
| `make fix-own-checks`, `make fix-selftests` | The own checks on release 1.6's files (floorplan, SLVT, crossbar by bank, scan shift, X-check, the workloads on the final netlist, the gate bench, spare cover, and the design file's runs in four states on the RTL and the final netlist, `make fix-bench-x` and `make fix-netlist-x`) and their self-tests. |
| `make signoff-fix`, `make signoff-fix-release`, `make fix-picture`, `make fix-excerpts`, `make fix-cases-check` | Release 1.6's whole run with `--record`, its release bars into `build/signoff/jericho_scl_fix_release/`, its layout picture, excerpts into `runs/final-fix/`, and the port fault runs against a fresh generation. |
| `make 8bank` | The eight-bank derivative: its patched copy, synthesis at `NUM_BANKS` = 8 and the whole flow with the frozen outline, spare groups, the macro clock stage and the ECO stage, into `build/8bank/`; `make 8bank-synth`, `8bank-floorplan`, `8bank-place`, `8bank-cts`, `8bank-route` stop at a stage, and `make 8bank-outline` gives the outline that the netlist derives, by query. |
| `make 8bank-classes CLASSES_STAGE=place`, `make 8bank-macro-offsets`, `make 8bank-levels` | The derivative's slack by path class (each of the eight banks' crossbar) after a stage, each bank macro's clock against its registers at SS and FF, and the tree's levels by sink class. |
| `make 8bank-views`, `make 8bank-views-check`, `make 8bank-clock-report` | The derivative's views in `build/8bank/views/`, their read-back against its record, and its clock report. |
| `make 8bank-own-checks`, `make 8bank-selftests` | The own checks on the derivative's files (floorplan, SLVT, crossbar by bank, scan shift, X-check, requirement 2, the blend workload and `b8_sustain` on the final netlist, spare cover, levels, macro offsets, four-state runs on the RTL and the netlist, the gate bench with the runs that own bank 7) and their self-tests. |
| `make 8bank-bench-x`, `make 8bank-gate-check`, `make 8bank-model-test`, `make 8bank-cases-check` | The derivative's testbench runs in four states, its gate bench, its model's self-test and its cases against a fresh generation. |
| `make signoff-8bank`, `make signoff-8bank-release`, `make 8bank-picture`, `make 8bank-excerpts` | The derivative's whole run with `--record`, its release bars into `build/signoff/jericho_scl_8bank_release/`, its layout picture, and excerpts into `runs/final-8bank/`. |
| `make 8bank-fullpool-power`, `make 8bank-alt-signoff` | Sign-off's power and drop checks on the derivative's layout with the sustained eight-bank run (`+test=b8_sustain`) as the workload, into `build/signoff/8bank-fullpool/`; and a second layout of its netlist with another placement and routing seed on four threads in `build/8bank-alt/`, with sign-off's placement, routing, timing, DRC and LVS checks into `build/signoff/8bank-alt/`. |
| `make 8bank-power-compare`, `make 8bank-overflow-bands`, `make 8bank-strip-trial`, `make 8bank-strip-signoff` | Power by instance prefix of the derivative's whole run against the full-pool run (after `make signoff-8bank` and `make 8bank-fullpool-power`); where the global route's overflow lies in the derivative's layouts, by band, with the nets' cells and the bands' cell density; the layout trial with soft placement blockages under the bank macros to the routing stage in `build/8bank-strip/`, and on through the ECO stage with sign-off's placement, routing, timing, DRC and LVS checks into `build/signoff/8bank-strip/`. |
| `make release-checksums-check` | Compares the final DEF, netlist and SPEF of releases 1.0 to 1.6 in `build/` with `runs/release_checksums.txt`, which `make release-checksums` wrote from the release build; `make signoff` runs it first. |

`build/` holds every generated file and is not committed. The specification is in [doc/](doc/index.rst),
the run records in [runs/](runs/README.rst), and the open items in `signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module a file; `rtl/models/` has the macros' simulation models |
| `tb/` | the self-checking top-level testbench, the owner half of the clock gate check that the speed grade's gate bench adds, and release 1.4's macro clock access check (release 1.5's testbench change is a patch in `eco/`) |
| `model/` | the bit-exact reference model and the generator of the bench cases |
| `tests/` | bench cases (generated; the `blend_` runs are the blend-mode ECO's), the X-check and scan shift benches, negative cases of the own checks, the eight-bank runs (`b8_`), release 1.6's port fault runs (`fix_`), and the planted faults of releases 1.2, 1.4, 1.5, 1.6 and the derivative |
| `constraints/` | SDC for the `func` and `shift` modes and the layout view |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, routing, release 1.0's timing ECO, the blend-mode ECO (placement, routing and its guard), the views' extraction, the speed grade's settings (`config_1100.mk`), release 1.4's settings, spare groups and macro clock stage, release 1.5's rewiring, routing and final steps, and the derivative's settings and frozen outline |
| `scripts/` | the own checks (floorplan, SLVT share, crossbar slack, spare cover), the power by group, leakage at a corner, hold buffers by class, clock levels, the views' read-back, the clock report, the slack by path class, the excerpts, the ECO's netlist patch, its `[frozen]` table and its picture, release 1.5's tap query, splice, wire count, new paths and picture, and the derivative's outline query and macro clock offsets |
| `signoff/` | the sign-off configurations of releases 1.0, 1.2, 1.3, 1.4, 1.5 and 1.6 and the eight-bank derivative, the specification's limits and the open items |
| `tools/` | everything that names the four tools of the flow, with their versions |
| `eco/` | the blend-mode ECO's patches to the RTL, the constraints, the model and the testbench, the speed grade's constraint patch (909 ps), release 1.4's RTL patch, release 1.5's RTL and testbench patches, the derivative's RTL and testbench patches, release 1.6's RTL, testbench and revision patches, and the design files of the patched copies |
