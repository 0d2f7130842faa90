Release 1.2
===========

Release 1.2 has the function of release 1.1, the blend modes of *Jericho-SCL Interface*, section "Blend
modes", and is built the same way, as a functional ECO on release 1.0's final routed database. It changes
the ECO's scripts, the testbench patch and the hand-off views, so that the ECO's own configuration,
``signoff/jericho_scl_blend.toml``, closes the items that release 1.1 left open. Release 1.2 is commit
42a8a65. Its figures come from a clone of that commit beside the project's checkout, built from an empty
build folder: ``make signoff``, then ``make signoff-blend-release`` on the same build.

Causes and fixes
----------------

**Rerouted nets.** Release 1.1's record put its 3,076 rerouted nets down to about 350 scan, scan-enable and
clock-leaf nets from balancing the scan chains. That count was wrong. ``make blend-rerouted-nets``
(``scripts/rerouted_nets.py``) compares release 1.0's final DEF with the ECO's net by net, and the scan and
clock classes hold only 50 nets in both releases. Most of the rest come from the patch itself. Two
changes removed nets that the function does not need, and the scan stitching stays as it was:

- The four ``vertical.read_valid`` cones did not change in function, but their old cones read two registers
  more (69 sources against 67), so the patch replaced them. ``scripts/eco_patch.py`` now proves an endpoint
  whose supports differ equal over both supports with a SAT solver (Z3), and keeps the release's cells where
  the proof holds. The four cones were proved equal, and the patch dropped from 1,153 to 1,070 added gates,
  from 653 to 641 removed gates and from 350 to 206 reused nets.
- Repair and hold buffering may no longer touch a release net that the patch does not reroute anyway
  (``set_dont_touch`` on the 78,195 untouched nets in ``flow/eco_blend_route.tcl``).
- The scan stitching was already minimal (one SI net and one SE net for each new flip-flop) and stays as it
  was. The chains end at 1,903 flip-flops (chains 0 to 2 and 4 to 6), 1,904 (chain 3) and 742 (chain 7).

The router still reroutes some untouched neighbours of the changed nets while it repairs its own
violations (143 nets with the same pins and new wires).

=============================================  ===========  ===========
Rerouted nets by class                         Release 1.1  Release 1.2
=============================================  ===========  ===========
new nets of the patch                          1,295        1,211
removed nets (gates removed by the patch)      748          736
existing nets with pins of patch gates         716          499
existing nets with release cell pins only      135          116
same pins, rewired by the router               107          143
existing nets with new scan pins (SI, SE)      32           32
new nets of repair buffers                     25           22
clock leaves with new sinks                    18           18
existing nets with repair buffer pins only     1            1
total (``rerouted_nets.py``)                   3,077        2,778
sign-off ``nets_rerouted``                     3,076        2,778
=============================================  ===========  ===========

The script's classes of changed pins are grouped here by the first of patch gate, scan, clock and release
cell that a net's changed pins include.

The script first counted one net more than sign-off in both releases (2,779 in release 1.2). The extra net
is ``eco_blend_open_0``, which the patch creates for the unused ``SN`` output of the full adder
``eco_blend_749``, whose ``CON`` output drives a net of its own. The net has one pin and no wires in the
final DEF, so nothing was routed on it. The script now leaves out every new or removed net that has no wires
in either DEF and names it in its output. Its total for release 1.2 is then 2,778, equal to sign-off's::

    total                                                          2778
    rerouted-nets: left out, no wires in either DEF: eco_blend_open_0 (1 in all)

Sign-off's ``frozen`` check reports only the figure (``nets_rerouted`` 2,778 in ``--only frozen``,
``build/signoff/h1-frozen``), not the nets behind it, so the agreement rests on the totals. No other net of
the two DEFs lacks wires on one side only. Both runs read the final DEFs of release 1.0 and of release 1.2
from a rebuild of both layouts after e6abbc5, whose classes equal those of the 42a8a65 run above. Release
1.1's column is the script's count before this change, because its final DEF was not rebuilt.

