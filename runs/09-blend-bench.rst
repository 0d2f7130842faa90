Blend-mode testbench
====================

The record of the blend-mode ECO (section "Checks and what was not checked") left two weak points in the
release 1.1 testbench. Back-pressure, slow fetch and a commit racing a frame start ran with coverage and
opaque layers only, and premultiplied sums of 65,280 to 65,535, which only the blender's compare of bits
15:8 with 0xFF clamps, were reached on 61 channels over all runs, at most 24 in one.

Three cases were added to the patched generator, and each is appended to one of the twelve runs, so the
run count stays at twelve:

==================  ==========================================  ========================================
Case                Run                                         What it adds
==================  ==========================================  ========================================
``blend_stream``    ``test=stream,blend_clamp,blend_stream``    the ``stream`` run with P, O, C and R
                                                                layers, new modes in every frame and
                                                                clamping P steps
``blend_sync``      ``test=sync,blend_commit,blend_sync``       the ``sync`` run with P and O layers, and
                                                                a racing commit that changes every mode
``blend_band``      ``test=coef,blend_band``                    four P layers on rotated steps, with
                                                                5,901 band channels
==================  ==========================================  ========================================

The bench now takes the special handling of ``stream`` and ``sync`` by the case's kind, as it already did
for ``workload``, ``core_reset`` and ``apb_reset``, so the two new cases need no handling of their own.
The model counts the band channels by blend step and the generator prints them for every run. The pixels
of ``blend_band`` are chosen by the generator against the colour beneath them, because random sources
fall in a band of 256 values out of about 130,000 too rarely.

Results
-------

Sign-off's design and bench checks ran on the patched copy before the change, and its design, bench and
faults checks after it (folders ``build/signoff/h2-bench-before`` and ``build/signoff/h2-bench``, with
``-j 3``):

================================  ================  ================
Figure                            Before            After
================================  ================  ================
bench runs                        12, 19 cases      12, 22 cases
cycles planned by the generator   343,876           407,596
bench check (build and runs)      27.4 s            32.7 s
simulation, all runs together     4.05 s            5.63 s
the same, one run at a time       4.8 and 5.0 s     5.3 and 5.8 s
band channels, all runs           61                6,002
band channels, best run           24                5,901
design, bench                     pass              pass
faults                            not run           3 of 3 caught
================================  ================  ================

The simulation figure is sign-off's ``rtl_simulation_s``. The row below it sums the Verilator wall
times of the twelve runs started one after another on one core, twice, with a bench built from the same
sources. Both vary by about half a second with the machine's load, so the generator's planned cycles are
the steadier measure (``total cycles`` of ``gen_cases.py``), 18.5% more after the change.

Sign-off's coverage and mutants checks were also run after the change (folder ``build/signoff/h2-mutants``).
Coverage passed (1,225 of 1,225 lines, 519 of 520 branches). The mutation check gave the figures of the
pending list: 25 of 30 caught over all modules, still open, and 16 of 20 in the control logic. The five
survivors over all modules are those of release 1.0, none of them in the blend logic.

Each planted fault was also applied by hand to a copy of the patched RTL, and each new case was run alone
in Verilator. Every case failed on the clamp and the premultiplied fault, and ``blend_stream`` and
``blend_sync`` failed on the opaque fault as well. The first error lines were:

=============================  ================  ====================================================
Fault                          Case              First error
=============================  ================  ====================================================
no clamp                       ``blend_stream``  frame 0 line 0 x 0: got fa000b, expected faffff
no clamp                       ``blend_sync``    frame 0 line 0 x 17: got c8f604, expected c8f6ff
no clamp                       ``blend_band``    frame 0 line 0 x 0: got 246101, expected 2473ff
no premultiplied step          ``blend_stream``  frame 0 line 0 x 0: got bfccda, expected faffff
no premultiplied step          ``blend_sync``    frame 0 line 0 x 0: got 9edae0, expected a5e5eb
no premultiplied step          ``blend_band``    frame 0 line 0 x 0: got 216aef, expected 2473ff
opaque keeps its alpha         ``blend_stream``  frame 0 line 0 x 14: got a9b1f9, expected 1c00e4
opaque keeps its alpha         ``blend_sync``    frame 0 line 1 x 36: got 523e98, expected 1e00e1
=============================  ================  ====================================================

``blend_band`` has no opaque layer and passes with the opaque fault. Two more clamp faults were tried on a
copy: the compare removed so that only the carry clamps, and the compare narrowed to sums of 65,280 to
65,407. ``blend_band`` failed on both with 250 and 190 pixel errors in frame 0, and the earlier blend runs
failed with 1 to 16 pixel errors each (``blend_apb_reset`` passed on both, and ``blend_opaque`` on the
narrowed one). In the combined runs the bench stops at the first failing case, so sign-off's faults check
reports ``blend_workload`` as the catching run for all three faults. The three cases also passed in
four-state simulation of the patched RTL (seed 1).

Not checked, or weak
--------------------

- ``blend_band`` copies its sources at step 1.0. Filtering reaches the band in ``blend_clamp`` and the
  other runs only on a few channels, and the case does not show the band reached through overshoot.
- About half of the band sums of ``blend_band`` are 65,407, the sum of a channel laid over one that the
  step beneath it clamped to 255.
- With sign-off's seed, frame 6 of ``blend_sync`` takes the racing commit. The other expectation, the
  commit taken at frame 7, was seen with seeds 4, 5, 6, 11 and 12 of seeds 1 to 12 in Verilator.
- Sign-off's ``gatesim`` check was not run, because this build holds no release 1.1 netlist, so the new
  cases have not run on the synthesized or the final netlist.
