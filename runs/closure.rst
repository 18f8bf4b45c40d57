=========================
Closure of both revisions
=========================

The layout was rebuilt after five changes: the tap select registered beside
each line buffer, the block's own design rules in both modes, extraction that
follows sign-off's, repair of nets that the scan controls hold constant in
functional mode, and buffers on long clock wires. Each run below is a full
rebuild from synthesis on 8 threads in ``build/lead``, judged first on the
flow's own routed report and then by sign-off's slack, electrical and clocks
checks (``signoff run ... --only slack,electrical,clocks``).

Runs
====

Setup is at the slow corner and hold at the fast one. The flow's figures of
runs A and before use one nominal SPEF for both corners; from run B on, each
corner has its own extraction, with the capacitance scaled as sign-off scales
it (see the correlation record).

===  ==================================  ===========  ===========  ==========================================
Run  Change                              Flow (ns)    Sign-off     Sign-off's failing items
                                         setup, hold  (ns)
===  ==================================  ===========  ===========  ==========================================
A    tap select copies, design rules,    0.778,       0.741,       slew: 20 pins, worst 1.038 ns (limit 0.59);
     LEF resistances in extraction,      0.112        0.109        capacitance: 392 fF on the early SRAM
     0.75 ns routed margin                                         branch (limit then 370 fF)
B    one SPEF a corner, 0.1 ns routed    0.798,       not run      (flow report: data slews to 0.84 ns on
     margin, slews repaired with the     0.110                     nets held constant in func mode, clock
     scan controls free, 0.74 pF                                   slews to 0.84 ns)
C    estimates with the LEF's cut        0.184,       not run      (hold at global route -1.023 ns before
     resistances, 20% slew margin        0.098                     repair; taken back)
D    C's estimates taken back, routed    0.240,       not run      (LB5's enables behind nine delay cells;
     repair with the scan controls       0.111                     taken back)
     free, early branch of two macros
     a leaf
E    early branch of four macros a       0.798,       0.809,       slew: clkbuf_leaf_4_clk_pix/A 0.809 ns
     leaf again                          0.110        0.110
F    clock wires over 300 um buffered    0.507,       0.588,       clocks: port skew 1.485 ns (limit 0.5)
     before routing                      0.109        0.108
G    over 450 um                         0.771,       see below
                                         0.110
H    clock loads across a macro from     0.599,       0.658,       clocks: port skew 0.644 ns (limit 0.5)
     their driver buffered at the        0.110        0.109
     macro's end after the tree
I    clock pins over 0.47 ns at global   0.796,       0.807,       none
     route buffered half way along       0.110        0.110
     their route (commit d47d9ac)
===  ==================================  ===========  ===========  ==========================================

Run A
=====

The tap select of the ten buffers is now registered beside each buffer from
the lead column's next phase (the specification, section Window), so the
signed-off worst path of 213b95e, from ``u_pixin.lead[1]`` in the west to
LB7's taps in the east, is gone. ``make rtl_equiv`` proves the synthesized
netlist of the new RTL equal to the frozen RTL of 75df327, cycle by cycle
after reset, with registers free, so that the twenty new copies are matched
by function (EQUIVALENT in 16 minutes on 8 threads). The bench passes all
twelve runs in both simulators.

The electrical check then failed on two causes. Twenty pins on nets that
``scan_en`` and ``scan_mode`` hold constant in functional mode were never
repaired, because repair timed the functional mode alone, while sign-off
judges slews in both modes::

   fail slew/func/slow_1p08V_125C: 20 pins over; worst load_slew55918/A 1.038 ns (at most 0.59)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst sram_early_l0_1/X 391.8 fF (at most 370)

Repair before and after routing now runs with both scan controls free. The
capacitance limit was first set from a sg13g2_buf_4 and is now set from a
sg13g2_buf_8 (0.74 pF), which the early branch's root meets.

Runs B to D
===========

Run B showed that the slews of those nets grow by up to 40% from the
estimate to the routed wires. Run C gave the estimates the LEF's cut
resistances, which made the clock trees' estimated arrivals differ from the
routed ones by so much that global routing started 1.0 ns short of hold; it
was taken back. Run D repaired the routed layout with the scan controls free,
which cleared every data net, but its early SRAM branch of two macros a leaf
clocked the macros later and needed nine delay cells on LB5's enables; the
branch went back to four macros a leaf in run E.

Run E
=====

One clock net was left over its limit at every corner::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_4_clk_pix/A 0.8088 ns (at most 0.59)

Its driver, ``clkbuf_4_1__f_clk_pix``, lies in the west channel at y = 854 um
and its far sink at y = 1,304 um, across a pair of line buffers. Over the
macros only Metal5 is free, so the router took the net round the pair, with
3,653 um of wire for a span of 154 x 495 um. The tree builder sees the net's
straight length only.

Runs F and G
============

``repair_clock_nets`` now buffers clock wires above a set length after the
tree is built. At 300 um it added 124 buffers on 40 nets, cleared the slew,
and moved 33 of the 213 port registers' clock arrivals by up to 1.49 ns from
the mean at the slow corner::

   fail port_skew/func/slow_1p08V_125C/clk_pix: 1.4851 ns (at most 0.5), u_linker.mask_bit$_DFF_PP0_/CLK at 4.372, mean 2.887

At 450 um it added 59 buffers on 31 nets (at 600 um, 22 on 19 nets, and the
flow read 0.407 ns of setup).

Runs H and I
============

