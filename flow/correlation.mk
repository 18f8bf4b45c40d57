# endpoint slacks of the routed layout against sign-off's timing reports
.PHONY: correlation correlation_fault

# routed build and the sign-off run that timed it
SIGNOFF_OUT ?= build/signoff/$(TOP)
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_SPEF_slow ?= $(BUILD)/route/route_slow.spef
CORRELATION_SPEF_fast ?= $(BUILD)/route/route_fast.spef
CORRELATION_COUNT ?= 100

# corner, cell Liberty and SRAM Liberty, with sign-off's folders named after the cells' corner
# The SRAMs' fast view is characterised at -55 C, against the cells' -40 C.
CORRELATION_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C
CORRELATION_MODES = func:$(FUNC_SDC) shift:$(SHIFT_SDC)

correlation_field = $(word $(2),$(subst :, ,$(1)))

# one mode at one corner: $(1) mode entry, $(2) corner entry
define correlation_run
CELL_CORNER=$(call correlation_field,$(2),2) SRAM_CORNER=$(call correlation_field,$(2),3) \
    IN_ODB=$(BUILD)/route/route.odb IN_SPEF=$(CORRELATION_SPEF_$(call correlation_field,$(2),1)) \
    SDC=$(call correlation_field,$(1),2) \
    OUT_FILE=$(CORRELATION_DIR)/$(call correlation_field,$(1),1)_$(call correlation_field,$(2),1).tsv \
    $(PNR) flow/correlation.tcl > $(CORRELATION_DIR)/$(call correlation_field,$(1),1)_$(call correlation_field,$(2),1).log 2>&1 \
    || { tail -20 $(CORRELATION_DIR)/$(call correlation_field,$(1),1)_$(call correlation_field,$(2),1).log; exit 1; }
endef

correlation_pair = --pair $(call correlation_field,$(1),1)/$(call correlation_field,$(2),1) \
    $(CORRELATION_DIR)/$(call correlation_field,$(1),1)_$(call correlation_field,$(2),1).tsv \
    $(SIGNOFF_OUT)/timing/$(call correlation_field,$(1),1)/$(call correlation_field,$(2),2)/sta.tsv

# The routed database is not a prerequisite, so that timing an existing build never routes it again.
correlation:
	test -f $(BUILD)/route/route.odb
	mkdir -p $(CORRELATION_DIR)
	$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(call correlation_run,$(mode),$(corner));))
	python3 flow/correlation.py --count $(CORRELATION_COUNT) \
	    $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(call correlation_pair,$(mode),$(corner)))) \
	    > $(CORRELATION_DIR)/table.txt
	cat $(CORRELATION_DIR)/table.txt

# a report cut short, a garbled slack and an endpoint that sign-off lacks must each stop the join
correlation_fault:
	rm -rf $(CORRELATION_DIR)/fault
	mkdir -p $(CORRELATION_DIR)/fault
	head -n -1 $(CORRELATION_DIR)/func_slow.tsv > $(CORRELATION_DIR)/fault/cut.tsv
	sed '1s/\t[-0-9.]*\t/\tslack\t/' $(CORRELATION_DIR)/func_slow.tsv > $(CORRELATION_DIR)/fault/garbled.tsv
	grep -v -F "$$(sort -t "$$(printf '\t')" -k3,3g $(CORRELATION_DIR)/func_slow.tsv | grep -m1 '^setup' | cut -f2)" \
	    $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv > $(CORRELATION_DIR)/fault/sta.tsv
	! python3 flow/correlation.py --pair cut $(CORRELATION_DIR)/fault/cut.tsv \
	    $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv 2> $(CORRELATION_DIR)/fault/cut.txt
	grep "cut short" $(CORRELATION_DIR)/fault/cut.txt
	! python3 flow/correlation.py --pair garbled $(CORRELATION_DIR)/fault/garbled.tsv \
	    $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv 2> $(CORRELATION_DIR)/fault/garbled.txt
	grep "cannot parse" $(CORRELATION_DIR)/fault/garbled.txt
	! python3 flow/correlation.py --pair missing $(CORRELATION_DIR)/func_slow.tsv \
	    $(CORRELATION_DIR)/fault/sta.tsv 2> $(CORRELATION_DIR)/fault/missing.txt
	grep "in one report only" $(CORRELATION_DIR)/fault/missing.txt
	@echo "faulty reports refused"
