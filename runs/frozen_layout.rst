======================================
Layout of the frozen two-scale netlist
======================================

The netlist of the frozen RTL (``NUM_SCALES`` = 2, 34,881 cells, 9,955 of
them registers) was taken from synthesis to GDS on 8 threads. The whole flow
runs in about three minutes, so each change below was judged on a full
rebuild.

Fixed outline
=============

The floorplan no longer derives the core from the netlist at each run. It
takes the outline fixed at RTL freeze (``CORE_WIDTH`` and ``CORE_HEIGHT`` in
the Makefile) and still reports the derivation from the scan netlist beside
it::

   standard cells after scan swap: 0.8729 mm2
   macros: 11 x 784.48 x 191.34 + 2 x 685.49 x 219.77 = 1.9524 mm2
   core = cells / 0.56 + macros = 3.5113 mm2
   at 1.5:1: 2295.0 x 1530.0 um
   derived core: 2295.36 x 1530.90 um, utilization over core minus macros 55.9%
   fixed core: 2295.36 x 1530.90 um, utilization over core minus macros 55.9%

The current netlist gives the same core as the freeze, 2,295.36 x 1,530.90
um, and the die is 2,315.52 x 1,553.58 um. The floorplan check holds the
scan netlist to 56.5% of this fixed core less the macros.

Placement, clock tree and global route
======================================

Region density at global placement stays under the 65% limit:

==========  =======
Region      Density
==========  =======
u_pixin     60.1%
u_window    57.8%
u_nms       56.3%
u_linker    55.7%
u_stats     61.1%
u_records   61.3%
spine       61.1%
==========  =======

Before repair, the worst placed paths run from the pixel input's lead flags
(``u_pixin.lead[0]`` and ``lead[1]``, west bottom) to NMS0's address and to
the line-buffer taps, and from ``rec_ready``. The clock tree stage closes
them (0.708 ns of setup, 0.100 ns of hold at the fast corner). The global
router ends 8,290 tracks over the adjusted capacity, with free tracks at
every gcell edge and 1.5% of the die above 100%, most of it horizontal in the
west channels and vertical over the macros (tracks of overflow):

================  ==========  ========
Zone              Horizontal  Vertical
================  ==========  ========
over the macros   597         3,045
west channel 1    2,155       22
west channel 2    1,155       31
east channel 0    575         12
spine             95          219
other channels    374         3
================  ==========  ========

Repair on the global routes took setup from -0.404 to 0.721 ns and hold
from -0.017 to 0.100 ns. Detailed routing ended with no violation.

Routed margins
==============

The first routed layout kept 0.05 ns of setup and hold in hand on the
flow's extraction (0.102 ns and 0.095 ns). Sign-off's slack check read
0.063 ns and 0.042 ns::

   setup/func/slow_1p08V_125C 0.062512 ns, u_pixin.lead[1]$_DFF_PP0_/Q to
        u_window.g_buffer[5].u_lb.tap[6]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.041733 ns, u_nms.pixel_centre[35]$_DFF_P_/Q to
        u_window.g_buffer[2].u_lb.tap[6]$_DFF_P_/SCD

With 0.15 ns and 0.1 ns the same layout read 0.302 ns and 0.077 ns at
sign-off. After the scan outputs were mended (see the second sign-off
record) the placement moved a little, and sign-off then found a path that
the flow had timed at 0.662 ns with only 0.025 ns left::

   u_pixin.lead[0]$_DFF_PP0_/Q to u_window.u_lb0.tap[7]$_DFF_P_/D
   rebuffer32316/Y (sg13g2_inv_2)   load 348 fF (flow 314 fF), slew 1.09 ns
   _38048_/Y (sg13g2_a22oi_1)       load 106 fF (flow 95 fF), slew 1.38 ns

Sign-off times the slow corner with 1.12 times the nominal capacitance of
the kit's extraction rules, and on this path of long nets behind weak
drivers that costs 0.64 ns. The flow's extraction is nominal, so the routed
repair now aims at 0.75 ns of setup slack, which the flow reached (0.812 ns)
for 1,076 hold buffers and 0.3% of area.

=====================  ===========  ===========  ===========
Routed margins (ns)    0.05 / 0.05  0.15 / 0.1   0.75 / 0.1
=====================  ===========  ===========  ===========
Flow setup (ns)        0.102        0.308        0.812
Flow hold, fast (ns)   0.095        0.120        0.120
Sign-off setup (ns)    0.063        0.302        see below
Sign-off hold (ns)     0.042        0.077        see below
Hold buffers           66           1,035        1,076
=====================  ===========  ===========  ===========

The 0.15 / 0.1 column was timed by sign-off before the scan-output change,
and read 0.025 ns of setup after it. The last column's sign-off figures are
in the second sign-off record.

The picture (``runs/layout.png``) shows the final routed layout.
