=======================
Metal-only ECO revision
=======================

The revision ``kuduro_mcd_eco_metal`` makes the ECO revision's change
(LINK_TWO_BIN, the same patch in ``eco/`` and the same bench runs) on the
base's routed layout with the base's spare cells, changing connections only
(the specification, section Metal-only revision). ``make eco_metal_gds``
runs the edits (``flow/eco_metal_patch.py``), the route of the changed nets
with every other net held (``flow/eco_metal_route.tcl``,
``flow/net_shapes.py``, ``flow/held_wiring.py``) and the checks of the
result (``flow/wiring_diff.py``, ``make opens``). Figures are those of the
layout of the flow of commit 63ce869 (the spare plan with drive and the
group at the linker's east end) and its sign-off run with ``--record``
(``runs/signoff.csv``, commit 969a825).

Result
======

The revision adds, removes, moves and resizes no cell and leaves the grid's
masks as they were, on sign-off's frozen check, its logic is proved, and it
meets timing and every design rule. Sign-off gives SIGNOFF PASS with 30
checks passed.

==================================  ============================================
Check                               Result
==================================  ============================================
Frozen check (base_layers, ports,   passes: cells added, removed, moved and
pins, pin_order, outline,           resized 0, 0, 0, 0; Via4, Metal5, TopVia1
clock_tree; Via4, Metal5, TopVia1,  and TopMetal1 unchanged
TopMetal1)
Nets rerouted (sign-off)            377, the 377 nets whose pins the edits
                                    changed (``touched_nets.txt``), of which
                                    176 are new
Masks that changed (``make          Via1, Metal2, Via2, Metal3, Via3 and
eco_metal_masks``, XOR of the GDS)  Metal4; every other layer of the base's
                                    GDS, Metal1 included, is unchanged
Wiring (``wiring_diff.py``)         only the 377 nets differ; 97 of them kept
                                    their base wire, and each kept every shape
                                    of it but the three cut back
Design rules, router's check        0 violations over the whole layout
Setup, slow corner                  +0.485 ns (sign-off); the loop's stage 2
                                    registers have 2.5 ns and more
Hold, every corner                  0.126 ns
Slew, capacitance, fanout           no pin over, every corner
Antenna (sign-off)                  passes
Stricter antenna deck               0 markers in 31 rule categories, as on
(``make eco_metal_antenna``)        the base and the ECO revision (the first
                                    plan's revision had 16, at four spare
                                    gate pins)
Parasitics (sign-off)               passes
Power on the two-bin workload       71.576 mW
Sign-off, all other checks          pass (30 in all), LVS, DRC, equiv, rtl,
                                    gate-level bench and routing included
Scan shift (``make                  chains traced from the routed netlist equal
eco_metal_scan_sim``)               the base's, and all 8 shift (5,748 cycles)
Four-state reset (``make            passes on the patched RTL and on the
eco_metal_xcheck``)                 synthesized netlist
Chained proof to the patched RTL    both proofs EQUIVALENT
(``make eco_metal_equiv``)
Hand-off views (``make              within 10 ps of flat routed timing
eco_metal_check_views``)
==================================  ============================================

Sign-off's lines of the record run::

   PASS  electrical   19 of 19 items passed, 329 s
   PASS  slack        39 of 39 items passed, 339 s
   PASS  frozen       10 of 10 items passed, 449 s
   SIGNOFF PASS kuduro_mcd_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Spares used
===========

The change's 83 gates of the patched RTL's synthesized netlist became 98
spare gates (an AND2 as a NAND2 and an inverter, an AOI221 as an AOI22, an
inverter and a NOR2, and so on): 21 inverters, 28 NAND2 (24 of them x2),
17 AOI22, 10 NOR2 (7 x2), 7 AOI21 (6 x2), 6 OAI21, 4 XOR2, 4 NOR3 and
1 NAND3. Four MUX2 hold LINK's read data and three spare buffers take the
far loads of two nets. 71 strong buffers drive the long hops: 58 beside the
hops' drivers and 13 repeaters on hops over 600 um. The eight new registers
are spare flops: the four read-data bits at LINK's groups, the three strong
flags of the row above at LINK's and the linker's groups, and LINK_TWO_BIN
on a linker group's flop on the pixel reset beside ``u_linker.s2_up_ok``.
No base gate went over eight loads on this layout, so none handed a load
to a buffer. 37 of the 1,533 spare gates were passed over, since other nets'
Metal2 covers their output.

By group, the qualification group gave 36 spares, the group at the
linker's east end 22, the linker groups loop6, loop5, loop4 and loop3 36,
16, 6 and 5 and the spine's loop10 to loop12 10, the register file's group
15, LINK's groups 9 and the grid groups 29. The distance from each spare to
the place that its pins set, measured round the SRAMs, is 43 um on average,
26 um at the median and 267 um at most (``patch.log`` lists each). 9 hops
stayed without a buffer, since no free strong buffer stood within 150 um of
their driver and nearer to it than to the loads, and every hop over 600 um
got its repeaters.

Loop timing before and after
============================

Worst setup slack on the flow's extraction (both corners loaded, the slow
one binding), at the data pins of the registers that the change feeds, on
the record layouts of release 1.2:

