#!/usr/bin/env bash
# Bench against bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BAD_BUILD:-$root/build/bench_bad}
cd "$root"

# Each case changes one file of release 1.1 with a sed script from
# tests/cases and must see every expected failure in the runs it names. A
# case gives its name, the file, the script, the runs as period:run,run (with
# spaces between periods) and the failures, with semicolons between them.
# An optional sixth field names bench defines. A case with defines and no
# script builds release 1.1 unchanged under them, so that the bench's rules
# of a later release meet the reset edges of release 1.1. An optional
# seventh field, eco2, takes the sources of release 1.4 instead, and grade
# those of release 1.5 (the 1.25 GHz grade's copy, which the base grade of
# release 1.5 shares). Both benches run with RESET_EDGES_1_4, which the sixth
# field then names.
cases=(
"occ_pulse_early|rtl/occ.v|occ_pulse_early.sed|0.889:test_mode,core_reset 0.8:test_mode|\
controller A, scan_en low 2.50 cycles from 0.20 of a cycle, a pulse reached the domain;\
controller A, scan_en low 2.50 cycles from 0.45 of a cycle, a pulse reached the domain;\
controller A, scan_en low 2.50 cycles from 0.80 of a cycle, a pulse reached the domain;\
controller B, scan_en low 2.50 cycles from 0.20 of a cycle, a pulse reached the domain;\
controller B, scan_en low 2.50 cycles from 0.45 of a cycle, a pulse reached the domain;\
controller B, scan_en low 2.50 cycles from 0.80 of a cycle, a pulse reached the domain"
"occ_pulse_late|rtl/occ.v|occ_pulse_late.sed|0.889:test_mode,core_reset|\
controller A, scan_en low 6.50 cycles from 0.20 of a cycle, count input 0, the pulse did not reach the domain;\
controller A, scan_en low 6.50 cycles from 0.80 of a cycle, count input 0, the pulse did not reach the domain;\
controller A, scan_en low 7.50 cycles from 0.45 of a cycle, count input 1, the pulse did not reach the domain;\
controller B, scan_en low 6.50 cycles from 0.45 of a cycle, count input 0, the pulse did not reach the domain;\
controller B, scan_en low 6.50 cycles from 0.80 of a cycle, count input 0, the pulse did not reach the domain;\
controller B, scan_en low 7.50 cycles from 0.20 of a cycle, count input 1, the pulse did not reach the domain"
"occ_dip_no_clear|rtl/occ.v|occ_dip_no_clear.sed|0.889:test_mode|\
controller A, capture at once after a test_mode dip, a pulse reached the domain;\
controller B, capture at once after a test_mode dip, a pulse reached the domain"
"occ_dip_capture_lost|rtl/occ.v|occ_dip_capture_lost.sed|0.889:test_mode|\
controller A, capture after a test_mode dip and scan_en high, the pulse did not reach the domain;\
controller B, capture after a test_mode dip and scan_en high, the pulse did not reach the domain"
"bench_held_back_3ns|tb/adj_resolver_tb.sv|bench_held_back_3ns.sed|0.8:test_mode|\
controller A: scan_en low for 3.88 cycles lies within the margin of the specified pulses;\
controller B: scan_en low for 3.10 cycles lies within the margin of the specified pulses"
"seq_core_ready_early|rtl/ingress_seq.v|seq_core_ready_early.sed|0.889:core_reset,reset_triples|\
before the tag sweep ended"
"regs_core_reset_bypass_high|rtl/adj_resolver.v|regs_core_reset_bypass_high.sed|0.889:test_mode|\
INVAL written with core_rst_n low answered OKAY"
"pmt_fill_index_bit18|rtl/pmt.v|pmt_fill_index_bit18.sed|0.889:coalesce 0.8:coalesce|\
index fffc0 filled through PMT entry 0: 2 reads, expected one;\
index fffef filled through PMT entry 47: 2 reads, expected one;\
tag bit 8 of tag 155: index 557d0 missed, expected a;\
index 157d0: adjacency 40557d0ac7e306d0585f558e6e3b4fef is none of versions 0 to 0"
"fifo_far_reset_own_sync|rtl/async_fifo.v|fifo_far_reset_own_sync.sed|0.889:core_reset|\
reused while outstanding;\
from before the core reset is outstanding"
"edges_1_1_under_1_4|||0.889:core_reset,mem_reset,hclk_reset,test_mode|\
fib_ready after 256 captures with test_core_pulses 0, expected 254;\
fill ready at core edge 3 of the memory reset: flushed and read again;\
transfer at the last release edge answered OKAY;\
write of CTRL at hclk edge 1 after a 1.0 ns hrst_n pulse answered ERROR;\
read of CTRL at hclk edge 1 of a long hrst_n reset answered ERROR;\
read of CTRL at hclk edge 2 of a long hrst_n reset answered ERROR;\
test mode: fib_ready after 256 captures, expected 254|RESET_EDGES_1_4"
"axi_arvalid_held_through_reset|rtl/axi_rd_master.v|axi_arvalid_held_through_reset.sed|0.889:mem_reset|\
axi_arvalid or axi_rready high while the memory domain is in reset|RESET_EDGES_1_4|eco2"
"last_err_clear_late|rtl/ahb_regs.v|last_err_clear_late.sed|0.889:last_err|\
LAST_ERR read at hclk edge 5 after core_rst_n fell|RESET_EDGES_1_4|eco2"
"inval_write_behind_commit|rtl/ahb_regs.v|inval_write_behind_commit.sed|0.889:inval_pairs 0.8:inval_pairs|\
inval_pairs: trial 0, 2 INVAL writes back to back: write 2 (index 80001) ended with no wait state while the invalidate of 80000 ran;\
inval_pairs: trial 0, 2 INVAL writes back to back: index 80000 of write 1 hit after INVAL_BUSY read 0;\
inval_pairs: trial 1, 3 INVAL writes back to back: write 2 (index 80003) ended with no wait state while the invalidate of 80002 ran;\
inval_pairs: trial 1, 3 INVAL writes back to back: index 80002 of write 1 hit after INVAL_BUSY read 0|RESET_EDGES_1_4|grade"
"pmt_take_beside_inval|rtl/pmt.v|pmt_take_beside_inval.sed|0.889:inval_fill_sweep 0.8:inval_fill_sweep|\
inval_fill_sweep: step 9, read data 6.8 ns after the INVAL address phase: index 80009 hit after INVAL_BUSY read 0;\
inval_fill_sweep: step 13, read data 7.6 ns after the INVAL address phase: index 8000d hit after INVAL_BUSY read 0|RESET_EDGES_1_4|grade"
"snap_reset_clears_copy|rtl/stat_counters.v|snap_reset_clears_copy.sed|0.889:snap_core_reset 0.8:snap_core_reset|\
snap_core_reset: step 40, core_rst_n low for 0.445 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 17.780 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 0.400 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 16.000 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset|RESET_EDGES_1_4|grade"
"snap_reset_clears_held_copy|rtl/stat_counters.v|snap_reset_clears_held_copy.sed|0.889:snap_core_reset 0.8:snap_core_reset|\
snap_core_reset: step 40, core_rst_n low for 0.445 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 17.780 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 16.000 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 0.400 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset|RESET_EDGES_1_4|grade"
"snap_no_rearm|rtl/stat_counters.v|snap_no_rearm.sed|0.889:snap_core_reset 0.8:snap_core_reset|\
snap_core_reset: step 40, core_rst_n low for 0.445 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset;\
snap_core_reset: step 40, core_rst_n low for 0.400 ns from 8.013 ns after the HIT_LO address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset|RESET_EDGES_1_4|grade"
)

