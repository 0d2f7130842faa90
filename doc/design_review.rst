Jericho-SCL Design Review
=========================

Before design work, the plan was checked against concrete cases worked step by
step from the requirements. A second pass over the revised plan found five more
cases, S1 to S5. Every fix below is part of *Jericho-SCL Specification* and
*Jericho-SCL Interface*. Each row names the testbench runs (*Testbench cases*),
RTL assertions, scripts and run records that cover it and what they gave. A
result is written as passed only where the check was run and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - Eight 16.72 um banks in four mirrored pairs with 14 um channels need
       189.8 um, or 205.8 um with their 2 um halos. The first outline gave the
       row 183 um (x 55 to 238) in a 240 um box, and nine banks need more.
     - high
     - The box is 264 um wide, with room for four pairs from x 56, and its
       height follows from the cell area. The row is derived from
       ``NUM_BANKS``, and a ninth bank goes to the north-west quadrant.
     - ``make check-floorplan`` on the placed run
     - seven banks placed in a 264.00 x 237.60 um box, the check passes
       (commit 1594703)
   * - R2
     - A four-tap window at step 0.75 opening at y0 = 1,600 needs source lines
       0 and 1 in its banks. Filling them when the window opens takes
       2 x 2,880 cycles, 2,288 more than the line's 3,472-cycle slot. Three
       four-tap windows on eight banks left the third without banks, and the
       blender waited for it for ever.
     - high
     - A window takes and fills its banks two lines before y0. A window that
       cannot get its banks is not shown in that frame, sets ``DROPPED`` and
       ``irq``, and nothing waits for it.
     - runs ``banks`` and ``workload`` (every line within 4*W + 64 cycles)
     - passed, worst line 2,922 cycles against 2,944
   * - R3
     - A 36-bit coefficient word written in two 32-bit transfers was read
       between them. With c3 = -32 and new c0 to c2 the taps summed to 96, so a
       flat 200 filtered to 150. A ``pclk`` write and a ``clk`` read of one
       word were also asynchronous.
     - high
     - A staging register makes each word one macro write. A layer's words can
       be written only while it is disabled in the working and the active
       configuration, and other writes get ``pslverr``.
     - run ``coef``
     - passed
   * - R4
     - A step-2.0 four-tap window of 3,200 lines needs 18.4 M cycles against
       the 11.1 M of a 90 Hz frame. The next ``sync_frame`` loaded the shadow
       registers in mid-line, and the window never closed, so its banks were
       never freed. Windows past the frame's last line leaked banks the same
       way.
     - high
     - The frame start waits for the line in progress, closes every window and
       returns every bank before the load. Short frames set ``OVERRUN``. A
       window closes at its last row or the frame's last line, whichever comes
       first.
     - run ``drain``
     - passed
   * - R5
     - Four four-tap horizontal layers fill all four coefficient read slots.
       The vertical word at each line start took a horizontal slot, so a
       720-pixel line took 2,884 cycles instead of 2,880.
     - medium
     - The horizontal word of pixel 0 is kept in a register from frame start,
       which frees each layer's first slot of a line for the vertical word.
     - run ``workload`` (``cycles_per_pixel`` at most 4.0), and the RTL
       assertions ``one_coef_request`` in ``layer_pipe`` and
       ``own_slot_only`` in ``coef_store``
     - run passed, 4.0 cycles per pixel
   * - R6
     - A layer's read and its write of the live word reached bank A in one
       cycle. The write won, and the read, granted two cycles later, returned
       together with the layer's read of bank B, so one tap word was lost at
       every such window advance.
     - medium
     - Each layer issues in a fixed 16-cycle schedule, with the reads in slots
       0 to 2 and the write in slot 8.
     - RTL assertions ``single_return`` in ``tap_return`` and
       ``read_write_apart`` and ``held_request_kept`` in ``bank_port``, in
       runs ``vdown`` and ``workload``
     - runs passed
   * - R7
     - ``presetn`` cleared the commit request and the working registers on one
       ``pclk`` edge, while the core's synchroniser still showed the request
       for about 2 ns. A frame start in that time copied a torn or default
       configuration. A core reset lost the last commit without a report.
     - medium
     - The APB reset clears the request at once and the working registers two
       ``pclk`` cycles later, and the crossing paths are bounded. A core reset
       disables every layer and sets ``CORE_RESET``.
     - runs ``apb_reset`` and ``core_reset``, and the RTL assertion
       ``working_held`` in ``apb_regs``
     - runs passed
   * - R8
     - Registering the 128-bit write data of each layer at every bank gave
       584 arrival flops a bank, about 1,900 cells against 1,300, plus about
       five hold buffers for each macro input. The total of about 55,000 cells
       filled the first outline to 50.6%.
     - medium
     - Write data is registered once for each layer at the bank row and shared
       by all banks. The outline is sized for the routed area at 46%.
     - *First synthesis and the bank count*, the utilisation item of
       ``make check-floorplan``, and ``make bank-slack`` on the ECO database
     - 11,771 cells for the bank ports of seven banks, 45.2% utilisation
       placed, crossbar slack at least 58.4 ps on every bank (commit 1594703)
   * - R9
     - The specification's limit of 100,000 cells lets synthesis reach 150,000
       in the size check, against about 50,000 planned.
     - medium
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. ``NUM_BANKS`` brings
       the count nearest the planned size, and the synthesized count is
       reported against 50,000.
     - *First synthesis and the bank count*, and the flat synthesis
     - 60,148 cells at seven banks, about 20% over 50,000 and within the
       limit
   * - R10
     - With synchronous resets, ``layerN_tready`` and ``out_tvalid`` stayed
       high for one to three edges after ``rst_n`` fell, so a port accepted a
       transfer while the logic behind it was in reset.
     - low
     - Every handshake output is gated by its domain's ``port_open``, in the
       form that S4 gives it.
     - runs ``core_reset`` and ``apb_reset``, the RTL assertions
       ``core_ports_closed`` and ``apb_port_closed`` in ``jericho_scl``, and
       the four-state check after reset (``make xcheck``)
     - runs passed, no unknown control output after reset
   * - S1
     - ``sync_frame`` was taken as the start of line 0, so a four-tap window at
       y0 = 0 had no time to fill. At W = 720 its two fill rows take 5,760
       cycles before line 0's output pass, and line 0 ended about 5,760 cycles
       past its 2,944-cycle bound.
     - high
     - ``sync_frame`` starts vertical blanking. The frame start closes the
       windows, loads the shadow registers and starts the fills of windows
       with y0 < 2, and line 0 starts at the first ``sync_line``, which comes
       at least two line periods later.
     - runs ``edges`` (windows at y0 = 0 and 1) and ``sync``
     - passed
   * - S2
     - When a 1,001-pixel source is scaled to the 1,440 columns of the panel,
       the right half's first pixel belongs at source position 500.35, but a
       window starting at x = 0 over a line delivered from column 500 put it at
       499.85. The seam was half a source pixel off, with edge replication in
       place of the neighbours.
     - high
     - ``HOFFSET`` and ``SRCX0`` enter the position formula, and the fetch unit
       delivers the neighbouring pixels across the seam.
     - run ``seam``
     - passed
   * - S3
     - After ``rst_n`` alone in mid-frame, a fetch unit with its own reset and
       two line requests queued answered the first new request with the two
       stale lines, so every later row of that layer was two source lines
       late.
     - high
     - ``rst_n`` resets the fetch units too. They drop their queued requests
       and unsent beats, and the first beat after reset belongs to the first
       new request.
     - run ``core_reset``
     - passed
   * - S4
     - A reset pin falling 100 ps before a clock edge dropped the
       asynchronously asserting handshake gate inside the cycle. A neighbour
       could take a transfer that the block's register did not capture, and a
       coefficient write could be cut inside its cycle.
     - medium
     - Assertion is synchronised too. ``port_open`` is a register that closes
       the handshakes one cycle before the synchronous reset acts and reopens
       them in the cycle the logic leaves reset.
     - runs ``core_reset`` and ``apb_reset``
     - passed
   * - S5
     - A ``sync_frame`` during a line waits up to 2,944 cycles for the line to
       complete. The request was sampled at ``sync_frame`` but loaded at the
       line's end, so a ``presetn`` in between cleared the working registers
       before the copy, and which commit a frame took was not defined.
     - medium
     - The synchronised commit request is sampled in the load cycle itself,
       which decides which commit the frame takes.
     - runs ``apb_reset`` and ``sync``
     - passed

