#!/bin/sh
# Protocol model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300
passed=0
failed=0

# check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

mkdir -p "$build" || exit 1

# run one model: name, source, sed expression that picks the case, and a
# note for a counterexample that is expected
check() {
    name=$1
    source=$2
    pick=$3
    note=${4:-}
    echo "model: $name: generating"

    if [ ! -f "$source" ]; then
        echo "model: $name: FAIL, $source missing"
        failed=$((failed + 1))
        return
    fi
    sed "$pick" "$source" > "$build/$name.m"

    # check that every constant the case sets is in the model
    printf '%s\n' "$pick" | grep -o '/  [A-Z_]*: [^/]*;/' | tr -d '/' | while IFS= read -r line; do
        grep -qxF "$line" "$build/$name.m" || echo "$line"
    done > "$build/$name.unset"
    if [ -s "$build/$name.unset" ]; then
        echo "model: $name: FAIL, no constant $(head -1 "$build/$name.unset" | sed 's/^ *//; s/:.*//') in $source"
        failed=$((failed + 1))
        return
    fi

    if ! rumur --threads "$threads" --deadlock-detection stuttering \
            --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
        echo "model: $name: FAIL, rumur rejected the model"
        tail -5 "$build/$name.rumur.log"
        failed=$((failed + 1))
        return
    fi

    echo "model: $name: compiling"
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "model: $name: FAIL, cc failed"
        tail -5 "$build/$name.cc.log"
        failed=$((failed + 1))
        return
    fi

    echo "model: $name: checking (limit ${limit}s)"
    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "model: $name: FAIL, ran past ${limit}s"
        failed=$((failed + 1))
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "model: $name: PASS, $states (${seconds}s wall)"
        passed=$((passed + 1))
    else
        echo "model: $name: FAIL, exit $status${note:+ ($note)}"
        grep -A2 'error trace for' "$build/$name.log" | sed -n 3p
        echo "model: $name: trace in $build/$name.log"
        failed=$((failed + 1))
    fi
}

# run one case of the FIFO flush model: name, then rules, write and read run
# limits, pair gap, late crossings, write and read resets, resets in any
# state, hold and settle counts, the extra far view stage, the far view in
# the own reset and the setup-window rule, and a note
fifo() {
    name=$1
    note=${3:-}
    set -- $2
    check "$name" "$root/model/fifo_flush.m" "s/^  RULES: .*/  RULES: $1;/; s/^  WR_RUN: .*/  WR_RUN: $2;/; s/^  RD_RUN: .*/  RD_RUN: $3;/; s/^  PAIR_GAP: .*/  PAIR_GAP: $4;/; s/^  LATE: .*/  LATE: $5;/; s/^  WR_RESETS: .*/  WR_RESETS: $6;/; s/^  RD_RESETS: .*/  RD_RESETS: $7;/; s/^  ANY_RESETS: .*/  ANY_RESETS: ${8:-false};/; s/^  HOLD: .*/  HOLD: ${9:-24};/; s/^  SETTLE: .*/  SETTLE: ${10:-12};/; s/^  HELD_STAGE: .*/  HELD_STAGE: ${11:-true};/; s/^  FAR_RESET: .*/  FAR_RESET: ${12:-false};/; s/^  WINDOW: .*/  WINDOW: ${13:-false};/" "$note"
}

# run one case of the message model: name, then the case, the reset rules
# and the setup-window rule, and a note
messages() {
    name=$1
    note=${3:-}
    set -- $2
    check "$name" "$root/model/messages.m" "s/^  RUN_CASE: .*/  RUN_CASE: $1;/; s/^  RULES: .*/  RULES: $2;/; s/^  WINDOW: .*/  WINDOW: $3;/" "$note"
}

check pipeline        "$root/model/pipeline.m" 's/^  FREE_AFTER_INSTALL: .*/  FREE_AFTER_INSTALL: true;/'
messages messages_core   "0 3 false"
messages messages_mem    "1 3 false"
messages messages_inval  "2 3 false"

