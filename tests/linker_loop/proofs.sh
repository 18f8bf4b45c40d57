#!/bin/bash
# usage: tests/linker_loop/proofs.sh WORK_DIR
# WORK_DIR/src holds an export of each linker version (make linker_loop_exports); run from the project root
set -u
work=$(realpath "$1")
src=$work/src
out=$work/proofs
cases=tests/cases/linker_loop
unit="rtl/linker_join.sv rtl/linker_qualify.sv rtl/linker_readout.sv rtl/linker_segment.sv rtl/linker_translate.sv rtl/linker.sv"
segment="rtl/linker_join.sv rtl/linker_segment.sv"
# seconds for the last step of each sequential proof, and for the whole of it
pdr=${LINKER_LOOP_PDR:-600}
budget=$((2 * pdr + 120))
mkdir -p "$out"
failures=0

files() {
  local tree=$1
  shift
  for file in "$@"; do
    echo "$src/$tree/$file"
  done
}

# name, expected outcome, command; exit 0 is a proof, 1 a difference, anything else no answer
check() {
  local name=$1 expected=$2
  shift 2
  local start=$SECONDS status
  "$@" > "$out/$name.log" 2>&1
  status=$?
  local outcome=open
  [ $status -eq 0 ] && outcome=pass
  [ $status -eq 1 ] && outcome=fail
  local verdict="as expected"
  if [ "$outcome" != "$expected" ]; then
    verdict="NOT AS EXPECTED"
    failures=$((failures + 1))
  fi
  printf '%-22s %-5s exit %-2s %5d s  %s\n' "$name" "$outcome" "$status" $((SECONDS - start)) "$verdict"
}

# the sequential proofs run side by side, each line printed at the end; one thread is kept for the
# base case that every induction runs beside it
lanes=$((${THREADS:-4} > 1 ? ${THREADS:-4} - 1 : 1))
launched=()

launch() {
  local name=$1
  while [ "$(jobs -rp | wc -l)" -ge "$lanes" ]; do
    wait -n
  done
  launched+=("$name")
  rm -f "$out/$name.line"
  check "$@" > "$out/$name.line" &
}

# netlists and references of the unit, wrappers as boxes
for version in fa8604c dc6f3fa 2c0e39a 75df327 eco; do
  tools/linker_loop.sh candidate "$src/$version" "$out/unit_$version/candidate" > /dev/null 2>&1
  tools/linker_loop.sh ref "$src/$version" "$out/unit_$version/ref" > /dev/null 2>&1
done

equiv() {
  local job=$1 golden=$2 candidate=$3
  shift 3
  tools/linker_loop.sh equiv "$out/eq_$job" "$out/unit_$golden/ref" "$out/unit_$candidate/candidate" "scan_en: 0, scan_mode: 0" "$@"
}

# registers correspond: the equivalence checker, each netlist against its own RTL and the RTL before it
check net_dc6f3fa         pass equiv net_dc6f3fa dc6f3fa dc6f3fa
check dc6f3fa_vs_fa8604c  pass equiv dc6f3fa_vs_fa8604c fa8604c dc6f3fa
check net_75df327         pass equiv net_75df327 75df327 75df327
check 75df327_vs_2c0e39a  pass equiv 75df327_vs_2c0e39a 2c0e39a 75df327
check net_eco             pass equiv net_eco eco eco
check eco_off_vs_75df327  pass equiv eco_off_vs_75df327 75df327 eco link_two_bin=0
check eco_on_vs_75df327   fail equiv eco_on_vs_75df327 75df327 eco link_two_bin=1

# registers do not correspond: miters of the RTL, proved by induction
launch seq_segment_cc_fa   pass python3 tests/linker_loop/miter.py --pdr-seconds $pdr --timeout $budget --out "$out/seq_segment_cc_fa" \
  --gold $(files cc4832e $segment) --gold-top linker_segment \
  --gate $(files fa8604c $segment) --gate-top linker_segment --tables-at-row-end
launch seq_linker_cc_fa    pass python3 tests/linker_loop/miter.py --pdr-seconds $pdr --timeout $budget --out "$out/seq_linker_cc_fa" \
  --gold $(files cc4832e $unit) --gate $(files fa8604c $unit)
launch seq_segment_dc_2c   pass python3 tests/linker_loop/miter.py --pdr-seconds $pdr --timeout $budget --out "$out/seq_segment_dc_2c" \
  --gold $(files dc6f3fa $segment) --gold-top linker_segment \
  --gate $(files 2c0e39a $segment) $cases/segment_tables.sv --gate-top segment_tables --tables-at-row-end
