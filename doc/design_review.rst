=============
Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers with no part in it, who worked concrete cases through it. A second
review of the plan followed, and the changes of release 1.1 (floorplan,
clock structure and clock gating) had a review of their own before they were
built. Each failing case below is given with its
severity, the fix that the specification now holds (or the reason for none)
and the test or run that covers it. Runs named ``+test=NAME`` are runs of the
top-level testbench on ``tests/cases/NAME``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A straight crack of slope 1/8, thinned to one pixel per column, has
       neither a left candidate nor one straight above at each row step, so
       a 4-connected rule opens a new label at every step and two such cracks
       overflow the label pool.
     - serious
     - 8-connected linking: the left neighbour and the row above.
     - ``+test=slopes``: cracks at slopes 1/8 to 8, one segment each, no
       label loss.
   * - R2
     - A run of one label reads the segment table at n + 1, captures at
       n + 2 and writes at n + 3, so the next pixels read stale data or
       meet a write on the other port in one cycle.
     - serious
     - The current run's record is held in registers, the last two writes
       are forwarded, and no read meets a write to its address.
     - Assertion in the segment-table wrapper; ``+test=segtable``
       (2,048-pixel run, alternating labels).
   * - R3
     - A merge recorded late in a row leaves the row's earlier labels dead
       in the row buffer, so the next row splits or double-counts the
       segment.
     - serious
     - Applied merges stay one more row in a last-row table, through which
       every label read from the row buffer is translated.
     - ``+test=arch`` and random branched cracks against the model.
   * - R4
     - Back-to-back frames leave 64 cycles between one frame's last row and
       the next frame's first, too few to apply merges and read out 511
       labels.
     - serious
     - Five-pixel border margin, circular allocation, readout at the link's
       pace on free port cycles, losses counted.
     - ``+test=backtoback``, with ``rec_ready`` high and held low for
       stretches.
   * - R5
     - A workload of 2,048 x 8 frames has no pixel outside the margin, so
       the linker idles and power reads low.
     - serious
     - Workload of two back-to-back 2,048 x 16 frames with cracks inside
       the margin.
     - ``+test=workload``
   * - R6
     - A frame gap that is not a whole number of line periods shifts the
       line-buffer cascade, or adds latency to every later frame.
     - serious
     - Line-synchronous input on a grid of period W + 64; an off-grid line
       is a counted protocol error.
     - ``+test=gaps``: gaps of 0, 1, 2 and 5 periods, off-grid starts 65
       and 1,065 cycles after a frame.
   * - R7
     - A ``rst_reg_n`` reset between the request synchroniser and the write
       clears the held address and data, so register 0 is written with 0.
     - serious
     - Only request and acknowledge flops are reset; holding registers have
       none; minimum reset lengths are given.
     - ``+test=resets``: ``rst_reg_n`` swept over every cycle of a write
       and a read.
   * - R8
     - A write in mid-row reaches the pixel domain after two or three
       cycles depending on phase, so labels differ from run to run.
     - serious
     - Settings apply at the next accepted ``pix_sof``, or at once when
       idle.
     - ``+test=regs`` at two ``clk_reg`` phases 1 ns apart.
   * - R9
     - The spine holds its logic at about 74% before the clock tree, with
       40 um channels that fail global routing.
     - serious
     - 80 um pin channels, units assigned to regions, no region above 65%
       at global placement, soft blockages at channel mouths.
     - Floorplan check in CI reports density by region after global
       placement.
   * - R10
     - IHP's fanout limit of 8 binds clock nets, so the ECO's new flop makes
       a leaf of 9 on a frozen tree.
     - serious
     - Linker clock leaves carry at most seven sinks; the leaf that takes
       the new flop is named in the specification.
     - Sink count per clock net in u_linker after the clock tree.
   * - R11
     - SRAM data-input hold at the slow corner is 1.05 to 1.1 ns, so about
       1,000 inputs need two delay cells each that no budget counted.
     - serious
     - Hold figures corrected, delay cells budgeted, bit-mask and BIST
       inputs tied.
     - Slow-corner hold report to SRAM inputs after the clock tree.
   * - R12
     - The locked cell limit of 64,000 lets synthesis reach 96,000 cells.
     - serious
     - None: the lock is a ceiling; the planned 32,000 is held by the
       sizing parameter and the outline.
     - ``logic_cells`` of the first synthesis against 32,000 in the
       README.

Lesser findings of the first review, each answered in the specification:
the NMS entry width (13-bit response and 3-bit bin), the saturating segment
length, the 16-bit LB5 to LB6 stream, tile counts of candidates, the constant
mask latency with its own marks, counted record losses, the five-period gap
for a width change, the lead time after reset, SRAM enables held low in
scan, the 2P read margin, the SRAM fast views at -55 C and the input budget
of ``rec_ready``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A candidate whose left, upper-left and upper-right neighbours hold
       three labels needs two merges in one cycle, and three after the ECO,
       but the loop records one.
     - serious
     - One upper neighbour is used: straight above, else upper left, else
       upper right. At most one merge per pixel, also after the ECO.
     - Linker unit bench case ``three_labels``; ``+test=arch`` and
       ``+test=random`` against the model.
   * - S2
     - Chained merges in one row return a label that is already merged
       away, and the segment table is corrupted. The winner was not defined.
     - serious
     - The label that the candidate takes wins; recording a merge
       redirects every pending entry that points to the loser.
     - Linker unit bench case ``chained_merges``; ``+test=arch``,
       ``+test=backtoback`` (32 merges into one root).
   * - S3
     - A ``clk_reg`` reset while a write waits for ``pix_sof`` either lets
       the next write overwrite it or loses the next write.
     - serious
     - The pixel side drops a waiting write when its synchronised request
       falls; the register keeps its old value.
     - ``+test=resets``
   * - S4
     - A candidate refused a label keeps label 0, still links, and merges a
       good segment with 'none'. 511 usable labels against the 512 asked.
     - serious
     - A refused candidate is presented with mask bit 0 and is no
       neighbour; label 0 is an ordinary label.
     - ``+test=backtoback``
   * - S5
     - A frame that stops early never ends, the data path never goes idle
       and a waiting write hangs the register port.
     - serious
     - A missing row or pixel inside a frame is a protocol error that
       aborts the frame, which then flushes and goes idle.
     - ``+test=gaps``
   * - S6
     - Both thresholds cannot change for the same frame in a continuous
       stream, so a frame runs with a pair that was never asked for.
     - serious
     - A LOW_THRESHOLD write is held and applied together with the next
       HIGH_THRESHOLD write.
     - ``+test=regs``

