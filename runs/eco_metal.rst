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
release layout (commit 9498e43) and its sign-off run with ``--record``.

Result
======

The revision adds, removes, moves and resizes no cell and leaves the grid's
masks as they were, on sign-off's frozen check, and its logic is proved, but
it misses setup, slew and one antenna ratio on the change's new wires, which
stay open in ``signoff/pending``.

==================================  ============================================
Check                               Result
==================================  ============================================
Frozen check (base_layers, ports,   passes: cells added, removed, moved and
pins, pin_order, outline,           resized 0, 0, 0, 0; Via4, Metal5, TopVia1
clock_tree; Via4, Metal5, TopVia1,  and TopMetal1 unchanged
TopMetal1)
Nets rerouted (sign-off)            272, the 272 nets whose pins the edits
                                    changed (``touched_nets.txt``), of which
                                    105 are new
Masks that changed (``make          Metal2, Via1, Via2, Metal3, Via3 and Metal4;
eco_metal_masks``, XOR of the GDS)  every other layer of the base's GDS is
                                    unchanged, Metal1 included
Wiring (``wiring_diff.py``)         only the 272 nets differ; 96 of them kept
                                    their base wire (94 gained pins, 2 lost
                                    pins and reach Metal5), and each kept
                                    every shape of it but the two cut back
Opens (``make opens`` on the        none in 272 changed nets
changed nets)
Design rules, router's check        0 violations over the whole layout
Equivalence, sign-off's equiv and   pass
rtl checks
Gate-level bench (sign-off)         passes, 24 of 24
LVS, DRC (main rules), routing      pass
Setup, slow corner                  -1.128 ns, 6 of 21,049 endpoints, all
                                    stage 2 label registers
                                    (``u_linker.s2_up_label``); -3.73 ns in all
Hold, every corner                  0.119 ns
Slew, slow corner                   242 pins over 0.59 ns (worst 2.10 ns,
                                    ``spare_loop4_2/A``), 2 over fanout 8
                                    (``_27565_/Y``, ``_46391_/Y``)
Antenna (sign-off)                  one net, ``u_regs.wdata_pix_q[0]``, ratio
                                    229 on Metal4 against 200
