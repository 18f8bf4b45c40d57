# line width: 2048, the block, or 4096, its derivative for 4,096-pixel lines (the specification, section
# Derivative with 4,096-pixel lines), whose design description lists its own line package and SRAM wrapper
LINE ?= 2048
ifeq ($(LINE),4096)
LINE_DESIGN := design_4096.json
SRAM_1P := RM_IHPSG13_1P_1024x64_c2_bm_bist
else ifeq ($(LINE),2048)
LINE_DESIGN := design.json
SRAM_1P := RM_IHPSG13_1P_512x64_c2_bm_bist
else
$(error LINE is 2048 or 4096)
endif
# the level's description is set here unless given on the command line, since a make of the other level
# exports it
ifneq ($(origin DESIGN_JSON),command line)
DESIGN_JSON := $(LINE_DESIGN)
endif
# speed grade: 120, the block, or 135, its 135 MHz grade, built by the same flow in a folder of its own with
# the pixel clock's period that both modes' constraints read (the specification, section Speed grade)
GRADE ?= 120
ifeq ($(GRADE)$(LINE),1354096)
$(error the derivative for 4,096-pixel lines has no 135 MHz grade)
endif
# The grade's linker SRAMs are clocked LINKER_SRAM_OFFSET ns ahead of their capture registers by a branch of
# their own, and no copy of a clock gate takes registers on both sides of a macro (GATE_MACRO_SPLIT). The
# 120 MHz block keeps its released tree.
# The period is set here rather than taken from the environment, where a make of the other grade exports it.
ifeq ($(GRADE),135)
PIX_PERIOD_NS := 7.407
LINKER_SRAM_OFFSET := 0.6
GATE_MACRO_SPLIT := 1
PIN_SOURCE = $(BASE_BUILD)/floorplan/floorplan.def
# On the 120 MHz block's pins the grade's linker logic and pending merge table crowded the segment channel and
# the spine's corner at its mouth (595 tracks over the reserve there, 103% at the tightest), so the channel is
# held to 60% over its whole length and the corner with it. Release 1.6's repair then crowded the spine below the
# channel's west end (106% there), so that stretch of the spine is held to 60% too (segment_mouth).
CHANNEL_DENSITY ?= west_channel_1=60 east_channel_0=60 segment_channel=60 segment_mouth=60
BUILD ?= build/kuduro_mcd_135
GRADE_DESIGN = $(BUILD)/design.json
SIGNOFF_CONFIG = signoff/kuduro_mcd_135.toml
# the grade's two revisions of the ECO, made by the same stages on the grade's routed database
ECO_BUILD ?= build/kuduro_mcd_135_eco
ECO_METAL_BUILD ?= build/kuduro_mcd_135_eco_metal
ECO_TOP ?= kuduro_mcd_135_eco
ECO_METAL_TOP ?= kuduro_mcd_135_eco_metal
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_METAL_DESIGN = $(ECO_METAL_BUILD)/design.json
# LINK's read into a spare flop behind its multiplexer has about 0.3 ns at 7.407 ns, so the read-data registers
# take the spares by LINK's data pins first, and LINK's outputs take no hop buffer. Loads from 75 um take the
# strong spare buffers, which may stand up to 200 um from the driver: an x1 spare's 370 um hop and an o21ai_1's
# 100 um broke the slew limit (runs/speed_grade_eco.rst). In the register file's corner no free strong buffer is
# left within reach, and two spare NAND2 x1 drove a NOR2 340 um away over the limit, so such a hop moves its spare
# driver or takes a pair of free inverters (runs/aborted_first_row.rst).
ECO_METAL_ARGS ?= --read-data-first --buffer-reach 200 --hop 75 --rescue-hops
ECO_METAL_PICTURE ?= runs/speed_grade_eco_metal.png
else ifeq ($(GRADE)$(LINE),1204096)
PIX_PERIOD_NS := 8.333
# LINK's read of the 1024x64 macro leaves about 0.13 ns at 8.333 ns, so the linker SRAMs take the grade's
# early branch (the specification, section Derivative with 4,096-pixel lines)
LINKER_SRAM_OFFSET := 0.6
GATE_MACRO_SPLIT := 1
PIN_SOURCE =
BUILD ?= build/kuduro_mcd_4096
GRADE_DESIGN =
SIGNOFF_CONFIG = signoff/kuduro_mcd_4096.toml
# Three macro columns: the west one on the south edge, so that every pin channel lines up with one of the
# centre column's, and the NMS pair level with the centre column's lower pair. The 110 um corridor between the
# centre and east columns carries the linker's and NMS's wires round LINK and NMS0; the runs that set these
# widths are in the derivative's run record (the specification, section Derivative with 4,096-pixel lines).
FLOORPLAN_ARGS ?= --west-column bottom --nms-pair bottom --channel 80 --segment-channel 70 --corridor 110 \
    --min-spine 185
WEST_GAP ?= 40
# Release 1.6's repair crowded the spine below the segment channel (104% of what detailed routing can fill). The
# east corridor's top 200 um held to 50% leave no area over (runs/aborted_first_row.rst, section Global route), and
# push u_pixin to 65.2% at global placement, which the floorplan check waives at that value.
CHANNEL_DENSITY ?= west_channel_1=60 centre_channel_1=60 corridor_mouth=50
FLOORPLAN_WAIVERS ?= region:u_pixin=0.653
# outline fixed at the derivative's RTL freeze from its scan netlist (the specification's floorplan table)
CORE_WIDTH ?= 2689.92
CORE_HEIGHT ?= 1818.18
ECO_DESIGN =
ECO_METAL_DESIGN =
ECO_METAL_ARGS ?=
else ifeq ($(GRADE),120)
PIX_PERIOD_NS := 8.333
LINKER_SRAM_OFFSET :=
GATE_MACRO_SPLIT := 0
PIN_SOURCE =
# the block's pins as the chip places it (the integration notes' pin table), held from one layout to the next
PIN_FILE = constraints/kuduro_mcd_pins.tcl
# Release 1.6's repair crowded LINK's data pins in the segment channel (108% of what detailed routing can fill),
# so the segment channel and the NMS channel are held to 60% over their length, as the grade's segment channel,
# and the channels' spine ends to 55% (runs/aborted_first_row.rst, section Global route)
MOUTH_DENSITY ?= 55
CHANNEL_DENSITY ?= west_channel_1=60 east_channel_0=60 segment_channel=60 east_channel_1=60
BUILD ?= build/kuduro_mcd
GRADE_DESIGN =
SIGNOFF_CONFIG = signoff/kuduro_mcd.toml
# Release 1.6's repair of the record of frames aborted in their first row added 919 cells inside the outline fixed
# at the RTL freeze, and the channels held below push the cells that they keep out into the units' regions, so the
# block's floorplan check reads these five items over its limits; they are waived at their measured values, and
# any further growth fails. The fresh global route of the final placement (make grt_check) judges the room.
FLOORPLAN_WAIVERS ?= utilization=0.572 region:u_pixin=0.680 region:u_stats=0.693 region:u_records=0.695 \
    region:spine=0.674
