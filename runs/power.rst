=====
Power
=====

Power is measured by sign-off on the workload run of the testbench, two
frames of 2,048 x 16 pixels, in mode func at the typical corner
(typ_1p20V_25C) with clk_pix at 8.333 ns and clk_reg at 25 ns. Sign-off
simulates the workload on the routed netlist, annotates every pin with its
toggle rate and duty (175,859 pins, 100%), and writes the internal,
switching and leakage power of each leaf instance to
``power/instances.tsv`` in its run folder.

``flow/power_breakdown.py`` sorts that table by cell class and by unit, with
the routed netlist of the same layout (``make power_breakdown``). Clock nets
are traced from the ports clk_pix and clk_reg through buffers, inverters and
the ``sg13g2_slgcp_1`` clock gates. A flop whose clock net passes a gate is
counted as gated, and the script stops if such a flop sees every clock edge
or a free one sees fewer. Buffers and inverters that drive a clock net make
up the clock tree. Hold cells are the delay cells and the buffers that the
routing stage's hold repair named ``hold``. An instance belongs to the unit
that begins its name (``u_window``, ``u_linker`` and so on). Synthesized
logic and the buffers added by the layout stages carry no unit in their
names, so each is given to the unit whose named cells it drives, through
other such cells. Cells that drive more than one unit are listed as
"several units", clock buffers that do so as "clock tree", and cells that
drive only output ports as "top".

The script stops on a missing file, an unparsed line, an instance that is
missing from the netlist or from the power table, and an instance that fits
no class. With the power table cut to its first 100,000 lines it stopped
with::

   power_breakdown: netlist and power table differ: 68286 instances without power
   (first ['FILLER_62_2019', 'FILLER_62_2021', 'FILLER_62_2027']), 0 not in the netlist (first [])

Release 1.0
===========

The figures come from the release run of commit 37ef761 (``make signoff``
with ``--release``): the base revision's run folder
``build/signoff/kuduro_mcd`` and its routed netlist
``build/kuduro_mcd/route/route.v``. The base draws 76.3 mW on the workload
(76.296 mW). The ECO revision's sign-off in the same run gives 76.4 mW
(76.394 mW) on its own workload.

By cell class
-------------

================================  =======  ========  =========  =======  ======  =========
Class                               Cells  Internal  Switching  Leakage   Total  Share (%)
================================  =======  ========  =========  =======  ======  =========
Scan flops behind a clock gate      3,807     1.209      0.071    0.003   1.283        1.7
Scan flops on the free clock        6,168    33.422      1.800    0.004  35.226       46.2
SRAMs, single-port                     11    21.234      0.044    0.004  21.282       27.9
SRAMs, two-port                         2     0.005      0.000    0.001   0.006        0.0
Clock tree buffers and inverters    2,104     4.170      7.415    0.001  11.586       15.2
Clock gates                           116     0.234      0.010    0.000   0.244        0.3
Hold and delay cells                2,341     0.277      0.096    0.000   0.374        0.5
Other buffers and inverters        11,958     0.553      2.703    0.002   3.257        4.3
Tie cells                           3,995     0.000      0.000    0.000   0.000        0.0
Other logic                        19,494     1.356      1.679    0.003   3.038        4.0
Fill and decap cells              118,289     0.000      0.000    0.000   0.000        0.0
Total                             168,285    62.460     13.819    0.018  76.296      100.0
================================  =======  ========  =========  =======  ======  =========

Free-clocked flops take almost half of the total, nearly all of it internal
power. Of the 6,099 flops on the free clk_pix, 2,034 change their output in
fewer than one cycle in a thousand and draw 10.2 mW.

By unit
-------

The clocked column holds each unit's flops, SRAMs and clock gates and the
clock buffers that drive that unit alone.

=============  ======  =====  =====  =======  ======  =========
Unit            Cells  Flops  SRAMs  Clocked   Total  Share (%)
=============  ======  =====  =====  =======  ======  =========
u_window        5,200    884      8   19.682  21.100       27.7
u_hessian      11,705  2,437      0   18.100  21.065       27.6
u_linker       14,063  2,782      3   11.098  11.262       14.8
u_nms           2,754    544      2    7.001   7.799       10.2
u_ridge         3,466    653      0    4.405   5.074        6.7
u_pixin         1,027    275      0    1.550   1.603        2.1
u_records       6,602  1,242      0    1.282   1.293        1.7
u_regs          1,105    246      0    0.912   0.912        1.2
u_stats         1,904    908      0    0.565   0.588        0.8
u_pix_reset         2      2      0    0.010   0.010        0.0
u_reg_reset         2      2      0    0.004   0.004        0.0
several units   1,529      0      0    0.000   0.566        0.7
clock tree        420      0      0    5.017   5.017        6.6
top               217      0      0    0.000   0.003        0.0
=============  ======  =====  =====  =======  ======  =========

