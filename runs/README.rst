Runs
====

Each row is a run that decided something. The records beside this table give the cause and the fix.

======  =======  ======  ===========  ========  ========  =========  =====================  ===  ============
Record  Commit   Cells   Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow               DRC  Area
======  =======  ======  ===========  ========  ========  =========  =====================  ===  ============
01      89250f1  73,247  synthesis    n/a       n/a       n/a        n/a                    n/a  8 banks
03      89250f1  68,600  placement    -18.2     -0.25     n/a        n/a                    n/a  264 x 270 um
03      6b5f7b7  60,148  ECO, routed  -59.4     -32.8     +17.7      1,157 edges, 0 short   0    47.4%
03      401fe4e  60,148  ECO, routed  0         0         +15.8      1,958 tracks, 0 short  0    47.4%
04      1594703  60,148  sign-off     +35.0     0         +16.4      2,109 tracks, 0 short  0    47.6%
07      0b24bbf  60,432  synthesis    n/a       n/a       n/a        n/a                    n/a  equivalence
06      3db218c  60,432  ECO, routed  0         0         +17.6      n/a                    0    LVT tree
04      0b24bbf  60,432  sign-off     +26.2     0         +17.5      n/a                    0    die area goal
04      16b5352  60,432  sign-off     +30.1     0         +17.8      3,144 tracks, 0 short  0    45.3% placed
04      16b5352  60,432  release      +30.1     0         +17.8      3,144 tracks, 0 short  0    FAIL, mutants
08      994bb74  60,792  ECO, routed  -121.2    -9.02     -212.5     n/a                    0    ideal clocks
08      994bb74  60,792  ECO, routed  -11.7     n/a       +15.4      n/a                    0    leaf crowded
08      994bb74  60,746  sign-off     n/a       n/a       n/a        n/a                    n/a  FAIL, equiv
08      4492dab  60,746  sign-off     +19.9     0         n/a        n/a                    n/a  equiv passes
08      4492dab  60,746  ECO, routed  +0.1      0         +15.6      n/a                    0    chains even
08      7448a58  60,746  sign-off     n/a       n/a       n/a        n/a                    n/a  FAIL, frozen
08      40da618  60,746  ECO, routed  +5.0      0         +15.6      n/a                    0    47.2% placed
08      ef2cbd7  60,746  sign-off     +19.8     0         +15.2      n/a                    0    OPEN, 47.2%
08      ef2cbd7  60,746  release      +19.8     0         +15.2      n/a                    0    FAIL, 2 open
11      2d2ca83  60,746  ECO, routed  +20.3     0         +17.0      n/a                    0    2,765 nets
11      2d2ca83  60,746  sign-off     +26.6     0         +16.6      n/a                    n/a  leaf 69 slowed
11      42a8a65  60,746  ECO, routed  +15.9     0         +17.2      n/a                    0    leaf by slack
11      42a8a65  60,746  sign-off     +28.2     0         +17.1      3,243 tracks           0    PASS, 2,778 nets
11      42a8a65  60,746  release      +28.2     0         +17.1      n/a                    0    FAIL, mutants
13      d7ea092  61,490  synthesis    n/a       n/a       n/a        n/a                    n/a  909 ps, est. +4
13      d7ea092  61,490  placement    -5.1      n/a       n/a        n/a                    n/a  ideal clocks
13      d7ea092  61,490  tree         +2.9      n/a       +15.0      n/a                    n/a  45.5% placed
13      d7ea092  61,490  ECO, routed  0         0         +18.2      2,556 tracks, 0 short  0    5,243 nets
13      d7ea092  61,490  sign-off     +37.6     0         +17.9      n/a                    0    PASS, 909 ps
13      de51af2  61,490  release      +37.6     0         +17.9      n/a                    0    FAIL, mutants
13      8a5a0d0  61,490  sign-off     +37.6     0         +17.9      n/a                    0    PASS, clean clone
13      8a5a0d0  61,490  release      +37.6     0         +17.9      n/a                    0    FAIL, mutants
14      50c748d  60,790  synthesis    n/a       n/a       n/a        n/a                    n/a  est. +1, 9 ICGx2
14      63a4e64  60,790  ECO, routed  0         0         +18.1      n/a                    0    11,471 um2 cells
14      63a4e64  60,790  sign-off     pass      0         pass       n/a                    n/a  38.6 mW, partial
14      bcf3b20  60,790  ECO, routed  0         0         +13.4      n/a                    0    11,355 um2 cells
14      657c5a6  60,790  placement    +29.8     n/a       -5.3       n/a                    n/a  ideal clocks
14      657c5a6  60,790  tree         +21.2     n/a       +10.2      n/a                    n/a  701 tree cells
14      657c5a6  60,790  ECO, routed  +46.0     0         +12.9      n/a                    0    11,265 um2 cells
14      657c5a6  60,790  sign-off     +57.7     0         +12.7      n/a                    0    FAIL, no record
14      f1a4b1f  60,790  sign-off     +33.4     0         +13.1      n/a                    n/a  second layout
14      e8f9649  60,790  sign-off     +57.7     0         +12.7      n/a                    0    PASS, clean clone
14      e8f9649  60,790  release      +57.7     0         +12.7      n/a                    0    FAIL, mutants
15      6a0442d  60,709  metal ECO    n/a       n/a       n/a        n/a                    0    12 nets, trial
15      6a0442d  60,709  sign-off     +57.7     0         +12.7      n/a                    0    partial, 22 pass
15      61fceae  60,709  sign-off     +57.7     0         +12.7      n/a                    0    PASS, 0 cells
15      61fceae  60,709  release      +57.7     0         +12.7      n/a                    0    FAIL, mutants
15      61fceae  60,709  clean clone  n/a       n/a       n/a        n/a                    n/a  SPEF checksum
15      b16f23f  60,709  sign-off     +57.7     0         +12.7      n/a                    0    PASS, clean clone
15      b16f23f  60,709  release      +57.7     0         +12.7      n/a                    0    FAIL, mutants
16      77f8a0b  62,524  synthesis    n/a       n/a       n/a        n/a                    n/a  8 banks, est.
16      77f8a0b  62,524  placement    +23.5     n/a       n/a        n/a                    n/a  ideal clocks
16      ece75e5  62,524  ECO, routed  0         0         +12.9      2,060 tracks, 0 short  0    45.5% placed
16      ece75e5  62,515  sign-off     +31.8     0         +12.8      n/a                    0    PASS, 8 banks
16      ece75e5  62,515  release      +31.8     0         +12.8      n/a                    0    FAIL, mutants
16      3ee6f83  62,515  sign-off     +31.8     0         +12.8      n/a                    0    PASS, clean clone
17      a4600c7  n/a     sign-off     n/a       n/a       n/a        n/a                    n/a  24 of 30 bench
18      a735458  62,515  sign-off     n/a       n/a       n/a        n/a                    n/a  39.13 mW, 8 owned
18      a735458  62,515  sign-off     +33.4     0         +12.4      1,986 tracks, 0 short  0    second layout
18      0402ebd  62,515  ECO, routed  0         0         +13.0      655 tracks, 0 short    0    strip blocked
18      0402ebd  62,515  sign-off     +23.7     0         +12.9      n/a                    0    strip blocked
18      84f0e7e  62,515  sign-off     +31.8     0         +12.8      n/a                    0    PASS, new machine
19      e9860c0  60,666  ECO, routed  0         0         +15.1      1,653 tracks, 0 short  0    release 1.6
19      e9860c0  60,666  sign-off     +66.1     0         +14.7      n/a                    0    FAIL, 1 fault
19      c25b1e6  60,666  sign-off     +66.1     0         +14.7      n/a                    0    PASS, release 1.6
19      e9860c0  62,258  ECO, routed  0         0         +12.6      1,477 tracks, 0 short  0    8 banks, mended
19      e9860c0  62,258  sign-off     +35.4     0         +12.5      n/a                    0    FAIL, 1 fault
19      c25b1e6  62,258  sign-off     +35.4     0         +12.5      n/a                    0    PASS, 8 banks
======  =======  ======  ===========  ========  ========  =========  =====================  ===  ============

