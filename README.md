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

The block is delivered at seven levels, all built from one RTL:

| Level | What it is | Built by |
|---|---|---|
| `kuduro_mcd` | the block at 120 MHz | `make gds` |
| `kuduro_mcd_eco` | the LINK_TWO_BIN change (a two-bin orientation step links two strong pixels, behind CONTROL bit 0) made on the block's routed database, on all layers | `make eco_gds` |
| `kuduro_mcd_eco_metal` | the same change made of the block's spare cells, on Via1 to Via3 and Metal2 to Metal4 only | `make eco_metal_gds` |
| `kuduro_mcd_135` | the 135 MHz speed grade, which takes the block's place in the chip with the same ports, pins, outline and SRAMs (`runs/speed_grade.rst`) | `make gds GRADE=135` |
| `kuduro_mcd_135_eco`, `kuduro_mcd_135_eco_metal` | the change on the grade, in both forms (`runs/speed_grade_eco.rst`) | `make eco_gds eco_metal_gds GRADE=135` |
| `kuduro_mcd_4096` | the derivative for lines of up to 4,096 pixels, with eleven 1024x64 single-port SRAMs on a three-column floorplan of its own (`runs/derivative_4096.rst`) | `make gds LINE=4096` |

Release 1.6 repairs the frame record of a frame aborted in its first row
(commit 54b55fa, `runs/aborted_first_row.rst`). Every level now sends one
frame record for every accepted frame, with the abort flag and the frame's
own number, in frame order, however close together such frames come (the
specification, sections Protocol errors and Records). The change is in the
RTL that every level shares, so the seven levels are laid out again from
synthesis, and the four revisions are made again by the ECO stages on the
new routed databases. More of each floorplan is held at global placement,
so that the fresh global route of every level fits what detailed routing
can fill, and the block's pins are read from a file that keeps them where
they are. In the whole sign-off of each level with `--record` (commit
9f2f06a, `runs/closure.rst`, section Release 1.6 run), all seven levels
give SIGNOFF PASS, with no pending row, and every project check passes.
`make signoff` at the release bars (`--release`) then rebuilt the seven
levels in a clean clone of commit 933038c, and all seven passed, with
figures equal to the record's.

Closed in 1.6: the frame record of a frame aborted in its first row on
every level, with runs that fail on the RTL before the repair (`gaps` on the
block, `wide_losses` on the derivative) and a bench that times these records
against their bound (`make record_timing`); the `ends` run checked in full,
with one lost merge and two dropped tile records in its frame records and
the loss counters read through the register port; the register file's unit
bench in CI; and the behaviour at the ports that the specification and the
interface left open. Release 1.5 is at commit 99567d4, 1.4 at
53e483a, 1.3 at 243670a, 1.2 at 969a825, 1.1 at 6642272 and 1.0 at 37ef761
(`doc/release_notes.rst`).

Open, and where each is recorded:

| Item | State | Record |
|---|---|---|
| Linker loop, plain miters | the three plain sequential proofs of fa8604c and 2c0e39a stay undecided; the same changes are proved with the relations | `runs/linker_loop.rst`, section Proofs |
| Floorplan checks of the block and the derivative | the block's starting utilization 57.1% against 56.5% inside the outline fixed at the RTL freeze, and at global placement its regions u_pixin, u_stats, u_records and the spine at 67.3 to 69.4% against 65%, since the held channels push cells into them; the derivative's u_pixin at 65.2%. Waived at these values in CI (`FLOORPLAN_WAIVERS`), so any growth fails; the fresh global route of the final placement (`make grt_check`) judges the room and passes | `runs/aborted_first_row.rst`, section Global route |
| Mutant 109 (`u_records.record_loss_q` never reset; 107 up to release 1.5) | survives: no input sequence in functional mode shows it at an output | `runs/mutants.rst` |
| Records after the last expected one | the testbench stops 1,000 cycles after the last expected record; the frame records' timing bench (`make record_timing`) watches six line periods after its own last record, on its own cases only | release notes (known weaknesses) |
| Derivative's pins | placed by the pin placer, not held: on the second layouts of release 1.6 the south row starts at 860 um (was 861) and the east row spans 875 to 1,189 um (was 883 to 1,191) | integration notes, section Derivative for 4,096-pixel lines |
| Derivative's utilization | 55.1% at the start of placement, not 56%: the least width at which its corridor and spine route | `runs/derivative_4096.rst` |
| Derivative's mutant 109 (`u_records.record_loss_q` never reset; 108 in release 1.5) | survives, as on the block: no functional input shows it | `runs/derivative_4096.rst`, section Sign-off |
| Base `regs` run on the patched RTL (`make eco_base_sim`) | fails in both simulators, since the base trace expects CONTROL to read 0; `two_bin_regs` covers the revisions | `eco/README.rst`, release notes (listed misses) |
| Not run | a second change on a base with the known change applied, density and fill, DRC and LVS inside the SRAMs; no LINK_TWO_BIN revision of the derivative | release notes 1.6 |

