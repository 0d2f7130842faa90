Eight-bank derivative: power with every bank owned, a second layout, and the rebuild
====================================================================================

The record *Release 2.0, eight-bank derivative: first full pass* left three questions about the
derivative's first pass: what power is with all eight banks owned (the plan had only an estimate), whether
its margins rest on one placement seed, and where the global route's overflow lies. This record answers
them on a build machine that had been replaced, records that machine's rebuild of the released
configurations, and tries the first move against the overflow. Every run here is on the derivative's
frozen RTL (commit 77f8a0b) with the scripts of commits a735458 (full-pool power, second layout), 84f0e7e
(the reports by band and by prefix) and 0402ebd (the trial); no design file changed.

Rebuild
-------

``make 8bank`` in a clone of commit 7037e45, with the two targets of commit a735458 added and an empty
build folder, ran synthesis and the whole flow in about six minutes on eight threads. Its final DEF,
netlist and SPEF have the SHA-256 sums of the recorded build (``d143ac11...``, ``c5388218...``,
``3eafcec6...``), so the derivative's layout rebuilds byte for byte on the new machine.

``make signoff`` in the project's checkout, from an empty build folder at commit 7037e45, first compared
the fifteen release files of releases 1.0 to 1.5 with ``runs/release_checksums.txt`` (all fifteen OK) and was then stopped by the kernel's out-of-memory killer
during release 1.0's sign-off run, while this record's other runs ran beside it. Run again on the
builds it had made, at commit 84f0e7e (whose commits since 7037e45 only add this record's targets and
scripts; no file that a release's build or sign-off reads changed) and with only one other run beside it,
it ended in 2 h 9 min with every configuration's verdict as recorded:

.. code-block:: text

   SIGNOFF OPEN jericho_scl (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jericho_scl_blend: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS jericho_scl_1100: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS jericho_scl_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS jericho_scl_revision: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS jericho_scl_8bank: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check of the six builds passed, the excerpt step rewrote every committed excerpt unchanged, and
``runs/signoff.csv`` did not change. CI (``.ci/run`` with an empty ``HOME``, in a clone at commit a735458)
passed in 8 min 23 s while the runs of this record ran beside it, and at commit 3db121b, which holds this
record, in 8 min 2 s with nothing beside it.

Power with every bank owned
---------------------------

``make 8bank-fullpool-power`` writes a copy of ``signoff/jericho_scl_8bank.toml`` whose workload is the
testbench's sustained eight-bank run (``+test=b8_sustain``: two four-tap and two bilinear layers at
fractional ratios, all eight banks owned) and runs sign-off's power and drop checks on the derivative's
final layout. Its first try failed at once, since the copy named the run as ``test=b8_sustain``, which is
neither a run of the design file nor a plusarg string; the target now writes ``+test=b8_sustain``. For a
comparison on the same machine, ``signoff run signoff/jericho_scl_8bank.toml --only power,ir`` measured the
workload of requirement 2 again (``build/signoff/8bank-power``); it gave the recorded 39.63 mW.

.. code-block:: text

   figure (TT)                       requirement 2 (bank 7 unowned)   b8_sustain (all eight owned)
   power_mw                          39.635                           39.128
   internal / switching / leakage    20.889 / 7.422 / 1.224           20.558 / 7.247 / 1.224
   clock / sequential / comb.        7.219 / 15.142 / 3.628           7.224 / 14.992 / 3.398
   macro_power_mw                    13.645                           13.514
   workload_ns, energy_nj            41,747, 1,654.6                  35,747, 1,398.7
   ir_drop_pct (mV)                  0.641 (4.48)                     0.631 (4.42)

Owning every bank lowers the average by 0.51 mW. ``make 8bank-power-compare``
(``scripts/power_by_prefix.py``) sums ``power/instances.tsv`` of the derivative's whole run (the run of
``make signoff`` below) and of the full-pool run, made again in the same build, by instance prefix; both
runs gave the figures above again. Banks 0 to 6 are shown summed here:

.. code-block:: text

   group (mW, Liberty)              jericho_scl_8bank   8bank-fullpool   change
   banks 0 to 6, ports and macros              3.179            3.003   -0.174
   bank 7 port and macro                       0.130            0.382   +0.252
     bank 7 macro                              0.129            0.199   +0.070
   layers' scalers                            10.470           10.254   -0.216
   coefficient store                           1.887            1.768   -0.119
   clock tree buffers                          7.197            7.202   +0.005
   all other cells                             6.672            6.417   -0.254
   sum                                        29.535           29.028   -0.507
   power_mw (report.json)                     39.635           39.128   -0.507
   fixed macro power (difference)             10.100           10.100

Sign-off adds the specification's fixed macro power, 1.2 mW for each line bank and 0.5 mW for the
coefficient macro (10.1 mW, the last line), to both runs alike, whether a bank is accessed or not; that is why
``macro_power_mw`` hardly moves. Owning bank 7 costs 0.25 mW by the cells' Liberty power, a tenth of the
plan's estimate of about 2.5 mW, which had taken a bank's share of the workload's power. The rest of the
block draws less in the sustained run, whose layers run other ratios and filters than the workload's;
which of its settings lowers the activity was not traced. With
all eight banks owned the derivative stays under the goal of 42.0 mW and its drop under the 3% limit.