Free-clocked register groups
----------------------------

The twenty free-clocked register groups that draw the most power, of 468.
Q changes per cycle is the sum, over the group's bits, of the output's
toggles per clock cycle.

=======================================  =======  ====  ==========  ===================
Register                                 Clock    Bits  Power (mW)  Q changes per cycle
=======================================  =======  ====  ==========  ===================
``u_hessian.g_scale[1].u_scale.line_e``  clk_pix   168       1.046                43.65
``u_hessian.g_scale[1].u_scale.line_g``  clk_pix   168       1.013                36.43
``u_hessian.g_scale[1].u_scale.line_d``  clk_pix   168       0.990                32.05
``u_hessian.g_scale[0].u_scale.line_g``  clk_pix   147       0.896                28.92
``u_hessian.g_scale[0].u_scale.line_d``  clk_pix   147       0.881                30.50
``u_hessian.g_scale[0].u_scale.line_e``  clk_pix   126       0.865                39.02
``u_linker.u_readout.queue``             clk_pix   156       0.789                 0.00
``u_hessian.g_scale[1].u_scale.pair_d``  clk_pix    88       0.701                35.36
``u_hessian.g_scale[1].u_scale.pair_e``  clk_pix    88       0.563                23.21
``u_hessian.g_scale[0].u_scale.pair_d``  clk_pix    66       0.498                27.65
``u_nms.around_q``                       clk_pix    81       0.479                16.23
``u_hessian.sums``                       clk_pix    72       0.470                17.04
``u_hessian.differences``                clk_pix    72       0.462                18.55
``u_hessian.g_scale[1].u_scale.pair_g``  clk_pix    66       0.403                14.65
``u_pixin.descriptor``                   clk_pix    72       0.354                 0.00
``u_records.rec_data_q``                 clk_pix    64       0.333                 0.08
``u_records.tile_q``                     clk_pix    64       0.331                 0.00
``u_linker.u_readout.lrec_beat1``        clk_pix    64       0.326                 0.03
``u_linker.u_readout.lrec_beat0``        clk_pix    64       0.326                 0.02
``u_hessian.g_scale[0].u_scale.pair_e``  clk_pix    44       0.308                13.82
=======================================  =======  ====  ==========  ===================

SRAM clock edges
----------------

Every SRAM clock pin toggles with clk_pix whether or not the macro is
enabled. The wrappers drive MEN with read or write and never assert WEN and
REN together, and the two-port macros read on port A and write on port B.
When MEN is low, WEN and REN are therefore low too, and the kit's typical
Liberty gives a clock edge in that state no internal energy. An idle edge
costs only the charge of the clock pin, 3.8 fF at 1.2 V, which is 5.5 fJ a
cycle (twice that for the two pins of SEG0 and SEG1). A gate per macro
costs more than that. The ``sg13g2_slgcp_1`` takes 0.0145 pJ a cycle at its
clock pin and 0.0147 pJ a cycle more while enabled (typical Liberty, at
0.097 ns input slew and 23 fF load), and its own clock pin of 5.0 fF is
charged every cycle.

=========  ============  ===========  ===========  ===========
Macro      Idle cycles   Idle edges   Gate (uW)    Gating pays
           (%)           (uW)
=========  ============  ===========  ===========  ===========
LB0        52.5          0.34         3.45         no
LB1        52.5          0.34         3.45         no
LB2        52.5          0.34         3.45         no
LB3        52.5          0.34         3.45         no
LB4        52.5          0.34         3.45         no
LB5        52.5          0.34         3.45         no
LB6        52.5          0.34         3.45         no
LB7        52.5          0.34         3.45         no
NMS0       52.5          0.34         3.45         no
NMS1       52.5          0.34         3.45         no
LINK       58.9          0.39         3.33         no
SEG0       98.6          1.29         2.63         no
SEG1       98.6          1.29         2.63         no
All                      6.37         43.09        no
=========  ============  ===========  ===========  ===========

The idle share of SEG0 and SEG1 assumes that a read and a write never fall
in the same cycle, which makes it a lower bound.

