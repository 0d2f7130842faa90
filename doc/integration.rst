Jericho-SCL Integration Notes
=============================

You place two Jericho-SCL blocks in the display processor, one for each half of
the panel. Each takes four layers from its fetch units and sends one RGB888
stream to the post-processing block that sits in its notch. Each block is a
flat, hardened ASAP7 macro with its own sign-off. The ports, registers and
protocols are given in *Jericho-SCL Interface*.


Clocks
------

``clk`` (1.0 GHz) clocks the streams, the sync inputs and the core. ``pclk``
(200 MHz) clocks the APB port and ``irq``. The block treats the two clocks as
asynchronous, so you can drive ``pclk`` from any source, a divided ``clk``
included, and no timing between them is needed at the top. ``pclk`` must not
run slower than 70 MHz, or 77 MHz in the 1.1 GHz grade, because a status event
reaches the APB side as a level held for 16 ``clk`` cycles (16 ns, or 14.5 ns
at 1.1 GHz), and the synchroniser needs a ``pclk`` period shorter than that
level with some margin. ``clk`` enters at the middle of the south edge. Both
clocks must run while their reset is asserted, because the resets act
synchronously.

Each clock reaches the block's registers through the block's own tree, so the
registers see the edge later than the clock pin does. Your tree must allow for
that insertion delay: balance it so that the block's registers and the
neighbours that talk to them are clocked together, and check hold at the fast
corner against the minimum. The Liberty views give the range as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin.

.. list-table:: Clock insertion delay without on-chip variation, rising edge at an ideal input slew (ps)
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - Clock
     - Corner
     - Liberty, min to max
     - Registers, min to max
     - Register spread
   * - ``clk``
     - SS
     - 272.7 to 405.5
     - 272.7 to 314.1
     - 41.5
   * - ``clk``
     - FF
     - 162.2 to 237.1
     - 162.1 to 193.8
     - 31.7
   * - ``pclk``
     - SS
     - 137.5 to 147.3
     - 137.6 to 147.4
     - 9.8
   * - ``pclk``
     - FF
     - 83.0 to 91.4
     - 83.0 to 91.4
     - 8.4

The figures come from the view read-back (``make views-check``) on the database
of the final whole run (commit 16b5352), as given in the run record *Hand-off
views*. The latest ``clk`` pins are the line banks' clock pins, one buffer
below the register tree, so the Liberty maximum lies above the registers'. The
Liberty maximum of ``pclk`` leaves out the coefficient macro's write clock pin
(229 ps at SS, 128 ps at FF), which no port reaches. On-chip variation is not
in these figures. The timing model's delay arcs leave it out and its check arcs
hold it, so your top derates the model's delays as it derates its own cells.


Resets
------

``rst_n`` and ``presetn`` are active low and can assert and release at any
time, since the block synchronises both edges. Hold each one low for at least
two cycles of its clock. Either can be asserted alone.

``rst_n`` must reset the fetch units and post-processing too. Each fetch unit
must drop its queued requests and unsent beats in reset, so that the first beat
after reset belongs to the first new request. Otherwise every later line of
that layer arrives late by the requests that the unit still held.
Post-processing must reset with the block because ``out_tvalid`` falls without
a transfer when the port closes. ``presetn`` is the APB interconnect's reset.
After a core reset while the APB side runs, software sees
``STATUS.CORE_RESET`` and must commit its configuration again.


Timing generator
----------------

