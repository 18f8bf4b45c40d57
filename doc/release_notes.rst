==========================
Release notes, release 1.0
==========================

Release 1.0 of Kuduro-MCD, the microcrack detector block, delivers the base
revision ``kuduro_mcd`` and the ECO revision ``kuduro_mcd_eco``
(LINK_TWO_BIN), which is applied as a script on the base's routed database.
Its figures come from one clean ``make signoff SIGNOFF_FLAGS=--record`` of
commit 0616350, which rebuilt both revisions to GDS and ran each one's whole
sign-off and the project's own checks (closure record, section Release run).
Neither revision is signed off at this release.

Figures
=======

==================================  ===================  ===================
Figure                              kuduro_mcd           kuduro_mcd_eco
==================================  ===================  ===================
Verdict                             SIGNOFF OPEN         SIGNOFF FAIL
Setup slack, every mode and corner  0.809 ns             slack check passes
Hold slack, every mode and corner   0.110 ns             slack check passes
Static IR drop, worst rail          0.12%                not computed
Power on the workload               76.2 mW              not computed
Cells after synthesis               34,957               see signoff.csv
(``synth_cells``)
``stream_cycles``                   78,108               78,108 (RTL)
``mask_latency_cycles``             10,588               10,588 (RTL)
Die                                 2,315.52 x 1,553.58  the same
                                    um
==================================  ===================  ===================

Delivered
=========

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL, frozen at 75df327,     ``rtl/``, with ``design.json``
changed once at b921f03
ECO change                  ``eco/kuduro_mcd_eco.patch``, applied by ``make
                            eco_rtl`` to a copy
Testbench and cases         ``tb/``, ``tests/cases/``, reference model in
                            ``model/``
Constraints                 ``constraints/``, func and shift modes
Flow                        ``flow/`` and ``tools/``, run by the Makefile
                            from synthesis to GDS, and the ECO's scripts
Sign-off configuration      ``signoff/``, one file for each revision
Databases and GDS           built from the checkout: ``make gds`` (base) and
                            ``make eco_route eco_gds`` (ECO)
Hand-off views              ``make views``: GDS, LEF abstract, Liberty at the
                            slow, typical and fast corners, netlist, SPEF, SDC
Documents                   ``doc/``: specification, interface (with the
                            register map of both revisions), design review,
                            integration notes
Run records                 ``runs/``
==========================  ==================================================

Databases, GDS, netlists, SPEF and logs are not in the repository. They are
rebuilt from it.

Signed off
==========

Nothing is signed off at this release. The base's whole sign-off passed 28
checks, DRC on the kit's main rules and LVS included, and failed only the
electrical check on one clock buffer input (0.809 ns against the 0.59 ns
design rule), a listed miss after three attempts. The ECO revision failed
sign-off's equiv, rtl and gatesim checks, because its netlist edit is wrong
on this base, and its power and drop could not be computed on a workload
that fails. The base of commit 213b95e, before the design rules, was signed
off (SIGNOFF PASS).

Not run
=======

- ``signoff run --release``, which fails on any open item.
- The kit's extra DRC rules, which the sign-off configuration leaves out as
  the release bars allow for a design of over 10,000 cells.
- The density and fill checks, and the stricter antenna deck.
- DRC and LVS inside the SRAMs, which are black boxes to both.
- For the ECO revision: the scan shift simulation and the four-state reset
  run on its netlist.

Known weaknesses
================

- The fast Liberty views of the SRAMs are characterised at -55 C against the
  cells' -40 C, so fast-corner figures that include an SRAM arc are
  estimates, and the block's fast view mixes the two temperatures.
- Hold at the fast corner has 0.110 ns of slack on the base.
- The flow now extracts each corner as sign-off does, and reads the worst
  100 endpoints within 6 ps (setup) and 23 ps (hold) of sign-off
  (correlation record); its routed margins are 0.1 ns.
- Inside the clock tree, buffer inputs of the early SRAM branch and of the
  statistics counters' gate copy read up to 0.40 ns at the slow corner in the
  flow's own report, over the 0.25 ns clock transition limit of the
  constraints; sign-off's electrical check reads them within 0.59 ns.
- Bus bits are not in index order at the pins, and ``mask_label`` and
  ``rec_data`` are spread over the three free stretches of the east edge
  (integration notes, section Pins).
- The SRAMs' BIST ports are tied off, so the memories are tested only
  through the data path, and scan does not reach them.
- A scan capture cycle (``scan_mode`` 1, ``scan_en`` 0) is not a mode of its
  own in the constraints, and its paths are timed only as functional paths.
- The cell limit of the sign-off configuration is a ceiling of 64,000, twice
  the planned 32,000, as the design review's finding R12 left it. The
  planned size is held by the sizing parameter and the fixed outline.
- The test of the record link's tile record beside the readout depends on a
  stall of 85 or 86 cycles. A change to the readout's pace can move that
  window, and the mutant check will then report the mutant again.

Listed misses
=============

============================================  ==============================================
Miss                                          State
============================================  ==============================================
Base: ``clkbuf_leaf_4_clk_pix/A`` at 0.809    in ``signoff/pending``; three attempts at
ns against the 0.59 ns design rule            buffering long clock wires broke port skew
ECO revision's netlist edit on the release    routed netlist differs at ``s2_up_label``,
base                                          ``s2_left_ok`` and ``s2_up_ok``; equiv, rtl,
                                              gatesim and ``make eco_equiv`` fail
ECO: two data pins of its repair over the     in ``signoff/pending``
slew limit at the slow corner
Linker loop proofs                            three sequential proofs undecided
                                              (linker loop record)
Base run ``regs`` at both ``clk_reg``         fail on the ECO RTL in both simulators,
phases, on the patched RTL                    because the base trace expects CONTROL to
(``make eco_base_sim``)                       read 0; ``two_bin_regs`` covers the ECO
Mutant 107 (``u_records.record_loss_q``       survives; no input sequence in functional
never reset)                                  mode shows it at an output
``backtoback`` run                            60,188 trace cycles, over the 50,000 allowed
                                              for a run other than the workload
============================================  ==============================================
