============================
Kuduro-MCD interface
============================

This is what is seen at the ports and registers of ``kuduro_mcd``. The
function behind them is given in the specification.

Ports
=====

Every input is sampled on the rising edge of its clock, and every output is
driven from a register on the rising edge of its clock. Cycle ``t`` is the
rising edge ``t``. An input in cycle ``t`` is sampled at that edge, and an
output in cycle ``t`` is the value that the receiver samples at it.

================= === ===== ======= ====== =================================
Port              Dir Width Clock   Edge   Function
================= === ===== ======= ====== =================================
clk_pix           in  1             south  pixel clock, 120 MHz (135 MHz grade)
rst_pix_n         in  1     async   south  pixel-domain reset, active low
clk_reg           in  1             south  register clock, 40 MHz
rst_reg_n         in  1     async   south  register-port reset, active low
pix_valid         in  1     clk_pix west   pixel present
pix_data          in  16    clk_pix west   pixel value
pix_sof           in  1     clk_pix west   first pixel of a frame
pix_eol           in  1     clk_pix west   last pixel of a row
pix_eof           in  1     clk_pix west   last pixel of a frame
mask_valid        out 1     clk_pix east   mask beat present
mask_bit          out 1     clk_pix east   crack pixel
mask_label        out 9     clk_pix east   segment label, 0 when no crack
mask_sof          out 1     clk_pix east   first pixel of a frame
mask_eol          out 1     clk_pix east   last pixel of a row
mask_eof          out 1     clk_pix east   last presented pixel of a frame
rec_valid         out 1     clk_pix east   record beat present
rec_data          out 64    clk_pix east   record beat
rec_ready         in  1     clk_pix east   receiver takes the beat
reg_req           in  1     clk_reg south  request, four-phase
reg_write         in  1     clk_reg south  1 write, 0 read
reg_addr          in  6     clk_reg south  register address
reg_wdata         in  16    clk_reg south  write data
reg_ack           out 1     clk_reg south  acknowledge, four-phase
reg_rdata         out 16    clk_reg south  read data
scan_mode         in  1     static  south  test mode
scan_en           in  1     static  south  scan shift enable
scan_in           in  8             south  chain inputs
scan_out          out 8             south  chain outputs
================= === ===== ======= ====== =================================

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every
port is driven by an sg13g2_buf_2 and loaded with 20 fF.

================================ ====== ======= ===========================
Ports                            Mode   Clock   Budget
================================ ====== ======= ===========================
pix_*                            func   clk_pix input delay 3.3 ns
mask_*                           func   clk_pix output delay 4.2 ns
rec_valid, rec_data, rec_ready   func   clk_pix 3.8 ns each way
reg_*                            func   clk_reg 12.5 ns each way
scan_*                           shift  both    16 ns each way at 40 ns
================================ ====== ======= ===========================

The input budget of ``rec_ready`` is the specification's choice of 3.8 ns,
the same as the record outputs.

Speed grades
------------

The 135 MHz grade ``kuduro_mcd_135`` has the same ports, pin places, pin
order, outline, register map and behaviour as ``kuduro_mcd``, and the same
budgets in nanoseconds. Only the period differs.

================================ ======================= ======================
Item                             kuduro_mcd              kuduro_mcd_135
================================ ======================= ======================
clk_pix                          8.333 ns (120 MHz)      7.407 ns (135 MHz)
clk_reg, scan shift              25 ns, 40 ns            25 ns, 40 ns
Bound on crossings, raw resets   8.333 ns                7.407 ns
Minimum reset length             200 ns (24 clk_pix)     200 ns (27 clk_pix)
================================ ======================= ======================

Cycle counts are the same in both grades, so the mask latency and the
record timing in cycles are unchanged and shorter in time by the ratio of
the periods.

Each grade has the LINK_TWO_BIN change in two revisions with the same ports
and register map (CONTROL bit 0): ``kuduro_mcd_eco`` and
``kuduro_mcd_eco_metal`` at 120 MHz, ``kuduro_mcd_135_eco`` and
``kuduro_mcd_135_eco_metal`` at 135 MHz.

Derivative for 4,096-pixel lines
--------------------------------

