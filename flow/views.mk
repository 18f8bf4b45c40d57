.PHONY: views eco_views eco_metal_views check_views eco_check_views eco_metal_check_views check_views_fault

# corner, cell Liberty and SRAM Liberty of each view
# The SRAMs' fast view is characterised at -55 C, against the cells' -40 C.
VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
    fast:fast_1p32V_m40C:fast_1p32V_m55C

# extraction rules and options, one rules file a corner
EXTRACT_RULES_slow ?= $(RULES_SLOW)
EXTRACT_RULES_typ ?= $(EXTRACT_RULES)
EXTRACT_RULES_fast ?= $(RULES_FAST)
EXTRACT_ARGS ?=

# ports held to flat timing, a few of each interface
VIEW_CHECK_PORTS = pix_valid pix_sof pix_eof pix_data[0] pix_data[15] \
    mask_valid mask_bit mask_sof mask_label[0] mask_label[8] \
    rec_ready rec_valid rec_data[0] rec_data[63] \
    reg_req reg_write reg_addr[0] reg_wdata[15] reg_ack reg_rdata[0] reg_rdata[15]

# a register that only the ECO revision has
ECO_REGISTER = u_regs.link_two_bin_q

view_field = $(word $(2),$(subst :, ,$(1)))

# views of one routed build: $(1) build, $(2) file name, $(3) GDS
define write_views
rm -rf $(1)/views
mkdir -p $(1)/views/logs
{ echo "set ::PIX_PERIOD_NS $(PIX_PERIOD_NS)"; grep -v "^set_driving_cell" $(FUNC_SDC); } > $(1)/views/logs/timing.sdc
$(foreach entry,$(VIEW_CORNERS),\
    CORNER=$(call view_field,$(entry),1) CELL_CORNER=$(call view_field,$(entry),2) \
    SRAM_CORNER=$(call view_field,$(entry),3) ABSTRACT=$(if $(filter slow,$(call view_field,$(entry),1)),1,0) \
    EXTRACT_RULES=$(EXTRACT_RULES_$(call view_field,$(entry),1)) EXTRACT_ARGS="$(EXTRACT_ARGS)" \
    VIEW_NAME=$(2) IN_DIR=$(1)/route OUT_DIR=$(1)/views SDC=$(1)/views/logs/timing.sdc \
    $(PNR) flow/views.tcl > $(1)/views/logs/$(call view_field,$(entry),1).log 2>&1 \
    || { tail -20 $(1)/views/logs/$(call view_field,$(entry),1).log; exit 1; };)
cp $(3) $(1)/views/$(2).gds
cp $(1)/route/route.odb $(1)/views/$(2).odb
cp $(1)/route/route.def $(1)/views/$(2).def
cp $(1)/route/route.v $(1)/views/$(2).v
{ echo "set ::PIX_PERIOD_NS $(PIX_PERIOD_NS)"; cat $(FUNC_SDC); } > $(1)/views/$(2)_func.sdc
{ echo "set ::PIX_PERIOD_NS $(PIX_PERIOD_NS)"; cat $(SHIFT_SDC); } > $(1)/views/$(2)_shift.sdc
printf "%s\n" "Hand-off views of $(2), written from $(1) at commit $$(git describe --always --dirty)." \
    "The module, the LEF macro, the Liberty cell and the GDS top cell are named $(TOP) in every revision." \
    > $(1)/views/README
ls -l $(1)/views
endef

# flat timing of the chosen ports at each corner, then the comparison with the Liberty views
# $(1) build, $(2) file name, $(3) options of the comparison
define check_views_run
rm -rf $(1)/check_views
mkdir -p $(1)/check_views
test -f $(1)/views/$(2)_func.sdc
grep -v "^set_driving_cell" $(1)/views/$(2)_func.sdc > $(1)/check_views/flat.sdc
$(foreach entry,$(VIEW_CORNERS),\
    CORNER=$(call view_field,$(entry),1) CELL_CORNER=$(call view_field,$(entry),2) \
    SRAM_CORNER=$(call view_field,$(entry),3) VIEW_NAME=$(2) VIEWS_DIR=$(1)/views \
    SDC=$(1)/check_views/flat.sdc PORTS="$(VIEW_CHECK_PORTS)" \
    OUT=$(1)/check_views/$(call view_field,$(entry),1).txt \
    $(PNR) flow/check_views.tcl > $(1)/check_views/$(call view_field,$(entry),1).log 2>&1 \
    || { tail -20 $(1)/check_views/$(call view_field,$(entry),1).log; exit 1; };)
python3 flow/check_views.py --views $(1)/views --name $(2) --cell $(TOP) --flat $(1)/check_views \
    --sdc $(1)/check_views/flat.sdc --corners $(foreach entry,$(VIEW_CORNERS),$(call view_field,$(entry),1)) \
    --ports $(VIEW_CHECK_PORTS) $(3) > $(1)/check_views/report.txt; status=$$?; cat $(1)/check_views/report.txt; exit $$status
endef

views: $(BUILD)/gds/$(TOP).gds flow/views.tcl $(RULES_SLOW) $(RULES_FAST)
	$(call write_views,$(BUILD),$(TOP),$(BUILD)/gds/$(TOP).gds)

eco_views: $(ECO_BUILD)/gds/$(ECO_TOP).gds flow/views.tcl $(RULES_SLOW) $(RULES_FAST)
	$(call write_views,$(ECO_BUILD),$(ECO_TOP),$(ECO_BUILD)/gds/$(ECO_TOP).gds)

check_views:
	$(call check_views_run,$(BUILD),$(TOP),--absent $(ECO_REGISTER))

eco_check_views:
	$(call check_views_run,$(ECO_BUILD),$(ECO_TOP),--present $(ECO_REGISTER))

eco_metal_views: $(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds flow/views.tcl $(RULES_SLOW) $(RULES_FAST)
	$(call write_views,$(ECO_METAL_BUILD),$(ECO_METAL_TOP),$(ECO_METAL_BUILD)/gds/$(ECO_METAL_TOP).gds)

# the metal-only revision's new registers are spare flops of the base, so its views are told apart by the first
# net that its edits create
eco_metal_check_views:
	$(call check_views_run,$(ECO_METAL_BUILD),$(ECO_METAL_TOP),--present \
	    $$(sed -n 's/^net_at {\(spare_[^}]*\)} \([A-Z]*\)$$/eco_\1_\2/p' $(ECO_METAL_BUILD)/patch/patch.tcl | head -1))

# one setup arc of the slow view made 10% optimistic must fail the comparison on that arc
check_views_fault:
	rm -rf $(BUILD)/check_views/fault
	mkdir -p $(BUILD)/check_views/fault
	python3 tests/views/scale_arc.py --liberty $(BUILD)/views/$(TOP)_slow.lib --pin pix_valid \
	    --timing-type setup_rising --scale 0.9 --out $(BUILD)/check_views/fault/$(TOP)_slow.lib
	! python3 flow/check_views.py --views $(BUILD)/views --name $(TOP) --cell $(TOP) --flat $(BUILD)/check_views \
	    --sdc $(BUILD)/check_views/flat.sdc --corners slow --ports pix_valid \
	    --liberty slow=$(BUILD)/check_views/fault/$(TOP)_slow.lib > $(BUILD)/check_views/fault/report.txt
	grep "^MISMATCH slow pix_valid setup" $(BUILD)/check_views/fault/report.txt
	@echo "scaled arc caught"
