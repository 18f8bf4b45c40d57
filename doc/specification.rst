==========================
Kuduro-MCD specification
==========================

Kuduro-MCD finds microcracks in electroluminescence images of solar cells.
It takes one corrected 16-bit pixel per cycle of ``clk_pix``, computes a
Hessian ridge response at every pixel, thins it by non-maximum suppression,
links the surviving pixels into labelled segments in raster order, and sends
a crack mask with a 9-bit label per pixel on one stream, and segment, tile
and frame records on a 64-bit valid/ready link. Thresholds and status are
reached through a request/acknowledge register port on ``clk_reg``.

The block is one flat level, ``kuduro_mcd``, in IHP SG13G2 at 120 MHz, with
eleven RM_IHPSG13_1P_512x64 and two RM_IHPSG13_2P_512x32 SRAMs. Ports,
registers and their timing are given in the interface specification. This
document gives the function, the memories, the clocking and the sizes.

Image format
============

Pixels are unsigned 16-bit values. A frame has ``W`` columns and ``H`` rows.
``W`` is a multiple of 4 from 16 to 2,048 and ``H`` is from 1 to 2,048.
Pixel (x, y) is column x of row y, with x counting right from 0 and y
counting down from 0, and arrives in raster order.

The input is line-synchronous. Within a frame every row has ``W`` pixels on
consecutive cycles, and each row starts exactly 64 cycles after the previous
one ends, so rows start on a grid of period ``P = W + 64``. The width of a
frame is taken from its first row. A frame may start on the grid point after
the previous frame's last row (back-to-back) or on a later grid point, with
the same width. A frame of another width must start after the block has gone
idle, which is at least five line periods after the end of the previous
frame's last row.

The block is idle from reset, and again from the cycle after the last mask
pixel of the last frame has been presented, until the next accepted
``pix_sof``. A frame aborted in its first row presents no pixel, so after it
the block is idle from the cycle after the error, unless an earlier frame is
still being presented. A ``pix_sof`` that arrives while the block is idle is
accepted and starts a new grid. While the block is not idle, ``pix_sof`` is accepted
only on a grid point.

Protocol errors
---------------

Each of the following is a protocol error:

* ``pix_sof`` off the grid while the block is not idle,
* ``pix_sof`` on a grid point while a frame is still in progress (its
  ``pix_eof`` never came),
* no pixel at a grid point where the frame's next row must start, or a
  missing pixel (``pix_valid`` low) inside a row,
* ``pix_eol`` on a pixel other than column ``W - 1`` of the frame, or a first
  row whose width is not a multiple of 4 from 16 to 2,048,
* no ``pix_eol`` on column ``W - 1`` (a row longer than ``W``), which aborts
  the frame in that row,
* ``pix_eof`` without ``pix_eol``,
* a valid pixel in the blanking between two rows, which aborts the frame in
  the next row.

A protocol error sets the sticky error bit and increments the error counter
(see the interface specification). A ``pix_sof`` that is refused is ignored
with its whole frame. An error inside an accepted frame aborts that frame in
its row ``r``: rows 0 to ``r - 1`` are presented on the mask stream, the last
of them with ``mask_eof``, and row ``r`` and every later pixel of the frame
are not. The mask bits and labels of the five rows before row ``r``, and the
segment, merge and tile records of an aborted frame, are not specified. Its
frame record carries the abort flag, also when the error is in row 0 and no
row is presented. After an error the block ignores input, ``pix_sof``
included, with no further error, until a ``pix_sof`` arrives while it is
idle.

A frame aborted in its first row has a frame record with no labels and no
losses, which follows the records of every earlier frame. Its end reaches the
linker after five more grid points, which are at most one line period of the
largest width (``2,048 + 64`` cycles) apart. With the record link free and no
earlier frame's records waiting, its frame record leaves at most
``5 * (2,048 + 64) + 96`` cycles (10,656) after its ``pix_sof``: 31 cycles
through the candidate stream, readout and FIFO, and up to one row end's
merges in the linker.

Pixels outside an accepted frame (``pix_valid`` high with no frame in
progress) are ignored without an error.

Border margin
-------------

Pixels within five rows or five columns of a frame edge form the border
margin: x < 5, x >= W - 5, y < 5 or y >= H - 5. Their mask bit is always 0,
they are never candidates and never dark. Every candidate is therefore
computed from pixels of its own frame alone, the window needs no padding,
and rows of the next frame may enter the line buffers while the last rows of
the previous one leave. Settings change only at a frame start (see
Registers), and the margin makes every candidate of a frame use one set of
settings.

Window
======

The window is the 9 x 9 neighbourhood ``p(i, j)`` of the centre pixel
(xc, yc), with ``p(i, j)`` the pixel (xc + j - 4, yc + i - 4), i and j from
0 to 8. Row i = 0 is the oldest row.

Eight line buffers LB0 to LB7 hold the eight rows above the newest. Each is
a 512 x 64 single-port SRAM holding four pixels per word: pixel x of a row
is in word ``x >> 2``, bits ``16 * (x & 3) + 15`` down to ``16 * (x & 3)``.
Each buffer is read once and written once in every four cycles, on fixed
phases of a four-cycle slot, and the read of a word comes before the write
to the same word. The buffers form a cascade: the word read from LB(k) is
written into LB(k + 1) at the same address, and LB0 takes the newest row,
packed from four input pixels. A buffer's read word is held next to its
macro and serialised there, so that one 16-bit pixel per cycle leaves each
buffer tile. The select of that serialiser is a copy of the slot phase,
registered in each buffer tile from the phase that the pixel input computes
for the next cycle, so that no single register drives the taps of all ten
buffers (LB0 to LB7, NMS0 and NMS1) across the die. Because a buffer is read
at most once in four cycles, its read data is captured two cycles after the
read edge (a two-cycle path, see Timing), and the testbench asserts the
access schedule that makes this true.

Hessian bank
============

The Hessian is computed at ``NUM_SCALES`` scales (1 to 3). For
scale ``s`` the three 9-tap filters are the smoothing filter ``G``, the first
derivative ``D`` and the second derivative ``E``. Coefficient ``c[k]``
multiplies the pixel at offset ``k = index - 4`` from the centre, as a
correlation. Each set has a shift ``a`` that divides its sums.

===== ======= ============================================= ===
Scale Filter  Coefficients, k = -4 to 4                     a
===== ======= ============================================= ===
0     G       0, 0, 4, 20, 32, 20, 4, 0, 0                  5
0     D       0, 1, 8, 20, 0, -20, -8, -1, 0                5
0     E       0, 4, 12, 0, -32, 0, 12, 4, 0                 5
1     G       4, 10, 20, 28, 32, 28, 20, 10, 4              5
1     D       8, 16, 20, 14, 0, -14, -20, -16, -8           6
1     E       16, 16, 0, -16, -32, -16, 0, 16, 16           7
2     G       1, 4, 12, 24, 32, 24, 12, 4, 1                5
2     D       4, 12, 24, 24, 0, -24, -24, -12, -4           6
2     E       4, 12, 8, -12, -24, -12, 8, 12, 4             6
===== ======= ============================================= ===

Scale 0 approximates sigma 1, scale 1 sigma 2 and scale 2 sigma 1.5. Every
coefficient has at most two signed digits, so the filters are built from
shifts and adds, with symmetric taps added first.

``NUM_SCALES`` is the sizing parameter. It is set to the value whose
synthesized logic cell count (buffers and ties aside) is nearest the
planned 32,000. The sizing synthesis gave 26,017 logic cells at one scale,
33,492 at two and 41,428 at three, so the block is built with two scales,
sigma 1 and 2.

The vertical filters act on each column of the window, and ``floor`` rounds
towards minus infinity (an arithmetic right shift)::

    VG[j] = floor( sum_i G[i-4] * p(i, j) / 2^aG )
    VD[j] = floor( sum_i D[i-4] * p(i, j) / 2^aD )
    VE[j] = floor( sum_i E[i-4] * p(i, j) / 2^aE )

and the horizontal filters complete the three second derivatives::

    Dxx = floor( sum_j E[j-4] * VG[j] / 2^aE )
    Dyy = floor( sum_j G[j-4] * VE[j] / 2^aG )
    Dxy = floor( sum_j D[j-4] * VD[j] / 2^aD )

Every intermediate value fits in 21 bits, two's complement. The vertical
results of each column pass through 9-tap horizontal delay lines.

Ridge response
==============

For each scale::

    a = floor((Dxx - Dyy) / 2)
    b = Dxy
    t = floor((Dxx + Dyy) / 2)
    hi = max(|a|, |b|)
    lo = min(|a|, |b|)
    m = hi + (lo >> 2) + (lo >> 3)
    lambda = t + m