``kuduro_mcd_4096`` has the block's ports, port budgets, clocks, modes,
scan chains and register map, with the differences below. Its outline and
pins are its own (see the integration notes).

================================ ======================= ======================
Item                             kuduro_mcd              kuduro_mcd_4096
================================ ======================= ======================
Line width ``W``                 16 to 2,048             16 to 4,096
Mask latency at the widest line  10,588 cycles           20,828 cycles
LINE_LIMIT (0x0E)                free, reads 0           0x1000
Segment record, length           up to 262,143           up to 65,535
Segment record, x bit 11         none                    second beat bits 19
                                                         (``xmin``) and 18
                                                         (``xmax``)
Tile record, column bit 5        none                    bit 15
================================ ======================= ======================

The derivative's records read the same as the block's for frames up to
2,048 pixels wide, except that a segment's length saturates at 65,535.

Pixel input
===========

A pixel is accepted in a cycle with ``pix_valid`` high. The marks are read
only with ``pix_valid``. The line-synchronous rules (row grid, widths, frame
gaps) and the protocol errors are given in the specification, section Image
format. There is no back-pressure: the block takes one pixel in every cycle.

Mask stream
===========

``mask_valid`` is high for one cycle for each presented pixel, exactly
``5 * (W + 64) + 28`` cycles after that pixel was accepted. The other mask
outputs are 0 while ``mask_valid`` is low. There is no back-pressure.

Record link
===========

A beat is transferred on a ``clk_pix`` edge where ``rec_valid`` and
``rec_ready`` are both high. While ``rec_valid`` is high and ``rec_ready``
low, ``rec_valid`` and ``rec_data`` hold. ``rec_ready`` may be high or low
at any time. The record formats are in the specification, section Records.
While the receiver holds ``rec_ready`` low the FIFO of 16 beats fills, the
segment readout waits, and a tile record that finds no room is dropped and
counted. No tile record is dropped while ``rec_ready`` stays high.

Register port
=============

The port is a four-phase handshake on ``clk_reg``:

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``, in the same cycle or later.
2. The block raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``. Address, direction and data must hold until
   then, and ``reg_ack`` stays high until it does.
4. The block drops ``reg_ack``. The host raises the next request only after
   it has seen ``reg_ack`` low.

A read is answered in the pixel domain as soon as the request arrives. A
write to a setting (CONTROL included, although in the base revision it
changes nothing) waits for its application (see Settings). Other writes are
done at once. Without waiting, an access takes about 3 ``clk_reg`` and 3
``clk_pix`` cycles each way.

Register map
============

Registers are 16 bits wide. Unlisted addresses read 0, and writes to them are
acknowledged and ignored. Bits not listed read 0.

======= ================ ==== ======== ====================================
Address Name             Type Reset    Fields
======= ================ ==== ======== ====================================
0x00    ID               RO   0x4D43   block identifier
0x01    CONTROL          RW   0x0000   bit 0 LINK_TWO_BIN (see Revisions)
0x02    LOW_THRESHOLD    RW   0x0300   bits 12..0, holding register
0x03    HIGH_THRESHOLD   RW   0x0400   bits 12..0
0x04    DARK_THRESHOLD   RW   0x1000   bits 15..0
0x08    STATUS           RW1C 0x0000   bit 0 protocol error (sticky, write
                                       1 to clear), bit 1 busy (not idle,
                                       read only)
0x09    PROTOCOL_ERRORS  RO   0x0000   protocol errors, saturating
0x0A    LABEL_LOSSES     RO   0x0000   refused labels, saturating, counted
                                       as the linker meets the pixel,
                                       before its mask beat
0x0B    MERGE_LOSSES     RO   0x0000   lost merges, saturating, counted as
                                       the linker meets the pixel, before
                                       its mask beat
0x0C    RECORD_LOSSES    RO   0x0000   dropped tile records, saturating
0x0D    FRAMES           RO   0x0000   frames accepted, wrapping
0x0E    LINE_LIMIT       RO   0x1000   largest line width, on
                                       ``kuduro_mcd_4096`` only; a free
                                       address on the other levels
======= ================ ==== ======== ====================================

