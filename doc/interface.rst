Jericho-SCL Interface
=====================

Jericho-SCL has four layer streams with their line requests, one output stream,
two sync inputs from the timing generator and an APB4 completer with an
interrupt. The streams and sync inputs run on ``clk`` (1.0 GHz), the APB port
on ``pclk`` (200 MHz), and the two clocks are asynchronous. The filter
arithmetic behind the ports is given in *Jericho-SCL Specification*, section
"Filter arithmetic", and the blend of each layer in the section "Blend modes"
below. Every transfer below happens at a rising edge of the port's clock.


Ports
-----

In the names, N is the layer, 0 to 3. The edge is the side of the block's
outline on which the pin lies.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 9 10 45

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``layerN_tdata``
     - 128
     - in
     - clk
     - west
     - four ARGB8888 source pixels
   * - ``layerN_tvalid``
     - 1
     - in
     - clk
     - west
     - beat valid
   * - ``layerN_tready``
     - 1
     - out
     - clk
     - west
     - beat accepted when high with ``layerN_tvalid``
   * - ``layerN_tlast``
     - 1
     - in
     - clk
     - west
     - last beat of a source line
   * - ``layerN_req_valid``
     - 1
     - out
     - clk
     - west
     - line request valid
   * - ``layerN_req_ready``
     - 1
     - in
     - clk
     - west
     - line request accepted when high with ``layerN_req_valid``
   * - ``layerN_req_line``
     - 13
     - out
     - clk
     - west
     - source line wanted, 0 to sh-1
   * - ``out_tdata``
     - 24
     - out
     - clk
     - notch
     - one RGB888 pixel
   * - ``out_tvalid``
     - 1
     - out
     - clk
     - notch
     - pixel valid
   * - ``out_tready``
     - 1
     - in
     - clk
     - notch
     - pixel accepted when high with ``out_tvalid``
   * - ``out_tlast``
     - 1
     - out
     - clk
     - notch
     - last pixel of a line
   * - ``out_tuser``
     - 1
     - out
     - clk
     - notch
     - first pixel of a frame (pixel 0 of line 0)
   * - ``sync_frame``
     - 1
     - in
     - clk
     - south
     - start of vertical blanking, a pulse
   * - ``sync_line``
     - 1
     - in
     - clk
     - south
     - start of the next line, a pulse
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - pclk
     - south
     - APB4 transfer control
   * - ``paddr``
     - 12
     - in
     - pclk
     - south
     - byte address
   * - ``pwdata``
     - 32
     - in
     - pclk
     - south
     - write data
   * - ``pstrb``
     - 4
     - in
     - pclk
     - south
     - byte strobes of a write
   * - ``prdata``
     - 32
     - out
     - pclk
     - south
     - read data
   * - ``pready``
     - 1
     - out
     - pclk
     - south
     - transfer completes, low only while the port is closed by reset
   * - ``pslverr``
     - 1
     - out
     - pclk
     - south
     - transfer refused
   * - ``irq``
     - 1
     - out
     - pclk
     - south
     - interrupt, level, active high
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - south
     - APB clock, 200 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - south
     - APB reset, active low
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     -
     - south
     - holds both domains out of reset with their ports open
   * - ``scan_in``
     - 8
     - in
     -
     - south
     - scan chain inputs, chain 7 on ``pclk``
   * - ``scan_out``
     - 8
     - out
     -
     - south
     - scan chain outputs, low in the RTL

An input pixel is ARGB8888 with A in bits 31:24, R in 23:16, G in 15:8 and B
in 7:0. A beat carries four pixels, the leftmost in bits 31:0 and the rightmost
in bits 127:96. An output pixel has R in bits 23:16, G in 15:8 and B in 7:0.


Layer streams and line requests
-------------------------------