Review of the release 1.1 changes
=================================

The changed plan (west corridor, held channel ends, routability-driven
placement, shared tie cells, the planned SRAM branch, the register tree's
limits, the 21 new clock gates and the ungated SRAM clocks) was reviewed with
only the requirements beside it. The review assumed typical wire values
(about 0.5 ohm and 0.2 fF a micron), since the plan gives none. The sign-off
and layout figures below are those of the first release 1.1 base layout
(commit 28d6acf).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - One root at the port drives the SRAM branch's whole trunk, about
       1,200 um up the spine to the north-west channel's buffer, so the far
       taps would see about 0.33 ns of clock edge.
     - serious
     - The trunk is driven from its middle, by a second sg13g2_buf_16 half
       way between the lowest and highest channel, so that no part of it is
       longer than half the column. Every early SRAM is four buffers from
       the port.
     - ``make clock_figures``: no clock pin over 0.25 ns at either corner,
       the worst 0.216 ns; the trunk's pins read 0.14 ns or less.
   * - T2
     - Without the detour patch, a register-tree net between two west
       channels must route round the macros at about three times the length
       that the tree builder buffered for.
     - serious
     - No wire of the tree runs more than 400 um between two of its cells,
       and a clock gate whose registers spread over more than 300 um is
       copied. No detour buffer is added.
     - ``make clock_figures``: 12,488 clock pins, none over 0.25 ns; the
       flow's routed report lists no pin over a limit.
   * - T3
     - The gate of the pending-merge registers takes ``take_left`` from the
       linker's one-cycle loop, and its clock arrives earlier than the
       registers', so the loop loses the gate's setup time.
     - serious
     - None in the plan; the loop is timed with the gate in it.
     - Sign-off slack: 0.528 ns of setup at the slow corner over every path
       of both modes, clock-gating checks included; the ECO revision's own
       slack run.
   * - T4
     - The planned branch puts the SRAMs 1.1 to 1.45 ns ahead of the
       registers, against 0.7 to 0.9 ns in release 1.0, which eats into the
       SRAM write setup and the read path's hold.
     - moderate
     - None in the plan; the offset is what the tree gives, and sign-off
       times the SRAM pins in both modes at three corners.
     - Sign-off slack: setup 0.528 ns, hold 0.106 ns (fast corner); the
       SRAMs are clocked at 0.74 ns and the registers at up to 2.92 ns at
       the slow corner (``make clock_figures``).
   * - T5
     - The capture registers that feed the next line buffer sit by the
       spine, so the 64-bit buses between west channels may still enter by
       the channel mouths and leave the corridor unused.
     - moderate
     - None; the corridor's use is measured.
     - Global routes with and without the corridor (run record of the
       channels): the die-margin and over-macro vertical overflow fell from
       952 and 297 tracks to 112 and 14.
   * - T6
     - The corridor takes rows from the spine, and with the utilization
       fixed the placer has little room to relieve crowding.
     - moderate
     - The held channel ends, and in the second change the held middle
       channels, which return the spine's spill to the spine and the outer
       channels.
     - ``make grt_check``: on the first layout the tightest area was still
       at 112% of what detailed routing can fill, on 0.6% of the die; on the
       release layout it is at 100%, with no area above (run 55 of the
       channels record).
   * - T7
     - The reset term in some enables is stated for the wrong kind of
       group, a zero-only group without a reset stays unknown in four-state
       simulation, and a raw asynchronous reset in an enable can cut a
       clock pulse short.
     - moderate
     - The specification now states that the term serves groups with an
       asynchronous reset and uses the unit's synchronised reset, whose
       release is timed to the clock; the gate's latch holds the enable
       while the clock is high.
     - ``make xcheck`` (four-state reset check, RTL and netlist) passes;
       ``+test=resets``; sign-off's crossing check.
   * - T8
     - A stalled link with a second record in the FIFO opens the output
       register's gate, which could load record 2 over record 1.
     - moderate
     - None needed: the gate is only wider than the load, and the
       register's own condition (a pop) still decides.
     - ``make rtl_equiv`` against release 1.0 (equivalent, cycle by cycle
       after reset); ``+test=ends`` holds ``rec_ready`` low in half the
       cycles.
   * - T9
     - The claimed saving needs 17 fF of clock load per gated bit and
       enables that are almost never on.
     - moderate
     - None; the saving is measured.
     - Sign-off power on the workload: 69.5 mW against 76.3 mW.
   * - T10
     - The ECO's new flop makes a leaf of eight, and the ECO's moves can
       stretch tie nets that the base holds from repair.
     - minor
     - The ECO stage releases the base's held tie nets before its edit,
       which would otherwise stop on a held net, and its flop joins an
       ungated leaf as in release 1.0.
     - The ECO revision's electrical and frozen checks.
   * - T11
     - The west column must clear the north strip, and the clock port no
       longer lies on the spine's centre line.
     - minor
     - None needed: SEG0's west edge (924 um) lies east of the column's
       (864 um), and the branch's trunk runs on the port's own line.
     - The floorplan check; sign-off's placement and macro checks.

Cases that passed: the outline and macro arithmetic, the gate count and
bit total, the branch wires' edges inside the channels, the corridor's
vertical tracks, the cost of an ungated SRAM edge, tie sharing within the
fanout limit, glitch-free latch gates and their test enable, and the
clk_reg gates.

Review of the second release 1.1 change
=======================================

