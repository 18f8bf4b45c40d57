=================
Mutant survivors
=================

Sign-off's mutant check (``signoff run signoff/kuduro_mcd.toml --only
mutants``) passed at commit 59eab4c but left four survivors::

   PASS  mutants      2 of 2 items passed, 275 s
           note: survivor 5 (all): rtl/regs.sv:170: u_regs.done stuck at 0 in '~done', in the logic of u_regs.pending_q
           note: survivor 16 (all): rtl/records.sv:122: '~tile_next' stuck at 1 in '~second_next & ~tile_next', in the logic of u_records.lrec_ready_q
           note: survivor 90 (control): rtl/linker.sv:365: u_linker.label_loss stuck at 0
           note: survivor 107 (control): rtl/records.sv:106: u_records.record_loss_q is never reset

Three of them now have a test in an existing run. The design is unchanged,
and the bench still has twelve runs. Each new test was first run by hand
against the survivor's mutant and against the unchanged RTL.

Label losses (survivor 90)
==========================

No run refused a label, so the label-loss count never left zero. The tiles
run now has a 128 x 22 frame whose grid of deep dark pixels allocates 512
labels and refuses 19 more candidates. The refused candidates are checked
with mask bit 0, the frame record carries the 19 label losses, and
LABEL_LOSSES is read back as 0x0013 after the frame. With the mutant, the
read returns 0 and the run fails.

Tile record beside the readout (survivor 16)
============================================

With the mutant, the linker's record link is opened again in the cycle after
a tile record has been set aside, so that a linker beat and the waiting tile
record are written in the same cycle and the linker beat is lost. The readout
presents a label record only every fourth cycle, so the linker can offer a
beat in that cycle only when the last segment record of a frame has just been
taken and the frame record follows two cycles later. The tile record must
arrive in the cycle in which that segment record is taken, or in the next.

The tiles run places a blank 128 x 11 frame back to back after the 512-label
frame, and holds ``rec_ready`` low for 85 cycles early in the readout. Its
second tile record then meets the last segment record. The mutant loses the
frame record of the 512-label frame::

   MISMATCH cycle 49654: frame beat 2 is 4030000000000000, expected 4020260000000000
   MISMATCH cycle 89655: 1 frame beats never came, the first 4030000000000000

The stall length was found by simulation. Stalls of 85 and 86 cycles hit the
two-cycle window, and 84 or 87 miss it. A change to the readout's pace or to
the tile records' timing can therefore move the window, and the mutant
check will then report this mutant again.

Status clear before an error (survivor 5)
==========================================

The mutant keeps a served request pending while the request is high, so the
request is served again in every cycle until it falls. Settings writes repeat
with the same data and change nothing. A STATUS clear that is repeated after
a protocol error, however, clears the error flag that the block keeps.

The gaps run now ends with a 128-column frame that stops after 3 rows. A
STATUS clear is issued 20 cycles before that error, and STATUS reads 1
afterwards. With the mutant it reads 0. The mutant is caught at ``clk_reg``
phases of 0, 6, 12, 18 and 24 ns with a clear 20 or 21 cycles ahead. At 23
cycles it is caught only at 18 ns, because the request then falls before the
error is flagged.

Reset of the record-loss flag (survivor 107)
============================================

No test was added, because no input sequence in functional mode shows this
mutant at an output. The flag only feeds the RECORD_LOSSES counter, and both
u_records and u_regs take the synchronised pixel reset. Without its reset the
flag is still clocked, and its input is the tile drop, which needs a full
FIFO. The FIFO's fill level is cleared as soon as the reset is asserted. The
flag therefore loads 0 at the first ``clk_pix`` edge of the reset, and the
reset synchroniser keeps the counter in reset for at least two more edges
after ``rst_pix_n`` rises. A tile record dropped in the cycle before a pixel
reset is thus forgotten before the counter can count it.

The flag could survive only a ``rst_pix_n`` pulse that contains no
``clk_pix`` edge, with ``scan_mode`` high so that the synchroniser is
bypassed. Such a pulse is shorter than the minimum reset of 200 ns in the
specification, section Clocks, resets and modes, and the testbench holds
``scan_mode`` low.

Result
======

After the new tests the mutant check reads::

   PASS  mutants      2 of 2 items passed, 253 s
           note: survivor 107 (control): rtl/records.sv:106: u_records.record_loss_q is never reset

Survivor 5 is now caught by the gaps run, and survivors 16 and 90 by the
tiles run.

============================  ============  ============
Figure                        Before        After
============================  ============  ============
Caught, drawn over all        28 of 30      30 of 30
Caught, control logic         18 of 20      19 of 20
Survivors                     4             1
tiles run (trace cycles)      42,392        49,717
gaps run (trace cycles)       46,426        48,330
============================  ============  ============

All twelve runs pass in both simulators, and take 12 to 15 s together in
Verilator on this machine. The other nine runs and their cases are
unchanged. The backtoback run is 60,188 trace cycles long, above the 50,000
allowed for a run other than the workload. It was left as it is, and is still
open.