A layer makes one line request for every source row that it produces (fills,
extra rows and live rows, as *Jericho-SCL Specification*, section "Line banks",
gives them). ``layerN_req_line`` holds the source row, clamped to [0, sh-1].
A layer raises a row's line request only after the row has started, that is,
after the ``sync_line`` of its line or the grant of its fill. Once
``layerN_req_valid`` is high it stays high, with ``layerN_req_line`` stable,
until the request is accepted. A layer that the frame's active
configuration disables produces no rows, so once the frame start has abandoned
its rows of the frame before, it raises no line request until the next frame
start. The block may have several requests outstanding, and the fetch unit
limits them with ``layerN_req_ready``.

The fetch unit answers every request in order with ceil(sw/4) beats of that
line, leftmost pixels first, and ``layerN_tlast`` on the last beat. Pixels past
sw in the last beat are ignored. The stream follows AXI4-Stream rules, and
``layerN_tready`` can go low in any cycle. After the first beat of a line the
block takes at most one beat every two cycles, so ``layerN_tready`` can be low
for a cycle between beats even when the FIFO has room. Beats of lines that a
frame start abandoned can be taken and dropped one a cycle.


Output stream
-------------

Every composed line is ``FRAME_WIDTH`` pixels, with ``out_tlast`` on its last
pixel and ``out_tuser`` on pixel 0 of line 0 of each frame. The stream follows
AXI4-Stream rules, so ``out_tdata``, ``out_tlast`` and ``out_tuser`` stay
stable while ``out_tvalid`` is high and ``out_tready`` low. With ``out_tready``
held high, the pixels of a line leave at least 4 cycles apart, and the last one
within the line's bound of *Jericho-SCL Specification*, section "Latency
budget". Background pixels left of a window can leave before the window's first
pixel is ready, so the gap after them can be much longer. After
back-pressure the output FIFO can send one pixel a cycle until it is empty.
Post-processing can hold ``out_tready`` low in any cycle.


Timing generator inputs
-----------------------

``sync_frame`` and ``sync_line`` are synchronous to ``clk``. Each cycle in
which an input is high counts as one pulse. Their effect in normal operation is
given in *Jericho-SCL Specification*, section "Frame and line timing", and
pulses that arrive early in the section "Where requests meet" below.


Registers
---------

The APB4 completer has no wait states, so a transfer completes in its access
phase. ``prdata`` and ``pslverr`` are registered at the end of the setup phase,
so a read returns the value that the register held then, and whether a write is
refused is decided then too. ``paddr`` is a byte address, and registers are 32
bits wide and little-endian. An address with ``paddr[1:0]`` other than 0 is
unmapped, and so is every address from 0xC00 on, since only 0x800 to 0xBFF is
the coefficient window. ``pstrb`` applies byte by byte to register writes. A
read of a write-only or unmapped address returns 0. A write to an unmapped
address is ignored with ``pslverr`` = 0. ``pslverr`` is 1 only where this
section says so, and a write that gets ``pslverr`` changes nothing. A field of
an RW or RW* register reads back as written, and unused bits read 0. A value
outside a field's listed range is stored and read back as written, but the
output for it is not specified.

.. list-table:: Access types
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Meaning
   * - RW
     - read and write
   * - RW1C
     - read, and write 1 to clear a bit
   * - RO
     - read only, writes ignored with ``pslverr`` = 0
   * - RW*
     - working register, read and write while no commit is pending. A write
       while a commit is pending gets ``pslverr`` = 1 and is dropped.
   * - WO
     - write only, reads return 0

