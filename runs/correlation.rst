==================================
Timing correlation with sign-off
==================================

The routed repair keeps 0.75 ns of setup margin because sign-off read the
slow corner worse than the flow. This record measures the difference on one
routed layout, endpoint by endpoint, and separates its causes.

The layout is ``build/release``, whose routing stage was built by
``flow/route.tcl`` and the functional SDC of commit 213b95e with a routed
setup margin of 0.75 ns, 0.1 ns of hold margin and 8 threads (stage stamp
``ce75a382``). Its own routing log reads 0.812 ns of setup slack at the slow
corner and 0.120 ns of hold slack at the fast one.

Sign-off's side is the run
``signoff run signoff/kuduro_mcd.toml -D build=build/release --only slack
--out build/h_corr/signoff -j 4`` of signoff 1.6d at commit a43dd26, whose
constraints and sign-off configuration the working tree left unchanged. It took
4 min 45 s (the slack check itself 283 s) and passed 39 of 39 items with
0.496 ns of setup and 0.079 ns of hold.

Method
======

``make correlation`` (``flow/correlation.mk``) times the routed database with
the router, one mode at one corner in each session, with
``flow/correlation.tcl``. The session reads the corner's Liberty, the
database and the SPEF, then the SDC, then the SPEF once more, and writes the
worst slack of every setup and hold endpoint. ``flow/correlation.py`` joins
these with the endpoint slacks in sign-off's ``sta.tsv`` of the same mode and
corner, takes the 100 worst endpoints and prints the difference, flow minus
sign-off, so a positive value is a flow that reads the endpoint better than
sign-off. It stops with an error on a missing file, an unparsed line, a
report without its end line and an endpoint of the worst 100 that one side
lacks (``make correlation_fault`` shows each of these refused).

Both sides time 43,986 endpoint checks at each corner in functional mode and
41,116 in shift mode. Run in OpenROAD on sign-off's own database and SPEF,
``flow/correlation.tcl`` gives sign-off's slack at every compared endpoint to
the last digit, so the script and the join add nothing of their own.
``CORRELATION_SPEF_slow`` and ``CORRELATION_SPEF_fast`` give each corner a
SPEF of its own, for a flow that writes one per corner.

The design-rule lines that commit ba1c4eb added to both SDC files change no
slack. The flow's side was timed with the SDC files before and after them and
gave the same endpoint slacks.

Measurement
===========

Worst 100 endpoints by the flow's slack, in ns, with the flow's own SPEF
(``route/route.spef``) at both corners:

==========  =====  ==========  ==========  ======  ======  ======  ======
Case        Check  Flow worst  Sign-off    Mean    Median  Max     Min
                               worst
==========  =====  ==========  ==========  ======  ======  ======  ======
func/slow   setup  0.812       0.496       0.038   0.002   0.496   -0.001
func/slow   hold   0.294       0.330       -0.026  -0.023  0.000   -0.056
func/fast   setup  2.942       3.022       -0.044  -0.032  -0.004  -0.141
func/fast   hold   0.119       0.079       0.002   0.002   0.035   -0.010
shift/slow  setup  1.861       1.618       0.179   0.175   0.244   0.148
shift/slow  hold   0.362       0.364       -0.006  -0.003  0.018   -0.170
shift/fast  setup  5.667       5.723       -0.043  -0.042  -0.033  -0.058
shift/fast  hold   0.119       0.079       0.002   0.002   0.035   -0.010
==========  =====  ==========  ==========  ======  ======  ======  ======

Ranked by sign-off's slack instead, the worst 100 setup endpoints of
func/slow differ by 0.126 ns on average (median 0.019, max 0.496), and the
worst 100 hold endpoints of func/fast by 0.017 ns (median 0.006, max 0.142).
The endpoints that differ most::

   func/slow  setup  flow 0.992  sign-off 0.496  u_window.g_buffer[7].u_lb.tap[0]$_DFF_P_/D
   func/slow  setup  flow 1.482  sign-off 0.989  u_hessian.differences[67]$_DFF_P_/D
   func/slow  setup  flow 0.892  sign-off 0.509  u_linker.s4_redirect[8]$_DFF_P_/D
   shift/slow setup  flow 1.866  sign-off 1.622  u_window.g_buffer[5].u_lb.read_q$_DFF_PP0_/RESET_B
   func/fast  hold   flow 0.279  sign-off 0.137  u_window.g_buffer[4].u_lb.addr_q[6]$_DFFE_PP_/SCD
   func/fast  setup  flow 3.207  sign-off 3.348  rec_data[62]

The path to ``tap[0]`` starts at ``u_pixin.lead[1]`` and passes nets of up
to 0.26 pF driven by single and double strength inverters, a nand2_1 and an
a22oi_1, with transitions up to 1.39 ns. With sign-off's SPEF its data
path takes 0.48 ns longer in the router's own session, while the launch and
capture clocks move by 0.09 ns each.

Causes
======

Extraction
----------

