=================================
Frames aborted in their first row
=================================

Fault
=====

A frame aborted in its first row presents no row, and its frame record
carries the abort flag (the specification, section Protocol errors). Up to
release 1.5 the block, the grade and their revisions sent no such record:
the 2,048-pixel line package set ``EMPTY_FRAME_RECORD`` to 0, so the input
unit marked no frame end for a row descriptor that is first but not
presented, while the frame counter still counted the frame. The derivative
sent the record, but frames aborted in their first row less than 17 cycles
apart gave repeated, lost and misnumbered records. Ten ``pix_sof`` 2 cycles
apart gave nine records numbered 4, then 5 to 9.

The input unit pushes a row descriptor at every grid point and takes the
one in queue position 5, 17 cycles after each grid point. That is the
descriptor pushed five grid points earlier only while grid points are at
least 17 cycles apart. After a row-0 error the block is idle at once and
each accepted ``pix_sof`` restarts the grid, so grid points can come 1 or 2
cycles apart, and later pushes moved the queue while earlier takes waited
in the delay. Two more limits stood behind it. The linker loaded one frame
number register at stage 1 for the readout at stage 5, and the readout
queue held four frames at three cycles a frame record, so that a burst of
such frames with the link free would have lost records by the fifth-frame
rule.

Repair
======

Commit 54b55fa, in the RTL that every level shares:

============== ==============================================================
Unit           Change
============== ==============================================================
``u_pixin``    each grid point carries the descriptor that it moves out of
               the queue along the 17-stage start delay line (204 flops on
               the delay line's gated clock), so every descriptor is taken
               once and in order at any grid spacing; the queue keeps
               positions 0 to 4; the end of a frame aborted in its first row
               is marked on every level
``linker``     a frame's number and abort flag travel with its end to stage 4;
               the frame counters clear on a frame end without a pixel
``linker_``    each queue entry counts a run of up to 4,095 frames aborted in
``readout``    their first row that follow its frame in number order; their
               frame records follow the entry's own, one per cycle while the
               link takes them
============== ==============================================================

In normal operation the grid points are a line period apart, and the
descriptor taken is the one that the queue's position 5 held before, so the
masks and records of the block's twelve runs and the derivative's twelve
are unchanged. The block's synthesized netlist grew from 34,231 to
35,150 cells and its power on the workload from 71.5 to 72.0 mW.

Tests
=====

The block's ``gaps`` run and the derivative's ``wide_losses`` run now hold
frames aborted in their first row between two good frames, bursts of ten
1, 2, 3, 5, 9 and 17 cycles apart with each cause of a row-0 error, and one
frame alone at the end of the run; ``gaps`` also holds ten such frames
queued behind a readout of 81 labels, a 32 x 1 frame with a first row
aborted on its next grid point, and a burst 3 cycles apart from an idle
block with nothing queued (see the test cases' README). On the RTL of
commit 12f6a04 both fail in both simulators::

   gaps:        MISMATCH cycle 33987: frame beat 5 is 4060000000000000, expected 4058000000000000
                ... 83 frame beats never came
   wide_losses: MISMATCH cycle 287: frame beat 0 is 4098000000000000, expected 4008000000000000
                ... BENCH FAIL: 63 mismatches

Sign-off's mutant check on the first form of ``gaps`` left survivor 96,
``queue_pop`` inverted in the readout's condition for joining the last
entry's run: the bursts there came back to back, and no frame end met the
only entry's last frame record as it left. The burst 3 cycles apart from an
idle block kills it (frame records of the burst's 2nd, 4th and 6th frames
lost, 61 mismatches). The block and the derivative then leave only survivor
109 (``u_records.record_loss_q`` never reset), the mutant that earlier
releases numbered 107 and 108.

The testbench compares the frame records' order and contents, not the cycle
in which they leave. A directed bench outside the tree saw the bound of the
specification met: the record of a frame alone at the end of a run left
10,591 cycles after its ``pix_sof`` on the block (bound 10,656) and 20,831
on the derivative (bound 20,896).

Metal-only revisions
====================

Made on the new routed databases by the released stages, both metal-only
revisions failed sign-off's slew check. Each attempt below was judged by
sign-off's slack and electrical checks alone.

========  ======================================  ==========  ===========  ===========
Attempt   Patch                                   Setup (ns)  Slew pins    Worst slew
                                                               over         (ns)
========  ======================================  ==========  ===========  ===========
block 1   released script                         0.436       13           0.768
block 2   grade's settings                        0.591       14           0.635
block 3   read data first                         0.583       13           0.768
block 4   hop buffer fed from a base copy         0.438       12           0.597
block 5   as 4, loads from 75 um buffered         0.445       0
block 6   as 5, x2 fallback (committed)           0.433       0
grade 1   released script                         -0.012      10           1.024
grade 2   copy beside the driver                  -0.020      7            0.703
grade 3   no hop buffer after a hold multiplexer  0.114       7            0.703
grade 4   as 3, x2 fallback (committed)           0.114       4            0.776
========  ======================================  ==========  ===========  ===========

On the block the x1 flop ``u_linker.u_link.read_d1`` drove the capture
gate, the multiplexer that holds the new ``rdata_q[13]`` 83 um away, and a
strong spare buffer 102 um away. The hop's buffer now takes its input from
the base buffer ``load_slew59432``, which copies ``read_d1`` beside it, and
loads from 75 um take a buffer. On the grade a spare NOR2 x1 drove a load
213 um away with no strong buffer in reach; such a hop now takes the
buffer of its net that the change put beside the driver, or else a free x2
buffer in reach. LINK's read into the new ``rdata_q[55]`` passed a hop
buffer between its hold multiplexer and its flop and missed setup by
20 ps; with ``--read-data-first`` such a multiplexer takes no hop buffer.

The grade's metal-only revision keeps four pins over the limit: the spare
NAND2 pair ``spare_grid36_2`` and ``spare_grid36_3`` drive the NOR2
``spare_regs_pix_18`` 240 um away, in the register file's corner, where
every spare buffer within reach is taken. The pins are on the pending list.

Layouts
=======

The seven levels were laid out again from synthesis by the flow and
settings of release 1.5, and the revisions made by the ECO stages (with the
metal-only patch above) on the new routed databases. ``make signoff
SIGNOFF_FLAGS=--record`` of commit 3093cb6 ran in a clean clone beside the
locked limits, three levels at a time on four cores each (the closure
record, section Release 1.6 run).

========================  ========  ========  ========  ========  =============
Level                     Setup     Hold      Power     IR drop   Verdict
                          (ns)      (ns)      (mW)
========================  ========  ========  ========  ========  =============
kuduro_mcd                0.636     0.105     72.02     0.17%     PASS
kuduro_mcd_eco            0.639     0.105     72.12     0.17%     PASS
kuduro_mcd_eco_metal      0.433     0.105     72.12     0.17%     PASS
kuduro_mcd_135            0.174     0.106     80.81     0.17%     OPEN
kuduro_mcd_135_eco        0.175     0.106     80.92     0.17%     OPEN
kuduro_mcd_135_eco_metal  0.114     0.106     80.93     0.17%     OPEN
kuduro_mcd_4096           0.329     0.124     81.58     2.09%     PASS
========================  ========  ========  ========  ========  =============

Against release 1.5 the block's netlist has 919 cells more (35,150), its
placed cell area 1.054 mm2 (was 1.025), and it draws 0.55 mW more; the
grade 0.52 mW more and the derivative 0.90 mW more. Setup fell on every
level (0.700 to 0.636 ns on the block, 0.213 to 0.174 ns on the grade and
0.444 to 0.329 ns on the derivative), and the derivative's drop rose from
1.75% to 2.09%.

The grade's three levels are open on sign-off's parasitics check. On the
tie net ``spare_grid8_8_low`` its extraction joins ``spare_grid8_15/D`` to
no other node (a resistor of 22.5 ohm to a node of its own), where the
router's extraction of the same DEF joins all nine pins through the Metal2
segment from (112.80, 1320.90) to (112.80, 1328.46) um; ``make opens`` finds
all 50,237 nets of the grade joined. This is the fault recorded in the
closure record on ``spare_grid14_8_low`` in release 1.2, and the row is on
the pending list with a reason that starts with ``tool:``.

Two of the project's own targets are unmet. The fresh global route of the
final placement (``make grt_check``) reaches 108% of what detailed routing
can fill at (1,670, 1,267) um on the block, by LINK's data pins in the
segment channel (1,730 tracks into the reserve, 0.3% of the die over 100%),
110% there on its ECO revision, 106% in the spine at (1,037, 1,138) um on
the grade and its ECO revision (54 and 78 tracks), and 104% at (936, 1,469)
um on the derivative (477 tracks). Detailed routing is clean on every
level, and sign-off's routing check passes. Outside the record, holding the
block's segment channel to 60% at placement, as the grade does, moved its
tightest area to the NMS channel at 101% (320 tracks); adding that channel
at 60% gave 102% at the west column's top channel mouth. Judged at global
route only, the segment channel at 55% gave 118%, the segment channel at
60% with spine-end mouths of 250 um gave 105%, and the segment and NMS
channels at 60% with the mouths at 55% gave 90% with no area over (975
tracks into the reserve); that setting was not carried to a routed layout. Three leaf buffers
behind one clock gate of the block (``clkbuf_leaf_0`` to ``2`` of
``_00894_``) read 0.256 ns in the flow's routed report against the
constraints' 0.25 ns; the grade's worst pin reads 0.206 ns and the
derivative's 0.222 ns. Sign-off's electrical and clock checks pass on these
pins.

The block's floorplan check (``make check_floorplan``, which CI runs) read
four items over its limits: the scan netlist's starting utilization 57.1%
against 56.5%, since the outline stays the one fixed at the RTL freeze, and
at global placement the regions u_stats 65.3%, u_records 66.0% and the spine
65.8% against 65%. They are waived at their measured values
(``FLOORPLAN_WAIVERS``), printed as waived in each run, and any growth
beyond them fails. The derivative's check passes.

Every other project check passed on each level: the scan shift (5,900
cycles on the block and grade, 5,916 and 5,908 on their ECO revisions,
6,424 on the derivative), the four-state reset runs, equivalence (the placed
netlists EQUIVALENT, both chained proofs of each revision EQUIVALENT), the
Liberty views within 0.01 ns of flat routed timing, and the metal-only
revisions' masks (Metal2 to Metal4 and Via1 to Via3 changed). The stricter
antenna deck found 0 markers in 31 rule categories on each of the seven
GDS. The kit's extra DRC rules were not run on these layouts.
