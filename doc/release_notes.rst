=============
Release notes
=============

Release 1.6
===========

Release 1.6 of Kuduro-MCD repairs the frame record of a frame aborted in
its first row. Up to release 1.5 the block, the grade and their revisions
sent none, and the derivative repeated, lost or misnumbered such records
when the frames came less than 17 cycles apart. Every level now sends one
frame record for every accepted frame, with the abort flag and the frame's
own number, in frame order (the specification, sections Protocol errors and
Records; the run record of frames aborted in their first row). The change is
in the RTL that every level shares, so all seven levels are new layouts.
Each level's whole sign-off with ``--record`` ran on a clean build of
commit 9f2f06a (``runs/signoff.csv``; closure record, section Release 1.6
run): all seven levels give SIGNOFF PASS, with no pending row. ``make
signoff`` at the release bars then rebuilt the seven levels from commit
933038c, and all seven passed, with figures equal to the record's. The
kit's extra DRC rules, which a whole sign-off leaves out of a block of this
size, found 0 markers in 272 rule categories on each of the seven GDS
(closure record, section Release 1.6 run).

What changed
------------

- Every level sends one frame record for every accepted frame, also for a
  frame aborted in its first row, with the abort flag and the frame's own
  number, in frame order, at any spacing of such frames (the specification,
  sections Protocol errors and Records). The input unit carries each row
  descriptor along its start delay line, so that every descriptor is taken
  once and in order even where grid points come one cycle apart; the linker
  carries each frame end's number and abort flag with it; and each readout
  queue entry counts a run of frames aborted in their first row that follow
  its frame, whose frame records leave one per cycle. The line package's
  ``EMPTY_FRAME_RECORD`` is gone. RTL commit 54b55fa.
- All seven levels are laid out again from synthesis, and the four
  revisions made again by the ECO stages on the new routed databases. More
  of the floorplan is held at global placement, so that the fresh global
  route of each level fits what detailed routing can fill: on the block the
  segment and NMS channels at 60% and the channels' spine ends at 55%, on
  the grade the spine below the segment channel's west end at 60%, and on
  the derivative the east corridor's top 200 um at 50% (the specification,
  section Floorplan, and the run record of frames aborted in their first
  row, section Global route).
- Most pins on the south edge (register port, clocks, resets and scan) and
  some ``rec_data`` and ``mask_`` pins on the east edge are not where
  release 1.5 had them, since the pin placer's choice follows the netlist,
  which the repair changed. The integration notes' pin table gives the
  places of this release, and the grade's pins are the block's as before.
  From this release on the block's pins are read from
  ``constraints/kuduro_mcd_pins.tcl``, so that they stay where they are from
  one layout to the next.
- The metal-only patch feeds a long hop's buffer from a base buffer of the
  same signal where that stands nearer, gives a hop with no strong buffer
  in reach the buffer of its net beside the driver or a free x2 buffer,
  and, with ``--read-data-first``, no hop buffer to a read-data hold
  multiplexer. Loads from 75 um take a buffer on the block too. A hop that
  still finds none is rescued (``--rescue-hops``) by a strong buffer beside
  its driver, by a far buffer fed from a strong base copy, by moving its
  spare driver, or by a pair of free inverters, and a base copy's new loads
  count towards its fanout (the run record, section Metal-only revisions of
  the second layouts).
- ``gaps`` holds frames aborted in their first row between two good frames,
  ten queued behind a readout of 81 labels, bursts 1, 2, 3, 5, 9 and 17
  cycles apart, one burst from an idle block with nothing queued, and one
  frame alone at the end; ``wide_losses`` holds bursts, a frame between two
  good frames and one alone at the end at 4,096 pixels, within the
  derivative's twelve runs. Both fail on the RTL before the repair.
- The frame records' timing bench (``make record_timing`` and
  ``record_timing_4096``, in CI) drives a frame aborted in its first row
  after a good frame, a burst of ten 2 cycles apart and one alone at the
  end, checks each frame record's number, abort flag, order and the cycle
  in which it leaves against the specification's bound, and watches six
  line periods after the last record. The smallest margin is 65 cycles on
  both levels. It fails on the RTL before the repair (``make
  record_timing_fault``).
- ``ends`` checks every frame in full: one lost merge (33 merges in a row)
  and two dropped tile records, with MERGE_LOSSES and RECORD_LOSSES read
  through the register port. It fails with the register file's loss inputs
  swapped.
- The register file's unit bench expects the register map's reset values
  and runs in CI with the other unit benches.
- ``make released_netlist`` (the block's netlist against release 1.4's,
  byte for byte) leaves CI: it passes up to commit cfe33d4. ``make
  rtl_equiv`` takes the repair's RTL (54b55fa) as its base; release 1.0's
  RTL proves equal up to cfe33d4.