Second layout
-------------

``make 8bank-alt-signoff`` runs the derivative's netlist through the same flow with ``OR_SEED`` = 7 on four
threads in ``build/8bank-alt`` (``flow/config_8bank_alt.mk``) and signs off placement, routing, timing, DRC
and LVS from a copy of the configuration that points at that layout's files. All twelve checks that ran
passed, DRC on the same sample of windows as the first layout's run.

.. code-block:: text

   figure                                   first layout (recorded)     second layout (seed 7)
   setup at SS, hold at FF (func)           +31.8 ps, +12.8 ps          +33.4 ps, +12.4 ps
   setup, hold (shift)                      +830.8 ps, +12.8 ps         +837.4 ps, +12.4 ps
   worst setup path (func, SS)              layer 2's horizontal        layer 2's horizontal
                                            start_position[0] to [23]   operand_coef[2] to
                                                                        product[2][16]
   hold buffers inserted, tree stage        3,075                       3,667 (3,516 + 151)
   hold buffers inserted, ECO stage         3,010 (907 + 2,103)         2,556 (813 + 1,743)
   clk tree buffers, max level (builder)    613, 9                      648, 9
   placed cells, cell area (sign-off)       77,299, 11,524.5 um2        78,086, 11,622.5 um2
   wire length (sign-off)                   662,662 um                  671,779 um
   global route over adjusted capacity      2,060 tracks (M6 1,306)     1,986 tracks (M6 1,347)
   tightest spot                            (140.2, 94.6), 108%         (175.6, 93.5), 107%
   detailed route, DRC, LVS                 0 violations, clean, clean  0 violations, clean, clean

The derivative closes with the same margins under another seed: setup and hold move by less than 2 ps,
and both worst paths lie in layer 2's horizontal scaler. The second seed inserted 138 more hold buffers over
both stages and ended with 98 um2 more cell area; the buffer counts are the flow's, from the two layouts'
logs. Power, drop, the macro clock offsets and the crossbar's slack by bank were not run on it.

Where the overflow lies
-----------------------

``make 8bank-overflow-bands`` (``scripts/overflow_bands.py``) reads the global route's congestion report
of each layout, gives each congested gcell's overflow to a band by the gcell's centre, sorts the nets that
the report names by the named cells that they join in the tree stage's DEF (on which the global route
runs), and counts the placed cells in each band with their area's share of the band. The bands are the
strip of rows under the bank row (y 0 to 8.64) in the middle of the row, the channels beside the macros
from there to y 40, the rows above the bank row (y 80 to 120), and the strip's west and east parts:

.. code-block:: text

   build/8bank:
   overflow_bands: 1424 congested gcells, overflow 2060
   strip: x 120 to 180, y 0 to 8.64: 1407 placed cells, 36.0% of its area
   under: x 120 to 180, y 8.64 to 40: 1461 placed cells, 10.3% of its area
   above: x 100 to 200, y 80 to 120: 10046 placed cells, 37.6% of its area
   strip_west: x 0 to 120, y 0 to 8.64: 871 placed cells, 14.2% of its area
   strip_east: x 180 to 264, y 0 to 8.64: 1195 placed cells, 24.3% of its area
   band        overflow  horiz.  vert.   nets  bank port  bank macro  layer tap  other named  only unnamed
                                                registers  pins        registers  cells        cells
   strip            644     643      1    943        232          36         35            0           647
   under            196     185     11    554        113          71          7            0           363
   above           1196    1145     51   2666         71         173        309          192          1965
   strip_west         0       0      0      0          0           0          0            0             0
   strip_east         8       8      0    127         39           4          2            0            82
   elsewhere         16      15      1     77          4          14          1            0            58
   build/8bank-alt:
   overflow_bands: 1502 congested gcells, overflow 1986
   strip: x 120 to 180, y 0 to 8.64: 1495 placed cells, 37.0% of its area
   (under 10.2%, above 38.9%, strip_west 15.4%, strip_east 24.5%)
   strip            454     450      4   1000        260          42         30            0           676
   under            320     308     12    631        129          89          4            0           409
   above           1153    1099     54   2637         80         135        296          204          1977
   strip_west         2       2      0     33          8           2          1            0            23
   strip_east        17      17      0    184         58           2         13            0           113
   elsewhere         40      39      1    172         19          27          4            1           122

