=====================================
Functional ECO on the routed layout
=====================================

The ECO revision (LINK_TWO_BIN) is applied as a script to the base's routed
database, which make copies from the base build (``ECO_BASE``, by default
the base's own ``BUILD``; ``build/release`` until the second release run)
into ``build/eco_layout/start``. The base's RTL and stage scripts are not
changed. ``make eco_route eco_gds`` runs the steps below, and ``make
eco_signoff_quick`` checks the result.

Steps
=====

The patched copy of the RTL (``make eco_rtl``) is synthesized with the
base's synthesis script. Because synthesis numbers its gates afresh, the
patched netlist is matched to the routed one by random simulation: ports,
registers and macro outputs get the same random values in the base's
synthesized, the patched and the routed netlists (8,192 patterns), and a
patched net whose value equals that of a gate output of the routed netlist
is taken from that gate; a register's or a port's own net is taken directly.
Values that are almost always 0 or 1 are never matched. Until the second
release run the match was made against the base's synthesized gates that
kept their names in the routed layout; on the release base of 0616350 that
took a complemented net, because timing repair had moved an inverter across
``_28243_`` (the routed gate is fed by ``rebuffer54096``, an inverter of
``u_linker.s1_bin[0]``), so the gate's name no longer told its function
(see Release runs below). A register or macro input whose
value differs from the base's is a changed sink, and only the unmatched
part of its cone is copied into the routed database.

Twelve register inputs changed, exactly those that the specification's
change reaches: ``u_linker.s2_left_ok``, ``u_linker.s2_up_ok``,
``u_linker.s2_up_label[8:0]`` and ``u_regs.rdata_pix_q[0]`` (the CONTROL
read-back). Eight registers are new. Besides ``u_regs.link_two_bin_q``,
the base's synthesis had removed seven registers as unread, because the
base's qualification does not use the strong flags of the row above:
``u_linker.u_link.rdata_q[13]``, ``[27]``, ``[41]`` and ``[55]`` (the
strong bits of LINK's read word) and ``u_linker.above_left[13]``,
``above_mid[13]`` and ``above_right[13]``. LINK is still written with the
strong flag in the base, so the ECO needs no change at the macro.

Each new flop takes the clock leaf, scan-enable net and chain position of
an existing register on the same clock (the nearest by name whose leaf has
fewer than eight sinks), and its reset from the nearest leaf of the same
reset tree with fewer than eight loads. It is stitched into the chain just
ahead of that register, so no other link of the chain changes. Dead gates
behind the released inputs are then swept, the fill is removed, and the
new cells are placed at the mean of the pins that they join and legalized
with every other cell locked. Repair runs on the global routes with every
start cell and every net that joins no new cell held, so that the base's
paths, which were repaired on their own extraction, are left as they are.
The changed nets lose their wires and are routed again incrementally. Since
the second release run the routed ECO is then repaired once more on its
extraction, with every start cell held and locked, through the same
routed-repair step as the base's routing stage, and fill is placed last.

Result
======

The table is of the first ECO layout, made on the base layout of the time
(before the base's sign-off run), as counted by the ECO script. Later runs
are counted by sign-off's frozen check in their own sections below.

========================================  ================================
Item                                      ECO
========================================  ================================
Cells added                               119 (98 copied gates, 8 flops,
                                          11 fanout buffers, 1 setup and
                                          1 hold buffer)
Cells removed                             69 (the base's dead qualification
                                          and read-back gates)
Existing cells moved or resized           0
Detailed route violations                 0
Antenna violations (router's check)       0
========================================  ================================

``u_regs.link_two_bin_q`` joins ``clknet_leaf_687_clk_pix``, the leaf of
``u_linker.s2_left_ok``, which had four sinks (``u_linker.s3_left_ok``,
``u_linker.u_segment.merged_entry[1]``, ``u_linker.s5_label[7]`` and
``u_linker.s2_left_ok``) and now has five. In its chain it sits between
``u_linker.s5_label[2]`` (through that chain's buffer) and
``u_linker.s2_left_ok``, so that chain is one flop longer. The other flops
join these leaves:

========================================  ==============================  ===================
Flops                                     Leaf                            Sinks before, after
========================================  ==============================  ===================
``above_mid[13]``, ``above_left[13]``     ``clknet_leaf_1428_clk_pix``    4, 6
``above_right[13]``                       ``clknet_leaf_1424_clk_pix``    4, 5
``u_link.rdata_q[13]``                    ``clknet_leaf_0__00904_``       7, 8
``u_link.rdata_q[27]``                    ``clknet_leaf_3__00904_``       7, 8
``u_link.rdata_q[41]``, ``[55]``          ``clknet_leaf_1__00904_``       4, 6
========================================  ==============================  ===================

The ``_00904_`` leaves are those of LINK's capture clock gate, which the
RTL gives the LINK read registers.

Twenty of the new cells were legalized over 12 rows from their targets (up
to 261 um), because the rows around the linker had no free site nearer.

Timing
======

The flow's figures are from its own extraction, the sign-off figures from
``make eco_signoff_quick``.

=================================  ==========  ===========  ==============
Figure                             Base flow   ECO flow     ECO sign-off
=================================  ==========  ===========  ==============
Setup WNS, slow corner (ns)        0.308       0.536        0.042
Hold WNS, fast corner (ns)         0.120       0.115        0.114
=================================  ==========  ===========  ==============

The base's own worst setup path in the flow ran through the qualification
logic that the ECO replaced, which is why the ECO layout reads better
there. Sign-off's worst setup path is a base path that the ECO does not
touch (``u_pixin.lead[0]`` to ``u_window.u_lb0.tap[7]``). No path of the
ECO is among the five worst of clk_pix, whose fifth has 0.499 ns of slack.
The base layout's sign-off figures were not measured on this start.

``make eco_signoff_quick``::

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        39 of 39 items passed, 136 s
   PASS  frozen       4 of 4 items passed, 140 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  routing      6 of 6 items passed, 388 s
   figures: wire_length_um=3.2742e+06 period_ns=8.333 setup_slack_ns=0.042157 hold_slack_ns=0.11358

Its frozen figures agree with the script's count: 119 cells added, 69
removed, none moved or resized, and 355 nets routed again.

First sign-off run
------------------

The first layout repaired setup only on a miss at the global routes, where
the new paths read 0.19 ns, and put the flops on the leaf of their nearest
namesake. Sign-off failed on two items::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_0__00904_/X 9 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.12201 ns (at least 0), u_regs.link_two_bin_q$_DFFE_PP0P_/Q
        to u_linker.s2_up_label[4]$_DFF_P_/D; 4 of 20890 endpoints miss, by 0.3621 ns in all

The flop's output drove 206 fF at a slew of 1.3 ns into gates that had
been legalized far from their loads. A leaf is now taken only if it has
room for one more sink, and the ECO's own cells are repaired to a setup
margin of 0.5 ns (``ECO_SETUP_MARGIN``), which added one buffer.

Failed
======

At the time of this run ``make eco_equiv`` compared the routed netlist
with the patched RTL in the equivalence checker in one job and ended
undecided (exit 2), which counted as a failure. It is now decided by two
proofs that chain through the ECO's synthesized netlist (the ECO
equivalence record). The single job paired too few registers (317 of the
reference have no partner, most of them registers that synthesis removed
as unread) and asks for the resets to be named. A second try with the base
synthesis's hints ended the same way. Sign-off's equiv check, which
compares the routed netlist with the ECO's synthesized netlist register by
register, passes.

Not run
=======

This list is of the first ECO layout. The later whole sign-off runs below
ran every check on the revision, and since the second release run ``make
signoff`` also runs the scan shift simulation and the four-state reset run
on it (section Release runs).

- Sign-off's other checks (drc, lvs, antenna, crossings, structure, rtl,
  bench and the rest) were not run on the ECO.
- The scan shift simulation and the four-state reset run were not run on
  the ECO's netlist.
- The ECO's testbench runs on the routed netlist were not run.

Final run on the signed-off base
================================

The ECO was made again on the signed-off base layout (commit 213b95e) with
the same scripts, after the new registers were stored with their bit index
escaped as the base's registers are (without it, sign-off's extraction,
power and drop analysis did not find them: 35 nets without parasitics).
It added 120 cells, removed 69 and moved 1, with setup at 0.810 ns and
fast-corner hold at 0.120 ns on the flow's extraction. ``LINK_TWO_BIN``
joined ``clknet_leaf_95_clk_pix`` and the chain just ahead of
``u_linker.s2_left_ok``.

The whole sign-off of the revision, ``signoff run
signoff/kuduro_mcd_eco.toml``, passed 30 checks, DRC and LVS included, with
0.481 ns of setup slack, 0.079 ns of hold slack and 80.2 mW::

   PASS  frozen       4 of 4 items passed, 489 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  routing      6 of 6 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1114 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kuduro_mcd_eco: run once with --record, and commit it
   SIGNOFF FAIL kuduro_mcd_eco (not signed off): 30 passed; failed: record

The run was made without ``--record``, so its figures were not in
``runs/signoff.csv``. The revision was built and signed off again on the
closed base, below.

Release runs
============

The first release run (commit 0616350, closure record) made the ECO on the
new base with 119 cells added, 63 removed and 2 moved, and its routed
netlist was wrong at ``u_linker.s2_up_label[8:0]``, ``s2_left_ok`` and
``s2_up_ok``: the match by gate name took a complemented net (section
Steps). With the match made on the routed netlist's own functions, ``make
eco_equiv`` passed both proofs on that base.

On the base of the second release run (clock wires buffered on their global
routes), the ECO first left two data pins at 0.70 ns against the 0.59 ns
rule (``eco_cell_30/Y`` and ``u_linker.s2_up_label[2]/D``), which the
global-route repair had met; the ECO stage now repairs its own nets again on
the extraction after detailed routing, which added one buffer.

The ECO's scan chains are traced from its routed netlist by
``flow/scan_chain_list.py``, through buffers, delay cells and inverter
pairs; on the base's netlist the tracer gives the base's own chain list.
Chains 5 and 6 took the new clk_pix flops (1,418 and 1,420 flops), and
``make eco_scan_sim`` shifts all eight through. ``make eco_scan_sim_fault``
runs the base's chain list on the ECO's netlist, which must fail on chains 5
and 6 alone, and does. ``make eco_xcheck`` runs the four-state reset check
on the patched RTL and on the ECO's synthesized netlist, to which the routed
one is proved equal; both pass.


Release 1.2
===========

On the base with the spare plan with drive, the ECO's first build held every
base cell at legalisation, and sign-off's clock check failed on the clock
slew of six pins of one leaf at the typical corner::

   FAIL  clocks       slew/func/typ_1p20V_25C: 225.36 ps (at most 150),
                      u_linker.u_link.rdata_q[27]$_DFF_P_/CLK; 6 of 10052 pins over

The new read-data register ``u_linker.u_link.rdata_q[27]`` had joined the
leaf of ``u_linker.u_link.rdata_q[9]`` by LINK's data outputs, but the
legaliser found no free row there, since the spare groups fill the rows
along LINK's edge, and placed it 431 um away, round LINK's west end. Unused
spare gates now give way to the new cells at legalisation (commit 0830d86),
and the register stood 138 um from its leaf. The revision then passed
sign-off. The figures below are those of the release base, which adds a
spare group at the linker's east end (the flow of commit 63ce869):

==========================================  ================================
Figure                                      ECO (sign-off, ``--record``)
==========================================  ================================
Cells added, removed, moved, resized        123, 62, 43, 0 (the moved are
                                            unused spare gates)
Nets rerouted                               353
Setup, hold                                 0.702 ns, 0.126 ns
Power on the two-bin workload               71.57 mW
Verdict                                     SIGNOFF PASS, 30 checks
==========================================  ================================

``make eco_equiv`` proved both chained proofs EQUIVALENT, ``make
eco_scan_sim`` shifted the eight chains (chains 2 and 6 of 1,426 and 1,431
flops; 5,772 cycles), ``make eco_xcheck`` and ``make eco_check_views``
passed, and ``make eco_grt_check`` found the tightest area at 98% of what
detailed routing can fill, none above, with 169 tracks into the reserve.
LINK_TWO_BIN joined ``clknet_leaf_774_clk_pix``, the leaf of
``u_linker.s4_up_label[5]``.
