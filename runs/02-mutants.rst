Mutation runs
=============

The first mutation run on the area-reduced RTL stopped before any mutant: with no mutant on, every bench run
failed on the RTL as the mutation flow reads it. A comparison of the two readings of ``vscale`` inside the
workload showed the live row word assembled with a lane-indexed part-select on the left of a register
assignment. The simulator wrote the right lane, the other reading wrote lane 0 only. Constant selects under the
lane compare fixed it (commit 6b5f7b7), and all twelve runs pass in both readings.

=========  ====================  ======================  ==================================
Commit     All modules (26/30)   Control logic (14/20)   Change
=========  ====================  ======================  ==================================
6b5f7b7    21 of 30              14 of 20                first complete run
0abc45c    24 of 30              16 of 20                sharper drain, banks, apb_reset
3c97e86    24 of 30              16 of 20                selects by name, same draw
3c97e86    24 of 30              16 of 20                ``patience = 30`` in a copy
3c97e86    24 of 30              16 of 20                after the three attempts below
=========  ====================  ======================  ==================================

The second row came from new stimulus: lines still in flight when a frame start abandons them, with a late
fetch and layers turned off and on around them; a downscaling window closing next to a window that takes its
banks; widths one pixel past a word boundary; and each register read twice in the reset-value sweep.

Six survivors over all modules remain, so the check stays open at 80%. No input sequence shows any of them:

- Two bank clock-gate enables forced on (one through the reset term, one through the test enable) and the
  horizontal scaler's busy flag inverted. Each only changes a clock enable, and every register behind it would
  load the value it already holds.
- An arrival register that is always free. It matters only when a request loses arbitration, which the
  one-owner rule and the 16-cycle schedule never allow.
- The fill request kept through a core reset of one cycle. The request is then served for a window that the
  cleared configuration has disabled, and nothing follows from it.
- A row end in the same cycle as a frame start. A frame start waits for every row of its line.

The sign-off command would replace the first three by its equivalence proof, which does not finish on a design
of this size.

Survivors at commit 3c97e86
---------------------------

The bounded selects of commit 0b24bbf left the draw as it was. The check on commit 3c97e86 (``--only
mutants -j 4``, 528 s) drew the same 30 and 20 mutants and gave the same verdicts, so the all-modules bar is
still missed by two. The six survivors, as ``mutants.csv`` gives them::

    0,all,survived,,"rtl/bank_port.sv:51: u_scaler_array.banks.g_bank[0].port.rst stuck at 1 in 'owned | rst', in the logic of u_scaler_array.banks.g_bank[4].port.clock_enable"
    9,all,survived,,"rtl/frame_ctrl.sv:178: u_scaler_array.banks.g_bank[0].port.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_frame_ctrl.fill_request"
    16,all,survived,,rtl/clock_gate.sv:9: u_scaler_array.banks.g_bank[0].port.gate.test_enable stuck at 1 at pin SE of u_scaler_array.banks.g_bank[5].port.gate.latch_gate
    20,all,survived,,"rtl/vscale.sv:308: u_scaler_array.g_layer[3].layer.horizontal.frame_start stuck at 0 as the condition of 'if (frame_start) begin', in the logic of u_scaler_array.g_layer[3].layer.vertical.row_done"
    22,all,survived,,"rtl/bank_port.sv:63: bit 0 of '~arrival_valid' stuck at 1 in '~arrival_valid | grant', in the logic of u_scaler_array.banks.g_bank[1].port.arrival_free (Yosys's $or, pin A, bit 0 of 8)"
    26,all,survived,,rtl/hscale.sv:460: u_scaler_array.g_layer[1].layer.horizontal.busy inverted

Three attempts followed. None of them moved a line of ``mutants.csv``, and the bench was not changed.

Every top input
~~~~~~~~~~~~~~~

The earlier record said that no input shows these mutants. Each one differs from the design only under a
narrow condition:

- 0 and 16 keep the clock of bank 4 or bank 5 running. This matters only when a request reaches a bank that
  has no owner and nothing in flight. The one source found is a fill that starts on the last line of a frame
  (y0 = ``FRAME_HEIGHT`` + 1), whose banks return when that line completes while the fill still writes them.
  The mutant then writes those words and the design drops the writes, but every later window writes a word
  before it reads it.
- 26 stops the clock of layer 1 while its horizontal scaler is busy and runs it while the scaler is idle.
  The difference needs layer 1 disabled, with its input stage and vertical scaler idle. The clock then
  freezes in the position setup that every frame start restarts, and no output of the layer moves.
