==========================================
Clock tree on the real netlist
==========================================

Four clock tree runs decided the stage's structure. The first three ran on
netlists of the working tree while the RTL was still changing (31,470 to
28,765 synthesized cells), the last on commit 6ff2d15. All figures rest on
placement parasitics and the kit's SRAM Liberty views.

Plain tree
==========

The tree builder, with seven sinks a leaf and a skew bound of 0.2 ns, gave
clk_pix a latency of 1.53 to 3.31 ns at the slow corner, 1.78 ns of skew and
499 mm of clock wire, and warned::

   [WARNING CTS-0927] clk_pix reaches a clock gate or divider 2553.8 ps before its last register.

Three gates clock most of the east half's registers: the record FIFO's (1,024
flops), the tile counters' (832) and the linker's last-row table's (576).
Each drives a subtree of 100 to 220 buffers, and the builder does not balance
such a subtree against the ungated registers. Repair still closed timing on
that netlist (setup -0.008 ns, hold 0.001 ns at the fast corner). The
builder's own gate cloning (second run) made no copies.

Gate copies
===========

The stage now copies each clock gate until every copy gates at most 64
registers that lie together (8, 15 and 12 copies for the three gates). Skew
fell to 1.36 ns, but hold repair then stopped short at the SRAM data inputs::

   [INFO RSZ-9481] The rows are packed where 181 fixes of hold want their cells
   final |      18 |     267 |  ... |  -0.569 | -61.475 | u_window.g_buffer\[2\].u_lb.u_sram.u_macro/A_DIN[53]

The path runs from LB1's capture register (clock at 1.72 ns) straight into
LB2's data input (clock at 1.80 ns), which needs 0.89 ns of hold with the
derate. Every cascade input of the eight line buffers is such a path, about
450 in all, and each wants some 0.7 ns of delay cells in the pin channels.

Early branch for the two-cycle SRAMs
====================================

The line buffers and NMS rows are read under a two-cycle path, so their
clock can come early at no cost to the read. The stage takes their clock
pins off the register tree and feeds them from the clock port through a
branch of four buffers. They are now clocked at 0.72 ns, about 1 ns ahead of
the registers that drive their inputs.

===========================  ===========  ===========  ===========  ===========
Run                          Plain        Builder      Gate         Early
                                          cloning      copies       branch
===========================  ===========  ===========  ===========  ===========
clk_pix latency, slow (ns)   1.53 - 3.31  1.78 - 3.57  1.57 - 2.93  0.72 - 3.28
Setup WNS, slow (ns)         -0.008       -0.450       -0.104       0.058
Setup TNS, slow (ns)         -0.008       -1.310       -0.269       0.000
Hold WNS, slow (ns)          0.008        0.012        -0.569       0.151
Hold WNS, fast (ns)          0.001        0.008        -0.375       0.100
===========================  ===========  ===========  ===========  ===========

The latency range of the last run counts the early branch. The single-cycle
reads of LINK, SEG0 and SEG1 stay on the register tree and keep their
capture registers behind the wrappers' gates, which clock them 2.2 to 2.9 ns
late; the worst of them (SEG1 into its capture register) has 0.058 ns of
slack. Every clk_pix leaf that reaches u_linker has seven loads or fewer.

Without fences
===============

Once the unit regions were no longer fenced (see the global route record),
the same stage gave clk_pix 1.60 to 1.89 ns of latency on the register tree
(0.29 ns of skew, 197 mm of clock wire, 86 ps of slew at the registers), the
line buffers at 0.72 ns, 0.682 ns of setup slack and 0.100 ns of hold slack
at the fast corner. The single-cycle SRAM reads keep 0.72 to 0.96 ns.

Release 1.1
===========

In release 1.0 seven clock pins read up to 0.34 ns at the slow corner in the
flow's routed report, against the constraints' 0.25 ns clock limit. Four of
them were the SRAM branch's own: its generic tree had put one net across four
SRAMs at opposite ends of the die (``sram_early_l0_1_out``, from LB0 at the
south-west to LB5 at the north-west and NMS0 in the east), and the router's
later buffers on that net still saw 0.30 to 0.34 ns at their inputs. The
other three were register-tree nets that global routing had sent round the
west column by the die's edge, where a patch after global routing had added
six buffers.

The SRAM branch is now planned from the floorplan (the specification,
section Clock tree): one driver in each channel between a facing pair's
clock pins, one buffer for it on the spine's centre line at the channel's
height, and a trunk along the centre line. With the trunk driven from the
port's root alone, the north-west channel's buffer read 0.25 ns at global
route (run 46); driven from its middle, the trunk's pins read 0.14 ns or
less.

A planned trunk for the register tree was tried on an early placement of
the working tree, while the new gates were being written:
a buffer for each channel and for eight tiles of the spine, fed by a trunk
from the port, with the tree builder building each tap's subtree
(``clock_tree_synthesis -clk_nets``). The builder balanced each subtree
alone (0.25 to 0.62 ns below its tap), not the subtrees against each other,
so the latest register's clock came at 2.59 ns, against a tree latency of
1.28 to 1.58 ns with the builder's own tree on the same placement, and setup
on estimated wires fell to -1.39 ns. The register tree stays the builder's, with
two limits taken from the floorplan: no wire longer than 400 um between two
of its cells, and a clock gate copied once its registers spread over 300 um.
The second was needed for the record link's output gate, whose 64 registers
lie by their pins on three stretches of the east edge and whose subtree read
0.35 ns at three leaf inputs.

With the west corridor (runs of the channels) no clock net is sent round a
column, and the detour patch is gone. On the first release 1.1 base layout
(commit b844efa, ``make clock_figures``, slow and fast corners, extracted parasitics):

::

   clock buffers and inverters: 2277, 31791.9 um2
   clock wire: 246034 um
   clock pins: 12488, over 0.25 ns: 0
     0.216 ns clkbuf_leaf_0_clk_reg/A

The held middle channels of the release floorplan (runs 52 to 55 of the
channels record) moved the register tree, and one clock pin then read
0.259 ns on the routed layout::

   clock pins: 12502, over 0.25 ns: 1
     0.259 ns clkbuf_8_2_0_clk_pix/A

Its driver, a sg13g2_buf_2 that the tree builder had sized on placement
estimates, stood in the west corridor and fed a sg13g2_buf_16 in the channel
of LB0 and LB1 over 446 um of routed wire. The global route stage now sizes
up, one step at a time, the driver of any clock pin whose edge on the global
routes' estimate exceeds 0.2 ns, the limit less the repair margin, before
its timing repair (commit 300142b). Two drivers went from sg13g2_buf_2 to
sg13g2_buf_4, and on the release 1.1 base layout::

   clock buffers and inverters: 2316, 32472.3 um2
   clock wire: 243982 um
   clock pins: 12502, over 0.25 ns: 0
     0.203 ns clkbuf_leaf_187_clk_pix/A

The figures before and after, with sign-off's clock power, latency and skew,
are in the power record. The ECO revision adds eight flops to existing
leaves. A leaf of eight behind a sg13g2_buf_2 read 181 ps at the registers at
the typical corner, over sign-off's 150 ps, so the ECO stage now takes a
neighbour's leaf that stays at seven sinks where one is among its 200 nearest
candidates by name.
