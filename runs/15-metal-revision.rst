Release 1.5, metal-only revision register
=========================================

Release 1.5 adds the read-only ``REVISION`` register (offset 0x01C, 0x0000_0105) to release 1.4 by a change
in the metal layers of release 1.4's final routed database, with release 1.4's spare cells (*Jericho-SCL
Specification*, section "Metal-only revision"). ``make revision`` applies ``eco/rtl_revision.patch`` after
release 1.4's patches to a copy of the sources, synthesizes it as the reference for equivalence, and runs
three scripted steps on release 1.4's database in ``build/revision/``, with a database after each.
``signoff/jericho_scl_revision.toml`` signs it off under the specification's limits, with a ``[frozen]``
table on release 1.4's final DEF and goals on the size of the change.

Plan and review
---------------

The plan was written from a query of release 1.4's final netlist (``make revision-taps``), which evaluates
every net in the fan-in of the ``prdata`` registers from the cells' Liberty functions over all 524,288
values of the APB inputs, ``test_mode`` and the APB reset registers. It found the capture of the low
register block (``_050164_`` and its inverted copy ``_050165_``), the word-7 decode of ``paddr[6:2]``
(``_028634_``), and the next states of ``prdata[0]``, ``[2]`` and ``[8]``. ``_050164_`` has wiring on M5,
so the plan taps ``_050165_``. One reviewer with the requirements and the section alone found eleven
faults, rows V1 to V11 of *Jericho-SCL Design Review*. None of them changed the cells or nets of the
change. A first trial of the rewiring and routing steps ran while the review was under way, so after the
section was corrected the build folder was emptied and ``make revision`` was run again. It gave the same
DEF and netlist, byte for byte.

Change
------

Four spare cells (group 03's NOR2, OAI21 and XOR2, and group 07's XOR2) and the inverter that drove
``prdata[0]``'s D pin, which the OAI21 replaces, are rewired by name (``flow/revision_edit.tcl``). The
spare cells are dont-touch until they are used, so the step clears that on the four. The step checks that
every cell keeps its master, place and orientation, and that each changed net has one driver. Nine spare
inputs leave the tie nets ``spare_03_low`` and ``spare_07_low``, and each is driven by its new net.

Routing
-------

A detailed route of the whole database would move wires of nets that did not change. So the routing step
(``flow/revision_route.tcl``) reads the rewired DEF in a session of its own, removes the twelve changed
nets' wiring, turns the wiring of every other net (78,845 nets, 1,602,171 shapes) into special wiring of
that net, and routes the twelve nets alone on M2 to M4. ``scripts/revision_splice.py`` then copies their
new wiring into the rewired DEF, whose other lines stay as they were, and fails on wiring outside M1 to
M4. The router reported one cut-spacing marker on V3 after its first pass and none after the fifth, in
about 10 s.

=======  ===============  =============  ============
Layer    Removed (um)     Added (um)     Net (um)
=======  ===============  =============  ============
M2       13.6             38.6           +25.0
M3       7.4              68.8           +61.4
M4       4.3              149.0          +144.7
=======  ===============  =============  ============

V1 went from 57 to 62 cuts on these nets, V2 from 54 to 92 and V3 from 11 to 86 (``make revision-wire``).
The longest new net is ``revision_select`` (39.7 um), from group 03 to group 07. Exactly the twelve nets
of the plan differ from release 1.4's DEF, which sign-off's ``frozen`` check counts as 12 rerouted nets.

Results
-------

The whole run of ``signoff/jericho_scl_revision.toml`` on the project's build at commit 61fceae gave ``SIGNOFF PASS``
(30 checks passed, antenna, rebuilt views and hardened levels not applicable, record written), with every
goal met:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       11 of 11 items passed, 106 s
   SIGNOFF PASS jericho_scl_revision: 30 passed; not applicable: antenna, rebuilt, levels, record

======================================  ====================  ====================
Figure                                  Release 1.4           Release 1.5
======================================  ====================  ====================
cells added, removed, moved, resized    (laid out again)      0, 0, 0, 0
nets rerouted (goal at most 12)         (laid out again)      12
worst setup, func, SS / TT / FF (ps)    +57.7 / +240.9 /      +57.7 / +240.0 /
                                        +287.3                +287.3
worst hold, func, SS / TT / FF (ps)     +32.5 / +19.8 /       +32.5 / +19.8 /
                                        +12.7                 +12.7
worst setup and hold, shift (ps)        +849.3, +12.7         +849.3, +12.7
new paths: setup at SS, hold at FF      none                  +1,359.3, +72.3
crossbar setup, worst bank (ps)         99.9 (bank 4)         99.9 (bank 4)
requirement 2, final netlist            4.0                   4.0
power at the workload (mW)              38.60                 38.57
static drop, worst rail                 0.50%                 0.50%
cell area (um2)                         11,265.4              11,265.4
DRC, LVS                                clean                 clean
spare groups complete                   47                    45
mutation check, whole run / release     27 / 24 of 30         28 / 25 of 30
======================================  ====================  ====================

