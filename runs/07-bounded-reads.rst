Bounded reads and equivalence without a don't-care
==================================================

Synthesis of the RTL at commit 6b5f7b7 warned three times that a read could pass the end of a
three-entry array (``hscale.sv`` line 451 and ``vscale.sv`` line 669, the output buffers, and
``vscale.sv`` line 270, the slot-to-bank map). The pointers wrap at 2 and the slots run 0 to 2, so the
values past the end never occur, but the reference for equivalence wrote those reads as x. The proof
therefore ran with the reference's x as a don't-care, which weakens it for the whole block.

Commit 0b24bbf selects each entry by name, with entry 0 for the value that never occurs. Synthesis then
gives none of the warnings, and the equivalence job keeps the reference's x free (commit 3c97e86).

==========================  ==========  ======================  =================================
RTL                         Cells       x in the reference      Equivalence, reference's x free
==========================  ==========  ======================  =================================
6b5f7b7 (unbounded reads)   60,148      reads past the end,     no answer (exit 2) after 900 s:
                                        select defaults         no relation between the registers
0b24bbf (bounded reads)     60,432      select defaults only    proved equal in 21 s
==========================  ==========  ======================  =================================

The remaining x of the reference are the defaults of register input selects, which a register reads
only while its enable is off. The proof does not need them as don't-cares. Bench, coverage and the
mutation check were run again on commit 0b24bbf; their figures are in the whole sign-off run's record.