ECO_DESIGN =
ECO_METAL_DESIGN =
# the multiplexer that holds LINK's new read-data register stands 83 um from the x1 read_d1 flop, whose wire to it
# broke the slew limit (0.597 ns against 0.59), so loads from 75 um take a buffer. On the base laid out again with
# the held channels an x1 base gate drove two new loads 105 um away over the limit (0.63 ns), with a strong buffer
# 36 um from it, nearer the loads' mean than the gate: a hop that finds no buffer is rescued as on the grade.
ECO_METAL_ARGS ?= --hop 75 --rescue-hops
else
$(error GRADE is 120 or 135)
endif
# the 120 MHz block's build, whose floorplan gives the grade its pins: build it first
BASE_BUILD ?= build/kuduro_mcd
THREADS ?= 8
TOP ?= kuduro_mcd
PLACE_DENSITY ?= 0.60
# cells swell where the placer's own global routes are crowded
PLACE_ROUTABILITY ?= 1
# tied pins within this reach in um share a tie cell, up to the kit's fanout limit of eight
TIE_RADIUS ?= 20
TIE_FANOUT ?= 8
# spare groups: their spacing in um over the linker's regions and over the other zones, and the flops at LINK's
# read data (the specification, section Spare cells)
SPARE_LOOP_PITCH ?= 200
SPARE_GRID_PITCH ?= 200
SPARE_LINK_FLOPS ?= 8
UTILIZATION ?= 0.56
# outline fixed at RTL freeze from the scan netlist at UTILIZATION; the floorplan report keeps the derivation
CORE_WIDTH ?= 2295.36
CORE_HEIGHT ?= 1530.90
# rows between the core's west edge and the west column, for wires between its channels, the channels'
# spine ends held to a lower cell density at global placement, and the two middle channels, which the spine's
# logic spills into, held so along their length (the specification, section Floorplan)
WEST_GAP ?= 70
MOUTH_LENGTH ?= 200
MOUTH_DENSITY ?= 60
CHANNEL_DENSITY ?= west_channel_1=60 east_channel_0=60
CTS_MAX_SKEW ?= 0.2
# longest wire between two cells of a clock tree, in um: a sg13g2_buf_16 keeps the clock edge under 0.2 ns at
# the slow corner over twice this length, as far as a route round a macro stretches it
CTS_BUF_DISTANCE ?= 400
# largest spread in um of the registers behind one copy of a clock gate
GATE_SPAN ?= 300
SETUP_MARGIN ?= 0.05
HOLD_MARGIN ?= 0.1
ROUTED_SETUP_MARGIN ?= 0.1
ROUTED_HOLD_MARGIN ?= 0.1
ADJUST_METAL2 ?= 0.65
ADJUST_METAL3 ?= 0.5
ADJUST_UPPER ?= 0.15
ROUTE_TIME_LIMIT ?= 2400
# extraction rules of the kit, with the technology LEF's layer resistances (flow/extraction.tcl), as sign-off extracts
EXTRACT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# capacitance of each corner's extraction against the rules' nominal, as sign-off scales it (runs/correlation.rst)
CAP_SCALE_SLOW ?= 1.12
CAP_SCALE_FAST ?= 0.88
RULES_DIR = build/rules
RULES_SLOW = $(RULES_DIR)/capacitance_$(CAP_SCALE_SLOW).rules
RULES_FAST = $(RULES_DIR)/capacitance_$(CAP_SCALE_FAST).rules
# share of each slew and capacitance limit kept in hand by repair before routing, in percent
SLEW_MARGIN ?= 20

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_1P).gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
FUNC_SDC = constraints/kuduro_mcd_func.sdc
SHIFT_SDC = constraints/kuduro_mcd_shift.sdc

include tools/tools.mk

export PIX_PERIOD_NS PLATFORM_DIR SRAM_DIR SRAM_1P DESIGN_JSON THREADS TOP EXTRACT_RULES ROUTED_REPAIR RULES_SLOW RULES_FAST SLEW_MARGIN
STAMP = python3 flow/stamp.py
RTL_FILES = $(shell python3 flow/design_files.py $(DESIGN_JSON))

.PHONY: cases sim ci synth floorplan place cts clock_report grt route gds views picture equiv check_floorplan check_floorplan_case early \
    signoff signoff_quick versions rtl_equiv FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/synth.v $(GRADE_DESIGN)
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb
cts: $(BUILD)/cts/cts.odb
grt: $(BUILD)/grt/grt.odb
route: $(BUILD)/route/route.odb
gds: $(BUILD)/gds/$(TOP).gds $(GRADE_DESIGN)

# the grade's design description for sign-off, with the pixel clock's period
$(BUILD)/design.json: $(DESIGN_JSON) flow/grade_design.py
	mkdir -p $(@D)
	python3 flow/grade_design.py $(DESIGN_JSON) $(PIX_PERIOD_NS) > $@

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) -- $(PIX_PERIOD_NS) $(TOP) $(THREADS)

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	python3 flow/design_files.py $(DESIGN_JSON) > $(@D)/files.f
	$(SYNTH) $(@D) $(@D)/files.f $(FUNC_SDC) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	grep -E "^(area|wns|tns) " $(@D)/synth.log

# floorplan, pins, grid and scan flops
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v $(PIN_SOURCE) $(PIN_FILE) FORCE
	@$(STAMP) $@ $(BUILD)/synth/inputs.sha flow/floorplan.py flow/floorplan.tcl flow/read_design.tcl \
	    flow/scan_swap.tcl flow/tracks.tcl flow/pdn.tcl flow/pin_copy.py $(PIN_SOURCE) $(PIN_FILE) $(FUNC_SDC) -- $(PIX_PERIOD_NS) $(UTILIZATION) $(CORE_WIDTH) $(CORE_HEIGHT) \
	    $(WEST_GAP) $(MOUTH_LENGTH) $(MOUTH_DENSITY) $(CHANNEL_DENSITY) $(FLOORPLAN_ARGS) $(THREADS)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	mkdir -p $(@D)
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --utilization $(UTILIZATION) \
	    $(if $(CORE_WIDTH),--core $(CORE_WIDTH) $(CORE_HEIGHT)) --west-gap $(WEST_GAP) $(FLOORPLAN_ARGS) \
	    --mouth-length $(MOUTH_LENGTH) --mouth-density $(MOUTH_DENSITY) $(foreach entry,$(CHANNEL_DENSITY),--channel-density $(entry)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	    --tcl $(@D)/plan.tcl --json $(@D)/plan.json | tee $(@D)/plan.log
	$(if $(PIN_SOURCE),python3 flow/pin_copy.py $(PIN_SOURCE) > $(@D)/pins.tcl)
	$(if $(PIN_FILE),cp $(PIN_FILE) $(@D)/pins.tcl)
	NETLIST=$(BUILD)/synth/synth.v PLAN=$(@D)/plan.tcl OUT_DIR=$(@D) PIN_COPY=$(if $(PIN_SOURCE)$(PIN_FILE),$(@D)/pins.tcl) \
	    $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -30 $(@D)/floorplan.log; false)

# global placement, scan chains, placement repair
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan/inputs.sha flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl \
	    flow/tie_share.tcl $(FUNC_SDC) -- $(PIX_PERIOD_NS) $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(TIE_RADIUS) $(TIE_FANOUT) \
	    $(SPARE_LOOP_PITCH) $(SPARE_GRID_PITCH) $(SPARE_LINK_FLOPS) $(THREADS)

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/floorplan OUT_DIR=$(@D) SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	    PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) TIE_RADIUS=$(TIE_RADIUS) TIE_FANOUT=$(TIE_FANOUT) \
	    PLAN=$(BUILD)/floorplan/plan.tcl SPARE_LOOP_PITCH=$(SPARE_LOOP_PITCH) SPARE_GRID_PITCH=$(SPARE_GRID_PITCH) \
	    SPARE_LINK_FLOPS=$(SPARE_LINK_FLOPS) \
	    $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; false)
	python3 flow/place_report.py $(@D)/place.log

# reset and scan-enable trees, clock trees, repair at both corners
$(BUILD)/cts/inputs.sha: $(BUILD)/place/placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/place/inputs.sha flow/cts.tcl flow/sram_branch.tcl flow/buffer_tree.tcl flow/read_corners.tcl \
	    flow/timing_summary.tcl $(FUNC_SDC) -- $(PIX_PERIOD_NS) $(LINKER_SRAM_OFFSET) $(GATE_MACRO_SPLIT) $(CTS_MAX_SKEW) $(CTS_BUF_DISTANCE) $(GATE_SPAN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(THREADS)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/place OUT_DIR=$(@D) SDC=$(FUNC_SDC) LINKER_SRAM_OFFSET=$(LINKER_SRAM_OFFSET) GATE_MACRO_SPLIT=$(GATE_MACRO_SPLIT) CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) GATE_SPAN=$(GATE_SPAN) SETUP_MARGIN=$(SETUP_MARGIN) \
	    HOLD_MARGIN=$(HOLD_MARGIN) $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -30 $(@D)/cts.log; rm -f $@; false)
	grep "^summary" $(@D)/cts.log

# linker leaves, insertion delay, skew and SRAM reads of the tree
clock_report: $(BUILD)/cts/clock_report.txt

$(BUILD)/cts/clock_report.txt: $(BUILD)/cts/cts.odb flow/clock_report.tcl
	IN_ODB=$< SDC=$(FUNC_SDC) $(PNR) flow/clock_report.tcl > $(@D)/clock_report.log 2>&1 || (tail -30 $(@D)/clock_report.log; false)
	grep -v -e "^\[INFO" -e "^read " -e "^generated-by" $(@D)/clock_report.log > $@
	grep "^largest" $@

