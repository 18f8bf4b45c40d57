====
Runs
====

Each row is a run that decided something. Setup is at the slow corner
(slow_1p08V_125C), hold at the fast corner (fast_1p32V_m40C) unless marked
(s) for the slow one. Figures before the routed row rest on estimated
parasitics, and all of them on the kit's SRAM Liberty views, whose fast view
is characterised at -55 C. Area is the standard cells' and the macros'
together, from the layout tool. Overflow is the global router's, in tracks.

===  ===================  ===============  ========  ========  ========  ========  ======  =========  ====================
Run  Netlist              Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC     Area       Record
                                                               (ns)                          (mm2)
===  ===================  ===============  ========  ========  ========  ========  ======  =========  ====================
1    stub                 clock tree       0.269     0         0.083                       2.638      stub_layout
2    stub                 global route     -0.425    -3.9      -0.122    91,752                       stub_layout
3    stub                 detailed route                                           217000             stub_layout
                          (stopped)
4    working tree         floorplan                                                                   placement
                          (GPL-0301)
5    working tree         placement        -4.395    -518.7    -0.712                      2.726      placement
6    working tree         clock tree       -0.008    -0.008    0.001                       2.792      clock_tree
7    working tree         clock tree,      -0.104    -0.269    -0.375                      2.772      clock_tree
                          gate copies
8    6ff2d15              clock tree,      0.058     0         0.100                                  clock_tree
                          early branch
9    6ff2d15              global route     -1.021    -42.4     -0.433    246,756                      global_route
10   6ff2d15              global route,    -0.949    -33.5     -0.181    188,536                      global_route
                          0.3 / 0.3 / 0.1
11   6ff2d15, 45%         global route     -2.884    -136.1    -0.315    115,438                      global_route
12   6ff2d15, no fences   placement        -1.060    -50.4     -0.724                      2.726      global_route
13   6ff2d15, no fences   clock tree       0.682     0         0.100                       2.760      clock_tree
14   6ff2d15, no fences   global route     0.765     0         0.099     8,381                2.768      global_route
15   6ff2d15, no fences   detailed route,  0.648     0         0.066     0         0       2.769      global_route
                          extracted                            0.077(s) 
16   6ff2d15, port        detailed route,  0.916     0         0.084     0         0       2.757      signoff_quick
     buffers              extracted                            0.223(s) 
17   cd0d69d              sign-off         -0.331    -0.53     -0.045                      2.938      signoff_first
                          (DRC stopped)
18   30f41d7, fixed       placement        -0.840    -18.4     -0.731                      2.897      frozen_layout
     outline
19   30f41d7              clock tree       0.671     0         0.100                       2.932      frozen_layout
20   30f41d7              global route     0.233     0         0.100     8,257               2.938      frozen_layout
21   30f41d7              detailed route,  0.102     0         0.095     0         0       2.938      frozen_layout
                          extracted
22   342c72f, routed      detailed route,  0.308     0         0.120     0         0       2.945      frozen_layout
     margins              extracted
23   36a8d24              sign-off         0.025     0         0.114               10        2.943      signoff_second
24   213b95e              placement        -1.333    -48.7     -0.724                      2.897      frozen_layout
25   213b95e              clock tree       0.708     0         0.100                       2.936      frozen_layout
26   213b95e              global route     0.721     0         0.100     8,290               2.942      frozen_layout
27   213b95e              detailed route,  0.812     0         0.120     0         0       2.950      frozen_layout
                          extracted
28   213b95e              sign-off         0.496     0         0.079               0         2.950      signoff_second
29   f036d86, run A       detailed route,  0.741     0         0.109                                  closure
                          sign-off slack
30   f036d86, run E       detailed route,  0.809     0         0.110                                  closure
                          sign-off slack
31   f036d86, run F       detailed route,  0.588     0         0.108                                  closure
                          sign-off slack
32   f036d86, run G       detailed route,  0.802     0         0.110                                  closure
                          sign-off slack
