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
expected=0
unexpected=0

# Runs that are listed to fail, with what each shows
declare -A known=(
  [fifo_1v1_late_pairs_request_mem_core]="known miss of release 1.1: a request read twice"
  [fifo_1v1_late_triples_request]="known miss of release 1.1: a request read twice"
  [fifo_1v1_skewed_read_resets]="known miss of release 1.1: E-12"
  [fifo_1v1_window_push_request]="known miss of release 1.1: RC-1, a word split at a push edge"
  [fifo_1v1_window_push_fill]="known miss of release 1.1: RC-1, a word split at a push edge"
  [fifo_1v1_late_window_push_fill]="known miss of release 1.1: RC-1, a word split at a push edge"
  [fifo_1v1_window_rc1_fill]="known miss of release 1.1: RC-1"
  [fifo_1g25_window_push_request]="known miss of the release 1.3 grade: RC-1, a word split at a push edge"
  [fifo_1g25_window_push_fill]="known miss of the release 1.3 grade: RC-1, a word split at a push edge"
  [fifo_1g25_late_window_push_fill]="known miss of the release 1.3 grade: RC-1, a word split at a push edge"
  [fifo_1g25_window_rc1_fill]="known miss of the release 1.3 grade: RC-1"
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
        if [ -n "${known[$name]:-}" ]; then
            echo "$name: listed to fail, but passed"
            unexpected=$((unexpected + 1))
        fi
    else
        grep -m 3 "ERROR" "$build/$name.log"
        tail -1 "$build/$name.log"
        failed=$((failed + 1))
        if [ -n "${known[$name]:-}" ]; then
            echo "$name: FAIL, as listed (${known[$name]})"
            expected=$((expected + 1))
        else
            echo "$name: FAIL"
            unexpected=$((unexpected + 1))
        fi
    fi
}

# FIFO of release 1.1, and of the 1.25 GHz grade on top of it. The grade's
# patch also changes the top level and the design file, so its copy holds
# the sources that the grade's build patches, in the same order.
fifo_source() {
    local name=$1
    shift
    echo "patching $name FIFO"
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    cp -r rtl tb design.json "$build/$name/"
    for change in "$@"; do
        if [ ! -f "$change" ] || ! patch -s -p1 -d "$build/$name" --no-backup-if-mismatch < "$change" > "$build/$name.patch.log" 2>&1; then
            echo "$name: FAIL, $change does not apply"
            failed=$((failed + 1))
            unexpected=$((unexpected + 1))
            return 1
        fi
    done
}

cells="tb/cells/AO22x2_ASAP7_75t_R.v tb/cells/INVx2_ASAP7_75t_R.v"