# global route, repair on its routes, antennas and fill; judged here before detailed routing
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts/inputs.sha flow/grt.tcl flow/pin_reserve.tcl flow/clock_drive.tcl flow/read_corners.tcl flow/timing_summary.tcl \
	    $(FUNC_SDC) -- $(PIX_PERIOD_NS) $(ADJUST_METAL2) $(ADJUST_METAL3) $(ADJUST_UPPER) $(HOLD_MARGIN) $(SLEW_MARGIN) $(THREADS)

$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.sha
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/cts OUT_DIR=$(@D) SDC=$(FUNC_SDC) ADJUST_METAL2=$(ADJUST_METAL2) ADJUST_METAL3=$(ADJUST_METAL3) \
	    ADJUST_UPPER=$(ADJUST_UPPER) HOLD_MARGIN=$(HOLD_MARGIN) \
	    $(PNR) flow/grt.tcl > $(@D)/grt.log 2>&1 || (tail -30 $(@D)/grt.log; rm -f $@; false)
	python3 flow/congestion_report.py --report $(@D)/congestion.rpt --plan $(BUILD)/floorplan/plan.json \
	    | tee $(@D)/congestion_by_zone.txt
	grep -e "^summary" -e "GRT-0018" $(@D)/grt.log

# a fresh global route of the final placement, judged against the real capacity
.PHONY: grt_check eco_grt_check grt_check_fault
define grt_check_run
	mkdir -p $(2)
	IN_ODB=$(1) ADJUST_METAL2=$(ADJUST_METAL2) ADJUST_METAL3=$(ADJUST_METAL3) ADJUST_UPPER=$(ADJUST_UPPER) \
	    $(PNR) flow/grt_check.tcl > $(2)/grt_check.log 2>&1 || (tail -20 $(2)/grt_check.log; false)
	python3 flow/grt_check.py $(2)/grt_check.log
endef

grt_check: $(BUILD)/grt/grt.odb
	$(call grt_check_run,$(BUILD)/grt/grt.odb,$(BUILD)/grt_check)


# a log with an area over what detailed routing can fill must fail, and so must one of a route that routed
# nothing (the same log with no wire), as on a database whose nets keep their wires
grt_check_fault:
	! python3 flow/grt_check.py tests/cases/grt_check/over_capacity.log
	! python3 flow/grt_check.py tests/cases/grt_check/nothing_routed.log

# the kit's extraction rules with each corner's capacitance scale
$(RULES_DIR)/capacitance_%.rules: flow/scale_rules.py
	mkdir -p $(@D)
	python3 flow/scale_rules.py $(EXTRACT_RULES) $* $@

# detailed route, then the routed layout, netlist and parasitics
$(BUILD)/route/inputs.sha: $(BUILD)/grt/grt.odb $(RULES_SLOW) $(RULES_FAST) FORCE
	@$(STAMP) $@ $(BUILD)/grt/inputs.sha flow/route.tcl flow/pin_reserve.tcl flow/extraction.tcl flow/layer_resistance.tcl flow/corner_parasitics.tcl $(ROUTED_REPAIR) \
	    $(EXTRACT_RULES) $(RULES_SLOW) $(RULES_FAST) $(FUNC_SDC) \
	    -- $(PIX_PERIOD_NS) $(ROUTE_TIME_LIMIT) $(ROUTED_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(THREADS)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/grt OUT_DIR=$(@D) SDC=$(FUNC_SDC) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	    ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) \
	    $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; rm -f $@; false)
	grep -e "^summary" -e "DRT-0199" -e "violations" $(@D)/route.log | tail -4

# GDS: the routed DEF merged with the cells' and SRAMs' layouts
$(BUILD)/gds/$(TOP).gds: $(BUILD)/route/route.odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd routed=$(BUILD)/route/route.def -rd out=$@ -rd top=$(TOP) \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; rm -f $@; false)
	tail -1 $(@D)/gds.log

POWER_TOML = $(if $(filter 4096,$(LINE)),signoff/kuduro_mcd_4096.power.toml,signoff/kuduro_mcd.power.toml)
# sign-off feed points, where the chip's TopMetal2 straps are expected to cross the grid's TopMetal1 pins
power_sources: $(BUILD)/floorplan/floorplan.odb
	python3 flow/power_sources.py --def $(BUILD)/floorplan/floorplan.def --plan $(BUILD)/floorplan/plan.json \
	    --out $(POWER_TOML)

# layout picture for the README, and the grade's for its run record
PICTURE_FILE = $(if $(filter 135,$(GRADE)),runs/speed_grade.png,$(if $(filter 4096,$(LINE)),runs/derivative_4096.png,runs/layout.png))
picture: $(PICTURE_FILE)

$(PICTURE_FILE): $(BUILD)/route/route.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/route/route.def PICTURE=$@ PICTURE_WIDTH=800 \
	    openroad -exit flow/picture.tcl > $(BUILD)/route/picture.log 2>&1 || (tail -10 $(BUILD)/route/picture.log; false)

# every net of the routed layout reaches all its pins, with no piece of wire apart (from the DEF and LEF shapes)
.PHONY: opens
OPENS_DEF ?= $(BUILD)/route/route.def
opens:
	python3 flow/net_shapes.py opens --routed $(OPENS_DEF) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	    > $(OPENS_DEF).opens.txt; status=$$?; tail -3 $(OPENS_DEF).opens.txt; exit $$status

# the spare cells over the placement
.PHONY: spares_picture
spares_picture: runs/spares.png

