=====================================
Channels and corridor (release 1.1)
=====================================

In the release 1.0 layout the global route overflowed most in the north-west
channel, between LB4 and LB5 (1,465 horizontal tracks over 417 gcells, against
the route's adjusted capacity), and its tightest spot lay in the 10 um between
the west column and the die's edge::

   [INFO GRT-9011] Tightest area (0.0, 1209.6) (28.8, 1238.4) um: 124% of what
   detailed routing can fill; 0.7% of the die is above 100%.

Two things met in that channel. Both line buffers' pins face it (128 data pins
each, spread over the macro's full 784 um), and every one of those wires runs
to the window tile at the channel's spine end. The linker's merge registers
(240 cells) and tile counters (68) had also spread into it, west along the
same height as the segment channel. And with no way between the west channels
but the spine or the die's edge, the router sent wires between channels,
clock nets among them, up the 10 um strip at the edge, which is why clock
wires ran round the column.

Runs
====

All runs below use the RTL with the new clock gates (commit 03349ea), the
shared tie cells and the planned SRAM branch, and are judged at global route
(``make grt``). Overflow is against the route's adjusted capacity, in tracks;
the tightest area and the share of the die above 100% are the router's own
measure of what detailed routing can fill. Runs 39 to 49 of the runs table.

===  =====================================  ========  ==========  ===========  ==============  ========  ==========  ==========  =======
Run  Floorplan and placement                Overflow  NW channel  W channel 1  Edge, macros V  Tightest  Above 100%  Setup (ns)  Detours
===  =====================================  ========  ==========  ===========  ==============  ========  ==========  ==========  =======
39   release 1.0 floorplan                  6,167     1,992       1,236        952, 297        131%      1.4%        0.592       3
40   west column 30 um off the edge         3,737     169         341          658, 1,421      115%      0.4%        0.672       0
41   as 40, east column 30 um off its edge  10,168    730         371          1,237, 2,625    116%      1.7%        0.318       2
42   both columns 40 um off their edges     6,761     554         252          482, 592        116%      1.3%        0.446       0
43   as 40, routability-driven placement    3,857     270         379          526, 1,323      118%      0.6%        0.745       0
44   west column 50 um off, routability     2,024     4           954          290, 27         111%      0.6%        0.796       2
45   as 43, LB6/LB7 channel 118 um high     26,217    385         52           1,399, 13,298   182%      5.4%        0.430       3
46   as 44, tree wires under 400 um         3,128     24          1,212        201, 63         113%      0.6%        0.717       0
47   as 46, west column 70 um off           2,344     5           1,182        62, 22          113%      0.8%        0.752       0
48   as 46, channel ends at 40%, gate span  3,237     0           426          466, 1,509      117%      0.5%        0.488       0
49   as 47, channel ends at 40%, gate span  2,196     0           1,205        112, 14         113%      0.6%        0.696       0
===  =====================================  ========  ==========  ===========  ==============  ========  ==========  ==========  =======

Moving the west column off the die's edge (run 40) cleared the north-west
channel and the clock detours at once: the wires between the west channels
took the corridor, and the channel no longer carried them or the linker's
spill. The east column took no gain from the same change (runs 41 and 42),
because its channels' traffic goes to the spine, not between them, and the
spine lost the width. A taller channel for LB6 and LB7, taken from the
strip below the east column (run 45), pushed the statistics and record logic
into the NMS channel and over the macros. Runs 46 to 49 carry the clock
tree's own limits (see the clock tree record), which changed the placement
little.

Earlier trials on the working tree, while the gates were being written,
widened the north-west channel to 128 um by taking 75 um from the pixel input
strip, and blocked the die's edge for wires. The wide channel drew in 549
linker cells and 1,588 other cells and overflowed by 1,906 tracks. Blocking
the edge moved its wires into the channels (11,976 tracks in all). Fencing the
east units' registers near their planned regions was refused by the placer,
whose regions then left the rest of the core at 111% utilization (GPL-0301).

Fix
===

Run 49 is the release 1.1 floorplan: the west column 69.6 um off the core's
west edge, the last 200 um of each channel at its spine end held to 40% cell
density, routability-driven placement, and the clock tree's limits. Its base
layout (``make gds`` of the release commit) gave the same global route:

==========================  ===========  ===========
Figure                      Release 1.0  Release 1.1
==========================  ===========  ===========
Overflow (tracks)           4,390        2,293
North-west channel          1,465        0
West channel 1              527          1,205
Die edge, over macros (V)   1,322        112, 14
Tightest area               124%         112%
Die above 100%              0.7%         0.6%
Clock detour buffers        6            0
==========================  ===========  ===========

``make grt_check`` routes the final placement afresh with the route's own
settings and fails while any area is above what detailed routing can fill.
It still fails on release 1.1 (112% at the mouth of the channel of LB6 and
LB7, 0.6% of the die), so the global route is not yet within its real
capacity everywhere; the channel of LB2 and LB3 now takes most of the
overflow into the routing reserve. Detailed routing finished with no
violation. A log over capacity (``tests/cases/grt_check``) makes the check
fail, as ``make grt_check_fault`` shows in CI.

Channel ends after legalisation
===============================

A map of cell density along each channel of the release 1.1 base showed
that the held channel ends were not at 40% but empty. Global placement had
left them at 17 to 25%, and legalisation, which takes a partial blockage
for a keep-out, moved every cell out of them and packed the first 50 to
100 um past each blockage to 80 to 89%. The tightest area of the route lay
just past the end of the LB6/LB7 blockage (x = 1,716 um), and the channel of
LB2 and LB3 carried most of the overflow into the reserve.

Density in percent along the LB6/LB7 channel from its spine end, in 50 um
steps, after legalisation::

   release 1.1    0   0   0   0  79  85  76  77  65  60  63  66  66  64  61  50
   run 55        36  38  34  44  39  39  39  38  33  40  40  38  36  38  39  31

With the partial blockages removed after global placement (run 52), the
channel ends kept 20 to 35% and the channels about 60% beyond them. The
tightest area fell to 108% and moved to the channel of LB2 and LB3. Ends
held to 60% at global placement (run 53) gave 104%. The two middle
channels, between LB2 and LB3 and between LB6 and LB7, then stood out. At
the same area density they carried 265 and 279 nets past their spine ends,
against 157 to 175 for the outer channels, because the spine's Hessian,
ridge and NMS logic and the linker's readout spilled into them (about 600
spine cells in the west one and 400 linker and statistics cells in the east
one). Holding both middle channels to 60% along their whole length at global
placement (run 55) moved that logic to the spine and the outer channels,
which had no overflow. A 70% hold (run 54) left the segment channel at
101%.

===  ========================================  ========  ========  ==========  ==========
Run  Placement                                 Overflow  Tightest  Above 100%  Setup (ns)
===  ========================================  ========  ========  ==========  ==========
52   as 49, blockages out before legalising    1,362     108%      0.2%        0.750
53   as 52, channel ends at 60%                1,327     104%      0.2%        0.597
54   as 53, middle channels at 70%             391       101%      0.0%        0.579
55   as 53, middle channels at 60%             244       100%      0.0%        0.683
===  ========================================  ========  ========  ==========  ==========

Overflow is the route stage's, into the reserve of the layer adjustments;
the tightest area and the share above 100% are those of ``make grt_check``.
Run 55 is the release floorplan. Its fresh global route has no area above
what detailed routing can fill, so ``make grt_check`` passes, with the
tightest area at exactly 100% in the west corridor beside LB3 and 327 tracks
of overflow into the reserve. That leaves no margin, and a change of
placement can move it by two or three points either way (runs with a
held corridor or a segment channel hold moved the tightest area between
98 and 105% in trial placements before clock tree synthesis, and were not
taken).