.. list-table:: Register map
   :header-rows: 1
   :widths: 20 20 10 12 38

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - commit request
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0
     - sticky events
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - interrupt enables
   * - 0x00C
     - ``ACTIVE``
     - RO
     - 0
     - layer enables of the active configuration
   * - 0x010
     - ``FRAME_SIZE``
     - RW*
     - 0
     - frame width and height
   * - 0x014
     - ``BACKGROUND``
     - RW*
     - 0
     - background colour
   * - 0x018
     - ``BLEND_ORDER``
     - RW*
     - 0xE4
     - z-order of the layers
   * - 0x01C
     - ``REVISION``
     - RO
     - 0x0000_0106
     - release of the block, a constant from release 1.5 on
   * - 0x100 + 0x20*n
     - ``LAYER_CTRL(n)``
     - RW*
     - 0
     - enable, filter modes and blend mode of layer n
   * - 0x104 + 0x20*n
     - ``WIN_POS(n)``
     - RW*
     - 0
     - window position
   * - 0x108 + 0x20*n
     - ``WIN_SIZE(n)``
     - RW*
     - 0
     - window size
   * - 0x10C + 0x20*n
     - ``SRC_SIZE(n)``
     - RW*
     - 0
     - source size
   * - 0x110 + 0x20*n
     - ``HSTEP(n)``
     - RW*
     - 0
     - horizontal step
   * - 0x114 + 0x20*n
     - ``VSTEP(n)``
     - RW*
     - 0
     - vertical step
   * - 0x118 + 0x20*n
     - ``HOFFSET(n)``
     - RW*
     - 0
     - layer column of the window's first pixel
   * - 0x11C + 0x20*n
     - ``SRCX0(n)``
     - RW*
     - 0
     - source column of the first delivered pixel
   * - 0x800 + 8*word
     - ``COEF_A(word)``
     - WO
     -
     - c0 and c1 into the staging register
   * - 0x804 + 8*word
     - ``COEF_B(word)``
     - WO
     -
     - c2 and c3, and the whole word into the macro

In the layer registers n is 0 to 3, and in the coefficient window word is 0 to
127.

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 10 20 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CTRL``
     - 0
     - ``COMMIT``
     - Writing 1 requests a commit. Reads 1 while the commit is pending, that
       is, while the request or its acknowledge is still up. Writing 0, or
       writing 1 while a commit is pending, does nothing and gets
       ``pslverr`` = 0.
   * - ``STATUS``
     - 0
     - ``OVERRUN``
     - A frame start found the previous frame short of its lines, or a
       ``sync_line`` was held or dropped.
   * - ``STATUS``
     - 4:1
     - ``DROPPED[3:0]``
     - Layer n's window could not get its banks and is not shown in this frame.
   * - ``STATUS``
     - 8:5
     - ``LENGTH_ERROR[3:0]``
     - A source line of layer n ended before sw pixels or went on after them.
   * - ``STATUS``
     - 9
     - ``CORE_RESET``
     - The core has left a reset and runs with a cleared configuration. The
       bit is set on the rising edge of a synchronised flag that the core
       raises 32 ``clk`` cycles after it leaves reset, so every core reset of
       at least two cycles while the APB side runs sets it. If both resets are
       released together, the synchronised flag rises after the APB side has
       left its reset at every ``pclk`` that *Jericho-SCL Integration Notes*,
       section "Clocks", allows, and the bit is set then too. If the core
       leaves reset so much earlier that the flag rises while the APB side is
       still in reset, the bit stays 0.
   * - ``IRQ_ENABLE``
     - 9:0
     - enables
     - Bit k enables ``STATUS`` bit k onto ``irq``.
   * - ``ACTIVE``
     - 3:0
     - enables
     - Layer enables of the active configuration, synchronised to ``pclk``.
   * - ``FRAME_SIZE``
     - 10:0
     - ``FRAME_WIDTH``
     - Pixels per output line, 0 to 1,024.
   * - ``FRAME_SIZE``
     - 27:16
     - ``FRAME_HEIGHT``
     - Lines per frame, 0 to 4,095.
   * - ``BACKGROUND``
     - 23:0
     - colour
     - RGB888, R in bits 23:16.
   * - ``BLEND_ORDER``
     - 7:0
     - order
     - Four 2-bit layer numbers, the bottom one in bits 1:0 and the top one in
       bits 7:6.
   * - ``REVISION``
     - 15:8
     - ``MAJOR``
     - Major release, 1.
   * - ``REVISION``
     - 7:0
     - ``MINOR``
     - Minor release, 6. Bits 31:16 read 0, and neither reset changes the
       register.
   * - ``LAYER_CTRL(n)``
     - 0
     - ``ENABLE``
     - Layer shown.
   * - ``LAYER_CTRL(n)``
     - 1
     - ``HMODE``
     - 0 four-tap, 1 bilinear.
   * - ``LAYER_CTRL(n)``
     - 3:2
     - ``VMODE``
     - 0 bypass, 1 bilinear, 2 or 3 four-tap.
   * - ``LAYER_CTRL(n)``
     - 5:4
     - ``BLEND_MODE``
     - 0 coverage, 1 premultiplied, 2 opaque. Code 3 is reserved. It is
       composed as opaque and reads back as 3, and you should not write it.
   * - ``WIN_POS(n)``
     - 10:0
     - ``X0``
     - First output column of the window.
   * - ``WIN_POS(n)``
     - 27:16
     - ``Y0``
     - First output line of the window.
   * - ``WIN_SIZE(n)``
     - 10:0
     - ``WIDTH``
     - Window width w, 1 to 1,024.
   * - ``WIN_SIZE(n)``
     - 27:16
     - ``HEIGHT``
     - Window height h, 1 to 4,095.
   * - ``SRC_SIZE(n)``
     - 11:0
     - ``SRC_WIDTH``
     - Source width sw, 1 to 2,048.
   * - ``SRC_SIZE(n)``
     - 28:16
     - ``SRC_HEIGHT``
     - Source height sh, 1 to 8,191.
   * - ``HSTEP(n)``
     - 17:0
     - step
     - Unsigned 2.16, 0x02000 to 0x20000.
   * - ``VSTEP(n)``
     - 17:0
     - step
     - Unsigned 2.16, 0x02000 to 0x20000.
   * - ``HOFFSET(n)``
     - 11:0
     - offset
     - 0 to 4,095.
   * - ``SRCX0(n)``
     - 11:0
     - column
     - 0 to 4,095.
   * - ``COEF_A(word)``
     - 8:0, 24:16
     - c0, c1
     - Written to the staging register.
   * - ``COEF_B(word)``
     - 8:0, 24:16
     - c2, c3
     - Writes {c3, c2, staged c1, staged c0} to macro word ``word``.

