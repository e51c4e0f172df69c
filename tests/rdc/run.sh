#!/usr/bin/env bash
# Reset crossing check on its cases and levels
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RDC_BUILD:-$root/build/rdc}
cd "$root"
mkdir -p "$build/cases"

reasons=constraints/reset_crossings.toml
watch="u_fill_fifo.storage u_fill_fifo.wr_bin_q u_fill_fifo.wr_gray_q"
passed=0
failed=0

# Judge one run by its exit code and by a line that its table or log must hold
judge() {
  local name=$1 expected=$2 status=$3 file=$4 pattern=$5 seconds=$6
  local result=FAIL
  if [ "$expected" = pass ] && [ "$status" -eq 0 ]; then
    result=pass
  elif [ "$expected" = fail ] && [ "$status" -eq 1 ]; then
    result=pass
  fi
  if [ "$result" = pass ] && [ -n "$pattern" ] && ! grep -qP "$pattern" "$file" 2>/dev/null; then
    result=FAIL
  fi
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-22s expected %-4s  exit %d  %-4s  %5.1f s\n' "$name" "$expected" "$status" "$result" "$seconds"
}

# Run the check on one case of tests/cases
run_case() {
  local name=$1 expected=$2 where=$3 pattern=$4
  shift 4
  local out=$build/cases/$name
  rm -rf "$out" "$out.log"
  local start=$(date +%s.%N)
  python3 scripts/check_rdc.py --out "$out" --resets core_rst_n "$@" > "$out.log" 2>&1
  local status=$?
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local file=$out.log
  [ "$where" = table ] && file=$out/crossings.tsv
  judge "$name" "$expected" "$status" "$file" "$pattern" "$seconds"
}

sync_2ff=rtl/sync_2ff.v

# A clean case, so that a failure below is the case's own
run_case rdc-good pass table '^core_rst_n\tu_sync\.stage1_q\t.*\taccepted end$' \
  --netlist tests/cases/rdc_good.v --rtl tests/cases/rdc_good_rtl.v $sync_2ff --top rdc_good \
  --reasons $reasons --level rdc-good

# A flop cleared at an edge from the reset synchronizer
run_case rdc-sync-clear fail table '^core_rst_n\tcount_q\t.*\tFAIL$' \
  --netlist tests/cases/rdc_sync_clear.v --rtl tests/cases/rdc_sync_clear_rtl.v $sync_2ff --top rdc_sync_clear \
  --reasons $reasons --level rdc-sync-clear

# A synchronizer whose second stage synthesis left out
run_case rdc-missing-stage fail table '^core_rst_n\tu_sync\.stage1_q\t.*\tFAIL$' \
  --netlist tests/cases/rdc_missing_stage.v --rtl tests/cases/rdc_missing_stage_rtl.v $sync_2ff \
  --top rdc_missing_stage --reasons $reasons --level rdc-missing-stage

# Flops named as a synchronizer that no wrapper holds
run_case rdc-named-stage fail table '^core_rst_n\tu_fake\.stage1_q\t.*\tFAIL$' \
  --netlist tests/cases/rdc_named_stage.v --rtl tests/cases/rdc_good_rtl.v $sync_2ff --top rdc_good \
  --reasons $reasons --level rdc-good

# A written reason that matches no listed end
run_case rdc-stale-reason fail log 'reason 1 \(core_rst_n, count_q\) matches no listed end' \
  --netlist tests/cases/rdc_good.v --rtl tests/cases/rdc_good_rtl.v $sync_2ff --top rdc_good \
  --reasons tests/cases/rdc_stale_reason.toml --level rdc-good

# A cell that no Liberty file holds
sed -f tests/cases/rdc_unknown_cell.sed tests/cases/rdc_good.v > "$build/cases/rdc_unknown_cell.v"
run_case rdc-unknown-cell fail log 'unknown cell XOR2x9_ASAP7_75t_R' \
  --netlist "$build/cases/rdc_unknown_cell.v" --rtl tests/cases/rdc_good_rtl.v $sync_2ff --top rdc_good \
  --reasons $reasons --level rdc-good

# Levels given as --level NAME NETLIST RTL_GLOB pass|fail
while [ $# -gt 0 ]; do
  if [ "$1" != --level ] || [ $# -lt 5 ]; then
    echo "usage: $0 [--level NAME NETLIST RTL_GLOB pass|fail]..."
    exit 1
  fi
  name=$2 netlist=$3 rtl=$4 expected=$5
  shift 5
  out=$build/$name
  rm -rf "$out"
  mkdir -p "$out"
  start=$(date +%s.%N)
  python3 scripts/check_rdc.py --netlist "$netlist" --rtl "$rtl" --reasons $reasons --level "$name" \
    --watch $watch --out "$out" > "$out/check.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  judge "$name" "$expected" "$status" "$out/report.txt" '^RESULT (PASS|FAIL)$' "$seconds"
  awk '/^(Summary|Watched registers)$/ { on = 1; gap = 1; next }
       on && /^$/ { if (gap) { gap = 0; next } on = 0 }
       on { print "    " $0 }' "$out/report.txt" 2>/dev/null
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
