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

Release 1.5 adds the derivative `kuduro_mcd_4096` for lines of up to 4,096
pixels at the same 120 MHz pixel clock, with eleven 1024x64 single-port
SRAMs on a three-column floorplan of its own (`make LINE=4096`, the
specification's section Derivative with 4,096-pixel lines,
`runs/derivative_4096.rst`). It is built from the block's RTL with the line
width as a constant of its design description (`design_4096.json`), and at
2,048 pixels the block's, grade's and ECO's netlists stay release 1.4's
byte for byte (`make released_netlist`). Its whole sign-off with `--record`
gives SIGNOFF PASS (commit 99567d4): setup 0.444 ns, hold 0.131 ns,
80.68 mW against 84.0 mW, its outline goal met. The six levels below are
release 1.4's layouts, rebuilt bit for bit. A clean `make signoff` of
commit 99567d4 (tag v1.5) under `--release`, in a clone beside the locked
limits, rebuilt the seven levels in 149 minutes and gave SIGNOFF PASS for
each, the lock and record checks included, with every project check
passing (`runs/closure.rst`, section Release 1.5 run).

Release 1.4 delivers the LINK_TWO_BIN change on the 135 MHz speed grade
`kuduro_mcd_135`, in the same two forms as on the 120 MHz block: the
all-layer revision `kuduro_mcd_135_eco` and the metal-only revision
`kuduro_mcd_135_eco_metal`, each made by the 120 MHz revisions' stages on
the grade's released routed database (`make GRADE=135 eco_gds
eco_metal_gds`, `runs/speed_grade_eco.rst`). The grade takes the 120 MHz
block's place in the chip with no change above the block: the same RTL,
ports, pins, pin order, outline and SRAMs, with `clk_pix` at 7.407 ns and
the linker's three SRAMs clocked ahead of their capture registers from a
branch of their own (`runs/speed_grade.rst`). The 120 MHz block
`kuduro_mcd`, its all-layer revision `kuduro_mcd_eco` and its metal-only
revision `kuduro_mcd_eco_metal`, and the grade itself, are release 1.3's
layouts, rebuilt bit for bit. Each of the six levels gives SIGNOFF PASS in
its whole sign-off run with `--record` (`runs/signoff.csv`, commit
243670a for the release 1.3 levels and dc0447d for the grade's revisions). A clean `make signoff` of commit 53e483a under `--release`, run in a clone that stands beside the locked limits, rebuilt the six levels in 143 minutes with exactly these figures and gave SIGNOFF PASS for each, the lock check included, with every project check passing (`runs/closure.rst`, section Release 1.4 run). Release 1.3 stays at commit 243670a,
1.2 at 969a825, 1.1 at 6642272 and 1.0 at 37ef761
(`doc/release_notes.rst`).

Closed in 1.5: the derivative at 8.333 ns in both modes at every corner,
its bench (153,884 stream cycles, 20,828 cycles of latency), power, IR drop
(1.75%) and outline goal, and every project check on it; the `backtoback`
run under 50,000 cycles (46,364); the kit's extra DRC rules on the grade's
two revisions and on the derivative (0 markers each, `runs/closure.rst`,
section Extra DRC rules).

Closed in 1.4: both grade revisions at 7.407 ns in both modes at every
corner, their power on the two-bin workload (80.40 and 80.42 of 81.5 mW),
their change goals (128 cells added and 1 moved; the metal-only form with
no cell added, removed, moved or resized and only Via1 to Via3 and Metal2
to Metal4 changed), and every project check on each; the linker loop's
three changes whose plain proofs were undecided, now proved with a stated
relation between the versions' registers (`runs/linker_loop.rst`); the
kit's extra DRC rules run on the released GDS (`runs/closure.rst`, section
Extra DRC rules). Nothing is pending in `signoff/pending`.

Open, and where each is recorded:

| Item | State | Record |
|---|---|---|
| Linker loop, plain miters | the three plain sequential proofs of fa8604c and 2c0e39a stay undecided; the same changes are proved with the relations | `runs/linker_loop.rst`, section Proofs |
| Mutant 107 (`u_records.record_loss_q` never reset) | survives: no input sequence in functional mode shows it at an output | `runs/mutants.rst` |
| Frame aborted in its first row | no frame record on the block, its grade and their revisions, where the specification sends one with the abort flag; found by the derivative's runs, which pass on the derivative's fix; the released masks are kept | the specification, section Image format; release notes 1.5 |
| Register file unit bench | `tb/unit/regs_tb.sv` expects the thresholds' first reset values and fails 169 of 5,250 checks on them alone; CI runs the other unit benches | release notes (listed misses) |
| Derivative's utilization | 55.1% at the start of placement, not 56%: the least width at which its corridor and spine route | `runs/derivative_4096.rst` |
| Derivative's mutant 108 (`u_records.record_loss_q` never reset) | survives, as mutant 107 on the block: no functional input shows it | `runs/derivative_4096.rst`, section Sign-off |
| Base `regs` run on the patched RTL (`make eco_base_sim`) | fails in both simulators, since the base trace expects CONTROL to read 0; `two_bin_regs` covers the revisions | `eco/README.rst`, release notes (listed misses) |
| Not run | a second change on a base with the known change applied, density and fill, DRC and LVS inside the SRAMs; no LINK_TWO_BIN revision of the derivative | release notes 1.5 |

## Targets

Figures come from each level's whole sign-off with `--record`
(`runs/signoff.csv`, commit 243670a for the release 1.3 levels, dc0447d for the grade's revisions and 99567d4 for the derivative) on the builds of this release's
flow: `make gds`, `make eco_gds` and `make eco_metal_gds` for the 120 MHz
block and its revisions, the same with `GRADE=135` for the grade and
its revisions, and `make gds LINE=4096` for the derivative, which is judged against its own limits. Where the Run column says so, they come from the flow's own
reports of the same builds. Each limit is the specification's, and the
grade's three columns are judged against the grade's limits (the pixel clock
at 7.407 ns, the crossings' bound and the power). The revisions' power is
on the two-bin workload.

| Target | Limit | `kuduro_mcd` | `kuduro_mcd_eco` | `kuduro_mcd_eco_metal` | `kuduro_mcd_135` | `kuduro_mcd_135_eco` | `kuduro_mcd_135_eco_metal` | `kuduro_mcd_4096` | Run |
|---|---|---|---|---|---|---|---|---|---|
| `stream_cycles` (workload) | at most 78,108 | 78,108 | 78,108 | 78,108 | 78,108 | 78,108 | 78,108 | 153,884 (limit 153,884) | record runs, bench check |
| `mask_latency_cycles` (workload) | at most 10,588 | 10,588 | 10,588 | 10,588 | 10,588 | 10,588 | 10,588 | 20,828 (limit 20,828) | record runs, bench check |
| Bench runs on the RTL and the final netlist | all pass | pass | pass | pass | pass, at 7.407 ns | pass, at 7.407 ns | pass, at 7.407 ns | pass (its twelve runs) | record runs |
| Line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 | pass; mutants 100%, 95% | pass; 100%, 95% | pass; 100%, 95% | 98.6%, 97.2%; 100%, 95% | 98.6%, 97.3%; 100%, 95% | 98.6%, 97.3%; 100%, 95% | 98.1%, 97.0%; 100%, 95% | record runs |
| Cells, synthesized netlist (`synth_cells`, `logic_cells`) | planned 32,000, ceiling 64,000 logic cells | 34,231 and 32,868 | 34,232 and 32,839 | 34,232 and 32,839 (the ECO's netlist) | 34,237 and 33,009 | 34,242 and 32,953 | 34,242 and 32,953 (the ECO's netlist) | 35,394 and 34,058 (ceiling 70,000) | record runs |
| Cells placed (`placed_cells`), cell area | | 48,821, 1.025 mm2 | 48,882, 1.026 mm2 | 48,821, 1.025 mm2 | 49,522, 1.028 mm2 | 49,585, 1.029 mm2 | 49,522, 1.028 mm2 | 50,728, 1.090 mm2 | record runs |
| Spare cells | | 1,533 gates, 69 flops, 22,172 um2 | the same | 184 of them used | 1,533 gates, 69 flops, 22,172 um2 | the same | 224 of them used | 1,604 gates, 71 flops, 23,150 um2 (the block's plan) | placement log; `runs/spares.rst`; patch logs |
| Pixel clock | 8.333 ns; grade 7.407 ns | 8.333 ns | 8.333 ns | 8.333 ns | 7.407 ns | 7.407 ns | 7.407 ns | 8.333 ns | record runs |
| Setup slack, every mode and corner | at least 0 | 0.700 ns | 0.702 ns | 0.485 ns | 0.213 ns | 0.205 ns | 0.151 ns | 0.444 ns | record runs |
| Hold slack, every mode and corner | at least 0 | 0.126 ns | 0.126 ns | 0.126 ns | 0.131 ns | 0.131 ns | 0.131 ns | 0.131 ns | record runs |
| Slew, capacitance, fanout against the design rules | none over | none over | none over | none over | none over | none over | none over | none over | record runs |
| Clock pins over the 0.25 ns clock limit, flow's routed report | none | none (worst 0.183 ns) | none (0.183 ns) | none (0.183 ns) | none (0.189 ns) | none (0.189 ns) | none (0.189 ns) | none (0.199 ns) | `make clock_figures`, `eco_clock_figures`, `eco_metal_clock_figures` |
| Register clock latency, slow (sign-off) | | 2.16 ns | 2.16 ns | 2.17 ns | 2.13 ns | 2.14 ns | 2.14 ns | 2.52 ns | record runs |
| Port registers' clock arrival from their mean (clk_pix) | at most 0.5 ns | 0.095 ns | 0.094 ns | 0.093 ns | 0.112 ns | 0.112 ns | 0.112 ns | 0.066 ns | record runs |
| Static IR drop | at most 3% | 0.19% | 0.19% | 0.19% | 0.17% | 0.17% | 0.17% | 1.75% | record runs |
| Power on the workload | at most 72.5 mW; grade 81.5 mW; derivative 84.0 mW | 71.5 mW (1.0 mW left) | 71.6 mW (0.9 mW left) | 71.6 mW (0.9 mW left) | 80.3 mW at 135 MHz (1.2 mW left) | 80.4 mW (1.1 mW left) | 80.4 mW (1.1 mW left) | 80.7 mW of 84.0 (3.3 mW left) | record runs |
| Parasitics on every loaded net | all | all | all | all | all | all | all | all | record runs |
| Antenna (sign-off), stricter deck | none | none; stricter deck 0 markers in 31 rule categories | none; 0 markers | none; 0 markers | none; 0 markers | none; 0 markers | none; 0 markers | none; 0 markers | record runs; `make antenna_strict` on each level's GDS |
| Global route within its real capacity | no area over | tightest 99%, none above | tightest 98%, none above | not routed afresh: no cell moves | tightest 98%, none above | tightest 100%, none above | not routed afresh: no cell moves | tightest 94%, none above | `make grt_check`, `make eco_grt_check` (with `GRADE=135` for the grade) |
| DRC (main rules) and LVS | clean | clean | clean | clean | clean | clean | clean | clean | record runs |
| Die area | at most 3,597,346 um2; derivative 4,988,878 um2 | 3,597,346 um2 | the same | the same | the same | the same | the same | 4,988,878 um2 (its own goal) | record runs |
| Ports, pins, pin order and outline against `kuduro_mcd` (frozen check) | unchanged | | | | unchanged | | | its own pins and outline | record run |
| ECO cells added and moved (frozen check) | at most 150 and 400 | | 123 added, 62 removed, 43 moved (unused spares), 0 resized | | | 128 added, 65 removed, 1 moved, 0 resized |  | | record runs |
| Metal-only frozen check | 0 added, removed, moved, resized; Via4, Metal5, TopVia1, TopMetal1 kept | | | 0, 0, 0, 0; unchanged; 377 nets rerouted | | | 0, 0, 0, 0; unchanged; 433 nets rerouted |  | record runs |
| Masks changed (metal-only) | Via1 to Via3 and Metal2 to Metal4 only | | | Metal2 to Metal4, Via1 to Via3 | | | Metal2 to Metal4, Via1 to Via3 |  | `make eco_metal_masks` |
| Scan chains | 7 balanced on clk_pix, 1 on clk_reg | 1,424 or 1,425 flops each, and 71; shift passes (5,748 cycles) | traced; shift passes (5,772 cycles) | the base's, traced; shift passes | 1,424 or 1,425 flops each, and 71; shift passes (5,748 cycles) | traced; shift passes (5,768 cycles) | the base's, traced; shift passes (5,748 cycles) | 1,555 or 1,556 flops each, and 71; shift passes (6,272 cycles) | `make scan_sim`, `make eco_scan_sim`, `make eco_metal_scan_sim` |
| Four-state reset, RTL, synthesized and routed netlists | no control output unknown | pass | pass | pass; its tied-off LINK_TWO_BIN flop fails | pass | pass | pass; its tied-off LINK_TWO_BIN flop fails | pass | `make xcheck xcheck_routed` and the revisions' targets |
| Equivalence with the RTL | proved | placed netlist EQUIVALENT | both proofs EQUIVALENT | both proofs EQUIVALENT | placed netlist EQUIVALENT | both proofs EQUIVALENT | both proofs EQUIVALENT | placed netlist EQUIVALENT | `make equiv`, `make eco_equiv`, `make eco_metal_equiv` |
| Hand-off views against flat timing | within 0.01 ns | pass | pass | pass | pass | pass | pass | pass | `make check_views` and the revisions' targets |

Cell counts are sign-off's: `synth_cells` counts every cell of the
synthesized netlist, `logic_cells` the same without buffers and ties, and
`placed_cells` every placed cell of the routed layout without fill, decap
and taps. Density and fill were not run.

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
frozen. The same change is also the metal-only revision `kuduro_mcd_eco_metal`
(`make eco_metal_gds`), built from the base's spare cells with connections
changed only, under its own sign-off configuration whose frozen table holds
the base's cells, places, pins and the grid's masks (`runs/eco_metal.rst`). Its targets are at most 150 cells added and 400 moved, on sign-off's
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
inputs of the antenna marker count and of the global-route check, the equivalence of the placed netlist with the RTL, the byte-for-byte check of the block's netlist against release 1.4's, the unit benches, and sign-off's early
checks of the constraints on the placed layout, of the 120 MHz block, of
the 135 MHz grade and of the derivative, with the derivative's function checks and floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make sim` | model tests, then the twelve testbench runs in both simulators |
| `make cases` | writes the test cases again from the reference model |
| `make route`, `make gds` | the layout, stage by stage, each rebuilt only when its inputs change |
| `make views`, `make eco_views` | one folder of hand-off views per revision: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF per corner, SDC of both modes, routed ODB and DEF |
| `make check_views`, `make eco_check_views` | each Liberty view against flat routed timing at its corner (`check_views_fault` must fail) |
| `make signoff` | rebuilds the seven levels (the block and its two revisions, the 135 MHz grade and its two revisions, and the derivative) from a clean build to GDS, runs each one's whole sign-off (`SIGNOFF_FLAGS`, by default `--release`, `SIGNOFF_JOBS` at a time) and the project's own checks on each: scan shift, four-state reset, equivalence, views, fresh global route, clock figures |
| `make LINE=4096 ...` | any stage or check of the block, for the derivative in `build/kuduro_mcd_4096` from `design_4096.json`; `make sim LINE=4096` runs its twelve runs, `make block_runs LINE=4096` the block's twelve on its RTL, `make picture LINE=4096` draws `runs/derivative_4096.png` |
| `make released_netlist` | synthesizes the release 1.4 commit by its own flow and fails unless the block's netlist is the same, byte for byte |
| `make unit` | the unit benches of the register file, statistics, record FIFO and linker (`UNITS`) |
| `make GRADE=135 ...` | any stage or check of the 120 MHz block, for the 135 MHz grade in `build/kuduro_mcd_135`, with the pixel clock at 7.407 ns; the block's floorplan is built first, since the grade takes its pins |
| `make xcheck_routed`, `make eco_xcheck_routed`, `make eco_metal_xcheck_routed` | the four-state reset check on each level's routed netlist (`eco_metal_xcheck_routed_fault`, the metal-only revision's LINK_TWO_BIN flop with its reset tied off, must fail) |
| `make picture GRADE=135` | the grade's layout picture (`runs/speed_grade.png`) |
| `make eco_metal_gds`, `make eco_metal_signoff` | the metal-only revision from the base's routed layout, and its whole sign-off |
| `make eco_metal_equiv`, `make eco_metal_scan_sim`, `make eco_metal_xcheck`, `make eco_metal_views`, `make eco_metal_check_views`, `make eco_metal_masks` | the metal-only revision's own checks; the masks target lists the layers that differ from the base's GDS and fails on any but Metal1 to Metal4 and Via1 to Via3 |
| `make eco_grt_check` | the fresh global route of the ECO revision's final placement |
| `make opens` | every net of a routed DEF reaches all its pins (`OPENS_DEF`) |
| `make spares_picture` | the picture of the spare cells on the base layout (`runs/spares.png`) |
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
- `doc/release_notes.rst`: each release (1.0 to 1.5), what is delivered, signed off and open
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something