``m`` approximates the magnitude of (a, b) to within 7%, and ``lambda`` is
then the larger eigenvalue of the Hessian, which is large and positive
across a dark line such as a crack. It is normalised by sigma squared with
shifts: scale 0 takes ``lambda``, scale 1 ``4 * lambda``, scale 2
``2 * lambda + floor(lambda / 4)``. The response of the scale is::

    r = min(8191, max(0, floor(lambda_normalised / 4)))

The orientation bin ``o`` (0 to 7) is the direction of the eigenvector of
``lambda``, the normal of the ridge, in steps of 22.5 degrees, found from the
signs and ratio of ``a`` and ``b``. With ``f(v) = (v >> 2) + (v >> 3) +
(v >> 5)`` (0.406 v, near tan 22.5 degrees)::

    if |b| <= f(|a|):        o = 0 if a >= 0 else 4
    else if |a| <= f(|b|):   o = 2 if b >= 0 else 6
    else:                    o = 1 (a >= 0, b >= 0), 3 (a < 0, b >= 0),
                                 5 (a < 0, b < 0),  7 (a >= 0, b < 0)

The pixel's response ``R`` is the largest ``r`` over the scales, and its bin
is that scale's ``o``. On equal responses the lower scale number wins.

Non-maximum suppression
=======================

Responses and bins are kept for two rows in NMS0 and NMS1, single-port
512 x 64 SRAMs with four 16-bit entries per word (``R`` in bits 15 to 3, the
bin in bits 2 to 0), under the same access schedule as the line buffers.

Each response is compared with its two neighbours across the ridge. The
direction ``(dx, dy)`` follows from the bin by ``n = ((o + 1) >> 1) & 3``:

=== ========== ====================
n   (dx, dy)   bins
=== ========== ====================
0   (1, 0)     0, 7
1   (1, 1)     1, 2
2   (0, 1)     3, 4
3   (-1, 1)    5, 6
=== ========== ====================

A pixel c survives if ``R(c) > R(c - d)`` and ``R(c) >= R(c + d)``. A
survivor outside the border margin with ``R(c) >= LOW_THRESHOLD`` is a
candidate, and a candidate with ``R(c) >= HIGH_THRESHOLD`` is strong. The
thresholds are 13-bit values. Their reset values, 768 and 1,024, lie above
the side lobes and noise response along a crack at two scales, so that a
straight crack some 2,000 to 4,500 counts deep on a 20,000 to 40,000 count
background, whose depth fades over about 20 pixels at each end, comes out
as one segment. Beside a crack that ends abruptly the response is far larger:
two rows above and below each end of a horizontal crack 4,500 counts deep and
one pixel wide, it reaches 1,164 to 1,515 in bins 2 and 6, or 21 to 28% of
the crack's 5,484 in bin 4. Such pixels survive and pass both thresholds,
so a crack with abrupt ends can come out with short segments, of one to
five pixels, weak or strong, beside its ends (three segments of 2, 90 and 2
pixels in that case, and one at 2,000 counts deep).

Dark pixels
===========

A pixel outside the border margin is an isolated dark pixel when its value
plus ``DARK_THRESHOLD`` is less than every one of its eight neighbours (an
exact 17-bit comparison). Dark pixels are counted per tile and do not enter
the mask.

Linker
======

The linker labels candidates in raster order, one pixel per cycle, and
treats the image as 8-connected. A candidate P has a left neighbour L at
(x - 1, y) and three upper neighbours at (x - 1, y - 1), (x, y - 1) and
(x + 1, y - 1). A neighbour qualifies when it is a linked candidate (it holds
a label) and its bin differs from P's by at most one, modulo 8.

Only one upper neighbour is used: the pixel straight above if it qualifies,
else the upper left, else the upper right. P therefore meets at most two
labels, and records at most one merge.

Label choice:

1. If L qualifies, P takes L's label. If the chosen upper neighbour also
   qualifies and its current label differs, the merge (upper label into L's
   label) is recorded.
2. Otherwise, if the chosen upper neighbour qualifies, P takes its current
   label.
3. Otherwise P opens a new label.

The label that P takes always wins a merge, and every label that P takes is
current, so a loser is never taken again.

Labels and merge tables
-----------------------

Labels are 9-bit numbers, all 512 of them usable. Whether a pixel holds a
label is kept in its own candidate bit, so label 0 is an ordinary label. The
row above is held in LINK, a single-port 512 x 64 SRAM with four 14-bit
entries per word (label, bin, candidate bit, strong bit), under the line
buffers' access schedule.

A merge recorded in the current row enters the pending table of 32 entries
(loser, winner). When it is recorded, every pending entry whose winner is
the new loser is redirected to the new winner, so one lookup always gives a
current label. In the line blanking after the row the pending merges are
applied to the segment table, and the pending table then becomes the
last-row table for one more row.

The current label of an upper neighbour is its label from LINK, translated
first through the last-row table and then through the pending table. The
left neighbour's label is always current. A merge that finds the pending
table full is lost and counted; the pixel still takes its label.

This is done one stage before the loop, and the loop (label choice, the
pending-table lookup of a label just merged, and the merge record) closes in
one cycle, because each pixel's label depends on the previous pixel's.

========= ===============================================================
Stage     Linker work
========= ===============================================================
1         candidate stream registered; LINK read at x = 0 mod 4 for the
          word after the current one
2         qualification of the left and upper neighbours, choice of the
          upper neighbour
3         upper label through the last-row table
4         upper label through the pending table, bypass flags for the
          previous pixel's merge, redirect matches
5         the loop: label choice, merge record with redirect, allocation
          and loss counts; LINK written at x = 3 mod 4
6, 7      mask output registers
========= ===============================================================