- The specification, interface and integration notes close the points
  that they left open at the ports (resets, cycle numbering, protocol
  errors, frame numbers, idle after a frame aborted in its first row, loss
  counting, tile records with the link free), and the claim of one segment
  per crack is narrowed to cracks whose depth fades at their ends.

Figures
-------

Each level's whole sign-off with ``--record`` at commit 9f2f06a.

=====================================  ========  ========  ========  ========  ========  ========  ========
Figure                                 block     ECO       metal     grade     grade     grade     deriv.
                                                           only                ECO       metal     ative
                                                                                         only
=====================================  ========  ========  ========  ========  ========  ========  ========
Verdict                                PASS      PASS      PASS      PASS      PASS      PASS      PASS
clk_pix period (ns)                    8.333     8.333     8.333     7.407     7.407     7.407     8.333
Power (mW)                             71.85     71.95     71.95     79.68     79.80     79.81     81.16
Power goal (mW)                        72.5      72.5      72.5      81.5      81.5      81.5      84.0
Setup slack (ns)                       0.747     0.746     0.233     0.235     0.160     0.066     0.343
Hold slack (ns)                        0.119     0.118     0.119     0.125     0.125     0.125     0.103
Cells, synthesized                     35,150    35,146    35,146    35,137    35,141    35,141    36,159
Cell area (mm2)                        1.049     1.050     1.049     1.056     1.057     1.056     1.119
IR drop                                0.17%     0.17%     0.17%     0.16%     0.16%     0.16%     1.96%
Global route, tightest area            100%      99%       --        97%       96%       --        100%
=====================================  ========  ========  ========  ========  ========  ========  ========

Still open
----------

- The floorplan checks: the block's starting utilization is 57.1% against
  56.5% inside the outline fixed at the RTL freeze, and at global placement
  its regions u_pixin, u_stats, u_records and the spine read 67.3 to 69.4%,
  and the derivative's u_pixin 65.2%, against 65%, since the held channels
  push cells into them. CI waives these items at their measured values, and
  the fresh global route of the final placement, which passes on every
  level, judges the room.
- The derivative's starting utilization is 55.1%, not 56%.
- The derivative's pins are placed by the pin placer and are not held: on
  the second layouts the south row starts at 860 um (was 861) and the east
  row spans 875 to 1,189 um (was 883 to 1,191).
- Not run: density and fill, DRC and LVS inside the SRAMs, a second change
  on a base with the known change applied. No LINK_TWO_BIN revision of the
  derivative is made.
- The listed misses and known weaknesses below.

Release 1.5
===========

