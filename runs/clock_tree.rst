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
