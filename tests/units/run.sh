#!/usr/bin/env bash
# Unit benches of the FIFO and the SEC-DED decoder
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/units}
mkdir -p "$build"
cd "$root"
command -v iverilog > /dev/null || { echo "iverilog is missing"; exit 1; }

passed=0
failed=0

# Run one bench and judge it by its last line
run() {
    local name=$1
    shift
    echo "running $name"
    if ! iverilog -g2012 -o "$build/$name.vvp" "$@" > "$build/$name.build.log" 2>&1; then
        echo "$name: build failed"
        failed=$((failed + 1))
        return
    fi
    timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
    if grep -q ": PASS$" "$build/$name.log" && ! grep -q "FAIL" "$build/$name.log"; then
        echo "$name: pass"
        passed=$((passed + 1))
    else
        tail -3 "$build/$name.log"
        echo "$name: FAIL"
        failed=$((failed + 1))
    fi
}

# FIFO at four clock ratios, two seeds each
fifo_sources="tests/units/async_fifo_tb.sv rtl/async_fifo.v rtl/sync_2ff.v rtl/reset_sync.v tb/cells/AO22x2_ASAP7_75t_R.v tb/cells/INVx2_ASAP7_75t_R.v"
for ratio in "889 1000" "1000 889" "889 3100" "4000 889"; do
    set -- $ratio
    for seed in 1 2; do
        run "fifo_${1}_${2}_$seed" -P fifo_tb.WR_PERIOD=$1 -P fifo_tb.RD_PERIOD=$2 -P fifo_tb.SEED=$seed $fifo_sources
    done
done

# SEC-DED decoder
run secded tests/units/secded_dec_tb.sv rtl/secded_dec.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
