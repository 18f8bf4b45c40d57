=========================
Second whole sign-off run
=========================

The whole sign-off was run on the frozen two-scale netlist, each time from
a clean export of a commit that rebuilt the block from synthesis to GDS and
then ran ``signoff run signoff/kuduro_mcd.toml --record``, with the locked
limits beside the export so that the lock check ran. The kit's extra DRC rules were
left out, as allowed for a design of over 10,000 cells. A whole run took
about 23 minutes on this die, most of it in LVS and DRC.

First run, commit 9b952b1
=========================

This run was stopped after its structure check had failed, once the cause
was known::

   FAIL  structure    5 of 6 items passed, 61 s
        fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
        what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3],
        scan_out[4] and 3 more

Synthesis drives ``scan_out`` with a constant through eight buffers. The
stitching moved each port to its chain's last flop but left the old net,
still named after the port, with its buffer. The router's DEF then read back
with two drivers on each scan output. The stitching now removes the buffer
and the net. Up to power, every other check of this run passed.

Second run, commit 36a8d24
==========================

Twenty-seven checks passed, IR drop stopped with an error and DRC failed::

   ERROR ir           1 of 2 items passed, 775 s
        error drop/VSS: power.sources: ['TopMetal1', 808.58, 31.34] lies on no wire of VSS
   FAIL  drc          3 of 6 items passed, 1140 s
        fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions
        (different net) is 3.2 um' at (1619.30, 1360.28) in kuduro_mcd, ...
        fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell
        (different net) is 2.2 um' at (1619.30, 1360.28) in kuduro_mcd, ...
        fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (1619.30, 1455.80) in kuduro_mcd, ...
   figures: setup_slack_ns=0.024502 hold_slack_ns=0.11358 power_mw=79.034

The feed points had been generated from an older outline. They are now
generated again from the fixed one (``make power_sources``). Every DRC marker
lies on the line where SEG0 and SEG1 abutted, whose wells and buried
n-layers then come too close, so the tables now stand 10 um apart. The setup
slack of 0.025 ns is explained in the record of the frozen layout, and the
routed repair keeps 0.75 ns in hand since.

Third run, commit 213b95e
=========================

Every check passed::

   PASS  ir           2 of 2 items passed, 977 s
   PASS  lvs          11 of 11 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1356 s
   SIGNOFF PASS kuduro_mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths::

   setup/func/slow_1p08V_125C 0.49645 ns, u_pixin.lead[1]$_DFF_PP0_/Q to
        u_window.g_buffer[7].u_lb.tap[0]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.079252 ns, u_window.g_buffer[3].u_lb.u_sram.rdata_q[31]$_DFF_P_/Q
        to u_window.g_buffer[3].u_lb.tap[15]$_DFF_P_/D
   drop/VSS 0.14125 % (at most 3), 1.69 mV at _36148_ (809.429, 555.388)

===========================  ===========  ===========  ===========
Slack (ns)                   Slow         Typical      Fast
===========================  ===========  ===========  ===========
Setup, func                  0.496        2.261        3.022
Hold, func                   0.330        0.208        0.079
Setup, shift                 1.618        4.230        5.723
Hold, shift                  0.364        0.208        0.079
===========================  ===========  ===========  ===========

===========================  ==========  ==========
Figure                       Run 2       Run 3
===========================  ==========  ==========
Setup slack (ns)             0.025       0.496
Hold slack (ns)              0.114       0.079
DRC markers (main rules)     10          0
IR drop, VDD and VSS         error       0.12% and 0.14%
Power (mW)                   79.0        80.1
Cell area (mm2)              0.991       0.997
Utilization                  -           83.9%
===========================  ==========  ==========

Power is taken from the workload run at the typical corner, of which 21.3
mW are the SRAMs' and 15.5 mW the clock's. The die is 2,315.52 x 1,553.58 um
(3.597 mm2). The figures stand in ``runs/signoff.csv``. The kit's extra DRC
rules, density and fill were not run, and the SRAMs are black boxes to DRC
and LVS.
