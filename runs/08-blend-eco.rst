Blend-mode ECO
==============

Release 1.1 adds a blend mode to each layer (*Jericho-SCL Specification*, section "Release 1.1") as a
functional ECO on release 1.0's final routed database, ``build/eco/jericho_scl.odb`` of commit 16b5352.
``make blend`` applies the patches of ``eco/`` to a copy of the sources, synthesizes the patched RTL with
the release's script, computes the netlist patch (``scripts/eco_patch.py``), places it
(``flow/eco_blend_place.tcl``) and routes, repairs and fills it (``flow/eco_blend_route.tcl``). The
release's database is only read.

The patch
---------

Every register keeps its RTL name through synthesis, so the patched netlist's registers match those of the
routed database by name. The patch script simulates both netlists with the same 4,096 random values on the
matched sources (ports, register outputs, macro outputs) and compares every endpoint: register D pins,
macro and clock gate inputs, and output ports. It counts an endpoint as changed where its signature
differs, where it depends on a new register, or where its support (the set of sources in its fan-in)
differs. Equal signatures over a support of at most 20 sources are proved by simulating every assignment
of that support. Larger ones (6,191 endpoints) are taken as unchanged, and the equivalence checks of the
final netlist prove them. The cone of each changed endpoint is then copied from the new netlist, except
where an existing net carries the same function: the script reuses a net only where both have the same
support and are equal over all of it. From ``build/blend/patch.txt``:

==============================  =====================================================================
Figure                          Value
==============================  =====================================================================
endpoints changed               134: ``u_blender.stage0`` alpha bits (32), ``source_product`` (48),
                                ``blend`` (24), ``pixel_data`` (24), ``u_apb_regs.prdata[4]``, ``[5]``,
                                and the four ``vertical.read_valid`` registers
registers added                 31: ``u_apb_regs.blend_mode`` (8), ``u_shadow_regs.layer_blend_mode``
                                (8), ``u_blender.source_factor`` (8), ``premultiplied_step`` (4),
                                ``total_carry`` (3)
gates added                     1,153 (100 full adders, 184 inverters, the rest AO, OA, AND and OR)
gates removed                   653, the old source multipliers and alpha multiplexers left without a load
existing nets reused            350
==============================  =====================================================================

The four ``read_valid`` registers of the vertical filters did not change in function. Their old cones read
two registers that the new synthesis no longer reads (``period_write`` and ``final_wanted``), so their
supports differ, and the script replaces them rather than prove the redundancy.

Placement, clock and scan
-------------------------

Each new cell is placed at the mean of the cells that it connects to, repeated until every new cell has a
place, and legalised with every other cell locked. Legalisation moved new cells by 0.54 um at the median
and 6.5 um at most. No new cell fell into global routing's tightest area around (140.2, 95.8) um, so none
had to be moved out of it. The new flip-flops are scan flops on the nearest of the six clock leaves with
the earliest arrival, two at most on a leaf, and each joins the shortest chain of its clock after that
chain's nearest flip-flop. The chains then end within one flip-flop of each other:

=========  ===========  ======================
Chain      Release 1.0  Release 1.1
=========  ===========  ======================
0          1,899        1,903
1 to 6     1,900        1,903 (chain 3: 1,904)
7 (pclk)   734          742
=========  ===========  ======================

Routing and repair
------------------

The touched nets (new nets, nets whose pins changed, the clock leaves and scan enables that got a sink) lose
their wires and are routed again, incrementally, with every other wire kept. Repair then runs in rounds on
the extracted wires. The clock tree's nets and buffers and release 1.0's cells are kept from repair
(``set_dont_touch``), so repair buffers their nets and sizes only new cells. A round repairs slew, setup to
10 ps and hold, legalises with the old cells locked, and routes again the nets of every cell it changed.

Runs that decided
-----------------

The first runs showed six faults of the ECO's own scripts, each fixed before the next run:

- **Constraints read before the tree's latency.** The first route stage read the layout constraints with
  ideal clocks, so every port budget missed the tree's 300 ps and repair saw 14,835 hold misses (worst
  -212.5 ps at ``scan_en``) and added 3,732 hold buffers. The stages now set ``::clock_tree_built`` and read
  the constraints on extracted wires, as the release's tree stage does; the run then needed no such repair.
- **Extraction before rerouting.** Reconnected pins keep their old wires until rerouting, and extraction
  refused the database (1,835 connection faults). The first extraction now follows the first reroute.
