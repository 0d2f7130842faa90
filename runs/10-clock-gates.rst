Clock gate check
================

Three survivors of release 1.1's mutation check change only a clock enable: bank 4's gate enabled through a
reset term stuck at 1 (mutant 0), bank 5's gate with its test enable stuck at 1 (mutant 16), and layer 1's
horizontal busy flag inverted (mutant 26). Each keeps a gated clock running where no register behind it
changes, so no output shows them, but each is a power fault. The specification's section "Clock gates" now
gives every enable term and the cycles in which a gate must and must not pulse, and the testbench checks that
timing at the gate cells with ``+clock_gates``, as *Testbench cases*, section "Clock gate check", describes.

The check needs the gated clocks, which no port carries. A probe bound to the gate cell sees them in the RTL,
in the mutation check's reading of the RTL and in both netlists, but sign-off's design check fails the main
bench for it. With the probe in the main bench, ``--only design,bench`` gave::

    fail bench/inside: 1 places where the bench reaches inside the design: .../tb/clock_gate_check.sv:101 bind ICGx1_ASAP7_75t_R

The probe
therefore stands in a file of its own, which only an extra bench of the sign-off configuration reads, with
four runs. The main bench's twelve runs print that the check was not run.

Results
-------

=============================================  ==============================  ==============================
Check                                          Before                          After
=============================================  ==============================  ==============================
sign-off ``design,bench``                      pass, 12 runs, 23 s             pass, 12 runs, 26 s
mutation check over all modules                25 of 30 (83.3%)                28 of 30 (93.3%)
the same, by the main bench alone              25 of 30                        25 of 30
mutation check in control logic                16 of 20                        16 of 20
``faults``                                     3 of 3                          4 of 4, 179 s
``gatesim`` on release 1.1's netlists          not run here                    24 of 24 items, 96 runs, 653 s
=============================================  ==============================  ==============================

The mutation check (``--only mutants -j 3``, 525 s, ``build/signoff/h1-mutants``) took mutants 0, 16 and 26
in the gate bench's run ``core_reset,blend_core_reset``. Mutants 9 and 22 survive as before. The control
draw keeps its four survivors (92, 94, 95 and 103 in ``vscale``). The check reports the main bench's 83.3%
as the figure that binds at a release, because an extra bench does not count there, so at a release the
all-modules bar of 85% is still missed.

Each mutant, applied by hand to a copy of the patched RTL, fails every run of the gate bench in both
simulators. The first message of each:

- mutant 0 (``owned`` of bank 4 forced high): ``clock gate check: bank 4 clock runs with no owner at cycle
  41, 0 banks may be owned``
- mutant 16 (``scan_en`` of bank 5 forced high): ``clock gate check: a clock gate's test enable is high at
  cycle 8 with scan_en low``
- mutant 26 (layer 1's ``hscale`` busy inverted): ``clock gate check: layer 1 clock runs while the layer is
  disabled and idle at cycle 66``

The planted fault ``blend_bank_clock_on`` (bank 4's gate enabled as if the bank always had an owner) is caught
by ``make blend-gate-check GATE_RUNS=workload``: "the command exited with 2 and printed 'bank 4 clock runs
with no owner'" (``--only faults -j 4``, ``build/signoff/h1-faults``). The three blend faults are still
caught by the ``bench`` run ``vdown,blend_workload``.

On the unchanged RTL the latest pulse came 19 cycles after a disabled layer's request window opened (the
frame-start work), 1 cycle after a disabled layer's last line ended, and 1 cycle after a bank's window opened,
against allowances of 32, 8 and 8 cycles. ``make blend-gate-check-netlists`` ran ``workload`` with the probe
on release 1.1's synthesized and final netlists: both found the 11 gates and passed, and a copy of the final
netlist with bank 5's SE pin tied high failed at cycle 8.

Not checked
-----------

- A bank port's clock is not checked to run while the bank has an owner, nor to stop after a window closes
  in mid-frame. The testbench knows only an upper bound on the owned banks.
- The check is absent from the sign-off ``bench`` and ``gatesim`` checks, whose runs print that it was not
  run (``gatesim`` passed with the checker in the main bench, ``build/signoff/h1-gatesim``), and the planted
  fault is caught by the check's own simulation, not by ``bench``.
- Mutant 16 is caught by the test-enable check before the bank clock check sees it.
- Only ICGx1 cells are probed. A gate that layout resized to another drive would leave its layer or bank
  without a gate, which fails the run.