echo "building the sources of releases 1.1, 1.4 and 1.5"
make --no-print-directory eco-src eco2-src grade-src > /dev/null || { echo "make eco-src eco2-src grade-src failed"; exit 1; }

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name file script plan expected defines level <<< "$entry"
  src=build/${level:-eco}/src
  if [ ! -f "$src/design.json" ]; then
    echo "  MISSED: case $name names sources $src that were not built"
    missed=$((missed + 1))
    continue
  fi
  copy=$build/$name
  flags=""
  for define in $defines; do
    flags="$flags -D$define"
  done

  # Copy the sources, change one file, and let the bench report every error
  # rather than stop at the first 20
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src/rtl" "$src/tb" "$copy/"
  if [ -n "$script" ]; then
    echo "case $name: tests/cases/$script on $file"
    sed -f "tests/cases/$script" "$src/$file" > "$copy/$file"
    if cmp -s "$src/$file" "$copy/$file"; then
      echo "  MISSED: the sed script changed nothing"
      missed=$((missed + 1))
      continue
    fi
  elif [ -n "$flags" ]; then
    echo "case $name: release 1.1 with$flags"
  else
    echo "  MISSED: case $name changes nothing"
    missed=$((missed + 1))
    continue
  fi
  sed -i 's/localparam int ERROR_LIMIT = 20;/localparam int ERROR_LIMIT = 1000;/' "$copy/tb/adj_resolver_tb.sv"
  files=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1] + "/design.json"))
print(" ".join(sys.argv[2] + "/" + f for f in d["files"] + d["bench"]["files"]))' "$src" "$copy")

  # Bind the reset-window models too, which let synchronizers resolve late
  # in the reset runs
  files="$files $copy/tb/reset_window_models.sv"

  # Build
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module adj_resolver_tb $flags \
       -Mdir "$copy/obj" $files > "$copy/build.log" 2>&1; then
    echo "  MISSED: the build failed, see $copy/build.log"
    missed=$((missed + 1))
    continue
  fi

  # Run, and look for each expected failure
  : > "$copy/runs.log"
  for step in $plan; do
    period=${step%%:*}
    runs=${step#*:}
    for run in ${runs//,/ }; do
      log="$copy/$run.p$period.log"
      timeout 300 "$copy/obj/Vadj_resolver_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
      last=$(grep -v '^- ' "$log" | tail -n 1)
      echo "  run $run at $period ns: $last, $(grep -c 'BENCH ERROR' "$log") errors"
      cat "$log" >> "$copy/runs.log"
    done
  done
  IFS=';' read -ra lines <<< "$expected"
  for line in "${lines[@]}"; do
    if grep -qF -- "$line" "$copy/runs.log"; then
      echo "  caught: $line"
    else
      echo "  MISSED: $line"
      missed=$((missed + 1))
    fi
  done
done

# Fail when any bad input passed unseen
if [ $missed -gt 0 ]; then
  echo "$missed expected failures not seen"
  exit 1
fi
echo "every bad input caught"
