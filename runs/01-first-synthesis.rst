First synthesis and the bank count
==================================

The first synthesis of the complete RTL ran at ``NUM_BANKS`` = 8 (commit 89250f1, slow corner, RVT, LVT and
SLVT, registers kept under their RTL names). It counted 73,247 cells against the plan's 53,000, and a second,
hierarchical build gave the split below.

=====================================  ==========  ============
Part (8 banks)                         Cells       Plan
=====================================  ==========  ============
hscale, 4 instances                    19,560      10,000
vscale, 4 instances                    17,096      12,000
layer_input and layer glue, 4          5,165       6,000
bank ports, RAM wrappers, tap return   11,817      12,000
bank row (shared write data)           1,622       1,000
blender and output stream              3,748       4,500
APB, shadow registers, synchronisers   5,447       5,500
coefficients, allocator, frame control 1,760       1,800
=====================================  ==========  ============

Each bank costs about 1,300 cells, so the count cannot reach 50,000 through ``NUM_BANKS``. The rule of the
plan takes the count nearest 50,000 and never fewer than seven banks, which requirement 2's workload needs
(three, three and one). ``NUM_BANKS`` was therefore set to 7 (commit 73ae3a5). The bench cases were
regenerated for seven banks, with up8, edges and drain brought within seven banks so that none of their
windows is dropped by accident.

The overshoot comes from the two filters. An area pass on the scaler half (commit 09d2b0a) removed registers
that the four-cycle pixel rate does not need and narrowed the position arithmetic, which brought the whole block
to 60,439 cells in the hierarchical build (seven banks) and about 60,100 in the flat build that layout takes.
The block stays about 20% over the planned size. Nothing was padded or cut to move it.