The timing generator must leave at least two line periods of blanking between
``sync_frame`` and the first ``sync_line``, and a line period of at least
4*W + 64 cycles, or 8*W + 128 in a frame with a vertically downscaling layer
(*Jericho-SCL Interface*, section "Requirements on the timing generator and
fetch units"). For the panel half of 720 columns, a 90 Hz frame of 3,200 lines
with two lines of blanking gives a line period of
10^9 / 90 / 3,202 = 3,470 cycles, 526 cycles above the minimum of 2,944. A
frame with a vertically downscaling layer needs 5,888 cycles a line at that
width, so it runs at up to 53 Hz with 3,200 lines. At the largest
``FRAME_WIDTH``, 1,024, the minimum line period of 4,160 cycles allows up to
75 Hz.


Port budgets
------------

These are the specification's limits. An input delay is the time that the
neighbour uses before the pin, and an output delay the time that it needs after
the pin. Minimum delays are 0 ns, so hold is checked with no help from outside.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty, hold and setup
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 8 ps, 30 ps
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - 8 ps, 150 ps

.. list-table:: Ports in the functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``layer*`` (streams and line requests)
     - ``clk``
     - 0.400 ns
     - 0.400 ns
   * - ``out_*``
     - ``clk``
     - 0.350 ns
     - 0.350 ns
   * - ``sync_frame``, ``sync_line``
     - ``clk``
     - 0.550 ns
     -
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 2.5 ns
     - 2.5 ns

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, in
every mode.

The budgets count from the mean clock arrival at the block's registers, not
from the edge at the ``clk`` or ``pclk`` pin. The constraints in the
``constraints`` folder take that arrival from the layout through
``at_mean_arrival``, and the SDC views carry it as ``-reference_pin`` on the
register clock pin nearest the mean at the slow corner. On the database of the
final whole run (commit 16b5352) sign-off found a mean arrival at SS of 300 ps
for ``clk`` and 151 ps for ``pclk``. An input of ``layer0`` must therefore
reach the pin within 400 ps of the edge at the block's registers, about 700 ps
after the edge at ``clk`` at SS. The Liberty arcs hold the insertion delay
already, so a top timed with the views needs no budget of its own. The SDC
views hold the constraints' exceptions, and the timing models do not (see "What
the timing model leaves out").


Outline and pins
----------------

The block is an L inside a W x H box, with the north-east quarter cut out for
post-processing. At seven banks W is 264.00 um and H is 237.60 um
(*Jericho-SCL Specification*, section "Floorplan"). The corners, from the
south-west corner, are (0, 0), (W, 0), (W, H/2), (W/2, H/2), (W/2, H) and
(0, H), and the notch runs from (132.00, 118.80) to the north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Edge
     - Pins
     - Contents
   * - west, on M4, from H/6 to H - 4
     - 584
     - the four layer streams and line requests, layer 0 at the north, 146
       pins for each layer in its own band
   * - notch, on M4, from H/2 + 4 to H - 4
     - 28
     - the output stream, facing post-processing
   * - south, on M5
     - 110
     - APB with ``pclk``, ``presetn``, ``irq`` and scan chain 7 from x 4 to
       54, ``sync_frame``, ``sync_line``, ``scan_en`` and ``test_mode`` from
       x 56 to 64, ``clk`` and ``rst_n`` at x = W/2, and the scan ports of
       chains 0 to 6 each under its own seventh of the edge

The table below is generated from the abstract view by ``scripts/pin_table.py``,
and ``make views-check`` fails when it no longer matches the view. A range
gives the centres of the first and last pin of the group.

.. Generated by scripts/pin_table.py from the abstract view; do not edit by hand.

.. list-table:: Signal pins (y for the west and notch edges, x for the south edge, in um)
   :header-rows: 1
   :widths: 34 10 10 8 28 10

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position
     - Count
   * - ``layer0_req_line[12:0]``
     - output
     - west
     - M4
     - 229.020 to 232.956
     - 13
   * - ``layer0_req_ready``
     - input
     - west
     - M4
     - 228.684
     - 1
   * - ``layer0_req_valid``
     - output
     - west
     - M4
     - 228.396
     - 1
   * - ``layer0_tvalid``
     - input
     - west
     - M4
     - 228.060
     - 1
   * - ``layer0_tready``
     - output
     - west
     - M4
     - 227.724
     - 1
   * - ``layer0_tlast``
     - input
     - west
     - M4
     - 227.388
     - 1
   * - ``layer0_tdata[127:0]``
     - input
     - west
     - M4
     - 185.772 to 227.100
     - 128
   * - ``layer1_req_line[12:0]``
     - output
     - west
     - M4
     - 180.540 to 184.428
     - 13
   * - ``layer1_req_ready``
     - input
     - west
     - M4
     - 180.204
     - 1
   * - ``layer1_req_valid``
     - output
     - west
     - M4
     - 179.868
     - 1
   * - ``layer1_tvalid``
     - input
     - west
     - M4
     - 179.580
     - 1
   * - ``layer1_tready``
     - output
     - west
     - M4
     - 179.244
     - 1
   * - ``layer1_tlast``
     - input
     - west
     - M4
     - 178.908
     - 1
   * - ``layer1_tdata[127:0]``
     - input
     - west
     - M4
     - 137.244 to 178.572
     - 128
   * - ``layer2_req_line[12:0]``
     - output
     - west
     - M4
     - 132.012 to 135.948
     - 13
   * - ``layer2_req_ready``
     - input
     - west
     - M4
     - 131.724
     - 1
   * - ``layer2_req_valid``
     - output
     - west
     - M4
     - 131.388
     - 1
   * - ``layer2_tvalid``
     - input
     - west
     - M4
     - 131.052
     - 1
   * - ``layer2_tready``
     - output
     - west
     - M4
     - 130.716
     - 1
   * - ``layer2_tlast``
     - input
     - west
     - M4
     - 130.428
     - 1
   * - ``layer2_tdata[127:0]``
     - input
     - west
     - M4
     - 88.764 to 130.092
     - 128
   * - ``layer3_req_line[12:0]``
     - output
     - west
     - M4
     - 83.532 to 87.420
     - 13
   * - ``layer3_req_ready``
     - input
     - west
     - M4
     - 83.196
     - 1
   * - ``layer3_req_valid``
     - output
     - west
     - M4
     - 82.860
     - 1
   * - ``layer3_tvalid``
     - input
     - west
     - M4
     - 82.572
     - 1
   * - ``layer3_tready``
     - output
     - west
     - M4
     - 82.236
     - 1
   * - ``layer3_tlast``
     - input
     - west
     - M4
     - 81.900
     - 1
   * - ``layer3_tdata[127:0]``
     - input
     - west
     - M4
     - 40.284 to 81.564
     - 128
   * - ``out_tvalid``
     - output
     - notch
     - M4
     - 231.612
     - 1
   * - ``out_tuser``
     - output
     - notch
     - M4
     - 227.676
     - 1
   * - ``out_tready``
     - input
     - notch
     - M4
     - 223.692
     - 1
   * - ``out_tlast``
     - output
     - notch
     - M4
     - 219.756
     - 1
   * - ``out_tdata[23:0]``
     - output
     - notch
     - M4
     - 124.764 to 215.772
     - 24
   * - ``paddr[11:0]``
     - input
     - south
     - M5
     - 4.236 to 9.420
     - 12
   * - ``pclk``
     - input
     - south
     - M5
     - 9.900
     - 1
   * - ``penable``
     - input
     - south
     - M5
     - 10.380
     - 1
   * - ``prdata[31:0]``
     - output
     - south
     - M5
     - 10.860 to 27.372
     - 32
   * - ``scan_in[7:0]``
     - input
     - south
     - M5
     - 19.836 to 246.156
     - 8
   * - ``scan_out[7:0]``
     - output
     - south
     - M5
     - 21.852 to 248.124
     - 8
   * - ``pready``
     - output
     - south
     - M5
     - 27.804
     - 1
   * - ``presetn``
     - input
     - south
     - M5
     - 28.284
     - 1
   * - ``psel``
     - input
     - south
     - M5
     - 28.764
     - 1
   * - ``pslverr``
     - output
     - south
     - M5
     - 29.244
     - 1
   * - ``pstrb[3:0]``
     - input
     - south
     - M5
     - 29.724 to 31.116
     - 4
   * - ``pwdata[31:0]``
     - input
     - south
     - M5
     - 31.596 to 46.236
     - 32
   * - ``pwrite``
     - input
     - south
     - M5
     - 46.668
     - 1
   * - ``irq``
     - output
     - south
     - M5
     - 47.148
     - 1
   * - ``sync_frame``
     - input
     - south
     - M5
     - 56.220
     - 1
   * - ``sync_line``
     - input
     - south
     - M5
     - 56.604
     - 1
   * - ``scan_en``
     - input
     - south
     - M5
     - 56.988
     - 1
   * - ``test_mode``
     - input
     - south
     - M5
     - 58.188
     - 1
   * - ``clk``
     - input
     - south
     - M5
     - 132.012
     - 1
   * - ``rst_n``
     - input
     - south
     - M5
     - 133.500
     - 1

The notch pins end 0.096 um inside the L, short of the notch edge, because the
router treats the notch edge as wide metal and needs its wider spacing there.
You connect to them from the east, through the open strip that the LEF leaves
between each pin and the notch edge. The block uses M2 to M7 for signals and
M8 and M9 for its power grid, and the top cannot route over it.


Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps, which run
north to south, 0.8 um wide, with one strap of each net every 4 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Straps
     - Centres (x, um)
     - Extent (y, um)
   * - ``VDD``
     - 65
     - 4.08 + 4k, k = 0 to 64
     - 1.07 to 236.53 west of x = 132, to 118.30 east of it
   * - ``VSS``
     - 66
     - 2.08 + 4k, k = 0 to 65
     - 1.04 to 236.56 west of x = 132, to 118.30 east of it

Connect the top's grid to every strap. The abstract view obstructs M1 to M9
over the L but leaves Pad free, so you can drop vias from Pad onto the straps.

The block's limit on static drop is 3% of the supply, from its straps to every
cell and macro pin, at the workload's power. In a hierarchy the drops of the
levels add, so the chip's budget is shared.
This block takes 3%, and the top's grid must bring the supply to the straps
within the rest of the chip's budget. The drop uses 1.2 mW for each line bank
and 0.5 mW for the coefficient macro. The flow's own estimate of the drop is
given in *Jericho-SCL Specification*, section "Drop on the supply". At the
workload the block draws 52.7 mW and its worst rail drops 0.58% (4.06 mV) in
sign-off on the database of the final whole run (commit 16b5352).


Scan
----

The block has 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold ``clk`` registers and chain 7 holds ``pclk`` registers, so you stitch
chain 7 into the top's ``pclk`` test domain. In shift, both clocks run at
100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` holds both
domains out of reset with their ports open, so keep it high for the whole test.
``scan_en`` also drives the test enable of the block's clock gates and has a
buffer tree of its own. In functional use tie both low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Flops
     - Clock
     - Pins
   * - 0
     - 1,899
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - 1,900 each
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
   * - 7
     - 734
     - ``pclk``
     - ``scan_in[7]``, ``scan_out[7]``

The lengths are those of *Jericho-SCL Specification*, section "Scan". The
synchronisers' 42 flops and the macros are not on the chains. Each flop passes
its inverted output to the next, so a chain of an odd number of flops (chain 0
at these lengths) delivers its data inverted at ``scan_out``.


Hand-off views
--------------

``make views`` builds the views from the routed database after its ECO repair,
into ``build/views/``. The timing views and parasitics are written in one run
for each corner, slow (SS) and fast (FF), because a run with both corners
loaded gives the fast view the slow clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``jericho_scl.gds``
     - layout, with the standard cells merged in and each macro as an empty
       cell of its own name
   * - ``jericho_scl.lef``
     - abstract with the box outline, pins and obstructions, the obstructions
       cut back to the L, an open strip from each notch pin to the notch edge,
       and no obstruction on Pad
   * - ``jericho_scl.slow.lib``, ``jericho_scl.fast.lib``
     - timing models at the slow and the fast corner, with the clock insertion
       delay
   * - ``jericho_scl.v``
     - final netlist, with the fill, decap and tap cells
   * - ``jericho_scl.slow.spef``, ``jericho_scl.fast.spef``
     - parasitics of the routed wires, with the kit's one set of extraction
       rules, so the two hold the same values. Release 1.0's are extracted by
       the router in each corner's run. From release 1.2 on they are extracted
       once from the final DEF, by OpenROAD with the platform's via
       resistances, as sign-off extracts them, and copied into each corner's run
   * - ``jericho_scl.func.sdc``, ``jericho_scl.shift.sdc``
     - constraints of the functional and the shift mode, with the port budgets
       resolved to a register clock pin, so they need nothing outside the views
   * - ``jericho_scl.sdc``
     - the layout view of the constraints, as the layout was repaired against
   * - ``jericho_scl.slow.latency.rpt`` and the other ``.rpt`` files
     - the router's own clock latency and skew reports at each corner, with
       on-chip variation
   * - ``jericho_scl.box.lef``, ``views.sdc``
     - intermediate files: the abstract before the notch is cut out, and the
       layout view without its driving cells, from which the timing models
       are written

The reference model is the repository's ``model`` folder, which also writes the
testbench's cases.

Macro layouts
~~~~~~~~~~~~~

The ASAP7 kit has no layout for either macro, ``fakeram_256x128`` (the seven
line banks) or ``fakeregfile_128x64`` (the coefficient file), so the merge
carries both as empty cells under their own names, placed as in the layout.
You must merge the real macro layouts into these cells by name before DRC, LVS
or tape-out. Until then the GDS is good for floorplanning and routing only,
and checks at the top see the macros as black boxes.

What the timing model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are written from the layout view of the constraints without
its driving cells. You must add what they leave out at the top:

- Path exceptions that end inside the block. ``rst_n`` and ``presetn`` get
  ordinary setup and hold arcs (a hold of 268 ps for a rising ``rst_n`` at SS
  with ideal slews) in place of their 1 ns bound and their false hold path.
  Bound them and waive their hold at the top, as the constraints do.
- Modes. The model has no case analysis, so ``scan_en`` and ``test_mode`` have
  arcs of their own, and ``test_mode`` has 20 combinational arcs to the
  handshake outputs through the port gates. Hold ``test_mode`` and
  ``scan_en`` by case analysis in the functional mode.
- On-chip variation on delay arcs, as given in "Clocks".
- The crossings between ``clk`` and ``pclk``, which stay inside the block.
- Power and noise. The models have no power tables and no noise data.

Timing through the macros rests on their typical-only views, derated by 10%.
Every arc and slack set by a path that reads or writes a line bank or the
coefficient file is therefore an estimate, the crossbar paths of
*Jericho-SCL Specification*, section "Arbitration stage", among them, and so
is the load of the macros' clock pins in the insertion figures.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads every view back as you would, and fails when a
figure is missing or out of line. It writes its results to
``build/views/readback/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Read-back
   * - LEF
     - the router's ``read_lef`` in a fresh session against the technology
       LEF: size, class, every pin's direction, layer and shape against the
       routed DEF, the edge of each signal pin, the straps, the obstructions
       and a free notch, and the pin table of this document
   * - GDS
     - KLayout: top cell, bounding box, macro references against the DEF,
       and the cells without geometry
   * - Liberty
     - OpenSTA: slack of seven ports and the clock insertion delay through the
       model, against the netlist with its SPEF at the same corner
   * - netlist, SPEF, SDC
     - OpenSTA: worst setup slack at SS and worst hold slack at FF in each
       mode, against the last sign-off record

``make views-check-selftest`` shows each read-back failing on a bad input.
The figures and what is not checked are in the run record *Hand-off views*.


Release 1.1
-----------

Release 1.1 adds a blend mode to each layer in bits 5:4 of ``LAYER_CTRL(n)``
(*Jericho-SCL Interface*, section "Blend modes"). Its reset value, coverage,
composes as release 1.0 did, so software that writes 0 to those bits sees the
same output. A register test that writes ones to every bit of ``LAYER_CTRL(n)``
now reads 0x3F back instead of 0xF, and the layer is then opaque.

The change was made as an ECO on release 1.0's routed database, so the outline,
the pins, the macros, the power grid and the clock tree's buffers are those of
release 1.0. ``make blend-views`` writes the views of release 1.1 into
``build/blend/views/``, with the same files as the table in "Hand-off views",
and ``make blend-views-check`` reads them back. The pin table that the read-back
writes from the release 1.1 abstract equals the table above. For the
integrator, release 1.1 differs in these points:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``clk`` insertion at SS, Liberty (registers)
     - 272.7 to 405.5 ps (272.7 to 314.1)
     - 272.8 to 405.5 ps (272.8 to 314.1)
   * - ``clk`` insertion at FF, Liberty (registers)
     - 162.2 to 237.1 ps (162.1 to 193.8)
     - 162.2 to 237.1 ps (162.2 to 193.9)
   * - ``pclk`` insertion at SS, Liberty (registers)
     - 137.5 to 147.3 ps (137.6 to 147.4)
     - 137.8 to 148.4 ps (137.8 to 148.5)
   * - ``pclk`` insertion at FF, Liberty (registers)
     - 83.0 to 91.4 ps (83.0 to 91.4)
     - 83.1 to 92.1 ps (83.1 to 92.1)
   * - scan chain 0
     - 1,899 flops, delivered inverted
     - 1,903 flops, delivered inverted
   * - scan chains 1 to 6
     - 1,900 flops each
     - 1,903 flops each, chain 3 1,904; all but chain 3 deliver inverted
   * - scan chain 7 (``pclk``)
     - 734 flops
     - 742 flops
   * - reference model
     - ``model/``
     - the patched copy in ``build/blend/src/model/`` that ``make blend-src``
       writes from ``eco/bench.patch``

The insertion figures come from the read-back of the release 1.1 views on the
ECO's database, as for release 1.0 without on-chip variation. The 31 new
registers hang on existing clock leaves, at most two on a leaf, so the
registers' insertion range moves by 1.1 ps at most (``pclk`` at SS). The port budgets, the supply straps
and the rules for resets, the timing generator and the fetch units are
unchanged.

Note that release 1.1's parasitics view is more pessimistic than the sign-off
extraction on the new source-product paths of the blender: with it, the
functional mode at SS gives +5.0 ps worst setup inside the block, where
sign-off gives +19.8 ps.


Release 1.2
-----------

Release 1.2 has the function, the registers and the pins of release 1.1. The
pin table that the read-back writes from the release 1.2 abstract equals the
table above, and the outline, the macros, the power grid and the clock tree's
buffers are still those of release 1.0. ``make blend-views`` writes its views
into ``build/blend/views/``.

Its parasitics view is extracted once from the final DEF, with the platform's
extraction rules and via resistances, as sign-off extracts them, and the same
values stand in the slow and the fast file. Release 1.0's views keep the
router's own extraction, as released. With release 1.2's parasitics the views
give sign-off's own worst slack: +28.2 ps setup in the functional mode at SS
and +17.1 ps hold at FF. Release 1.1's router-extracted view gave +5.0 ps
where sign-off gave +19.8 ps, so time the block with release 1.2's views.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` insertion at SS, Liberty (registers)
     - 272.8 to 405.5 ps (272.8 to 314.1)
     - 276.2 to 406.1 ps (276.2 to 316.3)
   * - ``clk`` insertion at FF, Liberty (registers)
     - 162.2 to 237.1 ps (162.2 to 193.9)
     - 165.7 to 238.8 ps (165.7 to 199.1)
   * - ``pclk`` insertion at SS, Liberty (registers)
     - 137.8 to 148.4 ps (137.8 to 148.5)
     - 139.2 to 149.7 ps (139.3 to 149.8)
   * - ``pclk`` insertion at FF, Liberty (registers)
     - 83.1 to 92.1 ps (83.1 to 92.1)
     - 84.4 to 93.1 ps (84.4 to 93.1)
   * - scan chains
     - 1,903 flops (chain 3 1,904), chain 7 742
     - the same lengths
   * - parasitics view
     - the router's extraction
     - extracted from the final DEF as sign-off does

Most of the 2 to 5 ps by which the insertion figures rose come from the new
extraction, not from the layout: the clock tree is frozen, and the 31 new
registers sit on leaves whose launched paths keep 40 ps of setup slack. The
figures come from the read-back of the release 1.2 views in the clean build of
commit 42a8a65. The port budgets, the supply straps and the rules for resets,
the timing generator and the fetch units are unchanged. The clock gates' enable
rule, which software cannot see but a power estimate of the top may use, is
given in *Jericho-SCL Specification*, section "Clock gates".

Release 1.3
-----------

Release 1.3 is the 1.1 GHz speed grade of release 1.2. It has release 1.2's
function, registers, outline, pins, pin order, macros and power grid, and its
core clock ``clk`` runs at 909 ps with the same uncertainty. The port budgets
of the section "Port budgets" and the APB clock are unchanged. The pin table
that the read-back writes from the release 1.3 abstract equals the table
above. The layout was placed and routed again, so every timing figure of the
views is new. ``make grade-views`` writes them into ``build/g1100/views/``,
with the parasitics extracted from the final DEF as sign-off extracts them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` period in the views' constraints
     - 1,000 ps
     - 909 ps
   * - ``clk`` insertion at SS, Liberty (registers)
     - 276.2 to 406.1 ps (276.2 to 316.3)
     - 314.6 to 458.7 ps (314.6 to 366.1)
   * - ``clk`` insertion at FF, Liberty (registers)
     - 165.7 to 238.8 ps (165.7 to 199.1)
     - 185.7 to 259.8 ps (185.8 to 214.0)
   * - ``pclk`` insertion at SS, Liberty (registers)
     - 139.2 to 149.7 ps (139.3 to 149.8)
     - 156.9 to 168.7 ps (157.0 to 168.8)
   * - ``pclk`` insertion at FF, Liberty (registers)
     - 84.4 to 93.1 ps (84.4 to 93.1)
     - 98.0 to 107.1 ps (98.0 to 107.1)
   * - worst setup in the functional mode at SS, worst hold at FF
     - +28.2 ps, +17.1 ps
     - +37.6 ps, +17.9 ps
   * - scan chains
     - 1,903 flops (chain 3 1,904), chain 7 742
     - 1,903 flops (chain 6 1,904), chain 7 742
   * - power at the workload, TT
     - 52.8 mW, 1.1 mW of it leakage
     - 58.8 mW, 1.1 mW of it leakage
   * - macro power assumed for the drop on the supply
     - 1.2 mW for each bank, 0.5 mW for the coefficient macro
     - 1.32 mW for each bank, 0.55 mW for the coefficient macro
   * - drop on the supply, worst rail
     - 0.58%
     - 0.53%

The clock tree is longer than release 1.2's by about 40 ps at SS, so a top that
balances its tree to the block must take release 1.3's views. The block's own
share of the drop on the supply is still about half a percent, so the top keeps
the same share of the 3% limit. The figures come from the read-back of the
release 1.3 views and the sign-off run of its configuration in the project's
build. Releases 1.0 and 1.2 are still built and their views are unchanged.


Release 1.4
-----------

Release 1.4 has release 1.2's function, registers, ports, outline, pins, pin
order, macro positions and power grid at 1.0 GHz, laid out again with lower
power and spare cells. The pin table that the read-back writes from the release
1.4 abstract equals the table above, and sign-off's ``frozen`` check holds the
ports, pins, pin order and outline to release 1.2's final DEF. ``make
lp-views`` writes the views into ``build/lp/views/``, with the parasitics
extracted from the final DEF as sign-off extracts them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 1.4
   * - ``clk`` insertion at SS, Liberty (registers)
     - 276.2 to 406.1 ps (276.2 to 316.3)
     - 323.5 to 425.1 ps (323.5 to 361.4)
   * - ``clk`` insertion at FF, Liberty (registers)
     - 165.7 to 238.8 ps (165.7 to 199.1)
     - 188.0 to 243.2 ps (188.0 to 216.5)
   * - ``pclk`` insertion at SS, Liberty (registers)
     - 139.2 to 149.7 ps (139.3 to 149.8)
     - 174.0 to 189.4 ps (174.0 to 189.4)
   * - ``pclk`` insertion at FF, Liberty (registers)
     - 84.4 to 93.1 ps (84.4 to 93.1)
     - 104.7 to 116.4 ps (104.7 to 116.4)
   * - worst setup in the functional mode at SS, worst hold at FF
     - +28.2 ps, +17.1 ps
     - +57.7 ps, +12.7 ps
   * - scan chains
     - 1,903 flops (chain 3 1,904), chain 7 742
     - 1,903 flops (chain 6 1,904), chain 7 742
   * - power at the workload, TT
     - 52.8 mW, 1.1 mW of it leakage
     - 38.6 mW, 1.1 mW of it leakage
   * - drop on the supply, worst rail
     - 0.58%
     - 0.50%
   * - spare cell groups
     - none
     - 47 groups of 10 cells

The registers' clock arrives about 45 ps later at SS than in release 1.2, and
``pclk``'s about 35 ps later, because the tree was built again on a new
placement with one more level. A top that balances its tree to the block must
take release 1.4's views. The block's own share of the drop on the supply is
half a percent, as before.

Clock gating seen from outside
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro clock pin has its own gate, so the block draws macro clock power
only in the cycles in which a macro is accessed. The ports, their timing and
the protocols do not change, and nothing at the top needs to know of the
gates. The block's current now follows the access pattern of the line banks
more closely than in release 1.2: in the workload of requirement 2 the line
bank macros are clocked in 13,715 of 292,000 bank-cycles instead of 209,638,
so the block's supply current varies more from cycle to cycle. The drop on
the supply is still checked with the specification's fixed macro power (1.2 mW
for each bank, 0.5 mW for the coefficient macro). During scan shift every
macro clock runs, as before, because the gates' test enable is ``scan_en``.

Spare cells
~~~~~~~~~~~

The block holds 47 groups of spare cells for a later metal-only fix. Each
group has a NAND2x1, a NOR2x1, two INVx1, an AOI21x1, an OAI21x1, an XOR2x1, a
BUFx2 and a DFFHQNx1, all RVT, and a TIELOx1 whose net ``spare_NN_low`` ties
every input of the group, the flip-flop's clock and data included. The
outputs are open. Cells are named ``spare_NN_KIND``, for example
``spare_12_oai21``. Every cell of the block has a group within 30 um. The
groups are not in the scan chains. The flip-flop has no scan input and no
reset, so a fix that needs a register must connect its clock to a nearby leaf
of the tree and check its hold. The spare gates are RVT x1 cells, so they suit
fixes of logic off the critical paths. ``make lp-spares`` lists each group's
place in ``build/lp/check/spares.txt``, and the list of release 1.4 is in
the run's excerpts (``runs/final-lp``).

Release 1.5
-----------

Release 1.5 is release 1.4 with a read-only ``REVISION`` register at offset
0x01C, which reads 0x0000_0105 (*Jericho-SCL Interface*, section
"Registers"). Releases 1.0 to 1.4 read 0 at that offset, since it was
unmapped there, so software can tell release 1.5 and later apart from the
earlier releases by a read of 0x01C. A write to 0x01C is ignored with
``pslverr`` = 0, as before.

The register was made in the metal layers of release 1.4's final layout, with
release 1.4's spare cells. Every cell of release 1.4, fill and taps included,
keeps its master, its place and its Vt, and only M1 to M4 and the vias V1 to
V3 change, along twelve nets in the APB register block near (20 to 62, 130 to
152) um. The ports, pins, pin order, outline, power grid, clock tree and scan
chains are release 1.4's. ``make revision-views`` writes the views into
``build/revision/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4
     - Release 1.5
   * - abstract (LEF)
     - 724 pins, obstructions over M1 to M9
     - the same pins and obstructions, shape for shape. The file lists the
       supply pins first, because the database is read from the spliced DEF.
   * - clock insertion and skew at SS and FF
     - release 1.4's clock report
     - the same report, figure for figure
   * - worst setup in the functional mode at SS, worst hold at FF
     - +57.7 ps, +12.7 ps
     - +57.7 ps, +12.7 ps
   * - power at the workload, TT
     - 38.6 mW
     - 38.6 mW
   * - spare cell groups
     - 47 complete groups
     - 45 complete groups. Group 03 has used its NOR2, OAI21 and XOR2, and
       group 07 its XOR2.

A top that took release 1.4's views can take release 1.5's without a change
of floorplan, pins or clock balance. The spare cells that remain are listed in
``runs/final-revision/spares.txt``.


Release 1.6
-----------

Release 1.6 is release 1.5 with five faults at the ports mended, and ``REVISION``
reads 0x0000_0106. Software sees the rules that *Jericho-SCL Interface* states:
a write to an address with ``paddr[1:0]`` other than 0 changes nothing,
``STATUS.CORE_RESET`` is set after every core reset of two cycles or more, and
after a release of both resets together, and a ``sync_line`` that comes during
a frame start starts line 0, late, with every window that fills at the frame
start. The timing generator and the fetch units see the frame start's cycles
that section "Where requests meet" gives, and no line request of an abandoned
fill after them.

The block was laid out again from the mended RTL, so its cells, clock tree and
timing views are new, while the ports, pins, pin order, outline, macro places
and power grid are release 1.5's. ``make fix-views`` writes the views into
``build/fix/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.5
     - Release 1.6
   * - abstract (LEF)
     - 724 pins, obstructions over M1 to M9
     - the same pins, obstructions over at least 99% of the L on M1 to M9
   * - ``clk`` insertion delay at SS
     - 323.5 to 361.4 ps at the registers
     - 281.4 ps at the earliest register to 430.0 ps at the latest bank
       macro
   * - worst setup in the functional mode at SS, worst hold at FF
     - +57.7 ps, +12.7 ps
     - +66.1 ps, +14.7 ps
   * - power at the workload, TT
     - 38.6 mW
     - 38.4 mW
   * - spare cell groups
     - 45 complete groups
     - 46 complete groups, none used

A top that took release 1.5's views keeps its floorplan and pins, but must
read release 1.6's timing views again, because the clock insertion delay and
the port timing come from a new tree.


Release 2.0
-----------

Release 2.0 is the eight-bank derivative: release 1.6's function at
``NUM_BANKS`` = 8, with eight line bank macros and the coefficient macro. It
lets a display processor scale all four layers vertically at once, with two
four-tap and two bilinear layers (*Jericho-SCL Specification*, section
"Eight-bank derivative"). The register map is release 1.6's.

``REVISION`` at 0x01C tells the releases apart:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Release
     - ``REVISION`` reads
   * - 1.0 to 1.4
     - 0x0000_0000, since the offset is unmapped there
   * - 1.5
     - 0x0000_0105
   * - 1.6
     - 0x0000_0106
   * - 2.0 (eight banks)
     - 0x0000_0200

The port list and pin order are release 1.5's, and the pins stay on the same
edges. The block is taller, 264.00 x 257.04 um with the notch from
(132.00, 128.52), against 264.00 x 237.60 um, so the pins on the west edge and
on the notch edge move north with it. A top that takes release 2.0 needs a
new floorplan slot and new pin places. The views of the first full pass are
built by ``make 8bank-views`` and read back by ``make 8bank-views-check``. The
hand-off set follows with release 2.0. The table gives the derivative's pin
places from its abstract view.

.. Generated by scripts/pin_table.py from the abstract view; do not edit by hand.

.. list-table:: Signal pins (y for the west and notch edges, x for the south edge, in um)
   :header-rows: 1
   :widths: 34 10 10 8 28 10

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position
     - Count
   * - ``layer0_req_line[12:0]``
     - output
     - west
     - M4
     - 248.124 to 252.348
     - 13
   * - ``layer0_req_ready``
     - input
     - west
     - M4
     - 247.788
     - 1
   * - ``layer0_req_valid``
     - output
     - west
     - M4
     - 247.404
     - 1
   * - ``layer0_tvalid``
     - input
     - west
     - M4
     - 247.068
     - 1
   * - ``layer0_tready``
     - output
     - west
     - M4
     - 246.732
     - 1
   * - ``layer0_tlast``
     - input
     - west
     - M4
     - 246.348
     - 1
   * - ``layer0_tdata[127:0]``
     - input
     - west
     - M4
     - 201.180 to 246.012
     - 128
   * - ``layer1_req_line[12:0]``
     - output
     - west
     - M4
     - 195.564 to 199.836
     - 13
   * - ``layer1_req_ready``
     - input
     - west
     - M4
     - 195.228
     - 1
   * - ``layer1_req_valid``
     - output
     - west
     - M4
     - 194.892
     - 1
   * - ``layer1_tvalid``
     - input
     - west
     - M4
     - 194.508
     - 1
   * - ``layer1_tready``
     - output
     - west
     - M4
     - 194.172
     - 1
   * - ``layer1_tlast``
     - input
     - west
     - M4
     - 193.788
     - 1
   * - ``layer1_tdata[127:0]``
     - input
     - west
     - M4
     - 148.620 to 193.452
     - 128
   * - ``layer2_req_line[12:0]``
     - output
     - west
     - M4
     - 143.004 to 147.276
     - 13
   * - ``layer2_req_ready``
     - input
     - west
     - M4
     - 142.668
     - 1
   * - ``layer2_req_valid``
     - output
     - west
     - M4
     - 142.332
     - 1
   * - ``layer2_tvalid``
     - input
     - west
     - M4
     - 141.948
     - 1
   * - ``layer2_tready``
     - output
     - west
     - M4
     - 141.612
     - 1
   * - ``layer2_tlast``
     - input
     - west
     - M4
     - 141.276
     - 1
   * - ``layer2_tdata[127:0]``
     - input
     - west
     - M4
     - 96.060 to 140.892
     - 128
   * - ``layer3_req_line[12:0]``
     - output
     - west
     - M4
     - 90.492 to 94.716
     - 13
   * - ``layer3_req_ready``
     - input
     - west
     - M4
     - 90.108
     - 1
   * - ``layer3_req_valid``
     - output
     - west
     - M4
     - 89.772
     - 1
   * - ``layer3_tvalid``
     - input
     - west
     - M4
     - 89.436
     - 1
   * - ``layer3_tready``
     - output
     - west
     - M4
     - 89.052
     - 1
   * - ``layer3_tlast``
     - input
     - west
     - M4
     - 88.716
     - 1
   * - ``layer3_tdata[127:0]``
     - input
     - west
     - M4
     - 43.500 to 88.380
     - 128
   * - ``out_tvalid``
     - output
     - notch
     - M4
     - 250.908
     - 1
   * - ``out_tuser``
     - output
     - notch
     - M4
     - 246.588
     - 1
   * - ``out_tready``
     - input
     - notch
     - M4
     - 242.268
     - 1
   * - ``out_tlast``
     - output
     - notch
     - M4
     - 237.996
     - 1
   * - ``out_tdata[23:0]``
     - output
     - notch
     - M4
     - 134.652 to 233.676
     - 24
   * - ``paddr[11:0]``
     - input
     - south
     - M5
     - 4.236 to 9.420
     - 12
   * - ``pclk``
     - input
     - south
     - M5
     - 9.900
     - 1
   * - ``penable``
     - input
     - south
     - M5
     - 10.380
     - 1
   * - ``prdata[31:0]``
     - output
     - south
     - M5
     - 10.860 to 27.372
     - 32
   * - ``scan_in[7:0]``
     - input
     - south
     - M5
     - 19.836 to 246.156
     - 8
   * - ``scan_out[7:0]``
     - output
     - south
     - M5
     - 21.852 to 248.124
     - 8
   * - ``pready``
     - output
     - south
     - M5
     - 27.804
     - 1
   * - ``presetn``
     - input
     - south
     - M5
     - 28.284
     - 1
   * - ``psel``
     - input
     - south
     - M5
     - 28.764
     - 1
   * - ``pslverr``
     - output
     - south
     - M5
     - 29.244
     - 1
   * - ``pstrb[3:0]``
     - input
     - south
     - M5
     - 29.724 to 31.116
     - 4
   * - ``pwdata[31:0]``
     - input
     - south
     - M5
     - 31.596 to 46.236
     - 32
   * - ``pwrite``
     - input
     - south
     - M5
     - 46.668
     - 1
   * - ``irq``
     - output
     - south
     - M5
     - 47.148
     - 1
   * - ``sync_frame``
     - input
     - south
     - M5
     - 56.220
     - 1
   * - ``sync_line``
     - input
     - south
     - M5
     - 56.604
     - 1
   * - ``scan_en``
     - input
     - south
     - M5
     - 56.988
     - 1
   * - ``test_mode``
     - input
     - south
     - M5
     - 58.188
     - 1
   * - ``clk``
     - input
     - south
     - M5
     - 132.012
     - 1
   * - ``rst_n``
     - input
     - south
     - M5
     - 133.500
     - 1