The new paths' figures come from ``make revision-paths`` on the final layout's parasitics at SS and FF, the
rest from sign-off. The workload runs 40 ns longer than release 1.4's because the testbench now reads
``REVISION``, so its power is not an exact comparison; the change itself adds five cells that switch only
on APB reads. The views read back within tolerance, and the abstract has release 1.4's 724 pins and
obstructions shape for shape; only the order of the pins in the file differs, because the database is read
from the spliced DEF. The clock reports at SS and FF equal release 1.4's.

Release build
-------------

A clone of commit b16f23f beside the project's checkout ran ``make signoff`` from an empty build folder and
then ``make signoff-revision-release``. All five releases were built again, and the final DEF, netlist and
SPEF of each equal ``runs/release_checksums.txt`` (15 of 15). Release 1.0's configuration gave ``SIGNOFF
OPEN`` on its mutation check, as released, releases 1.2, 1.3 and 1.4 ``SIGNOFF PASS`` (31, 30 and 30
checks), and release 1.5 ``SIGNOFF PASS`` (30 checks). Every release's own checks, clock reports and
views' read-back passed. The release run failed on the mutation check alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 567 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL jericho_scl_revision (not signed off): 30 passed; failed: mutants

A first clone, of commit 61fceae, failed the checksum comparison on release 1.5's SPEF alone: the DEF and
netlist were equal, but the extractor that wrote the SPEF puts the time of the run into its ``*DATE``
line. The final step now writes the layout's SPEF with the router's extractor, as release 1.4's final
stage does, and two builds give the same file. The hand-off views still take their parasitics from the
extractor that sign-off uses.

Testbench
---------

``eco/bench_revision.patch`` (after ``eco/bench.patch``) reads ``REVISION`` after each reset alone, as the
first access after each reset, while pixels stream, and after a write of all ones, and reads 0x018 and 0x020
as before. Its output checker and APB checks compare in four states: an unknown on ``out_tvalid``, on a valid
beat's data, ``out_tlast`` or ``out_tuser``, or on ``prdata``, ``pslverr``, ``pready`` or ``irq`` where the
interface defines them is an error. Sign-off's ``bench`` check builds the testbench in a two-state
simulator, so the four-state check acts in the project's own runs (``make revision-bench-x``,
``make revision-netlist-x``) and in one planted fault of the configuration.

=====================================================  =========================================
Run                                                    Result
=====================================================  =========================================
release 1.5 RTL, four states, 12 runs                  12 pass, 0 unknown outputs, 84 reads of
                                                       ``REVISION``
release 1.5 final netlist, four states, 12 runs        12 pass, 0 unknown outputs
release 1.4 RTL, four states, ``+revision=0``          12 pass, 0 unknown outputs
release 1.4 final netlist, four states,                12 pass, 0 unknown outputs
``+revision=0``
release 1.4 RTL without ``+revision=0``                workload fails, "REVISION ... returned
                                                       00000000, expected 00000105"
=====================================================  =========================================

``+revision=0`` makes the testbench expect the 0 that release 1.4's unmapped offset reads, so the runs on
release 1.4 judge the four-state check alone. The correct design showed no unknown output in any of them.
A scratch copy of the testbench that judged every output from the first clock edge failed on
``layerN_tready``, ``layerN_req_valid``, ``out_tvalid`` and ``pready`` at edges 1 to 3 only, so the
netlist runs do see unknowns where the interface leaves the outputs undefined.

Release 1.4's record said that a bank macro clock held off at every write passes the main testbench. That
held in four-state simulation only. In sign-off's two-state ``bench`` check the never-written bank reads
zeros, and the workload fails with 3,727 errors, with release 1.4's testbench as well. In four states the
new checker fails 9 of the 12 runs on the 5,040 unknown beats of the workload. Release 1.5's configuration
lists the fault twice, as ``fails = "bench"`` and as a four-state run that must report the 5,040 unknown
outputs. Two new faults, a ``REVISION`` bit that reads wrong (bit 16) and a minor release that a write
changes, fail the main testbench, and all 11 planted faults are caught.

Open
----

- The mutation check at a release counts the main testbench alone: 25 of 30 (bar 26). Three survivors only
  keep a clock gate running and the gate bench catches them; two (9 and 23) survive every testbench. None
  lies in the changed logic. Release 1.4's third survivor (21) is now proved equivalent.
- The four-state check does not act in sign-off's ``bench`` and ``mutants`` checks, which run in two
  states. ``layerN_tready`` and ``layerN_req_valid`` are judged for unknowns only while the port is
  closed, and ``layerN_req_line`` never.
- ``REVISION`` is written only with all ones and all strobes, and read while pixels stream once a case.
- The XOR in place of an OR on ``prdata[2]`` and ``[8]`` rests on sign-off's equivalence proof and on the
  query's sampled register contents; a later change that makes word 7's old read value non-zero would break
  it, which the proof would then show.
- Two spare groups are partly used. A later fix near the APB registers must take its NOR2, OAI21 and XOR2
  from groups 02 or 06 (35 and 40 um from ``prdata``).
