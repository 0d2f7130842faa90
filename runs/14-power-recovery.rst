Release 1.4, power and area recovery
====================================

Release 1.4 is release 1.2's block at 1.0 GHz, built again from the RTL with each macro's clock gated by
access, in ``build/lp/`` (*Jericho-SCL Specification*, section "Power and area recovery"). The build
applies release 1.2's patches and ``eco/rtl_lp.patch`` to a copy of the sources, synthesizes at the slow
corner, and runs release 1.0's floorplan, scan, grid, placement, routing and ECO scripts with
``flow/config_lp.mk``, which adds the spare groups after global placement (``flow/spares.tcl``), keeps the
macros on their own gates through the tree (``flow/cts_pre_lp.tcl``), sets their clock arrival and recovers
power after the tree (``flow/cts_post_lp.tcl``) and repairs hold at 10 ps. ``signoff/jericho_scl_lp.toml``
signs it off under the specification's limits with two goals of its own: at most 42.0 mW at the workload
and at most 11,399 um\ :sup:`2` of cell area.

The plan was written from release 1.2's sign-off power run (``--only power,ir``), ``scripts/power_groups.py``,
``scripts/leakage_corner.tcl``, ``scripts/hold_buffers.py`` and ``scripts/clock_levels.py`` on the final
databases of releases 1.0, 1.2 and 1.3, and read by one reviewer with the requirements and the section
alone. Its ten findings and their answers are rows P1 to P10 of *Jericho-SCL Design Review*. The first
layout was started after the section had been corrected.

RTL change
----------

``eco/rtl_lp.patch`` adds a ``macro_clock_gate`` wrapper (one ICGx2 cell) to ``clock_gate.sv`` and gives
each line bank macro a gate on ``clk`` enabled by its chip enable (``ram_enable``), and the coefficient
macro a read gate on ``clk`` (``ram_enable`` of ``coef_store``) and a write gate on ``pclk``
(``coef_wen``). Every register, the one-cycle grant and the tap read are unchanged. The released testbench
passes all twelve runs on the patched RTL with 4.0 cycles a pixel, in the simulator and in sign-off's
``bench`` check. ``tb/clock_gate_access_check.sv`` checks in the gate bench that each macro clock pulses
exactly after the cycles in which its enable was high. In the RTL run of the workload the macro clock
pulses fall from 259,686 to 36,043:

=====================  =========  =======
Macro clock            Before     After
=====================  =========  =======
banks 0 to 6           209,638    13,715
coefficient ``rclk``   41,707     22,231
coefficient ``wclk``   8,341      97
=====================  =========  =======

Three faults are planted for the new rule. A bank 4 macro clock that runs whenever the bank is owned
passes the main testbench and fails the access check ("bank 4 macro clock runs with no access", 28,294
failures). One held off at reads of odd addresses fails 9 of the 12 testbench runs. One held off at
every write passes the main testbench, because its output checker compares with ``!=`` and lets an
unknown pixel through in four-state simulation (5,040 of 5,760 workload beats unknown), and fails the
access check ("bank 4 macro clock stopped at an access", 360 failures). That weakness of the released
testbench is listed under "Open".

Layouts
-------