Release 1.5 of Kuduro-MCD adds the derivative ``kuduro_mcd_4096`` for
sensors with lines of up to 4,096 pixels, at the same 120 MHz pixel clock,
with eleven RM_IHPSG13_1P_1024x64 and two RM_IHPSG13_2P_512x32 SRAMs on a
floorplan of its own (the specification, section Derivative with
4,096-pixel lines; the derivative's run record). It is built from the same
RTL as the block, with the line width as a constant of its design
description. The six levels of release 1.4 keep their netlists byte for
byte, and their layouts and masks are unchanged. The derivative's sign-off
with ``--record`` gives SIGNOFF PASS (``runs/signoff.csv``, commit 99567d4).
A clean ``make signoff`` of commit 99567d4 under ``--release``, run in a
clone that stands beside the locked limits, rebuilt the seven levels in 149
minutes, the six released ones with routed DEFs equal to the release 1.4
run's, and gave SIGNOFF PASS for each, the lock and record checks included,
with every project check passing (``runs/closure.rst``, section Release 1.5
run).

What changed
------------

- One RTL for both widths: a line package and a single-port SRAM wrapper
  per level (``rtl/line_2048``, ``rtl/line_4096``). The column and lead
  counters, word addresses, tile ring (64 columns), segment entry (16-bit
  saturating length, 12-bit ``xmin`` and ``xmax``), records and a
  read-only ``LINE_LIMIT`` register at 0x0E follow the constant. At 2,048
  pixels the block's, grade's and ECO's synthesized netlists are release
  1.4's byte for byte, which CI checks (``make released_netlist``).
- On the derivative alone: LB4 and LB6 are packed again from the pixel
  streams of LB3 and LB5, and a frame aborted in its first row sends its
  frame record, which the released levels do not (listed below).
- The constraints select the line-buffer macros by role, not by the
  512x64 macro's name.
- The reference model takes the line width; the derivative's twelve runs
  (``tests/cases/runs_4096.txt``) and the block's twelve pass on the
  derivative's RTL (``make sim LINE=4096``, ``make block_runs LINE=4096``).
- ``make LINE=4096`` builds the derivative; ``make signoff`` builds and
  judges seven levels; CI adds the derivative's function checks and early
  sign-off, and the statistics, record FIFO and linker unit benches.
- Finding j of the 1.4 review: the README's target list and documents list
  are corrected.
- Finding k: the kit's extra DRC rules ran on the grade's two revisions
  (0 markers each) and on the derivative (closure record, section Extra
  DRC rules).
- Finding l: the ``backtoback`` run is 46,364 trace cycles (was 60,188),
  with both comb frames still allocating 511 labels and recording 32 merges
  into one root; coverage and the mutant catch are unchanged.

Figures
-------

The derivative's whole sign-off with ``--record``; the other six levels'
figures are release 1.4's.

========================================  ===============
Figure                                    kuduro_mcd_4096
========================================  ===============
clk_pix period (ns)                       8.333
``stream_cycles`` (limit 153,884)         153,884
``mask_latency_cycles`` (limit 20,828)    20,828
Power (mW)                                80.68
Power goal (mW)                           84.0
Power left (mW)                           3.32
Setup slack (ns)                          0.444
Hold slack (ns)                           0.131
Cells, synthesized                        35,394
Cell area (mm2)                           1.090
Core                                      2,689.92 x 1,818.18 um
Die (outline goal)                        2,710.08 x 1,840.86 um,
                                          4,988,878 um2
Starting utilization                      55.1%
Clock pins over 0.25 ns (flow)            0 (worst 0.199 ns)
========================================  ===============

Power left on the other levels is release 1.4's: 1.03 mW (block), 0.93
(ECO), 0.92 (metal-only), 1.21 (grade), 1.10 (grade ECO) and 1.08
(grade metal-only).

Still open
----------

- A frame aborted in its first row sends no frame record on the block, its
  grade and their revisions, where the specification sends one with the
  abort flag. No run of theirs covers it, and their masks are kept; the
  derivative sends it.
- The derivative's starting utilization is 55.1%, not 56%: the least
  width at which its east corridor and spine route.
- The register file's unit bench (``tb/unit/regs_tb.sv``) expects the
  thresholds' first reset values and fails 169 of its 5,250 checks on them
  alone; CI leaves it out.
- The listed misses of 1.4 stand, except the ``backtoback`` run's length.
- Not run: density and fill, DRC and LVS inside the SRAMs, a second change
  on a base with the known change applied. No LINK_TWO_BIN revision of
  the derivative is made.

Release 1.4
===========

Release 1.4 of Kuduro-MCD delivers the LINK_TWO_BIN change on the 135 MHz
grade, in the same two forms as on the 120 MHz block: the all-layer
revision ``kuduro_mcd_135_eco`` and the metal-only revision
``kuduro_mcd_135_eco_metal``. Both are made by the 120 MHz revisions'
stages on the grade's routed database, which is release 1.3's layout
rebuilt bit for bit, so the grade's released masks carry the metal-only
revision. The four levels of release 1.3 are rebuilt bit for bit. Each of
the six levels' sign-off runs with ``--record`` (``runs/signoff.csv``,
commit dc0447d for the grade's revisions) gives SIGNOFF PASS. A clean ``make signoff`` of commit 53e483a under ``--release``, run in a clone that stands beside the locked limits, rebuilt the six levels in 143 minutes with exactly these figures and gave SIGNOFF PASS for each, the lock check included, with every project check passing (``runs/closure.rst``, section Release 1.4 run).

What changed
------------

- The grade's revisions (``make GRADE=135 eco_gds eco_metal_gds``, in
  ``build/kuduro_mcd_135_eco`` and ``build/kuduro_mcd_135_eco_metal``):
  the ECO stages take the grade's routed database as their base and
  synthesize the patched RTL at 7.407 ns. The metal-only patch takes three
  settings for the grade alone: the read-data registers of LINK and their
  MUX2 choose spares first, LINK's outputs take no hop buffer, and loads
  from 75 um take a strong spare buffer up to 200 um from their driver
  (the specification, section LINK_TWO_BIN on the speed grade; the
  grade's ECO run record). With the changed script the 120 MHz metal-only
  revision rebuilds bit for bit.
- Sign-off configurations ``signoff/kuduro_mcd_135_eco.toml`` and
  ``signoff/kuduro_mcd_135_eco_metal.toml``, under the grade's locked
  limits, with both modes at 7.407 ns, the two-bin workload and a frozen
  table against the grade's routed layout with the 120 MHz revisions' keep
  lists and goals.
- ``make signoff`` builds the six levels and judges three at a time, each
  sign-off on four cores, with every project check of each level. The
  masks check of the metal-only revisions allows only Via1 to Via3 and
  Metal2 to Metal4 (it allowed Metal1 too), and fails on an all-layer
  revision's GDS (``make eco_metal_masks_fault``). Each revision's clock
  pins are counted (``make eco_clock_figures``, ``eco_metal_clock_figures``).
- Finding g of the 1.3 review: the linker loop's three changes whose plain
  miters stay undecided are proved by k-induction with a stated relation
  between the two versions' registers, together with the outputs' equality
  (linker loop record, section Proofs). Each relation fails on a copy that
  breaks it.
- Finding h: the README lists what is open, with where each is recorded.
- Finding i: sign-off's drc ran with the kit's extra rules on the four
  released GDS of release 1.3 (``signoff/drc_extra_rules.toml``, closure
  record, section Extra DRC rules).

Figures
-------

Each level's whole sign-off with ``--record`` (``runs/signoff.csv``). The
revisions' power is on the two-bin workload.

=====================================  ========  ========  ========  ========  ========  ========
Figure                                 base      ECO       metal     grade     grade     grade
                                                                               ECO       metal
=====================================  ========  ========  ========  ========  ========  ========
clk_pix period (ns)                    8.333     8.333     8.333     7.407     7.407     7.407
Power (mW)                             71.47     71.57     71.58     80.29     80.40     80.42
Power goal (mW)                        72.5      72.5      72.5      81.5      81.5      81.5
Power left (mW)                        1.03      0.93      0.92      1.21      1.10      1.08
Setup slack (ns)                       0.700     0.702     0.485     0.213     0.205     0.151
Hold slack (ns)                        0.126     0.126     0.126     0.131     0.131     0.131
IR drop                                0.19%     0.19%     0.19%     0.17%     0.17%     0.17%
Cell area (mm2)                        1.025     1.026     1.025     1.028     1.029     1.028
Clock pins over 0.25 ns (flow)         0         0         0         0         0         0
=====================================  ========  ========  ========  ========  ========  ========

Still open
----------

- A second change on a base with the known change applied was not placed.
- Not run: density and fill, DRC and LVS inside the SRAMs, and the kit's
  extra DRC rules on the grade's two revisions. The extra rules passed on the four GDS of release 1.3, with 0 markers each.
- The listed misses below stand. Of the linker loop proofs, the three
  plain miters stay undecided, and the same changes are proved with the
  relations.

Release 1.3
===========

Release 1.3 of Kuduro-MCD adds a 135 MHz speed grade of the block,
``kuduro_mcd_135``, which chip integration can take in place of the 120 MHz
block with no change above the block: the same RTL, function, cycle counts,
ports, pins, pin order, outline, SRAMs, register map, spare plan, scan
chains and clock gating, with ``clk_pix`` at 7.407 ns. The 120 MHz block
``kuduro_mcd`` and its revisions ``kuduro_mcd_eco`` and
``kuduro_mcd_eco_metal`` are those of release 1.2, rebuilt bit for bit by
this release's flow. Each level's sign-off run with ``--record``
(``runs/signoff.csv``, commit 243670a) gives SIGNOFF PASS. The release
run, a clean ``make signoff`` of commit 243670a under ``--release`` in a
clone beside the locked limits, rebuilt the four levels with the same
figures in 107 minutes and gave SIGNOFF PASS for each, the lock check
included, and every project check passed on each (closure record, section
Release 1.3 run).

What changed
------------

- Constraints: one file for each mode serves both grades, with the pixel
  period as the variable ``PIX_PERIOD_NS``, which each sign-off
  configuration sets for both modes, make sets by ``GRADE`` (120 or 135),
  and the hand-off copies set on their first line. The bound on crossings
  and raw resets follows the period.
- The grade's layout (``make GRADE=135``, in ``build/kuduro_mcd_135``): its
  own synthesis and repair at 7.407 ns; LINK, SEG0 and SEG1 on a branch of
  their own, clocked 0.52 ns ahead of their capture registers, planned in
  the clock tree stage from the SRAM inputs' spare time; no clock gate copy
  across an SRAM; a clock repeater round an SRAM where a pin stays over
  0.25 ns after repair; the 120 MHz block's pins copied from its
  floorplan; the segment channel and the spine's corner at its mouth held
  to 60% cell density (the specification, section Speed grade; speed grade
  record). The RTL did not change.
- The grade's sign-off configuration ``signoff/kuduro_mcd_135.toml``
  includes the grade's locked limits, has both modes, and a frozen table of
  ports, pins, pin order and outline against the 120 MHz block's routed
  layout. ``make signoff`` builds and signs off all four levels with every
  project check, and CI runs sign-off's early checks on the grade's placed
  layout too.
- Finding d of the 1.2 review: the release run is made from a clone that
  stands beside the locked limits, so that sign-off's lock check judges the
  release run itself.
- Finding e: the four-state reset check also runs on each level's routed
  netlist (``make xcheck_routed``, ``eco_xcheck_routed``,
  ``eco_metal_xcheck_routed``), with the register map read back after
  reset. Only ``scan_out`` is left out, since each chain ends on a
  register without reset (the whole bus is left out, so ``scan_out[5]``,
  known after reset on the 120 MHz levels, goes unchecked too). The spare
  flop that holds LINK_TWO_BIN in the metal-only revision
  (``spare_qual_56``) is on the synchronized pixel reset in the base
  already, so the change wires no reset. ``make
  eco_metal_xcheck_routed_fault`` ties that reset off in a copy of the
  routed netlist, as a wrong choice of spare would, and the check fails on
  it (CONTROL reads 0x000X). The fault shows only through the register
  read-back, since the bench keeps the pixel path idle. The runs are
  zero-delay and judge only whether values are known.
- Finding f: the power left on each level is given below.

Figures
-------

Each level's whole sign-off with ``--record`` (``runs/signoff.csv``):

=====================================  ==========  ==========  ============  ============
Figure                                 1.3 base    1.3 ECO     1.3 metal     1.3 grade
=====================================  ==========  ==========  ============  ============
clk_pix period                         8.333 ns    8.333 ns    8.333 ns      7.407 ns
Power on the workload                  71.47 mW    71.57 mW    71.58 mW      80.29 mW
Power goal                             72.5 mW     72.5 mW     72.5 mW       81.5 mW
Power left                             1.03 mW     0.93 mW     0.92 mW       1.21 mW
Setup slack, every mode and corner     0.700 ns    0.702 ns    0.485 ns      0.213 ns
Hold slack, every mode and corner      0.126 ns    0.126 ns    0.126 ns      0.131 ns
IR drop                                0.19%       0.19%       0.19%         0.17%
Cell area                              1.025 mm2   1.026 mm2   1.025 mm2     1.028 mm2
Clock pins over 0.25 ns (flow)         0           0           0             0
Global route, tightest area            99%         98%                       98%
(``make grt_check``)
=====================================  ==========  ==========  ============  ============

The ECO revisions are built on the 120 MHz layout and are not graded. Timed
at 7.407 ns, they miss by 0.224 ns (ECO) and 0.441 ns (metal-only) on the
linker's SRAM reads, so the LINK_TWO_BIN revisions run at 120 MHz only.

Still open
----------

- A second change on the base with the known change applied was not
  placed, so the spares' reach for it is a count, not a run.
- The grade has no ECO revision.
- Not run, as in release 1.2: the kit's extra DRC rules, density and fill,
  and DRC and LVS inside the SRAMs.

Release 1.2
===========

Release 1.2 of Kuduro-MCD designs spare cells into the base and delivers
the LINK_TWO_BIN change a second time, as the metal-only revision
``kuduro_mcd_eco_metal``, beside the all-layer ECO revision
``kuduro_mcd_eco``. The function, ports, outline, SRAMs and register map of
each revision are those of release 1.1. The release layouts are the builds
of commit 63ce869's flow, whose three sign-off runs with ``--record`` are in
``runs/signoff.csv`` (commit 969a825) and give SIGNOFF PASS for each
revision. The release
run, a clean ``make signoff`` of commit 969a825 under ``--release``,
rebuilt them with the same figures and gave SIGNOFF PASS for all three, and
every project check passed on each (closure record, section Release 1.2
run).

What changed
------------

- Spare cells (commits 97c5d17, 10b37ee and 63ce869): 1,533 spare gates and
  69 spare scan flops (22,172 um2, 2.2% of the standard-cell area) in 13
  linker groups, a group at the stage 2 qualification, a group at the
  segment channel's east end, 8 flops with a MUX2 along LINK's read data,
  the register file's two groups and 43 grid groups, inserted after the
  first global placement and stitched into the scan chains. The linker's
  groups have x2 NAND2, NOR2 and AOI21 and 24 strong buffers each (the
  specification, section Spare cells; record of the spare cells).
- LINK's free data outputs keep their Metal2 column through the base's
  routing, so that a change in metal alone can reach them (commit
  10b37ee).
- Clock tree (commit 9b3957c): the trunk takes only sg13g2_buf_8 and
  sg13g2_buf_16, which took the registers' latency at the slow corner
  from 2.84 to 2.16 ns in sign-off's figure (the specification, section
  Clock tree).
