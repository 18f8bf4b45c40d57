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

Release 1.0 delivers both revisions, the base `kuduro_mcd` and the ECO
revision `kuduro_mcd_eco`, and both are signed off at commit 37ef761: one
clean `make signoff` of that commit (its default `--release`) rebuilt both
to GDS and gave SIGNOFF PASS for each (30 checks on the base, 31 on the ECO,
DRC, LVS and the comparison with the recorded figures included), and the
project's own scan, four-state, equivalence and view checks passed on both
(`runs/closure.rst`, section Final release run). `signoff/pending` is empty.

## Targets

Figures name the second release run: the build of `make signoff` from a
clean export of commit 32d36ec, judged by each revision's whole sign-off
with `--record` (`runs/closure.rst`, figures in `runs/signoff.csv`). The
final release run of commit 37ef761 rebuilt the same layouts and passed the
record check on them (every recorded figure within 2%), and its own checks
gave the same scan, equivalence and view figures.

| Target | Limit | `kuduro_mcd` | `kuduro_mcd_eco` | Run |
|---|---|---|---|---|
| `stream_cycles` (workload) | at most 78,108 | 78,108 | 78,108 | second release run, bench check |
| `mask_latency_cycles` (workload) | at most 10,588 | 10,588 | 10,588 | second release run, bench check |
| Bench runs on the RTL and the final netlist | all pass | bench and gatesim checks pass | bench and gatesim checks pass | second release run; `make sim`, `make eco_sim` |
| Line and branch coverage | at least 90% | 98.6%, 97.3% | 98.6%, 97.4% | second release run |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% | 100%, 95% | second release run |
| Cells, synthesized netlist (`synth_cells`, `logic_cells`) | planned 32,000, ceiling 64,000 logic cells | 34,957 and 33,486 | 34,999 and 33,573 | second release run |
| Cells placed (`placed_cells`), cell area | | 49,983, 1.013 mm2 | 50,037, 1.014 mm2 | second release run |
| Setup slack at 120 MHz, every mode and corner | at least 0 | 0.807 ns | 0.807 ns | second release run |
| Hold slack, every mode and corner | at least 0 | 0.110 ns | 0.110 ns | second release run |
| Slew, capacitance, fanout against the design rules | none over | none over | none over | second release run |
| Port registers' clock arrival from their mean (clk_pix) | at most 0.5 ns | 0.145 ns | 0.145 ns | second release run |
| Static IR drop per rail | at most 3% | 0.11% VDD, 0.13% VSS | 0.11% VDD, 0.13% VSS | second release run |
| Power on the workload | | 76.3 mW | 76.4 mW (two-bin workload) | second release run |
| DRC (main rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | second release run |
| Die area | at most 3,597,346 um2 | 3,597,346 um2 (2,315.52 x 1,553.58 um) | the same | second release run |
| ECO cells added and moved (frozen check) | at most 150 and 400 | | 117 added, 63 removed, 0 moved, 0 resized; pins, outline and clock tree unchanged | second release run |
| Scan chains | 7 balanced on clk_pix, 1 on clk_reg | 1,415 or 1,416 flops each, and 69; shift simulation passes | chains 5 and 6 at 1,418 and 1,420; shift simulation passes | second release run, `make scan_sim`, `make eco_scan_sim` |
| Equivalence with the RTL | proved | placed netlist EQUIVALENT | both proofs EQUIVALENT | second release run, `make equiv`, `make eco_equiv` |
| Liberty views against flat timing | within 10 ps | 2.2 ps | 2.3 ps | second release run, `make check_views`, `make eco_check_views` |
| Stricter antenna deck | no marker | 0 markers in 31 rule categories | 0 markers in 31 rule categories | `make antenna_strict` on the second release run's GDS |

Cell counts are sign-off's: `synth_cells` counts every cell of the
synthesized netlist, `logic_cells` the same without buffers and ties, and
`placed_cells` every placed cell of the routed layout without fill, decap
and taps. The kit's extra DRC rules, density and fill were not run.

## RTL freeze

The RTL was frozen at commit 75df327, the last commit that changed `rtl/`
before the layout, and the outline was fixed then from the scan netlist's
cell area at 56% starting utilization: core 2,295.36 x 1,530.90 um, die
2,315.52 x 1,553.58 um (the specification, section Floorplan). One change
followed, at b921f03, for a reason from sign-off's report: the worst
signed-off path ran from the lead flag `u_pixin.lead[1]` in the west to LB7's
taps in the east, so each line buffer now registers its own copy of the tap
select. `make rtl_equiv` proves the synthesized netlist of that RTL equal to
the frozen RTL, cycle by cycle after reset.

## ECO revision

The functional ECO (LINK_TWO_BIN: a two-bin orientation step links two
strong pixels, behind CONTROL bit 0, reset 0) is delivered as the revision
`kuduro_mcd_eco`: an RTL patch in `eco/`, applied by `make eco_rtl` to a copy,
its own testbench runs (`make eco_sim`), and a script on the base's routed
database (`make eco_route eco_gds`), with SRAMs, pins and the clock tree
frozen. Its targets are at most 150 cells added and 400 moved, on sign-off's
frozen check. `make eco_equiv` compares the routed netlist with the patched
RTL in two chained proofs (`runs/eco_equivalence.rst`), and `make
eco_scan_sim` and `make eco_xcheck` run the scan shift simulation and the
four-state reset check on the revision; see also `eco/README.rst` and
`runs/eco.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's own tests, the testbench in the four-state
simulator, sign-off's function checks (design, bench, coverage, mutants), the
flow from synthesis to global placement with its floorplan check, the scan
shift simulation and the four-state reset check with their failing inputs,
the scan chain tracer's check against the stitching's own list, the failing
input of the antenna marker count, the equivalence of the placed netlist with the RTL, and sign-off's early
checks of the constraints on the placed layout. Other targets:

| Target | What it does |
|---|---|
| `make sim` | model tests, then the twelve testbench runs in both simulators |
| `make cases` | writes the test cases again from the reference model |
| `make route`, `make gds` | the layout, stage by stage, each rebuilt only when its inputs change |
| `make views`, `make eco_views` | one folder of hand-off views per revision: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF per corner, SDC of both modes, routed ODB and DEF |
| `make check_views`, `make eco_check_views` | each Liberty view against flat routed timing at its corner (`check_views_fault` must fail) |
| `make signoff` | rebuilds both revisions from a clean build to GDS, runs each one's whole sign-off (`SIGNOFF_FLAGS`, by default `--release`) and the project's own checks on each: scan shift, four-state reset, equivalence, views |
| `make signoff_quick` | sign-off's slack and electrical checks on the current layout |
| `make rtl_equiv` | the synthesized netlist against the RTL of an earlier commit (`RTL_BASE`) |
| `make eco_equiv` | the ECO's routed netlist against the patched RTL (`eco_equiv_fault` must fail) |
| `make eco_scan_sim`, `make eco_xcheck` | the ECO's chains traced from its routed netlist and shifted through (`eco_scan_sim_fault` must fail), and its four-state reset check |
| `make antenna_strict` | the kit's antenna deck made stricter (a diode that only a higher metal joins no longer counts) on a GDS (`ANTENNA_GDS`); any marker fails (`antenna_count_fault` must fail) |
| `make correlation` | the flow's endpoint slacks against a sign-off run's (`runs/correlation.rst`) |
| `make integration_figures` | pins by edge and clock insertion delay of a routed layout, for the integration notes |
| `make linker_loop_proofs` | the linker loop study's proofs between RTL versions (`runs/linker_loop.rst`) |

The project needs the installed sign-off command `signoff`, which judges the
design and which the project does not contain, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. `build/` holds
all results and is not committed.

## Documents

- `doc/specification.rst`: function, memories, floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers, their timing and where requests meet
- `doc/design_review.rst`: the failing cases found in review and what covers them
- `doc/integration.rst`: notes for chip integration
- `doc/release_notes.rst`: release 1.0, what is delivered, signed off and open
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something
