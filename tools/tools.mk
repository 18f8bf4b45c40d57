# tool commands and their options; everything else in the flow is tool-neutral
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
# the four-state simulator that CI runs the testbench in (tools/run_bench.sh)
SIM_TOOL ?= poppy

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -exit
EQUIV = $(EQUIV_TOOL)
# writes the equivalence reference: gatesyn ref, scan outputs removed
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS) --remove-port scan_out
EQUIV_JOB = python3 tools/equiv_job.py

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
RTL_EQUIV_JOB = python3 tools/rtl_equiv_job.py
# the same reference with the scan outputs kept, for a netlist whose chains are not yet stitched
RTL_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS)
# repair on the routed layout: the place-and-route tool's own command, called from the routing stage
ROUTED_REPAIR = tools/routed_repair.tcl