The second change held the two middle channels to 60% at global placement,
raised the channel-end holds from 40 to 60%, removed all the holds before
legalisation, and sized up clock drivers whose pins read over 0.2 ns on the
global routes. It was reviewed with only the requirements and the changed
floorplan and clock tree sections beside it. The figures below are those of
the release 1.1 base layout of commit 300142b and its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The east column, placed at x = 1,521 um with 784.48 um macros, would
       end outside the core, and it has no corridor of its own for the
       wires between the east channels.
     - serious
     - None needed. The column stands at x = 1,520.64 um and ends at
       2,305.12 um, inside the core's east edge (2,305.44 um). An east gap
       was tried and took width from the spine (runs 41 and 42 of the
       channels record). The east channels' wires go to the spine, not
       between channels.
     - The floorplan check and sign-off's macro check; the east channels
       have no overflow in run 55.
   * - R2
     - Repair, tree, hold and ECO cells are added after the holds are
       removed, so a global route judged before them says nothing of the
       routed design.
     - serious
     - None needed. ``make grt_check`` routes the placement that the global
       route stage hands to detailed routing, after its setup, hold and
       design repair. Detailed routing then has to finish clean.
     - ``make grt_check`` (100%, no area above); detailed routing with no
       violation; sign-off's DRC, routing and antenna checks.
   * - R3
     - The logic pushed out of the middle channels lands in the corridor,
       the north-west channel and the segment channel, and the SRAM
       registers of LB2, LB3, LB6 and LB7 may move away from their pins.
     - moderate
     - None needed beyond the hold itself. The outer channels, which had no
       overflow, took the logic (run 55: north-west channel no overflow,
       segment channel 53 gcells into the reserve). The SRAM read paths are
       timed by sign-off.
     - Runs 52 to 55 of the channels record; sign-off's slack check.
   * - R4
     - Sizing a clock driver up after the tree is built changes the
       latency below it and the load on its parent, and the tree is not
       balanced again.
     - moderate
     - The sizing runs before the repair at global route, so setup and hold
       are repaired on the resized tree. Two drivers were resized, both
       sg13g2_buf_2 to sg13g2_buf_4.
     - ``make clock_figures`` (worst clock pin 0.203 ns); sign-off's
       clocks, slack and hold checks.
   * - R5
     - A channel driver of the SRAM branch midway along a 784 um pair could
       see over 800 um of wire, and a two-port macro has a second clock
       pin that the branch does not name.
     - moderate
     - None needed. The ten macros on the branch are single-port, each with
       one clock pin, and the channel driver sits between the pair's two
       pins. The two-port SEG macros are on the register tree.
     - ``make clock_figures``: no clock pin over 0.25 ns at either corner.
   * - R6
     - LINK, SEG0 and SEG1 stay on the register tree and need hold delay
       cells in the crowded segment channel.
     - moderate
     - None needed. Unchanged since release 1.0, and their hold cells are
       inside the route judged by ``make grt_check``.
     - Sign-off's slack check (hold at both corners).
   * - R7
     - The ECO's new registers could be tied to a fixed clock leaf by name,
       which a rebuilt base renames.
     - moderate
     - None needed. The ECO stage picks each new register's leaf by query
       on the routed base, by clock edge and sink count.
     - The ECO revision's frozen, clocks and electrical checks.
   * - R8
     - A leaf of eight after the ECO has only the repair margin left.
     - minor
     - None needed. New registers join leaves that stay at seven sinks
       where one is near.
     - The ECO revision's clocks check.
   * - R9
     - The plan gives no hold multiplier for the SRAMs' two-cycle read.
     - minor
     - None needed in the floorplan. The constraints carry a hold
       multiplier of one with the path's reason, and the testbench asserts
       the two-cycle read.
     - Sign-off's exceptions and slack checks.

Cases that passed: the outline and macro area arithmetic, the column
heights, the 0.2 ns clock repair target against the 0.25 ns limit, the
branch's fanout and depth, the write path's setup behind the early clock,
the ECO's leaf fanout, the register port budget and the mask output budget.

Review of the release 1.2 spare plan and metal-only method
==========================================================

