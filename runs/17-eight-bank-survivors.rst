Eight-bank derivative: mutation survivors
=========================================

The mutation check of the eight-bank derivative (record *Release 2.0, eight-bank derivative: first full
pass*, section "Mutation check") leaves seven mutants that neither the design file's main bench nor the
gate bench catches: 92, 94, 95 and 102 in control logic, and 21, 10 and 25 over all modules. This record covers each of them
in turn. Each was planted by hand in a copy of the derivative's RTL, run through the twelve runs of the
design file, and traced at the ports against the unmutated RTL. Its effect was then worked out from the RTL
and, where a property could be stated, checked by an assertion over the same twelve runs.

No new testbench run came out of this work. Six of the seven change nothing at the ports under the
stimulus that *Jericho-SCL Integration Notes* and *Jericho-SCL Interface* allow, and the seventh (92)
moves a line request of layer 1 by one cycle and changes nothing else. The testbench patch, the cases and
the design file are therefore unchanged.

Method
------

``tests/cases/survivors_8bank/`` holds one patch for each survivor. A patch changes only the logic that the
mutation check names. Where that logic is one instance's, the patch gives ``vscale`` a ``LAYER`` parameter
(or ``bank_port`` a ``BANK`` parameter) from its parent and tests it, so that the other instances are
unchanged. ``make 8bank-survivors`` applies each patch to a copy of ``build/8bank/blend/src/rtl`` and runs
the design file's twelve runs on it in four-state simulation:

.. code-block:: text

   8bank-survivors: 102_read_mask_unloaded survives, all 12 runs pass
   8bank-survivors: 10_fill_request_unreset survives, all 12 runs pass
   8bank-survivors: 21_row_done_at_frame_start survives, all 12 runs pass
   8bank-survivors: 25_arrival_always_free survives, all 12 runs pass
   8bank-survivors: 92_coef_ready_inverted survives, all 12 runs pass
   8bank-survivors: 94_coef_ready_stuck survives, all 12 runs pass
   8bank-survivors: 95_pass_slot_enable_inverted survives, all 12 runs pass

For the comparison, every output port was recorded at every clock edge in the twelve runs, on the
unmutated RTL and on each copy, and the records were compared. The trace module was a scratch file and
is not kept in the project. ``make 8bank-invariants`` binds ``tests/cases/survivors_8bank/invariants.sv``
into the unmutated RTL and runs the same twelve runs. Each property prints how often its condition held, so
that a vacuous pass shows. The target then runs ``workload`` on a copy whose every layer loads
``pass_slot`` a cycle early (``plan_slot_early.patch``), which the slot property must trip.

.. code-block:: text

   bench-runs: PASS invariants, 12 runs
   8bank-invariants: MAC starts judged 143837 times over all runs
   8bank-invariants: pass cycles judged 1772086 times over all runs
   8bank-invariants: frame starts in a pass judged 7 times over all runs
   8bank-invariants: arrivals judged 80365 times over all runs
   8bank-invariants: core resets judged 18 times over all runs
   8bank-invariants: the early pass slot trips the slot invariant as it must

Results
-------

==========  =============================================  ====================  ==========================
Mutant      Change                                         Ports, twelve runs    Outcome
==========  =============================================  ====================  ==========================
92          layer 1's ``coef_ready`` read inverted         8 line requests of    not caught, timing only
                                                           layer 1 one cycle
                                                           late in 3 runs
94          layer 0's ``coef_ready`` read as 1             no change             not visible
95          layer 1's ``pass_slot`` loaded outside         no change             not visible
            ``PLAN_PASS``
102         layer 1's ``pass_read_mask`` never loaded      no change from a      not visible from that
                                                           start of all ones     start
21          layer 3's ``row_done`` taken in a frame start  no change             not visible
10          ``fill_request`` without its reset             no change             not visible with resets
                                                                                 of two cycles or more
25          bank 1's arrival register of layer 0's read    no change             not visible under the
            always free                                                          allocation rules
==========  =============================================  ====================  ==========================

Mutant 92
~~~~~~~~~

The inverted register also feeds its own hold path, so once a pass has started, the value that the MAC
start reads toggles in every cycle and falls for one cycle when the vertical word arrives. A filtered pass
claims its word in the layer's first coefficient slot after ``pass_go``, and the word arrives four cycles
after the claim. The horizontal scaler cannot accept its first pixel before the next turn of the slot ring
and needs about eight more cycles to deliver it, so no MAC can start before the word is in.
``coef_before_pixel`` checks this in every layer over the twelve runs. What is left is the parity: a MAC
start that falls on a low cycle waits one cycle. Because the next start comes four cycles later, on the
same parity, the delay does not add up, and a pass ends at most one cycle late.

At the ports this moves the next line request of layer 1 by one cycle, and the layer's ``tready`` with it.
It happens for 4 of 19 requests in ``vdown,blend_workload``, 2 of 78 in ``banks,blend_opaque,b8_drop`` and 2
of 49 in ``drain,b8_reuse``. No pixel, ``out_tvalid`` edge, APB
read or ``irq`` changes. The specification binds the line time (4W + 64 cycles) and the output cadence of
four cycles a pixel, and neither moves. A run that failed on this mutant would have to fix the cycle of
a line request, or place a ``sync_line`` exactly on the cycle in which a line completes, and either would
tie the testbench to a latency that the specification does not state. No such run was added, and the
mutant stays a survivor.

Mutant 94
~~~~~~~~~

With ``coef_ready`` read as 1, layer 0's MACs no longer wait for the vertical word. By the timing above the
word always arrives first, and ``coef_before_pixel`` held in every one of the 143,837 cycles in which a MAC
could otherwise have started. The mutant therefore changes no MAC start and no output.

