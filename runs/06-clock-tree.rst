Clock tree insertion delay
==========================

The ``clk`` tree serves 13,306 registers, eight macro clock pins (the seven line banks and the coefficient
file's read port) and 11 clock gates. Four gates each clock one layer (2,289 registers), seven each clock
one bank port (230 registers and the bank), and 2,540 registers and the coefficient file hang on the tree
without a gate. The pin sits in the middle of the south edge. Both runs below used the 60,440-cell netlist
in ``build/synth``, the flow scripts of commit 3c97e86 and the same placement, and they differ only in the
tree's buffer list.

Cause
-----

With the scripts as committed, the registers' clock arrived 419 to 449 ps after the pin at the slow corner,
over eight or nine levels of RVT buffers and gates. Each buffer that drives a long net cost 50 to 67 ps, and
those nets left slews of 50 to 68 ps at the next input. The latest register sat on a bank port's gated
branch:

====================================  ======================  ==========  ==========  =============
Input pin (slow corner, no derates)   Cell                    Arrival     Slew        Net it drives
====================================  ======================  ==========  ==========  =============
``clkbuf_0_clk/A``                    BUFx12_ASAP7_75t_R      4.3 ps      17.6 ps     1 load, 112 um
``clkbuf_1_0__f_clk/A``               BUFx12_ASAP7_75t_R      56.4        52.5        3 loads, 107 um
``clkbuf_2_0_0_clk/A``                BUFx12_ASAP7_75t_R      115.4       40.2        6 loads, 167 um
``clkbuf_3_8__f_clk/A``               BUFx12_ASAP7_75t_R      182.8       68.3        1 load
``clkbuf_leaf_6_clk/A``               BUFx12_ASAP7_75t_R      232.4       16.0        the bank 6 gate
bank 6 port gate, ``CLK``             ICGx1_ASAP7_75t_R       263.4       13.4        1 load
``clkbuf_0__015046_/A``               BUFx12_ASAP7_75t_R      288.5       23.1        4 loads, 158 um
``clkbuf_2_1__f__015046_/A``          BUFx12_ASAP7_75t_R      344.6       54.1        4 loads, 53 um
``clkbuf_leaf_7__015046_/A``          BUFx8_ASAP7_75t_R       397.7       27.4        3 loads, 67 um
``return_data[121]`` flop, ``CLK``    SDFHx1_ASAP7_75t_R      448.8       39.7
====================================  ======================  ==========  ==========  =============

In the old tree each gate had a buffer of its own in front of it, so a gated branch carried that buffer and
the gate (50 to 75 ps) on top of the levels of a branch without a gate. Branches without a gate were padded
to match with chains of single-load buffers (levels 4 to 6 held 43 buffers, most of them driving one load).
The depth is therefore set by the gates and the spread of each gate's registers, and the delay of each level
by the buffers' threshold voltage. The wire adds 10 to 14 ps on the longest nets. The buffer list named only
RVT cells, which at the slow corner are about a quarter slower than the LVT ones (52 ps against 42 ps for a
BUFx12 driving 110 um).

The other parts of the tree were read and left as they are. The first buffer stands at the pin and drives
110 um to the middle of the die, which follows from the pin's place on the south edge. Leaves aim at a slew
of 37.5 ps and drive a median of 26 registers, so sink clustering does not set the depth. Along the bank
row, a bank port's registers spread over about 150 um, and some of its leaves drive two to four loads over
50 to 67 um. These hold the latest registers in both trees. Each macro clock pin hangs on its own
BUFx4_ASAP7_75t_R behind a leaf and is clocked 75 to 100 ps after the registers' mean at the slow corner.
That offset stays, because the arbitration paths into the banks are the block's critical path (*Jericho-SCL
Specification*, section "Crossbar").

Fix
---

The buffer list in ``flow/config.mk`` now names BUFx12, BUFx8 and BUFx4 in LVT. The tree builder then needed
one level fewer and 138 fewer buffers for ``clk``, and the registers' clock arrives about 123 ps earlier at
the slow corner. From the tree stage's log, before and after:

::

    [INFO CTS-0018]     Created 704 clock buffers.
    [INFO CTS-0102]  Path depth 8 - 9

    [INFO CTS-0018]     Created 566 clock buffers.
    [INFO CTS-0102]  Path depth 7 - 8

A full run from the floorplan with the new list gave the same placement and a database identical to the run
that reused the placement.

Results
-------

