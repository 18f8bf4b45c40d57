================
Sizing synthesis
================

The full RTL (all 13 macros, scan ports, clock gates and synchronisers in)
was synthesized at each value of ``NUM_SCALES`` with the project's synthesis
script at the slow corner, on commit 4cf9b6a.

========== ============ ================= ============ ==========
NUM_SCALES All cells    Buffers and ties  Logic cells  Registers
========== ============ ================= ============ ==========
1          27,389       1,372             26,017       8,291
2          34,888       1,396             33,492       9,955
3          42,913       1,485             41,428       11,522
========== ============ ================= ============ ==========

Two scales are nearest the planned 32,000 logic cells, so the block is built
with two scales, sigma 1 and 2. The synthesis estimate of the layout met
8.33 ns at every value (0.02 ns to spare at two scales), with the worst path
in the linker's segment-table write-back.

An earlier sizing run on an unfinished working tree (front units before
their area work, a larger tile-counter and record unit) gave 32,376, 39,413
and 47,034 logic cells and had chosen one scale. Its figures do not belong to
any commit and were replaced by the table above.