The spare plan and the metal-only method were reviewed with only the
requirements and the changed sections of the specification (Clock tree,
Spare cells, ECO revision, Metal-only revision) beside them. The reviewer
estimated delays from the kit's Liberty and wire figures and ran nothing on
the design. The figures of the answers are those of the release layout of
commit 9498e43 and its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The linker groups hold twice the change's mix in count, but they
       stand 200 um apart, so the change takes gates from groups 300 um and
       more away, and a second change from further still.
     - weakens a claim
     - The mix was raised from the failing paths (8 NAND2, 5 AOI22,
       2 OAI21, 2 NOR3, 2 XOR2 a group), and a grid at 100 um along the
       channel was tried and dropped, since it took the ECO revision's
       global route to 102% in the channel. The specification now says
       that the reach is measured round the SRAMs. Not met: a second change
       is not placed.
     - ``patch.log`` of ``make eco_metal_patch`` lists each spare's
       distance (mean 90 um, at most 342 um); runs S3 to S7 of the spare
       record.
   * - S2
     - Which linker flops are on the reset was ambiguous, and flops with
       and without reset may be too few for two changes.
     - wording
     - The specification now says every second linker group. Six linker
       flops are on the pixel reset and 15 near the linker have none,
       against the change's one and seven.
     - The placed base's spare flops by group, clock and reset
       (``flow/spares.tcl`` log).
   * - S3
     - LINK_TWO_BIN placed in the linker needs its write data and its
       read-back carried across the die.
     - weakens a claim
     - None needed in function: the register file's crossing is the
       base's, and the setting moves within clk_pix. The read-back runs
       through a spare buffer beside the flop (attempt 5 of the metal-only
       record).
     - Sign-off's crossings check passes on the revision; bench run
       ``two_bin_regs`` in the gate-level bench.
   * - S4
     - Loop timing through x1 spares is not checked, and choosing spares
       gate by gate is not timing-driven.
     - breaks a requirement
     - Not met: setup misses by 1.128 ns on six stage 2 registers after
       ten attempts, three of them in the spare plan. Listed in
       ``signoff/pending``.
     - Sign-off's slack check on the revision; the metal-only record.
   * - S5
     - Slew and capacitance on the new and lengthened nets are not checked.
     - breaks a requirement
     - Not met: 242 pins over the 0.59 ns slew limit and two over fanout 8
       at the slow corner. Listed in ``signoff/pending``.
     - Sign-off's electrical check on the revision.
   * - S6
     - Hold on the metal-only revision is not checked.
     - weakens a claim
     - None needed: hold slack is 0.119 ns at every corner.
     - Sign-off's slack check (hold items pass).
   * - S7
     - A free-clock spare flop with a hold MUX2 in place of a gated register
       may capture in another cycle, and a proof may not pair them.
     - weakens a claim
     - None needed in the sign-off proof: its equiv and rtl checks pass.
       The project's chained proof, with routed registers matched by
       behaviour, proves the routed netlist EQUIVALENT.
     - Sign-off's equiv and rtl checks; ``make eco_metal_equiv``.
   * - S8
     - The clk_reg spare flops could sit on the pixel reset.
     - wording
     - None needed: each of the register file's spare flops is on the
       synchronised reset of its own clock; the specification says so.
     - Sign-off's crossings check on the base.
   * - S9
     - The ECO revision's re-added read-data flops must stay on LINK's gated
       clock and in the chains.
     - breaks a requirement if wrong
     - None needed: the ECO stage puts each new flop on a leaf and chain
       position of a register on the same clock.
     - ``make eco_scan_sim`` (chains traced from the routed netlist);
       sign-off's equiv check on the ECO revision.
   * - S10
     - The specification named a leaf of an earlier base.
     - wording
     - The ECO stage finds the leaf by query; the specification now gives
       the rule, not a name.
     - ``eco.log`` of the ECO stage.
   * - S11
     - Congestion of the final plan was measured only in the channel under
       SEG1.
     - weakens a claim
     - The spare record gives the fresh global route of both revisions and
       the flow's overflow by zone, before and after.
     - ``make grt_check`` (99%) and ``make eco_grt_check`` (98%).
   * - S12
     - Cutting back a net that reaches Metal5 could change Metal5 or Via4.
     - breaks the plan's rule
     - None needed: the cut stops at the first Via4 and keeps the Metal4
       below it.
     - ``make eco_metal_masks`` (Via4 and Metal5 unchanged); sign-off's
       frozen check.
   * - S13
     - Only the grid's masks are held; the layers below Metal1 must not
       change either.
     - weakens a claim
     - None needed: the XOR of every layer of the two GDS files shows only
       Metal2 to Metal4 and Via1 to Via3 changed. Fill was not run.
     - ``make eco_metal_masks``.
   * - S14
     - No diode can be added for antennas.
     - breaks a requirement
     - The route bridges antennas with metal alone; one net is left at
       ratio 229 against 200. Listed in ``signoff/pending``.
     - Sign-off's antenna check on the revision.
   * - S15
     - Every spare input is tied low, so a spare used with one input high
       needs a tie-high cell.
     - weakens a claim
     - The edits take the nearest tie-high cell with room for a load. The
       known change needed none.
     - ``flow/eco_metal_patch.py``.
   * - S16
     - Pin access is checked on spare outputs only.
     - weakens a claim
     - None needed: an input's tie wire reaches it already, and a changed
       tie net is routed again.
     - The router's route of the revision (no pin without access).
   * - S17
     - That the base's loads keep their routes was not checked.
     - weakens a claim
     - ``flow/wiring_diff.py --kept`` fails if a kept net lost any shape of
       its base wire but where it was cut back.
     - ``wiring_diff.txt`` of the revision.
   * - S18
     - The metal-only revision had no sign-off configuration or project
       checks.
     - breaks a requirement if left
     - ``signoff/kuduro_mcd_eco_metal.toml`` with the frozen table, and
       ``make signoff`` runs it and the revision's checks.
     - The release run (closure record).
   * - S19
     - The grid groups' reach is a straight distance, and round an SRAM it
       is up to 700 um more.
     - wording
     - The specification now says so.
     - None.
   * - S20
     - Spare cells raise utilization, and every cell should serve the
       function.
     - possible conflict
     - The spares serve the ECO requirement of a metal-only change. The
       floorplan check's region densities leave them out (its reason is in
       the script), and utilization is given with them (61.3%).
     - ``make check_floorplan`` in CI.
   * - S21
     - CI's netlist holds spare flops without RTL partners.
     - weakens a claim
     - None needed: the placed netlist's proof passes with them.
     - ``make equiv`` in CI.
   * - S22
     - A clock driver is sized up one step only.
     - weakens a claim
     - None needed on this layout: no clock pin is over 0.25 ns at either
       corner once routed (worst 0.199 ns).
     - ``make clock_figures``.
   * - S23
     - Wording: the register file's two groups, the count of clk_reg
       registers, the leaf limit and the wire limit beside 446 um.
     - wording
     - The specification's text was made exact where it was wrong.
     - None.

Spare plan with drive (release 1.2)
===================================