## Targets

Figures come from each level's whole sign-off with `--record`
(`runs/signoff.csv`, commit 9f2f06a for all seven levels, built by `make
signoff` in a clean clone): `make gds`, `make eco_gds` and `make
eco_metal_gds` for the 120 MHz block and its revisions, the same with
`GRADE=135` for the grade and its revisions, and `make gds LINE=4096` for the
derivative, which is judged against its own limits. Where the Run column
says so, they come from the flow's own reports or the project's checks of
the same builds. Each limit is the specification's, and the grade's three
columns are judged against the grade's limits (the pixel clock at 7.407 ns,
the crossings' bound and the power). The revisions' power is on the two-bin
workload.

| Target | Limit | `kuduro_mcd` | `kuduro_mcd_eco` | `kuduro_mcd_eco_metal` | `kuduro_mcd_135` | `kuduro_mcd_135_eco` | `kuduro_mcd_135_eco_metal` | `kuduro_mcd_4096` | Run |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | record runs |
| `stream_cycles` (workload) | at most 78,108 | 78,108 | 78,108 | 78,108 | 78,108 | 78,108 | 78,108 | 153,884 (limit 153,884) | record runs, bench check |
| `mask_latency_cycles` (workload) | at most 10,588 | 10,588 | 10,588 | 10,588 | 10,588 | 10,588 | 10,588 | 20,828 (limit 20,828) | record runs, bench check |
| Bench runs on the RTL and the final netlist | all pass | pass | pass | pass | pass, at 7.407 ns | pass, at 7.407 ns | pass, at 7.407 ns | pass (its twelve runs) | record runs |
| Line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 | 98.9%, 97.9%; 100%, 95% | 99.0%, 98.0%; 100%, 95% | 99.0%, 98.0%; 100%, 95% | 98.9%, 97.9%; 100%, 95% | 99.0%, 98.0%; 100%, 95% | 99.0%, 98.0%; 100%, 95% | 98.2%, 97.1%; 100%, 95% | record runs |
| Cells, synthesized netlist (`synth_cells`, `logic_cells`) | planned 32,000, ceiling 64,000 logic cells | 35,150 and 33,810 | 35,146 and 33,801 | 35,146 and 33,801 (the ECO's netlist) | 35,137 and 33,870 | 35,141 and 33,907 | 35,141 and 33,907 (the ECO's netlist) | 36,159 and 34,810 (ceiling 70,000) | record runs |
| Cells placed (`placed_cells`), cell area | | 50,026, 1.049 mm2 | 50,093, 1.050 mm2 | 50,026, 1.049 mm2 | 51,095, 1.056 mm2 | 51,165, 1.057 mm2 | 51,095, 1.056 mm2 | 52,090, 1.119 mm2 | record runs |
| Spare cells | | 1,533 gates, 69 flops, 22,172 um2 | the same | 214 of them used | 1,533 gates, 69 flops, 22,172 um2 | the same | 230 of them used | 1,604 gates, 71 flops, 23,150 um2 (the block's plan) | placement log; `runs/spares.rst`; patch logs |
| Pixel clock | 8.333 ns; grade 7.407 ns | 8.333 ns | 8.333 ns | 8.333 ns | 7.407 ns | 7.407 ns | 7.407 ns | 8.333 ns | record runs |
| Setup slack, every mode and corner | at least 0 | 0.747 ns | 0.746 ns | 0.233 ns | 0.235 ns | 0.160 ns | 0.066 ns | 0.343 ns | record runs |
| Hold slack, every mode and corner | at least 0 | 0.119 ns | 0.118 ns | 0.119 ns | 0.125 ns | 0.125 ns | 0.125 ns | 0.103 ns | record runs |
| Slew, capacitance, fanout against the design rules | none over | none over | none over | none over | none over | none over | none over | none over | record runs |
| Clock pins over the 0.25 ns clock limit, flow's routed report | none | none (worst 0.170 ns) | none (0.172 ns) | none (0.170 ns) | none (0.183 ns) | none (0.183 ns) | none (0.183 ns) | none (0.196 ns) | `make clock_figures`, `eco_clock_figures`, `eco_metal_clock_figures` |
| Register clock latency, slow (sign-off) | | 2.26 ns | 2.26 ns | 2.26 ns | 2.00 ns | 2.00 ns | 2.00 ns | 2.56 ns | record runs |
| Port registers' clock arrival from their mean (clk_pix) | at most 0.5 ns | 0.075 ns | 0.074 ns | 0.074 ns | 0.179 ns | 0.178 ns | 0.180 ns | 0.093 ns | record runs |
| Static IR drop | at most 3% | 0.17% | 0.17% | 0.17% | 0.16% | 0.16% | 0.16% | 1.96% | record runs |
| Power on the workload | at most 72.5 mW; grade 81.5 mW; derivative 84.0 mW | 71.9 mW (0.6 mW left) | 71.9 mW (0.6 mW left) | 72.0 mW (0.5 mW left) | 79.7 mW at 135 MHz (1.8 mW left) | 79.8 mW (1.7 mW left) | 79.8 mW (1.7 mW left) | 81.2 mW of 84.0 (2.8 mW left) | record runs |
| Parasitics on every loaded net | all | all | all | all | all | all | all | all | record runs |
| Antenna (sign-off), stricter deck | none | none; stricter deck 0 markers in 31 rule categories | none; 0 markers | none; 0 markers | none; 0 markers | none; 0 markers | none; 0 markers | none; 0 markers | record runs; `make antenna_strict` on each level's GDS |
| Global route within its real capacity | no area over | tightest 100%, 731 tracks into the reserve | tightest 99%, 694 tracks | not routed afresh: no cell moves | tightest 97%, 17 tracks | tightest 96%, 65 tracks | not routed afresh: no cell moves | tightest 100%, 485 tracks | `make grt_check`, `make eco_grt_check` (with `GRADE=135` for the grade) |
| DRC (main rules) and LVS | clean | clean | clean | clean | clean | clean | clean | clean | record runs |
| DRC, the kit's extra rules | no marker | 0 markers in 272 rule categories | 0 markers | 0 markers | 0 markers | 0 markers | 0 markers | 0 markers | `signoff/drc_extra_rules.toml` (`--only drc`) on the GDS of the release 1.6 record and release runs; closure record, section Release 1.6 run |
| Die area | at most 3,597,346 um2; derivative 4,988,878 um2 | 3,597,346 um2 | the same | the same | the same | the same | the same | 4,988,878 um2 (its own goal) | record runs |
| Ports, pins, pin order and outline against `kuduro_mcd` (frozen check) | unchanged | | | | unchanged | | | its own pins and outline | record run |
| ECO cells added and moved (frozen check) | at most 150 and 400 | | 125 added, 58 removed, 0 moved, 0 resized | | | 139 added, 69 removed, 2 moved, 0 resized |  | | record runs |
| Metal-only frozen check | 0 added, removed, moved, resized; Via4, Metal5, TopVia1, TopMetal1 kept | | | 0, 0, 0, 0; unchanged; 408 nets rerouted | | | 0, 0, 0, 0; unchanged; 437 nets rerouted |  | record runs |
| Masks changed (metal-only) | Via1 to Via3 and Metal2 to Metal4 only | | | Metal2 to Metal4, Via1 to Via3 | | | Metal2 to Metal4, Via1 to Via3 |  | `make eco_metal_masks` |
| Scan chains | 7 balanced on clk_pix, 1 on clk_reg | 1,462 or 1,463 flops each, and 71; shift passes (5,900 cycles) | traced; shift passes (5,920 cycles) | the base's, traced; shift passes (5,900 cycles) | 1,462 or 1,463 flops each, and 71; shift passes (5,900 cycles) | traced; shift passes (5,916 cycles) | the base's, traced; shift passes (5,900 cycles) | 1,593 or 1,594 flops each, and 71; shift passes (6,424 cycles) | `make scan_sim`, `make eco_scan_sim`, `make eco_metal_scan_sim` |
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
workload loads on few cycles. Release 1.5 added the line package of each
level, and release 1.6 changes the function at 54b55fa, for the frame
record of a frame aborted in its first row. `make rtl_equiv` proves the
synthesized netlist of the current RTL equal to the RTL of 54b55fa, cycle
by cycle after reset; release 1.0's RTL (commit 37ef761) proves equal up to
commit cfe33d4.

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
inputs of the antenna marker count and of the global-route check, the equivalence of the placed netlist with the RTL, the unit benches of the register file, statistics, record FIFO and linker, the frame records' timing bench on both line widths with its failing input, and sign-off's early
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
| `make released_netlist` | synthesizes the release 1.4 commit by its own flow and fails unless the block's netlist is the same, byte for byte; it passes up to commit cfe33d4, and CI no longer runs it, since release 1.6 changes the netlist |
| `make record_timing`, `make record_timing_4096` | the frame records' timing bench: frames aborted in their first row after a good frame, in a burst and alone at the end, each frame record checked against the specification's bound on when it leaves, and no record in six line periods after the last (`record_timing_fault`, the RTL before the repair, must fail) |
| `make pins_frozen` | writes `constraints/kuduro_mcd_pins.tcl` again from a routed DEF of the block (`PINS_DEF`) |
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
| `make rtl_equiv` | the synthesized netlist against the RTL of an earlier commit (`RTL_BASE`, by default 54b55fa, the repair of the frame record of a frame aborted in its first row) |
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
- `doc/release_notes.rst`: each release (1.0 to 1.6), what is delivered, signed off and open
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something