- The all-layer ECO revision is rebuilt on the new base as in release 1.1.
  Unused spare gates give way to its new cells at legalisation (commit
  0830d86), and its global route is now judged (``make eco_grt_check``).
- The metal-only revision (commits 97c5d17 to d664635, and 63ce869): the
  change's gates as spare gates, long hops through strong spare buffers
  with repeaters along the way round the SRAMs, its registers on spare
  flops, the changed nets routed on Metal1 to Metal4 with every other net
  held, its own sign-off configuration with a frozen table that holds the
  base's cells, fill, places, pins, outline, clock tree and the grid's masks
  (record of the metal-only revision). It changes Via1 to Via3 and Metal2
  to Metal4, and no other layer.
- Findings of the release 1.1 review: the README names these release notes
  for every release, the ECO revision's global route is judged, and the
  latency and the tightest area are given below for 1.2 against 1.1.

Figures
-------

Each revision's whole sign-off with ``--record`` (``runs/signoff.csv``),
and the flow's own reports of the same builds:

=====================================  ==========  ==========  ==========  ============
Figure                                 1.1 base    1.2 base    1.2 ECO     1.2 metal
=====================================  ==========  ==========  ==========  ============
Power on the workload                  70.2 mW     71.5 mW     71.6 mW     71.6 mW
Spares' own power (flops, gates)                   0.35 mW,
                                                   0.0003 mW
