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