Each layout ran from the same synthesized netlist (60,790 cells, 14,106 registers, nine ICGx2 and eleven
ICGx1 gates; release 1.2's patched RTL gave 60,754 and the same registers). Timing is the flow's own on
the router's extraction. Cell area leaves out fill, decap and taps, as sign-off counts it, and the hold
buffers are counted by ``scripts/hold_buffers.py`` on the final netlist.

=======  ========================================  ==========  ===========  ============  ==========
Layout   Change                                    Cell area   Hold         Macro input   ECO stage
                                                   (um2)       buffers      hold buffers  hold (ps)
=======  ========================================  ==========  ===========  ============  ==========
1.2      release 1.2 (ECO on release 1.0)          11,399.3    8,401        1,508         n/a
1        targets +55, +89, +84 ps; hold at 15 ps   11,470.5    7,860        932           +18.1
2        target +35 ps; hold at 10 ps              11,355.4    6,378        669           +13.4
3        spare groups over the rows too            11,265.4    5,951        401           +12.9
=======  ========================================  ==========  ===========  ============  ==========

Layout 1 (commit 63a4e64) took the plan's targets. The macro clock stage found each bank macro clocked
3 to 9 ps before its bank's registers from its own gate, and one BUFx2 at the pin moved it 62 to 75 ps
later, so a step of one buffer could not land near +55 ps. The tree stage left 49.7 to 155.5 ps of setup
at the macro pins, and the area came out 71 um\ :sup:`2` over the goal, most of it in repair buffers.
Sign-off's ``slack`` passed on it and its power check gave 38.6 mW (``--only placement,power,slack``).
Layout 2 (commit bcf3b20) lowered every target to +35 ps and the hold margin to 10 ps, the plan's fallback
for the area. The stage still adds one buffer to each bank, because the gate alone lands more than 20 ps
short of +35 ps, so every macro is clocked +62 to +78 ps after its registers. Its spare check then found
120 cells, tree and repair buffers that came after the spares, up to 48.5 um from a group. Layout 3
(commit 657c5a6, the release's layout) seeds groups over the rows as well, 47 groups in all, and every cell
is within 27.3 um of one.

The macro clocks of layout 3 at SS, after the tree's repair:

====  ===============  ==============  =============  ============  ===============  ============
Bank  From the gate    With one        Setup at the   Hold at the   Gate enable      Macro input
      alone (ps)       buffer (ps)     macro pins     macro pins    setup (ps)       hold buffers
====  ===============  ==============  =============  ============  ===============  ============
0     -2.6             +70.2           60.6           25.1          182.4            21
1     -8.7             +64.0           56.1           22.7          178.4            34
2     -4.2             +68.1           113.8          15.2          167.1            38
3     -4.9             +67.7           55.2           24.3          180.3            59
4     -4.0             +68.3           66.7           22.4          191.9            86
5     -4.5             +68.9           79.2           21.8          125.1            90
6     -4.5             +68.3           87.8           24.5          129.2            73
====  ===============  ==============  =============  ============  ===============  ============

The offsets are late arrivals against the mean of the bank port's registers, as the clock report gives
them. Clocked from its gate alone each macro would lose about 70 ps of the setup above, which leaves bank
3 with about -15 ps before repair, so by the plan's rule (the earliest clock that leaves 40 ps at the macro
pins) one buffer stays on every bank. The macro inputs carry 401 hold buffers against 1,508 in release 1.2.
The tree has 721 ``clk`` buffers and gates (CTS-0018: 731 buffers at 8 to 10 levels, 345.6 to 354.4 ps
before repair, on layout 1), against 589 for release 1.0's tree that release 1.2 kept. A fresh placement
needs the extra level at 1,000 ps too: release 1.3's placement gave 730 buffers at 1,000 ps in the same
tree run. The plan's forecast of about 600 buffers was not reached.

``make lp-classes`` times path classes on layout 3's databases at SS for setup and FF for hold, with
ideal clocks and placement parasitics after placement, the built tree after it and the router's extraction
after routing. After placement, with scan flip-flops, clock gates, OCV and uncertainty in, the worst setup
is +29.8 ps (a scaler), inside the 5% of the period that the plan allows. The last column is sign-off's.

==========================  =========  =========  ==========  =========  ==========
Class, setup slack (ps)     Placed     Tree       Routed      ECO stage  Sign-off
==========================  =========  =========  ==========  =========  ==========
whole block                 +29.8      +21.2      +46.1       +46.0      +57.7
blender                     +57.8      +37.4      +46.1       +46.0
scalers                     +29.8      +21.2      +56.7       +56.6
bank writes (macro pins)    +127.1     +55.2      +99.0       +99.0
bank reads                  +582.5     +495.7     +509.0      +509.0
crossbar, worst bank        +97.6      +55.2      +99.0       +99.0      +99.9
hold, whole block           -5.3       +10.2      +8.8        +12.9      +12.7
==========================  =========  =========  ==========  =========  ==========

The crossbar's sign-off column is the crossbar slack script on the views' parasitics (bank 4). Sign-off
reports the whole block only.

The tree stage runs ``repair_timing -recover_power`` with a 40 ps, then 15 ps setup margin after its
repair. It changed no cell in any layout, because the repair before it already sizes every cell for slack
and area together. It is kept in the stage and recorded as having no effect.

The second layout (``make lp-alt``, commit f1a4b1f) places the same netlist with another global placement
seed and routes it with another detailed routing seed on four threads. With four threads and the same
seed the placer put every cell where it did on eight, so the seed is what moves the cells.

Sign-off's ``placement`` and ``slack`` checks on the second layout (``signoff run
signoff/jericho_scl_lp.toml -D layout=lp-alt --only placement,slack``), beside the release's layout:

=======================================  ==============  ==============
Figure                                   Layout 3        Second layout
=======================================  ==============  ==============
setup at SS, functional mode             +57.7 ps        +33.4 ps
hold at FF, both modes                   +12.7 ps        +13.1 ps
setup at SS, shift mode                  +849.3 ps       +854.3 ps
cell area                                11,265.4 um2    11,145.5 um2
cells after routing (fill, taps aside)   75,538          73,585
spare groups, worst distance             47, 27.3 um     46, 28.0 um
=======================================  ==============  ==============

Both layouts close timing and the area goal, with 24.3 ps between their worst setup paths and 120 um\ :sup:`2`
between their areas, so the closure does not rest on one placement. Its macro clock stage left four banks
on their gates alone, where the gate landed within 20 ps of the +35 ps target, and put one buffer on the
other three. Power, IR drop and the physical checks were not run on the second layout.

Sign-off
--------

A clone of commit e8f9649 beside the project's checkout ran ``make signoff`` from an empty build folder.
It rebuilt all four releases, compared releases 1.0 to 1.3 with ``runs/release_checksums.txt`` (nine of nine
files equal), ran releases 1.0 and 1.2 side by side and then release 1.3 and release 1.4 side by side with
``--record``, and the own checks of the four. Release 1.4's DEF, netlist and SPEF came out byte for byte as
in the project's build, and their checksums were added to ``runs/release_checksums.txt``. The own checks of
release 1.2 stopped once on a race between two checks that rewrote the same synthesis stamp side by side;
they were run again in the same clone at the same commit and passed, and the stamps now go through a
temporary file of their own process (commits c556fca and 576dfa9). The excerpts of the four runs were then
written in the clone, and those of releases 1.0 to 1.3 came out unchanged.

======================================================  =================  ==================================
Run                                                     Verdict            Checks
======================================================  =================  ==================================
release 1.0, ``signoff/jericho_scl.toml``                ``SIGNOFF OPEN``   28 passed, mutation check open
release 1.2, ``signoff/jericho_scl_blend.toml``          ``SIGNOFF PASS``   31 passed
release 1.3, ``signoff/jericho_scl_1100.toml``           ``SIGNOFF PASS``   30 passed
release 1.4, ``signoff/jericho_scl_lp.toml``, recorded   ``SIGNOFF PASS``   30 passed
release 1.4, ``--release``                               ``SIGNOFF FAIL``    30 passed, mutation check fails
own checks of the four releases                          all passed         see below
======================================================  =================  ==================================

Release 1.4's whole run passed every check that applied: lock (2 of 2), the bench (16 of 16, 4.0 cycles a
pixel), coverage, the mutation check (27 of 30 and 16 of 20 with the gate bench), gate-level simulation of
both netlists (24 of 24), equivalence and the RTL proof, crossings, ``frozen`` against release 1.2's final
DEF (ports, pins, pin order and outline, 4 of 4 unchanged), placement, grid, routing, power, IR drop, DRC,
LVS, every timing check in both modes at all three corners, and the goals (4 of 4: 4.0 cycles a pixel,
62,726 um\ :sup:`2` of die, 38.597 mW, 11,265 um\ :sup:`2` of cells). All eight planted faults were
caught: release 1.2's bank clock forced on and held off by the clock gate check, the new idle and
write-held macro clocks by the access check, and the clamp, opaque, premultiplied and read-held faults by
the testbench.

::

    SIGNOFF PASS jericho_scl_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: power_mw=38.597 cell_area_um2=11265 setup_slack_ns=0.05767 hold_slack_ns=0.012678