Label choice is six gates deep and the merge record nine. All merges of a
row are applied within its blanking (at most 69 cycles after the row's last
pixel, before the next row's first candidate), and merges into one winner
are applied together.

Allocation and refusal
----------------------

New labels are allocated in circular order across frames, starting from 0
after reset. A new label is refused when it would reach a label whose
segment-table entry has not yet been read out, which includes a frame's own
first label after 512 allocations. A refused candidate is counted as a label
loss, is presented with mask bit 0, and is treated as no neighbour, left or
above, so a loss never changes another segment.

Segment table
-------------

SEG0 and SEG1 are two-port 512 x 32 SRAMs that together hold a 64-bit entry
at each label's address (SEG1 the upper half). A live entry holds:

========= ======= ===============================================
Bits      Field   Meaning
========= ======= ===============================================
63        merged  0
62        strong  some pixel of the segment is strong
61..44    length  pixel count, saturating at 262,143
43..33    xmin    smallest x
32..22    xmax    largest x
21..11    ymin    smallest y
10..0     ymax    largest y
========= ======= ===============================================

An entry merged away holds 1 in bit 63 and the winner's label in bits 8..0.
A merge adds the loser's length to the winner's (saturating), ORs the strong
flags and joins the boxes. The record of the current run of one label is
kept in registers and written back when the label changes, and the last two
writes are forwarded, so that no read ever meets a write to the same address
on the other port.

Readout
-------

After a frame's last row has passed the linker, its labels are read out in
allocation order, on port cycles that the next frame leaves free and at the
pace of the record link. Each gives a segment record (live entry) or a merge
record (merged entry). The border margin gives this readout at least five
line periods before the next frame can have a candidate. The frame record
follows the last of them.

Statistics
==========

A frame is divided into 64 x 64 tiles from its top left corner, the last
tiles of a row or column being narrower where ``W`` or ``H`` is not a
multiple of 64. For each tile the block counts candidates (linked or
refused, since the counts close before the segments are final) and dark
pixels. A tile record is sent as the tile's last pixel passes, so a frame's
tile records come in raster order of tiles.

Records
=======

Records are one or two 64-bit beats. Bits 63 to 60 of the first beat hold
the type and bits 59 to 52 the frame number (frames accepted since reset
before this one, modulo 256). Unused bits are 0.

============ ===== ==========================================================
Record       Beats First beat fields below bit 52; second beat
============ ===== ==========================================================
segment      2     type 1, label 51..43, strong 42, length 41..24;
                   second beat xmin 63..53, xmax 52..42, ymin 41..31,
                   ymax 30..20
merge        1     type 2, label 51..43, winner 42..34
tile         1     type 3, tile row 51..47, tile column 46..42,
                   candidates 41..29, dark pixels 28..16
frame        1     type 4, aborted 51, label losses 50..41, merge losses
                   40..31, record losses 30..23 (each saturating)
============ ===== ==========================================================

Per frame there is one segment or merge record for each label allocated,
in allocation order, one tile record per tile in tile raster order, and then
one frame record. The two beats of a segment record are consecutive on the
link. Records of different types may interleave in any order, except that a
frame's frame record follows all of that frame's other records. The merge
record's winner is the label named by the entry, which may itself have a
merge record, so a label is resolved downstream by following the chain.

Frame records leave in frame order. Up to four finished frames can wait for
their readout. A frame that ends while four wait, which takes a stall of the
record link over several frames, has its labels read out with the fourth,
under the fourth's frame number, and its frame record is lost. Frames aborted
in their first row that end right after the last waiting frame take no place
of their own: up to 4,095 of them follow it, and their frame records leave
after its own, one per cycle while the link takes them.

Label and merge losses count the frame's refused labels and lost merges.
Record losses count tile records dropped because the record FIFO was full,
since the previous frame record. Segment, merge and frame records wait for
room in the FIFO and are never dropped.

Mask stream
===========

The mask stream presents one beat for every pixel of every presented row,
in raster order, with ``mask_valid`` high. Pixel (x, y) accepted in cycle
``t`` is presented in cycle ``t + L`` with ``L = 5 * P + 28``. ``mask_bit``
is 1 for a candidate that holds a label, and ``mask_label`` is that label
(0 when ``mask_bit`` is 0). ``mask_sof`` marks pixel (0, 0), ``mask_eol``
the last pixel of each row and ``mask_eof`` the last presented pixel of the
frame. The mask label is the label at the time of linking, and merge records
resolve it.

At 2,048-pixel lines ``L`` is 10,588 cycles, the specification's limit of
five lines plus 28 cycles.

Stage budget
------------

The window centre trails the newest pixel by four lines and four pixels, and
non-maximum suppression needs one more line and pixel, so 5P + 5 cycles of
``L`` are fixed by the image and 23 cycles are left for logic.

=================================== ====== ==========
Unit                                Cycles Cumulative
=================================== ====== ==========
input register, window, Hessian,
ridge and NMS (u_pixin to u_nms)    16     5P + 21
linker, mask output (u_linker)      7      5P + 28
=================================== ====== ==========

The candidate stream between u_nms and the back end (see Unit boundaries)
carries pixel (x, y) in cycle ``t + 5P + 21``.

Throughput
----------

The workload of two back-to-back frames of 2,048 x 16 pixels takes
``32 * 2,112 - 64 = 67,520`` input cycles, and its last mask pixel follows
its last input pixel by ``L``, so ``stream_cycles`` (first pixel accepted to
last mask pixel, both counted) is 78,108, and ``mask_latency_cycles`` is
10,588.

Registers and settings
======================

The register file is in the ``clk_pix`` domain. The settings
(``CONTROL``, ``HIGH_THRESHOLD``, ``DARK_THRESHOLD``) are applied at the next
accepted ``pix_sof``, or at once when the block is idle, and ``reg_ack``
follows the application. A write to ``LOW_THRESHOLD`` goes into a holding
register and is acknowledged at once, and the holding value is applied
together with the next write to ``HIGH_THRESHOLD``, so a frame never runs
with a threshold pair that was not asked for. A write that reaches the pixel
domain in the same cycle as an accepted ``pix_sof`` applies from that frame.
The register map is in the interface specification.

Clocks, resets and modes
========================

========== =========================== ======================================
Clock      Period                      Registers
========== =========================== ======================================
clk_pix    8.333 ns (120 MHz)          data path, register file, SRAMs
           7.407 ns (135 MHz grade)
clk_reg    25 ns (40 MHz), async       register port front end
both       40 ns (25 MHz) in shift     every scan chain
========== =========================== ======================================

The ``clk_reg`` front end registers the port, holds the address, direction
and write data, and passes a four-phase request to ``clk_pix`` through a
two-flop synchroniser. The acknowledge returns the same way. Address, data
and read data are held stable by the handshake and cross as qualified data.

Each reset is asserted asynchronously and released through a two-flop
synchroniser of its own domain. A ``rst_pix_n`` reset alone clears the data
path, the register file and all counters, drops every frame in progress, holds
``mask_valid`` and ``rec_valid`` low, and leaves a pending register request
unacknowledged until it ends. A ``rst_reg_n`` reset alone clears only the
request and acknowledge flops of the front end and holds ``reg_ack`` low.
The data path keeps running with its registers unchanged. The holding
registers for address, write data and read data have no reset.

When the synchronised request falls before a waiting write has been applied
(a ``clk_reg`` reset while the write waits for a frame start), the pixel side
drops that write. Every register then holds its old value or the new one.

Minimum reset length is 200 ns for either reset, which is 8 cycles of
``clk_reg`` and 24 of ``clk_pix`` (27 in the 135 MHz grade): enough for both synchronisers, and for the
other side to see a request or acknowledge fall and drop its own. A
``pix_sof`` is accepted from the 9th rising edge of ``clk_pix`` after
``rst_pix_n`` rises, or from the 10th when the rise falls within the
synchroniser's setup window. A request raised while ``rst_reg_n`` is low or just after it rises is
served once the front end leaves reset.

The modes are ``func`` and ``shift``. ``scan_mode`` is static in test and
bypasses the reset synchronisers. ``scan_en`` selects shift. There are eight
chains: seven on ``clk_pix``, balanced in length, and one on ``clk_reg``. No
chain mixes clocks or ends on a synchroniser's first stage. Clock gates are
sg13g2_slgcp_1 cells behind a wrapper, with ``scan_en`` on the test enable,
one for each group of registers that loads together (line-buffer words, tile
counters, register file, record FIFO). SRAM wrappers hold every memory
enable low while ``scan_mode`` is 1.

Registers that hold their value on most cycles are gated too, each group at
its exact load condition or at a wider one under which the group's own logic
still decides, so that every register holds what it would hold on the free
clock. A group with an asynchronous reset keeps it, and its gate is also
open while the unit's synchronised reset is asserted. A group without a
reset that only ever takes zero (``s4_redirect``, the merge picks, the start
delay) is gated by the OR of its sources and its own bits, which shuts the
gate only where the register already holds zero and would load zero again.

=================== ============================================ ===== ==========================================
Unit                Registers                                    Bits  Enable
=================== ============================================ ===== ==========================================
u_linker.u_readout  ``queue``, ``run``                           204   ``frame_done``, or a run's next frame
u_linker.u_readout  ``lrec_two``, ``lrec_beat0``, ``lrec_beat1`` 129   a beat loads, or reset
u_linker.u_segment  ``acc_*``                                    118   ``a2_linked | acc_fold``
u_linker.u_segment  ``apply_active``, ``apply_todo``,            66    ``row_done | apply_active``, or reset
                    ``apply_same``, ``apply_open``
u_linker.u_segment  ``apply_first``, ``apply_winner``,           59    OR of these and their sources
                    ``issue_label``, ``issue_target``
u_linker.u_segment  ``merged_label``, ``merged_entry``           72    ``tag2_winner | tag2_loser``
u_linker            ``s4_redirect``                              32    OR of ``pend_valid`` and ``s4_redirect``
u_linker            ``pend_valid``, ``pend_count``,              70    ``row_done``, a pixel linked both ways,
                    ``last_valid``                                     or reset
u_records           ``second_q``, ``tile_q``, ``rec_data_q``     192   their loads; the FIFO not empty
u_stats             tile record fields                           44    ``tile_end``
u_nms               ``word_history``                             60    idle or a word boundary, or reset
u_regs (clk_reg)    holds of the port, ``rdata_q``               39    capture; acknowledge edge
u_regs (clk_pix)    taken write, five counters, read data        119   take; a counted event or reset; a read
u_pixin             width, descriptor, start delay and the       318   frame start or row end; grid point,
                    descriptors that it carries                        error or frame end; start delay running
=================== ============================================ ===== ==========================================

These 21 gates hold 1,522 bits. The 1,282 of release 1.0 were put by its
power table at about 6 mW of clock-pin power on the workload. SRAM clocks are not gated.
With MEN low, WEN and REN are low too, and the SRAM Liberty gives such an
edge no internal energy, so an idle edge costs only its 3.8 fF clock pin,
less than a gate's own clock pin and internal energy.

Clock tree
==========

The clk_pix register tree is built by the tree builder over the placed sinks:
leaves of at most seven registers (one under the fanout limit, so that the
ECO's flop can join any leaf), buffers from sg13g2_buf_2 to sg13g2_buf_16, a
skew bound of 0.2 ns, and no wire longer than 400 um between two of its
cells. A sg13g2_buf_16 keeps the clock edge under 0.2 ns at the slow corner
over twice that length, so a tree wire that the router sends round a macro
stays within the 0.25 ns clock limit. A clock gate whose registers spread
over more than 300 um, or number more than 64, is copied, and each copy
gates the registers near it (the record link's output registers lie by their
pins on three stretches of the east edge). The builder sizes each buffer
from the placed wire. Once the global routes are known, any clock pin whose
estimated edge at the slow corner exceeds 0.2 ns (the 0.25 ns limit less the
20% repair margin) has its buffer driver sized up one step, which took two
sg13g2_buf_2 drivers to sg13g2_buf_4 in release 1.1 (one of them, in the west
corridor, drives a tree buffer in the LB0/LB1 channel over 446 um of wire).
The trunk above the leaves is built of sg13g2_buf_8 and sg13g2_buf_16 only.
Left to choose, the builder put sg13g2_buf_2 on trunk wires of up to 400 um
at 0.15 to 0.3 ns a stage, and the registers' latency at the slow corner
moved between 2.8 and 3.4 ns with small changes of placement.

The ten SRAMs of the line buffers and NMS rows take an early branch of their
own from the clock port, because their data inputs need 0.9 to 1.1 ns of
hold at the slow corner and they are read under a two-cycle path. The
branch follows the floorplan. A sg13g2_buf_16 at the port feeds a second one
on the spine's centre line, half way between the lowest and highest channel,
which drives the trunk up and down the centre line. For each channel with a
facing pair of these SRAMs (the three west channels and the two east
channels) a sg13g2_buf_16 on the trunk at the channel's height drives a
sg13g2_buf_8 in the channel, midway between the pair's two clock pins, which
drives both. Every early SRAM is four buffers from the port, no wire of the
branch crosses a macro or runs round a column, and no part of the trunk is
longer than half the column. LINK, SEG0 and SEG1 stay on the register tree
in the 120 MHz block. The 135 MHz grade clocks them from a branch of their
own (section Speed grade).
clk_reg's tree (69 registers and the two spare flops of the register file's
front end) is the tree builder's.

Design rules
============

Both modes' constraints carry the same electrical limits, since the nets are
the same in either mode.

=================== ========== ================================================
Limit               Value      Derivation
=================== ========== ================================================
Transition, data    0.59 ns    the SRAM inputs' own limit at the slow corner
                               (0.595 ns on clock, address, control and data
                               pins), which lies below a tenth of the 8.333 ns
                               pixel period (0.83 ns) and of the grade's
                               7.407 ns (0.74 ns)
Transition, clock   0.25 ns    3% of the 8.333 ns pixel period (3.4% of the
                               grade's); the registers' clock
                               pins are held to 150 ps at the typical corner by
                               sign-off's clock check
Capacitance         0.74 pF    the load at which a sg13g2_buf_8 reaches the
                               data transition limit at the slow corner, so a
                               larger net is split even behind a strong driver
Fanout              8          the cells' Liberty limit, which binds the clock
                               tree too
=================== ========== ================================================

One data limit serves every net, so a net that reaches an SRAM pin needs no
rule of its own. At the slow corner a x1 cell reaches 0.59 ns at about 90 fF,
so on x1 drivers the transition limit binds before the capacitance limit.
Without these limits the flow repairs only to the Liberty default of 2.5 ns,
and long nets behind weak cells then read slews over 1 ns at the slow corner.

Floorplan
=========

The outline is sized from the standard-cell area after scan insertion, which
fills 56% of the core less the macro footprints at the start of placement.
With 0.873 mm2 of cells and 1.952 mm2 of SRAM (eleven 784.48 x 191.34 um and
two 685.49 x 219.77 um macros), the core is 0.873 / 0.56 + 1.952 =
3.511 mm2, which at 1.5:1 gives 2,295.36 x 1,530.90 um (core) and
2,315.52 x 1,553.58 um (die), on the cells' grid. The outline was fixed at
RTL freeze, on the scan netlist of the frozen RTL.

================ ==========================================================
Region           Contents
================ ==========================================================
West corridor    69.6 um of rows between the core's west edge and the west
                 column, for the wires between the west channels
West column      LB0 to LB5 at x = 79.68 um in three facing pairs (pins of
                 each pair facing a shared 80.8 um channel), window tiles in
                 the channels, pixel input entering at the south-west
Centre spine     646.5 um wide between the columns: window column, Hessian,
                 ridge, NMS logic, register file, with the south-edge pins
North strip      SEG0 and SEG1, pins facing down into the linker channel
East column      LINK facing up into the SEG channel, then LB6 and LB7, NMS0
                 and NMS1 in facing pairs at x = 1,521 um; linker in the SEG
                 channel, statistics, record FIFO and output registers near
                 the east edge
================ ==========================================================

The macros are placed unrotated (N, or FS so that a pair faces), with 12.8 um
between the backs of two pairs. The floorplan script finds every macro and
port by its name, gives each unit a region sized from its cell area, and
reports the density of each region and the overflow of each channel. Over
the macros only Metal5 is free for signals, so north-south traffic uses the
spine or the west corridor.

Every wire between a channel's pins and the spine passes the channel's spine
end. The last 200 um of each channel at that end are held to 55% of the
placer's density by partial placement blockages. The two middle channels,
between LB2 and LB3 and between LB6 and LB7, are held to 60% over their
whole length, since the spine's logic and the linker's readout otherwise
spill into them and add half again to the wires that pass their ends. So
are the segment channel, with the spine's corner at its west end, and the
NMS channel between NMS0 and NMS1, where the linker's logic crowded LINK's
data pins once release 1.6's repair had added 919 cells. These blockages act at
global placement only and are removed before legalisation, which would take
them for keep-outs. The first 20 um of the spine in front of each channel
take no cells at global placement (soft blockages), and the placer swells
cells where its own trial routes are crowded.

In release 1.0 the west column stood flush with the core's west edge. The
router then used the 10 um between the column and the die's edge as the way
between the west channels, and sent clock nets round the column there. The
north-west channel, whose two line buffers' pins both face it, carried the
most overflow of the route (1,465 horizontal tracks over 417 gcells). With
the corridor and the held channel ends and middle channels, the global route
of release 1.1 has no area above what detailed routing can fill (the
tightest, in the corridor beside LB3, at 100%) and 327 tracks of overflow
into the routing reserve, against 4,390. The figures of each floorplan
tried are in the run record of the channels. With release 1.6's 919 cells
more and the held areas above, the fresh global route of the final
placement reaches 100% at the tightest, with no area over.

The pins are those of the integration notes' pin table, held from one
layout to the next: the floorplan places each signal pin where
``constraints/kuduro_mcd_pins.tcl`` puts it, a file that ``make
pins_frozen`` writes from a routed DEF of the block. The pin placer's own
choice follows the netlist and the held areas, and moved 96 pins when the
segment and NMS channels were held.

Tied pins share tie cells. Repair gives each tied pin a tie cell of its own
(about 4,000, most on the SRAMs' test and mask pins and on the reset pins of
registers without a reset). Pins of one kind within 20 um of a tie cell's
first load then share that cell, up to the fanout limit of eight, and the
shared nets are held from later repair.

The power grid runs Metal1 rails, Metal5 stripes over the SRAMs crossing
their Metal4 supply pins, and TopMetal1 stripes over the whole block, which
are the block's VDD and VSS pins. TopMetal2 is left to the chip.

Spare cells
===========

The base carries spare gates, spare buffers and scan flops, so that a late
change of function can be made in metal alone. The spares are placed in
groups, and the groups are planned from the one change that is known, the
ECO revision below. On the synthesized netlist it needs 83 gates and eight
flops around the linker's stage 2 qualification, LINK's read data and the
register file's CONTROL read-back. Spread over the spare gates' functions,
its gates become 98 spare gates (21 inverters, 28 NAND2, 17 AOI22, 10 NOR2,
7 AOI21, 6 OAI21, 4 XOR2, 4 NOR3 and 1 NAND3), since an AND, OR, AOI21 with
output buffer, NAND4, NAND3 with inverted input, NOR2 with inverted input and
AOI221 are each made of two to four spare gates, and four MUX2 hold LINK's
read data on the free clock. The groups by the linker hold well over twice
that mix in count, so that one more change of the same size on the linker's
loop still finds its spares. At the linker's east end, where the known
change takes most of the nearest groups' buffers, a second change would
draw on groups further away.

A change in metal alone cannot size a gate or add a buffer, and its gates
stand in groups up to 200 um apart, so the spares bring their own drive:
NAND2, NOR2 and AOI21 by the linker are x2 cells, and every group has
strong buffers (sg13g2_buf_4) for the wires between groups. The known change
needs about 70 of them, most at the linker's east end, where the stage 2
qualification reads the neighbours' labels of the row above; a group of its
own stands there, and one more at the segment channel's east end, beyond the
channel's last group, beside the qualification's base gates that take new
loads. The metal-only revision's run record gives the paths from
which this drive was set: with x1 gates alone, four x1 drivers on wires of
200 to 450 um took 4.7 ns of the worst path.

=============== ====== =========================================================
Group           Count  Contents
=============== ====== =========================================================
Linker loop     13     5 INV, 8 NAND2 x2, 5 AOI22, 2 NOR2 x2, 2 AOI21 x2,
                       2 OAI21, 1 NAND3, 2 NOR3, 2 XOR2, 1 XNOR2, 1 MUX2,
                       1 BUF, 24 strong BUF and one scan flop, on a 200 um
                       grid over the linker's two regions (7 along the
                       segment channel, 6 in the spine's north-east part)
Qualification   1      the linker's gates, 24 strong BUF and one scan flop,
                       at the centre of the registers of the row above's
                       neighbour labels (``u_linker.above_*``)
Linker east end 1      the linker's gates and 24 strong BUF, no flop, 12 um
                       inside the segment channel's east end, at its middle
LINK read data  8      one scan flop and one MUX2, evenly along LINK's data
                       outputs on the side that they face
Register file   2      at the CONTROL read-back registers, the linker's
                       gates and 8 strong BUF with two clk_pix flops; at the
                       front end's input registers, two clk_reg flops alone
Grid            43     2 INV, 2 NAND2, 2 NOR2, 1 AOI22, 1 AOI21, 1 OAI21,
                       1 XOR2, 1 XNOR2, 1 MUX2, 1 BUF, 2 strong BUF and one
                       scan flop, on a 200 um grid over the spine and every
                       channel, clear of the linker's regions
=============== ====== =========================================================

In all, 1,533 spare gates and 69 spare flops take 22,172 um2, 2.1% of the
placed standard-cell area (1.049 mm2), and 25,402 um2 (2.4%) with the tie cells that hold
their inputs. The spare gates are sg13g2_inv_2,
sg13g2_buf_2, sg13g2_buf_4, the x2 cells named above and the x1 cells of
the other functions. Each group's cells stand together in rows about 16 um
wide. The grid's pitch puts every point of the spine and the channels within
100 um of a group in each direction, 200 um along the wires. A wire of a change in metal alone cannot cross an SRAM, so the way
round one adds up to about 700 um where a group lies on its far side.

The spare flops are sg13g2_sdfrbpq_1, the base's own scan flop, on the free
clk_pix (the two at the front end on clk_reg), so that the tree builder puts
them on ordinary leaves of the register tree and a change that uses one needs
no clock wire. Scan stitching takes them into the chains by place, like the
design's own flops, so a change never touches a chain. Their data inputs are
tied low. Their reset pins follow the registers around them. The linker's
pipeline and read-data registers have no reset, and a flop standing in for
one must have none, so the spare flops by the linker, at LINK and on the grid
have their reset tied inactive, but the flop of every second linker group and
the qualification group's are on the synchronized pixel reset, as the
linker's control registers are. The register file's settings have the
synchronized reset of their clock, and each of its four spare flops is on the
synchronized reset of its own clock. A register with a reset made from a
spare thus needs no reset wire, and its recovery and removal are timed in the
base. LINK's read-data registers are behind a clock gate, so a spare flop on
the free clock holds its value through its MUX2 while the gate is closed.

Spare gates have every input tied low and their outputs open. Their tied
pins share tie cells like the design's other tied pins, and the gates are
then kept from repair and removal. The spares are inserted after the first
global placement, at places that the placement script finds from the
floorplan's zones and regions, LINK's pins and the register file's and the
linker's named registers. They hold those places through the incremental
global placement and are then legalised with every other cell.

LINK's data outputs that the base leaves free are the ones that a change
reads through the read-data groups, so no other net's Metal2 may cross the
column in front of them: an obstruction of the pin's width and 1.6 um deep
holds each such column from global routing through the last routed repair
and is removed before the routed layout is written. Without it, the tie
net of LINK's bit mask beside A_DOUT[27] jogged over that pin, and the
metal-only change could not reach it without a spacing fault.

On the linker's channel the grid is no finer than 200 um. At 100 um it put
14 groups there, and the ECO revision's fresh global route then reached 102%
of what detailed routing can fill in that channel under SEG1, against 99%
with the spare gates taken out of the same layout.

ECO revision
============

The revision ``kuduro_mcd_eco`` adds one setting, CONTROL bit 0
(LINK_TWO_BIN, reset 0). While it is set, a neighbour also qualifies when its
bin differs from the candidate's by exactly two (modulo 8) and both pixels
are strong. It is applied at a frame start like every other setting. The
change is an RTL patch applied to a copy and a script on the base's routed
database, so that the base's RTL and scripts still rebuild the base.

The linker's clock leaves carry at most seven sinks in the base, so that a new
flop never makes a leaf of nine. The LINK_TWO_BIN flop joins the leaf with
the sharpest clock edge, and room, among the linker registers nearest by name
to the stage 2 register ``u_linker.s2_left_ok`` that its logic feeds (that
register first), found by query on the routed base, and the scan chain ahead
of the register whose leaf it takes. On the release 1.6 base that is the
leaf of ``u_linker.s3_eol``. The base's synthesis removed the upper neighbours'
strong flags as unread, so the ECO also adds those seven flops back on
linker leaves with room, each listed in the ECO's run record. New cells are
legalised with every base cell held, but for the unused spare gates, which
give way to them. The spare groups fill the rows along LINK's data outputs,
and with every spare held one read-data register was legalised 431 um from
its clock leaf, whose pins then read 225 ps of slew at the typical corner.

Metal-only revision
===================

The revision ``kuduro_mcd_eco_metal`` makes the same change from the same
patched RTL on the base's routed layout, with no new cell. Every cell, fill
cell and place of the base stays, and so do the masks of the power grid
(Via4, Metal5, TopVia1 and TopMetal1), the ports, pins and outline, and the
clock tree. Only connections change.

The change's gates are taken from the synthesized netlist of the patched RTL
as for the ECO revision, and each is written as spare gates of the base (an
AND as a NAND2 and an inverter, for example). Each gate and register is given
the free spare of its kind nearest the place that its pins set, measured
round the SRAMs, which the change's wires cannot cross. A spare gate whose
output pin lies under other nets' Metal2 with no room for a via is passed
over. The new registers are spare flops: LINK's read-data registers by
LINK's data outputs, each through its MUX2 with the capture gate's enable,
the upper row's strong flags by their loads, and LINK_TWO_BIN, which has a
reset, on a linker group's flop on the pixel reset beside the stage 2
register ``u_linker.s2_up_ok``, whose upper qualification feeds ten of the
eleven stage 2 registers that the change reaches. A gate of the base that
the change no longer reads stays in place, without loads. A NAND2, NOR2 or
AOI21 of the change may take the x2 spare of its function.

Once every gate and register has its spare, the loads of each driver, a
spare or a base gate that takes new loads, that lie more than 75 um from it
are taken through a strong spare buffer within 150 um of the driver and
nearer to it than to the loads, one buffer for each group of such loads
(loads within 200 um of one another). These distances are measured round
the SRAMs, as for the choice of spares. The change's paths into the stage 2 registers (``u_linker.s2_*``), which ended
every failing path of the attempts, take the buffers first, and then the
longest hops. A hop still longer than 600 um gets further buffers, once
every hop has its first: each is the free strong buffer whose longer part of
what is left of the hop is the shortest, both parts measured round the
SRAMs, and none is taken if that part would be over three quarters of what
is left. Thus a
hop from the linker's channel to the register file is repeated along the
spine rather than at the straight middle, which lies inside an SRAM. A base gate whose new loads would take
it over eight gives all of them to buffers, and if it still drives more than
eight it hands as many of its base logic loads as the limit needs, the
nearest first, to its first buffer, so that the kit's fanout limit holds. A register's,
a clock gate's or an SRAM's pin is never handed over.

A hop that finds no buffer so is rescued. A strong buffer within 37.5 um of
its driver takes it wherever its loads lie, and a strong buffer in reach
nearer the loads takes it when a strong base copy of the signal beside the
driver has room to feed that buffer. A spare gate that drives such a hop
moves to the free spare of its kind, or of twice its drive, that gives the
least longest wire weighted by drive, and a hop that is still long takes a
pair of free x2 inverters, one within 75 um of each end. A base buffer that
copies a driver's signal takes the change's loads only within the fanout
limit, its new loads counted.

The change's nets are then routed on Metal1 to Metal4 alone. A net whose pins
have not changed keeps its wire. A net that only gains pins keeps its wire and
is given a branch to the new pins, so that the base's loads keep their routes.
A net that loses pins is routed again, unless its wire reaches Metal5, in
which case the wire is cut back from the lost pin to where it still joins
the rest of the net; a piece of wire left under a Metal5 via below its
layer's minimum area is lengthened at its open end. The routing is done in a separate session in which
every other net's wire is held as fixed metal, and only the changed nets'
wires are copied back into the base's layout. The checks that follow are
that only the changed nets' wires differ from the base, that the frozen
layers are unchanged, that no changed net is open and that the design rules
hold over the whole layout. The revision is then signed off like the others,
with the locked limits, the base's feed points and a frozen table of the
base's cells, places, ports, pins, outline, clock tree and grid masks, and
it gets every project check of the ECO revision.

Speed grade
===========

The block has a 135 MHz speed grade, ``kuduro_mcd_135``, with ``clk_pix`` at
7.407 ns at the slow corner. It is built from the same RTL by the same flow
(``make GRADE=135``), with both modes' constraints read at the other period,
and takes the 120 MHz block's place in the chip with no change above the
block. Sign-off holds its ports, pin shapes, pin order and outline to the
120 MHz block's routed layout.

The RTL and function, the cycle counts and the mask latency in cycles, the
ports and their budgets in nanoseconds, the register map, the SRAMs and
their places, the outline, pins and pin order, the spare plan, the scan
chains and the clock gating are those of the 120 MHz block. What differs is
listed below.

======================================= ================= =================
Item                                    120 MHz block     135 MHz grade
======================================= ================= =================
``clk_pix`` period                      8.333 ns          7.407 ns
Bound on crossings and raw resets       8.333 ns          7.407 ns
Power on the workload, at most          72.5 mW           81.5 mW
LINK, SEG0 and SEG1 clock               register tree     linker branch
Clock gate copies across an SRAM        allowed           split
Pins                                    placed by pin     the 120 MHz
                                        groups            block's, copied
Segment channel's cell density          0.60 overall      60% over its
                                                          length and the
                                                          spine's corner
======================================= ================= =================

The power goal is the 120 MHz block's at the same energy per pixel
(72.5 mW x 135 / 120). One set of constraint files serves both grades. Each
reads the period from ``PIX_PERIOD_NS``, which each sign-off configuration
sets for both modes, the flow takes from make, and the hand-off copies set
on their first line.

Budgets at 7.407 ns
-------------------

All figures are at the slow corner with the 5% derate and 0.25 ns of setup
uncertainty. The SRAM access times are the slow Liberty views' (6.42 ns for
the 1P and 6.56 ns for the 2P macro), and the capture registers are
sg13g2_sdfrbpq scan flops with 0.32 ns of setup.

=================================== ============================================= ==========
Path                                Need at 7.407 ns                              Left
=================================== ============================================= ==========
SEG0 and SEG1 reads (one cycle)     0.25 + 6.89 + 0.32 = 7.46 ns                  -0.05 ns
LINK read (one cycle)               0.25 + 6.74 + 0.32 = 7.31 ns                  0.10 ns
Line-buffer and NMS reads           two cycles, as in the 120 MHz block           over 7 ns
Pixel inputs                        3.3 ns outside, 4.107 ns inside (5.033)
Mask outputs                        4.2 ns outside, 3.207 ns inside (4.133)
Record link                         3.8 ns outside, 3.607 ns inside (4.533)
Register port                       ``clk_reg``, unchanged
Crossings and raw resets            7.407 ns, clock latency ignored
=================================== ============================================= ==========

The "Left" column counts equal clocks at the SRAM and its capture register,
and the Liberty tables' smallest access times. At the layout's clock edge
and load the access is about 0.08 ns longer (6.50 and 6.64 ns before the
derate).

On the register tree the linker's SRAMs were clocked up to 0.12 ns after
their capture registers, and the released 120 MHz layout timed at 7.407 ns
failed on these reads alone: 74 endpoints, worst -0.23 ns on LINK, -0.11 ns
on SEG0 and -0.05 ns on SEG1. Every other class passed there, the closest
being the scale-0 Hessian adder tree (0.001 ns), the segment table's update
(0.063 ns), ``rec_ready`` (0.119 ns) and the linker's left-neighbour step
(0.217 ns). Those classes are closed by the grade's own synthesis and repair
at 7.407 ns, with no change of RTL.

Linker SRAM clock
-----------------

LINK, SEG0 and SEG1 take a branch of their own, planned to clock them 0.6 ns
ahead of the mean clock of the registers that capture their reads, at the
slow corner. The offset comes from the SRAM input paths' spare time. Their
address, data and enable inputs are launched by the register tree, and the
least setup slack among them at 7.407 ns, with no offset, was 1.76 ns (SEG0's
write data). The offset moves that time to the reads. The branch shares
only the clock port with the capture registers, so the 5% derates apply to
both latencies in full where the register tree shared most of its path.
On the routed layout that is 5% of about 1.7 and 2.3 ns, or 0.20 ns at the
slow corner. On the grade's routed layout, at a lead of
0.60 ns (six delay buffers), the reads pass with 0.25 ns (LINK), 0.24 ns
(SEG0) and 0.15 ns (SEG1), and the SRAM inputs keep 2.18 ns or more, on the
flow's extraction.

At the fast corner the reads' hold had 2.1 ns with no offset, and the
offset, which shrinks with the buffers' delay, takes less than it does at
the slow corner. The inputs' hold at the fast corner (0.125 ns at least with
no offset) grows by the offset, since their data leaves the register tree
after the SRAM's clock edge.