The spare plan was changed once more for release 1.2 (x2 gates and strong
buffers in the spare groups, a group at the stage 2 qualification, the
reserve of LINK's free outputs) and so was the metal-only method (buffered
hops, repeaters, the fanout hand-over). The changed sections of the
specification (Spare cells, ECO revision, Metal-only revision) were
reviewed again with only the requirements beside them. The reviewer ran
nothing on the design; the review's report was cut short after its
fifteenth case. The figures of the answers are those of the record runs of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S24
     - A second change of the known change's size at the linker's east end
       finds few buffers and gates within reach, since the known change
       takes most of them; the claim of twice the mix holds in count over
       the loop only.
     - weakens a claim
     - The specification now says so. Not met: no second change is placed.
     - None run.
   * - S25
     - No rule says what happens when no buffer is in reach.
     - weakens a claim
     - The edits list every hop left without a buffer in ``patch.log``,
       and sign-off's electrical check judges the result.
     - Sign-off's electrical check on the revision.
   * - S26
     - The distances of the hop rules were not said to be measured round
       the SRAMs.
     - wording
     - The specification now says so.
     - None.
   * - S27
     - An x1 gate, of the base or a spare without an x2 twin, can still
       drive up to about 350 um of wire.
     - breaks a requirement if met
     - The slew pins left over are of this kind: two base XNOR2 x1 gates at
       the linker's east end whose new loads are 60 to 80 um away, with no
       spare buffer nearer the gate than the loads. Listed in
       ``signoff/pending``.
     - Sign-off's electrical check on the revision (10 pins over, by at
       most 37 ps).
   * - S28
     - A buffer's load has no bound of its own.
     - weakens a claim
     - None; its loads lie within 200 um of one another.
     - Sign-off's fanout and capacitance checks on the revision pass.
   * - S29
     - The fanout rule was described for gates at eight loads only.
     - wording
     - The specification now gives the rule as the edits apply it (all new
       loads to buffers once over eight, then as many base loads as
       needed).
     - Sign-off's fanout check on the revision passes.
   * - S30
     - A handed-over base load could be a register's clock, reset or scan
       pin or a clock gate's enable, and its path gains a buffer.
     - breaks a requirement if met
     - Only logic inputs are handed over now; the known change hands over
       two gate inputs in the register file.
     - Sign-off's slack check on the revision.
   * - S31
     - No hold method is stated for a change in metal alone, which cannot
       add delay cells.
     - weakens a claim
     - None needed for the known change. A later change could use spare
       buffers as delay.
     - Sign-off's hold at the fast corner on the revision.
   * - S32
     - The changed sections do not say that the revision is signed off and
       proved.
     - wording
     - The specification's Metal-only revision now says so (S18).
     - The release run.
   * - S33
     - The read-data registers on the free clock behind a MUX2 must be
       proved against registers behind a clock gate.
     - weakens a claim
     - None needed: the chained proof matches registers by behaviour.
     - ``make eco_metal_equiv`` and ``make eco_equiv`` (EQUIVALENT).
   * - S34
     - The qualification group holds one flop, so the change's flops come
       from linker groups further off.
     - weakens a claim
     - None; the flops' paths meet timing on the revision.
     - Sign-off's slack check on the revision.
   * - S35
     - LINK_TWO_BIN's write, read-back and reset differ between the
       revisions.
     - weakens a claim
     - As S3: the crossing is the register file's own.
     - Sign-off's crossings check and the gate-level bench.
   * - S36
     - Only Metal2 is reserved at LINK's free outputs, and nothing checks
       the column once the reserve is removed.
     - weakens a claim
     - None more: the revision's route reaches the outputs that it uses
       with no fault of the router's check or sign-off's DRC.
     - ``route_drc.rpt`` of the revision; sign-off's routing and drc
       checks.
   * - S37
     - Spare input pins are not checked for access.
     - weakens a claim
     - As S16.
     - The revision's route.
   * - S38
     - The congestion figure of the channel was from groups without the
       buffers.
     - weakens a claim
     - The spare record gives the new base's and ECO revision's global
       route.
     - ``make grt_check`` and ``make eco_grt_check``.

East group and repeater choice (release 1.2)
============================================

The spare plan gained a group at the segment channel's east end, and the
metal-only method a new choice of repeaters, after the cases above. Both
close S27: the two base XNOR2 gates' new loads now take spares beside them,
and sign-off's electrical check passes on the revision. The changed
sections of the specification (Spare cells, ECO revision, Metal-only
revision) were reviewed once more with only the requirements beside them.
The reviewer ran nothing on the design. The figures of the answers are those
of the record runs of commit 969a825.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S39
     - "Splits most evenly" would take a buffer 300 um off the path (two
       parts of 700 um) over one on it (380 and 420 um), and no rule says
       what happens when no buffer shortens the hop.
     - wording
     - The edits take the buffer whose longer part is the shortest, which
       is the one on the path, and take none if that part is over three
       quarters of what is left. The specification now says so.
     - ``patch.log`` of the revision lists each repeater and each hop left
       without one (none left).
   * - S40
     - New loads and handed-over loads slow the base's own paths through
       the gates that take them, and only the stage 2 cone is served first.
     - breaks a requirement if met
     - None; no base gate handed over a load on this layout.
     - Sign-off's slack check on the revision (+0.485 ns, every mode and
       corner).
   * - S41
     - Spares of one function run out at the east end, so a second change
       there draws on groups 400 um and more away, and the known change
       takes most of the nearby strong buffers.
     - weakens a claim
     - As S24. Not met: no second change is placed.
     - None run.
   * - S42
     - The reach of an x1 driver is bounded per hop, not by its total wire.
     - weakens a claim
     - None; the loads of one buffer lie within 200 um of one another.
     - Sign-off's slew and capacitance checks on the revision pass.
   * - S43
     - The revision cannot repair hold, since the spares have no delay
       cells.
     - weakens a claim
     - As S31.
     - Sign-off's hold at the fast corner (0.126 ns).
   * - S44
     - Antenna ratios of changed nets have no repair without diodes.
     - weakens a claim
     - The route of the changed nets bridges up a layer in up to three
       rounds.
     - Sign-off's antenna check and ``make eco_metal_antenna`` on the
       revision.
   * - S45
     - The plan says nothing of metal fill on a metal-only change.
     - weakens a claim
     - None: no layout of this block is filled for density (not run, as
       the README says), and the frozen check holds the grid's masks.
     - Sign-off's frozen and drc checks; ``make eco_metal_masks``.
   * - S46
     - No congestion figure is given for the plan as built.
     - weakens a claim
     - The spare record gives the global route of the base and the ECO
       revision with the east group.
     - ``make grt_check`` (99%) and ``make eco_grt_check`` (98%), none
       above.
   * - S47
     - The east group's place after legalisation is not checked against
       the halos and the channel.
     - weakens a claim
     - The metal-only record gives its extent after legalisation, inside
       the channel.
     - The base's routed DEF (run record).
   * - S48
     - Spare flops without reset are far from the east end.
     - weakens a claim
     - None; each new register's spare and its distance are listed.
     - ``patch.log``; sign-off's slack check on the revision.
   * - S49
     - The totals of the Spare cells section left out the new group.
     - wording
     - Corrected to 1,533 gates and 69 flops, 22,172 um2.
     - The placement log's spare summary.
   * - S50
     - Spares that give way in the ECO revision count as moved cells.
     - weakens a claim
     - None needed: sign-off counts them.
     - Sign-off's frozen check on the ECO revision (43 moved, at most 400).
   * - S51
     - The ECO revision's read-data registers must sit on the capture
       gate's leaves, and the metal-only revision's MUX2 form must be
       proved against the gated form.
     - weakens a claim
     - None more: the ECO log names each new register's leaf (the capture
       gate's for the four read-data bits).
     - ``make eco_equiv`` and ``make eco_metal_equiv`` (EQUIVALENT).
   * - S52
     - Spare input pins are not checked for access, and a partly used
       NAND would need a logic 1.
     - weakens a claim
     - As S16. Each gate of the change is written as spares whose inputs
       are all used: in the revision's ``patch.tcl`` every input of the 176
       spare gates used is connected to a net of the change.
     - The revision's route and the chained proof.
   * - S53
     - LINK_TWO_BIN's storage and read-back are not described.
     - wording
     - None: the patch keeps one register, loaded when a CONTROL write is
       applied at a frame start, and CONTROL reads it back.
     - The ECO bench and its assertion ``settings_at_frame_start``.