Commit
~~~~~~

Software writes the working registers and then writes ``CTRL.COMMIT`` = 1. The
request passes a two-flop synchroniser and one more ``clk`` register, and the
output of that third flop is the synchronised request. At the next frame start
whose load cycle sees the synchronised request high, the core copies the
working registers into the active configuration and raises its acknowledge. The
acknowledge passes a synchroniser back to ``pclk``, which clears the request,
and the core then clears the acknowledge. ``CTRL.COMMIT`` reads 0 again once
both are low. The working registers are held while a commit is pending, so the
copy never sees them change. After the load cycle, ``ACTIVE`` shows the new
enables within 3 ``pclk`` cycles, and ``CTRL.COMMIT`` reads 0 within 6 ``pclk``
cycles plus 4 ``clk`` cycles.

Blend modes
~~~~~~~~~~~

The blender starts each output pixel from ``BACKGROUND`` and lays the layers
over it in the order of ``BLEND_ORDER``, bottom first (*Jericho-SCL
Specification*, section "Blend"). At each step Cd is the colour composed so
far, and Cs and As are the layer's filtered colour and alpha. Each of R, G and
B then becomes:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Mode
     - Code
     - New Cd
   * - coverage
     - 0
     - floor((Cs*As + Cd*(255 - As) + 127) / 255)
   * - premultiplied
     - 1
     - min(255, floor((Cs*255 + Cd*(255 - As) + 127) / 255))
   * - opaque
     - 2, 3
     - Cs

Coverage treats the colour as straight, not yet weighted by alpha. It is the
reset value and the blend of release 1.0. Premultiplied takes the colour as
already weighted by its alpha. Opaque takes As as 255, and nothing beneath the
layer shows through its window. The added 127 rounds to nearest, and ties
cannot occur because 255 is odd.