33   0616350              sign-off         0.809     0         0.110               0         2.967      closure
34   0616350, run H       detailed route,  0.658     0         0.109                                  closure
                          sign-off slack
35   d47d9ac, run I       detailed route,  0.807     0         0.110                                  closure
                          sign-off slack
36   32d36ec              sign-off         0.807     0         0.110               0         2.966      closure
37   37ef761              sign-off,        0.807     0         0.110               0         2.966      closure
                          --release
38   d47d9ac, run J       detailed route   -4.493    -12.6     -0.057                                 closure
39   03349ea, 1.0 plan    global route     0.592     0         0.094     6,167                        channels
40   03349ea, gap 30      global route     0.672     0         0.100     3,737                        channels
41   03349ea, both 30     global route     0.318     0         0.100     10,168                       channels
42   03349ea, both 40     global route     0.446     0         0.100     6,761                        channels
43   03349ea, gap 30      global route     0.745     0         0.100     3,857                        channels
44   03349ea, gap 50      global route     0.796     0         0.100     2,024                        channels
45   03349ea, tall E ch.  global route     0.430     0         -0.148    26,217                       channels
46   03349ea, gap 50      global route     0.717     0         0.100     3,128                        channels
47   03349ea, gap 70      global route     0.752     0         0.100     2,344                        channels
48   03349ea, gap 50      global route     0.488     0         0.100     3,237                        channels
49   03349ea, gap 70      global route     0.696     0         0.101     2,196                        channels
50   b844efa              detailed route,  0.529     0         0.106     2,293                        power
                          sign-off slack
51   28d6acf              sign-off,        0.528     0         0.106               0         2.949      closure
                          --release
52   28d6acf, holds       global route     0.750     0         0.101     1,362                        channels
     off at legalising
53   28d6acf, ends 60%    global route     0.597     0         0.100     1,327                        channels
54   28d6acf, middle      global route     0.579     0         0.102     391                          channels
     channels 70%
55   cb72181              global route     0.683     0         0.100     244                          channels
56   300142b              sign-off,        0.637     0         0.108     256       0         2.947      closure
                          --record
57   6642272              sign-off,        0.637     0         0.108     256       0         2.947      closure
                          --release
58   9498e43              sign-off,        0.718     0         0.108     147       0         2.960      spares
                          --record
59   9498e43 ECO          sign-off,        0.717     0         0.119     184       0         2.961      spares
                          --record
60   9498e43 metal-only   sign-off,        -1.128    -3.73     0.119     --        0         2.960      eco_metal
                          --record
61   9498e43              sign-off,        0.718     0         0.108     147       0         2.960      closure
                          --release
62   10b37ee              sign-off,        0.591     0         0.120     188       0         2.966      spares
                          --record
63   0830d86 ECO          sign-off,        0.585     0         0.122     288       0         2.967      spares
                          --record
64   018a511 metal-only   sign-off,        0.461     0         0.120     --        0         2.966      eco_metal
                          --record
65   f914952              sign-off,        0.591     0         0.120     188       0         2.966      closure
                          --release
66   63ce869              sign-off,        0.700     0         0.126     155       0         2.978      spares
                          --record
67   63ce869 ECO          sign-off,        0.702     0         0.126     169       0         2.979      spares
                          --record
68   63ce869 metal-only   sign-off,        0.485     0         0.126     --        0         2.978      eco_metal
                          --record
69   969a825              sign-off,        0.700     0         0.126     155       0         2.978      closure
                          --release
70   969a825 at 7.407 ns  sign-off,        -0.226    -3.142    0.126                        2.978      speed_grade
                          slack only
