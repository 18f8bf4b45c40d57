==========================
First whole sign-off run
==========================

``make signoff`` was run once, from a clean export of commit cd0d69d, which
rebuilt the block from synthesis to GDS and then ran ``signoff run
signoff/kuduro_mcd.toml``. The export had no locked limits beside it, so
the lock check was not applicable there. The run was stopped in its DRC
step, which left the verdict at SIGNOFF FAIL with 14 checks passed.

Results
=======

==============  =======  ====================================================
Check           Result   Note
==============  =======  ====================================================
design          pass     14 of 14
size            pass     2 of 2
placement       pass     3 of 3
grid            pass     7 of 7, with the TopMetal1 feed points
antenna         pass
macros          pass     11 of 11
electrical      pass     19 of 19
corners         pass     12 of 12
sdc             pass     23 of 23
constrained     pass     19 of 19
exceptions      pass     3 of 3
clocks          pass     16 of 16, port registers within the bound
routing         pass     6 of 6
lvs             pass     11 of 11
slack           fail     36 of 39: setup -0.331 ns, hold -0.045 ns
parasitics      fail     1,153 nets without parasitics
gatesim         fail     final netlist unreadable; synthesized netlist fails
equiv, rtl,     error    final netlist unreadable (the same name clash)
structure,
crossings,
power, ir
bench           fail     0 of 12 runs pass on the RTL
coverage,       error    need a passing workload run
mutants
goals           error    no bench figures, since the bench failed
record          error    runs/signoff.csv has no row yet
drc             stopped  the extra rules ran 52 minutes and were stopped
==============  =======  ====================================================

The whole run took 55 minutes, 52 of them in the kit's extra DRC rules on a
3.5 mm2 die.

The failing lines::

   fail setup/func/slow_1p08V_125C: -0.33131 ns (at least 0), u_pixin.lead[1]$_DFF_PP0_/Q to
        u_window.g_buffer[5].u_lb.tap[8]$_DFF_P_/D; 2 of 20874 endpoints miss, by 0.5257 ns in all
   fail hold/func/fast_1p32V_m40C: -0.045401 ns (at least 0), u_hessian.differences[59]$_DFF_P_/Q to
        u_hessian.sums[59]$_DFF_P_/SCD; 2 of 20869 endpoints miss, by 0.05276 ns in all
   fail slow_1p08V_125C: 1153 of 47128 loaded nets have no or partial parasitics (unrouted or open?):
        sram_early_l0_0, sram_early_l0_1, sram_early_l0_2, sram_early_l1_0, tree_reset_0_l0_0 and 1148 more
   error final/build: yosys exited with 1: ... Cannot add cell `\sram_early_l0_0' because a signal with
        the same name was already created

Diagnosis and fixes
===================

The reset, scan-enable and early clock trees named each buffer and its output
net alike. Sign-off's extraction then left those nets without parasitics and
its netlist reader refused the final netlist. Tree nets now carry an ``_out``
suffix and gate copies a ``_gclk`` suffix.

The setup and hold misses are two endpoints each. The 6ff2d15 layout, timed by
sign-off's slack check alone, had neither (0.630 ns and 0.062 ns). Whether
they came from the nets without parasitics, or from the RTL changes after
6ff2d15, was not separated before this record. The route stage now repairs
once more on its own extraction with a 0.05 ns hold margin.

The bench fails on the RTL itself, at the first mask beats of every run
(``MISMATCH cycle 21511: mask beat 10347 bit 1 label 1, expected bit 0 label
0``), so the layout is not its cause; gate simulation of the synthesized
netlist fails alike.
