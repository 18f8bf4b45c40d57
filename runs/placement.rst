========================================
First placements of the real netlist
========================================

Regions too small
=================

The first floorplan of the real netlist stopped global placement::

   [INFO LPN-0111] In region u_linker: the cells, with padding, take 178767.40 um^2, and the rows
   have 127499.78 um^2 beside taps, fixed cells and blockages: 51267.61 um^2 are lacking
   [ERROR GPL-0301] Utilization 140.210 % exceeds 100% in region u_linker.

The linker holds 0.18 mm2 of cells, a quarter of the block, and its home, the
71 um segment channel, holds 0.1 mm2. The floorplan script sized the spine
strip that takes the rest on the channel's height alone, which put the strip
outside the core. Strips are now 600 um tall, grown down from a channel at
the spine's top, and stack only on strips that share their rows. The same
netlist also failed to match LB1 to LB7, whose names come from a generate
loop with escaped brackets.

Placed timing
=============

Placement repairs slew, capacitance and fanout but not timing, so its figures
come before any sizing for speed. On commit 6ff2d15 (33,000 cells after scan
insertion, 8,126 registers):

===================================================  ========  =====  ========
Worst placed paths (slow corner, ideal clocks)        Slack    Cells   Unit
===================================================  ========  =====  ========
u_segment.acc_label[7] to u_segment.write_data[25]    -5.197    22     u_linker
u_segment.acc_label[7] to u_segment.write_data[27]    -5.192    23     u_linker
u_pixin.column[11] to u_pixin.width_last[7]           -4.842    22     u_pixin
===================================================  ========  =====  ========

TNS was -559 ns and the worst hold slack -0.732 ns. The paths are slow mainly
through single-strength gates driving far loads (up to 1.9 ns in one
a221oi_1), which timing repair sizes. After the clock tree and repair the
same netlist had 0.058 ns of setup slack (see the clock tree record), so
placed figures before repair are not the measure of the RTL.

Without fences (see the global route record) the same netlist placed at
-1.059 ns, TNS -50.2 ns:

===================================================  ========  =====  ========
Worst placed paths, no fences                        Slack     Cells  Unit
===================================================  ========  =====  ========
u_pixin.lead[0] to LB3's addr_q[4]                   -1.059    19     u_window
u_linker.s3_up_label[8] to u_linker.s4_redirect[7]   -1.053    21     u_linker
===================================================  ========  =====  ========

The clock tree stage's repair takes this to 0.784 ns of slack.

The reset's recovery paths had -0.81 ns through repair's buffer chains.
Placement now builds balanced trees on the synchronised reset and on
scan_en before repair, and the worst recovery slack is 1.46 ns.

Utilization
===========

The scan netlist fills 54.8% of the core minus the macros. Tie buffers
(3,732, behind the two tie cells that hold every flop without a reset and
the SRAMs' test inputs), the reset and scan-enable trees and repair raise
this to 60.3% after placement. The floorplan check held the placed figure to
60%, and now holds the starting figure to the specification's 56%.