- **A crowded clock leaf.** Choosing each new flip-flop's leaf by its capture flip-flops put 13 new sinks on
  ``clknet_leaf_75_clk``. Its sinks' clock came later, the new flip-flops launched at 331.8 ps against
  276.6 ps at capture, and setup missed by 11.7 ps. Each leaf now takes two new sinks at most.
- **The source multipliers.** The new multipliers are synthesized from ideal wires, and the first repair
  round left ``source_product[14]`` and ``[30]`` 12.5 ps short, where the release's old cone had +51.1 ps.
  Repair in rounds on extracted wires, with the router's price of area relaxed (``tools/``), closed it.
- **A reused net that was not equal.** The first patch reused existing nets by their random signature
  alone. The new registers' write enable, ``reset | (write & LAYER_CTRL decode)``, took the net of the APB
  reset alone, since the decode is 1 in none of 4,096 random patterns. Sign-off's ``equiv`` check failed on
  ``u_apb_regs.blend_mode[0]`` to ``[7]``, and ``make blend-equiv`` found the same netlist not equal to
  the patched RTL. Requiring the same support was not enough (the four layers' enables share one), so a
  reused net must now be proved equal over its whole support.
- **Names and ports.** New registers created with plain brackets did not match their nets in the written
  parasitics, so 113 nets were unannotated (sign-off ``parasitics``), and a new gate read ``paddr[8]``
  without the input buffer (sign-off ``electrical``). Registers now get the database's escaped brackets,
  and new loads of an input port go behind its buffer.
- **Scan balance.** Joining each new flip-flop to its nearest neighbour's chain left chains 2, 3 and 4 at
  1,904, 1,907 and 1,912 flip-flops, which the floorplan check fails (balance within one). The shortest
  chain now takes each new flip-flop.
- **Old cells pushed aside.** A repair round resized ``_068837_``, a release cell that drives new loads, and
  legalisation moved it and ``_097753_`` by 0.054 um, which sign-off's ``frozen`` check failed. Release
  1.0's cells are now kept from repair and locked in every legalisation.
- **A guard of its own.** The routing stage now stops with an error if any release cell's place differs at
  its end. The two moved cells above were found by sign-off's ``frozen`` check; the guard itself has not
  been seen to fail on a bad database.

Before and after
----------------

Release 1.0's figures are those of its final whole run (commit 16b5352, ``runs/signoff.csv`` and
``runs/final/``). Release 1.1's come from ``make signoff`` on a clean clone of commit ef2cbd7 placed beside
the project's checkout, the ECO configuration's whole run with ``--record`` and its own checks
(``runs/final-blend/``). Sign-off times every check at SS, TT and FF with 5% on-chip variation.

=================================  ===============================  ===============================
Figure (sign-off, or as named)     Release 1.0                      Release 1.1
=================================  ===============================  ===============================
worst setup, func, SS              +30.1 ps (``blend[4]`` to        +19.8 ps (``source_factor`` to
                                   ``dest_product[14]``)            ``source_product``)
worst hold, func, FF               +17.8 ps                         +15.2 ps
worst setup, shift, SS             +828.5 ps                        +827.8 ps
worst hold, shift, FF              +17.8 ps                         +15.2 ps
clock skew                         27.3 ps                          27.4 ps
clock pin slew (TT)                32.2 ps                          32.2 ps
port registers from mean arrival   12.2 ps                          11.8 ps
crossbar slack, banks 0 to 6 (ps)  106.0, 140.9, 107.1, 168.5,      105.9, 141.3, 107.1, 169.0,
                                   39.4, 41.5, 125.1                39.2, 41.5, 125.1
power at the workload              52.70 mW                         52.83 mW
static IR drop, worst rail         0.580% (4.06 mV)                 0.581% (4.07 mV)
DRC markers beyond stock ones      0 (85,606 stock)                 0 (86,117 stock)
LVS                                clean                            clean
cell area                          11,352 um²                       11,408 um²
wire length                        627,215 um                       638,539 um
full global route, overflow        3,300 tracks (M6: 2,046)         3,369 tracks (M6: 2,190)
window at (140.2, 95.8) um         90.5% used, 235 tracks over      90.9% used, 239 tracks over
=================================  ===============================  ===============================

