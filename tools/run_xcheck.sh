#!/usr/bin/env bash
# usage: tools/run_xcheck.sh FILE_LIST LOG
# four-state reset run of the design in FILE_LIST (RTL or netlist) with the kit's cell and SRAM models
set -u

file_list=$1
log=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$(dirname "$log")"
start=$(date +%s)
poppy sim --threads 1 --build-threads 2 -nospecify -DFUNCTIONAL \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -f "$file_list" tests/xcheck/tb_xcheck.sv --top tb_xcheck > "$log" 2>&1
status=$?
grep -E '^XCHECK ' "$log"
echo "simulation: exit $status, $(( $(date +%s) - start )) s, log $log"

# only a run that ends on the bench's pass line passes
[ "$status" -eq 0 ] && grep -q '^XCHECK PASS:' "$log"
