Release 2.0, eight-bank derivative: first full pass
===================================================

The eight-bank derivative is release 1.5's function at ``NUM_BANKS`` = 8, laid out anew in
``build/8bank/`` (*Jericho-SCL Specification*, section "Eight-bank derivative"). This record covers its
plan, the first synthesis, the one layout, the first whole sign-off run and the RTL freeze. Closure of what
stays open, the hand-off views and release 2.0 itself follow in a later job.

Plan and review
---------------

The section was written from the first synthesis and ``make 8bank-outline``, which runs the floorplan's
outline script on the synthesis netlist without a floorplan. It was then read by one reviewer with the
requirements and the section alone. The fifteen findings are rows E1 to E15 of *Jericho-SCL Design
Review*. The section was corrected before the first layout was started: the allocation order, the four
crossbar path classes of each bank, the macro clock rule stated as one-sided, the levels of release 1.4's
tree traced to its binary trunk, the chain lengths and the grid's layers over the banks.

The testbench patch (``eco/bench_8bank.patch``) was written from the section, apart from the RTL patch. It
sets the reference model to eight banks and adds four runs (``b8_sustain``, ``b8_drop``, ``b8_reuse``,
``b8_revision``), a four-state check of ``layerN_req_line`` while ``layerN_req_valid`` is high, a check that
a dropped window makes no line request, and eight banks in the access check. Writing it showed two errors
of the first section, both corrected there: the bilinear layer after a dropped third four-tap window takes
bank 6, not bank 7, and within a frame no fill is left to take bank 7 again after a close, because bank 7
is owned only while all four windows hold banks.

Synthesis
---------

``make 8bank-synth`` (commit 77f8a0b) counted 62,524 cells with the nine macros and 14,364 registers,
against 60,790 and 14,106 for release 1.4 under the same settings. The eighth bank costs 1,734 cells,
434 more than the plan's 1,300, since the tap returns and the allocator grow with the bank count too.
Synthesis's own estimate before any repair put the worst path at -295.3 ps in layer 2's horizontal sum
(``product_first`` to ``sum[2][18]``), where release 1.4's synthesis had -71.8 ps on a similar path. The
RTL of the horizontal scaler is unchanged, so this is a different mapping of the same adder, and the
placement repaired it (below).

Layout
------

``make 8bank`` ran the flow once from the floorplan to the ECO stage, on eight threads in about four
minutes. The floorplan log gives the derived outline and the macros on the site grid:

.. code-block:: text

   Outline: cells 9236 um2, scan 1044 um2, macros 11517 um2 (8 banks)
   Outline: box 264.00 x 257.04 um, notch from (132.00, 128.52)
   Macros: u_scaler_array.banks.g_bank\[7\].port.ram.macro at 243.054 8.640 R0
   Scan: chain 0, 1940 flops, ...   (chains 0 to 6 at 1,940, chain 7 at 742)
   Spares: 52 groups of 10 cells, worst distance from logic or rows 27.8 um

=====================================================  ==================================================
Stage                                                  Result
=====================================================  ==================================================
placement, SS, ideal clocks (``make 8bank-classes``)   +23.5 ps worst setup; crossbar 146.1 to 244.2 ps
tree, macro clocks                                     one BUFx2 on each bank, +59.8 to +68.2 ps
global route                                           2,060 tracks over adjusted capacity, 0 edges short
detailed route                                         0 violations
ECO stage, router's extraction                         setup met, +12.9 ps hold
=====================================================  ==================================================

The global route's tightest spot is the second pair's channel at (140.2, 94.6) um, 108% of what detailed
routing can fill, the same place as in release 1.0. M6 carries 1,306 of the 2,060 tracks over the adjusted
capacity. Detailed routing finished with no violation.

After the sign-off run the outline was frozen in the floorplan (``flow/outline_frozen.tcl``). The layout
was run again from the floorplan and gave the same DEF, netlist and SPEF byte for byte.

Sign-off
--------

``make signoff-8bank`` on commit ece75e5, with the layout above, gave:

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       19 of 19 items passed
   SIGNOFF PASS jericho_scl_8bank: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures are in the specification's table (section "Eight-bank derivative", "First full pass") and in
``runs/final-8bank/``. The main ones: setup +31.8 ps at SS and hold +12.8 ps at FF in the functional mode,
+830.8 ps and +12.8 ps in shift; power 39.63 mW at the workload against the goal of 42.0; drop 0.64% on
the worst rail; 62,515 cells at synthesis and 77,299 placed; 11,524.5 um\ :sup:`2` of cells; no DRC marker
beyond the stock rules; LVS clean. The whole run took about 40 minutes at ``-j 7``.

