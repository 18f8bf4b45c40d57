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

Release 1.1 lowers the block's power on the workload from 76.3 mW to
70.2 mW, under the specification's goal of 72.5 mW, by gating the clocks of
1,282 register bits that hold on most cycles, planning the SRAM clock
branch from the floorplan and sharing tie cells. The west column of SRAMs
stands off the die's edge, the channel ends and the two middle channels are
held to a lower cell density at global placement, no clock pin is over the
0.25 ns clock limit at any corner, and the fresh global route has no area
above what detailed routing can fill. Both revisions, the base
`kuduro_mcd` and the ECO revision `kuduro_mcd_eco`, are rebuilt on the new
floorplan. One clean `make signoff` of commit 6642272 (its default
`--release`) gave SIGNOFF PASS for both (30 checks on the base, 31 on the
ECO, DRC, LVS and the record check included), and the project's own scan,
four-state, equivalence and view checks passed on both (`runs/closure.rst`,
section Release 1.1 run, second build). Release 1.0 stays at commit 37ef761
(`doc/release_notes.rst`).

Closed in 1.1: the power goal, the clock pins over the clock limit (7 in
1.0, none now, with no detour buffer), the global route over what detailed
routing can fill (124% at its tightest area in 1.0, 100% now, with no area
above; `make grt_check`), the north-west channel's overflow (1,465 tracks
in 1.0, none now), tie cells (3,995 to 1,984), hold and delay cells (2,341
to 1,990), and the hand-off findings on the integration notes, the run
records' wording, the ci target and the specification's headings. Open: the
tightest area of the global route is at exactly 100%, with no margin
(`runs/channels.rst`), and the clock tree is deeper than in 1.0.
`signoff/pending` is empty.

## Targets

Figures come from each revision's whole sign-off with `--record` on the
build of commit 300142b's flow (`runs/signoff.csv`; the base's `make gds`
of that flow, the ECO's `make eco_gds` on it), whose layouts the release
run of commit 6642272 rebuilt and passed.

| Target | Limit | `kuduro_mcd` | `kuduro_mcd_eco` | Run |
|---|---|---|---|---|
| `stream_cycles` (workload) | at most 78,108 | 78,108 | 78,108 | record runs, bench check |
| `mask_latency_cycles` (workload) | at most 10,588 | 10,588 | 10,588 | record runs, bench check |
| Bench runs on the RTL and the final netlist | all pass | bench and gatesim checks pass | bench and gatesim checks pass | record runs |
| Line and branch coverage | at least 90% | 98.6%, 97.2% | 98.6%, 97.3% | record runs |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% | 100%, 95% | record runs |
| Cells, synthesized netlist (`synth_cells`, `logic_cells`) | planned 32,000, ceiling 64,000 logic cells | 34,231 and 32,868 | 34,232 and 32,839 | record runs |
| Cells placed (`placed_cells`), cell area | | 46,932, 0.995 mm2 (1.0: 49,983, 1.013 mm2) | 46,999, 0.996 mm2 | record runs |
| Setup slack at 120 MHz, every mode and corner | at least 0 | 0.637 ns | 0.414 ns | record runs |
| Hold slack, every mode and corner | at least 0 | 0.108 ns | 0.111 ns | record runs |
| Slew, capacitance, fanout against the design rules | none over | none over | none over | record runs |
| Clock pins over the 0.25 ns clock limit, flow's routed report | none | none (worst 0.203 ns) | none | `make clock_figures`; ECO's routed report |
| Port registers' clock arrival from their mean (clk_pix) | at most 0.5 ns | 0.094 ns | 0.095 ns | record runs |
| Static IR drop per rail | at most 3% | 0.18% VDD, 0.17% VSS | 0.18% VDD, 0.17% VSS | record runs |
| Power on the workload | at most 72.5 mW | 70.2 mW (1.0: 76.3 mW) | 70.3 mW (two-bin workload; 1.0: 76.4 mW) | record runs |
| Liberty views against flat timing | within 10 ps | 3.5 ps | 3.5 ps | release run, `make check_views`, `make eco_check_views` |
| Stricter antenna deck | no marker | 0 markers in 31 rule categories | 0 markers in 31 rule categories | `make antenna_strict` on each revision's GDS of the build of 300142b |
| Global route within its real capacity | no area over | tightest area 100%, none above (1.0: 124%) | not judged | `make grt_check` on the base |
| DRC (main rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | record runs |
| Die area | at most 3,597,346 um2 | 3,597,346 um2 (2,315.52 x 1,553.58 um) | the same | record runs |
| ECO cells added and moved (frozen check) | at most 150 and 400 | | 130 added, 63 removed, 1 moved, 0 resized; pins, outline and clock tree unchanged | record runs |
| Scan chains | 7 balanced on clk_pix, 1 on clk_reg | 1,415 or 1,416 flops each, and 69; shift simulation passes (5,712 shift cycles) | traced from the routed netlist, chains 4 to 6 of 1,417, 1,416 and 1,420, 5,728 shift cycles; shift simulation passes | `make scan_sim`, `make eco_scan_sim` (release run) |
| Equivalence with the RTL | proved | placed netlist EQUIVALENT; synthesized netlist equal to the 1.0 RTL (`make rtl_equiv`) | both proofs EQUIVALENT | `make equiv`, `make eco_equiv` |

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
select. Release 1.1 changed it once more, at 03349ea, for a reason from
sign-off's power table: 21 clock gates hold 1,282 register bits that the
workload loads on few cycles. `make rtl_equiv` proves the synthesized
netlist of the current RTL equal to release 1.0's RTL (commit 37ef761),
cycle by cycle after reset.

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
inputs of the antenna marker count and of the global-route check, the equivalence of the placed netlist with the RTL, and sign-off's early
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
| `make rtl_equiv` | the synthesized netlist against the RTL of an earlier commit (`RTL_BASE`, release 1.0's by default) |
| `make eco_equiv` | the ECO's routed netlist against the patched RTL (`eco_equiv_fault` must fail) |
| `make eco_scan_sim`, `make eco_xcheck` | the ECO's chains traced from its routed netlist and shifted through (`eco_scan_sim_fault` must fail), and its four-state reset check |
| `make antenna_strict` | the kit's antenna deck made stricter (a diode that only a higher metal joins no longer counts) on a GDS (`ANTENNA_GDS`); any marker fails (`antenna_count_fault` must fail) |
| `make grt_check` | a fresh global route of the final placement, failing if any area is over what detailed routing can fill (`grt_check_fault` must fail) |
| `make clock_figures` | the routed clock network: cells, wire, worst clock edge at either corner, insertion delay |
| `make power_breakdown` | sign-off's power of the workload by cell class, unit and register group (`SIGNOFF_RUN`: a sign-off run's folder) |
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
