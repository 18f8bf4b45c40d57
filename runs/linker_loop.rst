=====================================
Linker loop across the RTL's versions
=====================================

The linker closes a one-cycle loop in stage 5 (Specification, section
Linker): the label choice reads the left neighbour's label from the loop's
own register, the merge record compares it with the upper label and loads
the pending table, and the allocation counts labels. The registers whose
next state depends on their own are ``s5_label``, ``s5_linked``,
``s5_merged`` (the bypass flag), ``next_label``, ``pend_count`` and
``labels_full``. The tables below follow these paths through every version
of the linker's RTL, from its first commit to the ECO revision.

=========  =========================================================  ===================
Version    Change to the linker                                       Built here as
=========  =========================================================  ===================
cc4832e    first linker: one-cycle loop, merge tables, segment        unit
           table with forwarding, readout, mask output
fa8604c    redirect match taken in stage 4, merge order registered    unit
dc6f3fa    pending and last-row tables loaded through clock gates     unit, top
2c0e39a    SEG0 and SEG1 at the linker's top level, merge-order       unit, top
           cycle split
75df327    RTL freeze; the linker is that of 9f06b2f, whose change    unit, top
           was to comments only
ECO        LINK_TWO_BIN term in the qualification (stage 2)           unit, top, routed
=========  =========================================================  ===================

``git diff 9f06b2f 75df327`` is empty for the linker's files, and ``git
diff -w 2c0e39a 9f06b2f`` changes only comment lines. The ECO is
``eco/kuduro_mcd_eco.patch`` applied to an export of 75df327, whose linker
files are the same as those of the patched copy in ``build/eco/rtl``.

Method
======

Every version was exported with ``git archive`` and built by the targets of
``tests/linker_loop/linker_loop.mk`` as committed with this record
(``make -f Makefile -f tests/linker_loop/linker_loop.mk linker_loop_exports
linker_loop_synth linker_loop_paths linker_loop_proofs linker_loop_bench
linker_loop_topbench``), at 4 threads, with ``LINKER_LOOP_DIR`` outside the
project tree. All figures below come from that one build.

