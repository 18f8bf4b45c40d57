# four-state reset run of each level's routed netlist, with its scan, clock gates, hold buffers and spare flops,
# in functional mode; the 135 MHz grade runs xcheck_routed with its own BUILD
.PHONY: xcheck_routed eco_xcheck_routed eco_metal_xcheck_routed eco_metal_xcheck_routed_fault

# Every scan chain ends on a register without reset (RESET_B on a tie cell), whose value scan_out carries in
# functional mode, so scan_out is left out of the routed runs. The bench reports each bit's unknown samples.
XCHECK_LEFT_OUT = scan_out

# The routed netlist is taken as it stands: a missing one stops the target rather than starting a route. Its
# fill and tie cells need nothing, since the kit's cell models cover them.
define xcheck_routed_run
	mkdir -p $(2)
	printf "%s\n" +left_out=$(XCHECK_LEFT_OUT) $(1) > $(2)/routed.f
	tools/run_xcheck.sh $(2)/routed.f $(2)/routed.log
endef

xcheck_routed: $(BUILD)/route/route.v
	$(call xcheck_routed_run,$<,$(BUILD)/xcheck)

eco_xcheck_routed: $(ECO_BUILD)/route/route.v
	$(call xcheck_routed_run,$<,$(ECO_BUILD)/xcheck)

eco_metal_xcheck_routed: $(ECO_METAL_BUILD)/route/route.v
	$(call xcheck_routed_run,$<,$(ECO_METAL_BUILD)/xcheck)

# the metal-only netlist with the spare flop that holds LINK_TWO_BIN on a reset tied inactive must fail on its
# read-back of CONTROL, bit 0 unknown
XCHECK_FAULT_DIR = $(ECO_METAL_BUILD)/xcheck/routed_fault

eco_metal_xcheck_routed_fault: eco_metal_xcheck_routed $(ECO_METAL_BUILD)/patch/patch.log
	rm -rf $(XCHECK_FAULT_DIR)
	mkdir -p $(XCHECK_FAULT_DIR)
	python3 tests/xcheck/tie_spare_reset.py --log $(ECO_METAL_BUILD)/patch/patch.log \
	    --netlist $(ECO_METAL_BUILD)/route/route.v --register u_regs.link_two_bin_q --out $(XCHECK_FAULT_DIR)/route.v
	printf "%s\n" +left_out=$(XCHECK_LEFT_OUT) $(XCHECK_FAULT_DIR)/route.v > $(XCHECK_FAULT_DIR)/routed.f
	! tools/run_xcheck.sh $(XCHECK_FAULT_DIR)/routed.f $(XCHECK_FAULT_DIR)/routed.log
	grep -q '^XCHECK FAIL: CONTROL read 0x000[xX]$$' $(XCHECK_FAULT_DIR)/routed.log
	@echo "the tied-off LINK_TWO_BIN flop reads unknown"
