Hand-off views
==============

The views were written from the ECO database of commit 1594703, which the second whole run of
*Sign-off runs* judged, and each view was read back by ``make views-check``. The final database of the
clock tree change has not been through these steps yet.

Commands
--------

The views were built from a copy of the ECO database and its DEF, ``$COPY/eco``, so that a running build
kept its own folders. ``views-check`` builds the views first when their inputs have changed, and ``-o``
keeps make from rebuilding the database itself:

::

    make -j3 views-check ECO_DIR=$COPY/eco VIEWS_DIR=$COPY/views FLOW_WORK=$COPY/flow -o $COPY/eco/jericho_scl.odb
    make views-check-selftest ECO_DIR=$COPY/eco VIEWS_DIR=$COPY/views FLOW_WORK=$COPY/flow -o $COPY/eco/jericho_scl.odb

In the build itself these are ``make views views-check`` and ``make views-check-selftest``.

``make views`` runs the router four times on the database, each with 4 threads: one session for each
corner writes that corner's SPEF and Liberty (and, at the slow corner, the abstract, the netlist and the
layout view of the constraints), and one session for each mode resolves that mode's constraints at the
slow corner and writes them as plain SDC. The four sessions took 1 min 17 s in all.

``make views-check`` reads the LEF with the router's ``read_lef``, the GDS with KLayout, and the Liberty,
netlist, SPEF and SDC with OpenSTA, and writes one ``.txt`` file for each step to ``build/views/readback/``.
Each OpenSTA session on the flat netlist with its SPEF took about 2 minutes and 1.2 GB, and the whole
read-back took 4 min 36 s under ``make -j3``. The self-test took 3 minutes.

Changes to the views
--------------------

- The functional and the shift constraints are written as views (``jericho_scl.func.sdc`` and
  ``jericho_scl.shift.sdc``). The mode files take the port budgets from the sign-off helper's mean clock
  arrival, which an integrator does not have, so the views carry the resolved ``-reference_pin`` instead.
- The abstract no longer obstructs Pad. The block has no shape above M9, and the obstruction kept the top
  from reaching the M9 supply straps from above.
- Each corner's run also writes the router's clock latency and skew reports.

The macros have no layout
-------------------------

The views' GDS was to carry the line banks' layouts, with the coefficient file as an empty cell. The ASAP7
platform has no GDS for either macro, so the merge, allowed by ``GDS_ALLOW_EMPTY = fake.*``, carries both as
empty cells under their own names. The read-back shows it:

::

    fakeram_256x128       7 references in the stream,  7 in the layout, no geometry
    fakeregfile_128x64    1 references in the stream,  1 in the layout, no geometry
    PASS  empty_cells      cells without geometry: fakeram_256x128 fakeregfile_128x64; outside the allowed macros: none

The integration notes tell the integrator to merge the real macro layouts into these cells by name.

Timing models against the routed block
--------------------------------------

The model is read into OpenSTA inside a wrapper of its own ports and timed with the clocks, uncertainty,
loads and on-chip variation of the constraints it was written from. The routed block is timed from its
netlist and SPEF with those constraints. Both sides then give the probe ports a delay of 0 against their
clock, so each slack is the model's arc against the block's path.

A first comparison left the variation out on the model side, and every clock-to-output slack was 20 to
35 ps larger than the block's, while the input setup and hold slacks agreed within 0.2 ps. The model's
delay arcs leave the 5% variation out and its check arcs hold it, so the top must derate the model's delays
as it derates its own cells. With the same derates on both sides:

=================================  ==========  ==========  ==========  ==========
Figure (ps)                        SS model    SS block    FF model    FF block
=================================  ==========  ==========  ==========  ==========
``layer0_tdata[0]`` setup slack    1081.04     1081.12     1052.99     1052.96
``layer0_tdata[0]`` hold slack     -248.73     -248.86     -157.82     -157.71
``sync_frame`` hold slack          -304.21     -304.28     -177.61     -177.61
``out_tready`` hold slack          -306.52     -306.63     -171.92     -171.94
``psel`` hold slack                -128.93     -113.90     -81.89      -74.32
``out_tvalid`` output setup        248.68      248.28      597.23      597.29
``layer0_tready`` output hold      568.92      569.47      293.85      294.02
``prdata[0]`` output hold          390.16      390.70      202.88      203.16
``clk`` insertion, min             390.68      390.88      207.39      207.29
``clk`` insertion, max             535.26      535.30      290.66      290.59
``pclk`` insertion, min            216.97      217.01      119.80      119.82
``pclk`` insertion, max            233.31      311.22      130.30      166.20
=================================  ==========  ==========  ==========  ==========