The last two rows come from ``make congestion-compare`` (commit 7e0dbb8) on the final databases of the same
runs. It routes a copy of each database globally in full, with its wires removed and the routing stage's
layers, adjustments and arguments, so both releases start from their final placement. The window is the 18
by 18 g-cells (columns 237 to 254, rows 159 to 176, 135.09 to 145.35 um by 90.63 to 100.89 um) that a 10 um
square centred on the tightest area of release 1.0's global route touches.

=====  ==============================  ==============================
Layer  Overflow, release 1.0 (window)  Overflow, release 1.1 (window)
=====  ==============================  ==============================
M2     439 (18)                        431 (26)
M3     7 (4)                           16 (2)
M4     754 (59)                        700 (61)
M5     25 (13)                         13 (8)
M6     2,046 (125)                     2,190 (127)
M7     29 (16)                         19 (15)
=====  ==============================  ==============================

Release 1.0's own routing stage gave 3,144 tracks, on the placement of the tree stage before repair, so it
is not compared here.


Sign-off's ``frozen`` check counts the change: 1,220 cells added, 653 removed, none resized and none moved, 3,076 nets rerouted. The goals on these figures, set from the plan's
estimate before the first sign-off run, pass for the cells (at most 1,250 added, 700 removed, 0 moved) and miss for the nets: 3,076 rerouted against at most 3,000. The plan counted the patch's nets, about 2,600. This record first put the rest down to balancing the scan chains, but the classes of run record *Release 1.2* show only 50 scan, scan-enable and clock-leaf nets, and most of the rest come from the patch itself. The miss stood in ``signoff/pending`` until release 1.2 closed it.

Mutation check
--------------

The mutation check draws its mutants from each expression's own text, so the patched RTL draws release
1.0's 30 and 20 mutants, none of them in the changed lines. Of release 1.0's six survivors, five survive
again (the clock-gate enables and the rare reset, arbitration and frame-start cases of the run record
*Mutation runs*), and the sixth (``vscale.sv:308``, a horizontal filter's ``frame_start`` stuck at 0) is now
proved to change no output and is replaced by a mutant that is caught. The check gives 25 of 30 over all
modules (bar 26) and 16 of 20 in control logic (bar 14), and stayed open in ``signoff/pending`` (release 1.2:
run record *Clock gate check*). Because no
mutant falls in the blend logic, the configuration plants three faults there (a blender that never clamps,
one that keeps an opaque layer's alpha, one that takes no step as premultiplied); the testbench fails on
each (sign-off ``faults``, 3 of 3).

Checks and what was not checked
-------------------------------

``make blend-equiv`` proves the routed netlist, scan held off, equal to the patched RTL (the equivalence
checker, exit 0).
Sign-off's ``equiv`` and ``rtl`` checks compare the final netlist with the patched synthesis and the
patched RTL, and ``gatesim`` runs the twelve bench runs on both netlists. The own checks on the ECO's
database passed: floorplan and scan targets, SLVT share, crossbar slack per bank, the release 1.0 workload
and the blend workload on the final netlist (4.0 cycles per pixel each), scan shift through every chain and
the four-state reset check. The views' read-back passed but for one item: in func mode at SS, the views'
netlist, parasitics and constraints give +5.0 ps worst setup (``source_factor[6]`` to
``source_product[30]``) against the recorded +19.8 ps, beyond the read-back's 10 ps tolerance. The same
netlist and constraints with sign-off's own parasitics (``parasitics/SS.spef`` of the run) give +19.79 ps
exactly, so the difference lies in the views' extraction. It stayed open in ``signoff/pending`` until
release 1.2 found the cause: the router's own extractor writes the same via resistances into fewer, merged
resistors and gives different values per net (run record *Release 1.2*).

Not checked, or weak:

- The testbench cannot see that a core reset alone clears the active modes, because every commit loads
  every field again; only the RTL's own ``working_held`` assertion catches a working mode that clears two
  cycles early.
- The clamp band between sums of 65,280 and 65,535 is reached by only a few channels of ``blend_clamp``;
  most clamped sums pass 16 bits.
- Back-pressure, slow fetch and a commit racing a frame start are run with opaque layers only, not with
  premultiplied ones.
- The ECO's own flow ran only incremental global routes. They left overflows of 2 and 5 before their own
  rerouting passes, and after the last one a single gcell edge exceeded its adjusted capacity by one track,
  with free tracks left. Both detailed routes ended with 0 violations. The full global route of the final
  database above is a separate run, and its overflow was not carried on to a detailed route.
- The 6,191 unchanged endpoints with supports of more than 20 sources were taken as unchanged on their
  random signatures; the equivalence checks above prove them.