Release 1.1
-----------

The plan of the blend-mode ECO (the change of *Jericho-SCL Specification*,
section "Release 1.1", its RTL and constraint patches and its cell and
placement estimate) was checked in the same way, from the requirements and the
specification alone. The rows E1 to E4 are its findings. E5 and E6 were found
while the documents were written and while the ECO was run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - Every release 1.0 case writes 0 to ``LAYER_CTRL`` bits 5:4, so the
       premultiplied flag, the opaque alpha and the clamp are never 1 in them.
       Without new cases, a blender that drops the clamp gives 14 instead of
       255 for Cs = 144, As = 128, Cd = 255 in premultiplied mode, and no run
       fails.
     - high
     - Seven blend cases join the twelve runs: each mode on two layers with
       overlapping windows, the clamp from the overshoot of each pass, opaque
       layers under and over others, a mode change by commit, each reset alone
       with modes set, and the workload with two premultiplied layers and one
       opaque. The model's self-test has the clamp, opaque and reserved-code
       faults planted.
     - runs ``blend_*`` (*Testbench cases*); ``make blend-model-test``;
       sign-off ``faults`` with a blender that never clamps, keeps an
       opaque layer's alpha or takes no step as premultiplied
     - passed. Placed crossbar slack at SS by bank 146.1 to 244.2 ps (bank 7
       the least), routed 102.7 to 138.7 ps with bank 7 the least, every class
       of every bank positive; no region was needed.
   * - E2
     - The source multipliers are rebuilt from new flip-flops and placed among
       locked cells. Their depth matches the old ones, but their wires and
       drive do not, and the worst path of release 1.0 has only +30.1 ps. The
       clamp also adds a gate after the divider on 48 inputs.
     - medium
     - The ECO repairs in rounds on extracted wires, each round routed again,
       and spreads the new flip-flops over the nearest clock leaves, two at
       most on a leaf. The slack of the changed endpoints is an acceptance
       step of the run record.
     - sign-off ``slack`` of the ECO configuration; run record *Blend-mode ECO*
     - open. Every bank got one BUFx2: +59.3 to +74.4 ps at SS and +27.0 to
       +38.1 ps at FF; hold at the macro pins 16.1 ps or more after the tree,
       sign-off hold +12.8 ps at FF. The 35 +/- 20 ps window is not met at SS.
   * - E3
     - The plan quotes +30.1 ps as release 1.0's worst setup slack, while the
       section "Targets" of the specification gave +35.0 ps, the figure of an
       earlier commit.
     - low
     - The comparison takes release 1.0's sign-off record (``runs/signoff.csv``,
       +30.1 ps), and the section "Targets" now gives the figures of both
       releases.
     - ``runs/signoff.csv``
     - passed. Sign-off ``bench`` 16 of 16 and ``gatesim`` 24 of 24; four-state
       runs 12 of 12 on the RTL and the final netlist with no unknown output;
       ``b8_sustain`` 4.0 cycles per pixel on the final netlist; mutation check
       27 of 30 in the whole run. No bin per bank owner was added; sign-off's
       coverage gives 100% of lines and 99.8% of branches.
   * - E4
     - A register test that writes 0xFFFF_FFFF to ``LAYER_CTRL(0)`` reads back
       0x0000_000F in release 1.0 and 0x0000_003F in release 1.1, and the
       layer is then composed as opaque. Release 1.0's own run ``apb_reset``
       does exactly this.
     - low
     - Release 1.1 keeps release 1.0's output only for configurations that
       write 0 to bits 5:4, as the specification states. The release 1.1
       testbench expects 0x3F from that sweep.
     - run ``apb_reset,blend_apb_reset``
     - corrected; the dropped-window and freed-bank runs pass against the
       model. Bank 7 cannot be taken again within a frame after a close, which
       the section now states.
   * - E5
     - A first draft of the interface said that after a core reset the working
       modes reach the core only with a new commit. Release 1.0 loads a commit
       that was pending during the core reset at the first frame start after
       it.
     - medium
     - The interface follows release 1.0: a commit written after the reset, or
       one pending during it, loads the modes.
     - run ``core_reset,blend_core_reset`` (new modes in the commit pending
       during the second core reset)
     - corrected; sign-off ``size`` passed with 62,515 cells at synthesis.
   * - E6
     - The first ECO netlist took an existing net for the new registers' write
       enable because both agreed on 4,096 random patterns. The existing net
       was the APB reset alone, and the write decode was lost. Sign-off's
       equivalence check failed on ``u_apb_regs.blend_mode[0]`` to ``[7]``.
     - high
     - The patch reuses a net only when its support, the sources in its fan-in,
       is also the same.
     - sign-off ``equiv`` and ``rtl``; ``make blend-equiv``
     - failed before the fix (both); passed after it