Release 1.4's own checks in the clone: the floorplan check (45.5% placed, all 8 chains complete, 47 spare
flip-flops outside them), SLVT share 4.20%, the crossbar slack of every bank (99.9 ps or more), the
workload and blend workload on the final netlist (4.0 cycles a pixel), scan shift through every chain,
the four-state reset check, the gate check on the RTL (gate, owner and access checks, five runs) and on the
synthesis and final netlists (gate and access checks), the spare cover check, the clock report and the
read-back of every view.

The figures beside release 1.2's are in *Jericho-SCL Specification*, section "Power and area recovery",
subsection "Results". The power at the workload by group, by ``scripts/power_groups.py`` on the run:

=========================================  ============  ============
Group                                      Release 1.2   Release 1.4
=========================================  ============  ============
line bank clock pins                       13.52 mW      0.88 mW
coefficient macro clock pins               3.23 mW       1.44 mW
macros, other pins                         1.10 mW       1.08 mW
macro power of the specification           8.90 mW       8.90 mW
clock tree                                 7.12 mW       7.41 mW
registers                                  15.15 mW      15.15 mW
other logic                                3.80 mW       3.74 mW
total                                      52.82 mW      38.60 mW
=========================================  ============  ============

Open
----

- The mutation check at a release (``make signoff-lp-release`` in the clone): the main bench alone counts
  there and catches 24 of 30 mutants over all modules of the patched RTL, against a bar of 26, and the
  release run fails on that check alone (30 checks passed, the record 16 of 16 and the faults 8 of 8 among
  them). Mutants 0, 17 and 27 keep a clock gate running and are caught by the gate bench, which does not
  count at a release. Mutants 9 (``frame_ctrl``'s fill request without its reset), 21 (a frame start that
  no longer clears a layer's vertical ``row_done``) and 23 (a bank arrival register that a new request may
  overwrite while it waits) survive every bench. The row ``lp-release-mutants`` of ``signoff/pending``
  holds the item; the testbench is locked, and release 1.2's row gives the three attempts made on the same
  item.
- The macro clock target of +35 ps was not met. One BUFx2 at the pin moves a macro's clock by about
  70 ps, so each bank is either on its gate alone or one buffer late. A smaller step (a stronger buffer, or
  a buffer placed at the gate) was not tried.
- The tree has 701 ``clk`` buffers and gates at 9 to 12 levels to the sinks, where the plan expected about
  600 and 7 to 8. Release 1.3's placement needed the same extra level at 1,000 ps. What in a fresh placement
  costs the level was not found.
- The recovery step after the tree changed no cell, and the same command on the routed database changed
  none either, in a scratch session. Leakage at SS rose from 1.37 to 1.44 mW (the cells' share from 0.34
  to 0.41 mW, with the SLVT share at 4.20% against 2.78%), because the repair took faster cells for setup.
  A scripted swap after the release run (``scripts/vt_recovery_trial.tcl`` on the release's routed
  database, in a scratch session, setup floor 40 ps and hold floor 12 ps on the router's extraction) moved
  6,587 of 9,044 LVT and SLVT cells to their RVT twins, which have the same footprint, for 46.0 to 40.1 ps
  of worst setup and 12.9 to 13.0 ps of hold. By ``scripts/leakage_corner.tcl`` on its netlist, leakage
  fell from 1.44 to 1.26 mW at SS and from 1.09 to 1.06 mW at TT, and the SLVT share to 2.98%. It was not
  applied to release 1.4, because it changes the released database after its release run; it needs a new
  GDS and a whole sign-off run.
- The testbench's output checker compares pixels with ``!=``, so an unknown pixel passes in four-state
  simulation. A macro clock held off at every write passes the main testbench with 5,040 of 5,760 workload
  beats unknown, and only the access check catches it. The testbench is locked.
- The gate bench never raises ``scan_en``, so the gates' test enable is not checked in simulation. Sign-off
  times the shift mode, and the scan shift runs on the final netlist.
- No metal-only fix was tried on the spares (review row P6). The spare flip-flop has no scan input or
  reset, and its clock must be taken from a nearby leaf.
- Hold at sign-off is +12.7 ps, against +17.1 ps in release 1.2, after the hold margin went from 15 to
  10 ps for the area goal.
- Power and IR drop rest on the macros' single Liberty view and the specification's fixed macro power.
