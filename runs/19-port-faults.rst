Release 1.6: five faults at the ports mended, and the derivative laid out again
===============================================================================

Five faults were found at the ports of release 1.5 and of the eight-bank derivative, each with an input
that shows it and a rule of *Jericho-SCL Interface* or *Jericho-SCL Specification* that it breaks. They have
one cause in both configurations. Release 1.6 mends them in one RTL patch, ``eco/rtl_fix.patch``, applied
after release 1.5's patches, and is laid out again by release 1.4's settings on release 1.5's outline and
pins. The derivative takes the same patch after its own and is laid out again by its own settings.

Faults and causes
-----------------

=====  =====================================================  ================  ==================================================
Fault  Seen at the ports                                      Unit              Cause and change
=====  =====================================================  ================  ==================================================
1      a write to an address with ``paddr[1:0]`` other than   ``apb_regs``      the access phase decoded writes from the word
       0 lands on the aligned register, and a misaligned                        address alone. The setup phase now registers the
       coefficient write is neither refused nor ignored                         alignment, and a write needs it.
2      a ``sync_line`` one cycle after ``sync_frame`` at an   ``frame_ctrl``    the load cycle kept only its own ``sync_line``.
       idle block is lost, with no ``OVERRUN``                                  Held pulses are now dropped in the cycle that
                                                                                starts the frame, and one sampled in it is kept
                                                                                and sets ``OVERRUN``.
3      line 0 within about 8 cycles of ``sync_frame`` leaves  ``frame_ctrl``    line 0 could start before the allocator had
       without the windows that fill at the frame start                         granted the frame start's fills. Line 0 now waits
                                                                                until each is granted or dropped.
4      a core reset of two to a few cycles is not reported    ``shadow_regs``   the core running flag was low only as long as the
       in ``STATUS.CORE_RESET``                                                 reset. It now rises 32 cycles after the reset.
5      a fill that a frame start abandons raises its next     ``vscale``        a pass could start in the cycle of the layer's
       line request after the frame start, and the stream                       frame start. It no longer can.
       stays a line out of step
=====  =====================================================  ================  ==================================================

``eco/revision_fix.patch`` makes ``REVISION`` read 0x0000_0106 in release 1.6, with the testbench's
expected value. The derivative keeps 0x0000_0200.

Tests
-----

``eco/bench_fix.patch`` adds five directed runs, ``fix_align``, ``fix_sync``, ``fix_line0``,
``fix_core_reset`` and ``fix_abandon`` (cases README, section "Port fault runs"), written from the fault
descriptions and the documents by a writer other than the RTL's. They join the design files' existing run
lists, since sign-off takes at most twelve. In the four-state simulator each run fails on release 1.5's and
the derivative's RTL without the mend and passes with it, and every earlier run passes on the mended RTL:

==================  ================================================================  =========
Run                 First error without the mend (both configurations)                With mend
==================  ================================================================  =========
``fix_align``       read of 000 returned 00000001, expected 00000000                  pass
``fix_sync``        read of 004 returned 00000000, expected 00000001, then watchdog   pass
``fix_line0``       frame 1 line 0 x 0: got 000000, expected 0000ff                   pass
``fix_core_reset``  STATUS 00000000, not 00000200, after rst_n low 2 cycles           pass
``fix_abandon``     layer 0 requests line 1 at cycle 60939, 6 cycles after sync_frame  pass
==================  ================================================================  =========

Without the mend the core reset sweep missed 6 of 20 resets at a ``pclk`` of 200 MHz, 37 of 60 at 70 MHz and
41 of 64 at 62.5 MHz. The mended RTL reports all of them. Each fault, put back alone into the mended RTL,
is a planted fault of both sign-off configurations (``tests/cases/faults/fix_*.patch``).

The first whole runs (commit e9860c0) failed their faults check on ``fix_abandon_request`` alone: sign-off's
bench runs ``fix_abandon`` after ``drain`` in one simulation, and there the run passed with the fault in.

.. code-block:: text

   FAIL  faults       15 of 16 items passed, 203 s
           fail fix_abandon_request: no item of bench went from pass to fail

The fault shows only when ``sync_frame`` is sampled in the one cycle in which the abandoned fill's next pass
would start. That cycle moves with the phase of the coefficient slot ring, which turns every four cycles from
the core reset, so the first form of the run, one frame for each delay from 124 to 500 cycles, crossed it once
when the case started at one phase and not at all after ``drain``. The run now ends with 48 trials of two
frames each that start the second frame at every delay from 226 to 237 cycles at each of the four ring
phases. With the fault in, it now fails at four delays (230 to 233 cycles) after ``drain`` and at five
alone, and at four in a scratch copy of the testbench that released the reset one, two or three cycles
later (not kept). The mended RTL passes in every case. Sign-off's
bench and faults checks with that fault alone passed in both configurations before the whole runs were made
again (commit 830462d).

Layout
------

A functional ECO on release 1.5's routed database was weighed against a new layout. The change reaches
four units, adds a port from the allocator to frame control, and changes the row sequencer of all four
layers, and release 1.4's settings had closed this netlist's predecessor with margin. ``make fix`` ran
synthesis and the whole flow in 3 min 11 s on eight threads, and ``make 8bank`` in 3 min 36 s.

Both layouts were made once, with the flow's settings unchanged, and both closed at the ECO stage with no
setup or hold miss.

=====================================  =======================  ================  =====================  ================
Figure                                 Release 1.5              Release 1.6       Eight banks, first     Eight banks,
                                                                                  pass (ece75e5)         mended