A gate placed ahead of a macro's own leaf buffer would also save that
buffer's idle edges. LB0, LB4, LB5 and NMS0 have an ``sg13g2_buf_2`` of
their own (3.1 to 4.0 uW), and a gate there would still cost more than it
saves. NMS1 and LB1 are fed by clock detour buffers (``sg13g2_buf_16``, 44.2
and 38.6 uW), and a gate ahead of them would save about 20 and 17 uW net,
under 0.03% of the total. The gate would also add 0.26 ns at the slow
corner and 0.12 ns at the fast one to the SRAM clock. On the early branch
(line buffers and NMS rows) that delay would have to be taken out of the
branch's own buffers to keep the hold at the SRAM inputs that the branch
was built for, and the enable would have to settle before the early edge,
about 0.9 ns ahead of the registers' edge at the slow corner. On the
register tree (LINK, SEG0 and SEG1) it would come off their single-cycle
reads. No SRAM clock is gated.

Release 1.1
===========

Three changes lowered the power. Twenty-one clock gates now hold 1,282
register bits that the workload loads on few cycles (the specification,
section Clocks, resets and modes), which takes their clock-pin power and
that of the tree below each gate. The SRAM branch is planned from the
floorplan, and the register tree keeps its wires under 400 um, which
together shortened the clock wire. Tie cells are shared, which takes no
power but half of the tie cells. The SRAM clocks stay ungated, as the study
above found.

The figures come from the whole sign-off of the release 1.1 base layout
(``make gds`` of commit 300142b, ``signoff run --record``, folder
``build/signoff/kuduro_mcd``), read by ``make power_breakdown``.

=============================  ===========  ===========  ==========
Class (mW)                     Release 1.0  Release 1.1  Change
=============================  ===========  ===========  ==========
Scan flops behind a gate       1.283        1.495        +0.212
Scan flops on the free clock   35.226       29.154       -6.072
SRAMs                          21.288       21.284       -0.004
Clock tree buffers             11.586       10.811       -0.775
Clock gates                    0.244        0.502        +0.258
Hold and delay cells           0.374        0.149        -0.225
Other buffers and inverters    3.257        3.616        +0.359
Other logic                    3.038        3.151        +0.113
Total                          76.296       70.162       -6.134
=============================  ===========  ===========  ==========

Flops behind a gate went from 3,807 to 5,089, and those on the free clock
from 6,168 to 4,886. Clock gates went from 116 to 196 instances, with the
copies that keep each gate's registers within 300 um. Hold and delay cells
went from 2,341 to 1,990. By unit, the linker fell from 11.26 to 7.42 mW,
the record link from 1.29 to 0.31 mW, the register file from 0.91 to
0.12 mW and the pixel input from 1.60 to 0.88 mW. The Hessian bank
(21.6 mW) and the window (21.2 mW) are unchanged, since their registers
load on every pixel.

The first release 1.1 layout (commit b844efa, before the channel holds of
the channels record) gave 69.547 mW. Most of the 0.6 mW between them is in
the clock tree buffers (10.298 to 10.811 mW), whose register latency at the
slow corner rose from 2.56 to 2.84 ns once the held middle channels moved
the spine's spill back into the spine and the outer channels.

The clock network of the routed layout (``make clock_figures``, slow and
fast corners with extracted parasitics) against that of release 1.0:

===================================  ===========  ===========
Figure                               Release 1.0  Release 1.1
===================================  ===========  ===========
Clock tree power (sign-off)          11.83 mW     11.31 mW
Clock buffers                        2,104        2,316
Clock buffer area                    26,951 um2   32,472 um2
Clock wire                           254,932 um   243,982 um
Clock pins over 0.25 ns              7            0
Worst clock pin edge                 0.341 ns     0.203 ns
Register latency, slow (sign-off)    1.91 ns      2.84 ns
Register clock skew (sign-off)       0.64 ns      0.28 ns
Port registers' spread (sign-off)    0.145 ns     0.094 ns
SRAM branch latency, slow            0.66 ns      0.74 ns
===================================  ===========  ===========

The tree has more buffers than before (the 400 um limit adds levels, and
the gate copies add subtrees), but less wire, and the gated subtrees are
idle on most cycles. The latency rose by 0.93 ns at the slow corner, which
the port budgets follow (the integration notes give the release layout's
port timing).

Power on the workload is 70.2 mW on the base and 70.3 mW on the ECO
revision, under the specification's goal of 72.5 mW.
