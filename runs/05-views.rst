Hand-off views
==============

The views were written from the database of the final whole run (commit 16b5352), and each view was read
back by ``make views-check``. The figures were first taken on the database of commit 1594703 and were
renewed on the final database, where the LVT clock tree lowered the insertion delay of ``clk`` at the
registers at SS from a range of 390.9 to 443.5 ps to one of 272.7 to 314.1 ps.

Commands
--------

The views were built from the ECO database and its DEF in a folder of their own, ``$COPY/eco``, so that
a running build kept its own folders. ``views-check`` builds the views first when their inputs have
changed, and ``-o`` keeps make from rebuilding the database itself:

::

    make -j3 views-check ECO_DIR=$COPY/eco VIEWS_DIR=$COPY/views FLOW_WORK=$COPY/flow -o $COPY/eco/jericho_scl.odb
    make views-check-selftest ECO_DIR=$COPY/eco VIEWS_DIR=$COPY/views FLOW_WORK=$COPY/flow -o $COPY/eco/jericho_scl.odb

In the build itself these are ``make views views-check`` and ``make views-check-selftest``.

``make views`` runs the router four times on the database, each with 4 threads: one session for each corner
writes that corner's SPEF and Liberty (and, at the slow corner, the abstract, the netlist and the layout view
of the constraints), and one session for each mode resolves that mode's constraints at the slow corner and
writes them as plain SDC. On the database of commit 1594703 the four sessions took 1 min 17 s in all.

``make views-check`` reads the LEF with the router's ``read_lef``, the GDS with KLayout, and the Liberty,
netlist, SPEF and SDC with OpenSTA, and writes one ``.txt`` file for each step to ``build/views/readback/``.
On the database of commit 1594703 each OpenSTA session on the flat netlist with its SPEF took about
2 minutes and 1.2 GB, the whole read-back took 4 min 36 s under ``make -j3``, and the self-test took
3 minutes. These times were not taken again on the final database.

Changes to the views
--------------------

- The functional and the shift constraints are written as views (``jericho_scl.func.sdc`` and
  ``jericho_scl.shift.sdc``). The mode files take the port budgets from the mean clock arrival that
  ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl`` gives. An integrator does not have that file, so the views
  carry the resolved ``-reference_pin`` instead.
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

The model's delay arcs leave the 5% variation out and its check arcs hold it, so the top must derate the
model's delays as it derates its own cells. A first comparison, on the database of commit 1594703, left the
variation out on the model side, and every clock-to-output slack came out 20 to 35 ps larger than the
block's. With the same derates on both sides:

=================================  ==========  ==========  ==========  ==========
Figure (ps)                        SS model    SS block    FF model    FF block
=================================  ==========  ==========  ==========  ==========
``layer0_tdata[0]`` setup slack    1003.46     1003.47     1025.70     1025.69
``layer0_tdata[0]`` hold slack     -153.97     -153.71     -125.27     -125.22
``sync_frame`` hold slack          -161.24     -161.24     -124.71     -124.68
``out_tready`` hold slack          -177.17     -174.66     -127.64     -127.63
``psel`` setup slack               4294.57     4300.81     4587.02     4589.95
``psel`` hold slack                -26.03      -26.10      -36.15      -36.17
``out_tvalid`` output setup        345.76      345.84      612.02      612.23
``layer0_tready`` output hold      471.53      471.81      255.83      256.01
``prdata[0]`` output hold          375.50      375.91      190.81      190.97
``clk`` insertion, min             272.65      272.66      162.21      162.14
``clk`` insertion, max             405.52      405.50      237.12      237.03
``pclk`` insertion, min            137.54      137.60      82.97       83.00
``pclk`` insertion, max            147.33      228.52      91.39       128.17
=================================  ==========  ==========  ==========  ==========

The table shows 13 of the 18 figures at each corner. The other five (setup of ``sync_frame`` and
``out_tready``, and the other output checks) agree within 1 ps at both corners.
The negative hold slacks are expected with a delay of 0 at the pin: the block's registers see the clock
about 300 ps after its pin at SS, which the top's tree must balance. Three slacks differ by more than 1 ps,
and in each the model is the more pessimistic: ``psel`` setup by 6.24 ps (SS) and 2.93 ps (FF), and
``out_tready`` hold by 2.51 ps (SS). The check allows a model up to twice the 10 ps tolerance on the
pessimistic side. The model's ``pclk`` maximum leaves out the coefficient macro's write clock pin
(228.52 ps at SS, 128.17 ps at FF), and its ``clk`` maximum is a line bank's clock pin. The check requires
the model's maximum to cover every register (147.37 ps for ``pclk`` at SS) and to stay within every clock
pin's.

Netlist, SPEF and SDC against the sign-off record
-------------------------------------------------

==========  ============  ===========  ================  ==========
Mode        Check         Read-back    Sign-off          Difference
==========  ============  ===========  ================  ==========
func        setup, SS     +23.78 ps    +30.09 ps         -6.31 ps
func        hold, FF      +17.89 ps    +17.80 ps         +0.08 ps
shift       setup, SS     +826.33 ps   +828.50 ps        -2.17 ps
shift       hold, FF      +18.49 ps    +17.80 ps         +0.69 ps
==========  ============  ===========  ================  ==========

The record in ``signoff.csv`` holds the worst setup over both modes, which is the functional mode's, so the
shift mode's setup only has to stay above it. Its own figure (828.50 ps) comes from that run's report.
The read-back and sign-off find the same paths in three of the four checks: ``u_blender.blend[4]`` to
``u_blender.dest_product[14]`` for functional setup, ``u_apb_regs.commit_req`` to
``u_shadow_regs.u_request_sync.meta`` for shift setup, and
``g_layer[1].layer.input_stage.storage[24]`` to ``storage[44]`` through the scan input for functional hold.
In shift, sign-off found that same hold path, and the read-back finds ``u_bank_alloc.bank_map[28]`` to
``g_layer[2].layer.bank_map_held[4]`` at +18.49 ps. The read-back leaves the registers behind clock gates
untimed in that mode (see "What was not checked"), which may hide the sign-off path, but this was not
traced. The sign-off command extracts its own parasitics and reads its own copies of the sequential
libraries, where the read-back takes the views' SPEF and the kit's libraries as an integrator would. The
tolerance is 10 ps.

Self-tests
----------

``make views-check-selftest`` feeds each read-back a bad input, which it must reject. The lines below are
from the self-test on the views of the final database (commit 16b5352's build), run with ``make selftests``:

::

    readback_lef: FAIL 1 checks
    views-check-selftest: PASS the lef read-back rejected a LEF without layer0_tvalid
    readback_gds: FAIL 1 checks
    views-check-selftest: PASS the gds read-back rejected a GDS without its line banks
    sync_frame hold_slack                 -124.71    -161.24    36.53  FAIL over 10 ps
    views-check-selftest: PASS the lib read-back rejected the fast model against the slow block
    readback_sta: FAIL negative slack
    views-check-selftest: PASS the sta read-back rejected a 900 ps clock

A first version of the read-back targets listed its pattern targets as phony, so make skipped the Liberty
and timing steps and still reported a pass. They are static pattern rules now, and the log of every step
is checked above. The pin table check is not part of the self-test. It failed once as it must, before the
table was added to the integration notes.

What was not checked
--------------------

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