The branch hangs on the early SRAM trunk at the linker's height: a
sg13g2_buf_16 on the trunk, a delay line of sg13g2_buf_4 cells, a
sg13g2_buf_16 feed, and a sg13g2_buf_8 for each group of clock pins within
150 um of one another in x (SEG0's two pins, and LINK's with SEG1's). The
clock tree stage times the branch on the placement's estimate and adds one
buffer to the delay line at a time until the SRAMs lead by no more than
0.6 ns. One buffer is about 0.13 ns, so the planned lead lies between 0.47
and 0.6 ns.

Other clock tree changes
------------------------

The grade's placement put the registers of one statistics clock gate copy
below and above NMS1, whose east end meets the die edge, and the copy's
wire round it read 0.43 ns of clock edge. In the grade, no copy of a clock
gate takes registers on both sides of a macro.

A tree leaf that the builder clusters by straight distance can still reach a
sink in the strip between NMS1 and the south edge only round the SRAM's west
end. After repair on the global routes, a clock pin still over the 0.25 ns
limit behind a sg13g2_buf_16 gets a sg13g2_buf_16 repeater beside the SRAM,
at the point that splits the shortest path round it most evenly. This step
acts only where such a pin exists. In release 1.6 it adds three repeaters on
the 120 MHz block, two on the derivative and none on the grade.

Pins and floorplan
------------------

The grade's floorplan takes every pin from the 120 MHz block's floorplan,
since the pin placer's own choice follows the netlist and moved 96 pins on
the grade's. On those pins the grade's linker logic and pending merge table
crowded the segment channel and the spine's corner at its west end, where
the third west channel's wires also turn (595 tracks over the router's
reserve, 103% of what detailed routing can fill at the tightest). The
segment channel is therefore held to 60% cell density over its whole length,
with the spine's corner at its mouth, which left 98% at the tightest in
release 1.3. Release 1.6's repair then crowded the spine just below the
channel's west end, where the linker's wires turn down into the spine
(106% at the tightest). That stretch of the spine, 200 um down from the
channel and up to 200 um east of the channel's end, is held to 60% as well,
which leaves 97% at the tightest and 17 tracks over the reserve.

