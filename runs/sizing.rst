==========================
Sizing synthesis, 22 Dec
==========================

The first synthesis of the full RTL (all 13 macros, scan ports, clock gates
and synchronisers in) was run at each value of ``NUM_SCALES`` with the
project's synthesis script, at the slow corner, on commit 45e921b.

========== ============ ================= ============ ==========
NUM_SCALES All cells    Buffers and ties  Logic cells  Registers
========== ============ ================= ============ ==========
1          35,008       2,632             32,376       8,093
2          41,699       2,286             39,413       9,757
3          49,779       2,745             47,034       11,324
========== ============ ================= ============ ==========

One scale is nearest the planned 32,000 logic cells, so the block is built
with one scale (sigma 1). Registers are dominated by the linker (2,765 at two
scales: the two 32-entry merge tables and the run record), the Hessian delay
lines (2,674), the 16-beat record FIFO (1,112) and the tile counters (903).

The synthesis estimate of the layout met 8.33 ns at every value (0.01 ns to
spare at one scale, with the worst path from the candidate stream's x
coordinate into the tile counters). Placed timing is judged in the flow's
own run records.