Sign-off extracts once, with OpenROAD's extractor and the kit's rules, and
writes each corner's SPEF with a scaled capacitance unit (``*C_UNIT 1.12
PF`` at the slow corner, 1 at the typical and 0.88 at the fast). The flow
writes one nominal SPEF and reads it at both corners, so it times both at
the nominal capacitance where sign-off takes 12% more at the slow corner and
12% less at the fast one.

The rules file is the same on both sides. The platform's
``rcx_patterns.rules`` is a link to the kit's ``IHP_rcx_patterns.rules``
(same checksum), which holds a single model.

The cut resistances are not. Sign-off sets the technology LEF's values before
extracting (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm). The platform's estimate settings (``setRC.tcl``) give
``set_layer_rc -via`` values that both the router and OpenROAD write into the
database's cut layers, and the routing stage extracted with these: 2 ohm for
Via1 to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for TopVia2, a tenth of the
LEF's. ``route.odb`` keeps them. Summed over all 48,360 nets, the flow's SPEF
holds 2.16 Mohm against 8.89 Mohm in sign-off's. With the LEF's cut
resistances put back, the router's extraction gives 8.85 Mohm, 0.4% from
sign-off. The cuts matter most in the clock tree, where they move skew, and
so hold at the fast corner. On the hold check of
``u_window.g_buffer[4].u_lb.addr_q[6]`` the LEF's cuts make the capture clock
0.20 ns later and the launch clock 0.05 ns later.

With both of these set as sign-off sets them, the router's extraction still
reads 3.0% more capacitance in total than sign-off's at nominal (3.6% on the
median net). A coupling threshold of 0.1 fF, a neighbour reach of 10 tracks
and a context depth of 5 changed nothing, and a reach of 2 tracks took off
1.5%. This part leaves the flow pessimistic.

Session set-up
--------------

Timed with sign-off's own SPEF in the router's one-corner session, the
median difference is 1 ps or less in every case but reset recovery in shift
mode. The derates (5% early and late, from the SDC), propagated clocks and
clock reconvergence pessimism removal are the same on both sides, and
sign-off's session adds no derate of its own. The router's timer leaves these differences:

* At the fast corner the output ports read up to 0.060 ns worse. The
  ``at_mean_arrival`` budgets pick the register nearest the mean clock
  arrival as reference pin, and the router's session picks
  ``u_hessian.g_scale[1].u_scale.line_g[161]`` (0.751 ns) where sign-off picks
  ``u_ridge.g_scale[0].g_used.u_scale.response[7]`` (0.791 ns).
* Recovery from the raw resets in shift mode reads 0.018 ns better at the
  slow corner and 0.006 ns at the fast one.
* One endpoint, ``u_hessian.g_scale[1].u_scale.u_horizontal_yy.result[20]``,
  reads 0.050 ns worse at the slow corner, and two address hold checks of
  line buffer 4 read 0.016 ns worse at the fast one.

A database read back from ``route.def`` gives the same figures as
``route.odb``, so they come from the timer, not from the database.

Loading both corners in one session, as ``flow/read_corners.tcl`` does,
changes nothing at the slow corner and moves a few port paths at the fast
corner by up to 0.018 ns, to the worse.

Reading the SDC before the SPEF, as ``flow/route.tcl`` does, lets
``at_mean_arrival`` pick its reference registers on the parasitics that are
at hand at that moment. At the fast corner this moves the port paths by up to
0.05 ns, with setup of ``u_records.rec_data_q`` 0.051 ns worse and hold of
pixel inputs such as ``u_pixin.pixel[3]`` 0.046 ns better than sign-off.

Steps
-----

The rows below step from the routing stage's session to sign-off's:

* the routing stage's session, with both corners loaded, the SDC read before
  the SPEF and the flow's SPEF,
* the router's one-corner session of ``flow/correlation.tcl`` with the flow's
  SPEF,
* the same with the flow's SPEF scaled by 1.12 at the slow and 0.88 at the
  fast corner,
* the router's extraction with the LEF's cut resistances, at nominal
  capacitance and scaled by corner,
* sign-off's SPEF in the router's session,
* sign-off's SPEF and database in an OpenROAD session.

Figures are over the worst 100 endpoints by sign-off's slack, in ns, with the
mean and max of the difference.

============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Session and parasitics        func/slow setup         func/fast hold          shift/slow setup
----------------------------  ----------------------  ----------------------  ----------------------
                              worst   mean    max     worst   mean    max     worst   mean    max
============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Sign-off                      0.496                   0.079                   1.618
Routing stage's session       0.812   0.126   0.496   0.120   0.019   0.142   1.861   0.179   0.244
Flow SPEF                     0.812   0.126   0.496   0.119   0.017   0.142   1.861   0.179   0.244
Flow SPEF, scaled             0.448   -0.008  0.188   0.117   0.014   0.145   1.627   0.001   0.016
LEF cuts, nominal             0.808   0.105   0.465   0.068   0.002   0.019   1.815   0.143   0.198
LEF cuts, scaled              0.415   -0.031  0.003   0.083   0.001   0.007   1.577   -0.037  -0.023
Sign-off's SPEF               0.494   -0.003  0.001   0.080   0.000   0.000   1.636   0.018   0.018
Sign-off's SPEF and database  0.496   0.000   0.000   0.079   0.000   0.000   1.618   0.000   0.000
============================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The missing 1.12 at the slow corner accounts for nearly all of the setup gap,
and the cut resistances for the hold gap at the fast corner.

