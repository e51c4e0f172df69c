#!/usr/bin/env bash
# Bench regression
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
mkdir -p "$build"
cd "$root"

# Read the sources, runs and first clock from design.json
files=$(python3 -c '
import json
d = json.load(open("design.json"))
print(" ".join(d["files"] + d["bench"]["files"]))') || { echo "cannot read design.json"; exit 1; }
period=$(python3 -c '
import json
print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c '
import json
for p in json.load(open("design.json"))["bench"]["plusargs"]:
    print(p)')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs listed"
  exit 1
fi

# Build once
echo "building the bench in $build/obj"
rm -rf "$build/obj"
if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
     --top-module adj_resolver_tb -Mdir "$build/obj" $files > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each entry with the first clock's period appended
passed=0
failed=0
start_all=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vadj_resolver_tb" $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/                             /'
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
