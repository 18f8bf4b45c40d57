=====================================
Derivative with 4,096-pixel lines
=====================================

.. image:: derivative_4096.png
   :width: 600

``kuduro_mcd_4096`` is built by ``make LINE=4096`` from ``design_4096.json``,
which lists the 4,096-pixel line package and the 1024x64 wrapper in place of
the block's. The picture is the routed layout of commit adc096c (``make
picture LINE=4096``).

RTL and netlists
================

The block's RTL takes the line width from its line package. At 2,048 pixels
the synthesized netlists of the block, its 135 MHz grade and the ECO's
patched RTL are byte for byte those of the release 1.4 run, and ``make
released_netlist`` synthesizes commit 53e483a by its own flow and compares
(it fails against release 1.0's RTL, as it must). The block rebuilt by the
flow at commit 1c2204a gives the release 1.4 run's floorplan, placed,
clock tree, global route and routed DEF, byte for byte.

============================ ============ ============ ==========================
Synthesis                    Cells        Logic cells  Note
============================ ============ ============ ==========================
Block (release 1.4)          34,231       32,868       the specification's count
Derivative, first synthesis  35,221       33,841       commit d642c22
Derivative, frozen RTL       35,394       34,058       commit d6008d7
============================ ============ ============ ==========================

The cell counts leave out the 13 macros, and the logic cells leave out
buffers and ties. The frozen derivative is 34,058 logic cells against the
estimate of 35,000. The doubled tile counters take 0.053 mm2 more than the
block's statistics, and the standard cells after scan insertion are
0.930 mm2 against the block's 0.873 mm2.

Two RTL changes followed the first synthesis, both on the derivative alone.
LB4 and LB6 are packed again from the pixel streams of LB3 and LB5, so 16
wires rather than a 64-bit word cross the spine and the back of LB4. A frame
aborted in its first row sends its frame record. The derivative's runs
``wide_ends`` and ``wide_widths`` found that the RTL sends none, on every
level, where the specification and the model send one with the abort flag.
The released levels keep their behaviour (section Open below).

Floorplan
=========

Every run below is the flow from synthesis to global route on the
derivative's netlist, 4 threads, with the specification's three-column
arrangement. "Over" is the flow's global route in tracks over the
router's reserve, summed over the zones (``grt/congestion_by_zone.txt``).
"Fresh route" is ``make grt_check``: the tightest area against what
detailed routing can fill, which passes at 100% or less.

====  =================================  ======  =======  ======  ===========  =====================
Run   Change                             Util.   Spine    Over    Fresh route  Tightest place
                                                 (um)     (tr.)
====  =================================  ======  =======  ======  ===========  =====================
1     NMS pair on the south edge,        56.0%   248      2,504   136%         corridor by LINK
      75 um channels, 40 um corridor,
      west corridor 50 um
2     80 um pair channels, 100 um        55.6%   185      698
      corridor, west corridor 40 um
3     2, channel bodies at 60%           55.6%   185      640     109%         east edge by NMS0
4     3, segment channel 90 um           54.0%   185      740
5     3, mouths at 45%                   55.6%   185      1,027
6     3, LINK on the NMS pair, linker    55.6%   185      9,396                corridor, 6,155
      band between it and the tables                                           vertical
7     3, corridor 125 um                 55.6%   160      763
8     3, tables from the spine           55.6%   185      1,885
9     3, east corridor 40 um             53.3%   185      255     106%         spine by LB3's channel
10    3, east corridor 20 um, west 30    55.1%   185      791     102%         west edge
11    3, east corridor 20 um,            55.1%   175      470     105%         spine top, linker
      spine 175 um                                                             merge logic
12    11, segment channel at 60% with    55.1%   175      983     107%         spine top
      the spine's corner
13    west column on the south edge,     55.1%   175      412     105%         corridor by LINK
      east corridor 20 um
14    13 with no east corridor,          55.1%   195      96      103%         corridor by LINK
      spine 195 um
15    14, corridor 110 um, spine 185 um  55.1%   185      79      99%          spine's west edge
====  =================================  ======  =======  ======  ===========  =====================

Run 1 is the floorplan at 56%. Its corridor of 40 um between the centre and
east columns took every north-south wire of the east side: the linker's to
the record FIFO and the mask pins, round LINK, and the candidate stream from
NMS, round NMS0 (1,555 vertical tracks over the reserve there alone). Over
the macros only Metal5, which runs east-west, is free, so no other path
exists. Runs 2 to 8 widen the corridor at the spine's cost. Run 6 moved LINK
down onto the NMS pair to give the linker a band between its three SRAMs, and
was the worst, because the statistics and NMS then reached the band only
through the corridor.

The congestion maps of runs 3 and 11 put the last hot spots on the linker.
Its merge-apply logic (``apply_todo``, ``apply_same`` and the pending
winners) spilled out of the segment channel into the spine's top corner,
where the window's taps of LB2 and LB3 met the spine. Run 13 stands the
west column on the south edge, so that its channels meet the spine at the
heights of the centre column's channels and the pixel input takes the
strip at the top. That moved the window's mouths away from the linker's
spill and made every tap and stream cross the spine in a straight line.
Run 15 is the floorplan in the Makefile. It passes the fresh route at 99%,
and the flow's route leaves 79 tracks over the reserve, 62 of them
horizontal in the segment channel.

The outline is the least that the columns and these widths allow:
2,689.92 x 1,818.18 um of core at 55.1% starting utilization, against 56%.
Holding 56% needs 30 um less width, which runs 1, 10 and 12 show to be
where the corridor or the spine no longer routes.

Layout
======

The build of commit adc096c (``make gds LINE=4096``, 8 threads, 2 min 36 s
from synthesis to GDS):

================================== =============
Figure                             Value
================================== =============
Global route, over the reserve     48 tracks
Detailed route violations          0
Setup, slow corner (flow's RC)     +0.444 ns
Hold, fast corner (flow's RC)      +0.132 ns
Hold, slow corner                  +0.401 ns
================================== =============

Sign-off
========

The whole sign-off of that build with ``--record`` (commit 99567d4) gives
SIGNOFF PASS, 29 checks passed::

   figures: bench_stream_cycles=1.5388e+05 bench_mask_latency_cycles=20828 synth_cells=35394
   die_area_um2=4.9889e+06 power_mw=80.681 setup_slack_ns=0.44438 hold_slack_ns=0.13081
   SIGNOFF PASS kuduro_mcd_4096: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== =======================================
Figure                             Value
================================== =======================================
Setup, worst mode and corner       0.444 ns (func, slow)
Hold, worst mode and corner        0.131 ns (func, fast)
Power on ``+test=wide_workload``   80.68 mW against 84.0 mW
IR drop                            1.75%
Line and branch coverage           97.5%, 95.4% (98.1%, 97.0% on twelve runs)
Mutants caught                     28 of 30, 18 of 20 (30, 19 on twelve runs)
Clock pins over 0.25 ns (flow)     none, worst 0.199 ns
Fresh global route                 tightest 94%, none above
Stricter antenna deck              0 markers in 31 rule categories
Hand-off views against flat timing within 0.010 ns at every corner
Scan shift                         8 chains, 6,272 cycles
Four-state reset                   RTL, synthesized and routed netlists
Equivalence, placed netlist        EQUIVALENT
================================== =======================================

In that run the mutants 7 (``u_regs.done`` stuck at 0 in the pending
request's logic), 18 (``tile_next`` stuck at 1 in the record FIFO's ready),
90 (``u_linker.label_loss`` stuck at 0: no derivative run refused a label)
and 108 (``u_records.record_loss_q`` never reset, the block's mutant 107)
survived. The block's runs catch the first three on the block, and the
derivative's runs were given better tests. ``wide_ends`` now has a STATUS
clear served just before its protocol error, which catches 7. A twelfth run,
``wide_losses``, refuses 124 labels beyond x = 2,048 on a 2,560-pixel frame,
which catches 90, and stalls the record link for 88 cycles at the start of
its readout, so that the last label record meets a tile record, which
catches 18. That stall hits a window of two cycles in the readout's timing,
which the model leaves out, so a change of that timing would let 18 survive
again. Sign-off's function checks on the twelve runs::

   PASS  coverage     3 of 3 items passed, 84 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 378 s
           note: survivor 108 (control): rtl/records.sv:122: u_records.record_loss_q is never reset

Lines 98.1% and branches 97.0%, mutants 30 of 30 and 19 of 20. Mutant 108
removes the reset of a register that loads 0 on every clock edge while the
block is held in reset, so no functional input shows it.

By unit, with each unit's SRAMs, the window takes 28.0 mW, the
Hessian 21.1 mW, NMS 9.1 mW, the linker 8.6 mW and the clock tree's upper
levels 6.4 mW (``make power_breakdown LINE=4096``).
