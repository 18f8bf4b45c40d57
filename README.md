# Kuduro-MCD

Kuduro-MCD is the microcrack detector block of a solar-cell inspection chip,
in IHP SG13G2 at a 120 MHz pixel clock. It takes one corrected 16-bit
electroluminescence pixel per cycle, computes a Hessian ridge response at
two scales, thins it by non-maximum suppression, links the surviving pixels
into labelled segments in raster order, and sends a crack mask with a label
per pixel on one stream and segment, tile and frame records on a 64-bit
valid/ready link. It holds eleven 512x64 single-port and two 512x32 two-port
SRAMs. Thresholds and status are reached through a register port on its own
40 MHz clock.

![Routed layout](runs/layout.png)

The base revision `kuduro_mcd` is signed off: a whole run of the installed
sign-off command on commit 213b95e, rebuilt from a clean export to GDS, gave
SIGNOFF PASS with 29 checks passing (`runs/signoff_second.rst`; its figures
are in `runs/signoff.csv`). The ECO revision is not signed off yet (see
below).

## Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| `stream_cycles` (workload) | at most 78,108 | 78,108 | 213b95e, whole sign-off |
| `mask_latency_cycles` (workload) | at most 10,588 | 10,588 | 213b95e, whole sign-off |
| Bench runs on the RTL | all pass | 12 of 12, in both simulators | 213b95e, whole sign-off; `make sim` |
| Line and branch coverage | at least 90% | pass | 213b95e, whole sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 65a3e3e, runs/mutants.rst |
| Logic cells after synthesis | planned 32,000, ceiling 64,000 | 33,492 (sizing), 33,381 at sign-off | 4cf9b6a, runs/sizing.rst |
| Setup slack at 120 MHz, every mode and corner | at least 0 | 0.496 ns (func, slow corner) | 213b95e, whole sign-off |
| Hold slack, every mode and corner | at least 0 | 0.079 ns (fast corner) | 213b95e, whole sign-off |
| Static IR drop per rail | at most 3% | 0.12% VDD, 0.14% VSS | 213b95e, whole sign-off |
| Power on the workload | | 80.1 mW | 213b95e, whole sign-off |
| DRC (main rules) and LVS | clean | 0 markers, LVS clean | 213b95e, whole sign-off |
| Starting utilization, core minus macros | 56% | 55.9% | 213b95e, runs/frozen_layout.rst |
| Scan chains | 7 balanced on clk_pix, 1 on clk_reg | 1,412 or 1,413 flops each, and 69 | 213b95e, `make scan_sim` |

The kit's extra DRC rules were left out of the whole run, as the sign-off
command allows above 10,000 cells, and the density and stricter antenna
decks were not run.

## RTL freeze

The RTL is frozen at commit 75df327, the last commit that changed `rtl/`.
From then on an RTL change needs a reason from a report, a review or a
failing test. The outline was fixed at that freeze from the scan netlist's
cell area at 56% starting utilization: core 2,295.36 x 1,530.90 um, die
2,315.52 x 1,553.58 um (see the specification, section Floorplan).

## ECO revision

The functional ECO (LINK_TWO_BIN: a two-bin orientation step links two
strong pixels, behind CONTROL bit 0, reset 0) is delivered as the revision
`kuduro_mcd_eco`: an RTL patch in `eco/`, applied by `make eco_rtl` to a copy,
its own testbench runs (`make eco_sim`), and a script on the base's routed
database (`make eco_route eco_gds`; `make eco_signoff` rebuilds and signs it
off). On the signed-off base it added 120 cells (98 gates, 8 flops, repair
buffers), removed 69 and moved 1, with SRAMs, pins and the clock tree frozen;
see `eco/README.rst` and `runs/eco.rst`. Its whole sign-off run passed 30
checks (DRC and LVS included, setup 0.481 ns, hold 0.079 ns) but is not
signed off: the run was made without recording its figures, which stands in
`signoff/pending`, and the equivalence checker's own comparison with the
patched RTL ends undecided.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's own tests, the testbench in the four-state
simulator, sign-off's function checks (design, bench, coverage, mutants), the
flow from synthesis to global placement with its floorplan check, the scan
shift simulation and the four-state reset check with their failing inputs,
the equivalence of the placed netlist with the RTL, and sign-off's early
checks of the constraints on the placed layout. Other targets:

| Target | What it does |
|---|---|
| `make sim` | model tests, then the twelve testbench runs in both simulators |
| `make cases` | writes the test cases again from the reference model |
| `make route`, `make gds` | the layout, stage by stage, each rebuilt only when its inputs change |
| `make views` | the hand-off views: GDS, DEF, netlist, SPEF and SDC |
| `make signoff` | rebuilds the block from a clean build to GDS and runs the whole sign-off |
| `make signoff_quick` | sign-off's slack and electrical checks on the current layout |

The project needs the installed sign-off command `signoff`, which judges the
design and which the project does not contain, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. `build/` holds
all results and is not committed.

## Documents

- `doc/specification.rst`: function, memories, floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers, their timing and where requests meet
- `doc/design_review.rst`: the failing cases found in review and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something