71   grade, working tree  detailed route   -0.099    -1.716    0.112               0         2.987      speed_grade
72   grade, working tree  detailed route   0.161     0         0.114               0         2.987      speed_grade
73   grade, working tree  detailed route   0.114     0         0.123               0         2.983      speed_grade
74   grade, working tree  detailed route   0.110     0         0.124               0         2.983      speed_grade
75   grade, working tree  detailed route   0.116     0         0.124               0         2.983      speed_grade
76   grade, bd0ab7a       detailed route   0.116     0         0.124               0         2.983      speed_grade
77   grade, f2e50b8       detailed route   0.155     0         0.122     595       0         2.982      speed_grade
78   grade, working tree  global route     0.235     0         0.100     205                            speed_grade
79   grade, working tree  global route     0.217     0         0.101     87                             speed_grade
80   grade, working tree  detailed route   0.185     0         0.131     150       0         2.980      speed_grade
81   grade, run 80        sign-off,        0.213     0         0.131     150       0         2.980      speed_grade
                          --record
82   243670a              sign-off,        0.700     0         0.126     155       0         2.978      speed_grade
                          --record
83   243670a ECO          sign-off,        0.702     0         0.126     169       0         2.979      speed_grade
                          --record
84   243670a metal-only   sign-off,        0.485     0         0.126     --        0         2.978      speed_grade
                          --record
85   243670a              sign-off,        0.700     0         0.126     155       0         2.978      closure
                          --release
86   243670a grade        sign-off,        0.213     0         0.131     150       0         2.980      closure
                          --release
87   grade ECO, 34e01eb   sign-off,        0.205     0         0.131                        2.981      speed_grade_eco
     scripts              slack only
88   grade metal-only,    sign-off,        -0.280    -0.280    0.131                        2.980      speed_grade_eco
     34e01eb scripts      slack only
89   grade metal-only,    sign-off,        0.149     0         0.131                        2.980      speed_grade_eco
     working tree         slack only
90   grade metal-only,    sign-off,        0.033     0         0.131                        2.980      speed_grade_eco
     working tree         slack only
91   grade metal-only,    sign-off,        0.151     0         0.131                        2.980      speed_grade_eco
     d59b705              slack only
92   e5b7f75 grade ECO    sign-off,        0.205     0         0.131     145       0         2.981      speed_grade_eco
                          --record
93   e5b7f75 grade        sign-off,        0.151     0         0.131     --        0         2.980      speed_grade_eco
     metal-only           --record
94   53e483a, six levels  sign-off,        0.151     0         0.126     --        0         --         closure
                          --release
95   d642c22 derivative,  global route     0.373     0         0.101     2,504               --         derivative_4096
     56%, corridor 40
96   derivative, run 9,   global route     0.195     0         0.053     255                 --         derivative_4096
     east corridor
97   derivative, run 15   global route     0.224     0         0.101     79                  --         derivative_4096
98   adc096c derivative   detailed route   0.444     0         0.132     48        0         4.295      derivative_4096
99   99567d4 derivative   sign-off,        0.444     0         0.131     --        0         4.295      derivative_4096
                          --record
100  99567d4, seven       sign-off,        0.151     0         0.126     --        0         --         closure
     levels               --release
101  3093cb6 block        sign-off,        0.636     0         0.105     1,730     0       3.006      aborted_first_row
                          --record
102  3093cb6 ECO          sign-off,        0.639     0         0.105     1,883     0       3.007      aborted_first_row
                          --record
103  3093cb6 metal-only   sign-off,        0.433     0         0.105     --        0       3.006      aborted_first_row
                          --record
104  3093cb6 grade        sign-off,        0.174     0         0.106     54        0       3.009      aborted_first_row
                          --record
105  3093cb6 grade ECO    sign-off,        0.175     0         0.106     78        0       3.010      aborted_first_row
                          --record
106  3093cb6 grade        sign-off,        0.114     0         0.106     --        0       3.009      aborted_first_row
     metal-only           --record
107  3093cb6 derivative   sign-off,        0.329     0         0.124     477       0       4.324      aborted_first_row
                          --record
108  9f2f06a block        sign-off,        0.747     0         0.119     731       0       3.001      aborted_first_row
                          --record
109  9f2f06a ECO          sign-off,        0.746     0         0.118     694       0       3.002      aborted_first_row
                          --record