- Unit: the linker alone with its SRAM wrappers and clock gates, through
  that commit's own synthesis script with ``TOP=linker`` and the unit's
  constraints (``tests/cases/linker_loop/linker.sdc``: 8.333 ns, the top's
  uncertainty and derates, 0.5 ns at the unit's ports). The synthesis
  script is the same in all five commits.
- Top: ``make synth`` of the commit itself. The top of cc4832e did not
  exist yet, and that of fa8604c names units that were added later
  (``stamp: missing input rtl/u_pixin.sv``), so these two were built as the
  unit only.
- Routed: copies of ``build/release/route`` (the base, routed at 213b95e,
  from which the ECO's final run started) and ``build/eco_final/route``,
  with the flow's extraction. No older version was placed or routed.

The paths were found by ``tests/linker_loop/loop_paths.tcl`` in the
router's timer, at the slow corner, with ``report_checks -path_delay max``
in the clock's own group. Netlists are timed with ideal clocks and no wire
load, routed layouts with propagated clocks and their SPEF. The groups are:

============= ===================================================================
Group         Paths
============= ===================================================================
label choice  from a loop register to ``s5_label``
merge record  from a loop register to the pending table (clock gates, or the
              entries' hold multiplexers before dc6f3fa) and ``s5_merged``
stage 5       from any start to a loop register or the pending table
qualification from any start to ``s2_left_ok``, ``s2_up_ok`` and ``s2_up_label``
merge order   between ``u_segment.apply_*`` and ``u_segment.issue_*``
============= ===================================================================

A path is given as cells on it (logic gates without buffers and inverters
in parentheses) and slack in ns. The same linker synthesized in two
different tops (2c0e39a and 75df327 below) differs by up to 0.1 ns on the
loop's paths and by 0.6 ns on the merge order, so smaller moves between
versions are not read as gains.

Loop paths at synthesis
=======================

The unit, by version:

=======  ======  =====  ============  =============  =============  =============  =============
Version  Cells   Regs   Label choice  Merge record   Stage 5        Qualification  Merge order
=======  ======  =====  ============  =============  =============  =============  =============
cc4832e  12,534  2,685  6 (4) 6.398   20 (10) 4.018  20 (10) 3.899  13 (10) 5.648  29 (25) 2.767
fa8604c  12,578  2,749  9 (4) 6.268   21 (12) 4.092  20 (17) 4.085  12 (8) 6.003   32 (28) 2.669
dc6f3fa  9,450   2,749  8 (4) 6.232   13 (9) 5.377   19 (16) 4.023  10 (8) 6.126   31 (27) 3.032
2c0e39a  10,236  2,782  6 (4) 6.458   18 (9) 5.024   18 (14) 3.936  11 (7) 5.894   33 (31) 2.509
75df327  10,236  2,782  6 (4) 6.458   18 (9) 5.024   18 (14) 3.936  11 (7) 5.894   33 (31) 2.509
ECO      10,078  2,789  9 (4) 6.240   17 (10) 4.811  19 (17) 3.906  11 (8) 5.982   27 (26) 3.284
=======  ======  =====  ============  =============  =============  =============  =============

The unit netlists of 2c0e39a and 75df327 are the same file, byte for byte.
In cc4832e the worst stage 5 path is the redirect match, from
``s4_up_label[4]`` through the comparison with a pending winner to the load
of ``pend_winner[131]``. From fa8604c on it is the allocation count, from
``s5_linked`` (or a readout grant) through the adder of ``labels_used`` to
``labels_full``. The label choice stays at four gates in every version
(``nand3 o21ai buf buf nand2 o21ai`` in 75df327), and the merge record at
nine or ten gates from dc6f3fa on. The Specification (section Linker)
counts six and nine, buffers included in the first.

The whole top, by the commit's own synthesis:

=======  ============  =============  =============  =============  =============  =======
Version  Label choice  Merge record   Stage 5        Qualification  Merge order    Top WNS
=======  ============  =============  =============  =============  =============  =======
dc6f3fa  6 (4) 6.495   16 (8) 5.008   18 (16) 4.337  11 (8) 6.172   23 (18) 3.632  -1.090
2c0e39a  7 (5) 6.443   14 (9) 5.122   18 (17) 4.322  10 (9) 6.111   17 (12) 4.735  -0.809
75df327  6 (5) 6.531   16 (10) 5.026  19 (16) 4.115  11 (9) 6.138   19 (11) 4.138  -1.023
ECO      7 (5) 6.442   13 (9) 5.264   16 (15) 4.716  14 (11) 5.525  20 (14) 3.790  -0.817
=======  ============  =============  =============  =============  =============  =======

Top WNS is synthesis's own figure (ideal clocks, wires by fan-out), whose
worst path lies in ``u_linker.u_segment`` (``acc_label`` to
``write_data``) for dc6f3fa, 75df327 and the ECO, and in ``u_stats`` for
2c0e39a. Synthesis's layout estimate meets 8.333 ns in all four, with 0.03
to 0.05 ns to spare.

What each change moved
======================

**fa8604c, redirect and merge order.** In cc4832e a merge redirects every
pending entry whose winner equals the new loser, and the comparison
``pend_winner[i] == s4_up_label`` ran in the loop's own cycle, ahead of the
entries' load enables. fa8604c compares with ``up_after_pend`` a cycle
earlier and keeps the 32 results in ``s4_redirect``, so stage 5 only ANDs
them with ``merge_record``. The worst stage 5 path lost the comparison
(3.899 ns, ten gates, before; 4.085 ns on the allocation count after), and
the worst load of a pending entry now starts at the loop's own
``s5_label`` (4.092 ns). In the segment unit the merges into the current
winner were found every cycle by a comparison with ``apply_winner`` and a
borrow chain; fa8604c stores them in ``apply_same`` when the winner is read
and finds the lowest one by a prefix OR. The merge-order figure hardly moved
at synthesis (2.767 to 2.669 ns), because its worst path became the
comparison that loads ``apply_same``.

**dc6f3fa, clock gates.** The 32 pending entries and the last-row table
load through clock gates instead of hold multiplexers. The unit lost 3,128
cells (12,578 to 9,450) and 21,479 um2, with the same 2,749 registers, and
the worst merge record path is nine gates from ``s5_label`` to
``pend_valid`` (5.377 ns, against 4.092 into an entry's hold multiplexer
before).

**2c0e39a, tables at the linker's level and the merge-order split.** SEG0
and SEG1 are instantiated in ``linker`` beside LINK, where the floorplan
finds them by name (``u_linker?u_seg0?*``). A winner's read is now followed
by its own entry's merge, which takes the loser from the registered
``apply_first``, while the other merges into the winner are found by a
comparison with the registered ``apply_winner``, so no cycle both picks a
winner and compares it. At the unit the worst merge-order path became the
lowest-bit search of ``apply_same`` into ``issue_label`` (2.509 ns, from
3.032); at the top it went from 3.632 to 4.735 ns. The two disagree in
sign and lie within the spread above, so synthesis shows no gain for this
change. The loop itself was not touched.

**75df327, freeze.** No change to the linker.

**ECO.** ``linker_qualify`` gains the two-bin term, which reads
``link_two_bin`` from the CONTROL register in ``u_regs``. It lies in stage
2, three stages ahead of the loop, and lengthens the qualification paths
(11 to 14 cells at the top). The loop's own paths are those of the base.

Proofs
======

Each change was compared with the RTL before it, cycle by cycle at the
linker's ports, with the SRAM wrappers as boxes whose pins are compared and
whose read data both sides share. ``make ... linker_loop_proofs`` runs
``tests/linker_loop/proofs.sh``:

- Where registers correspond, the equivalence checker proves the unit's
  netlist (synthesized with the wrappers as boxes) against the earlier
  version's RTL, and the same netlist against its own RTL, so that the two
  RTL versions are equal through it. Its claim is mode replace with free
  registers, scan held off.
- Where they do not, ``tests/linker_loop/miter.py`` builds a miter of the
  two RTL versions in Yosys (every register starting at zero, reset in the
  first cycle, scan off) and proves it in ABC's ``dprove`` (register
  correspondence by induction, then interpolation and PDR). The segment
  unit alone is proved with its merge tables held in registers that load at
  a row end, as ``last_loser`` and ``last_winner`` do in every version.
- Where the plain miter is undecided, ``tests/linker_loop/relation.py``
  builds the same miter and proves a relation between the two versions'
  registers together with the outputs' equality (below).

======================  =============================  ===================  ==============================
Change                  Check                          Method               Result
======================  =============================  ===================  ==============================
cc4832e to fa8604c      segment unit                   induction            proved, 7 s
cc4832e to fa8604c      whole linker                   induction            undecided (out of time,
                                                                            720 s)
cc4832e to fa8604c      whole linker, relation on the  induction with       proved, 257 s
                        pending tables                 relation
fa8604c to dc6f3fa      dc6f3fa netlist against        equivalence checker  equivalent, 4 s
                        fa8604c RTL
fa8604c to dc6f3fa      dc6f3fa netlist against its    equivalence checker  equivalent, 2 s
                        own RTL
dc6f3fa to 2c0e39a      segment unit, 2c0e39a's with   induction            undecided (PDR out of time
                        SEG0 and SEG1 wired as its                          in frame 5 after 300 s)
                        linker wires them
dc6f3fa to 2c0e39a      whole linker, clock gates by   induction            undecided (out of time,
                        their function                                      720 s)
dc6f3fa to 2c0e39a      segment unit as above,         induction with       proved, 26 s
                        relation on the merge order    relation
dc6f3fa to 2c0e39a      whole linker as above,         induction with       proved, 280 s
                        relation on the merge order    relation
2c0e39a to 75df327      75df327 netlist against        equivalence checker  equivalent, 2 s
                        2c0e39a RTL, and against its
                        own RTL
75df327 to ECO          ECO netlist, ``link_two_bin``  equivalence checker  equivalent, 3 s
                        tied to 0, against 75df327
                        RTL, and against its own RTL
======================  =============================  ===================  ==============================

Two inputs must fail and do. The ECO netlist with ``link_two_bin`` tied to
1 is not equal to the frozen RTL (exit 1), and a copy of 2c0e39a's segment
unit that leaves the winner's own merge in ``apply_todo``, so that it is
applied twice, gives the miter a counterexample in frame 11.

So every change is proved cycle-exact: the clock gates of dc6f3fa, the
freeze and the ECO with its bit clear by register correspondence,
fa8604c's merge order by the plain miter, and fa8604c's redirect change
and 2c0e39a's change through the relations below. The three plain miters
of the last two stay undecided and are listed misses. In the whole linker of fa8604c, register
correspondence merged only 342 of 4,890 latches, because fa8604c may still
redirect an entry that a row end has just cleared, so the two versions'
tables differ in entries that nothing reads. In 2c0e39a the tables are
those of dc6f3fa, and it is the merge order's registers that do not
correspond. Earlier tries with 900 s of PDR per proof ended the same way
(frames 10 and 5).

Relations between versions
--------------------------

A register that both versions name is asserted equal, as an output would
be. The registers that differ are named in a relation
(``tests/cases/linker_loop/relation_cc_fa.sv``, ``relation_segment_dc_2c.sv``
and ``relation_dc_2c.sv``, the last two through
``segment_order_relation.sv``), whose assertions take their place.
``relation.py`` makes all of these registers visible in the miter, and SBY
proves the relation and the outputs' equality together by k-induction in
Yices, with a length of 3 and no assumptions, beside a base case from
reset. A register that is neither paired by name nor named by the relation
is left free and listed in ``registers.txt`` in the check's folder. Only
``s4_redirect`` of fa8604c is.

cc4832e (first) to fa8604c, whole linker:

===================================  ==========================================================
Register                             Relation
===================================  ==========================================================
``pend_valid``, ``pend_count``,      Equal. The count is at most 32, and the valid entries are
``last_valid``                       exactly those below it.
``pend_winner``                      Equal in every entry whose ``pend_valid`` bit is set.
``last_winner``                      Equal in every entry whose ``last_valid`` bit is set.
``u_segment.apply_todo``,            Equal. ``apply_todo`` lies within ``last_valid``.
``apply_open``, ``apply_winner``
``u_segment.apply_same`` of          For each entry, ``apply_todo`` and ``apply_open`` and a
fa8604c                              ``last_winner`` equal to ``apply_winner``, which is the
                                     vector that cc4832e computes in the cycle.
``s4_redirect`` of fa8604c           Free.
Every other register                 Equal.
===================================  ==========================================================

An entry is taken at ``pend_count``, and its loser and winner are both
written then, so an invalid winner is overwritten before it becomes valid.
Every reader masks the tables with their valid flags: both translations,
the redirect match, and the segment unit, whose list ``apply_todo`` is
loaded from the same flags as ``last_valid``. fa8604c takes the redirect
match from the table of the cycle before, which differs from that of
cc4832e only where the table changed in that cycle. After a row end it may
redirect entries that were just cleared, which are invalid. After a merge
it misses the entry just taken, or redirects one that the merge has
already redirected, and either entry already holds the new winner, because
a merge takes the left label and keeps ``s5_label``. The relation is
inductive in two cycles, since ``s4_redirect`` is left free and is set by
the cycle before.

dc6f3fa (first) to 2c0e39a, registers of ``u_segment``:

======================================  ==========================================================
Register                                Relation
======================================  ==========================================================
``apply_active``, ``apply_winner``      Equal.
``apply_todo``, ``apply_same``          Equal while ``apply_own`` of 2c0e39a is clear. While it
                                        is set, ``apply_todo`` of dc6f3fa is that of 2c0e39a with
                                        the entry of ``apply_first`` added, and ``apply_same`` of
                                        dc6f3fa is that entry and every entry of 2c0e39a's
                                        ``apply_todo`` whose winner is ``apply_winner``.
                                        ``apply_same`` of 2c0e39a is then empty.
``apply_own``, ``apply_first`` of       While ``apply_own`` is set, ``apply_active`` is set and
2c0e39a                                 ``apply_first`` holds one entry, below every entry of
                                        ``apply_todo``. ``apply_first`` is free otherwise.
Every other register                    Equal, the linker's tables included.
======================================  ==========================================================

After a winner's read, dc6f3fa holds every merge into that winner in
``apply_same``, its own entry included. 2c0e39a has instead moved its own
entry from ``apply_todo`` to ``apply_first`` and set ``apply_own``, and finds
the others a cycle later. In that next cycle both read the loser of the
winner's own entry, and from then on their registers are equal. The
segment unit alone reads the tables held by the wrapper, and the whole
linker reads ``last_winner``, asserted equal in full. The relation is
inductive in one step, with the clock gates modelled as well.

Nothing was reduced for these proofs. The tables keep their 32 entries and
9-bit labels, and every register of both versions is in the induction. What
they leave out is what every sequential proof here leaves out: the SRAM
macros' contents (their pins are compared, their read data is shared and
free), scan (held off), the clock gate cell itself (modelled by its
function in the linker check of 2c0e39a), and for the segment unit alone
the linker around it (tables loaded from free inputs at a row end,
``row_merges`` free).

