===================================
Functional ECO: two-bin orientation
===================================

The ECO revision lets the linker accept a two-bin orientation step between two
strong pixels, behind a new register bit. A neighbour of candidate P
qualifies when it is a linked candidate and either its bin differs from P's
by at most one (modulo 8), as in the base, or LINK_TWO_BIN is 1, the
difference is exactly two (modulo 8) and both P and the neighbour are strong
(their response reaches HIGH_THRESHOLD). The rule applies to the left
neighbour and to each of the three upper neighbours, so it can also change
which upper neighbour is chosen. Label choice, merges, records and the
pipeline depth are as in the base.

With LINK_TWO_BIN at 0 the ECO revision is cycle-exact to the base. The base
RTL, testbench and cases are not changed. The ECO is the patch
``kuduro_mcd_eco.patch``, which make applies to a copy of the RTL.

Register
========

======= ======== ==== ====== ===============================================
Address Name     Type Reset  Fields
======= ======== ==== ====== ===============================================
0x01    CONTROL  RW   0x0000 bit 0 LINK_TWO_BIN, bits 15..1 read 0
======= ======== ==== ====== ===============================================

CONTROL is a setting, as in the base: a write is applied at the next
accepted ``pix_sof`` (or at once while idle) and ``reg_ack`` follows the
application. A read returns the applied value. Bits 15..1 of a write are
ignored.

RTL changes
===========

================== ==========================================================
File               Change
================== ==========================================================
``regs.sv``        flop ``link_two_bin_q`` on ``clk_pix`` with the pixel
                   reset, loaded from ``wdata_pix_q[0]`` when a CONTROL write
                   is applied, read back at 0x01, output ``link_two_bin``.
                   It is not on the settings clock gate, so that gate and its
                   enable are unchanged. The frame-start assertion covers it.
``kuduro_mcd.sv``  net ``link_two_bin`` from ``u_regs`` to ``u_linker``
``linker.sv``      input ``link_two_bin`` to the four ``linker_qualify``
                   instances
``linker_qualify`` input ``two_bin`` and the term ``strong_step``, ORed into
                   ``link``
================== ==========================================================

``linker_qualify`` already took both strong flags in the RTL of the base, so
the ECO adds no pipeline stage. The base's synthesis, however, had removed
the upper neighbours' strong flags (``u_link.rdata_q`` bits 13, 27, 41 and
55, and bit 13 of ``above_left``, ``above_mid`` and ``above_right``) as
unread, so the layout ECO adds those seven flops back beside the new one.
LINK already stores the flag, so the macro's use is unchanged.

Layout notes
============

The new flop is ``u_regs.link_two_bin_q``. Its data input is a load mux of
``wdata_pix_q[0]`` under ``control_load``, which is
``write_now & (addr_pix_q == 0x01) & apply`` in ``u_regs``. Its reset is the
synchronised pixel reset, like every other pixel-domain flop. Its output net
``link_two_bin`` fans out to ``u_linker.u_qualify_left``,
``u_qualify_up``, ``u_qualify_up_left`` and ``u_qualify_up_right``, whose
outputs ``left_close``, ``up_close``, ``up_left_close`` and
``up_right_close`` feed the stage 2 registers ``u_linker.s2_left_ok``,
``u_linker.s2_up_ok`` and ``u_linker.s2_up_label[8:0]``. The new gates
therefore join the data cones of those three registers, and the flop belongs
beside them, on the ``clk_pix`` leaf that clocks ``u_linker.s2_left_ok`` and
in the linker's scan chain next to it. The leaves and chain positions that
the layout ECO chose are listed in the ECO's run record (``runs/eco.rst``).
The new gates are in stage 2, ahead of the label loop of stage 5.

Build
=====

``make eco_rtl`` lays out a copy of the project under ``build/eco``:

- ``rtl/`` copied and patched with ``patch -p1``
- ``tb/``, ``doc/``, ``model/`` and ``constraints/`` copied
- ``tests/cases/``, which holds the base's cases and the ECO's
  (``two_bin``, ``two_bin_workload``, ``two_bin_regs``)
- ``design.json``, written by ``design_json.py`` from the base one with the
  bench runs of ``runs.txt``. Its paths are relative to ``build/eco``.
