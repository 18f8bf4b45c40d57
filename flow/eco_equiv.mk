# equivalence of the ECO's routed netlist with the patched RTL, in two proofs that chain through the
# ECO's synthesized netlist: that netlist against the RTL, then the routed one against it register by register
ECO_DIR ?= build/eco
ECO_BUILD ?= build/eco_layout
ECO_RTL_FILES ?= $(addprefix $(ECO_DIR)/,$(shell python3 flow/design_files.py $(ECO_DIR)/design.json))
ECO_EQUIV_THREADS ?= 4
ECO_EQUIV = THREADS=$(ECO_EQUIV_THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV) python3 tools/eco_equiv.py

.PHONY: eco_equiv eco_equiv_fault

# synthesized netlist and its stages
define eco_equiv_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(ECO_BUILD)/synth/synth.v $(1)/in/synth.v
	cp -r $(ECO_BUILD)/synth/stages $(1)/in/stages
endef

eco_equiv: $(ECO_BUILD)/route/route.odb
	$(call eco_equiv_inputs,$(ECO_BUILD)/equiv)
	cp $(ECO_BUILD)/route/route.v $(ECO_BUILD)/equiv/in/routed.v
	$(ECO_EQUIV) $(ECO_BUILD)/equiv $(TOP) $(ECO_RTL_FILES)

# one gate that the ECO added, swapped for its dual, must fail the routed proof and be named a suspect,
# while the synthesized netlist still passes
eco_equiv_fault: $(ECO_BUILD)/route/route.odb
	$(call eco_equiv_inputs,$(ECO_BUILD)/equiv_fault)
	python3 tests/eco_equiv/swap_gate.py --routed $(ECO_BUILD)/route/route.v --start $(ECO_BUILD)/start/route.v \
	    --out $(ECO_BUILD)/equiv_fault/in/routed.v > $(ECO_BUILD)/equiv_fault/swapped.txt
	cat $(ECO_BUILD)/equiv_fault/swapped.txt
	$(ECO_EQUIV) $(ECO_BUILD)/equiv_fault $(TOP) $(ECO_RTL_FILES) > $(ECO_BUILD)/equiv_fault/summary.txt; \
	    status=$$?; cat $(ECO_BUILD)/equiv_fault/summary.txt; test $$status = 1 -o $$status = 2
	grep -q "^eco_equiv synth: exit 0," $(ECO_BUILD)/equiv_fault/summary.txt
	grep -q -e "^eco_equiv route: exit 1," -e "^eco_equiv route: exit 2," $(ECO_BUILD)/equiv_fault/summary.txt
	grep -qxF "eco_equiv route: suspect $$(cut -d' ' -f2 $(ECO_BUILD)/equiv_fault/swapped.txt)" \
	    $(ECO_BUILD)/equiv_fault/summary.txt
	@echo "swapped gate caught"
