DESIGN_JSON ?= design.json
BUILD ?= build/kuduro_mcd
THREADS ?= 8
TOP ?= kuduro_mcd
PLACE_DENSITY ?= 0.60
UTILIZATION ?= 0.56

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
FUNC_SDC = constraints/kuduro_mcd_func.sdc
SHIFT_SDC = constraints/kuduro_mcd_shift.sdc

include tools/tools.mk

export PLATFORM_DIR SRAM_DIR THREADS TOP
STAMP = python3 flow/stamp.py
RTL_FILES = $(shell python3 flow/design_files.py $(DESIGN_JSON))

.PHONY: synth floorplan place equiv check_floorplan check_floorplan_case early versions FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) -- $(TOP) $(THREADS)

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	python3 flow/design_files.py $(DESIGN_JSON) > $(@D)/files.f
	$(SYNTH) $(@D) $(@D)/files.f $(FUNC_SDC) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	grep -E "^(area|wns|tns) " $(@D)/synth.log

# floorplan, pins, grid and scan flops
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/inputs.sha flow/floorplan.py flow/floorplan.tcl flow/read_design.tcl \
	    flow/scan_swap.tcl flow/tracks.tcl flow/pdn.tcl $(FUNC_SDC) -- $(UTILIZATION) $(THREADS)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	mkdir -p $(@D)
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --utilization $(UTILIZATION) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	    --tcl $(@D)/plan.tcl --json $(@D)/plan.json | tee $(@D)/plan.log
	NETLIST=$(BUILD)/synth/synth.v PLAN=$(@D)/plan.tcl OUT_DIR=$(@D) \
	    $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -30 $(@D)/floorplan.log; false)

# global placement, scan chains, placement repair
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan/inputs.sha flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) -- $(PLACE_DENSITY) $(THREADS)

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/floorplan OUT_DIR=$(@D) SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	    $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; false)
	python3 flow/place_report.py $(@D)/place.log

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/place/placed.odb
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	cp $(BUILD)/place/placed.v $(BUILD)/equiv/in/netlist.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	$(EQUIV_REFERENCE) --top $(TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	    -o $(BUILD)/equiv/in/reference.v $(RTL_FILES) > $(BUILD)/equiv/reference.log 2>&1
	$(EQUIV_JOB) $(BUILD)/equiv $(TOP)
	cd $(realpath $(BUILD))/equiv && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/place/placed.odb
	python3 flow/check_floorplan.py --def $(BUILD)/place/placed.def --plan $(BUILD)/floorplan/plan.json \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

# the check must fail on a layout with a rotated macro
check_floorplan_case:
	! python3 flow/check_floorplan.py --def tests/cases/floorplan_rotated_macro.def \
	    --plan tests/cases/floorplan_rotated_macro.json --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

# sign-off's early checks on the placed DEF
early: $(BUILD)/place/placed.odb
	signoff run signoff/kuduro_mcd.toml --early $(BUILD)/place/placed.def --out $(BUILD)/signoff_early

versions:
	$(TOOL_VERSIONS)

FORCE:
