===========================================
First global route of the real netlist
===========================================

Commit 6ff2d15, outline at 56% starting utilization (2,205 x 1,478 um core),
clock tree with the early SRAM branch (setup 0.058 ns, hold 0.100 ns after
the tree). The global router was judged before any detailed routing.

Planned adjustments
===================

With 0.65 kept back on Metal2, 0.5 on Metal3 and 0.15 above, the router ended
far over capacity::

   Metal2          122216        155359          127.12%
   Metal3          208467        236671          113.53%
   [INFO GRT-9011] Tightest area (1800.0, 792.0) (1828.8, 820.8) um: 2167% of what
   detailed routing can fill; 44.6% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 8955683 um

Lower adjustments
=================

With 0.3 on Metal2 and Metal3 and 0.1 above, every layer had room on
average (Metal3 86%, the others under 70%), yet the overflow barely fell,
because it is not spread over the die. By floorplan zone (tracks of
overflow):

==================  ===========  ===========  ===========  ===========
Zone                Horizontal   Horizontal   Vertical     Vertical
                    0.65 / 0.5   0.3 / 0.3    0.65 / 0.5   0.3 / 0.3
==================  ===========  ===========  ===========  ===========
over the macros     8,075        6,910        99,322       99,821
spine               67,316       45,642       8,897        1,920
segment channel     7,866        4,876        1,191        225
east channel 0      8,285        5,267        354          26
east channel 1      2,909        1,816        8            0
west channels       4,330        2,158        37           3
==================  ===========  ===========  ===========  ===========

All of the vertical overflow lies over the east column, from y = 300 to
1,200 um, where LINK, LB6, LB7 and NMS0 leave no vertical track at all. Nets
between the east column's three pin channels (NMS rows, LB6 and LB7, LINK)
and the linker cross those macros on the straight line, because the spine,
their only way round, is itself 45,000 tracks over on its horizontal layers.
The hottest gcells lie along LB6's pin edge (y = 792 um).

The route cannot converge from here, so detailed routing of this outline
was not started as a deciding run.

Larger outline
==============

At 45% starting utilization (2,301 x 1,535 um) the overflow fell to 115,438
tracks, 69,778 of them still vertical over the east column, and 35% of the
die stayed over capacity. Area alone does not mend it.

Cause and fix
=============

The unit regions were fences. The linker, statistics and records sat in
strips along the spine and the window logic in four channels, so legalization
moved cells 39 um on average and 905 um at most, and the wire doubled. With
the regions kept as a plan and a check but no longer fenced, the same netlist
placed with 2.45 m of half-perimeter wire in place of 5.6 m:

============================  ===============  ===============
Figure                        Fenced           Not fenced
============================  ===============  ===============
Placed WNS (ns)               -5.197           -1.060
Legalization, mean move (um)  38.8             3.1
Clock skew, slow (ns)         1.54             0.29
Global route wire (m)         8.96             3.68
Overflow (tracks)             246,756          8,381
Die above capacity            44.6%            1.6%
============================  ===============  ===============

The 8,381 tracks are over the adjusted capacity only: every gcell edge still
has free tracks, and the tightest spot is the pixel input pins at the west
edge (135%). Detailed routing then finished in 26 s with no violation.
Region densities at global placement are 55.7% to 61.2%, within the plan's
65%.
