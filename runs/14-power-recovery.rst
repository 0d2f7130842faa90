Release 1.4, power and area recovery
====================================

Release 1.4 is release 1.2's block at 1.0 GHz, built again from the RTL with each macro's clock gated by
access, in ``build/lp/`` (*Jericho-SCL Specification*, section "Power and area recovery"). The build
applies release 1.2's patches and ``eco/rtl_lp.patch`` to a copy of the sources, synthesizes at the slow
corner, and runs release 1.0's floorplan, scan, grid, placement, routing and ECO scripts with
``flow/config_lp.mk``, which adds the spare groups after global placement (``flow/spares.tcl``), keeps the
macros on their own gates through the tree (``flow/cts_pre_lp.tcl``), sets their clock arrival and recovers
power after the tree (``flow/cts_post_lp.tcl``) and repairs hold at 10 ps. ``signoff/jericho_scl_lp.toml``
signs it off under the specification's limits with two goals of its own: at most 42.0 mW at the workload
and at most 11,399 um\ :sup:`2` of cell area.

The plan was written from release 1.2's sign-off power run (``--only power,ir``), ``scripts/power_groups.py``,
``scripts/leakage_corner.tcl``, ``scripts/hold_buffers.py`` and ``scripts/clock_levels.py`` on the final
databases of releases 1.0, 1.2 and 1.3, and read by one reviewer with the requirements and the section
alone. Its ten findings and their answers are rows P1 to P10 of *Jericho-SCL Design Review*. The first
layout was started after the section had been corrected.

RTL change
----------

``eco/rtl_lp.patch`` adds a ``macro_clock_gate`` wrapper (one ICGx2 cell) to ``clock_gate.sv`` and gives
each line bank macro a gate on ``clk`` enabled by its chip enable (``ram_enable``), and the coefficient
macro a read gate on ``clk`` (``ram_enable`` of ``coef_store``) and a write gate on ``pclk``
(``coef_wen``). Every register, the one-cycle grant and the tap read are unchanged. The released testbench
passes all twelve runs on the patched RTL with 4.0 cycles a pixel, in the simulator and in sign-off's
``bench`` check. ``tb/clock_gate_access_check.sv`` checks in the gate bench that each macro clock pulses
exactly after the cycles in which its enable was high. In the RTL run of the workload the macro clock
pulses fall from 259,686 to 36,043:

=====================  =========  =======
Macro clock            Before     After
=====================  =========  =======
banks 0 to 6           209,638    13,715
coefficient ``rclk``   41,707     22,231
coefficient ``wclk``   8,341      97
=====================  =========  =======

Three faults are planted for the new rule. A bank 4 macro clock that runs whenever the bank is owned
passes the main testbench and fails the access check ("bank 4 macro clock runs with no access", 28,294
failures). One held off at reads of odd addresses fails 9 of the 12 testbench runs. One held off at
every write passes the main testbench, because its output checker compares with ``!=`` and lets an
unknown pixel through in four-state simulation (5,040 of 5,760 workload beats unknown), and fails the
access check ("bank 4 macro clock stopped at an access", 360 failures). That weakness of the released
testbench is listed under "Open".

Layouts
-------

LAYOUT_SECTION

Sign-off
--------

SIGNOFF_SECTION

Open
----

OPEN_SECTION
