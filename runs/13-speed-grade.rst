Release 1.3, the 1.1 GHz speed grade
=====================================

Release 1.3 is release 1.2's block with its core clock at 1.1 GHz (909 ps) and every other target
unchanged, built again from the patched RTL in ``build/g1100/`` (*Jericho-SCL Specification*, section
"1.1 GHz speed grade"). The build applies release 1.2's patches and ``eco/constraints_1100.patch`` to a copy
of the sources, synthesizes at the slow corner with all three Vt, and runs the release's own floorplan,
scan, clock-gate, grid, placement, tree, routing and ECO scripts with ``flow/config_1100.mk``, which adds
nothing to release 1.0's settings. The outline, pins, pin order, macro positions and power grid come from
the same scripts, and sign-off's ``frozen`` check holds ports, pins, pin order and outline to release
1.2's final DEF. ``signoff/jericho_scl_1100.toml`` signs it off under the grade's locked limits.

Path classes
------------

``make grade-classes`` reports the worst slack of each path class on a stage's database, at SS for setup
and FF for hold, with the grade's functional constraints (ideal clocks and placement parasitics at the
placement stage, the built tree after it, the router's extraction after routing). The first column times
release 1.2's routed database with the same constraints, to show what the faster clock alone does. The last
column is sign-off's, on its own extraction, where it reports the class.

==========================  ===========  =========  =========  ==========  =========  ==========
Class, setup slack (ps)     Release 1.2  Placed     Tree       Routed      ECO stage  Sign-off
                            at 909 ps
==========================  ===========  =========  =========  ==========  =========  ==========
whole block                 -75.2        -5.1       +2.9       +30.1       +30.0      +37.6
blender products            -75.2        +38.0      +2.9       +38.0       +38.0
scalers                     -64.6        -5.1       +3.0       +30.1       +30.0      +37.6
input ports                 +47.4        +76.8      +63.1      +79.8       +51.8
output ports                +101.6       +83.2      +104.9     +149.9      +149.8     +193.0
line bank writes            -51.6        +83.5      +30.1      +41.6       +31.8
line bank reads             +416.3       +415.2     +316.3     +300.1      +300.1
crossbar, bank 4            -51.6        +69.6      +30.1      +41.6       +41.7      +44.5
crossbar, bank 5            -49.5        +12.0      +61.1      +58.1       +33.0      +48.3
crossbar, bank 6            +34.1        +22.2      +51.0      +71.2       +31.8      +42.0
hold, whole block (FF)      +17.2        -4.9       +15.0      +13.9       +18.2      +17.9
==========================  ===========  =========  =========  ==========  =========  ==========

The sign-off column's crossbar figures come from ``make grade-own-checks`` (the crossbar slack script on
the views' parasitics, which are extracted from the final DEF as sign-off extracts them). Banks 0 to 3
had 92.4, 115.3, 98.0 and 67.8 ps there.

Causes and fixes
----------------

**Synthesis at the grade's clock.** Release 1.2's netlist was mapped for 1,000 ps, and at 909 ps its
blender source product loses 75.2 ps: the factor's select drives 17 and 19 partial-product gates ahead of
nine full adders, and the capture register is clocked 42 ps before the launch register. The same RTL
synthesized at 909 ps gives 61,490 cells (61,482 standard cells) against 60,754, with 4.9% SLVT against
2.8%, and the synthesis estimate meets the clock with 4 ps to spare. Its worst estimated paths are the
scalers' products, and the blender's products kept 38 ps at every stage after placement.

**Placement and repair.** With ideal clocks the placed database missed by 5.1 ps on a scaler product, 0.6%
of the period and within the 5% allowed before routing, with scan flops, clock gates, the 5% derate and the
30 ps uncertainty in. The tree stage's repair left +2.9 ps. Routing gained 27 ps, and the ECO stage on the
routed database fixed the last hold paths (from +13.9 to +18.2 ps) and touched 5,243 nets without any setup
miss. The flow's settings are release 1.0's; nothing was tuned for the grade.

**Order of the work.** The first layout at 909 ps ran while the plan's section was being written, and the
plan's review (rows G1 to G7 of *Jericho-SCL Design Review*) came after it. The section's table rests on
release 1.2's database and the first synthesis, not on that layout, and its later steps were never needed.

**Steps not needed.** The plan's later steps were not taken: the banks stay where release 1.0 put them, no
useful skew was added, and the RTL is unchanged. The banks' clock pins hang on their own buffers at the
nearest register leaf, as in release 1.0, so they are clocked later than the registers: up to 458.7 ps at
SS against registers at 314.6 to 366.1 ps (release 1.2: 406.1 ps against 276.2 to 316.3 ps). This gives
the crossbar's write paths time and takes it from the read paths, which keep 300 ps.

Sign-off figures
----------------

From the whole run of ``signoff/jericho_scl_1100.toml`` on the project's build (``SIGNOFF PASS``,
30 checks passed; antenna, rebuilt, levels and record not applicable, the record written)::

    PASS  slack        36 of 36 items passed
    setup/func/SS  0.037566 ns, u_scaler_array.g_layer[3].layer.vertical.product[0][0] to ...vertical.sum[0][18]
    hold/func/FF   0.017888 ns, u_scaler_array.g_layer[2].layer.input_stage.outstanding[0] to ...tap_registered[2]/SI
    drop/VDD       0.53443 % (at most 3), 3.74 mV at u_scaler_array.coefficients.ram.macro
    total          58.75 mW on the run test=workload, mode func, corner TT
    mutants all    28 of 30 caught, control 16 of 20 caught
    SIGNOFF PASS jericho_scl_1100: 30 passed; not applicable: antenna, rebuilt, levels, record