Setup slack, every mode and corner     0.637 ns    0.700 ns    0.702 ns    0.485 ns
Hold slack, every mode and corner      0.108 ns    0.126 ns    0.126 ns    0.126 ns
Cell area                              0.995 mm2   1.025 mm2   1.026 mm2   1.025 mm2
Cells added, removed, moved, resized               (start)     123, 62,    0, 0, 0, 0
on the base layout                                             43, 0
Register clock latency, slow           2.84 ns     2.16 ns     2.16 ns     2.17 ns
(sign-off)
Clock pins over 0.25 ns (flow)         0           0           0           0
Global route, tightest area            100%        99%         98%
(``make grt_check`` and                (none       (none       (none
``eco_grt_check``)                     above)      above)      above; 1.1
                                                               ECO: 103%)
=====================================  ==========  ==========  ==========  ============

The chip integration's two first figures, against release 1.1: the
register clock's insertion delay at the slow corner is 2.16 ns in
sign-off's figure (2.84 ns in 1.1), and 2.38 ns for the latest register in
the flow's report (3.18 ns in 1.1); the tightest area of the global route
is at 99% of what detailed routing can fill (100% in 1.1), with 155 tracks
into the reserve (256).

The spares cost 30,248 um2 of cell area and 1.30 mW of power on the
workload against release 1.1: 0.35 mW in the spare flops' own clock pins
and most of the rest in the clock tree, which has 69 more sinks and the
stronger trunk. The cell area also holds what the repair and tree steps
added on the new placement, which is not broken down.