Release 1.3
-----------

The plan of the 1.1 GHz speed grade (*Jericho-SCL Specification*, section
"1.1 GHz speed grade", as first written) was checked from the requirements and
that section alone. The rows G1 to G7 are its findings, and the section was
then corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - G1
     - The crossbar row put later bank clocks ahead of moving the banks, while
       the plan's own order puts macro positions ahead of the clock tree.
       Moving the eastern banks 31 um west buys the 51.6 ps that bank 4 lacks.
     - medium
     - The row now moves macros before any useful skew.
     - sign-off ``slack``; ``make grade-classes`` after each stage
     - neither step was needed. The first layout at 909 ps met setup with the
       banks where they were and no useful skew (sign-off +37.6 ps, every bank's crossbar at least 42.0 ps).
   * - G2
     - The blender's worst path is clocked 42 ps later at launch than at
       capture, more than the tree's 30 ps bound, and the planned fixes went
       from sizing straight to the RTL.
     - medium
     - The tree's skew bound at the capture register is a step before the
       RTL. The scalers' row gives its own cause.
     - sign-off ``slack`` and ``clocks``; ``make grade-clock-report``
     - the blender's products kept +38.0 ps from placement on, and sign-off's
       worst path is a scaler's. Sign-off's clock skew is 39.9 ps.
   * - G3
     - Requirement 8 asks for every bank's crossbar slack and the throughput
       run on the final netlist, and the plan named banks 4 and 5 only and ran
       the testbench only after an RTL change.
     - medium
     - Every bank's slack and the workload run on the final netlist at
       909 ps are acceptance steps.
     - ``make grade-own-checks`` (crossbar slack script, netlist workload at
       909 ps)
     - passed. Banks 0 to 6 have 92.4 to 42.0 ps (bank 6 worst), and the
       workload gives 4.0 cycles per pixel on the final netlist at 909 ps.
   * - G4
     - The table's bank slacks are on the router's parasitics, 9.7 and 13.1 ps
       worse than the sign-off figures less 91 ps, and the two banks swap
       places.
     - low
     - The grade is accepted on sign-off's extraction, as the section now
       says.
     - sign-off ``slack``; crossbar slack script on the views' parasitics
     - sign-off gives +37.6 ps where the router's extraction gave +30.0 ps
   * - G5
     - Useful skew of about 50 ps on banks 4 and 5 leaves 25 to 30 ps at FF,
       more than the +17.2 ps of hold that the block has, so hold buffers on
       the bank inputs would sit on the arbitration path.
     - low
     - Useful skew needs a hold check at FF on the skewed banks' inputs first.
     - sign-off ``slack`` (hold at FF)
     - no useful skew was applied
   * - G6
     - A rebuilt tree moves the insertion delay, and with it the input slack
       by +dL and the output slack by -dL, while the port rows planned
       nothing. The input row also left the 30 ps uncertainty out of the
       509 ps.
     - low
     - The ports are timed again after the tree, and the row gives 479 ps.
     - ``make grade-classes`` at the tree stage; sign-off ``sdc`` and
       ``slack``
     - passed. After the tree the inputs had +63.1 ps and the outputs
       +104.9 ps, and the port registers lie within 12.3 ps of the mean
       arrival.
   * - G7
     - The drop on the supply was not planned to be checked again with the
       scaled macro powers. A scaled estimate gives about 58 mW and 0.64%.
     - low
     - The drop is checked with the workload's power at 909 ps and the
       specification's macro powers.
     - sign-off ``power`` and ``ir``
     - passed, 0.53% on ``VDD`` and 0.48% on ``VSS`` at 58.8 mW

Release 1.4
-----------

The plan of release 1.4 (*Jericho-SCL Specification*, section "Power and area
recovery", as first written) was checked from the requirements and that
section alone. The rows P1 to P10 are its findings, and the section was then
corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - P1
     - A macro gate's enable is the one-cycle grant, checked at the gate's
       clock pin, which arrives before the macro pin by the gate and any added
       buffers. The enable path loses the lateness that banks 4 and 5 need.
     - high
     - The gating setup and hold of every macro gate are reported for each
       bank after the tree, beside the slack at the macro pins.
     - the tree stage's log (``Macro clock`` lines); sign-off ``slack``, which
       times gating checks in both modes
     - passed. After the tree every macro gate's enable had 125.1 to 191.9 ps
       of setup, and sign-off's ``slack`` passed in both modes (+57.7 ps
       setup, +12.7 ps hold).
   * - P2
     - The clock-report targets rest on a 50 ps offset to the in-path
       lateness that the plan does not derive, and the saving of 1,000 hold
       buffers is an upper bound, reached only if banks 0 to 3 and 6 lose
       every macro hold buffer.
     - high
     - The saving is given as an upper bound. After the tree, the in-path
       setup at the macro pins and the hold at FF are recorded for each bank,
       and the targets are set again once if a bank misses 40 ps of setup.
     - tree stage log; ``scripts/hold_buffers.py`` on the final netlist
     - the gate alone clocks each macro 3 to 9 ps before its bank's
       registers, and one buffer moves it to +64 to +70 ps, so the +35 ps
       target could not be met with this step. The setup at the macro pins is
       55.2 to 113.8 ps and their hold 15.2 to 25.1 ps, and they carry 401
       hold buffers against 1,508.
   * - P3
     - The saving shows only if the gated clock nets carry their real toggle
       rate, and rests on the macro's single abstract view.
     - high
     - Sign-off's power check takes its activity from the workload run on the
       final netlist and needs 95% of pins, clock pins included. The access
       check runs on the final netlist too, and the power figure is marked
       as an estimate that rests on the macros' Liberty.
     - sign-off ``power``; ``make lp-gate-check-netlists``
     - passed. Sign-off's power is 38.60 mW, the macro clock pins 2.32 mW
       against 16.75 mW, and the access check passed on the final netlist's
       workload run.
   * - P4
     - The area goal leaves about 0.5% at best, and a fresh layout makes its
       1,320 um\ :sup:`2` of repair cells again. The 3,895 scan hop buffers and
       the 15 ps hold margin are not used as levers.
     - high
     - Cell area by class is read after the tree, before routing. If the goal
       is missed there, the hold margin drops from 15 to 10 ps, since the
       constraints already carry 8 ps of hold uncertainty and releases 1.0 to
       1.3 ended 17 to 18 ps above zero.
     - tree stage log; sign-off goal ``cell_area_um2``
     - the first layout missed the goal by 71 um\ :sup:`2`, and the hold
       margin went to 10 ps. The release's layout has 11,265.4 um\ :sup:`2`
       (goal passed), 5,951 hold buffers against 8,401, and +12.7 ps of hold
       at sign-off.
   * - P5
     - The spare flip-flops have their clocks tied low, so they are unclocked
       registers that timing or equivalence may flag, and without dont-touch
       a later step may resize them.
     - medium
     - Sign-off's timing and equivalence checks are read for the spares on
       the first layout. The cover check also checks each spare's cell.
     - sign-off ``slack``, ``constrained`` and ``equiv``; ``make lp-spares``
     - passed. Sign-off's ``slack``, ``constrained`` and ``equiv`` passed
       with the 47 spare flip-flops in, and the cover check found every group
       complete with its own cells.
   * - P6
     - An RVT x1 gate up to 30 um away may not fix a 1.0 GHz path, the spare
       flip-flop has no scan or reset, and one buffer a group is few.
     - medium
     - None in this release. The spares serve logic fixes off the critical
       paths, and no metal-only fix was tried on the final database.
     - none
     - open. No metal-only fix was tried.
   * - P7
     - Sizing and Vt recovery on the routed database changes cell widths after
       the last repair, for little leakage.
     - medium
     - The recovery runs after the tree's repair, before routing, with a
       40 ps setup margin, and hold is repaired after it. Sign-off times every
       mode and corner.
     - tree stage log; sign-off ``slack``
     - the recovery step changed no cell in any layout, because the repair
       before it sizes every cell for slack and area together. Sign-off passed
       in every mode and corner. A scripted swap to RVT on the routed
       database, tried after the release run and not applied, cut leakage at
       SS from 1.44 to 1.26 mW with 40 ps of setup kept.
   * - P8
     - The scan mode of the new gates was not given.
     - medium
     - Their test enable is ``scan_en``, as for every gate, so the macros are
       clocked in shift. Shift is timed by sign-off, and the chains are
       shifted on the final netlist.
     - sign-off ``slack`` (shift mode); ``make lp-own-checks`` (scan shift)
     - passed. Shift mode has +849.3 ps of setup and +12.7 ps of hold, and
       a pattern shifts through all 8 chains of the final netlist.
   * - P9
     - The gate bench did not reset the APB domain alone, where the
       coefficient write gate sits.
     - medium
     - The gate bench adds the APB reset runs. Read data between accesses is
       held by the macro model and checked by the testbench's output checker,
       which lets unknown pixels pass in four-state simulation (listed).
     - ``make lp-gate-check``
     - passed. The APB reset runs pass the access check, with 256
       coefficient writes checked in one run.
   * - P10
     - The tree counts disagree (608 and 626), the second layout changes only
       the thread count and routing seed, and nothing checks the pins against
       release 1.2.
     - low
     - 608 counts the ``clk`` tree from its port and 626 every ``clkbuf``
       cell of both clocks. The second layout takes another global
       placement seed as well, since four threads alone placed every cell
       where eight did.
       The pins, pin order and outline are sign-off's ``frozen`` check against
       release 1.2's final DEF.
     - sign-off ``frozen``; ``make lp-alt``
     - passed. Sign-off's ``frozen`` check holds 4 of 4 items. The second
       layout with another placement seed also closed (run record *Release
       1.4, power and area recovery*).

Release 1.5
-----------

The plan of release 1.5 (*Jericho-SCL Specification*, section "Metal-only
revision", as first written) was checked from the requirements and that
section alone. The rows V1 to V11 are its findings. A first trial of the
rewiring and routing stages ran while the check was under way. The section was
then corrected, and the ECO stage was run again from a clean build folder.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - V1
     - Bits 2 and 8 rely on the old next state being 0 whenever the select is
       1, shown only with random register contents. A write to 0x01C after a
       read that left a bit at 1 could load 0 if the capture held ``prdata``
       on writes.
     - high
     - The capture term has no ``pwrite`` in it, and ``prdata`` loads the
       read value in the setup phase of every access, writes included, as the
       RTL does. The XOR stays, and the full proof decides it.
     - sign-off ``equiv`` (every register's next state proved against the
       synthesis of the patched RTL) and ``rtl``; ``make revision-taps`` over
       all 524,288 control values with 20 register draws, and its self-test on
       word 6
     - passed. ``equiv`` (6 of 6) and ``rtl`` (7 of 7) passed in the whole run,
       and ``make revision-taps`` found no clash in 20 draws. Its self-test on
       word 6 fails, as it must.
   * - V2
     - With the APB reset held and an access in its setup phase at 0x01C, the
       new bits load 1, against "a reset clears ``prdata``".
     - medium
     - The RTL gives the setup-phase capture priority over the reset, so
       release 1.4 already loads the read value there. The section now says
       so, and the netlist follows the RTL.
     - sign-off ``equiv`` and ``rtl``; the testbench's read in the first APB
       access after each reset
     - passed. ``equiv`` and ``rtl`` passed, and the testbench's 33 reads of
       ``REVISION`` as the first access after a reset returned 0x0000_0105.
   * - V3
     - The plan names no testbench or model change, so a wrong constant or a
       write that changes the register could pass.
     - medium
     - The bench patch reads ``REVISION`` after each reset alone, in
       mid-traffic and in the first access after each reset, writes and reads
       it again, and reads 0x018 and 0x020. Two planted faults (a wrong bit,
       a write that changes it) must fail the main bench.
     - sign-off ``bench``, ``faults`` and ``mutants``
     - passed. ``bench`` 16 of 16, ``faults`` 11 of 11 (both new faults among
       them). ``mutants`` 28 of 30 in the whole run, 25 of 30 by the main bench
       at a release (open, ``revision-release-mutants``).
   * - V4
     - Only the new paths are timed, on release 1.4's parasitics, while the
       new wires couple to their neighbours.
     - medium
     - The whole configuration is run on the new database with parasitics
       extracted from it, every path, both modes, all corners.
     - sign-off ``slack``, ``electrical``, ``parasitics``
     - passed. ``slack`` 36 of 36 in both modes at SS, TT and FF (+57.7 ps
       setup, +12.7 ps hold), ``electrical`` 13 of 13, ``parasitics`` 3 of 3.
   * - V5
     - ``[frozen]`` lists only V4 and above, and the layers of the changed nets'
       old wiring are stated, not checked.
     - medium
     - The table keeps placement and base layers as well (every cell, fill and
       tap with its master and place) and the clock tree. The splice script
       fails on new wiring outside M1 to M4, and ``make revision-taps`` lists
       the layers of each tapped net's old wiring.
     - sign-off ``frozen``; the splice step's log
     - passed. ``frozen`` 19 of 19 (0 cells added, removed, moved or resized,
       12 nets rerouted). The splice step put every changed net on M1 to M4.
   * - V6
     - The worst new path has three added cells and about 76 um of wire, not
       two cells and 40 um, and the required time leaves out the uncertainty
       and the setup time.
     - low
     - The section gives the longer path, and the ECO stage reports it.
     - ``make revision-paths`` at SS; sign-off ``slack``
     - passed. The least setup of a new path at SS is +1,359.3 ps, and the path
       through group 07 has +1,420.1 ps.
   * - V7
     - A slower shift clock does not help hold, and the new paths' hold in
       shift mode is not shown.
     - low
     - The new paths' hold is reported at FF in both modes after the ECO.
     - ``make revision-paths``; sign-off ``slack`` in mode ``shift``
     - passed. The least hold of a new path at FF is +72.3 ps in both modes.
   * - V8
     - It is not said how equivalence treats scan, or how the netlist is
       written.
     - low
     - Scan enable and test mode are held at 0 by the configuration's
       ``[[inserted]]`` table, as in release 1.4. The netlist is written from
       the database that the spliced DEF gives, register names unchanged.
     - sign-off ``equiv``
     - passed. ``equiv`` noted that it compared with ``scan_en`` and
       ``test_mode`` at 0, and ``make revision-own-checks`` shifted all 8
       chains of the final netlist.
   * - V9
     - The slew of the long new nets (``revision_select`` from an x1 NOR2 over
       about 37 um) and antenna, DRC and LVS of the new wiring are not covered.
     - low
     - Sign-off's checks run on the new database and GDS.
     - sign-off ``electrical``, ``routing``, ``antenna``, ``drc``, ``lvs``
     - passed. ``electrical``, ``routing``, ``drc`` and ``lvs`` passed.
       ``antenna`` does not apply, because the kit has no antenna rules.
   * - V10
     - "All values of ``paddr``" and the other inputs may be too many to sweep.
     - low
     - The sweep covers 19 inputs (12 of ``paddr``, ``psel``, ``penable``,
       ``pwrite``, ``test_mode`` and the three APB reset registers), 524,288
       values, in a few seconds.
     - ``make revision-taps``
     - passed. The sweep took about 6 s.
   * - V11
     - "The select for word 7 is ``_050165_`` and not ``_028634_``" reads as a
       contradiction, and the number of groups is not given.
     - low
     - The section is reworded and gives 47 groups.
     - this section
     - corrected

Release 2.0
-----------

The plan of the eight-bank derivative (*Jericho-SCL Specification*, section
"Eight-bank derivative", as first written) was checked from the requirements
and that section alone. The rows E1 to E15 are its findings. The section was
corrected before the first layout. The last column gives the result of the
first full pass (run record *Release 2.0, eight-bank derivative: first full
pass*).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - passed. ``SIGNOFF PASS`` of the whole run; ``make ci-8bank`` runs in CI.
   * - E1
     - Only the write data's wire to bank 7 is budgeted, by x alone. The
       request, the macro's read and the return to the tap registers are not,
       and a register at (120, 110) is 213 um from bank 7's pins.
     - high
     - The section lists the four path classes of each bank and measures reach
       as Manhattan distance to the pin span. The four-cycle read bound leaves
       no spare cycle, so no stage is added. A placement region for the shared
       write-data registers is the first fix if a bank's placed slack is
       negative.
     - ``make 8bank-classes`` after placement; ``make bank-slack`` and
       sign-off's crossbar figure for each of the eight banks
     - open
   * - E2
     - The macro clock rule cannot meet its own target. It is one-sided, a
       BUFx2 step of 70 ps is wider than the 40 ps window, and it is set at SS
       only.
     - medium
     - The section states the rule as one-sided and the expected +64 to +70 ps,
       and reports every bank's offset at SS and FF. A finer step is left to
       closure.
     - tree stage log; ``make 8bank-clock-report``; sign-off hold at FF and
       ``bank-slack``
     - open
   * - E3
     - The workload of requirement 2 never owns bank 7, so no run exercises a
       full pool, a dropped third four-tap window, ``REVISION`` or bank 7 under
       traffic.
     - high
     - The derivative's testbench adds a sustained run with all eight banks
       owned, a dropped third four-tap window with a bilinear layer after it,
       banks freed at a window's close and taken at the next line with bank 7
       among them, and ``REVISION`` reads, against the reference model at eight
       banks. Resets alone in mid-traffic and requirement 2 on the final netlist
       are existing runs.
     - the derivative's bench runs; ``make 8bank-own-checks``; sign-off
       ``bench`` and ``mutants``
     - open
   * - E4
     - Grant order for windows that open at different lines, re-grant after a
       close and the clearing of ``DROPPED`` are not stated. Three four-tap
       layers do not fit, so "all four layers" holds only for two four-tap and
       two bilinear layers.
     - medium
     - The section states that windows are served in the order their fills
       start, ties by layer, that a dropped window takes no banks later in the
       frame, and that ``DROPPED`` stays until software clears it. The claim is
       narrowed to the two-and-two mix.
     - this section; the bench's dropped-window and freed-bank runs
     - corrected
   * - E5
     - The cell ceiling checks nothing, the 7 to 9 rule contradicts
       requirement 3's 6 to 9, and the 1,300-cell estimate is 33% low.
     - medium
     - The ceiling is the locked limit and is not changed here. The section
       quotes requirement 3's 6 to 9, takes the measured 1,734 cells a bank and
       gives the expected routed count from release 1.4's growth.
     - sign-off ``size``; this section
     - corrected
   * - E6
     - The derivative has no sign-off configuration, CI, early check or views.
     - high
     - ``signoff/jericho_scl_8bank.toml`` with the locked limits, the frozen
       port list and order, and the power goal; ``make ci-8bank`` runs the lock,
       design and bench checks, the flow through placement and sign-off's early
       check; views and own checks have targets of their own.
     - ``make ci-8bank``; ``make signoff-8bank``
     - open
   * - E7
     - The notch moves whenever the outline is derived again, so the top's
       floorplan cannot settle.
     - medium
     - None. The specification's rule keeps the notch at the north-east
       quarter. The outline is derived once more at RTL freeze and frozen
       there, and the integration notes give the new box and notch.
     - RTL freeze in this section; sign-off ``frozen`` from release 2.0 on
     - answered by the RTL freeze. The outline is frozen at 264.00 x 257.04 um
       in the floorplan; the goal joins the derivative's limits at release 2.0.
   * - E8
     - The M6 track count assumes no grid metal over the banks, and the 44%
       is an average at one cut that ignores the channels.
     - medium
     - The section names the grid's layers over the macros. The routing
       stage's global route must report no overflow on any layer.
     - the routing stage's global route report; the layout picture
     - passed in part. The global route left 2,060 tracks over the router's
       adjusted capacity on 1,806 gcell edges, none short of tracks (M6 1,306),
       with the tightest spot in the second pair's channel at 108%; detailed
       routing 0 violations and sign-off ``routing`` and ``drc`` passed.
   * - E9
     - The full bank row leaves only a strip of rows south of it for the south
       pins, and the sync inputs have 450 ps to their first register.
     - medium
     - None. The south pins keep release 1.4's places, which closed with
       bank 0 at the same place; only chain 6's scan pair now lies below
       bank 7, at the 10 ns shift clock.
     - sign-off ``timing`` port budgets at SS; ``make 8bank-own-checks``
       (``check-floorplan``)
     - passed. Sign-off ``timing`` checks (``slack``, ``sdc``, ``clocks``)
       passed with every port budget; ``check-floorplan`` found every pin on
       its edge.
   * - E10
     - Seven chains of 2,050 flops exceed the chained count, and the 43
       unchained registers are not named.
     - medium
     - The section gives seven ``clk`` chains of about 1,940 and the ``pclk``
       chain, and names the 43 synchronizer flops.
     - placement log's chain lengths; ``make 8bank-own-checks``
       (``scan-shift``)
     - passed. Chains of 1,940 (seven) and 742 flops, 14,322 in all; all eight
       shift through the final netlist.
   * - E11
     - Power and drop are only estimated, on a workload that leaves bank 7
       idle, and the drop may take no power for an idle bank.
     - medium
     - Sign-off's drop check takes 1.2 mW for every bank whatever the run.
       Sign-off measures power at the workload of requirement 2, and the
       eight-bank figure stays an estimate.
     - sign-off ``power`` and ``ir``
     - passed, estimate for eight banks. 39.63 mW at the workload (goal 42.0);
       drop 0.64% on the worst rail with 1.2 mW on each of the eight banks.
   * - E12
     - The tree's figures do not reconcile, and 9 to 12 levels are carried on
       with no limit.
     - low
     - The section gives the cause from release 1.4's netlist (a binary
       H-tree trunk of seven or eight levels), about 20 sinks a leaf, and a
       limit of 12 levels. Skew groups and a coarser trunk are left to
       closure.
     - ``make 8bank-levels``; ``make 8bank-clock-report``
     - passed. 642 ``clk`` buffers and gates at 7 to 9 levels. The trunk has 8
       buffers at levels up to 5 (``clkbuf_5_*``), against 16 up to level 7 in
       release 1.4.
   * - E13
     - Bank 7 ends at 259.72, leaves 3.2 um to the core edge, and the macro
       places are not on the site grid.
     - low
     - Bank 7 spans 243.04 to 259.76 once snapped, which leaves a 1.16 um strip
       beyond its halo. The floorplan snaps every macro to the site grid and
       its y to 2.16 um.
     - floorplan log; ``make 8bank-own-checks`` (``check-floorplan``); sign-off
       DRC
     - passed. Bank 7 placed at x 243.054; ``check-floorplan`` macro checks and
       sign-off ``drc`` passed with no marker beyond the stock rules.
   * - E14
     - The utilization basis is not stated.
     - low
     - Cells, taps and macros over the L-shaped core, as in the section "Core
       area", reported after placement and on the routed block.
     - sign-off's utilization figure
     - reported. 45.5% after placement (22,623 of 49,773 um\ :sup:`2`).
   * - E15
     - The spare groups may follow release 1.4's outline and miss the new
       area.
     - low
     - The groups are seeded from the placed logic and rows of this outline,
       not from fixed places.
     - ``make 8bank-spares``
     - passed. 52 spare groups, every logic cell within 27.8 um of one.