Power and IR drop
-----------------

Leakage is 0.02 mW, so power follows the clock. The released 120 MHz layout
draws 71.85 mW on the workload, which gives 80.83 mW at 135 MHz for the same
netlist. The grade's netlist is its own (synthesis and repair at 7.407 ns),
the linker branch adds ten buffers (six of them its delay line), and the
clock gates have 185 copies against the 120 MHz block's 99.
Sign-off measures the grade at 79.68 mW on the workload run at 7.407 ns,
against 81.5 mW. The 120 MHz block's drop of 0.17% (2.0 mV) at 71.9 mW
scales to 0.19% at 80.8 mW, against the 3% limit; sign-off gives the
grade 0.16%.

Spare cells
-----------

The grade's spare groups follow the same plan and flow as the 120 MHz
block's: 1,533 gates and 69 flops, with eight flops in LINK's groups along
its data pins.

LINK_TWO_BIN on the speed grade
-------------------------------

The grade carries the ECO's change in the same two forms as the 120 MHz
block: the all-layer revision ``kuduro_mcd_135_eco`` and the metal-only
revision ``kuduro_mcd_135_eco_metal``. Each is made by the same stages as
the 120 MHz revision of its form (``make GRADE=135 eco_gds`` and ``make
GRADE=135 eco_metal_gds``), from the same patched RTL synthesized at
7.407 ns, on the grade's released routed layout, which stays the grade's
base. SRAMs, pins and the clock tree stay frozen, and the new flops join
existing clock leaves and scan chains. The change goals are those of the
120 MHz revisions: at most 150 cells added and 400 moved, and for the
metal-only form no cell added, removed, moved or resized, with only Via1 to
Via3 and Metal2 to Metal4 changed. Both are judged against the grade's
limits, with power on the two-bin workload at 7.407 ns against 81.5 mW
(1.82 mW is left on the grade).