- 9 keeps a fill request through a core reset of exactly one cycle that falls on the cycle where the request
  is formed (the fourth frame-start step, or a line start with a fill). The allocator serves it with the
  cleared configuration, so the window gets no bank (vertical bypass) and the fill start reaches a layer
  whose clock is stopped. Frame control opens that window, but no line is composed until a frame start, and
  the load cycle closes it again.
- 20 raises a row end when a frame start meets the last cycle of an output pass. A frame start waits until
  every row of the line has ended, so no output pass runs then.
- 22 frees layer 0's read at bank 1 after it loses arbitration. Two requests never meet at one bank under
  the allocation rules and the 16-cycle schedule.

These claims were tested against the design in simulation, not argued again. A comparison bench, which is not
kept in the repository, was built from the mutated RTL that the check writes (``mutants/mutated.v`` with
``+signoff_mutant``). It ran fixed-time stimulus and compared every output port of each survivor with the
unmutated design in every cycle, the handshakes, ``layerN_req_line``, ``out_tdata`` while ``out_tvalid`` is
low, ``prdata``, ``irq`` and ``scan_out`` included. Its cases were the twelve bench cases and two more written
with the case generator: the fill on the last line above, and layers turned off at a frame start while their
rows and fills still run. The stimulus was:

=======  ========  ===============================================================================
Points   Wall (s)  Stimulus
=======  ========  ===============================================================================
28       97        14 cases as they are, with ``scan_en`` 0 and held at 1
1,318    3,045     one-cycle core reset at every cycle from 2 before to 31 after each frame start and
                   from 2 before to 15 after each line start
212      544       core reset of 2, 3 and 6 cycles at every third of those cycles
241      610       ``presetn`` low for 1, 2 and 8 ``pclk`` edges around frame and line starts, with
                   commits pending in ``apb_reset``
147      340       ``test_mode`` pulses of 2 cycles, and ``test_mode`` inside an 8-cycle core reset,
                   which shapes the internal reset
80       423       40,000 cycles of random ``sync_line`` and ``sync_frame`` pulses, random commits,
                   random back-pressure and slow fetch, one-cycle core resets and ``presetn`` pulses at
                   random times
220      306       one-cycle core resets with ``scan_en`` held at 1 (mutants 9, 20 and 22)
=======  ========  ===============================================================================

The reset sweeps ran on ``banks``, ``drain``, ``apb_reset`` and the last-line fill case, and the random runs
on ten of the cases. The one-cycle resets were confirmed to hit the cycles that mutant 9 needs. On the
unmutated RTL the reset of the pulse at cycle 13,384 of ``banks`` falls on the fourth frame-start step of
frame 1, where ``fill_request`` = 0011 is formed, and that of the pulse at cycle 14,148 falls on the decode of
line 0, where 1000 is formed. The design drops both requests and the mutant keeps them. No survivor changed
any output in any cycle of any of these runs. As a control, mutant 15 (caught) differed in all 14 cases, and
control mutant 92 differed in four of them by a line request one cycle later, with the same pixels. That
timing is not specified, so it gives no check.

Patience and the proof
~~~~~~~~~~~~~~~~~~~~~~