runs/spares.png: $(BUILD)/route/route.odb flow/spares_picture.py
	python3 flow/spares_picture.py --def $(BUILD)/route/route.def --out $@ \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/place/placed.odb
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	cp $(BUILD)/place/placed.v $(BUILD)/equiv/in/netlist.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	$(EQUIV_REFERENCE) --top $(TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
	    --lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	    -o $(BUILD)/equiv/in/reference.v $(RTL_FILES) > $(BUILD)/equiv/reference.log 2>&1
	$(EQUIV_JOB) $(BUILD)/equiv $(TOP)
	cd $(realpath $(BUILD))/equiv && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# the RTL against an earlier commit's, cycle by cycle after reset
# The repair of the frame record of a frame aborted in its first row (54b55fa) changed the function, so the base is
# that commit; release 1.0's RTL (37ef761) proves equal up to commit cfe33d4.
RTL_BASE ?= 54b55fa
EQUIV_LIBS = --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
    --lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The synthesized netlist of the current RTL is compared with the earlier RTL, and the equiv target compares it
# with the current RTL, so that the two proofs chain.
rtl_equiv: $(BUILD)/synth/synth.v
	rm -rf $(BUILD)/rtl_equiv
	mkdir -p $(BUILD)/rtl_equiv/in $(BUILD)/rtl_equiv/base
	git archive $(RTL_BASE) rtl design.json | tar -x -C $(BUILD)/rtl_equiv/base
	cd $(BUILD)/rtl_equiv/base && $(RTL_REFERENCE) --top $(TOP) $(EQUIV_LIBS) -o ../in/golden.v \
	    $$(python3 $(CURDIR)/flow/design_files.py design.json) > ../golden.log 2>&1
	cp $(BUILD)/synth/synth.v $(BUILD)/rtl_equiv/in/candidate.v
	cp -r $(BUILD)/synth/stages $(BUILD)/rtl_equiv/in/stages
	$(RTL_EQUIV_JOB) $(BUILD)/rtl_equiv $(TOP)
	cd $(realpath $(BUILD))/rtl_equiv && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# The block's synthesized netlist against that of release 1.4, whose RTL had no line package, byte for byte; the
# released commit is exported and synthesized by its own flow. It passes up to commit cfe33d4: the repair of the
# frame record of a frame aborted in its first row changes the netlist, so CI no longer runs it.
RELEASED ?= 53e483a
.PHONY: released_netlist
released_netlist: $(BUILD)/synth/synth.v
	rm -rf $(BUILD)/released
	mkdir -p $(BUILD)/released/src
	git archive $(RELEASED) | tar -x -C $(BUILD)/released/src
	$(MAKE) -C $(BUILD)/released/src synth BUILD=$(abspath $(BUILD))/released/build THREADS=$(THREADS) \
	    > $(BUILD)/released/synth.log 2>&1 || (tail -20 $(BUILD)/released/synth.log; false)
	cmp $(BUILD)/released/build/synth/synth.v $(BUILD)/synth/synth.v
	@echo "the synthesized netlist is release 1.4's"

# floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/place/placed.odb
	python3 flow/check_floorplan.py --def $(BUILD)/place/placed.def --plan $(BUILD)/floorplan/plan.json \
	    --global-def $(BUILD)/place/global.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(if $(FLOORPLAN_WAIVERS),--waive $(FLOORPLAN_WAIVERS))

# the block's frozen pins, written again from a routed DEF of the block (PINS_DEF) with each pin where that DEF has it
.PHONY: pins_frozen
PINS_DEF ?= $(BUILD)/route/route.def
pins_frozen:
	test -f $(PINS_DEF)
	{ echo "# Generated by flow/pin_copy.py (make pins_frozen) from the routed DEF of kuduro_mcd at release 1.6:"; \
	  echo "# every signal pin of the block, held from one layout to the next."; \
	  python3 flow/pin_copy.py $(PINS_DEF); } > constraints/kuduro_mcd_pins.tcl.new
	mv constraints/kuduro_mcd_pins.tcl.new constraints/kuduro_mcd_pins.tcl

# the check must fail on a layout with a rotated macro
check_floorplan_case:
	! python3 flow/check_floorplan.py --def tests/cases/floorplan_rotated_macro.def \
	    --plan tests/cases/floorplan_rotated_macro.json --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

# sign-off's early checks on the placed DEF
early: $(BUILD)/place/placed.odb $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff_early

# Every level from a clean build to GDS (the block and its 135 MHz grade, each with its two revisions), each
# level's whole sign-off at the release bars, and the project's own checks of each: scan shift, four-state reset,
# equivalence, the hand-off views and a fresh global route. The levels are judged SIGNOFF_JOBS at a time, each
# sign-off on SIGNOFF_THREADS cores, since one run takes up to 15 GB; each level's output is in
# build/signoff_levels. Every step runs, and the target fails at the end if any step failed.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 4
SIGNOFF_LEVELS_DIR = build/signoff_levels
GRADE_BUILD ?= build/kuduro_mcd_135
GRADE_ECO_BUILD ?= build/kuduro_mcd_135_eco
GRADE_ECO_METAL_BUILD ?= build/kuduro_mcd_135_eco_metal
WIDE_BUILD ?= build/kuduro_mcd_4096
LEVELS = kuduro_mcd kuduro_mcd_eco kuduro_mcd_eco_metal kuduro_mcd_135 kuduro_mcd_135_eco kuduro_mcd_135_eco_metal \
    kuduro_mcd_4096

signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(ECO_METAL_BUILD) $(ECO_DIR) $(GRADE_BUILD) $(GRADE_ECO_BUILD) $(GRADE_ECO_METAL_BUILD) \
	    $(WIDE_BUILD) $(SIGNOFF_LEVELS_DIR)
	$(MAKE) gds BUILD=$(BUILD)
	$(MAKE) eco_rtl
	$(MAKE) eco_gds ECO_BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)
	$(MAKE) eco_metal_gds ECO_METAL_BUILD=$(ECO_METAL_BUILD) ECO_METAL_BASE=$(BUILD) ECO_BUILD=$(ECO_BUILD)
	$(MAKE) gds GRADE=135 BUILD=$(GRADE_BUILD)
	$(MAKE) eco_gds GRADE=135 BUILD=$(GRADE_BUILD) ECO_BUILD=$(GRADE_ECO_BUILD)
	$(MAKE) eco_metal_gds GRADE=135 BUILD=$(GRADE_BUILD) ECO_BUILD=$(GRADE_ECO_BUILD) ECO_METAL_BUILD=$(GRADE_ECO_METAL_BUILD)
	$(MAKE) gds LINE=4096 BUILD=$(WIDE_BUILD)
	mkdir -p $(SIGNOFF_LEVELS_DIR)
	$(MAKE) -j $(SIGNOFF_JOBS) $(addprefix signoff_level_,$(LEVELS))
	failed=""; \
	for level in $(LEVELS); do \
	    for part in signoff checks; do \
	        result=$$(cat $(SIGNOFF_LEVELS_DIR)/$$level.$$part 2>/dev/null || echo missing); \
	        echo "$$level $$part: $$result"; \
	        test "$$result" = pass || failed="$$failed $$level.$$part"; \
	    done; \
	done; \
	if test -n "$$failed"; then echo "failed:$$failed"; exit 1; fi; echo "all seven levels and their checks passed"

# one level's sign-off, then the project's checks of it; each part leaves pass or fail in the levels' folder
# $(1) level, $(2) sign-off's arguments, $(3) make's targets and variables for the checks
define signoff_level_rule
.PHONY: signoff_level_$(1)
signoff_level_$(1):
	mkdir -p $(SIGNOFF_LEVELS_DIR)
	rm -f $(SIGNOFF_LEVELS_DIR)/$(1).signoff $(SIGNOFF_LEVELS_DIR)/$(1).checks
	if signoff run $(2) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) > $(SIGNOFF_LEVELS_DIR)/$(1).signoff.log 2>&1; \
	    then echo pass; else echo fail; fi > $(SIGNOFF_LEVELS_DIR)/$(1).signoff
	tail -3 $(SIGNOFF_LEVELS_DIR)/$(1).signoff.log
	if $(MAKE) -j1 $(3) > $(SIGNOFF_LEVELS_DIR)/$(1).checks.log 2>&1; \
	    then echo pass; else echo fail; fi > $(SIGNOFF_LEVELS_DIR)/$(1).checks
	echo "$(1): sign-off $$$$(cat $(SIGNOFF_LEVELS_DIR)/$(1).signoff), checks $$$$(cat $(SIGNOFF_LEVELS_DIR)/$(1).checks)"
endef

# the clock network of a routed layout: its cells, wire, worst clock edge over both corners and insertion delay
.PHONY: clock_figures power_breakdown eco_power_breakdown
define clock_figures_run
	IN_ODB=$(1)/route/route.odb SDC=$(FUNC_SDC) SPEF_SLOW=$(1)/route/route_slow.spef \
	    SPEF_FAST=$(1)/route/route_fast.spef $(PNR) flow/clock_figures.tcl > $(1)/route/clock_figures.log 2>&1 \
	    || (tail -20 $(1)/route/clock_figures.log; false)
	grep -v -e "^\[INFO" -e "^read " -e "^generated-by" $(1)/route/clock_figures.log | tee $(1)/route/clock_figures.txt
endef

.PHONY: eco_clock_figures eco_metal_clock_figures
clock_figures: $(BUILD)/route/route.odb flow/clock_figures.tcl
	$(call clock_figures_run,$(BUILD))

eco_clock_figures: $(ECO_BUILD)/route/route.odb flow/clock_figures.tcl
	$(call clock_figures_run,$(ECO_BUILD))

eco_metal_clock_figures: $(ECO_METAL_BUILD)/route/route.odb flow/clock_figures.tcl
	$(call clock_figures_run,$(ECO_METAL_BUILD))

# power by cell class and unit from a sign-off run (SIGNOFF_RUN: its output folder)
SIGNOFF_RUN ?= build/signoff/$(TOP)
ECO_SIGNOFF_RUN ?= build/signoff/$(ECO_TOP)
power_breakdown:
	python3 flow/power_breakdown.py $(SIGNOFF_RUN) --netlist $(BUILD)/route/route.v

eco_power_breakdown:
	python3 flow/power_breakdown.py $(ECO_SIGNOFF_RUN) --netlist $(ECO_BUILD)/route/route.v

# timing and electrical checks between layouts
signoff_quick: $(BUILD)/gds/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only slack,electrical,clocks --out $(BUILD)/signoff_quick

versions:
	$(TOOL_VERSIONS)

FORCE:

# test cases from the reference model, the block's and the derivative's
cases:
	python3 tests/cases/generate.py
	python3 tests/cases/generate_4096.py

# model and unit checks, then the level's testbench runs in both simulators
BENCH_RUNS = $(if $(filter 4096,$(LINE)),tests/cases/runs_4096.txt,tb/runs.txt)
sim:
	python3 -m unittest tests.test_model tests.test_crack_ends
	tools/run_bench.sh both $(BENCH_RUNS)

# unit benches of the register file, statistics, record FIFO and linker
UNITS ?= regs stats records
.PHONY: unit
unit:
	for unit in $(UNITS); do tb/unit/run.sh $$unit > /dev/null || exit 1; echo "$$unit: UNIT PASS"; done
	tests/unit/linker/run.sh $(BUILD)/unit_linker