WNS, TNS and hold are the flow's own figures at the slow corner, except in the sign-off and release rows,
which give the sign-off command's worst setup slack (a positive WNS) and its worst hold slack at the fast
corner. The cell count of the 08 rows is that of the patched RTL's synthesis. The ECO rows' flow figures
are those at the end of the routing stage, the first one before repair; the 13 rows before sign-off give the
worst slack of ``make grade-classes`` in the functional mode and the flow's own at the ECO stage; rows 08 with a commit were run on
the scripts of the commit that followed them, which holds their fix, where the run found a fault. Sign-off
rows that show n/a ran only some checks (``--only``). Overflow is global routing's count over the adjusted capacity, where
no edge was short of real tracks. ``signoff.csv`` holds the main figures of the last recorded sign-off run.

- 01-first-synthesis.rst: the first synthesis's cell count and the choice of seven banks
- 02-mutants.rst: the mutation runs, one reading fault found by them, and the survivors
- 03-layout.rst: the outline, power grid and scan-enable runs
- 04-signoff.rst: the whole sign-off runs, the clock slew fix and the outline freeze
- 05-views.rst: the hand-off views and their read-back
- 06-clock-tree.rst: the clock tree's insertion delay, RVT against LVT buffers
- 07-bounded-reads.rst: the three reads past the end of an array, and equivalence without a don't-care
- 08-blend-eco.rst: release 1.1's blend-mode ECO on release 1.0's routed database
- 09-blend-bench.rst: release 1.2's bench cases for stalls, a racing commit and the clamp band
- 10-clock-gates.rst: the clock gate check, its bench of its own and the three mutants that it catches
- 11-release-1.2.rst: release 1.2, the blend-mode ECO with fewer rerouted nets, the new paths' setup margin and
  views extracted as sign-off extracts them