The change reaches the linker's SRAM reads through LINK's data bits 13,
27, 41 and 55 (the strong flags of the row above), which the base's
synthesis removed as unread. Each gets a new read-data register, so LINK's
read gains four endpoints. The clock tree stage sets the linker branch's
lead against the mean clock of the 110 registers whose data inputs the
three SRAMs' outputs drive (0.60 ns on the placement's estimate). Sign-off
times the launch on the branch with the late derate and the capture on the
register tree with the early one, and on the routed layout that leaves
0.38 to 0.52 ns between LINK's or SEG1's clock and that of their
read-data registers. The budget of LINK's new reads at the slow corner is
below, in sign-off's terms (derated, sign-off's extraction) for the worst
new read of each form.

================================== ======================== ========================
Item                               All-layer revision       Metal-only revision
================================== ======================== ========================
Register of bits 13, 27, 41, 55    new sg13g2_sdfrbpq_1 on  spare flop of LINK's
                                   the capture gate's       spare groups, on a
                                   leaves of LINK's other   register-tree leaf
                                   read-data registers
                                   (bits 27 and 41 sized
                                   up to sg13g2_sdfrbpq_2)
Hold of the value                  capture gate             spare MUX2 ahead of the
                                                            flop, selected by the
                                                            capture gate's enable