# the reset fix: each domain's logic takes its reset at an own edge, with
# the assertion in the setup window of any edge
messages messages_fix_core  "0 4 true"
messages messages_fix_mem   "1 4 true"
messages messages_fix_inval "2 4 true"

# the 1.25 GHz grade with a reset in the setup window of a FIFO edge
messages messages_window_fill    "1 3 true" "known miss of release 1.3, RC-1"
messages messages_window_request "0 3 true" "known miss of release 1.3"

# FIFO reset views of the 1.25 GHz grade: resets in any state, any clock
# ratio below 2, late crossings, the counts of the RTL
fifo fifo_views_request_any_resets "3 2 1 0 true 0 0 true 24 12 true false"
fifo fifo_views_fill_any_resets    "3 1 2 0 true 0 0 true 24 12 true false"

# the reset fix on the same views, with the setup-window rule
fifo fifo_fix_request_any_resets "4 2 1 0 true 0 0 true 24 12 true false true"
fifo fifo_fix_fill_any_resets    "4 1 2 0 true 0 0 true 24 12 true false true"

# the grade with a reset in the setup window of an edge
fifo fifo_views_window_fill    "3 1 2 0 true 0 0 true 24 12 true false true" "known miss of release 1.3, RC-1"
fifo fifo_views_window_request "3 2 1 0 true 0 0 true 24 12 true false true" "known miss of release 1.3"

# the first patch with reset views, which set the far view in the own reset
fifo fifo_views_far_set_request "3 2 1 0 true 0 0 true 16 8 false true" "miss of the first reset view patch"

# request and acknowledge flush of the first grade patch: any clock ratio
# below 2, late crossings
fifo fifo_request_two_core  "2 2 1 0 true 2 0"
fifo fifo_request_two_mem   "2 2 1 0 true 0 2"
fifo fifo_request_core_mem  "2 2 1 0 true 1 1"
fifo fifo_fill_two_mem      "2 1 2 0 true 2 0"
fifo fifo_fill_two_core     "2 1 2 0 true 0 2"
fifo fifo_fill_mem_core     "2 1 2 0 true 1 1"
fifo fifo_free_write_reset  "2 0 0 0 true 1 0"
fifo fifo_free_read_reset   "2 0 0 0 true 0 1"
fifo fifo_request_core_mem_core "2 2 1 3 true 2 1" "miss of the first grade patch"

# FIFO flush of release 1.1 at 889 ps against 1.000 ns
fifo fifo_1v1_request_plain_two_core  "1 2 1 7 false 2 0"
fifo fifo_1v1_request_plain_two_mem   "1 2 1 7 false 0 2"
fifo fifo_1v1_request_plain_core_mem  "1 2 1 7 false 1 1"
fifo fifo_1v1_fill_plain_two_mem      "1 1 2 7 false 2 0"
fifo fifo_1v1_fill_plain_two_core     "1 1 2 7 false 0 2"
fifo fifo_1v1_fill_plain_mem_core     "1 1 2 7 false 1 1"
fifo fifo_1v1_request_late_core       "1 2 1 7 true 1 0"
fifo fifo_1v1_request_late_mem        "1 2 1 7 true 0 1"
fifo fifo_1v1_fill_late_mem           "1 1 2 7 true 1 0"
fifo fifo_1v1_fill_late_core          "1 1 2 7 true 0 1"
fifo fifo_1v1_request_late_core_mem   "1 2 1 7 true 1 1" "known miss of release 1.1"
fifo fifo_1v1_free_read_reset         "1 0 0 0 true 0 1" "known miss of release 1.1, E-12"

# release 1.1 with a reset in the setup window of an edge, plain
# synchronizers
fifo fifo_1v1_window_fill    "1 1 2 7 false 1 0 false 24 12 true false true" "known miss of release 1.1"
fifo fifo_1v1_window_request "1 2 1 7 false 1 0 false 24 12 true false true" "known miss of release 1.1"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