Each relation fails on a copy that breaks it, with a counterexample from
reset. A copy of fa8604c that never redirects pending entry 0
(``rel_linker_stale``) leaves a stale winner in a valid entry, and the
relation's winner assertion fails in step 9 (14 s). The plain miter, run
once by hand on the same copy with 300 s of PDR, found the outputs apart
in frame 15 after 442 s, so that copy differs at the ports as well. The
broken segment copy above fails the merge-order relation in step 3 alone
(4 s), and in step 17 of the clock-gate model inside 2c0e39a's linker
(28 s).

The relation rows and these failures come from a later run of ``make
linker_loop_proofs THREADS=4`` with the relation checks added, which runs
the sequential proofs side by side in three lanes and took 22 min 45 s in
all. In that run the three plain miters ended undecided again with 600 s
of PDR (906 s in frame 10, 632 s in frame 5, and 1,330 s out of time), and
every other check gave the same result as in the table.

The equivalence checker was also tried on the two changes whose registers
do not correspond. It ended without an answer (exit 2) on both: for
fa8604c against cc4832e no relation between the registers was found, also
with ``rst_n`` named as the reset and 1,712 s of search, and for 2c0e39a
against dc6f3fa the SEG0 and SEG1 boxes had no partner by name, since they
moved from ``u_segment`` to the linker's level.