Proposal
========

1. Extract with the technology LEF's cut resistances. Since commit e6bc412
   the routing, ECO and view stages set the LEF's resistances again before
   every extraction (``flow/extraction.tcl``), with the kit's rules file.
2. Scale capacitance by corner as sign-off does, 1.12 at the slow corner and
   0.88 at the fast one. After the routed repair, write one SPEF per corner
   with its capacitance unit scaled and read each with ``read_spef -corner``.
   The repair extracts on its own with a single rules file, so it should get
   a copy of the kit's rules with the coupling and fringe columns scaled by
   1.12, made in the build folder at run time. On this layout such a copy
   gave the same capacitance as the scaled unit (608.376 against 608.377 pF
   in total). Fast-corner hold is then read on the 0.88 SPEF, and a hold-only
   repair with a 0.88 copy follows where it misses.
3. Read the SDC again after the first extraction and after the corners'
   SPEF files, so that the port budgets pick their reference registers on
   extracted parasitics.
4. Lower the routed setup margin from 0.75 ns to 0.05 ns, and keep the
   routed hold margin of 0.1 ns.

With 1 to 3, the router reads the worst 100 endpoints of every case at most
0.003 ns better than sign-off for setup and 0.024 ns for hold (func/slow).
The slow-corner setup then reads 0.415 ns where sign-off reads 0.496 ns, so
the flow stays about 0.08 ns pessimistic on the worst path and 0.03 ns on
average, through the extractor's 3% of extra capacitance. The margins in 4
cover the timer's 0.018 ns on the raw resets and the 0.024 ns of hold with
room.

Not checked
===========

The typical corner was not compared, since the flow has none. The repair's
own extractions, which price most nets quickly and about 2% off, were not
compared with sign-off, and the routed database was not repaired again with
the proposal. The ECO layout was not measured.

After
=====

The flow now extracts with the kit's rules and the technology LEF's sheet and
cut resistances, writes one SPEF a corner with the capacitance scaled by 1.12
(slow) and 0.88 (fast) from rules files made at run time by
``flow/scale_rules.py``, gives the routed repair the slow corner's rules, and
reads the SDC again after the corners' SPEFs. The routed setup margin came
down from 0.75 to 0.1 ns, and the hold margin stays at 0.1 ns.

The measurement was repeated on run G of the closure record
(``build/lead_b``, the flow of commit f036d86 with clock wires over 450 um
buffered), against ``signoff run ... --only slack,electrical,clocks --out
build/leadb_sq4``. ``make correlation BUILD=build/lead_b
SIGNOFF_OUT=build/leadb_sq4`` gave, flow minus sign-off over the worst 100
endpoints by the flow's slack (ns):

==========  =====  ==========  ============  ======  ======  ======  ======
Case        Check  Flow worst  Sign-off      Mean    Median  Max     Min
                               worst
==========  =====  ==========  ============  ======  ======  ======  ======
func/slow   setup  0.771       0.802         -0.016  -0.004  0.006   -0.124
func/slow   hold   0.342       0.322         0.005   0.002   0.023   -0.008
func/fast   setup  2.835       2.838         -0.016  -0.006  -0.001  -0.064
func/fast   hold   0.110       0.110         0.001   0.001   0.007   -0.002
shift/slow  setup  2.696       2.738         -0.041  -0.040  -0.029  -0.063
shift/slow  hold   0.342       0.340         -0.000  -0.001  0.007   -0.008
shift/fast  setup  6.152       6.164         -0.012  -0.011  -0.008  -0.019
shift/fast  hold   0.110       0.110         0.000   0.001   0.003   -0.002
==========  =====  ==========  ============  ======  ======  ======  ======

The flow now reads setup at most 6 ps better than sign-off at any of these
endpoints, and hold at most 23 ps better (slow corner, LINK and SEG data
inputs; 7 ps at the fast corner, where hold binds). The routed margins of
0.1 ns for setup and hold cover that residual with room, and the blanket
0.75 ns is gone.

Before and after, on the routed base (the flow's own routed figures, and
sign-off's for the same layout):

=====================================  ==================  ==================
Figure                                 Before (213b95e,    After (0616350,
                                       build/release)      release run)
=====================================  ==================  ==================
Routed setup margin                    0.75 ns             0.1 ns
Flow's setup, slow                     0.812 ns            0.798 ns
Sign-off's setup, slow                 0.496 ns            0.809 ns
Flow's hold, fast                      0.120 ns            0.110 ns
Sign-off's hold, fast                  0.079 ns            0.110 ns
Hold buffers (``hold*`` cells)         2,465               2,441
Design area, cells and macros          2,949,530 um2       2,967,215 um2
=====================================  ==================  ==================

The layouts also differ by the design rules and the tap select copies of the
closure record, so the area and buffer counts are not from the margins alone.