The clamp to 255 acts only in premultiplied mode. A coverage sum is at most
255*255 + 127 = 65,152, below the first sum whose quotient exceeds 255
(255*256 = 65,280). A premultiplied pixel with Cs <= As stays within the same
bound, but a filtered premultiplied pixel can have Cs > As, and its sum can
then reach 65,280 or more.

Where a layer has no pixel (outside its window, in a line in which it has no
row, or while it is disabled or dropped), it is transparent in every mode and
leaves Cd unchanged.

A commit that changes a mode acts like a commit of any other layer field. The
mode that the frame start loads applies from the first pixel of the new frame.
Every pixel of the frame before keeps the old mode, including the pixels still
in the blender when you write the commit, because the frame start waits until
the last line of that frame has left the blender.

An APB reset alone clears every working ``BLEND_MODE`` to 0 together with the
other working registers, and the active modes are kept. A core reset alone
clears every active mode to coverage and keeps the working modes. These reach
the core again only with a commit, either one written after the reset or one
that was pending during it.

Coefficients
~~~~~~~~~~~~

A coefficient write to a word of layer L (L = word[6:5]) is accepted only while
``LAYER_CTRL(L).ENABLE`` = 0 and ``ACTIVE[L]`` = 0. Any other coefficient write
gets ``pslverr`` = 1 and changes nothing, not even the staging register.
Coefficient writes ignore ``pstrb``. ``COEF_B`` uses whatever ``COEF_A`` staged
last, for any word. An APB reset clears the staging register, and no reset
clears the macro, so software writes every word it uses. To change a layer's
filter, you disable the layer and commit, wait until ``ACTIVE[L]`` reads 0,
write ``COEF_A`` and then ``COEF_B`` for each word of the layer, and enable the
layer with a commit. The new coefficients apply from exactly the frame that the
commit enables.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

Events cross to ``pclk`` as levels held 16 ``clk`` cycles high and 16 low, so
events of one bit within 32 cycles merge into one. Each event sets its
``STATUS`` bit within 32 ``clk`` cycles and three ``pclk`` cycles, and no event
is lost while ``pclk`` runs at or above the minimum of *Jericho-SCL Integration
Notes*, section "Clocks". The bound counts from the cycle of the event. For
``OVERRUN`` this is the cycle that samples the held or dropped ``sync_line``,
or the load cycle of a frame start that finds the frame before short of its
lines. For ``DROPPED`` it is the start of the window's fill. For
``LENGTH_ERROR`` it is the cycle in which the horizontal pass takes the beat
that ends the line, or the line's expected last beat if the line is long. This
can come well after the port accepted that beat, because an upscaling row takes
its beats slowly. ``irq`` is a ``pclk`` register output, high when any
bit of ``STATUS`` is set with its bit of ``IRQ_ENABLE``, one cycle after a
change of either.


Resets at the ports
-------------------

Edges in this table are rising edges of the domain's clock. Edge 1 is the first
edge that sees the reset pin low (assertion) or high (release).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - ``rst_n`` (``clk``)
     - ``presetn`` (``pclk``)
   * - handshake outputs forced low (``layerN_tready``, ``layerN_req_valid``,
       ``out_tvalid``, or ``pready``)
     - after edge 3 of assertion
     - after edge 3 of assertion
   * - registers take reset values
     - at edge 5 of assertion and on
     - commit request, ``STATUS``, ``IRQ_ENABLE`` and ``irq`` at edge 5,
       working registers at edge 7, and on
   * - registers leave reset
     - after edge 4 of release
     - after edge 4 of release, working registers after edge 6
   * - handshakes open again
     - after edge 4 of release
     - after edge 6 of release