Reading a setting returns the value last written to it (for LOW_THRESHOLD,
the holding register, and for CONTROL in the base revision, 0), whether or
not it has been applied yet. The counters
are cleared by ``rst_pix_n`` only.

Revisions
---------

The register map is the same in all three revisions except for CONTROL.

==================== ======================================================
Revision             CONTROL (0x01)
==================== ======================================================
kuduro_mcd           reads 0x0000. A write is a setting write and is
                     acknowledged after its application, but changes
                     nothing.
kuduro_mcd_eco       bit 0 is LINK_TWO_BIN, reset 0, read back as written
                     once applied. Bits 15..1 read 0 and their write data is
                     ignored. While LINK_TWO_BIN is 1 the linker also links
                     a two-bin orientation step between two strong pixels
                     (specification, section ECO revision).
kuduro_mcd_eco_metal as kuduro_mcd_eco. The change is made in metal alone
                     (specification, section Metal-only revision).
==================== ======================================================

ID reads 0x4D43 in every revision, so only a write of 1 to CONTROL and its
read-back tell the base from the other two. The two revisions with
LINK_TWO_BIN cannot be told apart at the register port.

Settings
--------

CONTROL, HIGH_THRESHOLD and DARK_THRESHOLD are settings. A write to one of
them is applied at the next accepted ``pix_sof``, so the frame that this
``pix_sof`` starts is the first to use it, or at once when the block is idle.
``reg_ack`` rises after the application. A write to HIGH_THRESHOLD also
applies the LOW_THRESHOLD holding register, so the pair changes together. A
write to LOW_THRESHOLD alone is acknowledged at once and changes nothing in
the data path.

Where requests meet
===================

=============================================== =============================
Case                                            Outcome
=============================================== =============================
a setting write and an accepted ``pix_sof`` in  applied from that frame
the same pixel-domain cycle
a setting write that reaches the pixel domain   either frame; the order is
within the synchroniser's two-cycle uncertainty free
of a ``pix_sof``
a setting write during a frame                  applied at the next accepted
                                                ``pix_sof``, or when idle
a setting write while a frame stops early       the protocol error aborts the
(sensor stopped)                                frame, the block goes idle,
                                                and the write is applied
``rst_reg_n`` while a setting write waits       the write is dropped, no
                                                acknowledge; the register
                                                keeps its old value
``rst_reg_n`` after the write was applied       the write stays applied
``rst_pix_n`` while a request waits             the request is served after
                                                the reset ends, from reset
                                                values
``rst_pix_n`` after an access was acknowledged  the request is served again
but before the host dropped its request         after the reset ends, so a
                                                write is applied again
``rst_pix_n`` during a frame                    the frame is dropped; output
                                                resumes with the next
                                                accepted ``pix_sof``
a register read and a counter increment in the  the read returns the value
same cycle                                      before the increment
STATUS write 1 and a new protocol error in the  the bit stays set
same cycle
a new label and a label not yet read out        the label is refused and
                                                counted
a tile record and a full record FIFO            the tile record is dropped
                                                and counted
readout and linking on the segment table's      the linker's access goes
ports                                           first, the readout waits
a read and a write of one SEG address on the    never happens: the write is
two ports in one cycle                          forwarded
=============================================== =============================

Resets
======

Either reset must be held low for at least 200 ns (8 ``clk_reg`` cycles, 24
``clk_pix`` cycles), and may be asserted at any time. A ``pix_sof`` is
accepted from the 9th rising edge of ``clk_pix`` after ``rst_pix_n`` rises,
or from the 10th when the rise falls within the synchroniser's setup
window. Pixels
before the first accepted ``pix_sof`` are ignored. While ``rst_pix_n`` is
low, ``mask_valid``, ``rec_valid`` and the pixel-domain acknowledge are low.
While ``rst_reg_n`` is low, ``reg_ack`` is low and requests are not taken.

Scan
====

With ``scan_mode`` at 1 the reset synchronisers are bypassed and the SRAMs'
enables are held low. With ``scan_en`` at 1 the chains shift, ``scan_in[k]``
to ``scan_out[k]``. Chains 0 to 6 are on ``clk_pix`` and chain 7 on
``clk_reg``. In the RTL ``scan_out`` is tied to 0, and the chains are
stitched in the layout.
