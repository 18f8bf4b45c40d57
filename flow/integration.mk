# integration figures of a routed layout: pins by edge, clock insertion delay and port timing
INTEGRATION_BUILD ?= $(BUILD)
INTEGRATION_OUT ?= $(INTEGRATION_BUILD)/integration
INTEGRATION_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: integration_figures integration_pins integration_timing

integration_figures: integration_pins integration_timing

integration_pins: $(INTEGRATION_BUILD)/route/route.def flow/pin_table.py
	mkdir -p $(INTEGRATION_OUT)
	python3 flow/pin_table.py $< | tee $(INTEGRATION_OUT)/pins.rst

# one corner a session; functional ports and the tree in func mode, scan ports in shift mode
integration_timing: $(INTEGRATION_BUILD)/route/route.odb $(INTEGRATION_BUILD)/route/route.spef flow/insertion_delay.tcl
	mkdir -p $(INTEGRATION_OUT)
	for entry in $(INTEGRATION_CORNERS); do \
	    set -- $$(echo $$entry | tr : " "); \
	    for mode in func shift; do \
	        if test $$mode = func; then groups="pix_* mask_* rec_* reg_*"; sdc=$(FUNC_SDC); insertion=1; \
	        else groups="scan_*"; sdc=$(SHIFT_SDC); insertion=0; fi; \
	        log=$(INTEGRATION_OUT)/timing_$${1}_$$mode.log; \
	        CORNER=$$1 CELL_CORNER=$$2 SRAM_CORNER=$$3 MODE=$$mode SDC=$$sdc PORT_GROUPS="$$groups" \
	        INSERTION=$$insertion IN_ODB=$(INTEGRATION_BUILD)/route/route.odb \
	        IN_SPEF=$(INTEGRATION_BUILD)/route/route.spef THREADS=$(THREADS) \
	        $(PNR) flow/insertion_delay.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        sed -n '/^ports, /,$$p' $$log; \
	    done; \
	done
