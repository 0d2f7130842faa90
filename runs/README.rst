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
======  =======  ======  ===========  ========  ========  =========  =====================  ===  ============

WNS, TNS and hold are the flow's own figures at the slow corner, except in row 04, which gives the sign-off
command's worst setup slack (a positive WNS) and its worst hold slack at the fast corner. Overflow is global routing's count over the adjusted capacity, where
no edge was short of real tracks. ``signoff.csv`` holds the main figures of the last recorded sign-off run.

- 01-first-synthesis.rst: the first synthesis's cell count and the choice of seven banks
- 02-mutants.rst: the mutation runs, one reading fault found by them, and the survivors
- 03-layout.rst: the outline, power grid and scan-enable runs
- 04-signoff.rst: the whole sign-off runs, the clock slew fix and the outline freeze
- 05-views.rst: the hand-off views and their read-back
- 06-clock-tree.rst: the clock tree's insertion delay, RVT against LVT buffers
- 07-bounded-reads.rst: the three reads past the end of an array, and equivalence without a don't-care
- final/: excerpts of the last whole run's reports, written by ``make excerpts``
