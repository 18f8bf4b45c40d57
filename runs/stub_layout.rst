=====================================
Layout stages on the stub netlist
=====================================

The clock tree, global route and detailed route stages were first run on the
stub netlist (28,212 cells, 5,823 registers, all 13 macros), which stands in
for the block with the real port list and macro names but random logic. Its
figures judge the scripts, not the floorplan.

Clock tree
==========

The reset and scan-enable nets had been buffered by placement repair as
chains of up to 16 small buffers, which left the reset's recovery path with
0.55 ns of slack through 15 buffers::

   0.876    3.914 ^ load_slew52877/X (sg13g2_buf_1)
   1.106    5.020 ^ load_slew52878/X (sg13g2_buf_1)
   0.895    5.915 ^ load_slew52880/X (sg13g2_buf_1)

The stage takes those 1,033 and 1,034 buffers out and builds a tree of at
most eight loads a buffer on each net (681 buffers in five levels for the
reset, 836 for scan_en). The clock tree with seven sinks a leaf then gave:

=========================  ============  ============
Figure                     slow          fast
=========================  ============  ============
clk_pix latency (ns)       1.73 - 2.49   0.81 - 1.25
clk_pix skew (ns)          0.76          0.44
worst setup slack (ns)     0.269         2.705
worst hold slack (ns)      0.142         0.083
=========================  ============  ============

Every clk_pix leaf in u_linker had seven loads or fewer.

Global route
============

With the planned capacity adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above) and signals on Metal1 to Metal5, the global router ended with 91,752
tracks of overflow and 131% use of Metal1. Signals now start on Metal2, with
Metal1 left to pin access. The stub still overflowed by about 100,000 tracks,
spread over the spine, every channel and the macros' Metal5, because its
random logic asks for 6.6 m of wire where the placement's estimate was 4.3 m.

Detailed route
==============

The detailed router started from that global route with 207,000 violations
and was stopped after six minutes, in its second pass, with 217,000. It
could not converge from such a global route, so no routed figures exist for
the stub; the stage's write and extraction steps were first run on the real
netlist.