A transfer can complete in the first cycle after the handshakes open again. The
effects of each reset on the block are given in *Jericho-SCL Specification*,
section "Resets". With ``test_mode`` = 1 neither domain is reset and every
handshake is open. ``test_mode`` may fall only while both reset pins have been
high for at least four edges of their clocks, because a domain whose pin was
low within its last few edges goes into reset at once when ``test_mode`` falls,
and its ports close in that cycle.


Where requests meet
-------------------

In the rows on the frame start, edge 0 is the ``clk`` edge that samples
``sync_frame`` at an idle block, and cycle n is the cycle after edge n. The
frame start then runs in cycles 2 to 6, and cycle 2 is its load cycle. A frame
start that waits for a line to complete comes later by the wait.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requesters at one bank in one cycle
     - This does not happen under the allocation rules and the 16-cycle
       schedule. If it did, the arbiter would grant by rotating priority and
       the other request would wait in its arrival register. RTL assertions
       report it.
   * - Read and write of one bank word
     - The live write of a word comes after the last read of that word address
       from that slot in the same pass. A read and a write of one address in
       one cycle never occur.
   * - Coefficient write against a read
     - A write to a word of layer L is accepted only while layer L is disabled
       in both configurations, so no read of that word is in progress. A write
       to one layer's word and a read of another layer's word are independent.
   * - Commit against ``sync_frame``
     - The load cycle of the frame start decides. If the synchronised request
       is high in that cycle, the frame uses the new configuration, otherwise
       the old one, and the commit waits for the next frame start. A commit
       written during the last line before ``sync_frame`` can go either way,
       and the fetch unit, which must answer with ceil(sw/4) beats of the
       loaded configuration, cannot tell which. You therefore change a layer's
       ``SRC_SIZE`` and ``SRCX0`` only while the layer is disabled in both
       configurations, as for its coefficients.
   * - APB transfer during ``presetn``
     - ``pready`` is low, so the transfer waits and completes when the port
       opens again, against the reset values.
   * - ``presetn`` with a commit pending
     - The commit is taken if a load cycle sees the synchronised request before
       it falls, and lost otherwise. The active configuration is the old or the
       committed one, never a mixture, because the working registers clear two
       ``pclk`` cycles after the request.
   * - APB transfers and commits during ``rst_n``
     - The APB port goes on working, and a commit written during the core
       reset stays pending. A commit whose acknowledge was lost in the reset is
       loaded again at the first frame start after it. ``ACTIVE`` reads 0 once
       the cleared configuration has passed the synchroniser.
   * - Streams during ``rst_n``
     - Beats, requests and output pixels are not transferred while the
       handshakes are closed. The first beat after the reset belongs to the
       first new request.
   * - ``sync_line`` while a line is being composed
     - It is held, one deep, and starts the next line as soon as the current
       one completes. ``OVERRUN`` is set if the frame has a line left for it. A
       further ``sync_line`` while one is held is dropped and sets ``OVERRUN``
       under the same condition.
   * - ``sync_line`` after line ``FRAME_HEIGHT``-1
     - Ignored until the next frame start, with no output.
   * - ``sync_line`` less than two line periods after ``sync_frame``
     - Line 0 starts once the frame start has ended and the fills of windows
       with y0 < 2 have been granted or dropped. These are served one a cycle
       from cycle 8, so line 0 can start in cycle 7 with no such window and
       in cycle 8 + k with k of them. A ``sync_line`` sampled earlier, from
       edge 1 on, is held, starts line 0 then and sets ``OVERRUN``. A layer
       whose fill is still running starts its first row when the fill ends,
       so the line is correct but late.
   * - ``sync_frame`` while a line is being composed
     - The frame start waits until the line completes. A further ``sync_frame``
       while one is waiting merges with it.
   * - ``sync_frame`` during a frame start
     - This is not allowed, from edge 2 until line 0 can start (cycle 7, or
       8 + k with k windows at y0 < 2), because the fills' grants would meet
       the next load cycle. RTL assertions report it where the frame start has
       a window with y0 < 2 to fill.
   * - ``sync_frame`` and ``sync_line`` in one cycle
     - The ``sync_line`` belongs to the frame before. It starts a line of that
       frame if one is left and none is being composed, is held as an early
       ``sync_line`` if a line is being composed, and is ignored otherwise.
   * - A held ``sync_line`` at a frame start
     - It is dropped in the cycle before the load cycle. Only a ``sync_line``
       sampled at the edge that starts that cycle or later is kept for line 0.
   * - Two fills asking for banks in one cycle
     - Served in layer order 0 to 3, each taking the lowest-numbered free
       banks. A layer that cannot get its banks does not stop a later layer
       from taking the ones left.
   * - A window closing at line k and one opening at line k+1
     - The closing window's banks return when line k completes, and only fills
       that start at line k+1 or later can take them. The opening window fills
       from line k-1, so for lines k-1 and k both windows count against
       ``NUM_BANKS``.
   * - A layer listed twice in ``BLEND_ORDER``
     - Its pixel is blended at each of its positions, the same pixel each time.
   * - A layer absent from ``BLEND_ORDER``
     - It is not shown, but it is still fetched and scaled and its pixels are
       consumed.
   * - A source line shorter than sw
     - The missing pixels are copies of the last pixel received, and
       ``LENGTH_ERROR[n]`` is set. They are made up as the horizontal pass
       takes them, so the row finishes no later than with the whole line
       delivered at once.
   * - A source line longer than sw
     - Beats after the expected last one are accepted and dropped until
       ``layerN_tlast``, and ``LENGTH_ERROR[n]`` is set.
   * - A frame start while lines are still arriving
     - Each layer abandons its fill or row in cycle 4. A row of the frame
       before can still raise ``layerN_req_valid`` in cycle 4 but not later,
       and the fetch unit answers that request as any other. Beats of lines
       already requested are accepted and dropped without a length check, and
       the first beat after them belongs to the first request of the new
       frame.
   * - A ``STATUS`` clear and an event of the same bit in one cycle
     - The bit stays set.
   * - A working register write while a commit is pending
     - ``pslverr`` = 1, and the write is dropped. A write to ``LAYER_CTRL(n)``
       is refused in the same way, so a blend mode cannot change between a
       commit and its load.
   * - A read of ``ACTIVE`` near a frame start
     - Each bit is synchronised on its own, so a read within a few ``pclk``
       cycles of a shadow load can show some bits old and some new.


