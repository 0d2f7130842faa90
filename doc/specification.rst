Jericho-SCL Specification
=========================

Jericho-SCL is one of the two scaler and compositor banks of a phone display
processor. It takes four image layers from the fetch units, scales each one
horizontally and then vertically with a 4-tap, 16-phase polyphase filter,
blends them in z-order over a background colour, each in the blend mode set for
the layer, and sends RGB888 lines to post-processing. Each of the chip's two
Jericho-SCL blocks composes one half of a 1,440 x 3,200 panel (720 columns) at
up to 90 Hz, which is 207 Mpixel/s. The block composes one pixel every four
cycles of its 1.0 GHz clock, or 250 Mpixel/s.

The block is implemented and signed off flat in ASAP7 as the module
``jericho_scl``. It has about 60,000 standard cells, ``NUM_BANKS`` line-bank
macros and one coefficient macro. ``NUM_BANKS`` is a parameter of the top
module, 7 by default, with 7 to 9 allowed. Its ports and registers are given in
*Jericho-SCL Interface*.


Data flow
---------

A layer's source lines arrive as 128-bit beats of four ARGB8888 pixels.
``layer_input`` requests each source line from its fetch unit, takes the beats
into a FIFO and unpacks them. ``hscale`` computes the source position of each
output pixel, gathers four taps and filters them. ``vscale`` combines the
horizontally scaled row, called the live row, with up to three older rows kept
in line banks, and writes the live row into a bank when a later output row needs
it. The blender takes one pixel from every layer whose window covers the output
position, blends them over the background in the order of ``BLEND_ORDER`` and
passes the result to ``out_stream``. ``frame_ctrl`` follows ``sync_frame`` and
``sync_line``, starts the rows of every window and asks ``bank_alloc`` for banks
two lines before a window opens. Software writes the configuration over APB into
``apb_regs``, and ``shadow_regs`` takes a copy at a frame start.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 10 50 24

   * - Unit
     - Count
     - Job
     - Rate
   * - ``layer_input``
     - 4
     - stream FIFO, unpacking of beats, line requests, length check
     - up to 4 pixels per cycle in
   * - ``hscale``
     - 4
     - horizontal position, tap window, four-tap multiply and accumulate
     - 1 pixel per 4 cycles
   * - ``vscale``
     - 4
     - bank reads and writes, vertical multiply and accumulate
     - 1 pixel per 4 cycles
   * - ``tap_return``
     - 4
     - selects the read data of the layer's banks
     - 1 word per cycle
   * - ``bank_port``
     - ``NUM_BANKS``
     - arrival registers, rotating-priority arbiter, line bank, output register
     - 1 access per cycle
   * - ``coef_store``
     - 1
     - coefficient macro, its APB write port and its read schedule
     - 1 read per cycle
   * - ``bank_alloc``
     - 1
     - grants banks when a fill starts and takes them back when a window closes
     - per line
   * - ``frame_ctrl``
     - 1
     - frame and line sync, line counter, row starts, window open and close
     - per line
   * - ``blender``
     - 1
     - z-order and four blend steps over the background, in each layer's
       blend mode
     - 1 pixel per 4 cycles
   * - ``out_stream``
     - 1
     - output FIFO and AXI4-Stream handshake
     - 1 pixel per cycle
   * - ``apb_regs``
     - 1
     - APB4 completer, working registers, commit, status, interrupt
     - pclk
   * - ``shadow_regs``
     - 1
     - active configuration in the core domain, effective widths
     - per frame
   * - wrappers
     -
     - ``line_bank_ram``, ``coef_ram``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     -

The four per-layer units are grouped in ``layer_pipe``, and the bank ports with
the shared write-data registers in ``bank_row``. ``scaler_array`` holds the four
``layer_pipe`` instances, ``bank_row`` and ``coef_store``. The top module holds
``scaler_array`` and the control units.


Filter arithmetic
-----------------

Window
~~~~~~

Each layer n has a window on the output at column x0 and line y0, w pixels wide
and h lines high, and a source image of sw x sh pixels. The shown width is
weff = 0 if x0 >= ``FRAME_WIDTH``, else min(w, ``FRAME_WIDTH`` - x0). The shadow
registers compute weff when they load. A layer is shown only if it is enabled
and weff > 0. Layer n has a row in output line y when it is shown, got its banks
in this frame, and y0 <= y < y0 + h.

Horizontal position
~~~~~~~~~~~~~~~~~~~

The source position of window pixel x (0 <= x < weff) is computed exactly, as a
signed number in units of 2^-17 source pixel::

    P(x)  = (2 * (x + HOFFSET) + 1) * HSTEP - 2^16 - SRCX0 * 2^17
    i     = P >>> 17          (arithmetic shift)
    phase = P[16:13]

This is the position (x + HOFFSET + 0.5) * step - 0.5 - SRCX0, with ``HSTEP``
an unsigned 2.16 step. Consecutive pixels differ by 2 * ``HSTEP``, so only P(0)
needs a multiplication, and it can be computed serially at frame start.
``HOFFSET`` is the layer column of the window's first pixel and ``SRCX0`` the
source column of the first pixel that the fetch unit delivers. Both are 0 for
an ordinary layer. Steps from 0x02000 (8x up) to 0x20000 (1/2 down) are
supported. The block holds P in 32 bits, which keeps it exact for every step up
to 0x20000 with ``HOFFSET`` and ``SRCX0`` up to 4,095. Larger steps are not
supported.

Layers split at the panel centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A layer that spans the panel is composed by both blocks, 720 columns each. The
right block sets ``HOFFSET`` = 720, so its pixels take the positions that the
full-width layer would give them, and its fetch unit delivers the source from
``SRCX0`` on, including the neighbours that its first taps need. The left
block's fetch unit likewise delivers the pixels past the centre that its last
taps need. For example, a 1,001-pixel source scaled to 1,440 columns
(``HSTEP`` = 0xB1F5) needs these settings:

.. list-table::
   :header-rows: 1

   * - Block
     - ``HOFFSET``
     - ``SRCX0``
     - Delivered columns
     - sw
     - First pixel
     - Last pixel
   * - left
     - 0
     - 0
     - 0 to 501
     - 502
     - -0.15
     - 499.66 (taps 498 to 501)
   * - right
     - 720
     - 499
     - 499 to 1,000
     - 502
     - 500.35 (taps 499 to 502)
     - 1,000.16 (edge)

Positions are in source columns of the whole line. Both halves then equal the
matching columns of the full-width result. Edge
replication acts only at the source's true edges, because the delivered lines
reach them there and nowhere else.

Horizontal pass
~~~~~~~~~~~~~~~

The four-tap pass takes the source pixels p0 to p3 at indices i-1, i, i+1 and
i+2, each index clamped to [0, sw-1], which replicates the edge pixels. With the
coefficients c0 to c3 of the phase, each channel (A, R, G and B) is::

    v = (c0*p0 + c1*p1 + c2*p2 + c3*p3 + 64) >>> 7,  clamped to 0..255

The bilinear pass uses the same formula with the coefficients
(0, 128 - 8*phase, 8*phase, 0), so it reads no coefficients.

Vertical pass
~~~~~~~~~~~~~

Output row r of the window takes its source rows from::

    Py(r)  = (2*r + 1) * VSTEP - 2^16
    iy     = Py >>> 17
    phase  = Py[16:13]

The taps are the horizontally scaled rows iy-1 to iy+2, clamped to [0, sh-1].
The vertical pass applies the formula of the horizontal pass to these 8-bit
values, with the vertical coefficients (four-tap) or the bilinear weights. In
vertical bypass, output row r is source row min(r, sh-1) after the horizontal
pass alone.

Coefficients
~~~~~~~~~~~~

A coefficient word holds four 9-bit two's complement coefficients, with unity
at 128: c0 in bits 8:0, c1 in 17:9, c2 in 26:18 and c3 in 35:27. The macro holds
128 words, one for each layer, direction and phase, at word address
{layer[1:0], dir, phase[3:0]} with dir 0 for horizontal and 1 for vertical.

The macro's read port is shared in a four-cycle schedule with one slot for each
layer, in which a layer reads the horizontal word for its next pixel. The phase
of pixel 0 is the same on every line, so its horizontal word is read at frame
start and kept in a register. The layer's first slot of each line is then free
for the line's vertical word.

Blend
~~~~~

For each output pixel X of line y (0 <= X < ``FRAME_WIDTH``), the blender
starts with Cd = ``BACKGROUND`` and takes the four entries of ``BLEND_ORDER``
from the bottom (k = 0) to the top (k = 3). For entry k it takes layer
m = ``BLEND_ORDER``\[2k+1:2k]. If layer m has a row in line y and
x0 <= X < x0 + weff, the blender takes that layer's next pixel (Cs, As) and
blends it over Cd in the layer's active blend mode. The modes are coverage
(straight alpha, the reset value), premultiplied and opaque. Their equations,
with the rounding and the clamp, are given in *Jericho-SCL Interface*, section
"Blend modes". Cd is sent as RGB888.
Each shown layer's pixel at (X, y) is consumed exactly once, whatever
``BLEND_ORDER`` holds (*Jericho-SCL Interface*, section "Where requests meet").

The clamp of the premultiplied mode is reached in normal operation, not only
with bad source data. Both passes filter each channel, alpha included, on its
own, and the negative lobes of a four-tap filter can make Cs greater than As
after either pass. For example, a horizontal pass with the coefficients
(-8, 72, 72, -8) over four pixels of alpha 128 and colours 0, 128, 128 and 0
gives As = 128 and Cs = 144. Over Cd = 255 the premultiplied sum is 69,232, and
the result is clamped to 255 instead of 271. Verification of release 1.1 must
therefore reach the clamp through overshoot from each pass.

Blend datapath
~~~~~~~~~~~~~~

The blender issues a pixel every four cycles and runs the four steps of
successive pixels through one set of multipliers, a step every three cycles.
Each step selects its operand, multiplies, adds the products with the rounding
term and divides by 255. The blend modes change the datapath in three places,
and none of them lengthens the multiply stage:

* An opaque layer's pixel takes alpha 255 at the issue stage, only where the
  layer covers the output pixel. The later stages then blend it as a coverage
  pixel.
* A registered flag for each step marks a premultiplied layer. It is loaded
  from the active modes and ``BLEND_ORDER``, which hold for the whole frame, and
  in the operand stage it selects the source factor (255, or As in the other
  modes). The factor is registered with the operand, a stage ahead of the
  multiply.
* The sum is 17 bits wide, because a premultiplied sum can reach
  2*255*255 + 127 = 130,177. The quotient is forced to 255 when the 17th bit
  is set or the sum is at least 0xFF00 (65,280).

The schedule of the steps is unchanged. The blender still composes one pixel
every four cycles in every mode, within the latency of the section "Latency
budget".


Line banks
----------

A four-tap vertical layer uses three bank slots, a bilinear layer one slot and
vertical bypass none. Slot k of a layer is the physical bank ``bank_map``\[k]
that ``bank_alloc`` granted. A four-tap layer keeps source row R in slot R mod
3, and a bilinear layer keeps it in slot 0. A bank word holds four consecutive
pixels of a horizontally scaled row, and its address is the pixel index divided
by 4, so a 256-word bank holds a row of up to 1,024 pixels. ``top_row`` is the
highest source row written to the layer's slots in this window, and it starts
at -1 when the fill begins.

Each row that the layer produces, whether for the fill, as an extra row or as
the live row, is one line request for that source row, clamped to [0, sh-1].
The fetch unit answers requests in order, and a row that does not advance
requests the same line again.

Fill
    When its banks are granted, the layer produces rows 0 to clamp(iy(0)+1)
    (four-tap) or 0 to clamp(iy(0)) (bilinear) and writes each to its slot,
    with no output. For four-tap, iy(0) is -1 or 0 at every supported step.

Extra rows
    Before the output pass of row r, the layer produces the rows top_row+1 to
    clamp(iy(r)+1) (four-tap) or clamp(iy(r)) (bilinear) and writes them with
    no output. This happens only after the window has advanced by two source
    rows, that is, in vertical downscaling. At most one extra row is needed for
    each output row, because ``VSTEP`` is at most 2.0.

Output pass
    The live row L = clamp(iy(r)+2) (four-tap) or clamp(iy(r)+1) (bilinear)
    comes from ``hscale``. A four-tap layer reads taps clamp(iy-1) to
    clamp(iy+1) from the slots and takes the live row as the fourth. A bilinear
    layer reads clamp(iy) from slot 0 and takes the live row as the second.

