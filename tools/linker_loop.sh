#!/bin/bash
# usage: tools/linker_loop.sh synth SOURCE_TREE OUT_DIR SDC
#        tools/linker_loop.sh candidate SOURCE_TREE OUT_DIR
#        tools/linker_loop.sh ref SOURCE_TREE OUT_DIR
#        tools/linker_loop.sh equiv JOB_DIR GOLDEN_DIR CANDIDATE_DIR [CONSTANTS] [PORT=VALUE]
# SOURCE_TREE is an export of one commit (or the ECO's patched copy); its own synthesis script is used
set -euo pipefail
threads=${THREADS:-4}
unit_files="rtl/clock_gate.sv rtl/sram_1p_512x64.sv rtl/sram_2p_512x32.sv rtl/linker_join.sv rtl/linker_qualify.sv
            rtl/linker_readout.sv rtl/linker_segment.sv rtl/linker_translate.sv rtl/linker.sv"
lib=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib

case $1 in
  synth)
    tree=$(realpath "$2"); out=$(mkdir -p "$3" && realpath "$3"); sdc=$(realpath "$4")
    for file in $unit_files; do echo "$tree/$file"; done > "$out/files.f"
    cd "$tree"
    TOP=linker THREADS=$threads gatesyn tools/synth.tcl "$out" "$out/files.f" "$sdc" > "$out/synth.log" 2>&1
    grep -E "^(cells|registers|area|wns|tns) " "$out/synth.log"
    ;;

  # the unit's netlist for equivalence, SRAM wrappers as boxes, registers kept with their polarity
  candidate)
    tree=$(realpath "$2"); out=$(mkdir -p "$3" && realpath "$3")
    rm -rf "$out/stages"
    cd "$tree"
    gatesyn --top linker --lib "$lib" --threads "$threads" --same-polarity --registers keep \
      --blackbox sram_1p_512x64 --blackbox sram_2p_512x32 --boxes-by-parameters --stages "$out/stages" \
      -o "$out/netlist.v" $unit_files > "$out/candidate.log" 2>&1
    ;;

  # the unit's RTL as the checker's reference, SRAM wrappers as boxes
  ref)
    tree=$(realpath "$2"); out=$(mkdir -p "$3" && realpath "$3")
    cd "$tree"
    gatesyn ref --threads "$threads" --top linker --lib "$lib" \
      --blackbox sram_1p_512x64 --blackbox sram_2p_512x32 --boxes-by-parameters \
      --findings "$out/findings.txt" -o "$out/reference.v" $unit_files > "$out/reference.log" 2>&1
    ;;

  # the candidate's netlist against the golden's reference, wrappers matched at their pins
  equiv)
    job=$(mkdir -p "$2/in" && realpath "$2"); golden=$(realpath "$3"); candidate=$(realpath "$4")
    constants=${5:-"scan_en: 0, scan_mode: 0"}
    cp "$golden/reference.v" "$golden/reference.v.boxes" "$job/in/"
    cp "$candidate/netlist.v" "$job/in/netlist.v"
    # a port that the golden lacks is tied inside the candidate's copy
    if [ -n "${6:-}" ]; then
      python3 - "$job/in/netlist.v" "$6" <<'TIE'
import re, sys
path, (port, value) = sys.argv[1], sys.argv[2].split("=")
text = open(path).read()
text = re.sub(r"^(\s*)input\s+%s\s*;" % port, r"\1wire %s = 1'b%s;" % (port, value), text, count=1, flags=re.M)
text = re.sub(r"(module\s+linker\s*\()([^;]*?)\);",
              lambda m: m.group(1) + re.sub(r",?\s*\b%s\b" % port, "", m.group(2)) + ");", text, count=1, flags=re.S)
open(path, "w").write(text)
TIE
    fi
    rm -rf "$job/in/stages"
    cp -r "$candidate/stages" "$job/in/stages"
    cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'linker'
verilog_design2_top: 'linker'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
constants: {$constants}
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
JOB
    cd "$job"
    status=0
    eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
    tail -3 equiv.log
    echo "exit $status"
    exit $status
    ;;
esac