# the block's twelve runs on the level's RTL (make block_runs LINE=4096 for the derivative's)
.PHONY: block_runs
block_runs:
	BENCH_BUILD=$(BUILD)/block_runs tools/run_bench.sh both tb/runs.txt

# frame records' timing on each level's RTL, the bound following its line package (the specification, sections
# Protocol errors and Derivative with 4,096-pixel lines)
RECORD_TIMING_BUILD ?= build/record_timing
# the RTL before the repair of the frame record of frames aborted in their first row
RECORD_TIMING_FAULT ?= 12f6a04
.PHONY: record_timing record_timing_4096 record_timing_fault

record_timing:
	tools/run_record_timing.sh design.json $(RECORD_TIMING_BUILD)/block

record_timing_4096:
	tools/run_record_timing.sh design_4096.json $(RECORD_TIMING_BUILD)/derivative

# the RTL before the repair must fail on both levels: the block sends no frame record for such a frame, and the
# derivative sends a burst's records out of order and repeated
record_timing_fault:
	rm -rf $(RECORD_TIMING_BUILD)/fault
	mkdir -p $(RECORD_TIMING_BUILD)/fault/src
	git archive $(RECORD_TIMING_FAULT) rtl design.json design_4096.json | tar -x -C $(RECORD_TIMING_BUILD)/fault/src
	! tools/run_record_timing.sh $(RECORD_TIMING_BUILD)/fault/src/design.json $(RECORD_TIMING_BUILD)/fault/block
	grep -q "^ERROR cycle [0-9]*: frame 1: no frame record within 10656 cycles" $(RECORD_TIMING_BUILD)/fault/block/record_timing.log
	! tools/run_record_timing.sh $(RECORD_TIMING_BUILD)/fault/src/design_4096.json $(RECORD_TIMING_BUILD)/fault/derivative
	grep -q "^ERROR cycle [0-9]*: frame 2: frame 6's record came first" $(RECORD_TIMING_BUILD)/fault/derivative/record_timing.log

# what CI runs on every landing: sign-off's function checks, the flow to
# global placement with its checks, equivalence and the early sign-off, the 135 MHz grade's early sign-off, and
# the derivative's function checks and early sign-off
ci:
	python3 -m unittest tests.test_model tests.test_crack_ends
	$(MAKE) unit BUILD=$(BUILD)
	$(MAKE) record_timing record_timing_4096 record_timing_fault RECORD_TIMING_BUILD=$(BUILD)/record_timing
	BENCH_BUILD=$(BUILD)/bench tools/run_bench.sh $(SIM_TOOL)
	signoff run signoff/kuduro_mcd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(THREADS)
	$(MAKE) synth floorplan place BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) check_floorplan check_floorplan_case BUILD=$(BUILD)
	$(MAKE) scan_sim scan_sim_fault scan_chain_list_check xcheck xcheck_fault antenna_count_fault grt_check_fault \
	    BUILD=$(BUILD)
	$(MAKE) equiv BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) early BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) synth floorplan place early GRADE=135 BUILD=$(GRADE_BUILD) THREADS=$(THREADS)
	signoff run signoff/kuduro_mcd_4096.toml --only design,bench --out $(WIDE_BUILD)/signoff_ci -j $(THREADS)
	$(MAKE) synth floorplan place check_floorplan early LINE=4096 BUILD=$(WIDE_BUILD) THREADS=$(THREADS)

# shift through every chain of the stitched netlist
.PHONY: scan_sim scan_sim_fault xcheck xcheck_fault
SCAN_DIR = $(BUILD)/scan
SCAN_CHAINS = $(BUILD)/place/scan_chains.txt

scan_sim: $(BUILD)/place/placed.odb
	tools/run_scan.sh $(BUILD)/place/placed.v $(SCAN_CHAINS) $(SCAN_DIR)/good.log

# the chain tracer that the ECO's scan run uses must give the stitching's own chain list back
.PHONY: scan_chain_list_check
scan_chain_list_check: $(BUILD)/place/placed.odb
	mkdir -p $(SCAN_DIR)
	python3 flow/scan_chain_list.py --netlist $(BUILD)/place/placed.v --reference $(SCAN_CHAINS) \
	    --out $(SCAN_DIR)/traced_chains.txt > /dev/null
	cmp $(SCAN_DIR)/traced_chains.txt $(SCAN_CHAINS)

# a cut scan input and a short chain must each fail on their own chain alone
scan_sim_fault: $(BUILD)/place/placed.odb
	mkdir -p $(SCAN_DIR)
	for fault in "3 cut" "7 short"; do \
	    set -- $$fault; name=$(SCAN_DIR)/$$2_$$1; \
	    python3 tests/scan/break_chain.py --netlist $(BUILD)/place/placed.v --chains $(SCAN_CHAINS) \
	        --chain $$1 --mode $$2 --out $$name.v || exit 1; \
	    ! tools/run_scan.sh $$name.v $(SCAN_CHAINS) $$name.log || exit 1; \
	    test "$$(grep -c '^SCAN FAIL chain' $$name.log)" = 1 || exit 1; \
	    grep -q "^SCAN FAIL chain $$1 " $$name.log || exit 1; \
	done
	@echo "both broken chains caught"

# four-state reset run of the RTL and of the synthesized netlist
XCHECK_DIR = $(BUILD)/xcheck

xcheck: $(BUILD)/synth/synth.v
	mkdir -p $(XCHECK_DIR)
	python3 flow/design_files.py $(DESIGN_JSON) > $(XCHECK_DIR)/rtl.f
	echo $(BUILD)/synth/synth.v > $(XCHECK_DIR)/netlist.f
	tools/run_xcheck.sh $(XCHECK_DIR)/rtl.f $(XCHECK_DIR)/rtl.log
	tools/run_xcheck.sh $(XCHECK_DIR)/netlist.f $(XCHECK_DIR)/netlist.log

# the RTL with the record FIFO's fill level out of reset must fail on rec_valid
xcheck_fault:
	rm -rf $(XCHECK_DIR)/fault
	mkdir -p $(XCHECK_DIR)/fault
	cp -r rtl $(XCHECK_DIR)/fault/rtl
	patch -s -p1 -d $(XCHECK_DIR)/fault < tests/xcheck/records_count_no_reset.patch
	python3 flow/design_files.py $(DESIGN_JSON) | sed 's|^|$(XCHECK_DIR)/fault/|' > $(XCHECK_DIR)/fault/rtl.f
	! tools/run_xcheck.sh $(XCHECK_DIR)/fault/rtl.f $(XCHECK_DIR)/fault/rtl.log
	grep -q '^XCHECK FAIL: .*rec_valid' $(XCHECK_DIR)/fault/rtl.log

# the functional ECO, built in a copy of the project under build/eco whose
# tests/cases also holds the ECO's runs, so that the testbench finds them
ECO_DIR = build/eco
ECO_COPY = rtl tb doc model constraints tests

.PHONY: eco_rtl eco_cases eco_sim eco_base_sim eco_signoff

eco_rtl:
	mkdir -p $(ECO_DIR)
	cd $(ECO_DIR) && rm -rf $(ECO_COPY)
	cp -r rtl tb doc model constraints $(ECO_DIR)/
	patch -s -p1 -d $(ECO_DIR) < eco/kuduro_mcd_eco.patch
	mkdir -p $(ECO_DIR)/tests
	cp -r tests/cases $(ECO_DIR)/tests/cases
	python3 eco/design_json.py design.json eco/runs.txt > $(ECO_DIR)/design.json
	python3 eco/design_json.py design.json eco/runs.txt --prefix $(ECO_DIR) > $(ECO_DIR)/signoff_design.json

eco_cases:
	python3 eco/generate_cases.py

# the ECO's runs, then the base runs on the patched RTL
eco_sim: eco_rtl
	cd $(ECO_DIR) && BENCH_BUILD=bench/eco $(CURDIR)/tools/run_bench.sh both $(CURDIR)/eco/runs.txt

eco_base_sim: eco_rtl
	cd $(ECO_DIR) && BENCH_BUILD=bench/base $(CURDIR)/tools/run_bench.sh both $(CURDIR)/tb/runs.txt

# the functional ECO's layout, a script on the base's routed database
ECO_BUILD ?= build/eco_layout
ECO_BASE ?= $(BUILD)
ECO_TOP ?= kuduro_mcd_eco
# hold margin on the ECO's global routes: the base's routed paths read from 0.097 ns up there
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.5
# the ECO's new nets are estimated on global routes only, so its design rules keep a wider margin
ECO_SLEW_MARGIN ?= 40
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(shell python3 flow/design_files.py $(ECO_DIR)/design.json))

