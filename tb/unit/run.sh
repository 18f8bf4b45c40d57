#!/bin/bash
# usage: tb/unit/run.sh UNIT [PLUSARGS...], from the project's root; UNIT is regs, stats or records
set -euo pipefail

unit=$1
shift
build=build/unit/$unit
mkdir -p "$build"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-DECLFILENAME -Wno-WIDTH -Wno-ZERODLY \
  --top-module "${unit}_tb" -Mdir "$build" -o "${unit}_tb" \
  "tb/unit/${unit}_tb.sv" "rtl/$unit.sv" rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv tb/cell_models.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/${unit}_tb" "$@" | tee "$build/run.log"
grep -q "^UNIT PASS" "$build/run.log"
