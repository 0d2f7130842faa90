Clock gate owner check
======================

The clock gate check of release 1.2 takes the testbench's upper bound on the owned banks, K, so it can
tell when a bank port's clock must stop but not when it must run. A bank port whose gate was held off
while its bank had an owner passed it. The rule of *Jericho-SCL Specification*, section "Clock gates",
asks for a pulse at every edge that follows a cycle in which bank b has an owner.

The speed grade's gate bench now adds ``tb/clock_gate_owner_check.sv``. It is bound to ``bank_alloc`` and
reads ``bank_owned``, and it compares the pulses that the probe counts at each bank port's gate cell with
the owner in the cycle before each edge. It also fails a run in which a bank of the allocator has other
than one probed gate or no bank is ever owned. ``make grade-gate-check`` runs it beside the check of
release 1.2, and the gate simulation now passes a run only when each checker prints its own summary with
no failures. The file is in the grade's ``[[extra_bench]]`` of ``signoff/jericho_scl_1100.toml``. Release
1.2's configuration and its ``make blend-gate-check`` are unchanged.

Planted fault
-------------

``blend_bank_clock_held`` passes bank 4's owner to its port only in cycles in which a read or a write for
the bank comes in. The request still reaches the arrival register, so the bank works, but its clock stops
while the bank is owned and idle. Applied by hand to the grade's patched copy (``patch -p2 -d build`` with
the generated ``build/g1100/faults/blend_bank_clock_held.patch``), ``make grade-gate-check
GATE_RUNS=workload`` failed::

    clock gate owner check: 7 banks in the allocator
    ERROR: build/g1100/blend/src/tb/clock_gate_owner_check.sv:27: clock gate owner check: bank 4 clock stopped with an owner at cycle 3718
    BENCH FAIL workload: frame 0 (24154 errors)
    clock gate owner check: 24154 failures
    clock gate check: 0 failures
    gate-check: FAIL workload, see build/g1100/sim/gates_rtl/workload.log

On a fresh copy of the patched RTL the same command, with all four runs, passed::

    gate-check: rtl run workload
    clock gate owner check: owned cycles B0:29915 B1:29915 B2:29915 B3:29914 B4:29914 B5:29914 B6:29913
    gate-check: rtl run drain
    clock gate owner check: owned cycles B0:25338 B1:25337 B2:25337 B3:21679 B4:21676 B5:21676 B6:20399
    gate-check: rtl run core_reset,blend_core_reset
    clock gate owner check: owned cycles B0:20064 B1:20064 B2:20064 B3:20054 B4:0 B5:0 B6:0
    gate-check: rtl run sync,blend_commit
    clock gate owner check: owned cycles B0:30949 B1:30949 B2:30949 B3:30937 B4:0 B5:0 B6:0
    gate-check: PASS rtl

=================================================  ====================  =========================
Run on the grade's patched RTL                     Clean copy            ``blend_bank_clock_held``
=================================================  ====================  =========================
clock gate check of release 1.2, ``workload``      pass, 0 failures      pass, 0 failures
main bench, twelve sign-off runs, no probe         not run here          12 of 12 pass
owner check, ``workload``                          pass, 0 failures      fail, 24,154 failures
``make grade-gate-check``, four runs               pass                  fails on ``workload``
=================================================  ====================  =========================

The fault row of the main bench comes from the simulator with the grade's 0.909 ns period, and the row
of release 1.2's check from the gate bench without the owner check. The owner check was also built in
Verilator on both copies: ``workload`` passed on the clean copy and stopped on the faulty one at its first
message (``bank 4 clock stopped with an owner at cycle 4079``, at 0.909 ns).

The fault is listed under ``[[fault]]`` of the grade's configuration with ``make grade-gate-check
GATE_RUNS=workload`` as its command and "bank 4 clock stopped with an owner" as what it says.

Sign-off's ``coverage`` check on the grade's configuration (``--only coverage``, ``build/signoff/h1-coverage``,
3 of 3 items passed) built the extra bench with the owner check, and each of its four runs printed
``clock gate owner check: 0 failures``. Its ``mutants`` check (``--only mutants -j 4``,
``build/signoff/h1-mutants``, 351 s) passed with 28 of 30 over all modules and 16 of 20 in control logic.
Survivors 9 and 22 and the four control survivors in ``vscale`` are those of release 1.2, so the owner check
catches no mutant of this draw that the other runs miss.

Sign-off's ``faults`` check on the grade's configuration caught all five planted faults, this one among
them, in ``--only faults`` on the project's build and in the whole run of the release build of commit
8a5a0d0 (5 of 5 items passed in both).

Not checked
-----------

- The owner comes from ``bank_owned`` in the RTL, so an allocator that gives a bank the wrong owner is not
  seen by this check. The check binds to ``bank_alloc``, which a flat netlist does not have, so it runs on
  the RTL only.
- A bank numbered below K is still not checked to stop after its window closes in mid-frame.
