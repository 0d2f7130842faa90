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
run slower than about 60 MHz, because status events reach the APB side as
levels held for 16 ``clk`` cycles, which ``pclk`` must sample. ``clk`` enters
at the middle of the south edge. Both clocks must run while their reset is
asserted, because the resets act synchronously.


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

The notch pins end 0.096 um inside the L, short of the notch edge, because the
router treats the notch edge as wide metal and needs its wider spacing there.
You connect to them from the east, through the open strip that the LEF leaves
between each pin and the notch edge. The block uses M2 to M7 for signals and
M8 and M9 for its power grid, and the top cannot route over it.


Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps, which run
north to south, 0.8 um wide, with one strap of each net every 4 um. Connect the
top's grid to every strap. The block's limit on static drop is 3% of the
supply, from its straps to every cell and macro pin, at the workload's power.
In a hierarchy the drops of the levels add, so the chip's budget is shared.
This block takes 3%, and the top's grid must bring the supply to the straps
within the rest of the chip's budget. The drop uses 1.2 mW for each line bank
and 0.5 mW for the coefficient macro. The flow's own estimate of the drop is
given in *Jericho-SCL Specification*, section "Drop on the supply". At the
workload the block draws 53.4 mW and its worst rail drops 0.54% (3.8 mV) in
the sign-off run of commit 1594703.


Scan
----

The block has 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold ``clk`` registers and chain 7 holds ``pclk`` registers, so you stitch
chain 7 into the top's ``pclk`` test domain. In shift, both clocks run at
100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` holds both
domains out of reset with their ports open, so keep it high for the whole test.
``scan_en`` also drives the test enable of the block's clock gates. In
functional use tie both low. The chain lengths are given in *Jericho-SCL
Specification*, section "Scan".


Hand-off views
--------------

``make views`` builds the views from the routed database after its ECO repair,
into ``build/views/``. The timing views and parasitics are written in one run
for each corner, slow (SS) and fast (FF).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``jericho_scl.gds``
     - layout, with the macros' layouts merged in
   * - ``jericho_scl.lef``
     - abstract with the box outline, pins and obstructions, the obstructions
       cut back to the L and an open strip from each notch pin to the notch
       edge
   * - ``jericho_scl.slow.lib``, ``jericho_scl.fast.lib``
     - timing models at the slow and the fast corner
   * - ``jericho_scl.v``
     - final netlist
   * - ``jericho_scl.slow.spef``, ``jericho_scl.fast.spef``
     - parasitics of the routed wires, extracted in each corner's run with the
       kit's one set of extraction rules
   * - ``jericho_scl.sdc``
     - constraints of the functional mode with propagated clocks
   * - ``jericho_scl.box.lef``, ``views.sdc``
     - intermediate files: the abstract before the notch is cut out, and the
       functional constraints without their driving cells, from which the
       views are written

The shift-mode constraints are not written as a view. They are the
repository's own, in the ``constraints`` folder. The reference model is the
repository's ``model`` folder, which also writes the testbench's cases. The
macros have only typical timing views, derated by 10%, so every timing figure
in the Liberty views is an estimate.