(columns shortened here; a net can count in more than one class). Both layouts put 97 to 99% of the overflow in
the strip's middle, the channels beside it and the rows above the bank row, and nearly all of it is
horizontal (M6, M4 and M2 by the router's table). Most of its nets join only unnamed gates and buffers;
the named ones are bank port registers, macro pins and the layers' tap registers. The overflow is local
wiring, not the crossbar's long buses passing x = 132, which the section "Eight-bank derivative" of the
specification counted against 2,935 horizontal tracks.

The strip's middle holds cells on 36 to 37% of its area, against 14 to 15% in its west part and 24% in its
east part, which carry almost no overflow. Cells in the strip reach the rest of the block only along it to
a pin channel, since the macros cover the rows above, so its horizontal tracks run out where it is
fullest. Above the row, the rows are as full (38 to 39%), and the crowding gathers at the north ends of the
pin channels, where the tightest spot lies in both layouts (the second pair's channel at x 140 in the
first, the third pair's at x 177 in the second) and the macros' pins, the port registers and the layers'
tap registers meet. The first move for closure follows: keep cells out of the strip under the macros.

Trial: no cells under the bank macros
-------------------------------------

``make 8bank-strip-trial`` lays out the same netlist with ``flow/config_8bank_strip.mk``, whose power grid
script (``flow/strip_blockage.tcl``) builds the grid of ``flow/pdn.tcl`` and then puts a soft placement
blockage over the rows under each line bank macro, from the core's south edge (y 1.08) to the macro
(y 8.64) and as wide as the macro with its 2 um halo, so that the pairs' pin channels stay open. The first
try used hard blockages and stopped in detailed placement's check (DPL-0033), since 55 fixed tap cells lie
under them; soft blockages keep global placement out and leave the taps legal. The trial ran on eight
threads to the routing stage:

.. code-block:: text

   build/8bank-strip (routing stage)
   overflow_bands: 578 congested gcells, overflow 655
   strip: x 120 to 180, y 0 to 8.64: 346 placed cells, 6.8% of its area
   under: x 120 to 180, y 8.64 to 40: 1473 placed cells, 9.8% of its area
   above: x 100 to 200, y 80 to 120: 10634 placed cells, 41.3% of its area
   strip_west: x 0 to 120, y 0 to 8.64: 444 placed cells, 6.0% of its area
   strip_east: x 180 to 264, y 0 to 8.64: 383 placed cells, 6.6% of its area
   band        overflow  horiz.  vert.   nets  bank port  bank macro  layer tap  other named  only unnamed
   strip              4       4      0     85         10           6          1            0            68
   under             35      33      2    211         47           5          2            0           157
   above            401     370     31   1654         25         171        127           53          1289
   strip_west         0       0      0      0          0           0          0            0             0
   strip_east         0       0      0      0          0           0          0            0             0
   elsewhere        215     211      4    578         39         215          4           11           310

   router's table   M2 6, M3 14, M4 24, M5 14, M6 588, M7 9; total 655 (first layout: 239, 25, 451,
                    25, 1306, 14; 2,060); tightest spot (182.4, 90.1), 104%

The overflow falls from 2,060 to 655 tracks: the strip's from 644 to 4, and M2 and M4 lose nearly all of
theirs. What stays is on M6: at the north ends of the pin channels, and over the middle of the bank row
(nearly all of ``elsewhere`` lies at x 120 to 180, y 40 to 80, where M6 crosses the macros between the
grid's via stacks). The cells left in the strip are those of
the channels' south ends and the parts beyond the row. Detailed routing ended with 0 violations, and the
flow's ECO stage reported no setup violation and +13.0 ps of hold (the first layout: +12.9 ps) at 35.0%
utilization, with 882 hold buffers against 907. The wire grew from 662,192 to 727,456 um (the router's
figure), about 10%, as the port logic moved north of the row.

``make 8bank-strip-signoff`` took the trial on through the ECO stage and ran sign-off's placement, routing,
timing, DRC and LVS checks on it (``build/signoff/8bank-strip``, a copy of the configuration pointing at its
files). All twelve passed:

.. code-block:: text

   figure                                   first layout (recorded)     trial (strip blocked)
   setup at SS, hold at FF (func)           +31.8 ps, +12.8 ps          +23.7 ps, +12.9 ps
   setup, hold (shift)                      +830.8 ps, +12.8 ps         +819.0 ps, +12.9 ps
   worst setup path (func, SS)              layer 2's horizontal        layer 2's horizontal
                                            start_position[0] to [23]   operand_coef[2] to
                                                                        product[2][15]
   placed cells, cell area (sign-off)       77,299, 11,524.5 um2        78,145, 11,604.6 um2
   wire length (sign-off)                   662,662 um                  727,867 um
   routing, DRC, LVS                        0 violations, clean, clean  0 violations, clean, clean

The trial pays for its lower overflow with 10% more wire, 80 um2 more cell area and 8.1 ps of setup
margin, and its worst path stays in layer 2's horizontal scaler, away from the bank row. Power, drop, the
macro clock offsets and the crossbar's slack by bank were not run on it.

The trial is not taken into ``make 8bank``: the derivative's first pass and its recorded sign-off run
stand on the layout without it, and changing the layout is the closure job's, with a whole run to follow.

Open
----

- The global route's overflow: 2,060 tracks in the derivative's layout; the trial's soft blockages leave
  655, nearly all on M6 at the channels' north ends and over the middle of the bank row, and are not yet
  part of the flow.
- Which settings of the sustained run lower the activity outside bank 7 was not traced.
- The second layout's power, drop, macro clock offsets and crossbar slack by bank were not measured.