.PHONY: eco_synth eco_start eco_patch eco_route eco_gds eco_equiv eco_signoff_quick

eco_synth: $(ECO_BUILD)/synth/synth.v
eco_start: $(ECO_BUILD)/start/route.odb
eco_patch: $(ECO_BUILD)/patch/patch.tcl
eco_route: $(ECO_BUILD)/route/route.odb
eco_gds: $(ECO_BUILD)/gds/$(ECO_TOP).gds $(ECO_DESIGN)

# the grade's revisions: the ECO's design description with the grade's pixel clock, for sign-off
$(ECO_BUILD)/design.json $(ECO_METAL_BUILD)/design.json: $(ECO_DIR)/signoff_design.json flow/grade_design.py
	mkdir -p $(@D)
	python3 flow/grade_design.py $(ECO_DIR)/signoff_design.json $(PIX_PERIOD_NS) > $@

# the patched RTL through the base's synthesis script
$(ECO_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO_DIR)/design.json $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) -- $(PIX_PERIOD_NS) $(TOP) $(THREADS)

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	printf "%s\n" $(ECO_RTL_FILES) > $(@D)/files.f
	$(SYNTH) $(@D) $(@D)/files.f $(FUNC_SDC) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	grep -E "^(area|wns|tns) " $(@D)/synth.log

# the base's routed database and netlists, copied so that a later base run leaves the start unchanged
$(ECO_BUILD)/start/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO_BASE)/route/route.odb $(ECO_BASE)/route/route.def $(ECO_BASE)/route/route.v $(ECO_BASE)/synth/synth.v

$(ECO_BUILD)/start/route.odb: $(ECO_BUILD)/start/inputs.sha
	mkdir -p $(@D)
	cp $(ECO_BASE)/route/route.odb $(ECO_BASE)/route/route.def $(ECO_BASE)/route/route.v $(@D)/
	cp $(ECO_BASE)/synth/synth.v $(@D)/synth.v

# netlist edits: the changed registers' cones, matched to the base by random simulation
$(ECO_BUILD)/patch/inputs.sha: $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/start/route.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/synth/inputs.sha $(ECO_BUILD)/start/inputs.sha flow/eco_patch.py

$(ECO_BUILD)/patch/patch.tcl: $(ECO_BUILD)/patch/inputs.sha
	mkdir -p $(@D)
	python3 flow/eco_patch.py --base $(ECO_BUILD)/start/synth.v --patched $(ECO_BUILD)/synth/synth.v \
	    --routed $(ECO_BUILD)/start/route.v --near u_linker.s2_left_ok --tcl $@ \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) > $(@D)/patch.log || (tail -5 $(@D)/patch.log; false)
	grep -e "^changed" -e "^copied gates" -e "^new registers" $(@D)/patch.log

# edits, placement of the new cells, repair and incremental routing on the base's routed database
$(ECO_BUILD)/route/inputs.sha: $(ECO_BUILD)/patch/patch.tcl $(RULES_SLOW) $(RULES_FAST) FORCE
	@$(STAMP) $@ $(ECO_BUILD)/patch/inputs.sha flow/eco.tcl flow/read_corners.tcl flow/timing_summary.tcl \
	    flow/layer_resistance.tcl flow/extraction.tcl flow/corner_parasitics.tcl $(ROUTED_REPAIR) $(EXTRACT_RULES) \
	    $(RULES_SLOW) $(RULES_FAST) $(FUNC_SDC) \
	    -- $(PIX_PERIOD_NS) $(ADJUST_METAL2) $(ADJUST_METAL3) $(ADJUST_UPPER) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) \
	    $(ROUTED_SETUP_MARGIN) $(ROUTE_TIME_LIMIT) $(THREADS)

$(ECO_BUILD)/route/route.odb: $(ECO_BUILD)/route/inputs.sha
	mkdir -p $(@D)
	START_DIR=$(ECO_BUILD)/start PATCH=$(ECO_BUILD)/patch/patch.tcl OUT_DIR=$(@D) SDC=$(FUNC_SDC) \
	    ADJUST_METAL2=$(ADJUST_METAL2) ADJUST_METAL3=$(ADJUST_METAL3) ADJUST_UPPER=$(ADJUST_UPPER) \
	    SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	    ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	    $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; rm -f $@; false)
	grep -e "^summary" -e "^eco " $(@D)/eco.log

$(ECO_BUILD)/gds/$(ECO_TOP).gds: $(ECO_BUILD)/route/route.odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd routed=$(ECO_BUILD)/route/route.def -rd out=$@ -rd top=$(TOP) \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; rm -f $@; false)
	tail -1 $(@D)/gds.log

# a fresh global route of the ECO revision's final placement, from its routed database
eco_grt_check: $(ECO_BUILD)/route/route.odb
	$(call grt_check_run,$(ECO_BUILD)/route/route.odb,$(ECO_BUILD)/grt_check)

# the ECO's timing, electrical, routing, frozen and equivalence checks
# the ECO revision from the base's routed layout, then its whole sign-off
eco_signoff:
	rm -rf $(ECO_BUILD)
	$(MAKE) eco_rtl
	$(MAKE) eco_gds ECO_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE)
	signoff run signoff/kuduro_mcd_eco.toml -D build=$(ECO_BUILD) -D start=$(ECO_BUILD)/start

# the ECO's scan chains, traced from its routed netlist, shifted through in four states; the base's chain
# list on the ECO's netlist must fail on the chains that took its new flops
.PHONY: eco_scan_sim eco_scan_sim_fault eco_xcheck
eco_scan_sim: $(ECO_BUILD)/route/route.odb
	mkdir -p $(ECO_BUILD)/scan
	python3 flow/scan_chain_list.py --netlist $(ECO_BUILD)/route/route.v --reference $(ECO_BASE)/place/scan_chains.txt \
	    --out $(ECO_BUILD)/scan/scan_chains.txt
	tools/run_scan.sh $(ECO_BUILD)/route/route.v $(ECO_BUILD)/scan/scan_chains.txt $(ECO_BUILD)/scan/good.log

eco_scan_sim_fault: eco_scan_sim
	! tools/run_scan.sh $(ECO_BUILD)/route/route.v $(ECO_BASE)/place/scan_chains.txt $(ECO_BUILD)/scan/base_list.log
	cmp -s $(ECO_BASE)/place/scan_chains.txt $(ECO_BUILD)/scan/scan_chains.txt && exit 1; \
	for chain in $$(diff $(ECO_BASE)/place/scan_chains.txt $(ECO_BUILD)/scan/scan_chains.txt | sed -n 's/^> \([0-9]*\) .*/\1/p'); do \
	    grep -q "^SCAN FAIL chain $$chain " $(ECO_BUILD)/scan/base_list.log || exit 1; \
	done
	test "$$(grep -c '^SCAN FAIL chain' $(ECO_BUILD)/scan/base_list.log)" = \
	    "$$(diff $(ECO_BASE)/place/scan_chains.txt $(ECO_BUILD)/scan/scan_chains.txt | grep -c '^>')"
	@echo "the base's chain list fails on each lengthened chain alone"

# four-state reset run of the patched RTL and of the ECO's synthesized netlist, to which its routed netlist
# is proved equal
eco_xcheck: $(ECO_BUILD)/synth/synth.v
	mkdir -p $(ECO_BUILD)/xcheck
	printf "%s\n" $(ECO_RTL_FILES) > $(ECO_BUILD)/xcheck/rtl.f
	echo $(ECO_BUILD)/synth/synth.v > $(ECO_BUILD)/xcheck/netlist.f
	tools/run_xcheck.sh $(ECO_BUILD)/xcheck/rtl.f $(ECO_BUILD)/xcheck/rtl.log
	tools/run_xcheck.sh $(ECO_BUILD)/xcheck/netlist.f $(ECO_BUILD)/xcheck/netlist.log

eco_signoff_quick: $(ECO_BUILD)/gds/$(ECO_TOP).gds
	signoff run signoff/kuduro_mcd_eco.toml --only frozen,equiv,slack,electrical,routing --out build/eco_signoff_quick -j $(THREADS)

