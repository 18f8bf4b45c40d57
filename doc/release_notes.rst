==========================
Release notes, release 1.0
==========================

Release 1.0 of Kuduro-MCD, the microcrack detector block, delivers the
signed-off base revision ``kuduro_mcd`` and the ECO revision
``kuduro_mcd_eco`` (LINK_TWO_BIN), which is applied as a script on the
base's routed database. This is a draft. It was written at commit 24c4ea3,
the latest commit on main at the time, and the commit is to be updated when
the release is cut.

Figures
=======

The base's layout figures come from commit 213b95e. Its whole sign-off run
rebuilt that commit from a clean export to GDS, and the routed layout in
``build/release`` was made from the same commit. The ECO revision's figures
come from its final run on that base layout (``build/eco_final``), whose
whole sign-off run is recorded at commit 7b34fc4. The integration notes
name the build behind each of their tables.

==================================  ===================  ===================
Figure                              kuduro_mcd           kuduro_mcd_eco
==================================  ===================  ===================
Setup slack, every mode and corner  0.496 ns             0.481 ns
Hold slack, every mode and corner   0.079 ns             0.079 ns
Static IR drop, worst rail          0.14%                0.14%
Power on the workload               80.1 mW              80.2 mW
Cells after synthesis               34,868               34,886
``stream_cycles``                   78,108               78,108
``mask_latency_cycles``             10,588               10,588
Die                                 2,315.52 x 1,553.58  the same
                                    um
==================================  ===================  ===================

Delivered
=========

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL, frozen at 75df327      ``rtl/``, with ``design.json``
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

The base revision is signed off. Its whole sign-off run at commit 213b95e
gave SIGNOFF PASS with 29 checks passing, DRC on the kit's main rules and
LVS included, and its figures stand in ``runs/signoff.csv``. The scan shift
simulation (``make scan_sim``) shifted all eight chains of the placed
netlist in ``build/release`` with their listed lengths. The four-state reset
run (``make xcheck``) is part of ``make ci``, and its result for this commit
is not kept beside the layout.

The ECO revision is not signed off. Its whole sign-off run passed 30
checks, DRC and LVS included, but was made without recording its figures,
so its record check fails. That item stands in ``signoff/pending``.

Not run
=======

- The kit's extra DRC rules, which the sign-off configuration leaves out as
  the release bars allow for a design of over 10,000 cells, since they ran
  over 52 minutes on one core without finishing.
- The density and fill checks, and the stricter antenna deck.
- DRC and LVS inside the SRAMs, which are black boxes to both.
- A sign-off run with the release bars (``signoff run --release``).
- For the ECO revision: the scan shift simulation and the four-state reset
  run on its netlist, and its hand-off views.

Known weaknesses
================

- The fast Liberty views of the SRAMs are characterised at -55 C against the
  cells' -40 C, so fast-corner figures that include an SRAM arc are
  estimates, and the block's fast view mixes the two temperatures.
- Hold at the fast corner has 0.079 ns of slack in both revisions.
- Sign-off times the slow corner with 1.12 times the nominal capacitance of
  the flow's extraction, and read one path 0.64 ns short of the flow. The
  routed repair keeps 0.75 ns of setup in hand for this, and a changed
  layout must keep that margin.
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
ECO revision's sign-off record                figures not yet in ``runs/signoff.csv``;
                                              in ``signoff/pending``
Equivalence checker on the ECO's routed       ends undecided (exit 2), which counts as a
netlist against the patched RTL               failure; sign-off's own equivalence check
(``make eco_equiv``)                          passes
Base run ``regs`` at both ``clk_reg``         fail on the ECO RTL in both simulators,
phases, on the patched RTL                    because the base trace expects CONTROL to
(``make eco_base_sim``)                       read 0; ``two_bin_regs`` covers the ECO
Mutant 107 (``u_records.record_loss_q``       survives; no input sequence in functional
never reset)                                  mode shows it at an output, so 19 of 20
                                              control mutants are caught
``backtoback`` run                            60,188 trace cycles, over the 50,000 allowed
                                              for a run other than the workload
============================================  ==============================================
