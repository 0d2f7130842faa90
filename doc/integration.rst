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
run slower than 70 MHz, because status events reach the APB side as levels
held for 16 ``clk`` cycles. ``clk`` enters at
the middle of the south edge. Both clocks must run while their reset is
asserted, because the resets act synchronously.


Resets
------

``rst_n`` and ``presetn`` are active low and can assert and release at any
time, since the block synchronises both edges. Hold each one low for at least
two cycles of its clock. Either can be asserted alone.

Drive the fetch units and post-processing from the same ``rst_n`` as the block.
Each fetch unit must drop its queued requests and unsent beats in reset, so
that the first beat after reset belongs to the first new request. Otherwise
every later line of that layer arrives late by the requests that the unit still
held. Post-processing must reset with the block because ``out_tvalid`` falls
without a transfer when the port closes. ``presetn`` is the APB interconnect's
reset. After a core reset software sees ``STATUS.CORE_RESET`` and must commit
its configuration again.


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

The block is an L inside a W x H box, with the northeast quarter cut out for
post-processing. Its corners, from the southwest corner, are (0, 0), (W, 0),
(W, H/2), (W/2, H/2), (W/2, H) and (0, H). With eight banks W is 264 um. H
follows from the synthesized cell area, about 250 um at the cell estimate, and
the outline at the synthesized count is pending the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - west, on M4, from H/6 to H - 4
     - the four layer streams and line requests, layer 0 at the north, 146
       pins for each layer beside its own pipe
   * - notch, on M4, x = W/2, from H/2 + 4 to H - 4
     - the output stream, facing post-processing
   * - south, on M5
     - APB with ``pclk``, ``presetn``, ``irq`` and scan chain 7 from x 4 to 54,
       ``sync_frame``, ``sync_line``, ``scan_en`` and ``test_mode`` from x 56
       to 64, ``clk`` and ``rst_n`` at x = W/2, and the scan ports of chains 0
       to 6 spread along the edge

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so the
top cannot route over it.


Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps, which run
north to south, 1.6 um wide, with one strap of each net every 8 um. Connect the
top's grid to every strap. The block's limit on static drop is 3% of the
supply, from its straps to every cell and macro pin, at the workload's power.
In a hierarchy the drops of the levels add, so the chip's budget is shared.
This block takes 3%, and the top's grid must bring the supply to the straps
within the rest of the chip's budget. The drop uses 1.2 mW for each line bank
and 0.5 mW for the coefficient macro. The block's power at the workload is
pending the first routed run.


Scan
----

The block has 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold ``clk`` registers and chain 7 holds ``pclk`` registers, so you stitch
chain 7 into the top's ``pclk`` test domain. In shift, both clocks run at
100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` holds both
domains out of reset with their ports open, so keep it high for the whole test.
``scan_en`` also drives the test enable of the block's clock gates. In
functional use tie both low. The chain lengths are pending the first stitched
netlist.


Hand-off views
--------------

``make views`` builds the views from the final routed database, after any ECO,
into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``jericho_scl.gds``
     - layout, with the macros' layouts merged in
   * - ``jericho_scl.lef``
     - abstract with the outline, pins and obstructions
   * - ``jericho_scl_SS.lib``, ``jericho_scl_FF.lib``
     - timing models at the slow and fast corners
   * - ``jericho_scl.v``
     - final netlist
   * - ``jericho_scl_SS.spef``, ``jericho_scl_FF.spef``
     - parasitics at maximum and minimum RC
   * - ``jericho_scl.sdc``, ``jericho_scl_shift.sdc``
     - constraints of the functional and the shift mode

The reference model is the repository's ``model`` folder, which also writes the
testbench's cases. No view has been built yet. The macros have only typical
timing views, derated by 10%, so every timing figure in the Liberty views will
be an estimate.