Mutant 95
~~~~~~~~~

``pass_slot`` is read only at the end of a pass, when ``top_slot`` takes it. Its source ``written_slot`` is
built from ``plan_slot``, ``top_slot``, ``top_row`` and the mode bits, which change only in ``PLAN_ROWS``,
at the end of a pass, at a fill start, or in a frame start one cycle after a configuration load. A fill
start or frame start abandons the pass before its end. From ``PLAN_PASS`` to the end of the pass the
source therefore holds, and the mutant's copy, taken in the cycle before the end, equals the unmutated
one. ``slot_held_to_run_end`` checks that ``pass_slot`` equals ``written_slot`` in every cycle of
``READY``, ``REQUEST`` and ``RUN`` outside a frame start. It held in all 1,772,086 such cycles, and it trips
on the early copy of the negative case.

``make 8bank-slot-proof`` proves the same property on ``vscale`` alone by k-induction at depth 6, with every
input free except the configuration, which may change only in reset or in the cycle before the layer's
frame start. That is where ``shadow_regs`` loads it, since the load cycle's ``take`` comes one cycle ahead
of the frame start that ``layer_pipe`` registers. The same property on the negative case's scaler fails
at step 6 of a bounded run.

.. code-block:: text

   8bank-slot-proof: successful proof by k-induction.
   8bank-slot-proof: the early pass slot fails the property at step 6

Mutant 102
~~~~~~~~~~

The mask then keeps its start value. The mutation runs start every register at all ones, so the mask is
3'b111, the four-tap value, in every pass. Four-tap passes read as before. Bilinear passes read taps 0 and
2 as well, from the window's one bank in cycles that the pass leaves free, and ``tap_use`` (3'b010)
discards those words, so the output is unchanged. From any other start the four-tap passes of layer 1 in
``workload`` lose taps. From an unknown start the four-state runs (``make 8bank-bench-x``) fail at once on
the bank port's read assertion, which is why the patch sets the start value to all ones.

Mutant 21
~~~~~~~~~

The mutant makes a spurious ``row_done`` only if layer 3's frame start falls on the last cycle of an output
pass. An output pass starts only after its ``row_start``, so it belongs to a line that is being composed.
The frame start begins only once no line is being composed, and a line is complete only after the
``row_done`` of each of its rows. A pass of a later line would need that line's ``row_start``, and the
frame start then waits for that line too. A pass lasts at least four cycles a pixel, while the frame start
reaches the layers within five cycles of its first cycle, so no output pass can end inside it.
``no_row_end_at_frame_start`` held in the seven frame starts that found a layer in a pass. All seven are
in ``drain,b8_reuse`` and all are extra-row passes, since a count of output passes alone gave 0 there. The
mutation check of release 1.5 proved the same mutant equivalent, on the same ``vscale`` and
``frame_ctrl``. At eight banks the check's proof did not decide it.

Mutant 10
~~~~~~~~~

Without its reset, ``fill_request`` differs only at the first edge of a core reset, when the line decode or
the fill step of the cycle before may still be high. The only reader is ``bank_alloc``, whose ``pending``
register resets on the same ``rst``. *Jericho-SCL Integration Notes*, section "Resets", requires ``rst_n``
to stay low for at least two cycles, so ``rst`` is still high when the stray request arrives, and it is
dropped. ``reset_two_cycles`` held for all 18 core resets of the twelve runs. A one-cycle pulse on
``rst_n`` would show the mutant, but it is outside the integration rule, so no run was added.

Mutant 25
~~~~~~~~~

The register may be overwritten only while its request waits for a grant. Under the allocation rules and
the 16-cycle schedule two requesters never meet at one bank in one cycle (*Jericho-SCL Interface*, section
"Where requests meet"), so no request waits. ``no_arbitration_loss`` held for all 80,365 arrivals at the eight
bank ports. This is release 1.4's survivor 23 again.

Mutation check
--------------

``signoff run signoff/jericho_scl_8bank.toml --only mutants -j 4`` was run once after this work, at commit
a4600c7, on the same RTL and testbench as the first full pass. It took 319 s and gave the same verdict for
every mutant as that run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 319 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

==============================  ===================  ===================
Draw                            First full pass      This run
==============================  ===================  ===================
all, whole run                  27 of 30             27 of 30 (90%)
all, main bench alone           24 of 30             24 of 30 (80%)
control, whole run              16 of 20             16 of 20 (80%)
control, main bench alone       16 of 20             16 of 20 (80%)
==============================  ===================  ===================

Mutant 16 is set aside by the check's rule for scan mode and redrawn. The main bench alone still misses 0,
17 and 28, which only the gate bench catches (record *Release 2.0, eight-bank derivative: first full
pass*), and 10, 21 and 25, so the release bar of 26 of 30 is still not met.

Not checked
-----------

- Only mutant 95's property was proved, on ``vscale`` alone and under an assumption on the configuration
  that the RTL's load timing justifies but that was not proved at the top. The other invariants are
  checked by simulation over the design file's twelve runs only. The arguments above cover other
  stimulus, but nothing checks them there.
- Mutant 92 is visible at the ports as a one-cycle shift of layer 1's line requests. It was left as a
  survivor rather than caught by a run that fixes the block's latency.
- The argument for 102 holds only from a start of all ones, which is the start that the mutation runs use.
- The trace comparison used a scratch trace module that is not kept, so it can be repeated only by
  writing one again.
- The gate bench's runs were not repeated on the seven copies.
