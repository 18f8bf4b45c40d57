#!/bin/bash
# usage: tests/unit/linker/run.sh BUILD_DIR
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "$1" && cd "$1" && pwd)"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

python3 "$here/generate.py" "$build/cases"

verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module linker_tb -Mdir "$build/obj" -o linker_tb \
  "$root"/rtl/line_2048/kuduro_line.sv "$root"/rtl/linker.sv "$root"/rtl/linker_*.sv "$root"/rtl/line_2048/sram_line.sv \
  "$root"/rtl/sram_2p_512x32.sv \
  "$root"/rtl/clock_gate.sv "$root"/tb/cell_models.sv \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$here/linker_tb.sv" > "$build/build.log" 2>&1

passed=0
failed=0
while read -r name; do
  if "$build/obj/linker_tb" +case="$build/cases/$name" > "$build/$name.log" 2>&1 && grep -q "^1 passed" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name failed, see $build/$name.log"
  fi
done < "$build/cases/cases.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