Still open
----------

- A second change on the base with the known change applied was not
  placed, so the spares' reach for it is a count, not a run.
- Not run, as in release 1.1: the kit's extra DRC rules, density and fill,
  and DRC and LVS inside the SRAMs.

Release 1.1
===========

Release 1.1 of Kuduro-MCD lowers the block's power on the workload, keeps
every clock pin within the clock limit, and brings the global route within
what detailed routing can fill. The function, the ports, the outline, the
SRAMs and the ECO revision's function are those of release 1.0. Both
revisions are rebuilt on the new floorplan, the ECO applied as a script on
the new base's routed database under its own goals and frozen check. One
clean ``make signoff`` of commit 6642272, with its default ``--release``,
rebuilt both revisions to GDS and gave SIGNOFF PASS for ``kuduro_mcd`` (30
checks) and ``kuduro_mcd_eco`` (31 checks), the comparison with the
recorded figures included, and the project's own scan, four-state,
equivalence and view checks passed on both (closure record, section Release
1.1 run, second build). Commit 37ef761 stays release 1.0. A first release
1.1 build, of commit 28d6acf, also passed sign-off but left its global route
over what detailed routing can fill at one channel mouth, and is
superseded.

What changed
------------

- RTL (commit 03349ea): 21 clock gates behind the clock-gate wrapper hold
  1,282 register bits that the workload loads on few cycles, at their exact
  load conditions (the specification, section Clocks, resets and modes).
  The synthesized netlist is proved equal to release 1.0's RTL, cycle by
  cycle after reset. SRAM clocks stay ungated, since an idle SRAM edge costs
  only its clock pin's charge (power record).
- Floorplan (commits b844efa and cb72181): the west column stands 69.6 um
  off the core's west edge, the channels' spine ends and the two middle
  channels are held to 60% of the placer's density at global placement and
  legalised without the holds, placement is routability-driven, and nearby
  tied pins share tie cells (the specification, section Floorplan; record of
  the channels).
- Clock tree (commits b844efa and 300142b): the SRAM branch is planned from
  the floorplan, tree wires stay under 400 um, clock gates whose registers
  spread over 300 um are copied, and clock drivers are sized up where a pin
  reads over 0.2 ns on the global routes; the detour patch is gone (the
  specification, section Clock tree; clock tree record). The ECO stage
  picks its new registers' leaves by their clock edge (commit 7fdcdde).
- Hand-off findings of release 1.0: the integration notes are measured on
  the release 1.1 layout, the run records name the locked limits in words,
  the ci target names no tool, and the specification's Floorplan heading
  renders.

Figures
-------

Each revision's whole sign-off with ``--record`` on the build of commit
300142b (``runs/signoff.csv``), and the flow's own reports of that build:

==================================  ===========  ===========  ===========
Figure                              1.0 base     1.1 base     1.1 ECO
==================================  ===========  ===========  ===========
Power on the workload               76.3 mW      70.2 mW      70.3 mW
Setup slack, every mode and corner  0.807 ns     0.637 ns     0.414 ns
Hold slack, every mode and corner   0.110 ns     0.108 ns     0.111 ns
Static IR drop, worst rail          0.13%        0.18%        0.18%
Cells placed (``placed_cells``)     49,983       46,932       46,999
Cell area                           1.013 mm2    0.995 mm2    0.996 mm2
Tie cells                           3,995        1,984
Hold and delay cells                2,341        1,990
Clock buffers                       2,104        2,316
Clock pins over 0.25 ns (flow)      7            0            0
Global route, tightest area         124%         100%
(``make grt_check``)
North-west channel overflow         1,465        0
ECO cells added, removed, moved     117, 63, 0                130, 63, 1
==================================  ===========  ===========  ===========

Still open
----------

- The global route's tightest area, in the west corridor beside LB3, is at
  exactly 100% of what detailed routing can fill, with no margin, and a
  change of placement can move it by two or three points (record of the
  channels).
- The clock tree is deeper than in release 1.0 (register latency 2.84 ns
  at the slow corner against 1.91 ns), which the port budgets and the
  integration notes follow.
- The ECO's global route was not judged by ``make grt_check``. The
  stricter antenna deck (``make antenna_strict``) found no marker in either
  revision's GDS of the build of commit 300142b.
- Not run, as in release 1.0: the kit's extra DRC rules, density and fill,
  and DRC and LVS inside the SRAMs.

Release 1.0
===========

Release 1.0 of Kuduro-MCD, the microcrack detector block, delivers the base
revision ``kuduro_mcd`` and the ECO revision ``kuduro_mcd_eco``
(LINK_TWO_BIN), which is applied as a script on the base's routed database.
Both revisions are signed off at commit 37ef761: one clean ``make
signoff`` of that commit, with its default ``--release``, rebuilt both
revisions to GDS, gave SIGNOFF PASS for each under the release bars (30
checks on the base, 31 on the ECO, the comparison with the recorded figures
included), and passed the project's own checks (closure record, section
Final release run). The figures below were recorded by the second release
run, each revision's whole sign-off with ``--record`` on the clean build of
commit 32d36ec, whose layouts the final run rebuilt (closure record,
section Second release run; ``runs/signoff.csv``).

Figures
-------

==================================  ===================  ===================
Figure                              kuduro_mcd           kuduro_mcd_eco
==================================  ===================  ===================
Verdict, final release run          SIGNOFF PASS         SIGNOFF PASS
(``--release``)                     (30 checks)          (31 checks)
Setup slack, every mode and corner  0.807 ns             0.807 ns
Hold slack, every mode and corner   0.110 ns             0.110 ns
Static IR drop, worst rail          0.13%                0.13%
Power on the workload               76.3 mW              76.4 mW
Cells after synthesis               34,957               34,999
(``synth_cells``)
Cells placed (``placed_cells``)     49,983               50,037
ECO cells added, removed, moved                          117, 63, 0
``stream_cycles``                   78,108               78,108
``mask_latency_cycles``             10,588               10,588
Die                                 2,315.52 x 1,553.58  the same
                                    um
==================================  ===================  ===================

Delivered
---------

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL, frozen at 75df327,     ``rtl/``, with ``design.json``
changed once at b921f03
ECO change                  ``eco/kuduro_mcd_eco.patch``, applied by ``make
                            eco_rtl`` to a copy
Testbench and cases         ``tb/``, ``tests/cases/``, reference model in
                            ``model/``
Constraints                 ``constraints/``, func and shift modes
Flow                        ``flow/`` and ``tools/``, run by the Makefile
                            from synthesis to GDS, and the ECO's scripts
Sign-off configuration      ``signoff/``, one file for each revision
Databases and GDS           built from the checkout: ``make gds`` (base) and
                            ``make eco_route eco_gds`` (ECO)
Hand-off views              ``make views``: GDS, LEF abstract, Liberty at the
                            slow, typical and fast corners, netlist, SPEF, SDC
Documents                   ``doc/``: specification, interface (with the
                            register map of both revisions), design review,
                            integration notes
Run records                 ``runs/``
==========================  ==================================================

Databases, GDS, netlists, SPEF and logs are not in the repository. They are
rebuilt from it.

Signed off
----------

Both revisions: each one's whole sign-off passed every check that applies,
DRC on the kit's main rules and LVS included, with ``signoff/pending``
empty. The project's own checks passed on both: the scan shift simulation
of every chain, the four-state reset run of the RTL and the synthesized
netlist, the equivalence of the placed (base) and routed (ECO) netlists with
the RTL, and the Liberty views against flat routed timing (2.2 ps and
2.3 ps against 10 ps).

Not run
-------

- The kit's extra DRC rules, which the sign-off configuration leaves out as
  the release bars allow for a design of over 10,000 cells.
- The density and fill checks; the block carries no metal fill.
- DRC and LVS inside the SRAMs, which are black boxes to both.