Latencies were timed at one corner a session, with the layout's constraints and without derates, on the
placement estimate after the tree and on extracted parasitics after routing. Slacks after routing were timed
the same way with the constraints' derates. Port-path registers are those on the paths from and to the
layer, sync and output ports. The flow's figures come from its repair at global routing.

==============================================  ============================  ============================
Figure                                          RVT buffers (before)          LVT buffers (after)
==============================================  ============================  ============================
registers, slow, after the tree                 418.6 to 448.8 ps             294.6 to 326.0 ps
registers, slow, routed                         383.2 to 440.1 ps             274.3 to 318.0 ps
registers, fast, after the tree                 222.7 to 247.4 ps             169.8 to 197.6 ps
registers, fast, routed                         207.4 to 242.1 ps             159.7 to 189.1 ps
registers, typical, routed                      271.6 to 314.3 ps             202.4 to 234.3 ps
macro clock pins, slow, after the tree          522.3 to 541.4 ps             398.4 to 410.0 ps
macro clock pins, slow, routed                  499.8 to 516.0 ps             373.8 to 395.6 ps
macro clock pins, fast, routed                  262.5 to 275.6 ps             216.9 to 223.4 ps
register spread, slow / fast, routed            56.9 / 34.7 ps                43.7 / 29.4 ps
port-path registers against the mean, slow      -10.9 to +0.7 ps              -9.0 to +6.0 ps
port-path registers against the mean, fast      -5.4 to +0.6 ps               -9.0 to +7.5 ps
levels from the pin to a register               8 (10,536), 9 (2,770)         7 (11,926), 8 (1,380)
``clk`` buffers                                 434 BUFx12, 246 BUFx8,        317 BUFx12, 235 BUFx8,
                                                24 BUFx4 (RVT)                14 BUFx4 (LVT)
macro pin buffers                               9 BUFx4 (RVT)                 9 BUFx4 (RVT)
``pclk`` buffers                                7 BUFx12, 39 BUFx8            26 BUFx12
``pclk`` registers, slow, routed                170.4 to 186.6 ps             153.9 to 166.3 ps
longest path along the tree from the pin        424.5 um                      379.4 um
longest routed clock net                        203.0 um                      247.7 um
register clock pin slew, typical / slow         29.8 / 41.9 ps                28.2 / 37.6 ps
macro clock pin slew, typical / slow            51.0 / 79.9 ps                51.2 / 80.1 ps
setup slack, slow, routed                       +20.8 ps                      +25.6 ps
hold slack, fast, routed                        +12.1 ps                      +0.5 ps
flow's setup / hold at global routing           +13.3 / +15.0 ps              +20.9 / +15.0 ps
hold buffers in the routed block                7,742                         7,532
standard cell area, routed                      11,461.6 um2                  11,299.2 um2
clock buffer area                               156.1 um2                     123.5 um2
==============================================  ============================  ============================

Levels count buffers and gates. The register spread is the latest minus the earliest arrival. The limits of
the clock checks (60 ps of slew at a register clock pin at the typical corner, and port-path registers
within 30 ps of the mean) are met by both trees. The macro pins' slew is that of the BUFx4 driving the
macro's 25 fF clock pin, and it is the same in both.

The worst setup paths after routing are the filter products in the layers, at both settings. The worst hold
after routing is bank 6's ``wd_in[98]``, at +0.5 ps, against +19 to +36 ps at the other banks' write data.
Global routing's estimate gave that pin the repair margin, and the detailed route took most of it. The
routed block then goes through the ECO stage, which repairs hold on extracted parasitics.

A run of every stage to the ECO with the new list (``make final eco`` on the netlist of commit 0b24bbf)
then gave, in the ECO stage's own report:

::

    ECO: before    wns max 0.00    worst slack min 0.51
    [INFO RSZ-0032] Inserted 1209 hold buffers.
    ECO: after     wns max 0.00    worst slack min 17.57

Not checked
-----------

- The sign-off command was not run on the new tree in this record; the whole sign-off run that follows it
  is in ``04-signoff.rst``. The slacks in the table are from the routed block before the ECO stage, so they
  cannot be set beside the last sign-off's +35 ps and +16 ps.
- Power was not computed again. By the library's tables an LVT BUFx12 leaks about ten times as much as
  the RVT one (about 7 nW against 0.7 nW at the typical corner), a few microwatts for the whole tree.
- Only one placement was run. SLVT buffers, larger or LVT clock gates, a larger buffer at the macro clock
  pins and another place for the clock pin were not tried.