=====================================  ===================================  ===================================
Figure                                 Release 1.2 (1.0 GHz)                Release 1.3 (1.1 GHz)
=====================================  ===================================  ===================================
setup, func, SS / TT / FF              +28.2 ps at SS                       +37.6 / +142.5 / +190.6 ps
hold, func, SS / TT / FF               +17.1 ps at FF                       +45.5 / +27.9 / +17.9 ps
setup and hold, shift, SS              +827.6 / +17.1 ps                    +763.8 / +17.9 ps (hold at FF)
clock skew, clock pin slew at TT       27.5 ps, 32.2 ps                     39.9 ps, 29.5 ps
``clk`` insertion, SS (registers)      276.2 to 316.3 ps                    314.6 to 366.1 ps
``clk`` buffers and gates              608                                  795, 9 to 12 levels
crossbar, worst bank                   49.1 ps (bank 4)                     42.0 ps (bank 6)
power at the workload (TT)             52.8 mW, leakage 1.1 mW              58.8 mW, leakage 1.11 mW
IR drop, worst rail                    0.58%                                0.53%
SLVT share                             2.78%                                4.59%
utilisation, placed                    47.2%                                45.5%
cells at synthesis                     60,746                               61,482
cells after routing                    77,008 (fill and taps aside)         78,752 (fill and taps aside)
DRC beyond stock, LVS                  0, clean                             0, clean
=====================================  ===================================  ===================================

The power at 1.1 GHz is 11% above release 1.2's, of which the macros (26.7 to 29.1 mW) and the clock tree
(7.1 to 8.9 mW) take most. The drop on the supply fell from 0.58% to 0.53% although the power rose. Its
worst point in this run is at the coefficient macro. The cause of the difference was not looked for.

Release run
-----------

Release 1.3 is commit 8a5a0d0. A clone of that commit beside the project's checkout, with an empty build
folder, ran ``make signoff``. Its first attempt built every release and started releases 1.0 and 1.2 side by
side, while a ``--release`` run of the grade went on in the project's own build. The three runs together
took more than the machine's 47 GB, and the kernel stopped release 1.0's run. With nothing else running,
``make signoff`` was started again in the same clone and build. Every stage was up to date, and the three
configurations and the own checks ran in 1 h 10 min (two whole runs side by side peaked at 38 GB). Then
``make signoff-grade-release`` ran on the same build in 27 min.

========================================================  ================  ============================================================
Run                                                       Verdict           Checks
========================================================  ================  ============================================================
release 1.0, ``signoff/jericho_scl.toml``                 ``SIGNOFF OPEN``  28 passed, lock and record among them; mutation check open,
                                                                            as released
release 1.2, ``signoff/jericho_scl_blend.toml``           ``SIGNOFF PASS``  31 passed, lock, frozen (7 of 7), goals, faults (4 of 4) and
                                                                            record among them
release 1.3, ``signoff/jericho_scl_1100.toml``, recorded  ``SIGNOFF PASS``  30 passed, lock (3 of 3), frozen (4 of 4), mutants (28 of
                                                                            30, 16 of 20) and faults (5 of 5) among them
release 1.3, ``--release``                                ``SIGNOFF FAIL``  30 passed, record (16 of 16) and faults (5 of 5) among them;
                                                                            the mutation check fails at 25 of 30 by the main bench
own checks of the three releases                          all passed        floorplan and scan targets, SLVT share, crossbar slack,
                                                                            workloads on the final netlists (the grade's at 909 ps),
                                                                            scan shift, four-state check, clock gate checks, clock
                                                                            reports and the read-back of every view
========================================================  ================  ============================================================

The recorded figures and the excerpts equal those of the project's build: the clone's ``runs/signoff.csv``
and ``runs/final-1100/`` were unchanged after its recorded run. Release 1.0's and release 1.2's final DEF,
netlist and SPEF were byte for byte those that the project's build of commit 527d869, release 1.2's last
commit, made on the same machine, and the grade's were those of the project's build. Their checksums are in
``runs/release_checksums.txt``, and ``make release-checksums-check`` compares a later build with them.

What was run and what was not
-----------------------------

Run on the project's build before the release: the grade's whole sign-off run (with the four planted faults
of release 1.2 and the extra bench without the owner check, which were added after it started), then
``--only faults`` with the fifth fault of the owner check (5 of 5 caught), a ``--release`` run (``SIGNOFF
FAIL``, 30 passed, record 16 of 16, only the mutation check failed at 25 of 30), the own checks, their
self-tests, the clock report and the read-back of every view. In the clone, ``make signoff`` and the
release run above, and the grade's self-tests. The flow was not run at other settings, so the grade's
margin against the flow's seeds and thread counts is not known; the placed database was the same with 6
and 8 threads. A ``--release`` run cannot pass the mutation check with the released testbench: at the
release bars only the main bench counts, and the three clock-gate survivors of release 1.2 stay (row
``grade-release-mutants`` of ``signoff/pending``).