Live write
    If iy(r+1) > iy(r) and L > top_row, the live row is also written to slot
    L mod 3 during the pass, and top_row becomes L. Each word is written only
    after the last read of that word address from that slot in this pass, so a
    bank word is never written before it is read.

Bypass
    Output row r takes the live row min(r, sh-1) directly, with no banks.

Each layer issues its bank requests in a fixed 16-cycle schedule, one schedule
for each word of four pixels. The tap reads of word p go out in slots 0, 1 and
2, and the line write in slot 8. A layer therefore never presents a read and a
write to one bank in one cycle, and its read returns never share a cycle. A
four-tap layer needs at most 3 reads and 1 write in 16 cycles.


Crossbar
--------

Every bank has an arbiter with eight requesters: the tap reads of layers 0 to 3
and the line writes of layers 0 to 3. A request is registered at the layer and
again at the bank row. Write data is registered once for each layer at the bank
row and shared by all banks, and only the request fields are registered for
each bank. The arbiter grants one requester in the cycle its request arrives,
with rotating priority (the requester after the last one granted comes first).

.. list-table:: Tap read pipeline
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Register
     - Work in the cycle before it
   * - t0
     - request register, layer side
     - address generation
   * - t1
     - arrival register, bank side
     - wire from the layer to the bank
   * - t2
     - line bank clock edge
     - arbitration, address and data select, bank setup
   * - t3
     - bank output register
     - bank clock to output
   * - t4
     - tap register, layer side
     - wire back, read-data select

A tap read takes exactly four cycles from t0 to t4 without contention, which is
the bound of the block's requirements, item 6, with nothing to spare. A bank has
one owner at a time, so under the allocation rules no request loses
arbitration. If a request did lose, it would stay in its arrival register, and
no new request of that requester would arrive while it is held. RTL assertions
check that no request arrives while one is held, that a layer gets at most one
tap return in a cycle, and that no owner presents a read and a write to one
bank in one cycle.

The arbitration stage (t1 to t2) is the block's critical path. For this reason
the banks' clock pins join the register clock tree, not an early macro tree.


Bank allocation
---------------

The ``NUM_BANKS`` banks form one pool. A window takes its banks when its fill
starts, at the start of line y0-2 for y0 >= 2 and at the frame start for
y0 < 2, and only if line y0-2 exists in the frame (y0-2 < ``FRAME_HEIGHT``).
Requests of one cycle are served in layer order 0 to 3, and each takes the
lowest-numbered free banks. A window that cannot get its banks is not shown in
that frame. It is transparent, makes no line requests, sets ``DROPPED[n]`` in
``STATUS`` and raises ``irq`` if enabled, and nothing waits for it. A layer that
is disabled or has weff = 0 takes no banks, and no fill starts while
``FRAME_WIDTH`` or ``FRAME_HEIGHT`` is 0.

A window closes when its row h-1 has completed. When line ``FRAME_HEIGHT``-1
completes, every window that is still open closes, whether or not it has had a
row. The banks of a closed window return to the pool, and fills that start at
the next line can take them. A frame start closes every window and returns
every bank. Software keeps the number of banks of the windows that are open or
filling at any line within ``NUM_BANKS``. The workload of the block's
requirements, item 2, with two four-tap layers and one bilinear layer, needs
3 + 3 + 1 = 7 banks.


Frame and line timing
---------------------

``sync_frame`` marks the start of vertical blanking. The frame start begins in
the first cycle in which no line is being composed, at once if the block is
idle, otherwise when the line in progress completes. It takes five cycles, at
an idle block cycles 2 to 6 as *Jericho-SCL Interface*, section "Where requests
meet", counts them from the edge that samples ``sync_frame``. In the first, the
load cycle:

1. every window closes,
2. the shadow registers load the working registers if the synchronised commit
   request is high, and the core raises the acknowledge,