Runs H and I start from the release run's placed database (commit 0616350)
and change only what follows. The global router's own figures show the
cause of run E's pin: at the first global route the net
``clknet_4_1__f_clk_pix`` took 4,030 um, and its load read 0.99 ns of slew.
The route leaves the driver's channel westwards, runs along the die's west
margin and across the macros' Metal5, climbs the east side of the column to
the top margin, and comes back west over the top line buffer into the
north-west channel (``west_channel_2``). That channel, between two line
buffers whose pins face it, has the most horizontal overflow of the whole
global route (1,540 tracks over 434 gcells in ``congestion_by_zone.txt``),
so the router does not enter it from the east. Without the tree's
non-default rule the same net took 1,390 um, but the early SRAM branch then
went round instead, with 1.26 ns at two SRAM clock pins; the rule was kept.

Run H buffered, after the tree was built, every clock load that lies on the
other side of a macro spanning both it and its driver, at the macro's open
end (21 buffers). The pin was cleared, but the linker's mask registers,
whose branch crosses the LINK macro twice, got two buffers more and arrived
0.644 ns after the port registers' mean (limit 0.5); it was taken back.

Run I (``flow/clock_detours.tcl``) acts on the global routes instead: each
clock pin over 0.47 ns of slew at the slow corner (the 0.59 ns rule less the
20% repair margin) gets a sg13g2_buf_16 half way along its net's global
route, at the nearest place inside the core that no macro covers, and the
nets are routed again, in up to three rounds. Round 1 buffered five nets
(run E's pin, two early SRAM branch nets, a clock gate's branch and a leaf
across the pixel input's line buffer), round 2 one of the new nets, and
round 3 found none. Every clock pin then read at most 0.41 ns at global
route. On the routed layout sign-off's slack and clocks checks passed, with
the port registers within 0.145 ns of their mean, and the electrical check's
only failing item was the pending row of run E's pin, under which nothing
failed any more (the row was then removed)::

   FAIL  electrical   19 of 20 items passed, 112 s
           fail pending/slew/*: nothing fails under the pending row kuduro_mcd:electrical:slew/*: remove the row
   PASS  slack        39 of 39 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 212 s
   figures: period_ns=8.333 setup_slack_ns=0.80707 hold_slack_ns=0.11035

The ECO made on run I's base (``build/eco_clk2``) proved equal to the
patched RTL (below), but two of its data pins read 0.70 ns routed, on the
net from a copied gate to ``u_linker.s2_up_label[2]``, although repair on
the global routes had met 0.35 ns there. The ECO stage now repairs its own
nets once more on the extraction after detailed routing, through the base's
routed-repair step, with every start cell held and locked; one buffer more
cleared both pins. The ECO's frozen, equiv, slack, clocks and routing
checks then passed, and its electrical check failed only on its pending
row, under which nothing failed any more (117 cells added, 63 removed, none
moved; ``build/eco_clk2_sq2``).

The ECO's edit on the release base
==================================

The release run's ECO failed because ``flow/eco_patch.py`` matched the
patched netlist's nets to the base's synthesized gates by name. On the
release base, timing repair had moved an inverter across ``_28243_``: its
input is now ``rebuffer54096``, an inverter of ``u_linker.s1_bin[0]``, so
the routed gate gives the complement of the synthesized one, and the copied
cones of ``s2_up_label[8:0]``, ``s2_left_ok`` and ``s2_up_ok`` read it. The
match is now made against the routed netlist's own gate outputs, simulated
with the same random values, and registers and ports are taken directly.
On the release run's base (``build/eco_v2``), ``make eco_equiv`` then
passed both proofs: the synthesized ECO netlist against the patched RTL
(EQUIVALENT) and the routed ECO netlist against the synthesized one,
register by register (EQUIVALENT).

Release run
===========

Run E's settings were committed (0616350) and the whole of ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean export of that commit,
with the locked limits beside the export so that the lock check ran. It rebuilt the base
to GDS exactly as run E (0.798 ns of setup and 0.110 ns of hold on the flow's
extraction, the same pins over their limits), made the ECO on it, and ran
each revision's whole sign-off and the project's own checks. ``--release``
was not given, since it fails on any open item, and one pin is open.

The base's whole sign-off passed every check but the electrical one, whose
only failing pin is the listed miss::

   PASS  lvs          11 of 11 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1395 s
   figures: synth_cells=34957 power_mw=76.191 setup_slack_ns=0.8088 hold_slack_ns=0.11035
   SIGNOFF OPEN kuduro_mcd (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The scan shift simulation of all eight chains, the four-state reset run of
the RTL and of the netlist, the equivalence of the placed netlist with the
RTL (EQUIVALENT), the hand-off views and their check against flat timing
(worst difference 2.2 ps against a 10 ps tolerance) passed on the base.

==============================  ==============  ==============
Figure                          213b95e         0616350
==============================  ==============  ==============
Setup slack, every mode         0.496 ns        0.809 ns
and corner
Hold slack, every mode and      0.079 ns        0.110 ns
corner
Static IR drop, worst rail      0.14%           0.12%
Power on the workload           80.1 mW         76.2 mW
Cell area                       0.997 mm2       1.015 mm2
DRC markers (main rules)        0               0
Pins over a slew limit          0 (2.5 ns       1 (0.59 ns
                                limit)          limit)
==============================  ==============  ==============

The ECO revision, made by the same scripts on this base, counted 119 cells
added, 63 removed and 2 moved, and passed the frozen, slack, clocks and
routing checks. Its routed netlist is wrong: sign-off's equiv, rtl and
gatesim checks fail, every bench run fails on the final netlist with wrong
labels in the mask (``MISMATCH cycle 22506: mask beat 11342 bit 1 label 14,
expected bit 1 label 13`` in the workload), and power and drop could not be
computed on that workload. The project's own ``make eco_equiv`` on a copy of
the build finds the cause's place: the synthesized ECO netlist is equivalent
to the patched RTL, and the routed one differs from it at the data inputs of
``u_linker.s2_up_label[8:0]``, ``s2_left_ok`` and ``s2_up_ok``, with the
ECO's copied gates among the suspects. ``s2_up_ok`` is not among the
registers whose cones the patch copies, so the edit of
``flow/eco_patch.py`` breaks a cone that it shares with them on this base.
It was not fixed in this run. Two data pins of the ECO's repair also read
over the slew limit at the slow corner (worst ``load_slew58348/A``, 0.635
ns).

Second release run
==================

Commit 32d36ec (runs I and the ECO's routed repair, with the ECO's edit
mended) was exported clean, with the locked limits beside it, and ``make
signoff`` rebuilt both revisions to GDS; the base's flow figures equalled
run I's (0.796 ns of setup, 0.110 ns of fast hold, the same six clock
buffers), and the ECO's netlist equalled that of ``build/eco_clk2`` byte for
byte. Given ``SIGNOFF_FLAGS="--release --record"``, both sign-off runs
stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), while the project's own checks
ran and passed: the scan shift simulation, the four-state reset runs and
the placed netlist's equivalence on the base, ``make eco_equiv`` on the ECO
(both proofs EQUIVALENT), and both revisions' views against flat timing
(worst 2.2 ps on the base and 2.3 ps on the ECO, against 10 ps).

Each revision's whole sign-off was then run with ``--record`` on that build
(base 18 minutes, ECO 21), and both passed::

   PASS  lvs          11 of 11 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1092 s
   figures: ... synth_cells=34957 ... cell_area_um2=1.0133e+06 wire_length_um=3.1761e+06 power_mw=76.296 period_ns=8.333 setup_slack_ns=0.80707 hold_slack_ns=0.11035 ...
   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=34999 ... cell_area_um2=1.0142e+06 wire_length_um=3.189e+06 power_mw=76.394 period_ns=8.333 setup_slack_ns=0.80705 hold_slack_ns=0.11035 ...
   SIGNOFF PASS kuduro_mcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's frozen check counted 117 cells added, 63 removed, none moved or
resized, with pins, outline and clock tree unchanged (goals: at most 150
added and 400 moved). Static drop was 0.11% on VDD and 0.13% on VSS in both
revisions, the port registers' clock arrivals lay within 0.145 ns of their
mean, and power on the workloads was 76.3 mW (base) and 76.4 mW (ECO, its
two-bin workload). The ECO's scan chains, traced from its routed netlist,
shifted through (``make eco_scan_sim``; the base's chain list failed on
chains 5 and 6 alone), and the four-state reset check passed on the patched
RTL and the ECO's synthesized netlist (``make eco_xcheck``), both on this
build. The recorded figures are in ``runs/signoff.csv``.

==============================  ==============  ==============  ==============
Figure                          213b95e         0616350         32d36ec
==============================  ==============  ==============  ==============
Setup slack, every mode         0.496 ns        0.809 ns        0.807 ns
and corner
Hold slack, every mode and      0.079 ns        0.110 ns        0.110 ns
corner
Static IR drop, worst rail      0.14%           0.12%           0.13%
Power on the workload           80.1 mW         76.2 mW         76.3 mW
Cell area                       0.997 mm2       1.015 mm2       1.013 mm2
DRC markers (main rules)        0               0               0
Pins over a slew limit          0 (2.5 ns       1 (0.59 ns      0 (0.59 ns
                                limit)          limit)          limit)
==============================  ==============  ==============  ==============

The kit's antenna deck made stricter (``make antenna_strict``, sign-off's
notes on this kit) found no marker in its 31 rule categories on the base's
GDS of this build (24 minutes).

Final release run
=================

Commit 37ef761, which holds the recorded figures, was exported clean with
the locked limits beside it, and ``make signoff THREADS=8`` ran with its default
``SIGNOFF_FLAGS=--release`` (45 minutes). It rebuilt both revisions to GDS,
ran each revision's whole sign-off under the release bars, with nothing
open and the figures compared with ``runs/signoff.csv``, and ran the
project's own checks on each::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=34957 ... power_mw=76.296 period_ns=8.333 setup_slack_ns=0.80707 hold_slack_ns=0.11035 ...
   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=34999 ... power_mw=76.394 period_ns=8.333 setup_slack_ns=0.80705 ...
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults

   both revisions and their checks passed

The project's checks in that run: scan shift of all eight chains (base 5,712
shift cycles, ECO 5,728), the four-state reset run of the RTL and the
synthesized netlist of each revision, the placed base netlist EQUIVALENT to
the RTL, both ECO proofs EQUIVALENT, and each revision's Liberty views
within 2.2 ps (base) and 2.3 ps (ECO) of flat routed timing. Sign-off's
DRC notes that the kit's extra rules and density were not run, and that the
SRAMs are black boxes to DRC and LVS.

The kit's antenna deck made stricter was run on the ECO's GDS of the second
release run (``make antenna_strict``): no marker in its 31 rule categories.
Its first run there wrote no report, because the deck reads a relative
report path from the GDS's folder; the marker count failed on the missing
report, and the make include now gives whole paths (e2e5e5a).

Run J
=====

Seven clock buffer inputs still read up to 0.34 ns at the slow corner in the
flow's routed report, over the constraints' 0.25 ns clock limit (sign-off
holds clock pins to 0.59 ns and passes them). Run J, from run I's placed
database, lowered ``CLOCK_DETOUR_SLEW`` from 0.47 to 0.20 ns (the clock limit
less the 20% margin). Round 1 buffered ten nets, among them the early SRAM
branch net of four macros, whose loads then read 1.76 ns behind one buffer;
round 3 still left two SRAM clock pins at 0.58 and 0.59 ns. After the repair
on the global routes the slow corner read -5.453 ns of setup, and routed
-4.493 ns of setup and -0.057 ns of fast hold. It was taken back and not run
through sign-off: buffering one point of a net that has several far loads
serves a single detour, not a spread branch. The seven pins stay a listed
weakness.

Release 1.1 run
===============

Release 1.1 changed the RTL (21 clock gates), the floorplan (the west
corridor and the held channel ends), the placement, the tie cells and the
clock tree (records of the power, the channels and the clock tree). Each
revision's whole sign-off was first run with ``--record`` on the build of
the flow of commit 7fdcdde. The base's first such run stopped at the drop
check::

   error drop/VSS: power.sources: ['TopMetal1', 881.54, 31.34] lies on no wire of VSS

The grid had cut a TopMetal1 VSS stripe short beside LB5, and the feed-point
generator put that stripe on every strap row. It now gives a stripe points
only on the rows that it spans (commit 01e1bb1), and the runs then passed:
the base with 29 checks (setup 0.528 ns, hold 0.106 ns, drop 0.16%,
69.5 mW) and the ECO with 30 (69.7 mW; 135 cells added, 62 removed, 1
moved). The ECO's first quick runs had failed sign-off's clock check, with
its new LINK read-data registers on clock leaves of eight that read 151 to
181 ps at the typical corner against 150 ps, and the ECO stage now picks each
new register's leaf by its clock edge, one new register a leaf (commit
7fdcdde).

Commit 28d6acf, which holds the recorded figures, was exported clean with
the locked limits beside it, and ``make signoff THREADS=8`` ran with its
default ``SIGNOFF_FLAGS=--release``::

   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   both revisions and their checks passed

The project's checks in that run: scan shift of all eight chains (base 5,712
shift cycles), the four-state reset runs of the RTL and the synthesized
netlist, the placed base netlist EQUIVALENT to the RTL, and the base's
Liberty views within 3.2 ps of flat routed timing (slow corner; 1.9 ps
typical, 1.1 ps fast). On the ECO: both proofs EQUIVALENT, its chains traced
from its routed netlist shifted through (5,728 shift cycles), the four-state
reset check passed, and its views were within 3.2 ps. The run took 55
minutes. Its flow figures equal those of the record runs (setup 0.528 and
0.530 ns, hold 0.106 and 0.107 ns, 69.5 and 69.7 mW).

The kit's antenna deck made stricter (``make antenna_strict``) found no
marker in its 31 rule categories on the base's GDS of the release run. It
was not run on the ECO's GDS of release 1.1.

Release 1.1, second build
=========================

The first release 1.1 build left its fresh global route over what detailed
routing can fill (112% at the mouth of the LB6/LB7 channel). The channel
holds now shape global placement only, the channel ends are held to 60% and
the two middle channels to 60% along their length (commit cb72181, runs 52
to 55 of the channels record), and ``make grt_check`` passes: the tightest
area is at 100%, with no area above. On that layout one clock pin read
0.259 ns, and the global route stage now sizes up the driver of any clock
pin over 0.2 ns on its estimate (commit 300142b, clock tree record).

Each revision's whole sign-off was run with ``--record`` on the build of
commit 300142b (base 18 minutes, ECO 20), and both passed::

   figures: ... synth_cells=34231 ... cell_area_um2=9.9499e+05 wire_length_um=3.1914e+06 power_mw=70.162 period_ns=8.333 setup_slack_ns=0.63661 hold_slack_ns=0.10795 ...
   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: ... synth_cells=34232 ... cell_area_um2=9.9599e+05 wire_length_um=3.2122e+06 power_mw=70.269 period_ns=8.333 setup_slack_ns=0.41376 hold_slack_ns=0.1106 ...
   SIGNOFF PASS kuduro_mcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's frozen check counted 130 cells added, 63 removed and 1 moved, with
pins, outline and clock tree unchanged. Static drop was 0.18% on VDD and
0.17% on VSS in both revisions, and the port registers' clock arrivals lay
within 0.095 ns of their mean. The ECO's worst setup path (0.414 ns) runs
from LINK's read data (``A_DOUT[55]``) into ``u_linker.u_link.rdata_q[55]``,
one of the eight registers that the ECO adds.

==============================  ==============  ==============
Figure                          28d6acf         300142b
==============================  ==============  ==============
Setup slack, base and ECO       0.528, 0.530    0.637, 0.414
Hold slack, base and ECO        0.106, 0.107    0.108, 0.111
Static IR drop, worst rail      0.16%           0.18%
Power, base and ECO             69.5, 69.7 mW   70.2, 70.3 mW
Cell area, base                 0.997 mm2       0.995 mm2
Placed cells, base              47,483          46,932
Worst clock pin (flow)          0.216 ns        0.203 ns
Global route, tightest area     112%            100%
==============================  ==============  ==============

Release 1.1 run, second build
=============================

Commit 6642272, which holds the recorded figures of the second build, was
exported clean with the locked limits beside the export, and ``make signoff
THREADS=8`` ran with its default ``SIGNOFF_FLAGS=--release``::

   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   both revisions and their checks passed

The project's checks in that run: scan shift of all eight chains (base
5,712 shift cycles), the four-state reset runs of the RTL and the
synthesized netlist, the placed base netlist EQUIVALENT to the RTL, and the
base's Liberty views within 3.5 ps of flat routed timing (slow corner;
1.8 ps typical, 1.3 ps fast). On the ECO: both proofs EQUIVALENT, its chains
traced from its routed netlist shifted through (chains 4 to 6 of 1,417,
1,416 and 1,420 flops, 5,728 shift cycles), the four-state reset check
passed, and its views were within the same 3.5 ps. The run took 60
minutes. Its sign-off figures equal those of the record runs (setup 0.637
and 0.414 ns, hold 0.108 and 0.111 ns, 70.2 and 70.3 mW), and on its build
``make grt_check`` passed (tightest area 100%, none above, 256 tracks into
the reserve) and ``make clock_figures`` found no clock pin over 0.25 ns in
either revision (worst 0.203 ns). The stricter antenna deck found no marker
in its 31 rule categories on either revision's GDS of the build of commit
300142b (``make antenna_strict``).


Release 1.2 run, first plan
===========================

Commit 9498e43, which holds the recorded figures of the release 1.2 layouts
(the flow's build at 97c5d17, recorded with ``--record``), was exported clean
with the locked limits beside the export, and ``make signoff THREADS=8`` ran
with its default ``SIGNOFF_FLAGS=--release``. It rebuilt the three revisions
to GDS and took 65 minutes::

   SIGNOFF FAIL kuduro_mcd (not signed off): 29 passed; failed: parasitics
   SIGNOFF FAIL kuduro_mcd_eco (not signed off): 30 passed; failed: parasitics
   SIGNOFF FAIL kuduro_mcd_eco_metal (not signed off): 27 passed; failed: antenna, parasitics, slack,
       electrical
   failed: kuduro_mcd kuduro_mcd_eco eco_checks kuduro_mcd_eco_metal eco_metal_checks

Under ``--release`` nothing may be open, so the rows of ``signoff/pending``
fail the runs. Each revision's record check passed: the release run's
figures equal the record runs' (setup 0.718, 0.717 and -1.128 ns, hold
0.108, 0.119 and 0.119 ns, 71.356, 71.458 and 71.468 mW). The base's own
checks passed in the run: scan shift of all eight chains (5,748 shift
cycles), the four-state reset runs of the RTL and the synthesized netlist,
the placed netlist EQUIVALENT to the RTL, the Liberty views within 2.8 ps of
flat routed timing (slow; 1.7 ps typical, 1.1 ps fast) with the ECO's
register absent, and ``make grt_check`` (99%, none above, 147 tracks into
the reserve).

The ECO revision's checks stopped at its chained proof, whose routed job,
with registers paired by name, ended INCONCLUSIVE on the base's spare flops,
and the metal-only revision's at the same proof; the checks behind them in
the same make call did not run. The routed job now matches registers by
behaviour (commit 6c1c7e3), and the four-state run of the metal-only
revision takes its synthesized netlist (commit 1da221b). With the scripts of
those commits the checks ran on the release run's own build: both of the
ECO revision's proofs and both of the metal-only revision's EQUIVALENT,
``make eco_grt_check`` 98% with none above (184 tracks). The other checks
passed there too: the ECO's chains traced and shifted (5,764 shift cycles),
the metal-only revision's chains equal to the base's and shifted (5,748),
the four-state reset runs of both, and both revisions' Liberty views within
2.8 ps of flat routed timing (slow; 1.8 ps typical, 1.1 ps fast). The
metal-only revision's views are told apart by a net that its edits create,
and the view check, written for register names, first missed that net's
declaration (``eco_spare_loop6_28_X;``); it now also takes a net's name
before ``;``, ``)`` or ``,``. ``make eco_metal_masks`` found Metal2 to
Metal4 and Via1 to Via3 changed and every other layer as in the base.

The parasitics row of every revision is sign-off's extraction of one spare
tie net, ``spare_grid14_8_low``: the flop pin ``spare_grid14_13/D`` reads
21.6 ohm to no other node in its SPEF, while sign-off's own routing check
finds no open, the flow's extraction reads the net whole, and ``make opens``
finds all 47,456 nets of the base joined. The metal-only revision's rows
are in its run record.

Run again with the installed sign-off (1.6d) on the same layout, the
parasitics check failed the same way. Its extraction, run by hand on the
layout's DEF with the sign-off's own OpenROAD build and the kit's rules, left
the flop pin's segment out again, while the place-and-route tool's extraction
of the same DEF, with the same rules, joined all nine pins. The layouts of
the spare plan with drive have no such net, and sign-off's parasitics check
passes on all three revisions, so the row was removed.

Release 1.2 run, plan with drive
================================

Commit f914952, which holds the recorded figures of the layouts of the
spare plan with drive, was cloned clean, and ``make signoff`` ran there with
an empty HOME and its default ``SIGNOFF_FLAGS=--release``. It rebuilt the
three revisions to GDS, judged them and ran every project check in 70
minutes::

   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kuduro_mcd_eco_metal (not signed off): 29 passed; failed: electrical; not
       applicable: lock, rebuilt, levels, faults
   failed: kuduro_mcd_eco_metal

The metal-only revision's electrical check is the row of
``signoff/pending`` (ten slew pins), which fails under ``--release``. Each
revision's record check passed, and the figures equal the record runs'
exactly (setup 0.591, 0.585 and 0.461 ns, hold 0.120, 0.122 and 0.120 ns,
71.383, 71.492 and 71.486 mW). The lock check was not applicable, since the
locked files were not placed beside the clone; it passed in the three record
runs. Every project check passed on all three revisions: the scan shift of
the eight chains (5,748, 5,768 and 5,748 cycles), the four-state reset runs,
the placed netlist EQUIVALENT and both chained proofs of the ECO and
metal-only revisions EQUIVALENT, the Liberty views of each within 10 ps of
flat routed timing, ``make grt_check`` (97%, none above, 188 tracks) and
``make eco_grt_check`` (100%, none above, 288 tracks).

Release 1.2 run
===============

Commit 969a825, which holds the recorded figures of the release layouts
(the spare plan with drive and the group at the linker's east end, flow of
commit 63ce869), was cloned clean, and ``make signoff`` ran there with an
empty HOME and its default ``SIGNOFF_FLAGS=--release``. It rebuilt the
three revisions to GDS, judged them and ran every project check in about 70
minutes::

   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   all three revisions and their checks passed

Each revision's record check passed, and the figures equal the record runs'
exactly (setup 0.700, 0.702 and 0.485 ns, hold 0.126 ns on each, 71.466,
71.565 and 71.576 mW). The lock check was not applicable, since the locked
files were not placed beside the clone; it passed in the three record runs.
Every project check passed on all three revisions: the scan shift of the
eight chains (5,748, 5,772 and 5,748 cycles), the four-state reset runs,
the placed netlist EQUIVALENT and both chained proofs of the ECO and
metal-only revisions EQUIVALENT, the Liberty views of each within 3 ps of
flat routed timing (worst -0.0029 ns at the slow corner), ``make
grt_check`` (99%, none above, 155 tracks) and ``make eco_grt_check`` (98%,
none above, 169 tracks). The stricter antenna deck, which ``make signoff``
does not run, found 0 markers on the GDS of each revision of the record
builds.

Release 1.3 run
===============

Commit 243670a, which holds the recorded figures of the four levels, was
cloned into a folder beside the locked limits, where sign-off's lock check
looks for them, and ``make signoff`` ran there with an empty HOME and its
default ``SIGNOFF_FLAGS=--release``. It rebuilt the 120 MHz block, its two
revisions and the 135 MHz grade to GDS, judged them and ran every project
check in 107 minutes::

   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135: 31 passed; not applicable: rebuilt, levels, faults
   all four levels and their checks passed

The lock check passed on each level, and so did each record check, whose
figures equal the record runs' exactly (setup 0.700, 0.702, 0.485 and
0.213 ns, hold 0.126, 0.126, 0.126 and 0.131 ns, 71.466, 71.565, 71.576
and 80.291 mW). The grade's frozen check found its ports, pins, pin order
and outline unchanged against the 120 MHz block of the same run. Every
project check passed on the four levels: the scan shift of the eight chains
(5,748, 5,772, 5,748 and 5,748 cycles), the four-state reset runs of the
RTL, the synthesized and the routed netlists, the metal-only revision's
tied-off LINK_TWO_BIN flop failing as it must, the placed netlists
EQUIVALENT and both chained proofs of each revision EQUIVALENT, the Liberty
views of each within 0.01 ns of flat routed timing, ``make grt_check`` on
the block (99%, none above, 155 tracks) and on the grade (98%, none above,
150 tracks), ``make eco_grt_check`` (98%, none above, 169 tracks) and the
grade's clock pins (none over 0.25 ns). The stricter antenna deck, which
``make signoff`` does not run, found 0 markers on the grade's GDS of the
record build; the 120 MHz levels' GDS are release 1.2's, on which it found
none.

Extra DRC rules
===============

A whole sign-off at the release bars leaves the kit's extra DRC rules out
of a block over 10,000 cells, so they had never run on this block. Sign-off's
own drc ran once with them on the GDS of each level of release 1.3, as
built by the release 1.3 run, through ``signoff/drc_extra_rules.toml``
(``--only drc``, ``patience = 8``, two cores), for example::

   signoff run signoff/drc_extra_rules.toml --only drc -j 2 -D level=kuduro_mcd -D build=BUILD --out OUT

Its drc holds the GDS to the routed DEF, runs the main rules on two cores
and then the extra deck (``sg13g2_maximal.drc``) on one core, flat.

================================  ==========================  ===========  ======================
Level (release 1.3 GDS)           drc                         Time         Markers
================================  ==========================  ===========  ======================
``kuduro_mcd``                    passes, 862 rules           2 h 24 min   0 in 272 categories
``kuduro_mcd_135``                passes, 862 rules           2 h 26 min   0 in 272 categories
``kuduro_mcd_eco``                passes, 862 rules           2 h 19 min   0 in 272 categories
``kuduro_mcd_eco_metal``          passes, 862 rules           2 h 18 min   0 in 272 categories
``kuduro_mcd_135_eco`` (1.4)      passes                      2 h 22 min   0 in 272 categories
``kuduro_mcd_135_eco_metal``      passes                      2 h 22 min   0 in 272 categories
(1.4)
``kuduro_mcd_4096`` (99567d4)     passes                      2 h 53 min   0 in 272 categories
================================  ==========================  ===========  ======================

Sign-off's lines of the four runs::

   PASS  drc          3 of 3 items passed, 8614 s
   PASS  drc          3 of 3 items passed, 8760 s
   PASS  drc          3 of 3 items passed, 8325 s
   PASS  drc          3 of 3 items passed, 8295 s

The extra deck took 2 h 14 to 2 h 17 min of the runs and 6.5 GB each. A
first run of the two 120 MHz revisions, started beside the other two, was
stopped after 2 h 05 min of the extra deck, unfinished, to leave memory for
the revisions' sign-off runs (``klayout exited with -9``); their GDS and
database matched in that run, and the second run is the one in the table.
The grade's two revisions ran later, on the GDS of the release 1.4 run
(``-D level=kuduro_mcd_135_eco`` and ``kuduro_mcd_135_eco_metal``, with each
revision's build folder and design description), two at a time on two
cores each::

   PASS  drc          3 of 3 items passed, 8539 s
   PASS  drc          3 of 3 items passed, 8495 s

The derivative ran on the GDS of its record build (commit 99567d4), with
``-D sram_1p=RM_IHPSG13_1P_1024x64_c2_bm_bist``, beside those two; its
extra deck took 2 h 41 min and 5.8 GB::

   PASS  drc          3 of 3 items passed, 10393 s

Release 1.4 run
===============

Commit 53e483a, which holds the recorded figures of the six levels, was
cloned into a folder beside the locked limits, and ``make signoff`` ran
there with an empty HOME, its default ``SIGNOFF_FLAGS=--release`` and
``SIGNOFF_JOBS=2``, since the extra DRC rules' runs of the two 120 MHz
revisions took 13 GB beside it. It rebuilt the six levels to GDS in 14
minutes, judged them two at a time and ran every project check, in
143 minutes in all::

   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   all six levels and their checks passed

The lock check passed on each level, and so did each record check, whose
figures equal the record runs' exactly (setup 0.700, 0.702, 0.485, 0.213,
0.205 and 0.151 ns, hold 0.126 ns on the 120 MHz levels and 0.131 ns on the
grade's, 71.466, 71.565, 71.576, 80.291, 80.404 and 80.416 mW). The routed
DEF of each release 1.3 level equals that of the release 1.3 run, and those
of the grade's revisions equal their record builds'. Every project check
passed on the six levels: the scan shift of the eight chains (5,748,
5,772, 5,748, 5,748, 5,768 and 5,748 cycles), the four-state reset runs of
the RTL and of the synthesized and routed netlists, both metal-only
revisions' tied-off LINK_TWO_BIN flop failing as it must, the placed
netlists EQUIVALENT and both chained proofs of each revision EQUIVALENT,
the Liberty views of each within 0.01 ns of flat routed timing, the fresh
global routes (block 99%, grade 98%, ECO 98%, grade's ECO 100%, none above,
with 155, 150, 169 and 145 tracks into the reserve), the masks of both
metal-only revisions (Metal2 to Metal4 and Via1 to Via3 only) and no clock
pin over 0.25 ns on any level. The stricter antenna deck, which ``make
signoff`` does not run, found 0 markers on the GDS of each level's record
build.

A first attempt at commit dc0447d was stopped at its first sign-off, since
the levels' make rules had expanded the 120 MHz revisions' build folders
before they were set (``-D build=``); 53e483a defines the rules at the end
of the Makefile.

Release 1.5 run
===============

Commit 99567d4, which holds the recorded figures of the seven levels, was
cloned into a folder beside the locked limits, and ``make signoff`` ran
there with an empty HOME, its default ``SIGNOFF_FLAGS=--release`` and
``SIGNOFF_JOBS=2``, since the kit's extra DRC rules ran beside it. It
rebuilt the seven levels to GDS, judged them two at a time and ran every
project check, in 149 minutes in all::

   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_4096: 30 passed; not applicable: frozen, rebuilt, levels, faults
   all seven levels and their checks passed

The lock check and the record check passed on each level, so every figure
equals its record run's. The routed DEF of each of the six levels of
release 1.4 equals that of the release 1.4 run, byte for byte, and the
derivative's equals its record build's. Every project check passed on the
seven levels; on the derivative: the scan shift of its eight chains (6,272
cycles), the four-state reset runs of the RTL and of the synthesized and
routed netlists, the placed netlist EQUIVALENT, the Liberty views within
0.01 ns of flat routed timing, the fresh global route at 94% with none
above (55 tracks into the reserve) and no clock pin over 0.25 ns. The
stricter antenna deck, which ``make signoff`` does not run, found 0 markers
on the derivative's record build, and the kit's extra DRC rules 0 markers
(section Extra DRC rules).

The derivative's runs at that commit were eleven. Commit 2a00e76 added a
twelfth (``wide_losses``) and a register clear to ``wide_ends`` for
mutants that survived, which changes no recorded figure (the derivative's
run record, section Sign-off).


Release 1.6 first layouts
=========================

Release 1.6 changes the RTL that every level shares (the record of frames
aborted in their first row), so all seven layouts are new. Commit 3093cb6
was cloned into a folder beside the locked limits, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran there with ``SIGNOFF_JOBS=3`` and
``SIGNOFF_THREADS=4``. It rebuilt the seven levels to GDS, judged them three
at a time, wrote their figures to ``runs/signoff.csv`` and ran every project
check::

   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN kuduro_mcd_135 (not signed off): 29 passed; open: parasitics; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN kuduro_mcd_135_eco (not signed off): 29 passed; open: parasitics; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN kuduro_mcd_135_eco_metal (not signed off): 28 passed; open: parasitics, electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_4096: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed on each level. The record check was not applicable,
since the run wrote the figures that it would compare. The open items are
the rows of ``signoff/pending``: on the grade's three levels, sign-off's
extraction of the spare tie net ``spare_grid8_8_low`` leaves the flop pin
``spare_grid8_15/D`` on a node of its own, while the router's extraction of
the same DEF joins all nine pins and ``make opens`` finds every net joined
(the fault of section Release 1.2 run, first plan, on another net of the same
kind); on the grade's metal-only revision, four slew pins of one spare gate
pair read up to 0.78 ns against 0.59 ns.

The project checks of the block, its ECO revision, the grade, its ECO
revision and the derivative stopped at the fresh global route, which
reaches 104 to 110% of what detailed routing can fill in one area on each
of them (``make grt_check`` and ``make eco_grt_check``; the run record of
frames aborted in their first row, section Layouts). The checks before it
passed on all seven levels: scan shift, four-state reset runs, equivalence
and the Liberty views within 0.01 ns of flat routed timing. The clock
figures, which follow the global route check, ran apart on the same
layouts (their routed DEFs equal the run's byte for byte): three clock pins
of the block and its revisions read 0.256 ns in the flow's report, against
0.25 ns. The stricter antenna deck, which ``make signoff`` does not run,
found 0 markers on each of the seven GDS of the run. The kit's extra DRC
rules were not run on the release 1.6 layouts.

Release 1.6 run
===============

The first layouts of release 1.6 left the fresh global route over what
detailed routing can fill and the grade's levels open (section Release 1.6
first layouts). The layouts of commit 9f2f06a hold more of each floorplan
at global placement and keep the block's pins, and both metal-only
revisions rescue the hops that find no buffer (the run record of frames
aborted in their first row, sections Global route and Metal-only revisions
of the second layouts). Commit 9f2f06a was cloned into a folder beside the
locked limits, where ``make signoff`` rebuilt the seven levels to GDS. Its
sign-off runs had been given ``--release --record`` together, which
sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the seven level rules were run
again on the same builds with ``SIGNOFF_FLAGS=--record``, three at a time on
four cores each, in 68 minutes. The metal-only revision of the block was
killed for memory in that run, beside two runs of the kit's extra DRC
rules, and ran again alone::

   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_135: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_135_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_135_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kuduro_mcd_4096: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed on each level, and the pending list was empty. The
figures are in ``runs/signoff.csv`` and in the run record's section Second
layouts. Every project check of the seven levels passed, the fresh global
route and the clock figures included.


The kit's extra DRC rules ran on the block's GDS of this run through
``signoff/drc_extra_rules.toml`` (``--only drc``, two cores), beside the
sign-off runs, and found 0 markers in 272 rule categories::

   PASS  drc          3 of 3 items passed, 5597 s

The grade's GDS ran the same way once the sign-off runs had ended (a first
run beside them was stopped after 38 minutes to leave them memory), and
also found 0 markers in 272 rule categories::

   PASS  drc          3 of 3 items passed, 4901 s

The four revisions and the derivative ran the same way on the GDS of the
release run of commit 933038c below, whose routed DEFs equal the record
builds', five at a time on two cores each, with each level's build folder
and design description (``-D level=kuduro_mcd_eco``, ``kuduro_mcd_eco_metal``,
``kuduro_mcd_135_eco`` and ``kuduro_mcd_135_eco_metal``, and the derivative
with ``-D level=kuduro_mcd -D design_json=design_4096.json -D
sram_1p=RM_IHPSG13_1P_1024x64_c2_bm_bist``). Each found 0 markers in 272
rule categories, and each run took at most 6.7 GB, the derivative's 7.2 GB::

   PASS  drc          3 of 3 items passed, 4715 s    (kuduro_mcd_eco)
   PASS  drc          3 of 3 items passed, 4780 s    (kuduro_mcd_eco_metal)
   PASS  drc          3 of 3 items passed, 4662 s    (kuduro_mcd_135_eco)
   PASS  drc          3 of 3 items passed, 4655 s    (kuduro_mcd_135_eco_metal)
   PASS  drc          3 of 3 items passed, 5707 s    (kuduro_mcd_4096)

The stricter antenna deck (``make antenna_strict``) found 0 markers in 31
rule categories on each of the seven GDS of this run.

Commit 933038c, which holds the record, was then cloned into another folder
beside the locked limits, and ``make signoff`` ran there with its default
``SIGNOFF_FLAGS=--release``, ``SIGNOFF_JOBS=3`` and ``THREADS=8``. It
rebuilt the seven levels from a clean build to GDS, judged them against the
release bars and the record, and ran every project check, in 78 minutes::

   SIGNOFF PASS kuduro_mcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_135_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kuduro_mcd_4096: 30 passed; not applicable: frozen, rebuilt, levels, faults
   all seven levels and their checks passed

The record check passed on each level, so every figure equals the record
run's, and each routed DEF equals the record build's, byte for byte.
