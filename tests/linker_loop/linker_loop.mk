# the linker's loop across its RTL versions
LINKER_LOOP_DIR ?= build/linker_loop
LINKER_LOOP_VERSIONS = cc4832e fa8604c dc6f3fa 2c0e39a 75df327
# versions whose commit synthesizes the whole top with its own flow
LINKER_LOOP_TOPS = dc6f3fa 2c0e39a 75df327 eco
LINKER_LOOP_BASE_ROUTE ?= build/release/route
LINKER_LOOP_ECO_ROUTE ?= build/eco_final/route
# seconds of PDR for each sequential proof
LINKER_LOOP_PDR ?= 600
LINKER_LOOP_PATHS = $(PNR) tests/linker_loop/loop_paths.tcl

.PHONY: linker_loop_exports linker_loop_synth linker_loop_paths linker_loop_proofs linker_loop_bench linker_loop_topbench

# each version's tree, and the ECO's patched copy of the frozen one
linker_loop_exports:
	rm -rf $(LINKER_LOOP_DIR)/src
	for version in $(LINKER_LOOP_VERSIONS); do \
	    mkdir -p $(LINKER_LOOP_DIR)/src/$$version; \
	    git archive $$version | tar -x -C $(LINKER_LOOP_DIR)/src/$$version || exit 1; \
	done
	cp -r $(LINKER_LOOP_DIR)/src/75df327 $(LINKER_LOOP_DIR)/src/eco
	patch -s -p1 -d $(LINKER_LOOP_DIR)/src/eco < eco/kuduro_mcd_eco.patch
	mkdir -p $(LINKER_LOOP_DIR)/src/head
	git archive HEAD | tar -x -C $(LINKER_LOOP_DIR)/src/head

# the unit alone for every version, the whole top where the commit's flow builds it
linker_loop_synth:
	for version in $(LINKER_LOOP_VERSIONS) eco; do \
	    tools/linker_loop.sh synth $(LINKER_LOOP_DIR)/src/$$version $(LINKER_LOOP_DIR)/build/unit_$$version/synth \
	        tests/cases/linker_loop/linker.sdc || exit 1; \
	done
	for version in $(LINKER_LOOP_TOPS); do \
	    $(MAKE) -C $(LINKER_LOOP_DIR)/src/$$version -f Makefile synth \
	        BUILD=$(abspath $(LINKER_LOOP_DIR))/build/top_$$version THREADS=$(THREADS) || exit 1; \
	done

# the loop's worst paths on each netlist, and on copies of the routed base and ECO
linker_loop_paths:
	mkdir -p $(LINKER_LOOP_DIR)/paths $(LINKER_LOOP_DIR)/routed/base $(LINKER_LOOP_DIR)/routed/eco
	for version in $(LINKER_LOOP_VERSIONS) eco; do \
	    NETLIST=$(LINKER_LOOP_DIR)/build/unit_$$version/synth/synth.v TOP=linker SDC=tests/cases/linker_loop/linker.sdc \
	        $(LINKER_LOOP_PATHS) > $(LINKER_LOOP_DIR)/paths/unit_$$version.log 2>&1 || exit 1; \
	done
	for version in $(LINKER_LOOP_TOPS); do \
	    NETLIST=$(LINKER_LOOP_DIR)/build/top_$$version/synth/synth.v TOP=kuduro_mcd PREFIX=u_linker. CLOCK=clk_pix \
	        SDC=$(LINKER_LOOP_DIR)/src/$$version/$(FUNC_SDC) \
	        $(LINKER_LOOP_PATHS) > $(LINKER_LOOP_DIR)/paths/top_$$version.log 2>&1 || exit 1; \
	done
	cp $(LINKER_LOOP_BASE_ROUTE)/route.odb $(LINKER_LOOP_BASE_ROUTE)/route.spef $(LINKER_LOOP_DIR)/routed/base/
	cp $(LINKER_LOOP_ECO_ROUTE)/route.odb $(LINKER_LOOP_ECO_ROUTE)/route.spef $(LINKER_LOOP_DIR)/routed/eco/
	for layout in base eco; do \
	    ODB=$(LINKER_LOOP_DIR)/routed/$$layout/route.odb SPEF=$(LINKER_LOOP_DIR)/routed/$$layout/route.spef \
	        SDC=$(FUNC_SDC) PREFIX=u_linker. CLOCK=clk_pix \
	        $(LINKER_LOOP_PATHS) > $(LINKER_LOOP_DIR)/paths/routed_$$layout.log 2>&1 || exit 1; \
	done
	python3 tests/linker_loop/path_table.py $(LINKER_LOOP_DIR)/paths/*.log

linker_loop_proofs:
	THREADS=$(THREADS) LINKER_LOOP_PDR=$(LINKER_LOOP_PDR) tests/linker_loop/proofs.sh $(LINKER_LOOP_DIR)

# the unit bench of this commit on every version's RTL
linker_loop_bench:
	for version in $(LINKER_LOOP_VERSIONS) eco; do \
	    tree=$(LINKER_LOOP_DIR)/bench/$$version; \
	    rm -rf $$tree && mkdir -p $$tree/tests/unit $$tree/tb; \
	    cp -r $(LINKER_LOOP_DIR)/src/$$version/rtl $$tree/rtl; \
	    cp -r model $$tree/model; \
	    cp -r tests/unit/linker $$tree/tests/unit/linker; \
	    cp tb/cell_models.sv $$tree/tb/; \
	    echo "== $$version"; \
	    $$tree/tests/unit/linker/run.sh $$tree/build | tail -1; \
	done

# this commit's top testbench runs with each version's linker in place of its own, in the fast simulator;
# the older commits' own runs predate their cases
linker_loop_topbench:
	for version in head cc4832e fa8604c dc6f3fa 2c0e39a; do \
	    tree=$(LINKER_LOOP_DIR)/swap/$$version; \
	    rm -rf $$tree && mkdir -p $(LINKER_LOOP_DIR)/swap && cp -r $(LINKER_LOOP_DIR)/src/head $$tree; \
	    rm -f $$tree/rtl/linker.sv $$tree/rtl/linker_*.sv; \
	    cp $(LINKER_LOOP_DIR)/src/$$version/rtl/linker.sv $(LINKER_LOOP_DIR)/src/$$version/rtl/linker_*.sv $$tree/rtl/; \
	    echo "== $$version"; \
	    (cd $$tree && BENCH_BUILD=$(abspath $(LINKER_LOOP_DIR))/swapbench/$$version BUILD_JOBS=$(THREADS) \
	        tools/run_bench.sh verilator tb/runs.txt) || exit 1; \
	done