Worst read                         bit 41                   bit 55
Clock at LINK (late)               1.86 ns                  1.86 ns
Clock at the register (early)      2.38 ns                  2.24 ns
Lead                               0.52 ns                  0.38 ns
Access time at the layout's load   6.80 ns                  6.79 ns
After the data pin                 two inverters that       MUX2 and wire, 0.28 ns
                                   repair put on the wire
                                   to the register, 0.17 ns
Setup                              0.34 ns                  0.36 ns
Uncertainty                        0.25 ns                  0.25 ns
Left                               0.37 ns                  0.11 ns
================================== ======================== ========================

The other three new reads of the metal-only form have 0.30 to 0.37 ns,
with leads of 0.39 to 0.46 ns and 0.16 to 0.17 ns after the pin. In the
all-layer form the new registers take the clock of the leaves that they join, which
belong to the set that the tree stage balanced the lead against, so their
lead is that of LINK's other read-data registers. The stage puts at most
one new register on a leaf, and only on a leaf of seven sinks or fewer
(else eight), so no leaf goes over the kit's fanout limit. In the metal-only
form the new registers are spare flops, whose data inputs are tied in the
base, so the tree stage did not count them, and they are timed against the
lead as it stands. LINK's spare groups lie along its data pins on the
register tree, and on the flow's extraction their flops' clock arrives at
2.29 to 2.37 ns, against 2.31 to 2.43 ns at LINK's read-data registers,
with LINK's own clock at 1.73 ns. SEG0's and SEG1's reads are not
changed by either form. At the fast corner, on sign-off's parasitics, the
all-layer form's new read-data registers hold with 1.91 to 1.96 ns, like
LINK's other reads. The metal-only form's spare flops hold with 0.32 to
0.39 ns, on the path through their MUX2, whose other input is the flop's
own output.

In the metal-only form the read-data registers and their MUX2 choose their
spares before every other register and gate of the change, so that LINK's
spare groups serve them, and LINK's outputs drive their wires to the MUX2
without a hop buffer. Loads that lie more than 75 um from the spare or base
gate that drives them take a strong spare buffer up to 200 um from that
gate (75 and 150 um on the 120 MHz block). The change uses 230 spares (222
gates, 99 of them hop buffers, 13 repeaters and three inverter pairs, and
8 flops), and routes 437 nets again. The reasons and the runs that set these values are in the
grade's ECO run record.

Both revisions are judged by sign-off against the grade's limits. The
all-layer form adds 139 cells, removes 69 and moves 2, and draws 79.80 mW
on the two-bin workload. The metal-only form draws 79.81 mW, and the
grade's masks change on Via1 to Via3 and Metal2 to Metal4 alone. Sign-off
gives the grade and both revisions SIGNOFF PASS.

Derivative with 4,096-pixel lines
=================================

The derivative ``kuduro_mcd_4096`` takes lines of up to 4,096 pixels with
the same 64 cycles of blanking, at the same 120 MHz pixel clock, so a line
period is up to 4,160 cycles. Its ports, port budgets, clocks, modes, scan
chains, register port and map, label pool of 512, pending table of 32,
thresholds and function are the block's. It is built from the same RTL.
Each level's design description lists one line package, which sets the
largest line width as a design constant (``kuduro_line::PIXELS``, from
``rtl/line_2048/kuduro_line.sv`` or ``rtl/line_4096/kuduro_line.sv``), and
the single-port SRAM wrapper of its macro. Every width below follows from
that constant.

Frame rules at 4,096 pixels
---------------------------

``W`` is a multiple of 4 from 16 to 4,096 and ``H`` is from 1 to 2,048. A
first row that runs past 4,096 pixels is a protocol error, as one past
2,048 is in the block. Every other frame rule, the border margin and the
protocol errors are the block's. With the record link free and no earlier
frame's records waiting, the frame record of a frame aborted in its first
row leaves at most ``5 * (4,096 + 64) + 96`` cycles (20,896) after its
``pix_sof``.

What widens
-----------

======================================= =========== ===============
Item                                    Block       Derivative
======================================= =========== ===============
Column ``x`` on the candidate stream    11 bits     12 bits
Line grid counter and lead column       12 bits     13 bits
Line-buffer, NMS and LINK word address  9 bits      10 bits
Tile columns, ring of tile counters     32          64
Tile column field                       5 bits      6 bits
Segment entry length                    18 bits     16 bits,
                                                    saturating at
                                                    65,535
Segment entry ``xmin`` and ``xmax``     11 bits     12 bits
Run length inside one row               12 bits     13 bits
``LINE_LIMIT`` register (0x0E)          free        0x1000
======================================= =========== ===============

The row ``y`` keeps 11 bits. The segment entry stays 64 bits in SEG0 and
SEG1, so the two extra ``x`` bits are paid for by the length, which
saturates at 65,535 pixels in the derivative, whatever the frame's width.
This is the one difference of function at widths up to 2,048 pixels: a
segment of more than 65,535 pixels, which the block reports up to 262,143,
is reported at 65,535.

Records
-------

The records keep the block's layout. The derivative puts the bits that the
block has no room for in bits that the block leaves 0, so a reader of the
block's format decodes every record of a frame up to 2,048 pixels wide
correctly, the length saturation above aside. In a wider frame it must read
the extra bits.

============ =============================================================
Record       Derivative's additions
============ =============================================================
segment      second beat bit 19 holds bit 11 of ``xmin`` and bit 18 bit 11
             of ``xmax``. The length (first beat, bits 41..24) is at most
             65,535, so bits 41 and 40 are 0.
tile         bit 15 holds bit 5 of the tile column, for tile columns 32
             to 63.
============ =============================================================

``ID`` reads 0x4D43 on every level. Software tells the derivative from the
block by ``LINE_LIMIT`` (0x0E, read-only), which holds the largest line
width, 0x1000 (4,096), on the derivative. On the block 0x0E is a free
address and reads 0, as every free address does. None of the block's twelve
testbench runs reads 0x0E or sends a row over 2,048 pixels, and all twelve
pass on the derivative's RTL (``make block_runs LINE=4096``).

Latency and workload
--------------------

