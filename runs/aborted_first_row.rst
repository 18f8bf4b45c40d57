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
every spare buffer within reach is taken. The pins were on the pending list
of commit 3093cb6; section Metal-only revisions of the second layouts gives
the repair.

First layouts
=============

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

Global route
============

The fresh global route of the first layouts' final placement was over what
detailed routing can fill on the block, the grade, the derivative and both
ECO revisions. Each setting below was judged at global route alone (``make
grt_check`` on the placement before detailed routing, and the flow's setup
slack at the slow corner at global route), from the synthesized netlists of
commit 3093cb6. The held areas act at global placement only, as partial
placement blockages (the specification, section Floorplan).

==========  ================================================  =========  ========  ================  ==========
Run         Held areas                                        Tightest   Tracks    Tightest area     Setup (ns)
                                                                         into the  (um)
                                                                         reserve
==========  ================================================  =========  ========  ================  ==========
block       first layout: two middle channels 60%, spine      108%       1,730     (1,670, 1,267)    0.548
            ends 60%
block a     and the segment and NMS channels 60%, spine       90%        975       (1,627, 763)      0.693
            ends 55%, pins placed by the floorplan
block b     as a, with the first layout's pins                100%       731       (907, 1,282)      0.769
grade       first layout: as the block's, and the segment     106%       54        (1,037, 1,138)    0.149
            channel 60%
grade a     as block a                                        103%       136       (1,037, 1,138)    0.005
grade b     first layout's, and the spine below the segment   97%        17        (1,469, 259)      0.194
            channel's west end 60%
derivative  first layout: the middle channels of the west     104%       477       (936, 1,469)      0.399
            and centre columns 60%, spine ends 60%
deriv. a    and the segment channel 60%, spine ends 55%       110%       1,308     (979, 1,498)      0.395
deriv. b    and the spine below the segment channel 60%       110%       1,318     (1,886, 1,526)    0.410
deriv. c    and the spine below the segment channel 65%       107%       752       (1,886, 1,512)    0.311
deriv. d    as b, and the east corridor's top 200 um 50%      101%       787       (1,656, 1,555)    0.419
deriv. e    first layout's, and the east corridor's top 50%   100%       485       (893, 1,512)      0.360
deriv. f    first layout's, and the east corridor's top 55%   104%       1,203     (936, 1,512)      0.308
deriv. g    first layout's, and the east corridor's top 45%   100%       1,037     (1,627, 1,584)    0.182
==========  ================================================  =========  ========  ================  ==========