The table shows 12 of the 18 figures at each corner. The other six (setup of ``sync_frame``,
``out_tready`` and ``psel``, and the other output checks) agree within 1 ps at both corners.
The negative hold slacks are expected with a delay of 0 at the pin: the block's registers see the clock
about 400 ps after its pin, which the top's tree must balance. The model's ``psel`` hold is 15 ps (SS) and
7.6 ps (FF) more pessimistic than the block's path, the only slack beyond 1 ps. The check allows a model up to twice the
10 ps tolerance on the pessimistic side. The model's ``pclk`` maximum leaves out the coefficient macro's
write clock pin (311 ps at SS, 166 ps at FF), and its ``clk`` maximum is a line bank's clock pin. The check requires the model's
maximum to cover every register (233.34 ps for ``pclk``) and to stay within every clock pin's.

Netlist, SPEF and SDC against the sign-off record
-------------------------------------------------

==========  ============  ===========  ================  ==========
Mode        Check         Read-back    Sign-off          Difference
==========  ============  ===========  ================  ==========
func        setup, SS     +29.98 ps    +35.01 ps         -5.03 ps
func        hold, FF      +16.77 ps    +16.42 ps         +0.35 ps
shift       setup, SS     +851.81 ps   +853.86 ps        -2.05 ps
shift       hold, FF      +16.77 ps    +16.42 ps         +0.35 ps
==========  ============  ===========  ================  ==========

The record in ``signoff.csv`` holds the worst setup over both modes, which is the functional mode's, so the
shift mode's setup only has to stay above it. Its own figure (853.86 ps) comes from that run's report. The
hold paths are those of the sign-off run, ``u_apb_regs.coef_staged[14]`` to ``u_apb_regs.coef_wdata[16]``
through the scan input. The functional setup path differs: the read-back finds
``g_layer[3].layer.horizontal.position[0]`` to ``position[31]`` at +29.98 ps, and sign-off found
``g_layer[2].layer.horizontal.sum[2][0]`` to ``sum[2][18]`` at +35.0 ps. The sign-off command extracts its own
parasitics and reads its own copies of the sequential libraries, where the read-back takes the views'
SPEF and the kit's libraries as an integrator would. The tolerance is 10 ps.

Self-tests
----------

``make views-check-selftest`` feeds each read-back a bad input, which it must reject:

::

    FAIL  pin_count        723 pins (721 signal), layout 724; missing: layer0_tvalid
    views-check-selftest: PASS the lef read-back rejected a LEF without layer0_tvalid
    fakeram_256x128       0 references in the stream,  7 in the layout, no cell
    views-check-selftest: PASS the gds read-back rejected a GDS without its line banks
    layer0_tdata[0] setup_slack           1052.99    1081.12   -28.13  FAIL over 20 ps
    views-check-selftest: PASS the lib read-back rejected the fast model against the slow block
    func slow max: worst setup slack -70.02 ps, ...position[0]$_DFFE_PP_/QN to ...position[31]$_DFFE_PP_/D
    views-check-selftest: PASS the sta read-back rejected a 900 ps clock

A first version of the read-back targets listed its pattern targets as phony, so make skipped the Liberty
and timing steps and still reported a pass. They are static pattern rules now, and the log of every step
is checked above. The pin table check is not part of the self-test. It failed once as it must, before the
table was added to the integration notes.

What was not checked
--------------------

- The views of the final database. The figures above are from the database of commit 1594703.
- DRC and LVS of the views' GDS, which cannot pass before the macro layouts are merged.
- The GDS shape by shape against the DEF. The read-back checks the top cell, the box, the macro references
  and the cells without geometry.
- Antenna data. The abstract has no antenna values on its pins, so the top's antenna check cannot see the
  block's gates.
- Timing arcs of all but seven ports, and the Liberty's ``minimum_period`` and pulse width arcs.
- The shift mode as sign-off times it. An ASAP7 clock gate whose test enable is held at 1 passes no rising
  edge in OpenSTA, so the read-back leaves the registers behind clock gates untimed in that mode. Sign-off
  times them.
- Corners of the SPEF. The kit has one set of extraction rules, so the two SPEF files hold the same values.
- The mode constraints at the fast corner. They are resolved against the slow corner's clock arrival, and
  sign-off resolves them at each corner.
- The netlist view in simulation. It equals the ECO netlist, on which the scan shift and the workload
  were run, apart from its header line.
