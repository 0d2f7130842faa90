Layout runs
===========

Eight banks (68,600 cells)
--------------------------

The first placement of the full netlist (eight banks, commit 89250f1) on the derived outline of 264 x 270 um closed to
-18.2 ps WNS and -0.25 ns TNS at the slow corner with ideal clocks, every failing end a scan enable pin. It
showed the outline, pins, macro row and grid to be workable, and the bank count then fell to seven (see
the first synthesis record), which shortened the box to 237.6 um.

Power grid
----------

Straps on M8 over the core rails made pdngen drop the rails' stacks to M9 beside every M8 strap
(PDN-0179), so the M8 and M9 mesh was kept over the macros only and the core rails stack straight to M9.
The flow's static drop estimate then fell with the strap pitch and the macro grids:

==========================================  ==========  ==========
Grid                                        VDD drop    VSS drop
==========================================  ==========  ==========
M9 straps every 8 um                        7.5%        7.3%
M9 straps every 4 um, single-cut stacks     4.2%        3.8%
denser macro grids                          1.9%        1.8%
final settings (commit 401fe4e)             1.45%       1.26%
==========================================  ==========  ==========

These are the flow's own estimates at its 140 mW. The sign-off command's figure uses the workload's power.

Seven banks, scan enable budget
-------------------------------

With seven banks (60,148 cells) the block routed with no violation, but the flow's own timing ended at
-62.7 ps WNS and -33.3 ns TNS after routing, all on scan_en into the SE pins of pclk flops:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_apb_regs...$_DFFE_PP_/SE (rising edge-triggered flip-flop clocked by pclk)
    slack (VIOLATED) -62.7

The layout view of the constraints gave scan_en a delay against clk only, so the tool timed it into the
pclk flops with 1 ns of separation, and repair spent its effort there while clk paths stayed at -5.7 ps
after the ECO. scan_en now has each clock's budget, and a pairing of one clock's budget with the other
clock's flops is no path (commit 969543e). A stage-stamp fault left placement on the old constraints once,
so the constraints now join every stage's inputs (commit 401fe4e).

======================  ===========  ===========  ==========  ============================
Stage (commit 401fe4e)  WNS (ps)     TNS (ns)     Hold (ps)   Other
======================  ===========  ===========  ==========  ============================
placement               -6.2         -0.011       n/a         utilisation 45.2%
clock tree, repaired    0            0            +13.5       clk latency 448 to 456 ps
global route            n/a          n/a          n/a         1,958 tracks over the adjusted
                                                              capacity, none short of tracks
detailed route          n/a          n/a          n/a         0 violations
ECO                     0            0            +15.8       47.4% final utilisation
======================  ===========  ===========  ==========  ============================

The figures are the flow's own at the slow corner (setup) and its repair margin (hold). The sign-off
command's figures on the same database are in the README.