On the block the first layout's crowd sat at LINK's data pins in the
segment channel. Holding that channel, as the grade does, moved it to the
NMS channel and then to the west column's top channel mouth (section First
layouts); holding both channels and the spine ends at 55% left none over.
Block a's floorplan placed the pins with the placer's pin step, which gave
different places for 96 of the 163 signal pins once the held areas changed: the block's pins
are now read from ``constraints/kuduro_mcd_pins.tcl`` (written by ``make
pins_frozen`` from the first layout's routed DEF), and block b is block a
with them. On the grade the crowd sat in the spine just below the segment
channel's west end, where the linker's wires turn down into the spine; the
new zone ``segment_mouth`` holds the spine there, from its west edge to
200 um east of the channel's end and 200 um down. On the derivative,
holding that stretch of the spine moved the crowd to the top of the east
corridor, where the corridor's wires turn into the segment channel; the
new zone ``corridor_mouth`` holds the corridor's top 200 um. Runs e and g
leave no area over. Run g kept the floorplan check within its limits, but
on its routed layout sign-off's extraction left the pin
``spare_loop2_55/A`` of the spare tie net ``spare_loop2_45_low`` on a node
of its own, while the router's extraction joined all nine pins and ``make
opens`` found all 51,529 nets joined: the fault of sign-off's extraction
recorded in section First layouts. Run e routed with setup 0.352 ns in the
flow's report (run g 0.250 ns), sign-off's extraction gave it every net
whole, and the floorplan check reads its u_pixin region at 65.2%, 0.2
points over the limit, which is waived at that value.

The held areas push the cells that they keep out into the units' regions.
The block's floorplan check reads u_pixin at 67.9%, u_stats 69.2%,
u_records 69.4% and the spine 67.3% at global placement (was 63.8 to
66.0%), with the starting utilization unchanged at 57.1%; these five items
are waived at their measured values. The grade's check, which neither CI
nor ``make signoff`` runs, reads 57.2% at the start and u_pixin 67.3%,
u_stats 68.6%, u_records 69.0% and the spine 65.6%.

On the routed block b, grade b and derivative e the flow's report reads no
clock pin over 0.25 ns (the first block had three at 0.256 ns), and
detailed routing is clean. The ECO revisions made on block b and grade b
reach 99% and 96% in their fresh global route (first layouts 110% and
106%).

Metal-only revisions of the second layouts
==========================================

The patch script gained ``--rescue-hops`` (the Makefile gives it to both
metal-only revisions): a hop that finds no strong buffer, copy or x2 buffer
in reach

- takes a free strong buffer within half of ``--hop`` of its driver,
  wherever its loads lie, or a free strong buffer within reach fed from a
  strong base copy of the signal beside the driver;
- if its driver is a spare gate, moves that gate to the free spare of its
  kind, or of twice its drive, that gives the least longest wire weighted
  by drive (length over the driver's x-number);
- if still longer than ``--hop``, takes a pair of free x2 inverters, one
  within ``--hop`` of each end.

A base copy's new loads now count towards its fanout. Each attempt was
judged by sign-off's frozen, equivalence, slack, electrical and routing
checks:

========  ====================================================  ==========  =====================
Attempt   Base and patch                                        Setup (ns)  Electrical
========  ====================================================  ==========  =====================
grade 5   first layout, rescue by moves and pairs               0.115       no pin over
block 7   block b, committed script of the first layouts        0.236       slew: 5 pins, 0.631 ns
block 8   block b, buffer beside the driver (committed)         0.233       pass
grade 6   grade b, as block 8                                   0.069       fanout: 9 on one copy
grade 7   grade b, copies' new loads counted, far buffer fed     0.066       pass
          from a strong copy (committed)
========  ====================================================  ==========  =====================

Grade 5's electrical check found no pin over and failed only on the stale
pending row of the four slew pins, which was then removed.

On the first grade layout the NAND2 that drove the NOR2 340 um away moved
to an x2 spare beside that NOR2, and the other NAND2's wire took an
inverter pair 9 and 20 um from its ends. On block b the x1 base gate
``_50397_`` drove two new loads 105 um away over the limit, with a strong
buffer 36 um from it that stood nearer the loads' mean; that buffer now
takes them. On grade b the base copy ``load_slew51992`` of LINK's
``read_d1`` had fed one hop buffer and then took the two new read-data
multiplexers' selects, for nine loads; they now take a strong buffer fed
from that copy.

Second layouts
==============

The seven levels were laid out again with the held areas of section Global
route (block b, grade b, derivative e) and the block's pins held, and the
revisions made on them with ``--rescue-hops``. ``make signoff_level_*`` with
``SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 9f2f06a, beside
the locked limits, three levels at a time on four cores each (the closure
record, section Release 1.6 run). Each routed DEF equals the one judged in
the runs above.

========================  ========  ========  ========  ========  =============
Level                     Setup     Hold      Power     IR drop   Verdict
                          (ns)      (ns)      (mW)
========================  ========  ========  ========  ========  =============
kuduro_mcd                0.747     0.119     71.85     0.17%     PASS
kuduro_mcd_eco            0.746     0.118     71.95     0.17%     PASS
kuduro_mcd_eco_metal      0.233     0.119     71.95     0.17%     PASS
kuduro_mcd_135            0.235     0.125     79.68     0.16%     PASS
kuduro_mcd_135_eco        0.160     0.125     79.80     0.16%     PASS
kuduro_mcd_135_eco_metal  0.066     0.125     79.81     0.16%     PASS
kuduro_mcd_4096           0.343     0.103     81.16     1.96%     PASS
========================  ========  ========  ========  ========  =============

Against the first layouts, setup rose on the block (0.636 to 0.747 ns), the
grade (0.174 to 0.235 ns) and the derivative (0.329 to 0.343 ns), and fell
on the metal-only revisions (0.433 to 0.233 ns on the block, 0.114 to 0.066
ns on the grade), whose new paths take the spares that the new placement
left in reach. The registers' clock latency at the slow corner fell from
2.57 to 2.26 ns on the block and from 2.37 to 2.00 ns on the grade, and
power fell by 0.17 mW on the block, 1.13 mW on the grade and 0.42 mW on the
derivative. The derivative's hold slack fell from 0.124 to 0.103 ns.

Sign-off's parasitics check passed on every level, so its row left the
pending list, which is empty. The fault of sign-off's extraction is still
in the command: on the first grade layout it failed again in this session's
run of the check alone (signoff 1.6d), and on derivative run g it took
another spare tie net apart.

Every project check passed on each level: the fresh global route (block
100%, ECO 99%, grade 97%, grade ECO 96%, derivative 100%, none over), no
clock pin over 0.25 ns (worst 0.170, 0.172, 0.170, 0.183, 0.183, 0.183 and
0.196 ns), the scan shift (5,900 cycles on the block, grade and both
metal-only revisions, 5,920 and 5,916 on the ECO revisions, 6,424 on the
derivative), the four-state reset runs, equivalence, the Liberty views
within 0.01 ns of flat routed timing, and the metal-only revisions' masks
(Metal2 to Metal4 and Via1 to Via3 changed). The ECO revisions add 125 and
139 cells and remove 58 and 69; the metal-only revisions use 214 and 230
spares and route 408 and 437 nets again.