The kit's antenna deck made stricter (``make antenna_strict``) found no
marker on either revision's GDS of the second release run.

Known weaknesses
----------------

- The fast Liberty views of the SRAMs are characterised at -55 C against the
  cells' -40 C, so fast-corner figures that include an SRAM arc are
  estimates, and the block's fast view mixes the two temperatures.
- Hold at the fast corner has 0.110 ns of slack on the base.
- The flow now extracts each corner as sign-off does, and reads the worst
  100 endpoints within 6 ps (setup) and 23 ps (hold) of sign-off
  (correlation record); its routed margins are 0.1 ns.
- Inside the clock tree, seven clock buffer inputs read up to 0.34 ns at
  the slow corner in the flow's own routed report, over the 0.25 ns clock
  transition limit of the constraints; sign-off's electrical check reads
  them within 0.59 ns, the limit that it holds clock pins to.
- The north-west channel between two facing line buffers is the most
  crowded of the global route (1,540 tracks of horizontal overflow, which
  detailed routing resolves), and clock wires that global routing sends round
  a macro column get buffers on their way after the tree is built
  (closure record, runs H and I).
- Bus bits are not in index order at the pins, and ``mask_label`` and
  ``rec_data`` are spread over the three free stretches of the east edge
  (integration notes, section Pins).
- The SRAMs' BIST ports are tied off, so the memories are tested only
  through the data path, and scan does not reach them.
- A scan capture cycle (``scan_mode`` 1, ``scan_en`` 0) is not a mode of its
  own in the constraints, and its paths are timed only as functional paths.
- The cell limit of the sign-off configuration is a ceiling of 64,000, twice
  the planned 32,000, as the design review's finding R12 left it. The
  planned size is held by the sizing parameter and the fixed outline.
- The test of the record link's tile record beside the readout depends on a
  stall of 85 or 86 cycles. A change to the readout's pace can move that
  window, and the mutant check will then report the mutant again.
- The testbench compares the frame records' order and contents, not the
  cycle in which they leave. The frame records' timing bench (``make
  record_timing``) checks the bound on the frame record of a frame aborted
  in its first row (the specification, section Protocol errors) on its own
  cases only: a frame after a good frame, a burst 2 cycles apart and one
  alone at the end, with the link free (65 cycles to spare on the block and
  on the derivative).
- The testbench stops 1,000 cycles after the last expected record, so an
  extra record later than that, such as a repeated frame record five line
  periods on, would not be seen in its runs. The timing bench watches six
  line periods after its own last record.
- On two layouts that were replaced (the grade's first layout of this
  release, at commit 3093cb6, and a derivative layout with the corridor's
  top at 45%),
  sign-off's extraction left one pin of a spare tie net on a node of its
  own, where the router's extraction and ``make opens`` join every net.
  The released layouts are not affected, but the fault of the sign-off
  command can return on any new layout.
- The model predicts no record losses. The ``ends`` run's generator sets its
  two dropped tile records itself, from a stall whose outcome rests on the
  record FIFO's own rules: 16 beats besides the link's output register, and
  the linker taken while at most 13 wait.
- The specification does not say at which pixel a first row longer than the
  grid's width is flagged in a frame that starts on the grid: the block
  flags it at its ``pix_eol`` or at pixel 2,049 (4,097 on the derivative).
  No run covers it.
- The case generators write the case files before they report a failed
  check (they exit with 1), and they do not say which check failed.

Listed misses
-------------

============================================  ==============================================
Miss                                          State
============================================  ==============================================
Linker loop proofs                            three plain sequential miters undecided;
                                              since release 1.4 the same changes are
                                              proved with relations (linker loop record)
Base run ``regs`` at both ``clk_reg``         fail on the ECO RTL in both simulators,
phases, on the patched RTL                    because the base trace expects CONTROL to
(``make eco_base_sim``)                       read 0; ``two_bin_regs`` covers the ECO
Mutant 109 (``u_records.record_loss_q``       survives; no input sequence in functional
never reset), 107 up to release 1.5           mode shows it at an output
``backtoback`` run                            60,188 trace cycles until release 1.5, over
                                              the 50,000 allowed; 46,364 since
Frame aborted in its first row                no frame record on the block, its grade and
                                              their revisions, and repeated or lost ones
                                              on the derivative, up to release 1.5
Register file unit bench                      failed 169 of 5,250 checks on the
(``tb/unit/regs_tb.sv``)                      thresholds' first reset values up to
                                              release 1.5; passes since, in CI
Derivative mutant 109                         survives, as on the block (108 in release
(``u_records.record_loss_q`` never reset)     1.5); the derivative's runs catch the other
                                              29 and 19
============================================  ==============================================

The first release run (commit 0616350) left the base SIGNOFF OPEN on one
clock pin and the ECO revision failing on its netlist edit; both causes are
mended and recorded in the closure record (runs H and I, and the ECO's edit
on the release base).