launch seq_linker_dc_2c    pass python3 tests/linker_loop/miter.py --pdr-seconds $pdr --timeout $budget --out "$out/seq_linker_dc_2c" --clock-gates --gold-tables-in-segment \
  --gold $(files dc6f3fa $unit) $cases/clock_gate_model.sv --gate $(files 2c0e39a $unit) $cases/clock_gate_model.sv

# a broken copy must fail: the winner's own merge left in the list, so it is applied twice
mkdir -p "$out/broken"
sed 's/apply_todo <= apply_todo & ~todo_first;/apply_todo <= apply_todo;/' "$src/2c0e39a/rtl/linker_segment.sv" \
  > "$out/broken/linker_segment.sv"
launch seq_segment_broken  fail python3 tests/linker_loop/miter.py --pdr-seconds $pdr --timeout $budget --out "$out/seq_segment_broken" \
  --gold $(files dc6f3fa $segment) --gold-top linker_segment \
  --gate "$src/2c0e39a/rtl/linker_join.sv" "$out/broken/linker_segment.sv" $cases/segment_tables.sv \
  --gate-top segment_tables --tables-at-row-end

# registers do not correspond: the relation between them proved by induction with the outputs
relation="python3 tests/linker_loop/relation.py --depth 3 --timeout $budget"
launch rel_linker_cc_fa   pass $relation --out "$out/rel_linker_cc_fa" \
  --relation $cases/relation_cc_fa.sv --gold $(files cc4832e $unit) --gate $(files fa8604c $unit)
launch rel_segment_dc_2c  pass $relation --out "$out/rel_segment_dc_2c" \
  --relation $cases/relation_segment_dc_2c.sv $cases/segment_order_relation.sv \
  --gold $(files dc6f3fa $segment) --gold-top linker_segment \
  --gate $(files 2c0e39a $segment) $cases/segment_tables.sv --gate-top segment_tables --gate-scope u_segment. \
  --tables-at-row-end
launch rel_linker_dc_2c   pass $relation --out "$out/rel_linker_dc_2c" --clock-gates --gold-tables-in-segment \
  --relation $cases/relation_dc_2c.sv $cases/segment_order_relation.sv \
  --gold $(files dc6f3fa $unit) $cases/clock_gate_model.sv --gate $(files 2c0e39a $unit) $cases/clock_gate_model.sv

# copies that break the relation must fail from reset: deeper base case, same budget
mutant="python3 tests/linker_loop/relation.py --depth 20 --timeout $budget"
base="rtl/linker_join.sv rtl/linker_qualify.sv rtl/linker_readout.sv rtl/linker_translate.sv"

# fa8604c that never redirects pending entry 0, so a valid winner goes stale
sed 's/redirect\[index\] = pend_valid\[index\] & (pend_winner\[index\] == up_after_pend);/redirect[index] = pend_valid[index] \& (pend_winner[index] == up_after_pend) \& (index != 0);/' \
  "$src/fa8604c/rtl/linker.sv" > "$out/broken/linker.sv"
launch rel_linker_stale   fail $mutant --out "$out/rel_linker_stale" \
  --relation $cases/relation_cc_fa.sv --gold $(files cc4832e $unit) \
  --gate $(files fa8604c $base rtl/linker_segment.sv) "$out/broken/linker.sv"
launch rel_segment_broken fail $mutant --out "$out/rel_segment_broken" \
  --relation $cases/relation_segment_dc_2c.sv $cases/segment_order_relation.sv \
  --gold $(files dc6f3fa $segment) --gold-top linker_segment \
  --gate "$src/2c0e39a/rtl/linker_join.sv" "$out/broken/linker_segment.sv" $cases/segment_tables.sv \
  --gate-top segment_tables --gate-scope u_segment. --tables-at-row-end
launch rel_linker_broken  fail $mutant --out "$out/rel_linker_broken" --clock-gates --gold-tables-in-segment \
  --relation $cases/relation_dc_2c.sv $cases/segment_order_relation.sv \
  --gold $(files dc6f3fa $unit) $cases/clock_gate_model.sv \
  --gate $(files 2c0e39a $base rtl/linker.sv) "$out/broken/linker_segment.sv" $cases/clock_gate_model.sv

wait
for name in "${launched[@]}"; do
  if [ -s "$out/$name.line" ]; then
    cat "$out/$name.line"
  else
    echo "$name no result  NOT AS EXPECTED"
  fi
  if ! grep -q "  as expected$" "$out/$name.line" 2>/dev/null; then
    failures=$((failures + 1))
  fi
done

echo "$failures not as expected"
[ $failures -eq 0 ]
