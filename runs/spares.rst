===========
Spare cells
===========

Release 1.2 adds spare gates and spare scan flops to the base, so that a late
change of function can be made in metal alone. The plan (mix, groups and
reach) is in the specification, section Spare cells, and the placement
stage inserts the spares by ``flow/spares.tcl`` after the first global
placement. ``runs/spares.png`` (``make spares_picture``) shows them on the
release layout: spare gates in red, spare flops in blue, standard cells in
light grey and the SRAMs in dark grey.

.. image:: spares.png

The figures below compare the release 1.1 base (commit e12fc17, rebuilt from
a clean export, which gave the release's own layout again: 2,316 clock
buffers and 243,982 um of clock wire), the first spare plan of release 1.2
(commit 9498e43), the spare plan with drive (the record runs of commit
018a511) and the release's plan, which adds a group at the linker's east end
(the record runs of the flow of commit 63ce869, in ``runs/signoff.csv`` at
commit 969a825).

Count, area and power
=====================

===================================  ===============  ===============  ===============  ===============
Figure                               Release 1.1      First plan       Plan with drive  Release
===================================  ===============  ===============  ===============  ===============
Spare gates                          0                1,015            1,477            1,533
Spare scan flops                     0                68               69               69
Spare cell area                      0                14,169 um2       21,479 um2       22,172 um2
Cell area (sign-off)                 0.995 mm2        1.007 mm2        1.014 mm2        1.025 mm2
Placed cells (sign-off)              46,932           47,668           48,159           48,821
Power on the workload (sign-off)     70.162 mW        71.356 mW        71.383 mW        71.466 mW
Clock power (sign-off)               not kept         not kept         12.26 mW         12.36 mW
Spare flops' own power               0                0.349 mW         0.355 mW         0.354 mW
Spare gates' own power               0                0.0001 mW        0.0003 mW        0.0003 mW
Register clock latency (sign-off)    2.84 ns          2.18 ns          2.17 ns          2.16 ns
Latest register clock, slow          3.18 ns          2.41 ns          2.47 ns          2.38 ns
(``make clock_figures``)
Clock pins over 0.25 ns (worst)      none             none (0.199)     none (0.174)     none (0.183)
Setup and hold slack (sign-off)      0.637, 0.108 ns  0.718, 0.108 ns  0.591, 0.120 ns  0.700, 0.126 ns
===================================  ===============  ===============  ===============  ===============

The spare gates' inputs are tied and their outputs open, so they draw only
leakage. The spare flops are clocked on every cycle and take 0.355 mW,
sign-off's power of the instances named ``spare_*``. The first plan's rise
of 1.19 mW over release 1.1 is mostly the clock tree's: 68 more sinks and,
since this release, a trunk of sg13g2_buf_8 and sg13g2_buf_16 only (the
specification, section Clock tree). That trunk took the registers' latency
at the slow corner from 2.84 to 2.18 ns in sign-off's figure. The plan with
drive adds 462 gates: 430 strong buffers (13 x 24 in the linker groups, 24
in the qualification group, 8 at the register file and 86 on the grid) and
the qualification group's 32 other gates, for 7,310 um2 and 0.03 mW more.
The release's east group adds 56 gates (24 of them strong buffers) and no
flop, for 693 um2. The cell area rose by 0.011 mm2 against the plan with
drive, and the rest of the rise is cells that the repair and tree steps
added on the new placement (not broken down).

Density by region
=================

