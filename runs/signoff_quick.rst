==================================
Sign-off timing between layouts
==================================

``make signoff_quick`` runs sign-off's slack and electrical checks on the
routed layout. Its own extraction and timing cover both modes (func and
shift) at the slow, typical and fast corners.

First layout
============

On the first routed layout of commit 6ff2d15 slack passed and electrical
failed on one item::

   FAIL  electrical   18 of 19 items passed, 131 s
           fail port_buffers: 82 ports meet logic with no buffer or pad between: mask_bit,
           mask_eof, mask_eol, mask_label[0], mask_label[1] and 77 more
   PASS  slack        39 of 39 items passed, 132 s
   figures: period_ns=8.333 setup_slack_ns=0.28091 hold_slack_ns=0.069553

Placement had buffered no port. It now runs buffer_ports, gives scan_mode
(under case analysis, which buffer_ports passes over) a buffer of its own,
and leaves scan_en and the clocks to the roots of their trees.

With port buffers
=================

::

   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        39 of 39 items passed, 104 s
   figures: period_ns=8.333 setup_slack_ns=0.63039 hold_slack_ns=0.062075

===============================  ============  ============
Figure                           Before        After
===============================  ============  ============
Setup slack (ns)                 0.281         0.630
Hold slack (ns)                  0.070         0.062
Ports without a buffer           82            0
===============================  ============  ============

The slowest slew is at LB1's memory enable (0.403 ns of 0.595 ns at the slow
corner) and the largest load on LB1's read data pin 40 (55.5 of 64 fF). No
other check was run in these two runs.