- 12-clock-gate-owner.rst: the clock gate check's owner half for the bank ports in the speed grade's gate bench,
  and the held-off bank gate that it catches
- 13-speed-grade.rst: release 1.3, the 1.1 GHz speed grade built again from the patched RTL, its path classes
  from release 1.2's database at 909 ps to sign-off, and its figures beside release 1.2's
- 14-power-recovery.rst: release 1.4, the macro clocks gated by access, the macro clock arrival, spare
  cells, the hold margin for the area goal, the second layout, and its figures beside release 1.2's
- 15-metal-revision.rst: release 1.5, the revision register wired from spare cells on release 1.4's routed
  database with only the changed nets routed, the four-state testbench, and its figures beside release 1.4's
- 16-eight-bank.rst: the eight-bank derivative's plan, first synthesis, layout, whole sign-off run and RTL freeze
- 17-eight-bank-survivors.rst: the eight-bank derivative's seven mutation survivors planted by hand, traced
  at the ports and checked by invariants, and why none gained a testbench run
- 18-eight-bank-measurements.rst: the eight-bank derivative's power with every bank owned, its second layout
  with another seed, where its global route's overflow lies, and its rebuild on a replaced build machine
- 19-port-faults.rst: release 1.6, five faults at the ports mended in the RTL of release 1.5 and of the
  eight-bank derivative, their testbench runs and planted faults, both blocks laid out again, and their
  whole runs
- release_checksums.txt: SHA-256 of each release's final DEF, netlist and SPEF, written by ``make
  release-checksums`` (written again with release 1.6's files from the project's build on a replaced
  machine, in which releases 1.0 to 1.5 came out as in the release builds of their own commits)
- final/: excerpts of release 1.0's last whole run's reports, written by ``make excerpts``
- final-blend/: excerpts of the blend-mode ECO's last whole run's reports (release 1.2), written by ``make blend-excerpts``
- final-1100/: excerpts of the speed grade's last whole run's reports (release 1.3), written by ``make grade-excerpts``
- final-lp/: excerpts of release 1.4's last whole run's reports and its spare groups, written by ``make lp-excerpts``
- final-revision/: excerpts of release 1.5's last whole run's reports, its changes, wire, taps, new paths and
  spare groups, written by ``make revision-excerpts``
- final-fix/: excerpts of release 1.6's last whole run's reports and its spare groups, written by ``make fix-excerpts``
- final-8bank/: excerpts of the eight-bank derivative's whole run's reports, its outline, macro clock offsets,
  tree levels, placed path classes and spare groups, written by ``make 8bank-excerpts``