Stricter antenna deck               16 markers: four gate pins of spare gates
(``make eco_metal_antenna``)        (two at (1614, 806) um in the east
                                    channel's grid group, two at (1298, 157) um
                                    in the spine's south group), each counted
                                    by the cumulative rules from Metal4 to
                                    TopMetal2; the base's GDS has none
Parasitics (sign-off)               the base's tie net ``spare_grid14_8_low``,
                                    as in the base (the base's run record)
Power on the two-bin workload       71.468 mW
Scan shift (``make                  chains traced from the routed netlist equal
eco_metal_scan_sim``)               the base's, and all 8 shift (5,748 cycles)
Four-state reset                    passes on the patched RTL and on the
(``make eco_metal_xcheck``)         synthesized netlist that the revision
                                    shares with the ECO revision
Chained proof to the patched RTL    both proofs EQUIVALENT (see below)
(``make eco_metal_equiv``)
==================================  ============================================

Sign-off's lines for the failing checks of the record run::

   FAIL  antenna      nets: 1 nets break an antenna rule: u_regs.wdata_pix_q[0] on Metal4 at
                      _46530_/B1 (ratio 228.85, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 242 pins over; worst spare_loop4_2/A 2.1 ns
                      (at most 0.59); fanout/func/slow_1p08V_125C: 2 pins over; worst
                      _27565_/Y 9 (at most 8)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.1278 ns (at least 0),
                      u_linker.s1_bin[2]$_DFF_P_/Q to u_linker.s2_up_label[4]$_DFF_P_/D;
                      6 of 21049 endpoints miss, by 3.73 ns in all
   PASS  frozen       10 of 10 items passed
   SIGNOFF FAIL kuduro_mcd_eco_metal (not signed off): 26 passed; failed: antenna, parasitics,
                      slack, electrical

Spares used
===========

The change's 83 gates of the patched RTL's synthesized netlist became 98
spare gates (an AND2 as a NAND2 and an inverter, an AOI221 as an AOI22, an
inverter and a NOR2, and so on): 21 inverters, 28 NAND2, 17 AOI22, 10 NOR2,
7 AOI21, 6 OAI21, 4 XOR2, 4 NOR3 and 1 NAND3. Four MUX2 hold LINK's read
data, and three spare buffers take the far loads of two nets. The eight new registers are spare flops: the four read-data bits at
LINK's groups, the three strong flags of the row above at LINK's and the
linker's groups, and LINK_TWO_BIN on a linker group's flop on the pixel
reset beside ``u_linker.s2_up_ok``. 28 of the 1,015 spare gates were passed
over, since other nets' Metal2 covers their output.

By group, the linker groups in the channel's east half gave 76 (loop4 17,
loop5 31, loop6 28), the register file's group 9, LINK's groups 10, and the
rest came from seven grid groups in the spine and from two other linker
groups. The distance from each spare to the place that its pins set,
measured round the SRAMs, is 90 um on average, 73 um at the median and
342 um at most (``patch.log`` lists each).

Loop timing before and after
============================

Worst setup slack at the slow corner on the flow's extraction, at the
registers that the change feeds:

==============================  =========  ==========  ==============
Endpoints                       Base       ECO         Metal-only
==============================  =========  ==========  ==============
``u_linker.s2_up_label[8:0]``   3.127 ns   2.233 ns    -1.193 ns
``u_linker.s2_up_ok``           4.117 ns   3.731 ns    -0.508 ns
``u_linker.s2_left_ok``         3.990 ns   3.743 ns    -0.391 ns
``u_regs.rdata_pix_q[0]``       5.258 ns   4.820 ns    2.553 ns
==============================  =========  ==========  ==============

The worst path of the revision (the flow's report) runs from
``u_linker.s1_bin[2]`` through the base's ``_27582_`` (an XNOR2 x1, which took
a branch to the new logic and now drives 0.117 pF), the spares'
qualification gates in loop6 and loop5, the NOR2 that selects the upper
label (0.088 pF), an AOI22 (0.113 pF) and a NAND2 (0.074 pF) to
``u_linker.s2_up_label[4]``. These four x1 drivers take 4.7 ns of the
path's 8.6 ns from the launching clock pin.

Cause
=====

Below Metal5 the linker's segment channel has no free track: it runs between
LINK's data pins and SEG0's and SEG1's, and the base's own nets fill it.
In the first route of the change, a net between two spares 200 um apart
along the channel (``spare_loop4_17`` to ``spare_loop5_9``) was routed in
1,826 um, up round SEG1's east end and along the die's north edge, and the
272 changed nets took 82 mm of wire. Nets of existing signals that took a
new load were first routed again whole and went the same way, which slowed
the base's own paths. Spares nearer the change shorten the wires only where
the channel has room, and each spare is an x1 cell, so every long detour
costs 1 to 3.5 ns.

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
the base's spare plan, from the failing paths. Attempt 9's spares stand
beside the registers, but its wires went round as far, so the release keeps
the plan of attempt 4 with the edits of attempt 10. The target stays in
``signoff/pending`` at -1.128 ns (sign-off's figure), with the slew and the
antenna ratio that the same wires give.

A reserve of tracks in the channel below Metal5, kept free by the base's
routing, would address the cause but takes room from the base's own nets in
its most crowded channel, and it was not tried.

Equivalence
===========

Sign-off's equiv and rtl checks pass on the revision. The project's chained
proof (``make eco_metal_equiv``) proves the synthesized netlist of the
patched RTL EQUIVALENT to it, and the routed netlist EQUIVALENT to that
netlist. The proof's copy of the routed netlist names the eight spare flops
that the change uses after their registers (``flow/name_spares.py``). With
the registers paired by name, the routed proof first ended INCONCLUSIVE,
since the 60 spare flops that the change leaves unused have no partner, and
so did the ECO revision's on the same base; the routed job now matches
registers by behaviour, as the placed netlist's proof does (commit
6c1c7e3). ``make eco_equiv_fault`` still catches its swapped gate.

Not run
=======

The kit's extra DRC rules and density fill, and a detailed-route reserve in
the linker's channel.
