Sign-off runs
=============

First whole run
---------------

The first whole run of the sign-off command on the routed and ECO-repaired block (commit 15fbab8, the
database of commit 401fe4e's flow) passed 25 checks, among them slack in both modes at both corners, DRC, LVS,
IR drop, power, equivalence, the RTL proof, gate-level simulation, crossings and every constraint check.
It failed three:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": pwdata[29], pwdata[30], pwdata[31]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 94.225 ps (at most 60), u_scaler_array.banks.g_bank[6].port.return_data[91]$_DFFE_PP_/CLK; 14 of 14075 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for jericho_scl: run once with --record, and commit it
    figures: ... power_mw=53.371 period_ns=1 setup_slack_ns=0.067913 hold_slack_ns=0.015558 ...

No register field uses APB data bits 31 to 29, so those three inputs are listed as allowed with that reason.

The slow clock pins sat on clock-tree leaves that reached two or three sinks up to 56 um apart along the
bank row (``clknet_leaf_1__015046_``, a BUFx8 driving a 73 um span). A first attempt buffered long clock
wires in the ECO stage (``repair_clock_nets -max_wire_length 30``). It inserted 232 buffers in 82 clock nets,
unbalanced the tree, and repair then added 8,577 hold buffers and still ended at -99.8 ps WNS and -66 ps
hold, so it was dropped. The fix went to the tree itself: the tree builder now holds register clock pins
to a slew limit of 60 ps at the corner it builds at.

The record check needs a recorded run, which the next whole run makes.

Second whole run
----------------

With each macro clock pin on its own buffer (commit 1594703) the whole run, recorded in ``signoff.csv``,
ended open on the mutation check alone:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN jericho_scl (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ================  ================
Figure                      First run         Second run
==========================  ================  ================
setup slack, worst          +67.9 ps          +35.0 ps
hold slack, worst           +15.6 ps          +16.4 ps
register clock pin slew     94.2 ps (TT)      35.4 ps (TT)
clock skew                  n/a               38.4 ps
power at the workload       53.4 mW           53.4 mW
static drop, worst rail     passed            0.54% (3.8 mV)
DRC markers beyond stock    0                 0
==========================  ================  ================

The macros' clock now arrives one buffer after their registers, which costs setup slack on the paths out of
the banks: the worst crossbar slack fell from 98.4 ps to 58.4 ps (bank 4, flow's parasitics). Every path
still meets.

Third run, without the mutation check
-------------------------------------

The bounded-read RTL (commit 0b24bbf) went through every stage with the RVT clock tree, and the sign-off
command ran every check but the mutation check (``--only``, build/signoff_r3, 64 minutes at ``-j 6``). It
failed the goal that the specification's limits gained at the outline freeze:

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        1 of 2 items passed
            fail die_area_um2: 63297 (at most 62730)
    figures: bench_cycles_per_pixel=4 synth_cells=60432 die_area_um2=63297 ... power_mw=53.304 setup_slack_ns=0.026248 hold_slack_ns=0.017507

The netlist had grown by 284 cells, and the outline script, which derived the height from the cell area,
added one row pitch (264.00 x 239.76 um). The outline is now frozen at 264.00 x 237.60 um with the RTL
(commit ab7c9d9), and the script only reports the size that it derives. The mutation check ran on its own
on the same commit and gave the same draw and verdicts as before (24 of 30, 16 of 20), with line numbers
moved by the RTL change.

Final whole run
---------------

``make signoff`` on a clean checkout of commit 16b5352 (build/ empty) rebuilt every stage from the RTL in
6 minutes, then ran the sign-off command with ``--record``, the own checks, the clock report, the views'
read-back and ``make excerpts``, 62.5 minutes in all on 8 cores while the release run shared the machine.
Before it, a run of every check but the mutation check on the LVT tree and the frozen outline (commit
cd20b41's flow inputs, which commit 16b5352 keeps) passed all 27 and renewed ``signoff.csv``. The final
run's DEF equals that run's byte for byte, so the recorded figures did not move:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    OPEN  mutants      1 of 2 items passed, 3261 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: bench_cycles_per_pixel=4 synth_cells=60432 die_area_um2=62726 core_area_um2=61636 cell_area_um2=11352 wire_length_um=6.2721e+05 power_mw=52.698 period_ns=1 setup_slack_ns=0.030091 hold_slack_ns=0.017802 ...
    SIGNOFF OPEN jericho_scl (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout lay outside the folder that holds the specification's lock, so its ``lock`` check had
nothing to compare. The same check in the working repository at commit e270e96 passed (2 of 2 items). The
own checks, the clock report and the read-back all passed; excerpts of the reports are in ``final/``.

==========================  ================  ================
Figure                      Second run        Final run
==========================  ================  ================
setup slack, worst          +35.0 ps          +30.1 ps
hold slack, worst           +16.4 ps          +17.8 ps
register clock pin slew     35.4 ps (TT)      32.2 ps (TT)
clock skew                  38.4 ps           27.3 ps
mean clock arrival, SS      424 ps            300 ps
power at the workload       53.4 mW           52.7 mW
static drop, worst rail     0.54% (3.8 mV)    0.58% (4.06 mV)
crossbar slack, worst bank  58.4 ps (flow)    39.4 ps (extracted, bank 4)
die area                    62,726 um2        62,726 um2
==========================  ================  ================

The crossbar figures are not alike: the second run's came from the flow's parasitics, the final one's from
the SPEF that ``make views`` extracts, at SS with the 5% derates of the func mode. Global routing ended with
3,144 overflowed edges against its adjusted capacity (2,015 of them on M6), and detailed routing then left
no violation.

Release run
-----------

``signoff run signoff/jericho_scl.toml --release`` ran on the same clean build (commit 16b5352), beside the
final run, on 6 cores for 70 minutes. The release bars admit no open item, so the mutation check that the
final run leaves open fails it:

::

    PASS  drc          3 of 3 items passed, 4066 s
    FAIL  mutants      1 of 2 items passed, 4158 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL jericho_scl (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, the record check among them, which found the run's figures within 2% of
``signoff.csv``. Release 1.0 is therefore the best routed build, not a signed-off one.