==============================  =========  ==========  ==============
Endpoints                       Base       ECO         Metal-only
==============================  =========  ==========  ==============
``u_linker.s2_up_label[8:0]``   3.075 ns   1.948 ns    2.557 ns
``u_linker.s2_up_ok``           4.148 ns   3.549 ns    3.547 ns
``u_linker.s2_left_ok``         3.973 ns   3.504 ns    3.382 ns
``u_regs.rdata_pix_q[0]``       5.292 ns   5.015 ns    4.411 ns
==============================  =========  ==========  ==============

With the first plan the same endpoints read -1.193, -0.508, -0.391 and
2.553 ns on the metal-only revision. Its worst path then ran from
``u_linker.s1_bin[2]`` through the base's ``_27582_`` (an XNOR2 x1, which took
a branch to the new logic and drove 0.117 pF), the spares' qualification
gates, the NOR2 that selects the upper label (0.088 pF), an AOI22
(0.113 pF) and a NAND2 (0.074 pF): four x1 drivers took 4.7 ns of the path's
8.6 ns from the launching clock pin.

Cause and fix
=============

Below Metal5 the linker's segment channel has no free track: it runs between
LINK's data pins and SEG0's and SEG1's, and the base's own nets fill it.
In the first route of the change, a net between two spares 200 um apart
along the channel (``spare_loop4_17`` to ``spare_loop5_9``) was routed in
1,826 um, up round SEG1's east end and along the die's north edge, and the
272 changed nets took 82 mm of wire. Once nets that only gain pins kept
their wires (attempt 2), the wires came within 8% of the half-perimeter of
their pins on the release layout of the first plan (49.8 against 46.0 mm),
so the detours were no longer the cause. The change's logic is spread by
its own pins (sources at the linker's east end, stage 2 registers from 1,425
to 2,285 um along the channel), and every spare was an x1 cell driving up
to 450 um of wire.

The fix gives the spares drive: x2 NAND2, NOR2 and AOI21 and strong
buffers in the spare groups, a group at the stage 2 qualification, and
buffered hops in the edits (the specification, sections Spare cells and
Metal-only revision). The base's route also keeps the Metal2 column in
front of LINK's free data outputs, which the change reads; without it the
bit mask's tie net covered A_DOUT[27] and the change's wire there broke
Metal2 spacing (attempts 17 and 18).

Attempts
========

Each row is the revision on the base of the spare record's run named, with
the edits and route of its time. Setup is the flow's, slow corner.

===  ====  =========================================================  =========  =========
No.  Base  Change                                                     WNS (ns)   TNS (ns)
===  ====  =========================================================  =========  =========
1    S5    every changed net routed again below Metal5, but those     -13.75     -107.4
           that reach Metal5, which keep their wire; registers at
           the mean of their pins
2    S5    nets that only gain pins keep their wire and are given a   -9.04      -72.1
           branch to their new pins
3    S5    LINK_TWO_BIN beside ``u_linker.s2_left_ok``, as in the     -7.93      -59.9
           ECO revision, on the linker flops put on the pixel reset
4    S6    linker groups of 32 gates, from the gates that attempt 3   -3.02      -15.3
           took from groups up to 670 um away (8 NAND2, 5 AOI22,
           2 OAI21, 2 NOR3 and 2 XOR2 a group)