Density of each region at global placement (``make check_floorplan``; the
floorplan check leaves the spares out of its own figure since this release,
and the first plan's third column counts them in):

===========  ===========  ===========  ===========  ===============  ========
Region       Release 1.1  First plan   First plan,  Plan with drive  Release
                                       spares in
===========  ===========  ===========  ===========  ===============  ========
u_pixin      63.4%        64.4%        65.4%        63.8%            63.8%
u_window     41.4%        40.9%        43.4%        40.8%            41.0%
u_nms        53.8%        53.6%        55.7%        53.7%            53.5%
u_linker     58.6%        57.8%        60.4%        57.5%            57.4%
u_stats      64.2%        64.1%        65.4%        63.8%            64.7%
u_records    64.0%        64.6%        65.7%        64.7%            64.4%
spine        64.0%        64.1%        65.4%        64.1%            64.1%
===========  ===========  ===========  ===========  ===============  ========

Utilization over the core less the macros went from 60.2% (release 1.1) to
61.3% with the first plan and 61.8% with the plan with drive and with the
release's plan, spares counted.

Global route
============

``make grt_check`` routes the final placement afresh and compares each area
with what detailed routing can fill. The flow's own global route reports
overflow into the routing reserve by zone (``congestion_by_zone.txt``).

======================================  ====================  ====================  ====================  ====================
Figure                                  Release 1.1           First plan            Plan with drive       Release
======================================  ====================  ====================  ====================  ====================
Base, tightest area                     100%                  99%                   97%                   99%
                                        (43.2, 892.8) um      (43.2, 878.4) um      (28.8, 892.8) um      (28.8, 950.4) um
Base, share of the die above 100%       0.0%                  0.0%                  0.0%                  0.0%
Base, tracks into the reserve           256                   147                   188                   155
ECO revision, tightest area             103%, 0.1% above      98%, none above       100%, none above      98%, none above
(``make eco_grt_check``)                (1814.4, 1267.2) um   (43.2, 878.4) um      (1771.2, 1267.2) um   (1771.2, 1267.2) um
ECO revision, tracks into the reserve   592                   184                   288                   169
Flow's route, segment channel           50 gcells, 63         26 gcells, 31         83 gcells, 142        68 gcells, 91
(horizontal overflow into the reserve)  tracks                tracks                tracks                tracks
Flow's route, west channel 1            31 gcells, 54         31 gcells, 52         38 gcells, 58         26 gcells, 33
======================================  ====================  ====================  ====================  ====================

The release 1.1 ECO figure is from the same check run on that release's ECO
layout, rebuilt from the clean export of e12fc17; release 1.1 had not
judged it, and it was over capacity in the segment channel under SEG1.

With the first plan the tightest area of both revisions was in the west
corridor beside LB3. With the plan with drive the base's still is, and the
ECO revision's is in the segment channel under SEG1, at 100%: the strong
buffers of the linker's groups take room there, and the flow's own route
puts 142 tracks of the channel's horizontal traffic into the reserve,
against 31. With the release's plan the ECO revision's tightest area is
at the same place, at 98%, and the channel's overflow into the reserve is
91 tracks. Nothing is above what detailed routing can fill, and every
layout routes with no violation.

Runs that decided the plan
==========================

Each row is a base built to GDS with its ECO revision, ``make grt_check`` on
both, and ``make clock_figures``. The metal-only revision's timing on these
bases is in its own run record.

===  ============================================  =========  =========  ==========  =========
Run  Spare plan                                    Base grt   ECO grt    Latest      Clock pins
                                                                         register    over
                                                                         clock,      0.25 ns
                                                                         slow
===  ============================================  =========  =========  ==========  =========
S1   13 linker groups of 24 gates on a 200 um      96%        not run    2.82 ns     none
     grid, 43 grid groups, tree builder's trunk
S2   as S1, linker channel's groups at 100 um      98%        not run    3.43 ns     none
     (20 linker groups)
S3   as S2, strong trunk                           97%        102%,      2.85 ns     none
                                                              0.1%
                                                              above
S4   as S1, strong trunk                           98%        99%        2.66 ns     none
S5   as S4, every other linker flop on the pixel   99%        100%       not kept    none
     reset
S6   as S5, linker groups of 32 gates (8 NAND2,    99%        98%        2.41 ns     none
     5 AOI22, 2 OAI21, 2 NOR3, 2 XOR2)
S7   as S6, with six gates beside each of the 11   99%        98%        2.49 ns     none
     stage 2 registers of the qualification
S8   as S6, x2 NAND2, NOR2 and AOI21, 24 strong    97%        100%       2.47 ns     none
     buffers a linker group, a qualification
     group, LINK's free outputs reserved (commit
     97d77d6)
S9   as S8, a group of the linker's gates and 24   99%        98%        2.38 ns     none
     strong buffers at the segment channel's east
     end (commit 63ce869, the release)
===  ============================================  =========  =========  ==========  =========

S2's tree had one more level than S1's (depth 15 to 18 against 14 to 17),
and the latest register's clock came 0.61 ns later, though the two
placements differ only in seven spare groups. With the trunk held to
sg13g2_buf_8 and sg13g2_buf_16 the tree builder's latency on S2's
placement fell from 3.32 to 2.71 ns, and on S1's from 2.77 to 2.54 ns,
which made the strong trunk part of the flow (S3 on).

S3 shows that spares packed into the linker's channel take the tracks that
the ECO revision's new nets need there: the fresh global route of its ECO
layout reached 102% under SEG1 at (1771, 1296) um, and 99% with the spare
gates taken out of the same layout. The plan therefore keeps 200 um along
the channel. S5 and S6 come from the metal-only revision's failing paths
(its run record). S7 put spares beside the stage 2 registers, but the
revision's setup came out 0.93 ns worse than S6's, within the spread that
the router's detours give, so the first release run kept S6, the layout of
9498e43. S8 is the plan with drive, set from the metal-only revision's
failing paths (attempts 11 to 23 of its record). S9 adds the east group
for the two base gates whose new loads had no strong buffer within reach
(attempts 24 and 25), and is the release layout.

Not run here: the kit's extra DRC rules and density fill, as in release
1.1.