135 MHz speed grade (release 1.3)
=================================

The speed grade changes the clocking plan, so the specification's section
Speed grade, with the sections it draws on (Clocks, resets and modes, Clock
tree, Design rules, Floorplan, Spare cells), was reviewed with only the
requirements beside it. The reviewer recomputed the budgets from the kit's
Liberty views and the constraints, and ran nothing on the design. The
figures of the answers are those of the grade's sign-off run with
``--record`` (``runs/signoff.csv``) and of ``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The linker branch shares only the clock port with the registers that
       capture the reads, so the removal of common-path pessimism no longer
       covers the 5% derates on both latencies (about 0.05 x (2.5 + 3.1) ns,
       0.2 to 0.28 ns). The budget table's access times (6.42 and 6.56 ns)
       are the smallest in the Liberty tables. At the layout's clock edge and
       load they are about 6.50 and 6.64 ns, so with equal clocks LINK's
       read is short, not 0.10 ns over. With the lead as low as 0.47 ns and
       the earliest capture register 0.1 ns before the mean, SEG0's read
       would miss by 0.05 ns.
     - high
     - The branch stays as planned: the timer judges the reads with the
       derates and with common-path removal, and the lead is set on
       arrivals. On the grade's routed layout the reads pass with 0.30 ns
       (LINK), 0.28 ns (SEG0) and 0.22 ns (SEG1) on the flow's extraction
       at a lead of 0.52 ns. The specification now gives the derate's cost
       and the access times at the layout's load.
     - Sign-off's slack check of ``kuduro_mcd_135`` (setup 0.213 ns);
       ``flow/grade_paths.py`` classes in the run record.
   * - G2
     - The clock repeater step acts only above 0.25 ns at the slow corner.
       With a typical to slow ratio of 0.65 for sg13g2_buf_16, a pin at
       0.21 to 0.25 ns reads 0.14 to 0.16 ns at the typical corner, against
       sign-off's 150 ps there, and gets neither a bigger driver nor a
       repeater. The repeater also adds 0.08 to 0.13 ns to its sinks after
       the tree was balanced.
     - medium
     - None to the step: it acts only where a pin is over the limit, so
       the 120 MHz block's tree is the released one. On the grade's
       released layout the worst clock pin reads 0.189 ns at the slow
       corner, no repeater was needed, and sign-off's clock check at the
       typical corner passes. A repeater's added delay is timed and
       repaired at the routing stage.
     - ``make clock_figures GRADE=135``; sign-off's clocks check.
   * - G3
     - A LINK_TWO_BIN change on the grade has no budget: its read-data
       registers (spare flops behind a MUX2 in the metal-only form) are not
       among the registers that set the linker branch's lead, and the MUX2
       takes 0.12 to 0.23 ns, which leaves the read at about -0.03 ns.
     - medium
     - The specification states that the grade has no ECO revision, and
       that one at 135 MHz would be made on the grade's layout with the
       new read-data registers in the lead's set and the MUX2 in the read
       budget. Release 1.4 builds both forms on the grade's layout, with
       the budget of each form in the specification (cases G7 to G12).
     - In release 1.3 none. Release 1.4: sign-off's slack check of both
       revisions (0.205 and 0.151 ns).
   * - G4
     - The claim that the ECO revisions miss at 7.407 ns on LINK's read
       alone contradicts the plan's own figures, by which SEG0 and SEG1
       miss too.
     - wording
     - Corrected: both revisions fail on the linker's SRAM reads, LINK's
       the worst.
     - Sign-off's slack check with ``-D pix_period=7.407`` on each
       revision (-0.224 and -0.441 ns).
   * - G5
     - The power estimate (80.40 mW) assumes the 120 MHz netlist, but the
       grade has its own synthesis and repair, the branch's buffers and more
       gate copies, and only 1.1 mW of margin.
     - wording
     - The specification now gives the grade's own figure from sign-off.
     - Sign-off's power check of ``kuduro_mcd_135`` (80.29 mW, at most
       81.5 mW).
   * - G6
     - Derivations that do not hold at 135 MHz: the clock transition limit
       is 3.4% of 7.407 ns, not 3%, and the 200 ns minimum reset is 27
       ``clk_pix`` cycles there, not 24. In the spare plan, 2.2% is of the
       placed cell area (1.025 mm2), not of the synthesized one, and the
       register file's two groups read as 80 gates where the placement has
       40.
     - wording
     - Corrected in the specification, the constraints' comments and the
       interface document.
     - None needed: the placement log's spare summary (1,533 gates).