The stage budget is the block's, so ``L = 5 * P + 28`` holds with
``P = W + 64``. At 4,096-pixel lines ``L`` is 5 x 4,160 + 28 = 20,828
cycles. The derivative's workload is two back-to-back frames of 4,096 x 16
pixels with 64 cycles of line blanking: ``32 * 4,160 - 64 = 133,056`` input
cycles, so ``stream_cycles`` is 133,056 + 20,828 = 153,884 and
``mask_latency_cycles`` is 20,828. Its other runs have input traces under
50,000 cycles (the reset lead and the input, as for the block's runs), so a
frame of 4,096-pixel lines has at most eleven of them, and only row 5 of an
eleven-row frame lies outside the border margin.

The label pool, the pending table and the blanking in which pending merges
are applied are the block's, so a wide row holds the same 32 merges and the
same 512 labels over twice the pixels. Merges beyond the 32nd of a row are
lost and counted in the frame record, as in the block.

Memories
--------

LB0 to LB7, NMS0, NMS1 and LINK are RM_IHPSG13_1P_1024x64_c2_bm_bist
(784.48 x 336.46 um) behind a wrapper with the block's ports and a 10-bit
address. They hold what they hold in the block, four pixels (or four
entries) per word, with the same schedule: each line buffer and NMS row is
read once and written once in every four cycles, and its read is captured
two cycles after the read edge, with the wrapper's ``read_gap`` assertion.
SEG0 and SEG1 stay RM_IHPSG13_2P_512x32_c2_bm_bist, since the label pool is
unchanged.

The functional constraints select the line-buffer and NMS macros by their
role, as the macros behind a line-buffer wrapper (``u_sram``), rather than
by the 512x64 macro's name, so the same constraints serve both levels.

The larger macro is slower. Its read access at the slow corner is 7.27 to
7.35 ns before the derate, against 6.42 ns for the 512x64.

=================================== ============================================ ===========
Path at 8.333 ns, slow corner       Need                                         Left
=================================== ============================================ ===========
LINK read (one cycle)               0.25 + 1.05 x 7.27 + 0.32 = 8.20 ns          0.13 ns
SEG0 and SEG1 reads (one cycle)     0.25 + 1.05 x 6.56 + 0.32 = 7.46 ns          0.87 ns
Line-buffer and NMS reads           two cycles: 0.25 + 1.05 x 7.35 + 0.32        8.38 ns
=================================== ============================================ ===========

The 0.13 ns left on LINK's read must cover its wire, the clock skew between
LINK and its read-data registers and the derate on their unshared clock
latency. The layout's clock edge alone takes most of it: at the layout's
clock slew the access is about 7.35 ns, which leaves 0.05 ns. LINK is therefore clocked ahead of its
read-data registers by the speed grade's method: the linker branch clocks
LINK, SEG0 and SEG1 from the trunk with a planned lead over the mean clock
of the registers that capture their reads. The lead is taken from the
SRAM inputs' setup slack, over 2.6 ns at 8.333 ns, and is planned at
0.6 ns, as on the grade, giving LINK's read about 0.4 ns after the unshared
latency's derate. At the fast corner the reads' hold (2.1 ns with no lead on
the block) shrinks by the lead, and the SRAM inputs' hold grows by it,
since their data leave the register tree after the SRAM's clock edge. The
line buffers and NMS rows keep the block's early SRAM branch (section Clock
tree), whose trunk reaches the channel of every facing pair. On the routed
layout the linker branch clocks LINK, SEG0 and SEG1 0.60 ns ahead of the
registers' mean at the slow corner, and sign-off times LINK's read into
``u_linker.u_link.rdata_q[45]`` at 0.343 ns of slack, the derivative's worst
setup path.

Floorplan
---------

Macro area grows from 1.95 to 3.20 mm2 (eleven 784.48 x 336.46 um and two
685.49 x 219.77 um macros). Two facing pairs of the 336 um macro with their
channels take about 1,520 um of height, so a column holds four single-port
macros and the eleven stand in three columns, west to east along the data
flow. The core is sized by the block's rule and fixed at the derivative's RTL
freeze, on its scan netlist.

=========================================== ==================================
Item                                        Value
=========================================== ==================================
Standard cells after scan insertion         0.928 mm2 (35,325 cells)
SRAMs                                       3.205 mm2
Core at 56% over core less macros           0.928 / 0.56 + 3.205 = 4.862 mm2,
                                            2,700.6 x 1,800.4 um at 1.5:1
Centre column (segment tables, segment      1,818.18 um
channel, two pairs, on the rows)
Least width (west corridor, three columns,  2,689.92 um
spine, east corridor)
Core                                        2,689.92 x 1,818.18 um (1.48:1)
Die                                         2,710.08 x 1,840.86 um
Starting utilization over core less macros  55.1%
=========================================== ==================================

The centre column sets the height, and the width then keeps the core's area
until the least width that routes is reached. At 56% exactly (a 40 um east
corridor and a 248 um spine) the global route ran 2,642 tracks over the
router's reserve and reached 136% of what detailed routing can fill beside
LINK. The widths below are the narrowest that the runs in the derivative's
run record found to route.

================ ==========================================================
Region           Contents
================ ==========================================================
West corridor    40 um of rows between the core's west edge and the west
                 column
West column      LB0 to LB3 in two facing pairs standing on the south edge,
                 window tiles in their channels, and above them the pixel
                 input with the ``pix_`` pins
Spine            185 um between the west and centre columns: window
                 column, Hessian, ridge, register file with the south-edge
                 pins
Centre column    LB4 to LB7 in two facing pairs under the segment channel,
                 window tiles in their channels, at the heights of the west
                 column's channels
North strip      SEG0 and SEG1 at the east edge, pins facing down into the
                 segment channel, which runs from the spine to the east edge
East corridor    110 um between the centre and east columns
East column      LINK facing up into the segment channel, the statistics,
                 record FIFO and the ``mask_`` and ``rec_`` pins below it,
                 and NMS0 and NMS1 as a facing pair on the south edge, with
                 their channel level with the centre column's lower channel
================ ==========================================================

The linker sits in the segment channel and the corner between SEG0 and the
spine, as in the block. Every pin channel meets the spine or the corridor at
one of two heights, so the window's taps, the repacked streams of LB3 and
LB5 and the ridge response to NMS cross in straight lines. The linker's
wires to the record FIFO and NMS's to the statistics and linker pass LINK
and NMS0 through the east corridor. Over the macros only Metal5 is free for
signals, as in the block, and the pins keep the block's edges and order.
The channels' bodies between LB2 and LB3 and between LB6 and LB7 are held to
60% cell density at global placement, as in the block, and so are the
200 um at each channel's spine end. The east corridor's top 200 um, where
its wires turn into the segment channel, are held to 50%: with release
1.6's repair the fresh global route otherwise reached 104% of what detailed
routing can fill in the spine below the segment channel, and holding that
stretch of the spine moved the crowd to the corridor's top. The tightest
area is then at 100%, with none over.

Power
-----

The workload's power is estimated at 83 mW against the 84 mW limit: the
block's 72.0 mW, plus 7.6 mW for the SRAMs' 21.3 mW at the larger macro's
access energy (reads 1.33 and writes 1.39 times the 512x64's), 2.4 mW for
the clock tree and wiring over a core about 1.4 times larger, and 0.6 mW for
the doubled tile counters. The line rate halves at the same pixel rate, so
the per-pixel work of the window, Hessian, NMS and linker is unchanged.
Sign-off measures 81.16 mW on the workload: 29.52 mW in the SRAMs (8.24 mW
more than the block's 21.28 mW in release 1.0's table), 12.81 mW in the
clock tree's buffers and 29.89 mW in free-clocked flops.

Spare cells
-----------

The derivative carries the block's spare plan, so that the ECO's change
could later follow it in metal alone. No revision of the derivative is
made.

Unit boundaries
===============

========== ================================================================
Unit       Function
========== ================================================================
u_pixin    input register, frame and row tracking, line grid and flush rows,
           protocol errors, border margin flags
u_window   LB0 to LB7, word packing and serialising, 9-pixel column per cycle
u_hessian  separable filters per scale, Dxx, Dyy, Dxy
u_ridge    eigenvalue, orientation, normalisation, maximum over scales
u_nms      NMS0 and NMS1, suppression, thresholds, dark pixels, candidate
           stream
u_linker   LINK, SEG0, SEG1, linking, merges, segment table, readout,
           mask output
u_stats    tile counters, tile records
u_records  record FIFO (16 beats), frame record losses, valid/ready link
u_regs     register port front end, handshake, register file, counters
========== ================================================================

The candidate stream carries, for every presented pixel, a valid bit, the
marks (start of frame, end of row, end of frame, with an abort flag on the
end of an aborted frame), x, y, the frame number, and the candidate, strong,
bin and dark values. The linker and statistics take it in the same cycle.