110  9f2f06a metal-only   sign-off,        0.233     0         0.119     --        0       3.001      aborted_first_row
                          --record
111  9f2f06a grade        sign-off,        0.235     0         0.125     17        0       3.008      aborted_first_row
                          --record
112  9f2f06a grade ECO    sign-off,        0.160     0         0.125     65        0       3.009      aborted_first_row
                          --record
113  9f2f06a grade        sign-off,        0.066     0         0.125     --        0       3.008      aborted_first_row
     metal-only           --record
114  9f2f06a derivative   sign-off,        0.343     0         0.103     485       0       4.324      aborted_first_row
                          --record
115  933038c, seven       sign-off,        0.066     0         0.103     --        0       --         closure
     levels               --release
===  ===================  ===============  ========  ========  ========  ========  ======  =========  ====================

Sign-off's own extraction and timing of run 16 (slack and electrical only)
gave 0.630 ns of setup slack and 0.062 ns of hold slack over both modes and
all three corners; see the sign-off record.

Runs 4 to 7 used the working tree while the RTL was still changing, so their
netlists differ from commit 6ff2d15 by a few hundred cells. The DRC count is
the detailed router's; the kit's DRC deck has not been run. Placement figures
come before timing repair, which the placement stage leaves to the clock tree
stage. The overflow of runs 14, 20 and 26 is over the adjusted capacity only,
with free tracks at every gcell edge.

Runs 18 to 28 use the netlist of the frozen RTL (two scales, 34,881 cells)
on the outline fixed at RTL freeze. The DRC count of the sign-off rows is of
the kit's deck (main rules), and their setup and hold are sign-off's own,
over both modes and all three corners.

Runs 29 to 38 use the RTL with the tap select registered beside each line
buffer and the block's own design rules, and the flow that extracts as
sign-off does. Their setup and hold are sign-off's, from its slack check
alone (rows 29 to 32, 34 and 35) or its whole run (rows 33, 36 and 37); the
closure record gives the flow's own figures and what each run changed. Run
H (row 34) is the release run's flow with clock buffers at macro ends, which
was taken back; row 36 is the base of the second release run, and row 37
the same layout rebuilt by the final release run. Row 38 (run J) is the
flow's own routed figure of a trial that was taken back.

Runs 39 to 50 use the RTL with the clock gates of release 1.1 (commit
03349ea). Rows 39 to 49 are judged at global route, with the flow's own setup
and hold on estimated parasitics; the record of the channels describes their
floorplans. Row 50 is the first release 1.1 base layout, with sign-off's setup and
hold from its slack run and the overflow of the fresh global route of
``make grt_check``; row 51 is the same layout rebuilt by the release run,
judged by its whole sign-off.

Runs 52 to 56 use the same RTL. Rows 52 to 55 are judged at global route
as before, with the overflow of the route stage into the routing reserve;
the channels record gives the tightest area of each. Row 56 is the release
1.1 base layout of commit 300142b, with sign-off's figures from its whole
run and the overflow of ``make grt_check``; row 57 is the same layout
rebuilt by the release run of commit 6642272.

Rows 58 to 60 are the release 1.2 layouts of the flow of commit 9498e43
(built and recorded with the flow of 97c5d17, which 9498e43 leaves
unchanged but for its checks), with spare cells in the base: the base, the all-layer ECO revision and the
metal-only revision, with sign-off's figures from their whole runs and the
tracks into the reserve of ``make grt_check`` and ``make eco_grt_check``
(the metal-only revision moves no cell, so it has no fresh global route of
its own). The spare record gives the plan's runs S1 to S7, and the
metal-only record its ten attempts. Row 61 is the base rebuilt by the
release run of commit 9498e43, whose figures equal row 58's; the ECO and
metal-only revisions' figures in that run equal rows 59 and 60.