Cases that passed: the ports' time inside the block at the same budgets
(4.107, 3.207 and 3.607 ns), the linker's left-neighbour step (0.217 ns on
the released layout at 7.407 ns), the SRAM inputs' setup and fast-corner
hold under the lead, the reads' fast-corner hold (at least 1.7 ns), the
lead's shrinking at the fast corner, the line-buffer and NMS reads under
their two-cycle exception, the crossings and reset synchronisers at
7.407 ns, the IR drop at 80 mW (0.21%), the power goal's arithmetic, and the
gate copies' split at the SRAMs.

LINK_TWO_BIN on the speed grade (release 1.4)
=============================================

The plan of the grade's two revisions, the specification's section LINK_TWO_BIN
on the speed grade with the sections on the ECO revisions and the speed grade,
was reviewed with only the requirements beside it. The reviewer recomputed the
budgets from the kit's Liberty and LEF views and ran nothing on the design.
The figures of the answers are those of the revisions' sign-off runs with
``--record`` (``runs/signoff.csv``) and of the grade's ECO run record.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G7
     - The lead figures do not agree. A mean capture clock of 2.27 ns and a
       lead of 0.52 ns give 0.32 ns after the derates, not 0.34 ns, and
       0.28 ns for spare flops 0.04 ns before the mean. The derate is given
       as 0.19 ns here and 0.25 ns in the section Linker SRAM clock.
     - medium
     - The section now gives every figure of the budget on sign-off's basis
       (derated, sign-off's extraction), taken from the worst new read of
       each form in sign-off's report. The 0.52 ns lead is the placement's
       estimate, and the spare flops' clock is compared on the flow's
       extraction with the range of LINK's read-data registers, not with the
       mean of all 112. The section Linker SRAM clock now gives 0.19 ns, 5%
       of the routed latencies.
     - Sign-off's slack check of ``kuduro_mcd_135_eco`` (0.205 ns) and
       ``kuduro_mcd_135_eco_metal`` (0.151 ns).
   * - G8
     - The all-layer column adds up to 0.38 ns, not 0.21 ns, so 0.17 ns is
       unaccounted for, and the metal-only column, recomputed, gives
       +0.07 ns, or -0.10 ns with the missing term.
     - medium
     - The missing term is two inverters that the ECO's repair put between
       LINK's pin and the new register (0.17 ns). The table now lists it,
       and both columns add up to sign-off's slack. The metal-only read has
       no such term, since LINK's pin drives the MUX2 directly, which the
       read-data registers' first choice of spares keeps within about
       100 um.
     - As G7.
   * - G9
     - The spares' reach grows at the faster clock: buffers up to 200 um
       from an x1 driver, with no bound on the groups that one driver feeds.
       Two groups in opposite directions would give a NOR2_1 0.85 to 1.19 ns
       of slew.
     - medium
     - None to the rule. The longer reach serves hops that had no strong
       buffer within 150 um, one of which broke the slew limit at 0.84 ns
       (run before), and the 75 um threshold serves an o21ai_1 whose two
       loads at 98 and 122 um broke it at 0.61 ns (attempt 1). Sign-off's
       slew, capacitance and fanout checks judge every pin of the revision,
       and the change drives no SRAM input.
     - Sign-off's electrical check of ``kuduro_mcd_135_eco_metal`` (19 of
       19 items).
   * - G10
     - The metal-only goal allows Via1 to Via3 and Metal2 to Metal4 to
       change, while the stages route on Metal1 to Metal4, and a cut back
       wire could touch Metal5 or Via4.
     - medium
     - The masks check now allows only Via1 to Via3 and Metal2 to Metal4
       (it allowed Metal1 too), and fails on the all-layer revision's GDS
       (``make eco_metal_masks_fault``). Cuts are made below Metal5 only,
       and the routing stage's wiring comparison and sign-off's frozen check
       hold Via4, Metal5, TopVia1 and TopMetal1. Metal1 is unchanged on both
       metal-only revisions.
     - ``make eco_metal_masks`` on both metal-only revisions; sign-off's
       frozen check.
   * - G11
     - Four new registers on the capture gate's leaves could put two on one
       leaf of seven, which makes nine.
     - low
     - None: the ECO stage takes at most one new register a leaf, and only a
       leaf of seven sinks or fewer, else eight (the specification now says
       so). The grade's revision puts the four on four leaves.
     - Sign-off's fanout check; the ECO log's register lines.
   * - G12
     - The 1.21 mW left is the base's margin on the plain workload, while
       the revisions are judged on the two-bin workload, for which no base
       figure is given.
     - low
     - The revisions' power is measured by sign-off on the two-bin workload:
       80.40 mW (all-layer) and 80.42 mW (metal-only) against 81.5 mW. The
       release notes give the power left on each level.
     - Sign-off's power check of both revisions.