5    S6    a net's far loads through a spare buffer beside its        -2.06      -7.88
           driver (LINK_TWO_BIN's read-back and its use)
6    S6    LINK_TWO_BIN beside ``u_linker.s2_up_ok``, whose upper     -1.87      -4.07
           qualification feeds ten of the eleven stage 2 registers
7    S6    a gate that drives a base register stands beside it        -1.44      -3.59
8    S6    gates nearer what they drive than what drives them         -1.19      -4.09
9    S7    six spare gates beside each stage 2 register               -2.12      -5.22
10   S6    as 8, with the router's antenna bridges (release layout)   -1.19      -4.09
===  ====  =========================================================  =========  =========

Attempts 4, 9 and the linker flops on the pixel reset of attempt 3 change
the base's spare plan, from the failing paths; attempt 9's spares stood
beside the registers, but its wires went round as far. Attempt 10 was the
layout of the first release 1.2 run, at -1.128 ns of setup in sign-off.

Attempts 11 to 20 each rebuilt the base with a changed spare plan and made
the revision on it. Setup is the flow's, slow corner. The slew counts are
sign-off's (pins over 0.59 ns, slow corner) where it was run on the trial.

===  =============================================================  ========  ========  ===============
No.  Change                                                         WNS (ns)  TNS (ns)  Slew, fanout
===  =============================================================  ========  ========  ===============
11   4 strong buffers (buf_4) in each linker group; loads more      -0.748    -1.224
     than 150 um from their driver through a buffer beside it
12   8 strong buffers a group                                       -0.143    -0.143
13   12 a group, the longest hops served first                      -0.211    -0.211
13a  as 13, hops into the stage 2 registers' cone served first,     -0.172    -0.172
     the cone traced through flops
13b  as 13a, the cone stopped at flops                              -0.346    -0.368
14   16 a group; the route left a short in the register file        --        --
15   12 a group, NAND2, NOR2 and AOI21 of x2 drive in the linker    +0.600    0         103 pins, 3
     groups, cut-back stubs lengthened to the minimum area                              fanout
16   24 a group, a base gate over fanout 8 gives its new loads to   +0.512    0
     buffers
17   16 a group and a qualification group at the row-above          +0.709    0         spacing fault at
     registers, hops from 100 um                                                        A_DOUT[27], one
                                                                                        antenna
18   24 a group, qualification group, 2 on each grid group          +0.424    0         as 17
19   as 18, LINK's free outputs keep their Metal2 column in the     +0.459    0         6 pins, 2 fanout
     base's routing
20   as 19, a crowded base gate hands a base load to its buffer,    +0.460    0         14 pins
     repeaters on hops over 600 um, a driver's spread loads
     counted together
21   as 20, 48 strong buffers in the qualification group and 16     +0.126    0         24 pins
     at the register file (taken back)
22   as 20, spread loads no longer counted together                 +0.454    0         14 pins
23   as 22, repeaters only once every hop has its first buffer      +0.462    0         10 pins
24   as 23, a group of the linker's mix with no flop at the east    +0.468    0         1 pin
     end of the segment channel
25   as 24, each repeater the free strong buffer with the           +0.488    0         none
     shortest longer part of the hop, both parts measured round
     the SRAMs
===  =============================================================  ========  ========  ===============

Attempt 23's ten slew pins were on two base XNOR2 x1 gates at the
linker's east end (``_49038_`` and ``_27582_``), each with two new loads 60
to 80 um away, and the nearest free strong buffer was as far from the gate
as the loads (``patch.log``: "the nearest free strong buffer is 83 um from
its driver"). Attempt 24 puts a group of the linker's gates and 24 strong
buffers, with no flop, 12 um inside the channel's east end (56 gates and
their ties, legalised within 2,267 to 2,302 um in x and 1,274 to 1,308 um in
y). The two gates' loads then took spares beside them, and one pin was left
over: ``spare_grid41_6/A2`` at 0.840 ns, the end of LINK_TWO_BIN's read-back
from the qualification group to the register file's read mux, a hop of
1,615 um driven by one strong buffer (``long hop of 1615 um from
spare_qual_41 left without a repeater: none near its middle``). The
repeater was sought nearest the straight middle of the hop, which lies
inside LB6, and no buffer there split the hop. Attempt 25 takes the free
buffer whose longer part of the hop, measured round the SRAMs, is the
shortest: this hop got two repeaters along the spine (``spare_loop12_55``
and ``spare_loop10_52``), every hop over 600 um got its repeaters, and
sign-off's electrical check passed on the trial with setup +0.485 ns.
Attempt 25 is the release's plan and edits (commit 63ce869).

Attempt 14's route left a Metal2 short between two branches in the
register file and was not taken further. The spread between attempts 13,
13a and 13b (the same base) shows how much the routes alone move the slack
(0.17 ns).

Equivalence
===========

Sign-off's equiv and rtl checks pass on the revision. The project's chained
proof (``make eco_metal_equiv``) proves the synthesized netlist of the
patched RTL EQUIVALENT to it, and the routed netlist EQUIVALENT to that
netlist. The proof's copy of the routed netlist names the eight spare flops
that the change uses after their registers (``flow/name_spares.py``). With
the registers paired by name, the routed proof first ended INCONCLUSIVE,
since the spare flops that the change leaves unused have no partner, and
so did the ECO revision's on the same base; the routed job now matches
registers by behaviour, as the placed netlist's proof does (commit
6c1c7e3). ``make eco_equiv_fault`` still catches its swapped gate.

Not run
=======

The kit's extra DRC rules and density fill. A second change on the base
with the known change applied was not placed.