The unit bench of this commit (``tests/unit/linker``, 16 cases against the
model) and the top testbench (``tb/runs.txt``, 12 runs against the model,
in Verilator) were run with every version's linker. For the top bench, the
linker's files of each version replaced those of an export of b921f03,
whose linker is the frozen one, because the older commits' own runs
predate their cases: at dc6f3fa and 2c0e39a ten of the twelve runs have no
case files, and workload and slopes miss on mask bits (2,292 and 576
mismatches, the same lines at both commits).

=========  ==========  ==========
Linker     Unit bench  Top bench
=========  ==========  ==========
cc4832e    16 of 16    12 of 12
fa8604c    16 of 16    12 of 12
dc6f3fa    16 of 16    12 of 12
2c0e39a    16 of 16    12 of 12
75df327    16 of 16    12 of 12
ECO        16 of 16    not run
=========  ==========  ==========

The unit bench has no ``link_two_bin`` and leaves that port of the ECO
unconnected, so the ECO's line covers the base cases only. The bit's own
runs are in the ECO's run record.

Floorplan
=========

LINK (``u_linker.u_link``) is placed at (1,520.64, 1,047.06) um, mirrored so
that its pins face up into the segment channel, and SEG0 and SEG1 at
y = 1,319.22 um with their pins facing down into it, at x = 924.00 and
1,619.52 um. The linker's region is that channel (x = 924.0 to 2,305.4,
y = 1,243.4 to 1,314.2 um) and a part of the spine (x = 1,124.4 to 1,513.2,
y = 714.2 to 1,314.2 um).