Requirements on the timing generator and fetch units
----------------------------------------------------

The timing generator must:

* leave at least two line periods between ``sync_frame`` and the first
  ``sync_line``, for the fills of windows with y0 < 2,
* give a line period of at least 4*W + 64 cycles (W is ``FRAME_WIDTH``), or
  8*W + 128 cycles in a frame in which a layer scales down vertically, because
  each of its lines then needs an extra row (a layer scales down vertically
  when it is shown, its ``VMODE`` is not bypass and its ``VSTEP`` is above
  0x10000),
* give a line period of at least 2*ceil(sw/4) + 64 cycles for every layer with
  a row in the line, or twice that for a layer that scales down vertically,
  because a row finishes only when its whole source line is in (a 2,048-pixel
  source needs 1,088 cycles, even under a window of a few pixels),
* send ``FRAME_HEIGHT`` ``sync_line`` pulses in each frame.

A fetch unit must:

* answer every request in order with exactly that source line, as given in the
  section "Layer streams and line requests",
* for the latency of *Jericho-SCL Specification*, section "Latency budget",
  start each line within 8 cycles of its request and then send a beat at least
  every 2 cycles,
* for a layer split at the panel centre, deliver the source from ``SRCX0`` on,
  with the neighbours across the centre that the taps need,
* be reset by ``rst_n`` with the block, as *Jericho-SCL Integration Notes*,
  section "Resets", gives it.

Lines that break these rules are still composed correctly, but late, and
``OVERRUN`` is set where a ``sync_line`` has to be held.