Rows 62 to 64 are the release 1.2 layouts of the spare plan with drive
(flow of commits 10b37ee to d664635, recorded from commit 97d77d6 on): the
base, the ECO revision with unused spares giving way at legalisation, and
the metal-only revision with buffered hops. Their figures are sign-off's
from their whole runs with ``--record``; the base and the ECO revision pass
sign-off, and the metal-only revision is open on ten slew pins. The
metal-only record gives attempts 11 to 23. Row 65 is the base rebuilt by the release run
of commit f914952, whose figures equal row 62's; the ECO and metal-only
revisions' figures in that run equal rows 63 and 64.

Rows 66 to 68 are the release layouts of the flow of commit 63ce869, the
plan with drive and a spare group at the linker's east end, with the
metal-only edits' repeaters chosen round the SRAMs. Their figures are
sign-off's from their whole runs with ``--record`` (commit 969a825), and
all three pass. The metal-only record gives attempts 24 and 25. Row 69 is
the base rebuilt by the release run of commit 969a825, whose figures equal
row 66's; the ECO and metal-only revisions' figures in that run equal rows
67 and 68.

Row 70 is the release 1.2 layout timed by sign-off with the 135 MHz
grade's constraints. Rows 71 to 80 are the grade's runs 1 to 10 in the
speed grade record, with the flow's own figures, and row 81 is the whole
sign-off of run 80's build with ``--record``, which passes. The grade's
overflow column gives the fresh global route's tracks into the router's
reserve (``make grt_check GRADE=135``), which for rows 77 to 79 lay over
what detailed routing can fill at the tightest area and for row 80 does
not.

Rows 82 to 84 are the 120 MHz block and its two revisions built by the flow
of release 1.3, whose layouts equal release 1.2's bit for bit, with their
whole sign-off runs with ``--record``; their figures equal rows 66 to 68.
Rows 85 and 86 are the base and the grade rebuilt by the release run of
commit 243670a, whose figures equal rows 82 and 81; the ECO and metal-only
revisions' figures in that run equal rows 83 and 84.

Rows 87 to 93 are the grade's LINK_TWO_BIN revisions (the grade's ECO run
record). Rows 87 and 88 are the released scripts run unchanged on the
grade's database, rows 89 to 91 the metal-only attempts 1 to 3, timed by
sign-off's slack and electrical checks, and rows 92 and 93 the whole
sign-off runs with ``--record`` of both revisions, which pass. The ECO
row's overflow is that of ``make eco_grt_check GRADE=135``. Row 94 is the release
1.4 run of commit 53e483a, whose six levels' figures equal rows 82 to 84,
81, 92 and 93.

Rows 95 to 99 are the derivative for 4,096-pixel lines (its run record):
rows 95 to 97 are its floorplan runs 1, 9 and 15, with the flow's global
route over the router's reserve, row 98 the build of the floorplan in the
Makefile with the frozen RTL, and row 99 its whole sign-off with
``--record``, which passes. The area of rows 98 and 99 counts the 1024x64
macros; rows 95 to 97 were judged at global route and their area was not
read.
Row 100 is the release 1.5 run of commit 99567d4, whose seven levels'
figures equal rows 82 to 84, 81, 92, 93 and 99.

Rows 101 to 107 are the seven levels of release 1.6, laid out again for the
repair of the record of frames aborted in their first row, with their whole
sign-off runs with ``--record`` in a clean clone of commit 3093cb6 (the
closure record, section Release 1.6 run). The overflow column gives the
fresh global route's tracks into the router's reserve (``make grt_check`` and
``make eco_grt_check``), which reach over what detailed routing can fill at
the tightest area of each base; rows 104 to 106 are SIGNOFF OPEN on the
pending rows.

Rows 108 to 114 are the second layouts of release 1.6, with more of each
floorplan held at global placement, and their sign-off runs with
``--record`` in a clean clone of commit 9f2f06a (the closure record,
section Release 1.6 run). All seven pass, and each fresh global route is
within what detailed routing can fill. Row 115 is the release run of commit
933038c, whose seven levels' figures equal rows 108 to 114.
