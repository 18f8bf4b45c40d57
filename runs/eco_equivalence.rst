===============================
Equivalence of the ECO revision
===============================

The ECO revision's routed netlist is proved equal to the patched RTL by two
proofs of the equivalence checker that chain through the ECO's synthesized
netlist. ``make eco_equiv ECO_BUILD=<ECO build>``, defined in
``flow/eco_equiv.mk``, runs both from the build's files and exits 0 only
when both pass. The checker's job settings and excerpts of its logs are
kept in ``tools/`` (``eco_equiv.py`` and ``eco_equiv_log.rst``).

Method
======

=====  ===========================  ==========================  ============================================
Proof  Reference                    Compared netlist            Claim
=====  ===========================  ==========================  ============================================
1      patched RTL                  ECO's synthesized netlist   every start state of the netlist behaves as
                                                                some start state of the RTL, registers
                                                                matched freely, the synthesis's stages as
                                                                hints (the base's own equivalence method)
2      ECO's synthesized netlist    routed netlist              equal register by register from the first
                                                                cycle, registers paired by name, the clock
                                                                tree's copies of a clock gate paired with
                                                                the gate
=====  ===========================  ==========================  ============================================

Both proofs hold ``scan_en`` and ``scan_mode`` at 0, and ``scan_out`` is
taken off the reference and off both netlist copies. The candidate of proof
1 and the reference of proof 2 are the same file. An equality register by
register implies the one-way claim of proof 1, so every start state of the
routed netlist behaves as some start state of the patched RTL. This
chaining is an argument of this record and is not itself checked by the
equivalence checker.

The method names no instance. It reads the routed netlist, the ECO's
synthesized netlist and its stages from ``ECO_BUILD`` and the patched RTL
from ``build/eco``, so an ECO that is built again on a new base is checked
in the same way.

Results
=======

The patched RTL is ``rtl/`` of commit a43dd26 with
``eco/kuduro_mcd_eco.patch`` applied. The runs used the scripts of
commit 9b053ce and of the commit that adds this record, on 4 threads.

===========================  ==========  ===========  =========  ==============  ========  =========
ECO build                    Registers   Clock gate   Compare    Fill cells      Result    Wall time
                             paired      copies       points     left out
===========================  ==========  ===========  =========  ==============  ========  =========
``build/eco_final``          10,044      35           33,976     122,538         pass      17 s
``build/eco_layout``         10,044      35           33,976     124,883         pass      17 s
fresh build                  10,044      35           33,976     122,507         pass      56 s
===========================  ==========  ===========  =========  ==============  ========  =========

The figures are those of proof 2. Proof 1 compared 4,087 points in 7 to
11 s on each build. ``build/eco_final`` is the ECO on the signed-off base
(213b95e) and ``build/eco_layout`` the first ECO on the earlier base, whose
routed netlists differ. Both were copied into ``build/h_ecoeq`` and checked
there. The fresh build was made from an empty ``build/h_ecoeq/clean`` with
``build/release`` as the base, and its synthesis read the function
constraints of commit ba1c4eb. It has 34,961 cells against 34,899 and 95
copied gates against 98, so it is a different ECO netlist. Its 56 s cover
the whole ECO flow and both proofs.

Attempts
========

==  =================================================  ==========================  ============
#   Method                                             Result                      Wall time
==  =================================================  ==========================  ============
1   routed netlist against the RTL in one proof, with  undecided (exit 2)          143 s
    the ECO synthesis's stages as hints, as the
    former ``eco_equiv`` target
2   as 1, with the reset named (held 4 cycles) and     undecided (exit 2), search  13 min
    the clock gate copies paired with their gate       budget used at 789 s
3   the two chained proofs above                       both pass (exit 0)          17 s
==  =================================================  ==========================  ============

Attempt 1 was run again on ``build/eco_final`` with the former target's
job. It left 317 registers without a partner. Of these, 212 registers of
the RTL are read by nothing (``u_nms.around_q`` among them), which the
synthesis removed, 9 are bits of ``u_nms.u_nms1.u_sram.rdata_q`` that no
netlist register matched, and 35 are copies of the clock gates
``u_linker.u_last_gate``, ``u_records.u_fifo_gate`` and
``u_stats.u_counters_gate`` that the clock tree made. The hints were of no
use and 5,997 compare points stayed open when their budget was spent, with
4,157 registers of the RTL left unmatched. The cause is that the hints are
the ECO synthesis's stages, whose gate names the routed netlist does not
carry: outside the 98 copied gates, the routed netlist holds the base
synthesis's gates and the layout's clock tree and buffers. The base's own
check passes because it compares the placed netlist, before the clock
tree, with the stages of the synthesis that made it.

Attempt 2 named the reset and paired the clock gate copies, the two causes
that attempt 1's report pointed to. It ended the same way, with no
relation found between the registers once its search budget was spent.
Its report suggests letting registers that the reset leaves unset be
chosen after reset, which would weaken the claim to the cycles after reset
and still leaves the search without usable hints, so it was not pursued.

Attempt 3 splits the comparison where the names change. Proof 1 meets the
netlist that the stages describe, and proof 2 meets two netlists whose
registers carry the same names. It decided both proofs on every build.

Swapped gate
============

``make eco_equiv_fault`` copies the routed netlist, swaps the first gate
that the ECO added and that has a dual with the same pins (NAND2 and NOR2,
AND2 and OR2) for that dual, and runs both proofs on the copy. It succeeds
only if proof 1 passes, proof 2 fails with a difference or with no answer,
and the swapped gate is among the suspect cells. The equivalence checker
ends a proof register by register that meets a difference without an
answer rather than as a difference, so the script then sweeps the points
once under the name pairs and prints the points that differ and the
suspect cells.

On all three builds the swapped gate was ``eco_cell_17`` (NAND2 to NOR2),
proof 1 passed, and proof 2 failed after 149 to 204 s with the same ten
points, the data inputs of ``u_linker.s2_up_label[8:0]`` and
``u_linker.s2_up_ok``::

   swapped eco_cell_17 sg13g2_nand2_1 sg13g2_nor2_1
   eco_equiv route: differs at u_linker.s2_up_label[0]$_DFF_P_:data
   ...
   eco_equiv route: differs at u_linker.s2_up_ok$_DFF_P_:data
   eco_equiv route: suspect eco_cell_17
   eco_equiv route: suspect eco_cell_18
   eco_equiv route: suspect eco_cell_19
   eco_equiv route: suspect u_linker.above_left[12]$_DFF_P_
   swapped gate caught

The target took under four minutes on each build.

Not proved
==========

- Scan mode: ``scan_en`` and ``scan_mode`` are held at 0, and the scan
  chains and ``scan_out`` are not compared. The scan shift run was not made
  on the ECO's netlist.
- Pulses on clocks and resets and the crossings between ``clk_pix`` and
  ``clk_reg`` are not looked for.
- Proof 2 takes each copy of a clock gate to start in the state of the gate
  that it copies.
- The 13 SRAM macros are compared at their pins only, and the fill cells
  are left out.
- The chaining of the two proofs is argued here and is not checked by the
  equivalence checker. A single proof from the routed netlist to the RTL
  stays undecided (attempts 1 and 2).
- Commit b921f03 later changed the line buffers' tap select in ``rtl/``.
  ``make eco_rtl`` now patches that RTL, and no ECO built on it was
  checked.