3. ``STATUS.OVERRUN`` is set if ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` of the
   ending frame are both non-zero and it composed fewer than ``FRAME_HEIGHT``
   lines,
4. the line counter is set so that the next ``sync_line`` starts line 0.

The layers abandon their fills and rows in the third cycle, and every bank
returns to the pool in the fourth, so bank requests that are still in flight
reach bank ports whose clocks still run. The fills of windows with y0 < 2 start
in the fifth cycle, with the new configuration, and line 0 waits until each of
them has been granted or dropped.

Each ``sync_line`` starts the next line. A line is complete when the blender
has passed its last pixel to the output FIFO and every layer that had a row in
the line has finished that row, with all its bank writes granted. Each composed
line is ``FRAME_WIDTH`` pixels long. Lines are composed only while
``FRAME_WIDTH`` and ``FRAME_HEIGHT`` are both non-zero. The timing that the
timing generator must keep is given in *Jericho-SCL Interface*, section
"Requirements on the timing generator and fetch units".

Latency budget
~~~~~~~~~~~~~~

With ``out_tready`` high and a fetch unit that starts each line within 8 cycles
of its request and then sends a beat at least every 2 cycles, the last pixel of
each line leaves within 4*W + 64 cycles of its ``sync_line`` (W is
``FRAME_WIDTH``). The bounds of this section count from the ``clk`` edge that
samples ``sync_line`` to the edge that transfers the line's last pixel.

At W = 720 the bound is 2,944 cycles. In the run ``workload`` the worst line
ends 2,922 cycles after its ``sync_line``.

In vertical downscaling a line first produces its extra row, which spends
another 4*weff cycles in ``hscale`` before the output pass. The live row is
requested only after the extra row has passed through ``hscale``, so the fetch
start and part of the pipeline come twice. The last pixel of such a line leaves
within 8*W + 96 cycles of its ``sync_line``, below the line period of
8*W + 128 that the timing generator keeps in such a frame. In the run ``vdown``
(W = 128) the worst line ends 1,094 cycles after its ``sync_line``, against a
bound of 1,120.


Clocks and crossings
--------------------

``clk`` runs at 1.0 GHz and ``pclk`` at 200 MHz, asynchronous to each other.
Everything runs on ``clk`` except ``apb_regs``, the APB side of the
synchronisers and the coefficient macro's write port. Every crossing goes
through a ``sync_cell``, is qualified by one, or is the coefficient macro
itself.

.. list-table::
   :header-rows: 1
   :widths: 22 14 28 36

   * - Signal
     - Direction
     - Scheme
     - Why it is safe
   * - ``rst_n``, ``presetn``
     - pin to domain
     - ``reset_sync``, three flops
     - The pin reaches no logic but the first flop.
   * - commit request
     - pclk to clk
     - ``sync_cell``, four-phase handshake
     - One bit, held until acknowledged.
   * - commit acknowledge
     - clk to pclk
     - ``sync_cell``
     - One bit, held until the request falls.
   * - working registers
     - pclk to clk
     - qualified by the synchronised request
     - They are held while a commit is pending. An APB reset clears them two
       pclk cycles after the request, after the core has stopped sampling it.
   * - ``ACTIVE[3:0]``
     - clk to pclk
     - ``sync_cell`` for each bit
     - Each bit changes only at a shadow load and is used on its own.
   * - status events
     - clk to pclk
     - ``sync_cell`` on levels held 16 ``clk`` cycles high and at least 16 low
     - Events of one 32-cycle period merge into one level, which ``pclk`` at
       200 MHz samples at least three times, so no event is lost.
   * - core running (``CORE_RESET``)
     - clk to pclk
     - ``sync_cell``
     - One level, which stays low for 32 clk cycles after each core reset,
       longer than two periods of the slowest pclk, and then rises once.
   * - coefficient words
     - pclk to clk
     - two-clock macro, write port on pclk
     - A layer's words are written only while that layer is disabled in the
       working and the active configuration, so a read never meets a write of
       the same word.

The paths from the working registers to the shadow registers are bounded to
5 ns, one pclk period, because the last write of a working register comes at
least one pclk cycle before the commit request rises. Every other path between
the clocks, and each reset pin, ends at the first flop of a synchroniser and
is bounded to 1 ns.

The clock trees are built after placement. While the ``clk`` tree is built the
banks' clock pins are held back, and afterwards each one is joined to the leaf
net of the nearest register of its old clock net through a buffer of its own at
the macro pin, so that the leaf's registers carry neither the long wire nor the
macro's pin load. The tree builder holds register clock pins to 60 ps of slew.
In the sign-off run of commit 1594703, ``clk`` reaches its registers 424 ps
after the pin at the slow corner on average, with 38 ps of skew, ``pclk``
reaches its registers 237 ps after its pin, and the worst register clock pin
slew at the typical corner is 35 ps.

Clock gates
~~~~~~~~~~~

Clock gates sit in ``clock_gate`` wrappers, one for each layer and one for each
bank port. Each wrapper holds one ICGx1 cell, whose test enable is ``scan_en``,
so every gated clock runs while ``scan_en`` is high. With ``scan_en`` low a
gated clock pulses at a ``clk`` edge exactly when the gate's enable was high in
the cycle before that edge. The reset term lets a synchronous reset reach the
gated registers. A gate must not run otherwise, because a gated clock that
keeps running is a power fault even where no output changes.

Each macro clock pin has a gate of its own, because the macros draw clock power
at every edge whether or not they are enabled. A line bank macro's gate takes
``clk`` directly rather than the bank port's gated clock, and its enable is the
macro's chip enable. The coefficient macro's read gate takes ``clk`` and its
write gate takes ``pclk``. These gates have no reset term, because the macros
have no reset, and their test enable is also ``scan_en``.

.. list-table:: Clock gate enables
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Enabled in a cycle in which
   * - layer n
     - ``rst`` is high, layer n is enabled in the active configuration
       (``LAYER_CTRL(n).ENABLE``), the frame-start pulse has just reached the
       layer (one cycle), or the layer is busy
   * - bank port b
     - ``rst`` is high, bank b has an owner, a request for bank b is in the
       bank's arrival register, or a read of bank b is between its bank clock
       edge and its return
   * - line bank macro b
     - bank b's port grants a request (``ram_enable``, the macro's ``ce_in``)
   * - coefficient read
     - the slot owner's coefficient read is in the read register
       (``ram_enable`` in ``coef_store``, the macro's ``ren_in``)
   * - coefficient write
     - the second write of a coefficient word goes to the macro (``coef_wen``,
       the macro's ``wen_in``), in the ``pclk`` domain

A layer is busy while ``layer_input`` has a line request waiting at its port, a
requested line whose last beat it has not yet taken, a beat in its register or a
line to pad or drop, while ``hscale`` does its frame-start work, has a row in
progress or holds a pixel, or while ``vscale`` is out of its idle state or has a
row, a bank request or a pixel in flight. A layer is idle when it is not busy.
The frame-start work is the position of pixel 0, 13 cycles of shift and add,
followed for four-tap ``HMODE`` by the read of the first coefficient word. Every
layer does it after every frame start, enabled or not, and it ends within 32
cycles of the load cycle.

A request keeps its bank's clock running for three edges after it reaches the
arrival register: the grant with the bank clock edge, the output register, and
the clearing of the return. The layers abandon their requests in the third
frame-start cycle, so a bank that is returned to the pool at the frame start
has its clock stopped from the eighth cycle after the load cycle. A bank that is
returned when its window closes has nothing in flight, because the window's
last row completes only after its bank writes are granted.

Each fill takes the lowest-numbered free banks, so in a frame whose enabled
layers need K bank slots together (three for four-tap ``VMODE``, one for
bilinear, none for bypass), no bank numbered K or higher gets an owner. From
these rules, with ``scan_en`` low, a gate must keep the following timing.

.. list-table:: Clock gate timing with ``scan_en`` low
   :header-rows: 1
   :widths: 18 41 41

   * - Gate
     - Pulses at every edge
     - Does not pulse
   * - every layer and bank port gate
     - from the fifth edge after ``rst_n`` falls to the fourth edge after it
       rises
     - no other limit
   * - layer n
     - while layer n is enabled in the active configuration, from the load
       cycle to the next load cycle
     - while layer n is disabled in the active configuration and idle. After
       a frame start or a core reset, a disabled layer is idle from 32 cycles
       after the load cycle or after its ports reopen, and from 8 cycles
       after the last beat of the last line that it requested, until the next
       frame start, unless a line request is still waiting at its port
   * - bank port b
     - while bank b has an owner
     - while bank b has no owner and nothing is in flight for it, which
       includes every bank numbered K or higher from the eighth cycle after the
       load cycle to the next frame start, and every bank from the end of a core
       reset to the first frame start after it
   * - line bank macro b
     - at a ``clk`` edge after a cycle in which its enable was high
     - at every other ``clk`` edge, during a reset too
   * - coefficient read
     - at a ``clk`` edge after a cycle in which its enable was high
     - at every other ``clk`` edge, during a reset too
   * - coefficient write
     - at a ``pclk`` edge after a ``pclk`` cycle in which its enable was high
     - at every other ``pclk`` edge, during an APB reset too

The testbench's clock gate check covers both halves of this table for the
layer and bank port gates: the edges at which a gate must pulse and the cycles
in which it must not. From release 1.3 on it also checks that a bank port's
clock runs while ``bank_alloc`` gives the bank an owner. From release 1.4 on
the macro clock gates are ICGx2 cells, sized for the macro clock pin and its
wire, in ``macro_clock_gate`` wrappers. The clock gate check binds only to the
ICGx1 cell, so it does not count them, and a check of their own covers them.


Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins. Each goes through its own
``reset_sync``, a chain of three synchronous flops with two registered outputs:
``port_open``, which allows the domain's handshakes, and ``rst``, the
active-high synchronous reset of the domain. No functional register has an
asynchronous reset, because no ASAP7 scan flop has one. Assertion and release
are both synchronised, and the handshakes close one cycle before ``rst`` acts
and reopen in the cycle the logic leaves reset. No port therefore accepts a
transfer while the logic behind it is in reset. Every handshake output
(``layerN_tready``, ``layerN_req_valid``, ``out_tvalid`` and ``pready``) is
gated by its domain's ``port_open`` at the port. The cycle-by-cycle timing is
given in *Jericho-SCL Interface*, section "Resets at the ports".

A core reset (``rst_n`` alone) resets every ``clk`` register. The active
configuration is cleared, so every layer is disabled, the frame size is 0,
``BLEND_ORDER`` is 0xE4 and the background is 0, and nothing is composed until
a commit is loaded. A commit that is pending during the reset stays pending and
is loaded at the first frame start after it. The APB side sees the core leave
reset and sets the sticky ``STATUS.CORE_RESET``, so software knows to commit
again. The fetch units and post-processing are reset with the block, as
*Jericho-SCL Integration Notes*, section "Resets", requires.

An APB reset (``presetn`` alone) clears the commit request in its first cycle.
The working registers (frame and layer registers, ``BLEND_ORDER`` and
``BACKGROUND``) clear two ``pclk`` cycles later, from a delayed reset inside
``apb_regs``, and ``pready`` stays low until that delayed reset has ended too.
``STATUS`` and ``IRQ_ENABLE`` clear. The core goes on with its active
configuration, which is either the one it had or the committed one, never a
mixture. No reset clears the coefficient macro.

``test_mode`` = 1 forces ``rst`` low and ``port_open`` high after the registers,
so that shifting data through the reset synchronisers does not reset the logic.


Scan
----

The block has 8 scan chains. Chains 0 to 6 hold ``clk`` registers and chain 7
holds ``pclk`` registers, so no chain crosses a clock. In the shift mode both
clocks run at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. The RTL ties
``scan_out`` low and leaves ``scan_in`` unused. Every flop is swapped for its
scan twin after the floorplan, and the chains are stitched by location after a
first global placement. ``scan_en`` drives a buffer tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Clock
   * - 0
     - 1,899
     - ``clk``
   * - 1 to 6
     - 1,900
     - ``clk``
   * - 7
     - 734
     - ``pclk``

The 42 flops of the synchronisers (``sync_cell`` and ``reset_sync``) and the
macros are not on the chains.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 16 20

   * - Macro
     - Count
     - Use
     - Clocks
     - Size (um)
   * - ``fakeram_256x128``
     - ``NUM_BANKS``
     - line banks, one scaled row of up to 1,024 pixels each
     - ``clk``
     - 16.72 x 84.0
   * - ``fakeregfile_128x64``
     - 1
     - coefficients, bits 35:0 used
     - write ``pclk``, read ``clk``
     - 8.36 x 33.6

The macros are instantiated only inside ``line_bank_ram`` and ``coef_ram``. A
bank's read data is taken the cycle after the read, and only then, because the
kit model's output is unknown after a cycle with ``ce_in`` low. A write and a
read of one address in one cycle return the old data, which the bank schedule
never uses. The kit's behavioural model of the line bank merges writes by OR
and that of the register file has the wrong ports, so simulation uses a
corrected model of the line bank and the project's own model of the register
file. Both macros have only a typical timing view, so timing through them is
derated by 10% and every figure that rests on them is an estimate.


Floorplan
---------

Outline
~~~~~~~

The block is an L-shaped box with its north-east quarter cut out, where
post-processing sits. The die is a six-point polygon, so no row, cell, supply
strap or wire enters the notch. The core lies 1.08 um inside the die edge. The
outline script takes the width from the bank row and the height from the
netlist's cell area, as the sections "Bank row" and "Core area" derive them. At
seven banks the outline is frozen with the RTL at 264.00 x 237.60 um, so the
script only prints the size that it derives for a later netlist (264.00 x
239.76 um for the bounded-read RTL of commit 0b24bbf, whose cells grew by 1%).
The notch runs from
(132.00, 118.80) to the north-east corner, 25.0% of the box. Coordinates are in
um from the south-west corner.

The floorplan script fixes the macros and the pins. The logic has no placement
regions, and the placer puts it by its connections to them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Place
   * - coefficient macro
     - south-west corner at (2.0, 2.16), mirrored so that its pins face east
   * - line banks 0 to 6
     - south row at y 8.64, from x 58.0 (bank 0) to 212.3 (bank 6), in
       mirrored pairs whose pins face a shared 14 um channel
   * - ninth bank, if ``NUM_BANKS`` is 9
     - north-west quadrant at (60, H/2 + 8)
   * - pins
     - as *Jericho-SCL Integration Notes*, section "Outline and pins", gives
       them

Macros, channels and halos
~~~~~~~~~~~~~~~~~~~~~~~~~~

All signal pins of both macros lie on the macro's west side on M4. In each pair
of banks the western bank is mirrored (MY) so that both banks' pins face the
shared channel. Every macro has a 2 um halo, so the cell rows in a channel are
only 10 um long. Each macro's y is a multiple of 2.16 um, which is a row
boundary and also puts the macro's M4 pins on their tracks.

Bank row
~~~~~~~~

A pair of banks with its channel and outer halos is
2 x 16.72 + 14 + 2 x 2 = 51.44 um wide. The row starts at x 56, east of the
layer pipes' pins, and the script reserves four pair places, 205.76 um, so the
box is 2 x ceil((56 + 205.76 + 1.08) / 2) = 264 um wide at seven or eight
banks. Seven banks fill three pairs and the western place of the fourth, so the
row ends at x 231. The banks lie from y 8.64 to 92.64, which leaves a band of
rows about 26 um high between the bank row and the notch.

Core area
~~~~~~~~~

The outline script measures the netlist as the floorplan reads it. In the
floorplan run of commit 15fbab8 the cells take 8,953 um\ :sup:`2`. Each of the
14,033 flops that go on the chains is later swapped for a scan twin five sites
(0.27 um) wider, which adds 1,023 um\ :sup:`2`. Repair, hold buffers and the
clock tree are taken as 8% of these cells, and the macros take
7 x 16.72 x 84.0 + 8.36 x 33.6 = 10,112 um\ :sup:`2`. At the 46% target, less
half a point for taps and end caps, the core needs
(9,976 x 1.08 + 10,112) / 0.455 = 45,903 um\ :sup:`2`.

With W = 264 um and the 1.08 um margin, the L-shaped core has
0.75 x W x H - 2.16 x H - 2.16 x 261.84 um\ :sup:`2`. That gives H = 237.28 um,
which is rounded up to the 2.16 um row pitch, 237.60 um. The core is then
261.84 x 235.44 - 132.00 x 118.80 = 45,966 um\ :sup:`2`. Utilisation counts
cells, taps and macros over the L-shaped core. It is 45.2% after placement
(20,774 um\ :sup:`2`) and 47.4% after repair on the routed block.

Power grid
~~~~~~~~~~

Cells take power from rails on M1 and M2. Vertical M9 straps, 0.8 um wide with
one strap of each net every 4 um, feed the rails through single-cut stacks of
minimum-width metal, and they are the block's supply pins. The stacks leave
most M3 to M8 tracks under the straps free. Over the macros, M5 stripes on the
macros' M4 supply pins join horizontal M8 straps of the same width and pitch,
which connect to the M9 straps.

The plan's mesh on M8 and M9 exists only over the macros. Over the core the M8
straps were left out, because with them the grid generator dropped the stacks
from the rails beside each M8 strap to M9.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry only power.
The macros obstruct M1 to M4, so wires that cross the bank row use M5 to M7.

Bus wires across the centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel of the second pair straddles x = 132, so with seven banks four
banks lie east of it: the eastern bank of that pair, the third pair and the
seventh bank. Across x = 132 run the write data of four layers
(4 x 128 = 512 wires east), the read data of the four eastern banks
(4 x 128 = 512 wires west) and about 130 request and return wires, about 1,150
in all. They cross below the notch, in y 0 to 118.8. M6 gives
118.8 / 0.064 = 1,856 tracks there, and M4 outside the macros (y 0 to 8.64 and
92.64 to 118.8) gives another 34.8 / 0.048 = 725. The buses take less than half
of these horizontal tracks, and the rest is left for the bank ports' own
wiring. Over the banks themselves only M6 runs east and west, with
84 / 0.064 = 1,312 tracks.

Arbitration stage
~~~~~~~~~~~~~~~~~

The stage from the arrival register (t1) to the bank clock edge (t2) has one
1,000 ps cycle. The setup uncertainty takes 30 ps, the arrival register's clock
to output about 90 ps (RVT at the slow corner) and the macro's setup 55 ps
(50 ps in its typical view plus the 10% derate), which leaves about 825 ps. The
grant among eight requesters takes about six gate levels and the address,
enable and data select about three more, about 500 ps at 55 ps a level. That
leaves about 330 ps for the wire from the shared write-data registers to the
farthest bank pin, about 200 um on M6. Any further logic in this stage must
come out of that wire budget. The measured slack is given in the section
"Targets".

Drop on the supply
~~~~~~~~~~~~~~~~~~

The specification's limit is 3% of the supply on each rail, 19 mV at 0.63 V.
Most of the drop is in the M1 and M2 rails, so the M9 straps are placed every
4 um for each net to keep the rail runs between stacks short. The flow's own
estimate on the routed block of commit 15fbab8, at its power estimate of
140 mW, is 1.45% on ``VDD`` and 1.26% on ``VSS``. The sign-off drop check,
which takes the workload's power with 1.2 mW for each bank and 0.5 mW for the
coefficient macro, found 0.54% (3.8 mV) on the worst rail at 53.4 mW on the
block of commit 1594703.


Size and NUM_BANKS
------------------

``NUM_BANKS`` was set from the first synthesis, which counted 73,247 cells at
eight banks (commit 89250f1, *First synthesis and the bank count*). Each bank
costs about 1,300 cells, so the count cannot reach 50,000 through
``NUM_BANKS``. Seven banks, the fewest that the workload of requirement 2
needs, give the count nearest 50,000 that the rule of 7 to 9 allows.

After an area pass on the scalers, the flat synthesis of commit 15fbab8 at
seven banks gives 60,148 cells and 14,075 registers, with 18,860 um\ :sup:`2`
of cells and macros at the synthesis estimate. 91.7% of the cells are RVT,
5.5% LVT and 2.9% SLVT. The block stays about 20% over the planned 50,000
cells, because the two filters are larger than planned. The hierarchical build
of the same commit (``make synth-modules``) splits the count as follows. Logic
is optimised across module borders there, so its total differs slightly from
the flat count.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part (7 banks)
     - Cells
     - Plan
   * - ``hscale``, 4 instances
     - 16,740
     - 10,000
   * - ``vscale``, 4 instances
     - 15,682
     - 12,000
   * - ``layer_input`` and ``layer_pipe``, 4 instances each
     - 3,426
     - 6,000
   * - ``bank_port``, ``line_bank_ram`` and ``tap_return``
     - 11,771
     - 10,500
   * - ``bank_row`` (shared write data)
     - 1,556
     - 1,000
   * - ``blender`` and ``out_stream``
     - 3,786
     - 4,500
   * - ``apb_regs``, ``shadow_regs``, synchronisers and reset synchronisers
     - 3,877
     - 5,500
   * - ``coef_store``, ``coef_ram``, ``bank_alloc`` and ``frame_ctrl``
     - 1,753
     - 1,800
   * - top module, ``scaler_array`` and clock gates
     - 2,202
     -
   * - total
     - 60,793
     - 51,300

Scan twins, hold buffers, the clock tree and repair come on top in layout.


Targets
-------

The targets of the block's requirements, items 4 and 8, are timed at SS,
0.63 V and 100 C, with hold also at FF. The input and output delays at the
ports are listed in *Jericho-SCL Integration Notes*, section "Port budgets".
The results of release 1.0 come from its final whole sign-off run on the
database of commit 16b5352, and those of release 1.2 from the whole run of its
own configuration on the ECO's database of commit 42a8a65, which passed every
check. Release 1.0's run passed every check but the mutation check. Release
1.1's figures are in the run record *Blend-mode ECO*. Release 1.3, the speed
grade of the section "1.1 GHz speed grade", has a 909 ps core clock and
otherwise the same targets, and its figures come from the whole run of its own
configuration (run record *Release 1.3, the 1.1 GHz speed grade*). Release
1.4, the power and area recovery of the section "Power and area recovery", has
release 1.2's targets and two goals of its own, and its figures come from the
whole run of its own configuration (run record *Release 1.4, power and area
recovery*). Release 1.5, the metal-only revision of the section "Metal-only
revision", has release 1.4's targets and goals, and goals of its own on the
size of the change, and its figures are in that section's results.

.. list-table::
   :header-rows: 1
   :widths: 13 14 15 14 14 15 15

   * - Target
     - Value
     - Where measured
     - Release 1.0
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - core clock ``clk``
     - 1.0 GHz, uncertainty 30 ps setup and 8 ps hold
     - sign-off checks ``slack``, ``sdc`` and ``corners``
     - +30.1 ps worst setup (SS), +17.8 ps worst hold (FF)
     - +28.2 ps worst setup (SS), +17.1 ps worst hold (FF)
     - at 1.1 GHz: +37.6 ps worst setup (SS), +17.9 ps worst hold (FF)
     - +57.7 ps worst setup (SS), +12.7 ps worst hold (FF)
   * - APB clock ``pclk``
     - 200 MHz, asynchronous, uncertainty 150 ps setup and 8 ps hold
     - sign-off checks ``slack``, ``sdc``, ``crossings`` and ``constrained``
     - pass
     - pass
     - pass
     - pass
   * - modes
     - functional, and scan shift at 100 MHz
     - sign-off check ``slack`` in both modes, and the project's scan shift
       simulation through every chain of the final netlist
     - both modes pass ``slack``; scan shift passes through all 8 chains
     - both modes pass ``slack``; scan shift passes through all 8 chains
     - both modes pass ``slack``; scan shift passes through all 8 chains
     - both modes pass ``slack``; scan shift passes through all 8 chains
   * - port budgets
     - the specification's limits
     - sign-off check ``sdc``
     - pass
     - pass
     - pass
     - pass
   * - utilisation
     - 46%
     - the project's floorplan check on the placed design (cells, taps and
       macros over the L-shaped core)
     - 45.3% placed
     - 47.2% placed
     - 45.5% placed
     - 45.5% placed, with 47 spare groups
   * - SLVT share
     - at most 32% of cells
     - the project's SLVT script on the final netlist
     - 2.77%
     - 2.78%
     - 4.59%
     - 4.20%
   * - static drop on each rail
     - 3%, with 1.2 mW for each bank and 0.5 mW for the coefficient macro
     - sign-off check ``ir``
     - 0.58% (4.06 mV) on the worst rail at 52.7 mW
     - 0.58% (4.06 mV) on the worst rail at 52.8 mW
     - 0.53% (3.74 mV) on the worst rail at 58.8 mW, with 1.32 mW for each
       bank and 0.55 mW for the coefficient macro
     - 0.50% (3.53 mV) on the worst rail at 38.6 mW
   * - setup slack on each bank's crossbar paths after routing
     - none negative
     - the project's crossbar slack script on the final database, with the
       views' parasitics at the slow corner
     - at least 39.4 ps on every bank (bank 4 worst)
     - at least 49.1 ps on every bank (bank 4 worst), with the views'
       parasitics extracted as sign-off extracts them
     - at least 42.0 ps on every bank (bank 6 worst), likewise
     - at least 99.9 ps on every bank (bank 4 worst), with the views'
       parasitics extracted as sign-off extracts them
   * - throughput run of requirement 2
     - at most 4.0 cycles per pixel, every line within 4*W + 64 cycles
     - sign-off goal ``bench_cycles_per_pixel`` from the run
       ``test=workload`` on the RTL, and the same run on the final netlist
       (sign-off check ``gatesim`` and the project's netlist workload script)
     - 4.0 on the RTL and on the final netlist, goal passed
     - 4.0 on the RTL (also with two layers premultiplied and one opaque) and on the final netlist, goal passed
     - 4.0 on the RTL and on the final netlist at 909 ps, goal passed
     - 4.0 on the RTL and on the final netlist, goal passed

Verification
------------

The testbench runs of *Testbench cases* pass on the RTL, and the RTL checks
below were run on it. The project's checks of the layout are listed in the
section "Targets".

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Check
     - Bar
     - Result
   * - the 12 testbench runs on the RTL
     - every run passes
     - pass, in about 3.5 s, with 4.0 cycles per pixel in ``workload``
   * - line and branch coverage
     - 90% each
     - pass
   * - mutation check over all modules
     - 26 of 30 mutants caught
     - open, 24 of 30 caught (*Mutation runs*)
   * - mutation check in the control logic
     - 14 of 20 mutants caught
     - pass, 16 of 20 caught
   * - four-state check after reset (``make xcheck``)
     - no unknown control output
     - pass


Release 1.1
-----------

Release 1.1 adds a blend mode to each layer, in bits 5:4 of ``LAYER_CTRL(n)``.
The working field is held in ``apb_regs`` and the active one in
``shadow_regs``, in registers separate from those of release 1.0, and the
active modes drive the blender. The changes to the blender are those of the
section "Blend datapath". The ports, the throughput, the latency, the floorplan
and every other register are unchanged.

Coverage is the reset value and blends exactly as in release 1.0. Every release
1.0 configuration that writes 0 to bits 5:4 of ``LAYER_CTRL(n)`` therefore
composes the same output. Note that these bits read 0 in release 1.0 and now
read back as written.

Release 1.1 is made as an ECO on the routed release 1.0 database. The release
1.0 RTL, testbench and scripts stay as they are, and the build still makes the
release 1.0 database from them. The change is a patch in ``eco/`` that the
build applies to a copy of the sources under ``build/``. The patched RTL is
synthesized, and the fan-in cones of the changed registers are brought from
that netlist into the routed database by instance name. The new cells are
placed with every unchanged cell locked, and the changed nets are routed
incrementally. Release 1.1 is signed off with a separate configuration under
the same limits.

The figures in the sections "Size and NUM_BANKS" and "Verification" are
those of release 1.0, and the section "Targets" gives releases 1.0, 1.2, 1.3
and 1.4. Release 1.5 keeps release 1.4's figures but those that the section
"Metal-only revision" gives. The current release 1.6 was laid out again, and
the section "Port fault release" gives its figures.

Release 1.2
-----------

Release 1.2 has the function, registers and ports of release 1.1 and is made
the same way, on the same release 1.0 database. The ECO keeps the release's
cells wherever the new netlist's function is proved equal, repairs only new
cells and the nets that the change reroutes, and repairs the new paths to
25 ps. The views' parasitics are extracted from the final DEF as sign-off
extracts them. The testbench checks every clock gate against the rule of the
section "Clock gates" in a bench of its own.

1.1 GHz speed grade
-------------------

Release 1.3 is a faster speed grade of release 1.2. It has release 1.2's
function, registers, outline, pins, pin order and macros, and runs its core
clock at 1.1 GHz (909 ps), with every other target of the section "Targets"
unchanged. It is not an ECO. The build applies release 1.2's patches and one
constraint patch, which sets the 909 ps period and the one-period bounds of the
crossings to 909 ps, to a copy of the sources, and runs synthesis and the whole
layout flow again in a build folder of its own. Macros and cells may move
inside the outline. Releases 1.0 and 1.2 are still built as released.

Path classes at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

The table times release 1.2's routed database with the grade's functional
constraints at SS, on the router's parasitics (``make grade-classes``, run on
release 1.2's database). It shows what a faster clock alone does to the
released netlist. The first synthesis of the patched RTL at 909 ps
(61,490 cells, 4.9% SLVT, against 60,754 cells and 2.8% SLVT at 1,000 ps)
estimates the clock met with 4 ps to spare. Its worst estimated paths are the
scalers' products, and the blender's are no longer among them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Class
     - Slack at 909 ps on release 1.2
     - Cause
     - Planned fix, first one first
   * - blender source and destination products
     - -75.2 ps (``source_factor[3]`` to ``source_product[14]``, 921 ps of
       data, and 902 ps from ``blend[4]`` to ``dest_product[14]``)
     - the factor's select drives 17 and 19 partial-product gates ahead of a
       chain of nine full adders, mapped for 1,000 ps, and the capture
       register is clocked 42 ps before the launch register
     - synthesis at 909 ps with all three Vt; then sizing and Vt swap in
       placement and repair, within the 32% SLVT share; then the tree's 30 ps
       skew bound at the capture register; RTL last
   * - scalers' products
     - -64.6 ps
     - a vertical product's chain of full adders, mapped for 1,000 ps
     - as for the blender
   * - crossbar, banks 4 and 5
     - -51.6 and -49.5 ps (49.1 and 54.6 ps at 1,000 ps on sign-off's
       extraction)
     - wire from the shared write-data registers to the banks east of the
       centre, in the stage of the section "Arbitration stage"
     - timing-driven placement and repair at 909 ps, macros where they are;
       then moving the eastern banks west inside the outline (51.6 ps is
       about 31 um of wire); then later bank clocks (useful skew on the banks'
       own clock buffers, recorded), since the read side of each bank has over
       300 ps to spare, once hold at FF on those banks' inputs is seen to
       allow it; RTL last
   * - input ports (400 ps budget and 30 ps uncertainty, 479 ps left)
     - +47.4 ps
     - the port logic of the layer inputs
     - none planned. The port registers stay on the tree's mean arrival, and
       the ports are timed again after the tree is built.
   * - output ports
     - +101.6 ps
     -
     - none planned
   * - line bank reads, coefficient reads and writes (typical views, 10%
       derate)
     - +416.3, +364.7 and +467.2 ps
     -
     - none planned
   * - hold at FF
     - +17.2 ps (functional mode)
     - hold repair at a 15 ps margin
     - repair at the same margin in both modes

The arbitration stage of the section "Arbitration stage" has 909 - 30 - 90 -
55 = 734 ps at the grade's clock. With the same estimate of 500 ps for the
grant and the select, about 234 ps are left for the wire to the farthest bank
pin, about 140 um on M6 at the estimate's rate, against the 200 um that the
section gives for the farthest bank pin. The estimate of 55 ps a gate level is taken at
RVT. Placement and repair at 909 ps must therefore close the far banks with
faster cells on the grant and select, and the table's order of fixes keeps the
RTL's one-cycle grant (requirement 6) for last.

The table's slacks rest on the router's parasitics, on which banks 4 and 5
read 9.7 and 13.1 ps worse than the 1,000 ps figures on sign-off's extraction
less 91 ps. The grade is accepted on sign-off's extraction: sign-off's timing
checks, and the crossbar slack of every bank on the views' parasitics, which
are extracted as sign-off extracts them. The workload run of requirement 2 is
repeated on the grade's final netlist at 909 ps whether or not the RTL changes.
The drop on the supply is checked again with the workload's power at 909 ps
and 1.32 mW for each bank and 0.55 mW for the coefficient macro. Scaling
release 1.2's 52.8 mW to the faster clock gives about 58 mW and about 0.64%
on the worst rail, before any added leakage of faster cells.

Fixes are taken in this order: synthesis at the grade's clock, sizing and
Vt swap where the paths are (not a global Vt setting), placement and macro
positions inside the outline, the clock tree (any useful skew recorded, with
the port registers kept on the mean arrival), and the RTL last. An RTL change
needs a report that shows that the implementation cannot close its class. It
is a patch of its own in ``eco/``, applied after the RTL patch, and the
released testbench must pass on it unchanged, with 4.0 cycles a pixel and the
grant and tap-read bounds of requirement 6.

The first step was enough. Synthesized at 909 ps and laid out by release 1.0's
settings, the grade meets its clock after routing with +37.6 ps of setup and
+17.9 ps of hold at sign-off, and every bank's crossbar keeps at least 42.0 ps.
The banks stay in place, no useful skew was added and the RTL is unchanged.
The section "Targets" gives the grade's figures beside release 1.2's.


Power and area recovery
-----------------------

Release 1.4 is release 1.2's function at 1.0 GHz, on release 1.2's outline,
pins and pin order, implemented again from the RTL with less power at the
workload of requirement 2, no more cell area, and spare cells for a later
metal-only fix. Every target of the section "Targets" stays as it is. The build
applies release 1.2's patches and one RTL patch of its own (``eco/rtl_lp.patch``)
to a copy of the sources, and runs synthesis and the whole layout flow in
``build/lp`` (``make lp``). Releases 1.0, 1.2 and 1.3 are still built as
released. Release 1.4 has two goals of its own: at most 42.0 mW at the workload,
measured as release 1.2's 52.8 mW was, and at most 11,399 um\ :sup:`2` of cell
area with the spare cells counted (release 1.2 has 11,399.3 um\ :sup:`2`).

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

The table splits release 1.2's power at the workload by group. It comes from
sign-off's power check on release 1.2's final database (run with ``--only
power,ir``) and ``scripts/power_groups.py``, which sums the check's
per-instance figures and takes each macro clock pin's share from the Liberty
energy (1.345 pJ an edge) and the pin's toggle rate in the run. The groups add
up to the check's 52.82 mW. Sign-off adds the specification's macro power
(1.2 mW for each line bank, 0.5 mW for the coefficient macro) to every run, so
8.9 mW cannot be recovered. Leakage at SS comes from
``scripts/leakage_corner.tcl`` on the final netlist.

.. list-table:: Release 1.2 at the workload, TT
   :header-rows: 1
   :widths: 46 18 36

   * - Group
     - Power
     - Note
   * - line bank clock pins, 7 macros
     - 13.52 mW
     - 1.93 mW each, clocked on 71.8% of cycles by the bank port gates
   * - coefficient macro clock pins
     - 3.23 mW
     - ``rclk`` free-running (2.69 mW), ``wclk`` on ``pclk`` (0.54 mW)
   * - macros, other pins
     - 1.10 mW
     - mostly the macros' leakage
   * - macro power of the specification
     - 8.90 mW
     - fixed
   * - clock tree (buffers, gates, clock nets)
     - 7.12 mW
     - 608 buffers and gates
   * - registers
     - 15.15 mW
     - 14,106 flip-flops, mostly their clock pins
   * - other logic
     - 3.80 mW
     -
   * - total
     - 52.82 mW
     - leakage 1.09 mW at TT and 1.37 mW at SS, of which 1.03 mW is the
       macros' single view

By instance, the eight macros lead (without the specification's macro power):
the coefficient macro with 3.40 mW and each line bank with 2.06 to 2.07 mW.
The largest standard cells are the BUFx12 clock buffers at up to 0.024 mW
each. The check's per-instance table (``power/instances.tsv`` of the run)
gives every instance.

The macro clock pins take 16.75 mW, a third of the total, because the kit's
Liberty charges every edge whether or not the chip enable is high. The workload
accesses the line banks in 6.5% of the cycles that they are clocked and the
coefficient macro's read port in 53% of cycles (counted in the RTL run of the
workload: 13,715 bank accesses against 209,638 bank clock pulses, 22,231
coefficient reads in 41,707 cycles and 97 writes in 8,341 ``pclk`` cycles).

Cells and hold buffers of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing repair adds about 17,000 cells to release 1.2's synthesized netlist.
``scripts/hold_buffers.py`` sorts the cells that the final netlist has and the
synthesized one lacks by the step that named them (``hold*`` for hold repair,
``rebuffer*``, ``input*``, ``output*`` and ``load_slew*`` for design and setup
repair, ``clkbuf*`` for the tree), and follows each hold buffer's chain to the
pins where it ends. Release 1.2 kept release 1.0's cells, so its counts are
release 1.0's with the ECO's few added.

.. list-table:: Cells added by repair in release 1.2
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - Cells
     - Area
   * - hold buffers and delay cells
     - 8,401
     - 673.4 um\ :sup:`2`
   * - other repair buffers and inverters
     - 7,516
     - 520.8 um\ :sup:`2`
   * - clock tree buffers and gates
     - 626
     - 123.9 um\ :sup:`2`
   * - tie cells
     - 102
     - 4.5 um\ :sup:`2`

.. list-table:: Hold buffers of release 1.2 by the pins where their chains end
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Cells
     - Note
   * - line bank macro inputs
     - 1,508
     - 38 to 78 a bank on banks 0 to 3, 403 to 447 on banks 4 to 6
   * - coefficient macro inputs
     - 21
     -
   * - scan hops (chains that end on an ``SI`` pin)
     - 3,895
     - shift mode, repaired with the functional mode
   * - ``scan_en`` tree
     - 1
     -
   * - other (flip-flop ``D`` pins, logic inputs, ports)
     - 2,976
     - includes chains that end on a gate ahead of a macro pin

Each line bank macro's clock pin hangs on a buffer of its own on the leaf of
the nearest register (run record *Clock tree insertion delay*), so
at SS it arrives 71 to 105 ps after its bank's arrival registers, which
arrive at 323 to 332 ps. The macro needs 50 ps of hold at every input, so the
lateness is paid in hold buffers: banks 4 to 6, 95 to 105 ps late, carry about
three buffers on each of their 138 inputs, while banks 0 to 3 carry less than
one. The same lateness gives the crossbar's paths into the macro time, and
banks 4 and 5 use it: their worst setup at the macro pins is 49.0 and 54.8 ps,
and would be about 9.5 and 17.2 ps with the macro clocked with its bank's
registers. The other banks keep 84 to 170 ps without it.

Plan
~~~~

The fixes are taken in this order, and each is judged at placement or after
the tree, before routing.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Fix
     - What is done
     - Expected gain
   * - macro clocks gated by access
     - An RTL patch gives each macro clock pin a gate of its own (section
       "Clock gates"): a line bank macro is clocked after a cycle in which its
       chip enable was high, the coefficient macro's read port after a read and
       its write port after a write. The gates take ``clk`` or ``pclk``
       directly. The bank port registers stay on their owner gates.
     - macro clock pins from 16.75 to about 2.3 mW, so about 38 mW in all
   * - macro clock arrival
     - A target for each bank macro's clock pin against the mean arrival of its
       bank port's registers at SS: 55 ps for banks 0 to 3 and 6, 89 ps for
       bank 4 and 84 ps for bank 5 (late arrivals as the clock report gives
       them, about 50 ps more than the lateness inside a timed path, which
       carries the derates). Each target is the earliest clock that leaves
       40 ps of setup at the macro pins by release 1.2's paths. After the tree,
       buffers are added between the macro's gate and its clock pin until the
       target is reached within 5 ps. The arrival, the setup slack at the macro
       pins and at the macro gate's enable, the hold at FF and the macro
       inputs' hold buffers are recorded for each bank as intended skew, and
       the targets are set again once if a bank misses 40 ps of setup.
     - at most about 1,000 fewer hold buffers (80 um\ :sup:`2`), if banks 0 to 3
       and 6 lose every macro hold buffer
   * - clock tree
     - Release 1.3's tree grew to 795 buffers and gates and 9 to 12 levels for
       two reasons that compound: the tree builder takes its leaf slew aim from
       the period (37.5 ps at 1,000 ps, 33.1 ps at 909 ps), and release 1.3's
       placement needs one more level and 141 more buffers at the same aim,
       with its clock gates one to three levels deeper. Release 1.4 runs at
       1,000 ps with release 1.0's tree settings (LVT BUFx12, BUFx8 and BUFx4,
       30 ps skew bound, 60 ps sink slew, clock wires estimated on M5). The
       macro clock pins hang on their own gates, which the placer puts beside
       the macros, instead of on buffers at register leaves. Levels by sink
       class are counted after the tree with ``scripts/clock_levels.py``.
     - 7 to 8 levels to the registers, about 600 buffers and gates, clock tree
       power near release 1.2's 7.1 mW
   * - hold repair by class
     - With the macro clocks at their targets, hold is repaired after the tree
       at the 15 ps margin in both modes. The scan hops keep release 1.0's
       stitching by location. Cell area by class is read after the tree. If
       the area goal is missed there, the hold margin drops to 10 ps, since the
       constraints carry 8 ps of hold uncertainty and releases 1.0 to 1.3
       ended 17 to 18 ps above zero with 15 ps.
     - the macro classes fall, the scan hops and the other class stay near
       release 1.2's
   * - sizing and Vt recovery
     - After the repair that follows the tree, before routing, cells on paths
       with slack are sized down and moved to a higher Vt while 40 ps of setup
       slack is kept, and hold is repaired again. The SLVT share stays under
       32%. Leakage is reported at TT and SS.
     - a few tens of um\ :sup:`2` of area and a part of the 0.06 mW of cell
       leakage at TT
   * - spare cells
     - See below.
     - costs about 38 um\ :sup:`2`

Power is measured by sign-off's power check, whose activity comes from the
workload run on the final netlist, so the gated clocks and any buffers behind
them carry their simulated toggles. The macros' share rests on their single
Liberty view and the specification's macro power, so the figure is an
estimate. Each macro gate's test enable is ``scan_en``, as for every gate, so
the macros are clocked during scan shift, which sign-off times in the shift
mode.

The RTL patch keeps every register, the grant in the cycle of arrival and the
tap read within four cycles of the request register (requirement 6). The
released testbench must pass on it unchanged with 4.0 cycles a pixel. A
line bank macro's read data is taken by the output register at the edge after
the read, while the macro is not clocked again until its next access.

Spare cells
~~~~~~~~~~~

Spare cells are placed in groups after global placement, once the scan chains
are stitched, so that they join no chain. A group is seeded at the centroid of
the logic in each 40 um square of the core that holds at least 50 cells, and
one more group is added at every logic cell that is still more than 28 um from
a group, so that every logic cell has a group within 30 um. Each group holds
the following RVT cells, named ``spare_NN_KIND`` (for example
``spare_07_aoi21``) so that a fix can find them.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 30 40

   * - Kind
     - Cell
     - Count
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 1 each
   * - inverter
     - INVx1
     - 2
   * - AOI, OAI
     - AOI21x1, OAI21x1
     - 1 each
   * - XOR
     - XOR2x1
     - 1
   * - buffer
     - BUFx2
     - 1
   * - flip-flop
     - DFFHQNx1
     - 1
   * - tie-low for the inputs
     - TIELOx1
     - 1

Every input, the flip-flop's clock and data included, is tied to the group's
own tie-low net ``spare_NN_low``, and every output is left open. The gates are
marked dont-touch so that repair leaves them alone. The flip-flop is not,
because a dont-touch flip-flop stops the tree builder. The groups count in the
cell area, about 1.08 um\ :sup:`2` each. ``make lp-spares`` checks the final
DEF: every group complete, every spare pin on its own tie net, and no logic cell
more than 30 um from a group. The integration notes, section "Release 1.4",
list where the groups are.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

Release 1.4 is synthesized at the slow corner at 1,000 ps and laid out with
release 1.0's settings, the spare cells, the macro clock targets and the
recovery steps above, with a database after each stage. The review of this
plan is in *Jericho-SCL Design Review*, rows P1 to P10. Placed timing at SS,
with scan flip-flops, clock gates, OCV and uncertainty in, must be within 5%
of the period (50 ps) before routing. The ECO stage on the routed database
fixes what is left. A second layout of the same netlist with another global placement seed and
another detailed routing seed, on four threads (``make lp-alt``), shows that
the timing does not rest on one run's placement and routing. Four threads
alone gave a placement identical to that of eight.

Release 1.4 is signed off with its own configuration under the
specification's limits, with the two goals, release 1.2's planted faults and
three of its own (a bank macro clock that runs with no access, one held off
at reads and one held off at writes). The clock gate access check runs in the
gate bench beside the released clock gate check and the owner check.

Results
~~~~~~~

The table gives release 1.4's figures beside release 1.2's. Release 1.4's come
from the whole run of its configuration in a clean clone of commit e8f9649,
which gave ``SIGNOFF PASS`` with both goals met, and from its own checks
(``make lp-own-checks``, ``make lp-clock-report``). Release 1.2's come from
its recorded run and from the analysis runs named above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.4
   * - power at the workload, TT (goal at most 42.0 mW)
     - 52.82 mW
     - 38.60 mW
   * - macro clock pins, other macro pins, macro power of the specification
     - 16.75, 1.10 and 8.90 mW
     - 2.32, 1.08 and 8.90 mW
   * - clock tree, registers, other logic
     - 7.12, 15.15 and 3.80 mW
     - 7.41, 15.15 and 3.74 mW
   * - leakage at TT, at SS
     - 1.09 mW, 1.37 mW
     - 1.10 mW, 1.44 mW
   * - cell area (goal at most 11,399 um\ :sup:`2`)
     - 11,399.3 um\ :sup:`2`
     - 11,265.4 um\ :sup:`2`, 50.7 of it spare cells
   * - cells at synthesis, after routing (fill, decap and taps aside)
     - 60,746, 77,000
     - 60,790, 75,538
   * - hold buffers: line bank inputs, coefficient inputs, scan hops, other
     - 8,401: 1,508, 21, 3,895, 2,977
     - 5,951: 401, 12, 3,076, 2,462
   * - spare cells
     - none
     - 47 groups, 470 cells, every cell within 27.3 um of a group
   * - setup at SS, hold at FF, functional mode
     - +28.2 ps, +17.1 ps
     - +57.7 ps, +12.7 ps
   * - setup at SS, hold at FF, shift mode
     - +827.6 ps, +17.1 ps
     - +849.3 ps, +12.7 ps
   * - skew, ``clk`` insertion at SS (registers), ``clk`` buffers and gates
     - 27.5 ps, 276.2 to 316.3 ps, 608
     - 26.6 ps, 323.5 to 361.4 ps, 701
   * - bank macro clocks against their bank's registers at SS
     - +71 to +105 ps (a buffer at a register leaf)
     - +64 to +70 ps (gate and one buffer)
   * - crossbar setup slack by bank, 0 to 6, sign-off's extraction
     - 120.0, 139.8, 121.2, 182.8, 49.1, 54.6, 141.4 ps
     - 152.0, 117.1, 116.4, 177.4, 99.9, 137.5, 143.6 ps
   * - requirement 2 on the final netlist
     - 4.0 cycles a pixel
     - 4.0 cycles a pixel
   * - SLVT share, utilisation placed
     - 2.78%, 47.2%
     - 4.20%, 45.5%
   * - static drop, worst rail
     - 0.58% (4.06 mV)
     - 0.50% (3.53 mV)
   * - DRC, LVS
     - 0 beyond stock, clean
     - 0 beyond stock, clean

Release 1.3's drop (0.53%) was lower than release 1.2's at 11% more power
because release 1.2's worst point is one clock trunk buffer of release 1.0's
tree at the end of a row beside a macro, where the M1 rail is fed from one
side only. Release 1.3's tree has no buffer there, and its worst point is the
coefficient macro's single supply node, which rose with that macro's power.
Every figure that scales with power rose in release 1.3: the average drop by
13% and the number of nodes below 0.697 V from 8 to 25.

Two points of the plan were not reached. The tree has 701 ``clk`` buffers and
gates and 9 to 12 levels to the sinks where about 600 and 7 to 8 were
expected, because a fresh placement needs one more level at the same slew aim,
as release 1.3's placement did at 1,000 ps. The first layout took the targets of the plan
(+55, +89 and +84 ps). It left 49.7 ps or more of setup at every bank's macro
pins, so the second lowered every target to +35 ps. That target could not be
met with one buffer as the step: from its gate alone each macro is clocked 3
to 9 ps before its bank's registers, which would leave bank 3 about -15 ps at
its macro pins before repair, and one buffer moves it to +64 to +70 ps. The
rule of 40 ps of setup therefore kept one buffer on every bank. The recovery
step after the tree (at a 40 ps, then a 15 ps margin) changed no cell, because
the repair before it already sizes every cell for slack and area together, so
leakage at SS rose by 5% with the faster cells that the repair chose.

Metal-only revision
-------------------

Release 1.5 adds a read-only ``REVISION`` register at offset 0x01C to release
1.4. It reads 0x0000_0105 (major release 1 in bits 15:8, minor release 5 in
bits 7:0), a write to it is ignored with ``pslverr`` low, and neither reset
changes what it reads. The change is made in the metal layers of release 1.4's
final routed database with release 1.4's spare cells, as a fix after the base
layers are fabricated would be. Every cell of release 1.4, fill and taps
included, keeps its master, its place and its Vt, and every target of the
section "Targets" stays as it is. The build is ``make revision`` in
``build/revision``.

RTL change
~~~~~~~~~~

``eco/rtl_revision.patch`` is applied after ``eco/rtl.patch`` and
``eco/rtl_lp.patch``. It adds word 7 of the low register block to the read
decode of ``apb_regs`` with the constant ``{16'd0, 8'd1, 8'd5}``. ``prdata`` is
already a register loaded at the end of the setup phase, so the constant needs
no storage of its own: bits 0, 2 and 8 of ``prdata`` load a 1 when the captured
address is 0x01C, and every other bit loads 0 there as before. Writes need no
change, because no write decode or error term has ever matched word 7.
``prdata`` loads the read value in the setup phase of every access, writes
included, and that load takes priority over a reset, as in release 1.4. A reset
with no access in its setup phase clears ``prdata``, and the first read after
it captures the constant.

Netlist change
~~~~~~~~~~~~~~

Release 1.4's final netlist already holds the terms that the new function
needs. ``scripts/revision_taps.py`` (``make revision-taps``) evaluates every
net in the fan-in of the ``prdata`` registers from the cells' Liberty functions
over all 524,288 values of 19 inputs (``paddr``, ``psel``, ``penable``,
``pwrite``, ``test_mode`` and the three APB reset registers), and finds:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Net
     - Driver
     - Function
   * - ``_050165_``
     - ``_097551_`` (INVx1)
     - setup-phase capture of the low block (``capture`` and ``low_block``)
   * - ``_028634_``
     - ``_077095_`` (OR4x1)
     - low exactly when ``paddr[6:2]`` is 7
   * - ``_056345_``
     - ``_103337_`` (OA332x1)
     - complement of ``prdata[0]``'s next state
   * - ``_056408_``
     - ``_103395_`` (AO32x1)
     - ``prdata[2]``'s next state, on its D pin
   * - ``_056698_``
     - ``_103677_`` (INVx1)
     - ``prdata[8]``'s next state, on its D pin

The select of word 7 is therefore ``_050165_`` AND NOT ``_028634_``. Because
release 1.4 reads 0 at word 7, each old next state is 0 whenever the select is
1, so an XOR with the select gives the same result as an OR. The script checks
this over the same inputs with 20 draws of the other registers' contents, and
sign-off's equivalence proof decides it. The other polarity of the capture
term, ``_050164_``, has wiring on M5, so it is not tapped.

The change uses four spare cells from the two of the 47 groups nearest the
``prdata`` registers (group 03 at about (24, 143) um and group 07 at about (61, 142) um,
18 and 21 um from the registers) and one freed cell. ``prdata[0]``'s old
inverter ``_103338_`` (INVx1) is released when its D pin moves to the spare
OAI21, and it serves as the select's inverter.

.. list-table::
   :header-rows: 1
   :widths: 24 16 32 28

   * - Cell
     - Kind
     - Inputs
     - Output net
   * - ``_103338_``
     - INVx1, freed
     - A: ``_050165_``
     - ``revision_capture_n``
   * - ``spare_03_nor2``
     - NOR2x1
     - A: ``revision_capture_n``, B: ``_028634_``
     - ``revision_select``
   * - ``spare_03_oai21``
     - OAI21x1
     - A1: ``revision_capture_n``, A2: ``_028634_``, B: ``_056345_``
     - ``_056346_`` (``prdata[0]`` D)
   * - ``spare_03_xor2``
     - XOR2x1
     - A: ``_056408_``, B: ``revision_select``
     - ``revision_prdata_2`` (``prdata[2]`` D)
   * - ``spare_07_xor2``
     - XOR2x1
     - A: ``_056698_``, B: ``revision_select``
     - ``revision_prdata_8`` (``prdata[8]`` D)

Nine spare inputs leave their tie nets: seven of ``spare_03_low`` (NOR2 A and
B, OAI21 A1, A2 and B, XOR2 A and B) and two of ``spare_07_low``. Each of them
is driven by its new net, so no input floats, and the other cells of both
groups stay tied. 45 groups stay complete, groups 03 and 07 keep 7 and 9 of
their 10 cells for later fixes, and ``make revision-spares`` checks the cover
again.

Twelve nets change and must be rerouted: the four new nets, the five tapped or
rewired nets of the table above plus ``_056346_``, and the two tie nets. This
is the estimate that the configuration's ``nets_rerouted`` goal holds.

Layers
~~~~~~

Only M1 to M4 and the vias V1 to V3 may change, the masks that a metal-only
revision of this block would pay for. Every changed net's old wiring lies on
M1 to M4, and its new wiring is routed on M2 to M4 with M1 for pin access.
The base layers (wells, implants, gate, active and V0), V4, M5 to M9, V5 to V9
and the pad layer stay as in release 1.4, and the configuration's ``[frozen]``
table lists every routing layer and via from V4 up.

The router would move wires of unchanged nets if it were run on the whole
database. The ECO stage therefore rewires the cells in release 1.4's database,
routes the twelve nets in a session of their own in which the wiring of every
other net is fixed as an obstruction, and copies only their wiring into
release 1.4's DEF, whose other lines stay unchanged.

Timing
~~~~~~

The figures come from release 1.4's database with sign-off's parasitics, one
corner a session, in functional mode. The ``prdata`` registers' hold
requirement at FF is about 123 ps after the clock edge at the source. The
tapped terms arrive no earlier than 202 ps (``_028634_``) and 229 ps
(``_050165_``) at FF, behind the existing hold buffers of the APB inputs, and
the old next states arrive at 162 to 170 ps, so the shortest new path (from a
``prdata`` register through its own next-state logic and a spare cell) has
about 50 ps of hold slack, and no delay cell is needed. At SS the tapped terms
arrive by 3.16 ns against a required time of about 4.85 ns (5.0 ns plus the
clock latency, less 150 ps of uncertainty and the setup time). The longest new
path (``_050165_``, the freed inverter, the NOR2 in group 03 and the XOR2 in
group 07 to ``prdata[8]``) adds three cells and about 76 um of wire, so more
than 1.5 ns of setup remains. Scan shift mode has the same input budgets and
clock tree, so its hold is about that of functional mode, and the ECO stage
reports it. The new loads raise
the slew on ``_028634_`` (128 ps at SS) by a few picoseconds, well under the
320 ps limit. ``make revision-paths`` reports each new path's setup and hold
at SS and FF in both modes on parasitics extracted from the new layout, and
sign-off times every path at SS, TT and FF.

Scan and equivalence
~~~~~~~~~~~~~~~~~~~~

The three ``prdata`` registers stay in their chains, with scan input and scan
enable as they were and only the functional D changed, so scan shift is not
touched. Sign-off's ``equiv`` check compares the final netlist with the
synthesis of the patched RTL (``build/revision/synth``), which is built for that
purpose and never placed, and its ``rtl`` check compares it with the patched
RTL. Register names are unchanged.

What a metal-only fix cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flip-flop has no reset and no scan, and it has no place on the clock
tree, so new state that must reset or be tested cannot be added this way. A
spare gate is an RVT cell of drive 1, and up to about 30 um from the logic that
it serves, so a new path of the 1.0 GHz domain of more than a gate or two
would miss timing. Each group has one cell of each kind, and no cell can be
resized, moved or swapped to another Vt.

Results
~~~~~~~

The table gives release 1.5's figures beside release 1.4's. Release 1.5's come
from the whole run of its configuration (``make signoff-revision``, recorded
in ``runs/signoff.csv``), which gave ``SIGNOFF PASS`` with every goal met, and
from its own checks (``make signoff-checks-revision``). The whole run in a clean
clone of commit b16f23f gave the same verdict and the same figures. Release 1.4's come
from its recorded run in the same build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cells added, removed, moved or resized
     - (laid out again)
     - 0, 0, 0 and 0
   * - nets rerouted (goal at most 12)
     - (laid out again)
     - 12, wire +25.0 um on M2, +61.4 on M3, +144.7 on M4
   * - layers that changed against release 1.4
     - none
     - M1 to M4 and V1 to V3; V4 to V9, M5 to M9 and Pad held
   * - worst setup, func at SS, TT and FF
     - +57.7, +240.9 and +287.3 ps
     - +57.7, +240.0 and +287.3 ps
   * - worst hold, func at SS, TT and FF
     - +32.5, +19.8 and +12.7 ps
     - +32.5, +19.8 and +12.7 ps
   * - worst setup, shift at SS, TT and FF
     - +849.3, +903.4 and +930.4 ps
     - +849.3, +903.4 and +930.4 ps
   * - worst hold, shift at SS, TT and FF
     - +32.5, +19.8 and +12.7 ps
     - +32.5, +19.8 and +12.7 ps
   * - new paths, least setup at SS and hold at FF
     - none
     - +1,359.3 ps (XOR2 of group 03 to ``prdata[2]``) and +72.3 ps (OAI21 of
       group 03 to ``prdata[0]``), the same in both modes
   * - crossbar setup, worst bank
     - 99.9 ps (bank 4)
     - 99.9 ps (bank 4), every bank as in release 1.4
   * - requirement 2 on the final netlist
     - 4.0 cycles per pixel
     - 4.0 cycles per pixel
   * - power at the workload, TT
     - 38.60 mW over 41,707 ns
     - 38.57 mW over 41,747 ns, the workload with the new reads
   * - cell area
     - 11,265.4 um\ :sup:`2`
     - 11,265.4 um\ :sup:`2`
   * - static drop, worst rail
     - 0.50%
     - 0.50%
   * - DRC and LVS
     - no marker beyond the stock rules, LVS clean
     - no marker beyond the stock rules, LVS clean
   * - spare groups
     - 47 complete, worst cover 27.3 um
     - 45 complete, 466 free cells, worst cover 27.3 um
   * - mutation check, whole run and at a release
     - 27 and 24 of 30
     - 28 and 25 of 30 (bar 26)

The changed paths are APB reads at 5 ns, so the block's worst paths, its clock
tree and its power are those of release 1.4, and the figures differ only in the
last digit or not at all. The mutation check still misses the bar at a release
by one mutant. The stricter testbench found no unknown output on release 1.4's
RTL or final netlist, or on release 1.5's.


Port fault release
------------------

Release 1.6 is release 1.5's function with five faults at the ports mended, so
that the block does what *Jericho-SCL Interface* states for misaligned writes,
a ``sync_line`` at the frame start, line 0 after its fills, ``CORE_RESET`` and
the abandonment of fills at a frame start. ``REVISION`` reads 0x0000_0106.
Every target of the section "Targets" stays as it is, with release 1.4's goals
of at most 42.0 mW at the workload and at most 11,399 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Change
   * - ``apb_regs``
     - The setup phase also registers whether ``paddr[1:0]`` is 0, and a
       write is taken only from an aligned setup phase. A misaligned write,
       the coefficient window's included, changes nothing and gets
       ``pslverr`` = 0.
   * - ``frame_ctrl``
     - A held ``sync_line`` is dropped in the cycle that starts the frame,
       and one sampled in that cycle is kept for line 0 and sets ``OVERRUN``.
       Line 0 waits until every fill of the frame start has been granted or
       dropped, which the allocator's ``dropped`` now tells it.
   * - ``shadow_regs``
     - The core running flag rises 32 cycles after the core reset ends, on
       the status counter, so a reset of two cycles gives a low level longer
       than two periods of the slowest ``pclk``.
   * - ``vscale``
     - No pass starts in the cycle of the layer's frame start, so no line
       request of an abandoned row reaches the fetch unit.

``eco/rtl_fix.patch`` holds these changes and is applied after release 1.5's
patches, and ``eco/revision_fix.patch`` sets the minor release to 6 in the RTL
and the testbench. The block is synthesized and laid out again by release
1.4's settings on release 1.5's outline, pins, pin order and macro places
(``make fix`` in ``build/fix``). A functional ECO on release 1.5's database
was not chosen, because the change reaches four units, a new port between the
allocator and frame control, and the row sequencer of all four layers, where
the new layout of the whole block closes in a few minutes with the settings
that release 1.4 was signed off with. The eight-bank derivative takes the same
patch after its own.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off's whole runs, release 1.6's at commit c25b1e6)
     - Release 1.5
     - Release 1.6
   * - worst setup at SS, worst hold at FF
     - +57.7 ps, +12.7 ps
     - +66.1 ps, +14.7 ps
   * - worst crossbar setup slack (bank)
     - 99.9 ps (4)
     - 65.7 ps (3)
   * - power at the workload, TT
     - 38.57 mW
     - 38.44 mW
   * - cell area
     - 11,265.4 um2
     - 11,252.5 um2
   * - static drop, worst rail
     - 0.50%
     - 0.58%

Eight-bank derivative
---------------------

Release 2.0 is release 1.6's function at ``NUM_BANKS`` = 8, with eight line
bank macros and the coefficient macro, nine macros in all. It is laid out
anew on an L-shaped outline sized for it. Every target of the section
"Targets" stays as it is. The derivative's locked limits are release 1.0's
with a cell ceiling of 124,000, and its configuration adds release 1.4's power
goal of at most 42.0 mW at the workload. Releases 1.0 to 1.6 are still built
as released. The build applies release 1.5's patches,
``eco/rtl_8bank.patch`` and ``eco/rtl_fix.patch`` to a copy of the sources and runs synthesis and the
whole layout flow in ``build/8bank`` (``make 8bank``).

Function
~~~~~~~~

The allocation rule of the section "Bank allocation" is unchanged, with eight
banks in the pool. A window takes its banks when its fill starts, so windows
are served in the order in which their fills start, and fills that start in
the same cycle are served in layer order 0 to 3. Each takes the
lowest-numbered free banks. A window that cannot get its banks is dropped for
the rest of the frame and takes no banks that free up later in it.
``DROPPED[n]`` stays set until software clears it (*Jericho-SCL Interface*,
section "Registers").

A four-tap window takes three banks and a bilinear window one. Eight banks
therefore hold two four-tap and two bilinear windows at once
(3 + 3 + 1 + 1 = 8), so a display processor can scale all four layers
vertically with that mix. Three four-tap windows need nine banks and four
need twelve, so a third four-tap window open at the same time is still
dropped. With three four-tap layers and a bilinear one starting their fills
together, layers 0 and 1 take banks 0 to 5, the third four-tap layer finds two
free banks and is dropped with ``DROPPED[n]`` and ``irq``, and the bilinear
layer after it takes bank 6. Bank 7 is taken only while banks 0 to 6 are
owned, which needs all four windows (3 + 3 + 1 + 1), so within a frame no
fifth fill is left to take bank 7 after a window closes. Banks freed by a
close are taken by fills at the next line among the lower banks, and bank 7
is taken again by a fill of the next frame. The workload of requirement 2
owns seven banks, and bank 7 stays unowned there.

``REVISION`` at 0x01C reads 0x0000_0200, major 2 for the derivative and minor
0. Releases 1.0 to 1.4 read 0 at that offset, release 1.5 reads 0x0000_0105
and release 1.6 reads 0x0000_0106 (*Jericho-SCL Integration Notes*, section
"Release 2.0").

``eco/rtl_8bank.patch`` is applied after ``eco/rtl.patch``,
``eco/rtl_lp.patch`` and ``eco/rtl_revision.patch``. It sets ``NUM_BANKS`` to
8 at the top, sets the ``REVISION`` constant, and moves ``macro_clock_gate``
into a file of its own, so that every file holds one module. The gate's logic
is unchanged.

Size
~~~~

The plan took release 1.4's 60,782 cells plus about 1,300 for the eighth
bank, about 62,000. The first synthesis of the derivative
(``make 8bank-synth``, commit 77f8a0b) counts 62,524 cells, the nine macros
included, and 14,364 registers. Release 1.4's synthesis under the same
settings counts 60,790 cells and 14,106 registers, so the eighth bank costs
1,734 cells and 258 registers, 434 cells more than the estimate. Each layer's
tap return and the allocator grow with the bank count as well as the bank
port. The plan's size is therefore 62,500 cells at synthesis. Sign-off counted
60,782 cells in release 1.4's synthesis netlist and 75,538 placed cells on its
routed block, so the derivative is expected near 62,500 and 77,700 on the same
counts. The locked figure of 124,000 is the planned size that sign-off's size
check compares the synthesis netlist with. Requirement 3 accepts 6 to 9
banks. ``NUM_BANKS`` is set here by the derivative's function, not by size.

The macros take 8 x 16.72 x 84.0 + 8.36 x 33.6 = 11,516.7 um\ :sup:`2`.

Outline
~~~~~~~

The outline is release 1.0's L with its north-east quarter cut out, where
post-processing sits. The width stays 264 um, because the bank row's four pair
places, which release 1.0 reserved, are all filled at eight banks. The height
comes from the derivative's netlist by the rule of the section "Core area".
``make 8bank-outline`` runs the floorplan's outline script on the synthesis
netlist without making a floorplan, and measures 9,236 um\ :sup:`2` of cells,
1,044 um\ :sup:`2` for the scan twins of 14,321 chained flops (0.0729
um\ :sup:`2` each) and 11,517 um\ :sup:`2` of macros. With the 8% allowance
for repair, hold buffers and the tree, and the 46% target less half a point
for taps and end caps, the core needs

(9,236 + 1,044) x 1.08 + 11,517 = 22,619 um\ :sup:`2` / 0.455 = 49,713 um\ :sup:`2`.

With W = 264 um, 0.75 x W x H - 2.16 x H - 2.16 x 261.84 = 49,713 gives
H = 256.73 um. Rounded up to the 2.16 um step, H = 257.04 um, so the notch
starts at (132.00, 128.52), and its south edge in the core (127.44 um) is the
top of row 468. The box is 264.00 x 257.04 = 67,858.6 um\ :sup:`2`, and the
L-shaped core has 261.84 x 254.88 - 132.00 x 128.52 = 49,773 um\ :sup:`2`.

Utilization counts cells, taps and macros over the L-shaped core, as in the
section "Core area". It is 45.4% by the plan's allowance and is reported after
placement and on the routed block. The notch stays the north-east quarter, so
the post-processing slot grows with the block from 132.00 x 118.80 to
132.00 x 128.52 um. The outline is derived again from the netlist at RTL
freeze and is then frozen with the RTL, and its box area becomes the
derivative's outline goal.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Place
   * - coefficient macro
     - south-west corner at (2.0, 2.16), mirrored so that its pins face east
   * - line banks 0 to 7
     - south row at y 8.64, four full mirrored pairs from x 58.0 (bank 0) to
       243.0 (bank 7), snapped to the site grid, each pair's pins facing its
       14 um channel
   * - pins
     - release 1.4's edges, port list and order; places scale with the new
       height

Bank 7 spans x 243.04 to 259.76. With its 2 um halo a strip of rows 1.16 um
wide stays between it and the core edge at 262.92, as release 1.4 had beside
bank 6's neighbour place. Between the bank row (top at 92.64) and the notch
lie about 35 um of rows, where release 1.4 had 26 um. The west-edge pins of
the layer streams spread over y 42.8 to 253.0 instead of y 39.6 to 233.6. The
south-edge pins keep their places. The APB, sync and test pins lie at x 4 to
64, and the seven scan pin pairs sit at the stripe centres, one pair (chain 6,
x 247) now below bank 7. Every south pin reaches its first cells in the rows
from y 1.08 to 6.64 below the bank row and through the channels. The sync
inputs' budget (550 ps of 1,000) is checked at SS by sign-off.

Signals route on M2 to M7. The grid of the section "Power grid" puts M9
straps over the core and, over the macros, M5 stripes on the macros' M4
supply pins joined to M8 straps. Over the bank row M6 and M7 therefore carry
only the via stacks from M5 to M8, and the M4 pins are under the macros.

The channel of the second pair straddles x = 132, so five banks lie east of it
(3 to 7). Across x = 132 run the write data of four layers (4 x 128 = 512
wires east), the read data of the five eastern banks (5 x 128 = 640 wires
west) and about 150 request and return wires, about 1,300 in all. Below the
notch (y 0 to 128.52) M6 gives 128.52 / 0.064 = 2,008 tracks, and M4 outside
the macros (y 0 to 8.64 and 92.64 to 128.52) another 44.52 / 0.048 = 927. The
buses take 44% of these tracks, about the share of release 1.4 (1,150 of
2,581), before the via stacks and other nets are counted. The global route
of the routing stage reports overflow by layer, and the derivative's first
pass must show none.

Crossbar timing
~~~~~~~~~~~~~~~

Each of the tap read pipeline's stages (section "Crossbar") has one cycle, and
a tap read takes exactly four cycles without contention, so no stage can be
added. Four path classes cross the crossbar for each bank:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Wire that the cycle must cover
   * - request, layer to arrival register (t0 to t1)
     - layer pipe to the bank's arrival register, placed by the bank
   * - arrival register to macro (t1 to t2)
     - grant, select and the shared write data to the macro's pins
   * - macro to output register (t2 to t3)
     - macro clock to output, register beside the bank
   * - output register to tap register (t3 to t4)
     - bank back to the layer pipe, read-data select

The t1 to t2 stage leaves about 330 ps of wire (section "Arbitration stage"),
about 200 um of M6, measured as Manhattan distance from the shared
write-data registers to the macro's pin span (y 8.64 to 92.64). Bank 7's pins
lie at x 243.0, 14 um east of bank 6's, so its write-data reach is the
tightest. A register at (120, 110) would be 213 um away, past the reach. The
placer puts the shared write-data registers by their connections to all eight
banks, which pulls them towards the row's middle. The t3 to t4 stage has the
same wire back to the tap registers, after the output register's clock to
output, which is why the output register sits by the bank.
``make 8bank-classes CLASSES_STAGE=place`` reports the slack of each class
after placement, and ``make bank-slack`` on the routed block, like sign-off's
own crossbar figure, takes the worst of the four classes for each of the eight
banks. If a bank's placed slack is negative, a placement region for the
shared write-data registers is the first fix.

Clock plan
~~~~~~~~~~

The bank macros' clocks are gated by access, as in release 1.4, and each joins
the register tree through its own gate, alone on the gate's output. The tree
builder balances each gate with the registers, and the macro pins are not put
into a skew group of their own. After the tree, one BUFx2 is
added at a macro's clock pin while its arrival is more than 20 ps short of
35 ps after the mean arrival of its bank port's registers at SS. The rule is
one-sided. One buffer moves a clock by about 70 ps, so a macro from its gate
alone at about -5 ps ends at +64 to +70 ps, as in release 1.4, and a macro
already at +15 ps or later gets no buffer. The later macro clock gives the
arbitration stage (t1 to t2) more time and takes it from the macro's read
stage (t2 to t3), which has more to spare. The offsets are reported for every
bank at SS in the tree stage's log and at SS and FF by ``make
8bank-clock-report``. The window 35 +/- 20 ps is the plan's target and is not
met by a BUFx2 step. A finer step is left to closure.

Release 1.4's register tree has 701 buffers and gates at 9 to 12 levels from
the port. ``scripts/clock_levels.py`` on release 1.4's final netlist shows
the cause. The trunk is the tree builder's H-tree, which splits the area in
two at each level (buffers ``clkbuf_1_*`` to ``clkbuf_7_*``), so a sink is
seven or eight levels from the root before its leaf buffer. A register behind
a layer's gate (9,156 of 13,329) then has the gate and three or four levels of
its own subtree below. That gives 9 levels behind the layer gates, 10 or 11
for the ungated registers and the bank ports' registers, and 12 for the macros
behind their gates and the added buffer. The tree builder takes about 20
sinks a leaf, which is about 700 leaves for 14,106 sinks, so the 701 cells are
mostly leaves and the trunk adds a few dozen. The derivative's tree is built
with release 1.4's settings and is expected at about 715 buffers and gates
(701 scaled by 14,364 / 14,106) and at most 12 levels. ``make 8bank-levels``
reports the levels by sink class and branch. Fewer levels would need a
coarser trunk, which is left to closure.

Power, drop, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid covers the nine macros with the same macro grid. Sign-off's drop
check takes the specification's 1.2 mW for each line bank and 0.5 mW for the
coefficient macro, whether or not a bank is used in the run, so
8 x 1.2 + 0.5 = 10.1 mW, against 8.9 mW in release 1.4, whose worst rail
dropped 0.50%. The derivative's drop is expected near 0.55%, inside the 3%
limit, and is measured by sign-off.

At the workload the eighth bank has no owner, so its port's clock gate and its
macro's access gate stay off. Its registers and port logic add leakage, and
its branch adds a little clock power. The derivative is expected near release
1.4's 38.60 mW, against its goal of at most 42.0 mW. With all eight banks
owned, as in the testbench's sustained eight-bank run, the plan estimated one
bank's share more, about 2.5 mW. Sign-off's power check with that run as the
workload (``make 8bank-fullpool-power``) measured 39.13 mW and a drop of
0.63%, against 39.63 mW and 0.64% at the workload of requirement 2: owning
bank 7 adds 0.25 mW of Liberty power, the fixed 10.1 mW of macro power counts
in both runs alike, and the rest of the block draws 0.76 mW less in the
sustained run (run record *Eight-bank derivative: power with every bank
owned, a second layout, and the rebuild*). The goal stays judged at the
workload of requirement 2.

Spare cells are placed in groups as in release 1.4 (``flow/spares.tcl``),
seeded on a 40 um grid over the placed logic and added wherever a cell is
beyond the cover radius, so their count follows the new outline.
``make 8bank-spares`` checks that every logic cell has a complete group
within 30 um.

Of the 14,364 registers, 43 are the synchronizers' flops, which stay off the
chains. The other 14,321 form eight chains: seven on ``clk`` of about 1,940
flops each and one on ``pclk`` with the APB domain's flops (742 in release
1.4). ``make 8bank-own-checks`` shifts every chain of the final netlist. The
SLVT share is held at most at 32% of cells by the project's check, and
release 1.4 ended at 4.2%.

First full pass
~~~~~~~~~~~~~~~

``make 8bank`` ran the whole flow once, from synthesis through the ECO stage,
and that layout was not run again (a second one, with another seed, is below).
``make signoff-8bank`` on commit ece75e5
gave ``SIGNOFF PASS`` (30 checks passed, recorded under ``jericho_scl_8bank``
in ``runs/signoff.csv``), and the project's own checks passed on the same
build (run record *Release 2.0, eight-bank derivative: first full pass*). The
crossbar figures come from ``make bank-slack`` and the macro offsets from
``make 8bank-macro-offsets``, both on the views' extracted parasitics.
Release 1.4's and 1.5's figures are those of their recorded runs. A clean
clone of commit 3ee6f83 gave the derivative the same verdict and figures, and
built releases 1.0 to 1.5 byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - Release 1.5
     - Eight banks
   * - worst setup, func at SS, TT and FF
     - +57.7, +240.9, +287.3 ps
     - +57.7, +240.0, +287.3 ps
     - +31.8, +258.8, +308.4 ps
   * - worst hold, func at SS, TT and FF
     - +32.5, +19.8, +12.7 ps
     - +32.5, +19.8, +12.7 ps
     - +33.8, +21.5, +12.8 ps
   * - worst setup, shift at SS, TT and FF
     - +849.3, +903.4, +930.4 ps
     - +849.3, +903.4, +930.4 ps
     - +830.8, +892.6, +923.9 ps
   * - worst hold, shift
     - as func
     - as func
     - as func
   * - crossbar setup, banks 0 to 7
     - 152.0, 117.1, 116.4, 177.4, 99.9, 137.5, 143.6 ps
     - as release 1.4
     - 124.2, 138.7, 117.4, 116.6, 125.8, 123.2, 133.1, 102.7 ps
   * - requirement 2 on the final netlist
     - 4.0 cycles per pixel
     - 4.0 cycles per pixel
     - 4.0 cycles per pixel, worst line 2,922 of 2,944 cycles
   * - eight-bank run (``b8_sustain``) on the final netlist
     - not possible
     - not possible
     - 4.0 cycles per pixel, every bank owned
   * - power at the workload, TT
     - 38.60 mW
     - 38.57 mW
     - 39.63 mW (clock 7.22, leakage 1.22, macros 13.65 with the fixed
       10.1)
   * - static drop, worst rail
     - 0.50%
     - 0.50%
     - 0.64% (4.48 mV)
   * - utilization after placement
     - 45.5% of 45,966 um\ :sup:`2`
     - as release 1.4
     - 45.5% of 49,773 um\ :sup:`2`
   * - SLVT share
     - 4.20%
     - 4.20%
     - 3.35%
   * - ``clk`` tree
     - 701 buffers and gates, 9 to 12 levels
     - as release 1.4
     - 642 buffers and gates, 7 to 9 levels
   * - insertion at SS and FF, first to last sink
     - 314.7 to 455.5 ps, FF not recorded here
     - as release 1.4
     - 285.6 to 423.2 ps and 167.2 to 242.7 ps, the last a bank macro
   * - macro clock offset at SS and at FF
     - +64 to +70 ps at SS
     - as release 1.4
     - +59.3 to +74.4 ps and +27.0 to +38.1 ps
   * - cells at synthesis and placed
     - 60,782 and 75,538
     - as release 1.4
     - 62,515 and 77,299
   * - cell area
     - 11,265.4 um\ :sup:`2`
     - 11,265.4 um\ :sup:`2`
     - 11,524.5 um\ :sup:`2`
   * - DRC and LVS
     - no marker beyond the stock rules, LVS clean
     - the same
     - the same
   * - mutation check, whole run
     - 27 of 30
     - 28 of 30
     - 27 of 30 (control 16 of 20)

Every bank's crossbar slack is positive and bank 7, the farthest, is the
worst at 102.7 ps, so the write-data reach of the section "Crossbar timing"
holds without a placement region. The placed timing at SS, with scan flops,
clock gates, OCV and uncertainty in and ideal clocks, was +23.5 ps
(``make 8bank-classes CLASSES_STAGE=place``), within 5% of the period. The
tree came out smaller and shallower than planned. The tree builder's binary
trunk has 8 buffers and reaches level 5 (``clkbuf_5_*``) on this placement,
against 16 buffers and level 7 in release 1.4, so the plan's limit of 12
levels holds with room. Why the builder split the area fewer times here was
not looked into. The macro offsets follow the one-sided rule, one BUFx2
on every bank. The routing stage's global route left 2,060 tracks over the
router's adjusted capacity on 1,806 gcell edges, none short of physical
tracks, most of it on M6 (1,306) and the tightest spot in the second pair's
channel (108% of what detailed routing can fill), as in release 1.0; the
detailed route has no violation. Nearly all of it is local wiring, not the
crossbar's buses counted above: in the 8.64 um strip of rows under the bank
row, whose cells reach the block only along the strip to a pin channel, and
at the north ends of the pin channels. A trial with soft placement blockages
over the rows under the bank macros (``make 8bank-strip-trial``) cut the
overflow to 655 tracks, nearly all on M6, and routed with no violation; it is
not yet part of the derivative's flow. A second layout of the same netlist with
another placement and routing seed (``make 8bank-alt-signoff``) passed
sign-off's placement, routing, timing, DRC and LVS checks with +33.4 ps of
setup at SS and +12.4 ps of hold at FF, and its 1,986 tracks of overflow lie
in the same two bands, so the overflow follows the floorplan, not the seed
(run record *Eight-bank derivative: power with every bank owned, a second
layout, and the rebuild*).

RTL freeze
~~~~~~~~~~

The first full pass calls for no RTL change, so the derivative's RTL is frozen
at commit 77f8a0b (``eco/rtl_8bank.patch`` on release 1.5's patches). A later
RTL change needs a reason from a report, a review or a failing test. The RTL
changed once since, for the five faults at the ports that the section "Port
fault release" mends. The
outline derived from the frozen netlist is 264.00 x 257.04 um with the notch
from (132.00, 128.52), a box of 67,858.6 um\ :sup:`2`. The floorplan keeps
that box from now on (``flow/outline_frozen.tcl``, set in
``flow/config_8bank.mk``) and only reports the size that a later netlist
would derive. The box area is the figure of the derivative's outline goal.
