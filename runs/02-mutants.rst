Mutation runs
=============

The first mutation run on the area-reduced RTL stopped before any mutant: with no mutant on, every bench run
failed on the RTL as the mutation flow reads it. A comparison of the two readings of ``vscale`` inside the
workload showed the live row word assembled with a lane-indexed part-select on the left of a register
assignment. The simulator wrote the right lane, the other reading wrote lane 0 only. Constant selects under the
lane compare fixed it (commit 6b5f7b7), and all twelve runs pass in both readings.

=========  ====================  ======================  ==================================
Commit     All modules (26/30)   Control logic (14/20)   Change
=========  ====================  ======================  ==================================
6b5f7b7    21 of 30              14 of 20                first complete run
0abc45c    24 of 30              16 of 20                sharper drain, banks, apb_reset
=========  ====================  ======================  ==================================

The second row came from new stimulus: lines still in flight when a frame start abandons them, with a late
fetch and layers turned off and on around them; a downscaling window closing next to a window that takes its
banks; widths one pixel past a word boundary; and each register read twice in the reset-value sweep.

Six survivors over all modules remain, so the check stays open at 80%. No input sequence shows any of them:

- Two bank clock-gate enables forced on (one through the reset term, one through the test enable) and the
  horizontal scaler's busy flag inverted. Each only changes a clock enable, and every register behind it would
  load the value it already holds.
- An arrival register that is always free. It matters only when a request loses arbitration, which the
  one-owner rule and the 16-cycle schedule never allow.
- The fill request kept through a core reset of one cycle. The request is then served for a window that the
  cleared configuration has disabled, and nothing follows from it.
- A row end in the same cycle as a frame start. A frame start waits for every row of its line.

The sign-off command would replace the first three by its equivalence proof, which does not finish on a design
of this size.
