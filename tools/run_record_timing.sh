#!/usr/bin/env bash
# usage: tools/run_record_timing.sh DESIGN_JSON BUILD_DIR [LINE_WIDTH]
# runs the record timing bench on the files of DESIGN_JSON, whose paths are relative to its folder
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 DESIGN_JSON BUILD_DIR [LINE_WIDTH]"
  exit 2
fi
design_json=$1
build=$2
line_width=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/record_timing/record_timing_tb.sv
time_limit=${RECORD_TIMING_SECONDS:-90}

if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  echo "RECORD TIMING FAIL: no simulator"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$design_json" ]; then
  echo "PDK_ROOT unset or $design_json missing"
  echo "RECORD TIMING FAIL: missing input"
  exit 1
fi

mkdir -p "$build"
design_dir=$(cd "$(dirname "$design_json")" && pwd)
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$build/record_timing.log

# kit models, the design's files, the clock-gate cell model, the bench
{
  for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram_models/$model.v"
  done
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" \
    | sed "s|^|$design_dir/|"
  echo "$root/tb/cell_models.sv"
  echo "$bench"
} > "$build/sources.f"

for file in $(cat "$build/sources.f"); do
  if [ ! -f "$file" ]; then
    echo "$file missing"
    echo "RECORD TIMING FAIL: missing input"
    exit 1
  fi
done

# the bound follows the line package's width unless LINE_WIDTH is given
width_option=()
if [ -n "$line_width" ]; then
  width_option=(-G "LINE_WIDTH=$line_width")
fi

start=$(date +%s)
timeout "$time_limit" poppy sim --threads 1 --build-threads 2 -DFUNCTIONAL -f "$build/sources.f" \
  --top record_timing_tb "${width_option[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(line width|frame |frames |smallest|ERROR|RECORD TIMING)' "$log"
if [ "$status" -eq 124 ]; then
  echo "RECORD TIMING FAIL: simulation timed out after $time_limit s"
elif ! grep -q '^RECORD TIMING ' "$log"; then
  tail -5 "$log"
  echo "RECORD TIMING FAIL: no verdict from the bench"
fi
echo "simulation: exit $status, $seconds s, log $log"

# only a clean exit that ends on the bench's pass line passes
[ "$status" -eq 0 ] && grep -q '^RECORD TIMING PASS$' "$log" && ! grep -q '^RECORD TIMING FAIL' "$log"
