# The kit's antenna deck, made stricter as sign-off's notes on this kit describe: a net's diode no longer
# clears its ratio when only a higher metal joins it, so the antennas of nets that cross the SRAMs' edges
# show. The deck is rewritten at run time from the kit's own copy, and the report must hold no marker.
# The deck takes a relative report path from the GDS's folder, so both paths are given whole.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(BUILD)/gds/$(TOP).gds
ANTENNA_OUT ?= $(BUILD)/antenna

.PHONY: antenna_strict antenna_count_fault

antenna_strict: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	test "$$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_OUT)/strict.drc | grep -c '^>')" = 4
	rm -f $(ANTENNA_OUT)/strict.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	    -rd report=$(abspath $(ANTENNA_OUT))/strict.lyrdb > $(ANTENNA_OUT)/strict.log 2>&1 || (tail -20 $(ANTENNA_OUT)/strict.log; false)
	python3 flow/lyrdb_count.py $(ANTENNA_OUT)/strict.lyrdb

# the count must fail on a report with one marker
antenna_count_fault:
	! python3 flow/lyrdb_count.py tests/cases/antenna/one_marker.lyrdb
	@echo "the marker count fails on one marker"