**Setup margin.** Release 1.1 repaired the new paths only to 10 ps in the router's own extraction, which
sign-off read about 15 ps higher, so its worst was +19.8 ps on ``source_factor`` to ``source_product``.
Release 1.2 repairs to 25 ps on the same extraction. The new paths then reach +32.2 ps at sign-off
(``source_factor[3]`` to ``source_product[14]``), above release 1.0's worst of +30.1 ps.

The worst path of release 1.2 is release 1.0's own worst path, ``blend[4]`` to ``dest_product[14]``, at
+28.2 ps, whose cells are locked. A first run of release 1.2 put two new flip-flops on its launch leaf,
``clknet_leaf_69_clk``, whose load rose from 16.4 to 20.2 fF, and the path fell to +26.6 ps. New flip-flops
now join only leaves whose launched paths keep at least 40 ps of setup slack and whose captured paths keep
12 ps of hold slack (511 of 525 leaves). The 1.9 ps that the path still loses come from coupling to the
new wires around it: the load of ``blend[4]`` rose from 5.90 to 6.02 fF and that of the clock buffer
above its leaf from 16.7 to 17.4 fF. No repair can take that back without moving release cells.

**Hand-off parasitics.** The views of release 1.1 took the router's own extraction. Both that database and
sign-off's carry the same via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8), but the router's extractor merges most vias into the wire segments and gave different values per net.
On ``eco_blend_net_145`` (``source_factor[0]``'s output) it wrote 70 resistors and 2,557 ohm against
sign-off's 54 and 2,596 ohm, and on ``clknet_leaf_72_clk`` 5.53 fF against 4.91 fF. Release 1.2's views
take their parasitics from the final DEF through the same open extractor and settings as sign-off
(``flow/extract.tcl``), and the read-back in func mode at SS now gives sign-off's slack exactly. Release
1.0's views keep their recipe.

**Mutation check.** Mutants 0, 16 and 26 keep a clock gate running where nothing behind it changes, so no
port shows them. The testbench now checks every gate against its enable rule (run record *Clock gate
check*), which catches all three, but sign-off's design check refuses a bench that reaches inside the
design, so the check runs in an extra bench, which does not count at a release.

**Weak points of release 1.1.** Three bench cases run back-pressure, slow fetch and a racing commit with
premultiplied layers and reach the clamp band on 5,901 channels (run record *Blend-mode testbench*). The
routing stage's moved-cell guard (``flow/eco_guard.tcl``) failed as it must when ``make
blend-guard-selftest`` moved one release cell of the routed database by one site. ``make
congestion-compare`` routes both releases' final databases globally, read only.

Before and after
----------------

Release 1.1's figures are those of its record (*Blend-mode ECO*). Release 1.2's come from the whole run
above and its own checks.

=================================  ===============================  ===============================
Figure (sign-off, or as named)     Release 1.1                      Release 1.2
=================================  ===============================  ===============================
worst setup, func, SS              +19.8 ps (``source_factor`` to   +28.2 ps (``blend[4]`` to
                                   ``source_product``)              ``dest_product[14]``); new
                                                                    paths +32.2 ps
worst hold, func, FF               +15.2 ps                         +17.1 ps
worst setup, shift, SS             +827.8 ps                        +827.6 ps
worst hold, shift, FF              +15.2 ps                         +17.1 ps
clock skew                         27.4 ps                          27.5 ps
clock pin slew (TT)                32.2 ps                          32.2 ps
port registers from mean arrival   11.8 ps                          11.9 ps
crossbar slack, banks 0 to 6 (ps,  105.9, 141.3, 107.1, 169.0,      120.0, 139.8, 121.2, 182.8,
``make bank-slack``)               39.2, 41.5, 125.1                49.1, 54.6, 141.4
power at the workload              52.83 mW                         52.82 mW
static IR drop, worst rail         0.581% (4.07 mV)                 0.580% (4.06 mV)
DRC markers beyond stock ones      0 (86,117 stock)                 0 (86,086 stock)
LVS                                clean                            clean
cells added, removed               1,220, 653                       1,134, 641
cells resized, moved               0, 0                             0, 0
nets rerouted                      3,076 (goal 3,000, missed)       2,778
mutation check, all modules        25 of 30 (83.3%)                 28 of 30 (93.3%), 25 of 30 by
                                                                    the main bench
mutation check, control logic      16 of 20 (80%)                   16 of 20 (80%)
planted faults                     3 of 3                           4 of 4
cell area                          11,408 um²                       11,399 um²
wire length                        638,539 um                       637,190 um
congestion after a full global     not run                          3,243 tracks of overflow
route (release 1.0: 3,300)                                          (window: 227)
=================================  ===============================  ===============================

The crossbar slack of each bank is timed on the views' parasitics, so release 1.2's figures, on sign-off's
extraction, are higher than release 1.1's, on the router's, without any change to those paths. For the
same reason the views' clock insertion rose by about 3 ps (``clk`` registers 276.2 to 316.3 ps at SS).

The congestion reports (``make congestion-compare``) route both final databases globally with the routing
stage's settings. Release 1.0 has 3,300 tracks of overflow, 2,046 of them on M6, and release 1.2 has 3,243
(1,985 on M6). The 10 um window around (140.2, 95.8) um is at 90.5% and 90.4% of its capacity. These
figures start from a finished placement without repair, so they are only comparable with each other, not
with the routing stage's own report.

Runs that decided
-----------------

====================================================  ===============================================
Run                                                   Result
====================================================  ===============================================
patch with the SAT proof of differing supports        4 endpoints proved, 130 changed; 1,070 gates
                                                      added, 641 removed
ECO with repair off untouched nets, margin 25 ps      2,765 nets rerouted; sign-off setup +26.6 ps on
                                                      ``blend[4]``, whose launch leaf took two new
                                                      flip-flops
ECO with leaf choice by slack (release candidate)     2,778 nets rerouted; sign-off setup +28.2 ps,
                                                      new paths +32.2 ps, hold +17.1 ps
``--only mutants``, gate check in an extra bench      28 of 30; 25 of 30 by the main bench, which
                                                      binds at a release
``make signoff`` on a clean clone of 42a8a65          release 1.0 ``SIGNOFF OPEN`` (mutants), ECO
                                                      ``SIGNOFF PASS``; own checks passed
``make signoff-blend-release`` on the same build      ``SIGNOFF FAIL``: 30 passed, the
                                                      record among them; mutants 25 of 30
====================================================  ===============================================

The clean clone built every stage from an empty build folder, and release 1.0's DEF, netlist and SPEF,
after routing and after its timing ECO, were byte for byte those of release 1.1's clean build. ``make signoff`` took
1 h 53 min. On the same build, ``make blend-equiv`` proved the ECO's routed netlist equal to the patched RTL
with the equivalence checker (scan held off), and ``make blend-selftests`` and ``make congestion-selftest``
saw every own check of the ECO fail on its bad input: the scan shift on a wrong chain length, each view's
read-back, the crossbar slack on a 300 ps clock, the moved-cell guard on ``_063422_`` moved by one site,
and the congestion report on a log without its M4 row or its window.

The release run's mutation check, from its report::

    FAIL  mutants      1 of 2 items passed, 4069 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL jericho_scl_blend (not signed off): 30 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels

What was not checked
--------------------

- The release bars are missed on one item. At a release only the main bench counts for the mutation check,
  and it catches 25 of 30 (bar 26). The three clock-gate survivors are visible only at the gated clocks.
  Three attempts have been made: comparison runs over every top input in release 1.0 found no output that
  they change, the gate check in the main bench was refused by sign-off's design check because the bench
  reaches inside the design, and the gate check in an extra bench catches all three but does not count at a
  release. Sign-off's own proof, which should replace a power-saving enable whose extra clocks load
  nothing, does not decide them on this design.
- Release 1.0's worst path lost 1.9 ps to the new wires around it. It is the block's worst path at +28.2 ps
  against +30.1 ps in release 1.0.
- The patch still takes 6,191 endpoints whose supports exceed 20 sources as unchanged on their random
  signatures. The final equivalence checks prove them.
- The clock gate check does not run in sign-off's ``bench`` and ``gatesim`` checks (run record *Clock gate
  check*, section "Not checked").
- Release 1.1's 3,077 rerouted nets were not counted again with the corrected script, so its extra net is
  not shown to be a net without wires as well.