=====================================  =======================  ================  =====================  ================
cells at synthesis                     60,709                   60,666            62,515                 62,258
placed cells, cell area (um2)          75,538, 11,265.4         75,198, 11,252.5  77,299, 11,524.5       77,470, 11,570.7
global route overflow (tracks)         777 (release 1.4)        1,653             2,060                  1,477
setup SS, hold FF at sign-off (ps)     +57.7, +12.7             +66.1, +14.7      +31.8, +12.8           +35.4, +12.5
worst crossbar slack (ps, bank)        99.9 (4)                 65.7 (3)          102.7 (7)              65.0 (2)
power at the workload, TT (mW)         38.57                    38.44             39.63                  39.99
static drop, worst rail                0.50%                    0.58%             0.64%                  0.44%
bank macro clock after registers, SS   +64 to +70 ps            +77.6 to +83.4    +59.3 to +74.4         +63.5 to +85.2
=====================================  =======================  ================  =====================  ================

Release 1.6's macro clock offsets are the flow's own figures at the tree stage, since ``make 8bank-macro-offsets``
counts eight banks; the others are from the views' parasitics. The global route overflow of release 1.6 is
twice release 1.4's on the same floorplan and settings, and was not studied; detailed routing left no
violation in either block.

Sign-off
--------

``make signoff-fix`` and ``make signoff-8bank`` ran side by side at commit c25b1e6, with ``--record``, in
35 and 38 minutes on seven jobs each:

.. code-block:: text

   SIGNOFF PASS jericho_scl_fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS jericho_scl_8bank: 30 passed; not applicable: antenna, rebuilt, levels, record

Both pass the faults check with every planted fault caught (16 in release 1.6, 24 in the derivative), the
five port faults by the runs written for them except ``fix_line0_early``, which ``fix_sync`` already fails,
and ``fix_misaligned_write``, which ``fix_align`` fails on the RTL assertion that the working registers
stay put while a commit is pending. The mutation check draws 30 mutants over all modules of each mended
RTL and catches 27 with the gate bench (24 by the main bench alone) and 16 of 20 in control logic, the
survivors of the kinds that releases 1.4 and 1.5 and the first pass of the derivative left.

``make signoff-fix-release`` then ran release 1.6's release bars on the same build in 19 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 886 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL jericho_scl_fix (not signed off): 30 passed; failed: mutants

The miss stands in ``signoff/pending`` as ``fix-release-mutants``.

A clone of commit 4862b24 with an empty build folder ran ``make fix`` and ``make 8bank`` in 5 min 49 s, and
both blocks' final DEF, netlist and SPEF had the SHA-256 sums of the project's build (``f3835fd5...``,
``c58d7b91...``, ``836e5a48...`` for release 1.6, ``98ef06f6...``, ``cf47f93a...``, ``f048dee8...`` for the
derivative). In the project's build, which had started empty on this machine, releases 1.0 to 1.5 came out as
``runs/release_checksums.txt`` records them, and release 1.6's three files joined that list. CI (``.ci/run``
with an empty ``HOME``) passed in 9 min 56 s at commit 4862b24.

The own checks of both builds passed (``make signoff-checks-fix``, ``make signoff-checks-8bank``): the
floorplan and scan targets, SLVT share, crossbar slack by bank, scan shift, the four-state reset check, the
workloads on the final netlists (4.0 cycles per pixel, worst line 2,922 cycles), the gate bench, the spare
cover, the clock reports, the read-back of every view against the record, and for the derivative its tree
levels and macro offsets. The design file's twelve runs in four states on the RTL and the final netlist
passed with no unknown output, and were run again after the change to ``fix_abandon`` (``make fix-bench-x fix-netlist-x 8bank-bench-x 8bank-netlist-x``, all 48 runs pass). The
derivative's outline query on its new netlist derives the frozen box again, 264.00 x 257.04 um.

Documents
---------

*Jericho-SCL Interface* and *Jericho-SCL Specification* now give the frame start in cycles counted from
the edge that samples ``sync_frame``, line 0's wait for the fills, ``CORE_RESET`` after every core reset of
two cycles or more and after both resets released together, and the last cycle in which an abandoned row
can raise a request. The cycle figures were measured on the mended RTL with a throw-away harness at the
ports, which is not part of the project. The section "Port fault release" of the specification describes
the change.

Not done
--------

The change is not architectural, so it had no design review of its own. No functional ECO on release 1.5's
database was tried, so there is no figure for what it would have cost. Release 1.6's global route overflow
(1,653 tracks against release 1.4's 777 on the same floorplan) was not studied, and its macro clock offsets
were not measured on the views' parasitics.

The new runs leave these gaps, which no run covers:

- ``fix_align`` writes one misaligned offset of each layer register, not all three, and writes no
  misaligned coefficient word of a disabled layer. In sign-off's two-state bench the fault is caught by the
  RTL assertion that the working registers stay put during a commit, ahead of the testbench's own reads.
- ``fix_line0`` checks the pixels of the late line 0, not its time, since the documents give no bound for it.
- ``fix_abandon`` can catch its fault only at the four delays (230 to 233 cycles) at which the fill's next
  pass meets the layer's frame start, one for each phase of the coefficient slot ring. Its trials assume a
  ring of four slots.
- No run releases both resets together and then reads ``CORE_RESET``: the testbench releases ``rst_n`` 12
  ``pclk`` cycles before ``presetn``, and ``STATUS`` reads 0 after that, as the interface states for a core
  that leaves reset while the APB side is still in reset.
- A second ``sync_frame`` up to 8 + k cycles after the first is documented as not allowed and is reported by
  an RTL assertion, and no run drives it.