The check replaces a mutant that a proof shows to change no output, and sets aside one that changes only a
RAM's pins while idle. Mutants 0, 16 and 26 change only clock-gate enables, which these steps are meant to
catch. The three proof steps have these CPU limits in ``mutants/proofs/*.log.cmd``. Each step was run again
with the same command on the inputs that the check wrote for it, alone and without its limit:

=========================  ===========  ============================================================
Step                       Limit (CPU)  Without the limit
=========================  ===========  ============================================================
first proof (``dsat``)     20 s         0: 14.4 s CPU, SATISFIABLE (not proved)
second proof (``dprove``)  20 s         0: 53.4 s, 16: 44.4 s and 26: 45.0 s CPU, each "Networks are
                                        not equivalent" (asserted in frame 0). 9: no answer after
                                        3,600 s (3,587 s CPU)
idle RAM pins (``pdr``)    22 s         0: no answer after 3,600 s (3,469 s CPU). 16: no answer after
                                        1,200 s. 26: fails in frame 4 after 12.8 s CPU. 9: fails in
                                        frame 20 after 3.9 s CPU. 20 and 22: no answer at 22 s
=========================  ===========  ============================================================

The check was then run from a copy of the configuration with ``patience = 30`` (626 s). The limits stayed at
20, 20 and 22 s, the second proof of each of the six survivors was stopped with an empty log, and
``mutants.csv`` gave the same verdicts. Patience therefore made no difference to the proofs, and the
committed configuration keeps the 3 it had.

Even without a limit, the second proof finds the three clock-gate mutants different from a start of zeros. The
analysis of RAM pins while idle finds that mutant 26 reaches further than the RAM pins, so no time limit would
let the check set it aside. Mutants 0 and 16 could still be set aside, but their analysis did not end within
an hour (0) or 20 minutes (16). Both start from zeros, where the core has not been reset, so they may include
states that no reset sequence reaches. In the check's own runs the analysis logs of 9 and 26 were empty,
although the same command on the same input ends well inside 22 s when run alone.

Unchecked behaviour
~~~~~~~~~~~~~~~~~~~

The survivors point at three stated behaviours: no line request from a disabled layer (mutant 9), the
arbiter's rotation when two requests meet (22), and a frame start only after every row of its line has
ended (20). The bench checked none of them directly. In mutant 9 the fill start reaches a layer whose clock
is stopped, and with ``scan_en`` held at 1 the cleared configuration puts the fill in vertical bypass, which
makes no request, so a disabled layer never requests a line in either case. The other two need requests
that meet and a frame start during an output pass, which no input gives. A check of any of them would pass
on these mutants.

The check on the final working tree (471 s) gave the same verdicts, so it stays open at 24 of 30, with 16 of
20 in control logic. Not tried: the scan shift itself (``scan_en`` toggling with ``test_mode`` as a functional
input), APB resets longer than 8 ``pclk`` edges outside ``apb_reset``, the second proof of mutants 20 and 22
without a limit, and their analysis beyond 22 s.

The bench now checks the first of these behaviours, in its twelve runs as they were. It follows the layer
enables and commits through its own APB writes and watches, in every frame, each layer that the loaded
configuration disables, from eight cycles after ``sync_frame`` until the next ``sync_frame``. If a line was
still being composed at ``sync_frame``, the window opens eight cycles after the last pixel of the frame
before. The delay from ``sync_frame`` to the load cycle is not specified, and the eight cycles leave three for
it ahead of the fifth frame-start cycle. A request still held when the window opens may be accepted, and any
other request fails the run. A layer that was disabled in the frame before as well, or since a core reset, is
also watched through the frame start. A frame with two expectations counts a layer as disabled only when both
configurations disable it. The windows, as the runs of ``--only design,bench,coverage`` print them:

==============  =============  ===================
Run             Frame windows  Through frame start
==============  =============  ===================
``core_reset``  9              9
``apb_reset``   11             8
``coef``        6              5
``banks``       1              0
``drain``       9              3
``seam``        6              5
``sync``        8              8
==============  =============  ===================

``workload``, ``vdown``, ``up8``, ``edges`` and ``stream`` enable every layer in every frame and have no frame
window. Every run also watches all four layers from its first reset to frame 0, and ``core_reset`` after each
of its two core resets too. No window opened with a request held, since only ``stream`` lowers
``layerN_req_ready``, so that allowance is unexercised. A layer that is enabled in one frame and disabled in
the next is not watched in the first eight cycles after that ``sync_frame``.

The check was seen to fail on a copy of the RTL outside the repository, in which ``layer_pipe`` passed
``frame_start_held & ~cfg.enable`` to its input stage as a further line request, so that every disabled layer
requests one line at each frame start. ``--only design,bench`` from a copy of the configuration that names
that RTL failed six runs at frame 0, for example ``drain``::

    ERROR layer 2 requests line 0 at cycle 4568, disabled since the core reset and in frame 0
    BENCH FAIL frame 0 (1 errors)

In ``drain`` and ``apb_reset`` no other check failed. In ``core_reset``, ``coef``, ``seam`` and ``sync`` the
fetch model also reported a line past the source of a layer with no image. ``banks`` passed, because its one
window belongs to layer 0, which frame 1 enables, and the request falls in the first eight cycles. A second
copy, in which frame control ignored the enable when it starts fills, failed ``coef``, ``banks``, ``drain``
and ``seam`` with this check's message first and pixel errors after it (the bench built and run by the
commands of the bench check, not through ``signoff run``).

With the check, ``--only design,bench,coverage`` passed (99.8% of lines, 99.6% of branches), and the twelve
runs took 3.0 s together. ``--only mutants -j 4`` (476 s) drew the same 30 and 20 mutants and gave the same
verdicts, 24 of 30 and 16 of 20, so no row was added to the table. Mutant 9 still survives, because no run
has the one-cycle core reset on a fill request that it needs.
