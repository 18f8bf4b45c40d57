#!/usr/bin/env bash
# usage: tools/run_scan.sh NETLIST CHAIN_LIST LOG
# shift simulation of the stitched netlist through every chain, in four states
set -u

netlist=$1
chain_list=$2
log=$3
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$(dirname "$log")"
start=$(date +%s)
poppy sim --threads 1 --build-threads 2 -nospecify -DFUNCTIONAL \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" tests/scan/tb_scan_shift.sv --top tb_scan_shift +chain_list="$chain_list" > "$log" 2>&1
status=$?
grep -E '^SCAN ' "$log"
echo "simulation: exit $status, $(( $(date +%s) - start )) s, log $log"

# only a run that ends on the bench's pass line passes
[ "$status" -eq 0 ] && grep -q '^SCAN PASS:' "$log"