Cases that passed: the fast-corner hold of the new reads (about 1.9 ns
recomputed; 1.96 to 2.04 ns measured on the all-layer form, and 0.34 to
0.38 ns on the metal-only form's hold loop through the MUX2), the SRAM
inputs' hold under the lead, the access times, the MUX2's delay (0.22 ns),
the setup of the scan flops, the delay line's step, the power and IR drop
arithmetic, and the Metal2 pins of LINK's new data bits. The reviewer did
not compute the capture enable's path to the MUX2 select pins, and did not
count the spare MUX2 in LINK's groups. Both are covered by the sign-off
runs of the metal-only revision.

Derivative with 4,096-pixel lines (release 1.5)
===============================================

The plan of the derivative, the specification's section Derivative with
4,096-pixel lines, was reviewed twice with only the requirements beside it:
once with the derivative's limits (cases D1 to D8), and once more after the
section was written, before the floorplan was set (cases D9 to D18). The
reviewers recomputed the figures and ran nothing on the design.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The segment entry is full at 64 bits with ``xmin`` and ``xmax`` in
       11 bits, so a crack from x = 2,100 to 2,300 is recorded as 52 to 252.
     - high
     - The derivative's length saturates at 16 bits and ``xmin`` and
       ``xmax`` take 12. The records carry bit 11 in bits 19 and 18 of the
       second beat, which the block leaves 0.
     - ``+test=wide_segments`` (segments from 2,104 to 2,296 and from 1,904
       to 2,191, and 18 beyond 2,048); the model's tests.
   * - D2
     - The tile record's column is 5 bits, so at 64 tiles a row column 32
       reports as 0.
     - high
     - Six-bit column in the derivative, bit 5 in bit 15 of the record.
     - ``+test=wide_tiles`` (all 64 columns, the last 60 pixels wide).
   * - D3
     - The constraints select the line-buffer macros by the 512x64 name, so
       on the derivative the multicycle line selects nothing and the reads
       are timed in one cycle.
     - high
     - The constraints select the macros behind a line-buffer wrapper
       (``u_sram``), on both levels; the wrapper keeps ``read_gap``.
     - Synthesis reports no empty selection on either level; the
       derivative's timing checks in sign-off.
   * - D4
     - The size check allows 1.5 times ``cells``.
     - high
     - The locked limits set ``size_ratio = 1.0`` on all three levels.
     - Sign-off's size check of every level.
   * - D5
     - LINK's single-cycle read leaves about 0.13 ns at the smallest access
       with the scan flop's setup, and less at the layout's clock slew.
     - medium
     - LINK, SEG0 and SEG1 take the grade's early branch with a planned lead
       of 0.6 ns; hold checked at the fast corner.
     - The derivative's setup and hold at every corner in sign-off.
   * - D6
     - The derivative had no power goal.
     - medium
     - Locked ``power_mw`` of 84.0 from an estimate of 82 mW.
     - Sign-off's power check on ``+test=wide_workload``.
   * - D7
     - ``ID`` reads 0x4D43 on both levels.
     - medium
     - ``LINE_LIMIT`` at 0x0E reads 0x1000 on the derivative and 0 (a free
       address) on the block, so the block's runs are unchanged.
     - ``+test=wide_regs``; ``make block_runs LINE=4096``.
   * - D8
     - The block's timing plan said a macro's clock could be delayed to ease
       input hold; delaying it raises the hold need.
     - low
     - Text corrected to advanced.
     - None needed.
   * - D9
     - The centre column (segment tables, channel and two pairs) needs
       1,818 um against a 1,801 um core at 1.5:1.
     - high
     - The centre column sets the height and the width gives back the
       area (1.48:1).
     - ``runs/derivative_4096.rst``, floorplan table.
   * - D10
     - Nothing leads from the east column to the spine, so the linker's
       wires to the record FIFO and NMS's to the linker must pass LINK and
       NMS0 over Metal5 or the die margin.
     - high
     - A corridor between the centre and east columns (110 um), the NMS
       pair level with the centre column's lower channel, and the west
       column on the south edge so that every channel meets the spine in
       line.
     - ``runs/derivative_4096.rst``, runs 1 to 15; fresh global route at
       94%.
   * - D11
     - The linker has no room next to LINK: the segment channel gives about
       0.1 mm2 against 0.25 mm2 of cells.
     - high
     - The linker spills into the spine's top corner, which the window's
       taps no longer reach once the west column stands on the south edge;
       the corridor beside LINK takes its wires to the record FIFO.
     - ``runs/derivative_4096.rst``, runs 11 to 15.
   * - D12
     - "The line buffers and NMS rows stay on the register tree" contradicts
       the block's early SRAM branch.
     - high
     - Text corrected: they keep the early branch, whose trunk reaches each
       pair's channel.
     - The derivative's clock figures and hold in sign-off.
   * - D13
     - Eleven 4,096-pixel lines leave one candidate row, so LINK's upper
       half is read for candidates only in the workload.
     - low
     - The count is given on input traces, and the wide frames of the
       other runs are 2,304 to 2,640 pixels wide where rows matter.
     - ``+test=wide_workload`` (16 rows), ``+test=wide_segments``,
       ``+test=wide_random``.
   * - D14
     - A segment of 2,000 to 2,100 is misread by a block-format reader,
       and a segment over 65,535 pixels reads 65,535 even below x = 2,048.
     - low
     - The claim is limited to frames up to 2,048 pixels wide, and the
       saturation is stated as the one difference of function there.
     - The model's tests of the saturation.
   * - D15
     - The claim that the block's runs are unchanged on the derivative was
       not shown.
     - low
     - The twelve runs pass on the derivative's RTL from a make target.
     - ``make block_runs LINE=4096`` (24 of 24 pass).
   * - D16
     - Netlist identity at 2,048 pixels had no check.
     - low
     - ``make released_netlist`` compares the block's synthesized netlist
       with that of the release 1.4 commit, byte for byte. It passes up to
       commit cfe33d4; the repair of the frame record of a frame aborted in
       its first row changes the netlist, so the target is run by hand on
       commits up to cfe33d4 and is not part of CI.
     - ``make released_netlist``, run by hand, not in CI; seen to fail
       against release 1.0's RTL.
   * - D17
     - A wide row holds 32 merges and 512 labels over twice the pixels,
       which the plan did not say.
     - low
     - Stated in the specification; merges beyond the 32nd are lost and
       counted.
     - ``+test=wide_labels`` (32 merges in one row);
       ``+test=wide_losses`` (512 labels and 124 refused on a wide row).
   * - D18
     - Figures: the line-buffer read's margin is 8.38 ns, not 8.0; LINK's
       access at the layout's clock slew is 7.35 ns; the NMS word address
       was missing from the table.
     - low
     - Corrected.
     - None needed.

Cases that passed: the field widths at 4,096 and at 16 pixels, the record
bits, latency (20,828 cycles) and the workload's 153,884 cycles, the macro
area, the SEG reads' margin (0.87 ns), the fast-corner hold under the lead,
the power estimate (82.1 mW, about 82.9 mW with the wider row's higher share
of pixel cycles) and IR drop. Neither reviewer checked LINK's write followed
by a read on the next cycle at the 1024x64's cycle time, which sign-off's
timing checks cover, or the width of the input unit's start delay, which
counts cycles to the next grid point and does not depend on the width.
