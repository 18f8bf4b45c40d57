#!/usr/bin/env bash
# usage: tools/run_bench.sh [verilator|poppy|both] [RUN_FILE]
# runs every line of RUN_FILE (default tb/runs.txt) from the project root
set -u

simulator=${1:-both}
run_file=${2:-tb/runs.txt}
build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-8.333}
build_jobs=${BUILD_JOBS:-4}
top=tb_kuduro_mcd
# the level's design description, whose files the bench is built on
design_json=${DESIGN_JSON:-design.json}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
root=$(pwd)

# sources: kit models, then the design's files, then the bench
{
  for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram_models/$model.v"
  done
  if [ -f "$design_json" ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" | sed "s|^|$root/|"
  else
    ls rtl/*_pkg.sv 2>/dev/null | sed "s|^|$root/|"
    ls rtl/*.sv | grep -v '_pkg\.sv$' | sed "s|^|$root/|"
  fi
  sed "s|^|$root/|" tb/bench.f
} > "$build/sources.f"

runs=()
passed=0
failed=0

run_one() {
  local tool=$1 log=$2
  shift 2
  local start end verdict
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  end=$(date +%s.%N)
  # the simulators add their own closing lines after the bench's verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    verdict=${verdict:-"no verdict, see $log"}
  fi
  printf '%-10s %-34s %6.1f s  %s\n' "$tool" "$name" "$(awk "BEGIN { print $end - $start }")" "$verdict"
}

build_verilator() {
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module $top \
    --build-jobs "$build_jobs" -Mdir "$build/verilator" -o $top \
    -f "$build/sources.f" > "$build/verilator_build.log" 2>&1
}

while read -r line; do
  [ -z "$line" ] && continue
  runs+=("$line")
done < "$run_file"

if [ "$simulator" = verilator ] || [ "$simulator" = both ]; then
  if ! build_verilator; then
    tail -20 "$build/verilator_build.log"
    echo "verilator build failed"
    failed=$((failed + ${#runs[@]}))
  else
    for line in "${runs[@]}"; do
      name=$(echo "$line" | tr -d '+' | tr ' ' ',')
      run_one verilator "$build/verilator_$name.log" "$build/verilator/$top" $line +period_ns=$period_ns
    done
  fi
fi

if [ "$simulator" = poppy ] || [ "$simulator" = both ]; then
  for line in "${runs[@]}"; do
    name=$(echo "$line" | tr -d '+' | tr ' ' ',')
    run_one poppy "$build/poppy_$name.log" poppy sim --threads 1 --build-threads 2 -DFUNCTIONAL \
      -f "$build/sources.f" --top $top $line +period_ns=$period_ns
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