# Each release at its core period against mem_clk at 1.000 ns
fifo_runs() {
    local release=$1
    local core=$2
    local source="$build/$3/rtl"
    local unit="$source/async_fifo.v"
    local view=""
    local ratio seed sides first flag order event

    # the grade's unit is the FIFO with the two reset views beside it
    if [ -f "$source/reset_view.v" ]; then
        unit="-DRESET_VIEW $source/async_fifo.v $source/reset_view.v"
        view=1
    fi

    # a reset synchronizer that takes the assertion at a local edge
    if grep -q "u_assert" "$source/reset_sync.v"; then
        unit="-DLOCAL_ASSERT $unit"
    fi
    unit="$unit $source/reset_sync.v"
    local plain="tests/units/async_fifo_tb.sv $unit rtl/sync_2ff.v $cells"
    local skewed="-DSKEWED_SYNC tests/units/async_fifo_tb.sv $unit $cells"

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

    # Three and more resets in a row with late synchronizers, on both
    # FIFOs. The orders are given as core and mem resets, and the request
    # FIFO is written on core_clk, the fill FIFO on mem_clk.
    for order in "core_mem_core 010 101" "mem_core_mem 101 010" "both_three bbb bbb" \
            "core_mem_core_mem_core 01010 10101" "mixed_with_both 0b1b0 1b0b1"; do
        set -- $order
        run "fifo_${release}_late_sequence_request_$1" -P fifo_tb.CASE=5 -P fifo_tb.SEQUENCE=\"$2\" \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -P fifo_tb.RANDOM_LATE=1 $skewed
        run "fifo_${release}_late_sequence_fill_$1" -P fifo_tb.CASE=5 -P fifo_tb.SEQUENCE=\"$3\" \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.RANDOM_LATE=1 $skewed
    done

    # single short resets of each side with late synchronizers
    for first in 0 1; do
        run "fifo_${release}_late_resets_request_$first" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=$first \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -P fifo_tb.RANDOM_LATE=1 $skewed
        run "fifo_${release}_late_resets_fill_$first" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=$first \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.RANDOM_LATE=1 $skewed
    done

    # power-up with the shortest resets, in four-state simulation
    for seed in 1 2 3 4; do
        run "fifo_${release}_power_up_request_$seed" -P fifo_tb.CASE=4 -P fifo_tb.SEED=$seed \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 $plain
        run "fifo_${release}_power_up_fill_$seed" -P fifo_tb.CASE=4 -P fifo_tb.SEED=$seed \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core $plain
    done

    # E-12: read side resets with the read clock 2.25 times slower, and the
    # far flush flag or view into the read side 2.9 ns late
    if [ -n "$view" ]; then
        flag=u_view_rd.u_sync_far
    elif [ "$release" = 1v1 ]; then
        flag=dut.u_sync_wr_stop
    fi
    run "fifo_${release}_skewed_read_resets" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=1 \
        -P fifo_tb.WR_PERIOD=1316 -P fifo_tb.RD_PERIOD=2966 -Pfifo_tb.SKEWED_A=\"$flag\" -P fifo_tb.SKEW_A=2900 $skewed

    # One reset in the setup window of a push, pop or clear edge of its own
    # side, with the flops that depend on it taking either value bit by bit;
    # plain and late synchronizers
    local kinds=(push pop clear)
    for event in 0 1 2; do
        run "fifo_${release}_window_${kinds[$event]}_request" -P fifo_tb.CASE=6 -P fifo_tb.EVENT=$event \
            -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -P fifo_tb.TRIALS=300 $plain
        run "fifo_${release}_window_${kinds[$event]}_fill" -P fifo_tb.CASE=6 -P fifo_tb.EVENT=$event \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.TRIALS=300 $plain
        run "fifo_${release}_late_window_${kinds[$event]}_fill" -P fifo_tb.CASE=6 -P fifo_tb.EVENT=$event \
            -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.TRIALS=300 -P fifo_tb.RANDOM_LATE=1 $skewed
    done

    # design review RC-1: the memory reset 10 ps before a push edge of the
    # fill FIFO, half the word new and the pointers advanced
    run "fifo_${release}_window_rc1_fill" -P fifo_tb.CASE=7 \
        -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -P fifo_tb.TRIALS=100 $plain

    # Write side resets with the far reset view into the read side 4 ns
    # late and the pointer on time, so that the read side can see the
    # pointer move before it sees the reset (the flush model's late view)
    if [ -n "$view" ]; then
        flag=u_view_rd.u_sync_far
    else
        flag=dut.u_sync_wr_reset
    fi
    run "fifo_${release}_skewed_write_resets_request" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=0 \
        -P fifo_tb.WR_PERIOD=$core -P fifo_tb.RD_PERIOD=1000 -Pfifo_tb.SKEWED_A=\"$flag\" -P fifo_tb.SKEW_A=4000 $skewed
    run "fifo_${release}_skewed_write_resets_fill" -P fifo_tb.CASE=2 -P fifo_tb.FIRST=0 \
        -P fifo_tb.WR_PERIOD=1000 -P fifo_tb.RD_PERIOD=$core -Pfifo_tb.SKEWED_A=\"$flag\" -P fifo_tb.SKEW_A=4000 $skewed
}

if fifo_source release_1_1 eco/fix_fifo.patch; then
    fifo_runs 1v1 889 release_1_1
fi
if fifo_source grade_1g25 $(ls eco/rtl.patch eco/fix_inval.patch eco/fix_fifo.patch eco/bench.patch 2> /dev/null) grade/*.patch; then
    fifo_runs 1g25 800 grade_1g25
fi

# Release 1.4 and the 1.25 GHz grade after it, whose resets reach the logic
# at a local edge
eco="eco/rtl.patch eco/fix_inval.patch eco/fix_fifo.patch eco/bench.patch"
if fifo_source release_1_4 $eco grade/40_async_fifo.patch eco/reset_domains.patch; then
    fifo_runs 1v4 889 release_1_4
fi
if fifo_source grade_1g25_1_4 $eco grade/40_async_fifo.patch eco/reset_domains.patch grade/41_axi_capture.patch; then
    fifo_runs 1g25v4 800 grade_1g25_1_4
fi

# SEC-DED decoder, left out with UNIT_SELECT=fifo
if [ "${UNIT_SELECT:-all}" != fifo ]; then
    run secded tests/units/secded_dec_tb.sv rtl/secded_dec.v
fi

if [ "$expected" -gt 0 ]; then
    echo "$expected of the failures are listed above as expected"
fi
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ]
