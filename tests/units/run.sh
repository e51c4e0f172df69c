#!/usr/bin/env bash
# Unit benches of the FIFO and the SEC-DED decoder
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/units}
mkdir -p "$build"
cd "$root"
command -v iverilog > /dev/null || { echo "iverilog is missing"; exit 1; }
command -v patch > /dev/null || { echo "patch is missing"; exit 1; }

passed=0
failed=0

# Runs that fail on the FIFO of release 1.1, with what each shows
declare -A known=(
  [fifo_1v1_late_pairs_request_mem_core]="known miss of release 1.1: a request read twice"
  [fifo_1v1_late_triples_request]="known miss of release 1.1: a request read twice"
  [fifo_1v1_skewed_read_resets]="known miss of release 1.1: E-12"
)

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
        echo "$name: FAIL${known[$name]:+ (${known[$name]})}"
        failed=$((failed + 1))
    fi
}

# FIFO of release 1.1, and of the 1.25 GHz grade on top of it
fifo_source() {
    local name=$1
    shift
    echo "patching $name FIFO"
    rm -rf "$build/$name"
    mkdir -p "$build/$name/rtl"
    cp rtl/async_fifo.v "$build/$name/rtl/"
    for change in "$@"; do
        if [ ! -f "$change" ] || ! patch -s -p1 -d "$build/$name" --no-backup-if-mismatch < "$change" > "$build/$name.patch.log" 2>&1; then
            echo "$name: FAIL, $change does not apply"
            failed=$((failed + 1))
            return 1
        fi
    done
}

cells="rtl/reset_sync.v tb/cells/AO22x2_ASAP7_75t_R.v tb/cells/INVx2_ASAP7_75t_R.v"

# Each release at its core period against mem_clk at 1.000 ns
fifo_runs() {
    local release=$1
    local core=$2
    local fifo="$build/$3/rtl/async_fifo.v"
    local plain="tests/units/async_fifo_tb.sv $fifo rtl/sync_2ff.v $cells"
    local skewed="-DSKEWED_SYNC tests/units/async_fifo_tb.sv $fifo $cells"
    local ratio seed sides first flag

    # random resets at four clock ratios, two seeds each
    for ratio in "$core 1000" "1000 $core" "$core 3100" "4000 $core"; do
        set -- $ratio
        for seed in 1 2; do
            run "fifo_${release}_random_${1}_${2}_$seed" -P fifo_tb.WR_PERIOD=$1 -P fifo_tb.RD_PERIOD=$2 -P fifo_tb.SEED=$seed $plain
        done
    done

    # a second reset during the flush of the first, on both FIFOs, with
    # plain synchronizers and with synchronizers that resolve late
    for sides in "0 0 core_core" "0 1 core_mem" "1 0 mem_core" "1 1 mem_mem"; do
        set -- $sides
        run "fifo_${release}_pairs_request_$3" -P fifo_tb.CASE=1 -P fifo_tb.FIRST=$1 -P fifo_tb.SECOND=$2 \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 $plain
        run "fifo_${release}_late_pairs_request_$3" -P fifo_tb.CASE=1 -P fifo_tb.FIRST=$1 -P fifo_tb.SECOND=$2 \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -P fifo_tb.RANDOM_LATE=1 $skewed
    done
    for sides in "0 0 mem_mem" "0 1 mem_core" "1 0 core_mem" "1 1 core_core"; do
        set -- $sides
        run "fifo_${release}_pairs_fill_$3" -P fifo_tb.CASE=1 -P fifo_tb.FIRST=$1 -P fifo_tb.SECOND=$2 \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core $plain
        run "fifo_${release}_late_pairs_fill_$3" -P fifo_tb.CASE=1 -P fifo_tb.FIRST=$1 -P fifo_tb.SECOND=$2 \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.RANDOM_LATE=1 $skewed
    done

    # a core, a mem and a core reset, each soon after the last, with late
    # synchronizers, on the request FIFO
    run "fifo_${release}_late_triples_request" -P fifo_tb.CASE=3 -P fifo_tb.FIRST=0 -P fifo_tb.SECOND=1 -P fifo_tb.THIRD=0 \
        -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -P fifo_tb.RANDOM_LATE=1 $skewed

    # single short resets of each side with late synchronizers
    for first in 0 1; do
        run "fifo_${release}_late_resets_request_$first" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=$first \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -P fifo_tb.RANDOM_LATE=1 $skewed
        run "fifo_${release}_late_resets_fill_$first" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=$first \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.RANDOM_LATE=1 $skewed
    done

    # E-12: read side resets with the read clock 2.25 times slower, and the
    # far flush flag into the read side 2.9 ns late
    if [ "$release" = 1v1 ]; then
        flag=u_sync_wr_stop
    else
        flag=u_sync_wr_request
    fi
    run "fifo_${release}_skewed_read_resets" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=1 \
        -P fifo_tb.WR_PERIOD=1316 -P fifo_tb.RD_PERIOD=2966 -Pfifo_tb.SKEWED_A=\"$flag\" -P fifo_tb.SKEW_A=2900 $skewed
}

if fifo_source release_1_1 eco/fix_fifo.patch; then
    fifo_runs 1v1 889 release_1_1
fi
if fifo_source grade_1g25 eco/fix_fifo.patch grade/40_async_fifo.patch; then
    fifo_runs 1g25 800 grade_1g25
fi

# SEC-DED decoder
run secded tests/units/secded_dec_tb.sv rtl/secded_dec.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