# the metal-only revision: the ECO's change on the base's routed database, made of the base's spare cells with
# only connections changed, and routed again on the touched nets alone below Metal5
ECO_METAL_BUILD ?= build/eco_metal
ECO_METAL_BASE ?= $(BUILD)
ECO_METAL_TOP ?= kuduro_mcd_eco_metal
# LINK_TWO_BIN's flop stands by the upper neighbours' stage 2 registers, whose qualification it feeds
ECO_METAL_NEAR ?= u_regs.link_two_bin_q=u_linker.s2_up_ok
# the stage 2 registers end the loop's failing paths of the metal-only run record, so the change's cone into them
# takes the strong spare buffers first
ECO_METAL_CRITICAL ?= u_linker.s2_*

.PHONY: eco_metal_start eco_metal_patch eco_metal_route eco_metal_gds eco_metal_signoff

eco_metal_start: $(ECO_METAL_BUILD)/start/route.odb
eco_metal_patch: $(ECO_METAL_BUILD)/patch/patch.tcl
eco_metal_route: $(ECO_METAL_BUILD)/route/route.odb
eco_metal_gds: $(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds $(ECO_METAL_DESIGN)

# the base's routed layout and netlists, and the patched RTL's synthesized netlist, which the revision shares
# with the ECO revision
$(ECO_METAL_BUILD)/start/inputs.sha: $(ECO_BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $(ECO_METAL_BASE)/route/route.odb $(ECO_METAL_BASE)/route/route.def $(ECO_METAL_BASE)/route/route.v \
	    $(ECO_METAL_BASE)/synth/synth.v $(ECO_BUILD)/synth/synth.v

$(ECO_METAL_BUILD)/start/route.odb: $(ECO_METAL_BUILD)/start/inputs.sha
	mkdir -p $(@D) $(ECO_METAL_BUILD)/synth
	cp $(ECO_METAL_BASE)/route/route.odb $(ECO_METAL_BASE)/route/route.def $(ECO_METAL_BASE)/route/route.v $(@D)/
	cp $(ECO_METAL_BASE)/synth/synth.v $(@D)/synth.v
	rm -rf $(ECO_METAL_BUILD)/synth/stages
	cp -r $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/synth/stages $(ECO_METAL_BUILD)/synth/

# connection edits: the changed registers' cones as spare gates, and the new registers on spare flops
$(ECO_METAL_BUILD)/patch/inputs.sha: $(ECO_METAL_BUILD)/start/route.odb FORCE
	@$(STAMP) $@ $(ECO_METAL_BUILD)/start/inputs.sha flow/eco_metal_patch.py flow/eco_patch.py flow/net_shapes.py \
	    flow/wiring_diff.py -- $(ECO_METAL_NEAR) $(ECO_METAL_CRITICAL) $(ECO_METAL_ARGS)

$(ECO_METAL_BUILD)/patch/patch.tcl: $(ECO_METAL_BUILD)/patch/inputs.sha
	mkdir -p $(@D)
	python3 flow/eco_metal_patch.py --base $(ECO_METAL_BUILD)/start/synth.v --patched $(ECO_METAL_BUILD)/synth/synth.v \
	    $(foreach entry,$(ECO_METAL_NEAR),--near $(entry)) $(foreach entry,$(ECO_METAL_CRITICAL),--critical '$(entry)') \
	    $(ECO_METAL_ARGS) \
	    --routed $(ECO_METAL_BUILD)/start/route.v --def $(ECO_METAL_BUILD)/start/route.def --tcl $@ \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	    > $(@D)/patch.log || (tail -5 $(@D)/patch.log; false)
	grep -e "^changed" -e "^new registers" -e "^summary" $(@D)/patch.log

# edits and the edited DEF, the kept nets cut back, the held route in a scratch session, the splice, then the
# database and netlist; every touched net must reach all its pins, and wiring_diff fails the run if any other
# net's wiring, a kept net's old wire, the special nets or Via4 and above changed
ECO_METAL_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)
ECO_METAL_FROZEN = Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2

$(ECO_METAL_BUILD)/route/inputs.sha: $(ECO_METAL_BUILD)/patch/patch.tcl $(RULES_SLOW) $(RULES_FAST) FORCE
	@$(STAMP) $@ $(ECO_METAL_BUILD)/patch/inputs.sha flow/eco_metal_route.tcl flow/read_corners.tcl \
	    flow/net_shapes.py flow/held_wiring.py flow/wiring_diff.py flow/extraction.tcl flow/layer_resistance.tcl \
	    flow/corner_parasitics.tcl flow/timing_summary.tcl $(EXTRACT_RULES) $(RULES_SLOW) $(RULES_FAST) $(FUNC_SDC) \
	    -- $(PIX_PERIOD_NS) $(THREADS)

$(ECO_METAL_BUILD)/route/route.odb: $(ECO_METAL_BUILD)/route/inputs.sha
	mkdir -p $(@D)
	rm -f $@
	START_DIR=$(ECO_METAL_BUILD)/start EDITS=$(ECO_METAL_BUILD)/patch/patch.tcl OUT_DIR=$(@D) ECO_STEP=patch \
	    $(PNR) flow/eco_metal_route.tcl > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; false)
	python3 flow/net_shapes.py trim --base $(ECO_METAL_BUILD)/start/route.def --edited $(@D)/edited.def \
	    --nets $(@D)/kept_nets.txt --frozen $(ECO_METAL_FROZEN) --lef $(ECO_METAL_LEF) --out $(@D)/patched.def \
	    --branches $(@D)/branches.txt > $(@D)/trim.log || (tail -20 $(@D)/trim.log; false)
	OUT_DIR=$(@D) ECO_STEP=route $(PNR) flow/eco_metal_route.tcl > $(@D)/held_route.log 2>&1 \
	    || (tail -20 $(@D)/held_route.log; false)
	python3 flow/held_wiring.py --patched $(@D)/patched.def --held $(@D)/held.def --nets $(@D)/touched_nets.txt \
	    --kept $(@D)/kept_nets.txt --branches $(@D)/branches.txt --lef $(ECO_METAL_LEF) --out $(@D)/route.def
	OUT_DIR=$(@D) SDC=$(FUNC_SDC) ECO_STEP=write $(PNR) flow/eco_metal_route.tcl > $(@D)/write.log 2>&1 \
	    || (tail -20 $(@D)/write.log; rm -f $@; false)
	python3 flow/net_shapes.py opens --routed $(@D)/route.def --nets $(@D)/touched_nets.txt --lef $(ECO_METAL_LEF) \
	    > $(@D)/opens.txt || (tail -20 $(@D)/opens.txt; rm -f $@; false)
	python3 flow/wiring_diff.py $(ECO_METAL_BUILD)/start/route.def $(@D)/route.def --allowed $(@D)/touched_nets.txt \
	    --kept $(@D)/kept_nets.txt --frozen $(ECO_METAL_FROZEN) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    > $(@D)/wiring_diff.txt || (tail -20 $(@D)/wiring_diff.txt; rm -f $@; false)
	tail -q -n 1 $(@D)/opens.txt $(@D)/wiring_diff.txt
	grep -e "^eco_metal" -e "^summary" -e "^net_shapes" $(@D)/*.log

$(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds: $(ECO_METAL_BUILD)/route/route.odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd routed=$(ECO_METAL_BUILD)/route/route.def -rd out=$@ -rd top=$(TOP) \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; rm -f $@; false)
	tail -1 $(@D)/gds.log

# the change's spares and rerouted nets over the base's spare cells and macros
ECO_METAL_PICTURE ?= $(ECO_METAL_BUILD)/change.png
.PHONY: eco_metal_picture
eco_metal_picture: $(ECO_METAL_BUILD)/route/route.odb flow/spares_picture.py
	python3 flow/spares_picture.py --def $(ECO_METAL_BUILD)/route/route.def --out $(ECO_METAL_PICTURE) \
	    --used $(ECO_METAL_BUILD)/patch/patch.log --nets $(ECO_METAL_BUILD)/route/touched_nets.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

# the layers on which the revision's GDS differs from the base's; only Metal2 to Metal4 and Via1 to Via3 may, as the
# revision's goal allows
.PHONY: eco_metal_masks
eco_metal_masks: $(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds
	python3 flow/mask_diff.py $(ECO_METAL_BASE)/gds/$(TOP).gds $(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds \
	    --map $(PLATFORM_DIR)/sg13g2.map --allowed Via1 Metal2 Via2 Metal3 Via3 Metal4 \
	    > $(ECO_METAL_BUILD)/gds/mask_diff.txt || (cat $(ECO_METAL_BUILD)/gds/mask_diff.txt; false)
	cat $(ECO_METAL_BUILD)/gds/mask_diff.txt

# the all-layer revision, whose new cells change Metal1 and the front-end layers, must fail the masks check
.PHONY: eco_metal_masks_fault
eco_metal_masks_fault: $(ECO_BUILD)/gds/$(ECO_TOP).gds
	! python3 flow/mask_diff.py $(ECO_METAL_BASE)/gds/$(TOP).gds $(ECO_BUILD)/gds/$(ECO_TOP).gds \
	    --map $(PLATFORM_DIR)/sg13g2.map --allowed Via1 Metal2 Via2 Metal3 Via3 Metal4 > $(ECO_BUILD)/gds/mask_fault.txt
	grep "^Metal1 .*: changed" $(ECO_BUILD)/gds/mask_fault.txt

eco_metal_signoff:
	rm -rf $(ECO_METAL_BUILD)
	$(MAKE) eco_rtl
	$(MAKE) eco_metal_gds ECO_METAL_BUILD=$(ECO_METAL_BUILD) ECO_METAL_BASE=$(ECO_METAL_BASE)
	signoff run signoff/kuduro_mcd_eco_metal.toml -D build=$(ECO_METAL_BUILD) -D start=$(ECO_METAL_BUILD)/start

eco_metal_signoff_quick: $(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds
	signoff run signoff/kuduro_mcd_eco_metal.toml -D build=$(ECO_METAL_BUILD) -D start=$(ECO_METAL_BUILD)/start \
	    --only frozen,equiv,slack,electrical,routing,clocks --out build/eco_metal_signoff_quick -j $(THREADS)

# the project's checks of the metal-only revision, as of the ECO revision
.PHONY: eco_metal_equiv eco_metal_scan_sim eco_metal_xcheck eco_metal_views eco_metal_check_views eco_metal_antenna \
    eco_metal_signoff_quick

# equivalence with the patched RTL, through the ECO's synthesized netlist
eco_metal_equiv: $(ECO_METAL_BUILD)/route/route.odb
	rm -rf $(ECO_METAL_BUILD)/equiv
	mkdir -p $(ECO_METAL_BUILD)/equiv/in
	cp $(ECO_METAL_BUILD)/synth/synth.v $(ECO_METAL_BUILD)/equiv/in/synth.v
	cp -r $(ECO_METAL_BUILD)/synth/stages $(ECO_METAL_BUILD)/equiv/in/stages
	python3 flow/name_spares.py --log $(ECO_METAL_BUILD)/patch/patch.log --netlist $(ECO_METAL_BUILD)/route/route.v \
	    --out $(ECO_METAL_BUILD)/equiv/in/routed.v
	$(ECO_EQUIV) $(ECO_METAL_BUILD)/equiv $(TOP) $(ECO_RTL_FILES)

# chains traced from the routed netlist are the base's, since the spare flops were stitched in the base
eco_metal_scan_sim: $(ECO_METAL_BUILD)/route/route.odb
	mkdir -p $(ECO_METAL_BUILD)/scan
	python3 flow/scan_chain_list.py --netlist $(ECO_METAL_BUILD)/route/route.v --reference $(ECO_METAL_BASE)/place/scan_chains.txt \
	    --out $(ECO_METAL_BUILD)/scan/scan_chains.txt
	cmp $(ECO_METAL_BUILD)/scan/scan_chains.txt $(ECO_METAL_BASE)/place/scan_chains.txt
	tools/run_scan.sh $(ECO_METAL_BUILD)/route/route.v $(ECO_METAL_BUILD)/scan/scan_chains.txt $(ECO_METAL_BUILD)/scan/good.log

# four-state reset run of the patched RTL and of the synthesized netlist that the revision shares with the ECO
# revision, to which its routed netlist is proved equal; the routed netlist's scan outputs are the chains' last
# registers, some of which have no reset, so a four-state run of it reads them unknown
eco_metal_xcheck: $(ECO_METAL_BUILD)/route/route.odb
	mkdir -p $(ECO_METAL_BUILD)/xcheck
	printf "%s\n" $(ECO_RTL_FILES) > $(ECO_METAL_BUILD)/xcheck/rtl.f
	echo $(ECO_METAL_BUILD)/synth/synth.v > $(ECO_METAL_BUILD)/xcheck/netlist.f
	tools/run_xcheck.sh $(ECO_METAL_BUILD)/xcheck/rtl.f $(ECO_METAL_BUILD)/xcheck/rtl.log
	tools/run_xcheck.sh $(ECO_METAL_BUILD)/xcheck/netlist.f $(ECO_METAL_BUILD)/xcheck/netlist.log

# the stricter antenna deck on the revision's GDS
eco_metal_antenna: $(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds
	$(MAKE) antenna_strict ANTENNA_GDS=$(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds ANTENNA_OUT=$(ECO_METAL_BUILD)/antenna


# hand-off views, their check against flat timing, and the integration figures
include flow/views.mk
include flow/integration.mk
include flow/correlation.mk
include flow/eco_equiv.mk
include flow/antenna.mk
include flow/xcheck.mk
include tests/linker_loop/linker_loop.mk

# each level's sign-off and checks, defined once every build folder above and in the includes is set
$(eval $(call signoff_level_rule,kuduro_mcd,signoff/kuduro_mcd.toml -D build=$(BUILD),\
    scan_sim xcheck xcheck_routed equiv views check_views grt_check clock_figures BUILD=$(BUILD)))
$(eval $(call signoff_level_rule,kuduro_mcd_eco,\
    signoff/kuduro_mcd_eco.toml -D build=$(ECO_BUILD) -D start=$(ECO_BUILD)/start,\
    eco_equiv eco_scan_sim eco_xcheck eco_xcheck_routed eco_views eco_check_views eco_grt_check eco_clock_figures \
    ECO_BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)))
$(eval $(call signoff_level_rule,kuduro_mcd_eco_metal,\
    signoff/kuduro_mcd_eco_metal.toml -D build=$(ECO_METAL_BUILD) -D start=$(ECO_METAL_BUILD)/start,\
    eco_metal_equiv eco_metal_scan_sim eco_metal_xcheck eco_metal_xcheck_routed eco_metal_xcheck_routed_fault \
    eco_metal_views eco_metal_check_views eco_metal_masks eco_metal_clock_figures \
    ECO_METAL_BUILD=$(ECO_METAL_BUILD) ECO_METAL_BASE=$(BUILD) ECO_BUILD=$(ECO_BUILD)))
$(eval $(call signoff_level_rule,kuduro_mcd_135,\
    signoff/kuduro_mcd_135.toml -D build=$(GRADE_BUILD) -D base=$(BUILD),\
    scan_sim xcheck xcheck_routed equiv views check_views grt_check clock_figures GRADE=135 BUILD=$(GRADE_BUILD)))
$(eval $(call signoff_level_rule,kuduro_mcd_135_eco,\
    signoff/kuduro_mcd_135_eco.toml -D build=$(GRADE_ECO_BUILD) -D start=$(GRADE_ECO_BUILD)/start,\
    eco_equiv eco_scan_sim eco_xcheck eco_xcheck_routed eco_views eco_check_views eco_grt_check eco_clock_figures \
    GRADE=135 BUILD=$(GRADE_BUILD) ECO_BUILD=$(GRADE_ECO_BUILD) ECO_BASE=$(GRADE_BUILD)))
$(eval $(call signoff_level_rule,kuduro_mcd_135_eco_metal,\
    signoff/kuduro_mcd_135_eco_metal.toml -D build=$(GRADE_ECO_METAL_BUILD) -D start=$(GRADE_ECO_METAL_BUILD)/start,\
    eco_metal_equiv eco_metal_scan_sim eco_metal_xcheck eco_metal_xcheck_routed eco_metal_xcheck_routed_fault \
    eco_metal_views eco_metal_check_views eco_metal_masks eco_metal_clock_figures \
    GRADE=135 BUILD=$(GRADE_BUILD) ECO_METAL_BUILD=$(GRADE_ECO_METAL_BUILD) ECO_METAL_BASE=$(GRADE_BUILD) \
    ECO_BUILD=$(GRADE_ECO_BUILD)))
$(eval $(call signoff_level_rule,kuduro_mcd_4096,signoff/kuduro_mcd_4096.toml -D build=$(WIDE_BUILD),\
    scan_sim xcheck xcheck_routed equiv views check_views grt_check clock_figures LINE=4096 BUILD=$(WIDE_BUILD)))