LINK's read reaches the loop through registers only. The wrapper captures
the macro's word in its output register ``rdata_q``, through a clock gate
opened one edge after the read, and the entry of the next column is then
selected into ``above_right`` and shifted to ``above_mid`` and
``above_left``, at the channel's east end (x = 1,999 to 2,279 um). The
qualification reads them in stage 2, three stages before the loop. The leg
from ``rdata_q`` to ``above_right`` has 6.098 ns of slack in the routed
base, so the distance between the macros does not reach the loop.

The loop's registers sit in the spine part of the region: ``s5_label`` at
x = 1,259 to 1,292 um, y = 1,104 to 1,153 um, with ``s5_linked``,
``next_label`` and ``labels_full`` beside it. The pending table's winner
registers and clock gates were placed west of the region, at x = 315 to
970 um and y = 888 to 1,535 um, and ``pend_count`` (x = 885 to 1,161 um)
and ``s5_merged`` (844, 1,338 um) were drawn after them, some 430 um west
of the label. The worst merge record path runs that way, from
``s5_label[2]`` to the clock gate of pending entry 1.

The clock tree takes seven sinks a leaf (``clock_tree_synthesis
-sink_clustering_size 7`` in ``flow/cts.tcl``), one under the kit's fanout
limit of 8. The base's clock report (``build/release/route/clock_report.txt``)
lists 563 leaves with linker sinks, 313 of them at seven and none above. The
loop's 27 registers lie on 11 leaves, each of seven sinks. In the ECO the
leaves of ``above_right`` and ``s5_bin`` that took the added strong-flag
flops carry eight, and the loop's leaves are unchanged.