- ``signoff_design.json``, the same with the patched RTL named from the
  project's root, which the ECO's sign-off configuration reads, since
  sign-off runs the testbench from the project's root.

The testbench reads ``tests/cases/NAME`` from the directory in which it
runs, so it runs from ``build/eco`` and needs no change. ``make eco_sim``
runs the ECO's twelve runs there in both simulators, and ``make
eco_base_sim`` runs the base's twelve runs on the patched RTL. ``make
eco_cases`` writes the ECO's cases in ``tests/cases`` again from
``generate_cases.py``, which
imports the base generator and runs the model with ``Model(..., eco=True)``.

Runs
====

================ ===========================================================
Run              Contents
================ ===========================================================
two_bin          Five frames of 256 x 48 holding pairs of crack arms 35 to
                 50 degrees apart, whose bins step by two near their joint.
                 Frame 0 runs with LINK_TWO_BIN at 0. A CONTROL write of 1 in
                 its row 8 and a read queued behind it apply from frame 1,
                 the same image, which has 50 live segments against 52. A
                 HIGH_THRESHOLD write of 0x600 applies from frame 2, a second
                 image in which pairs at a step are strong, mixed or weak.
                 With the bit at 1 it has 41 live segments, and 43 after a
                 CONTROL write of 0xFFFE (frame 3). A rule that asked only P,
                 only the neighbour or neither to be strong would give 39, 39
                 and 33. HIGH_THRESHOLD returns to 0x400, and a CONTROL write
                 of 1 while idle applies at once to frame 4. CONTROL reads
                 0, 1, 0 and 1.
two_bin_workload The base workload, with CONTROL written to 1 before the
                 thresholds. The two frames have 64 and 54 live segments,
                 against 89 and 81 with the bit at 0. ``stream_cycles`` is
                 78,108, as in the base.
two_bin_regs     The base ``regs`` trace with the ECO revision's
                 expectations: its CONTROL writes of 1 read back 1, and its
                 frames are linked with the bit at 1.
================ ===========================================================

``runs.txt`` lists these three and nine base runs (slopes, segtable, arch,
backtoback, gaps, resets, tiles, ends, random), twelve in all. The base
``workload`` and ``regs`` runs are left out because their ECO versions
replace them.

Results
=======

=========================================== ========= ===================
Check                                       Simulator Result
=========================================== ========= ===================
``make eco_sim``, 12 ECO runs               both      24 passed
``make eco_base_sim``, 12 base runs         both      20 passed, 4 failed
ECO runs on the base RTL, 3 runs            Verilator 3 failed
Mutants of the new logic, run two_bin       Verilator 8 of 8 caught
Model tests                                           22 passed
Base cases regenerated                                byte-identical
=========================================== ========= ===================

The mutants were ``strong_step`` without ``strong_a``, without ``strong_b``,
without both, without ``two_bin``, without the step of 2 and without the step
of 6, ``control_load`` without ``apply`` (caught by the frame-start
assertion) and ``link_two_bin_q`` loaded with 1.

The four misses are ``regs`` and ``regs +reg_phase_ps=1000`` in both
simulators. The ``regs`` trace writes CONTROL to 1 and expects it to read 0,
as the base revision specifies. On the ECO RTL the first mismatch is that
read (0x0001 against 0x0000), and the later mismatches are mask labels of the
frames linked with the bit at 1. The other ten base runs never write CONTROL
and pass in both simulators, which is the check that the ECO is cycle-exact
with the bit at 0. ``two_bin_regs`` runs the same trace against the ECO
revision and passes.

Synthesis of the base and the patched copy, with the same script and three
threads, gave 34,881 and 34,899 cells (18 more, one of them the flop) and a
cell area 711 µm² larger. Their slow-corner estimates of WNS were -1.023 ns
and -0.817 ns, which the routed database must settle.

Not run here: the ECO's layout, its equivalence check and its sign-off. The layout script and the layout part of the ECO's sign-off
configuration are not part of this directory.

Metal-only revision
===================

The same patch and runs also make the revision ``kuduro_mcd_eco_metal``,
built from the base's spare cells with connections changed only (``make
eco_metal_gds``; the specification, section Metal-only revision). It shares
this directory's patched RTL and the ECO revision's synthesized netlist, and
its bench runs are the twelve of ``runs.txt``. Its run record is
``runs/eco_metal.rst``.