The project's own checks passed on the same build (``make 8bank-own-checks``, ``make 8bank-selftests``,
``make 8bank-views-check``): floorplan and scan targets, SLVT share 3.35%, crossbar slack on every bank
(bank 7 the least at 102.7 ps), all eight chains shifting, the four-state reset check, requirement 2, the
blend workload and ``b8_sustain`` on the final netlist at 4.0 cycles per pixel, twelve four-state runs on
the RTL and on the final netlist with no unknown output, the gate bench with the runs that own bank 7, the
spare cover and the views' read-back. ``make 8bank-macro-offsets`` reports each macro's clock against its
registers on the views' parasitics, +59.3 to +74.4 ps at SS and +27.0 to +38.1 ps at FF. It fails when it
finds other than eight banks, as on release 1.4's views.

Mutation check
--------------

The whole run caught 27 of 30 mutants over all modules and 16 of 20 in control logic. The main bench alone
catches 24 of 30 (80%), which is below the bar of 26 that binds at a release: a run of the configuration with
``--release`` on the same build gave ``SIGNOFF FAIL`` on the mutation check alone, with the
other 30 checks passed. Its three extra survivors (0, 17 and 28: a bank port's clock enable held by reset,
a bank gate's test enable stuck at 1, layer 1's horizontal ``busy`` inverted) are caught by the gate bench
in the whole run. The survivors of every bench are:

- 10, ``frame_ctrl``'s fill request without its reset, as in releases 1.4 and 1.5;
- 21, layer 3's vertical ``row_done`` kept over a frame start. Frames 2 and 3 of ``b8_reuse`` abandon a
  four-tap fill at a frame start with its rows fetched and did not catch it. A frame start does not fall on
  the end of an output row in any run, and whether it can was not proved;
- 25, a bank arrival register that a new request may overwrite while it waits, release 1.4's survivor 23,
  which needs an arbitration loss that the allocation rules exclude;
- 92, 94, 95 and 102 in control logic, on the vertical filter's coefficient handshake and pass planning,
  which the whole run's control bar (70%) passes.

Each of the seven was then planted by hand and traced at the ports (record *Eight-bank derivative:
mutation survivors*). Six change no output under the stimulus that the integration notes allow, and 92
moves one of layer 1's line requests by one cycle, a latency that the specification does not fix, so no
new testbench run came of it.

Clean clone
-----------

A clone of commit 3ee6f83 ran ``make signoff`` from an empty build folder in 2 h 41 min. The fifteen
release files of releases 1.0 to 1.5 matched ``runs/release_checksums.txt``, the derivative's final DEF,
netlist and SPEF equalled those above, and the configurations gave release 1.0 ``SIGNOFF OPEN`` (its
mutation check, as released), release 1.2 ``SIGNOFF PASS`` (31), releases 1.3, 1.4 and 1.5 and the
derivative ``SIGNOFF PASS`` (30 each); the derivative's recorded figures were the same. The own checks of
every build passed. The last step, the excerpts, failed on the derivative's, which quoted the outline
query and the placed path classes without making them. ``make 8bank-excerpts`` makes both since commit
5acdeae, and the excerpt step run alone in the same clone then wrote every excerpt file as committed.

CI through ``.ci/run`` with an empty ``HOME`` passed in 548 s at commit 4eee4ac and in 569 s at commit
2566888, with the derivative's lock, design and bench checks, its model's self-test, its cases, its flow
through placement and sign-off's early run on that placement.

Open
----

- The mutation check at a release: 24 of 30 by the main bench against a bar of 26 (row
  ``8bank-release-mutants`` of ``signoff/pending``).
- The macro clock window of 35 +/- 20 ps is not met at SS (one BUFx2 step of about 70 ps).
- Power with all eight banks owned is estimated at about 2.5 mW over the workload's. Sign-off measures the
  workload of requirement 2, in which bank 7 is unowned.
- The global route leaves 2,060 tracks over the router's adjusted capacity, none short of tracks. The plan
  asked for no overflow.
- Why the tree builder's trunk has fewer levels here (5 against 7 in release 1.4) was not looked into.
- The testbench's list of dropped windows is written out by case name, which bank a window owns is seen
  only in the gate bench, and the four-state checks act only in the project's own runs, since sign-off's
  bench runs in two states.
- The layout was run once, with one placement seed.