Routed and signed-off loop
==========================

=====================================  ==============  ==============  ===================
Path, slow corner (ns)                 Base, routed    ECO, routed     ECO, sign-off
=====================================  ==============  ==============  ===================
Label choice                           5.004           5.004           3.841
Merge record, from a loop register     2.576           2.577           not listed
Stage 5, from any start                1.777           1.777           1.480
Qualification                          3.053           1.455           0.931
Merge order                            1.610           1.609           1.275
LINK capture to ``above_right``        6.098           5.498           not listed
Stage 5, second release sign-off       2.038           2.038
=====================================  ==============  ==============  ===================

The routed columns are this record's timing of the copied databases with
their own SPEF. The worst stage 5 path of both is ``s4_up_label[6]`` through
the comparison with ``s5_label`` to the clock gate of pending entry 1, eight
gates. The ECO's worst qualification path starts at
``u_regs.link_two_bin_q`` across the die and ends at ``s2_up_label[5]``.

The sign-off column is read from the ECO's last whole sign-off
(``build/eco_final_signoff/timing/func/slow_1p08V_125C/sta.tsv``), which
lists the worst path of each endpoint with its start. It gives the loop's
endpoints, not every path from the loop's registers, so two rows stay
unlisted, and its label choice figure is the worst path into ``s5_label``,
which starts at ``s4_up_label[3]``. Its stage 5 path is the flow's, with 0.30 ns less slack under
sign-off's extraction. The whole sign-off's worst setup slack is 0.481 ns,
on a path outside the linker.

The base has no sign-off of this layout: ``build/release/signoff_check``
is a partial run of an older layout (01:50, against 02:51 for
``route.odb``), so the base was timed on its routed database only. The
release run of both revisions (commit 0616350, closure record) was made
after this record, and its reports were not read for the stage 5 row; its
worst setup slack, 0.809 ns on the base, is the read of SEG0 into its
capture register, not a path of the loop. The stage 5 row of the second
release run is read from each revision's whole sign-off
(``timing/func/slow_1p08V_125C/sta.tsv``, worst endpoint among the pending
entries' clock gates): in both it is ``s4_up_label[3]`` to the loser gate of
pending entry 4, 2.038 ns, and the worst setup slack of both, 0.807 ns, is
again the read of SEG0. The ECO's worst qualification endpoint there is
``s2_up_label[2]`` from ``u_linker.s1_bin[0]``, 2.142 ns. That row's two
figures are therefore sign-off's, on the layouts of the second release run,
and not this record's timing of the copied databases as in the rows above.

Failed and not run
==================

- Three plain miters are undecided (above): cc4832e to fa8604c at the
  linker's ports, and dc6f3fa to 2c0e39a for the segment unit and the
  linker. The same three changes are proved with the relations.
- cc4832e and fa8604c were not synthesized as a whole top, and no version
  before the freeze was placed or routed.
- The older commits' own top testbench runs fail for want of their cases,
  so the top bench ran each linker in the later top instead.
- The base's loop was not read from a sign-off of its current layout, and
  the ECO's unlisted sign-off rows were not measured.
