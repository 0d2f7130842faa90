Release 1.5, metal-only revision register
=========================================

Release 1.5 adds the read-only ``REVISION`` register (offset 0x01C, 0x0000_0105) to release 1.4 by a change
in the metal layers of release 1.4's final routed database, with release 1.4's spare cells (*Jericho-SCL
Specification*, section "Metal-only revision"). ``make revision`` applies ``eco/rtl_revision.patch`` after
release 1.4's patches to a copy of the sources, synthesizes it as the reference for equivalence, and runs
three scripted steps on release 1.4's database in ``build/revision/``, with a database after each.
``signoff/jericho_scl_revision.toml`` signs it off under the specification's limits, with a ``[frozen]``
table on release 1.4's final DEF and goals on the size of the change.

Plan and review
---------------

The plan was written from a query of release 1.4's final netlist (``make revision-taps``), which evaluates
every net in the fan-in of the ``prdata`` registers from the cells' Liberty functions over all 524,288
values of the APB inputs, ``test_mode`` and the APB reset registers. It found the capture of the low
register block (``_050164_`` and its inverted copy ``_050165_``), the word-7 decode of ``paddr[6:2]``
(``_028634_``), and the next states of ``prdata[0]``, ``[2]`` and ``[8]``. ``_050164_`` has wiring on M5,
so the plan taps ``_050165_``. One reviewer with the requirements and the section alone found eleven
faults, rows V1 to V11 of *Jericho-SCL Design Review*. None of them changed the cells or nets of the
change. A first trial of the rewiring and routing steps ran while the review was under way, so after the
section was corrected the build folder was emptied and ``make revision`` was run again. It gave the same
DEF and netlist, byte for byte.

Change
------

Four spare cells (group 03's NOR2, OAI21 and XOR2, and group 07's XOR2) and the inverter that drove
``prdata[0]``'s D pin, which the OAI21 replaces, are rewired by name (``flow/revision_edit.tcl``). The
spare cells are dont-touch until they are used, so the step clears that on the four. The step checks that
every cell keeps its master, place and orientation, and that each changed net has one driver. Nine spare
inputs leave the tie nets ``spare_03_low`` and ``spare_07_low``, and each is driven by its new net.

Routing
-------

A detailed route of the whole database would move wires of nets that did not change. So the routing step
(``flow/revision_route.tcl``) reads the rewired DEF in a session of its own, removes the twelve changed
nets' wiring, turns the wiring of every other net (78,845 nets, 1,602,171 shapes) into special wiring of
that net, and routes the twelve nets alone on M2 to M4. ``scripts/revision_splice.py`` then copies their
new wiring into the rewired DEF, whose other lines stay as they were, and fails on wiring outside M1 to
M4. The router reported one cut-spacing marker on V3 after its first pass and none after the fifth, in
about 10 s.

=======  ===============  =============  ============
Layer    Removed (um)     Added (um)     Net (um)
=======  ===============  =============  ============
M2       13.6             38.6           +25.0
M3       7.4              68.8           +61.4
M4       4.3              149.0          +144.7
=======  ===============  =============  ============

V1 went from 57 to 62 cuts on these nets, V2 from 54 to 92 and V3 from 11 to 86 (``make revision-wire``).
The longest new net is ``revision_select`` (39.7 um), from group 03 to group 07. Exactly the twelve nets
of the plan differ from release 1.4's DEF, which sign-off's ``frozen`` check counts as 12 rerouted nets.

Results
-------
