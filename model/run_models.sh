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

# run one model: name, source, sed expression that picks the case
check() {
    name=$1
    source=$2
    pick=$3
    echo "model: $name: generating"

    if [ ! -f "$source" ]; then
        echo "model: $name: FAIL, $source missing"
        failed=$((failed + 1))
        return
    fi
    sed "$pick" "$source" > "$build/$name.m"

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
        echo "model: $name: FAIL, exit $status"
        grep -A2 'error trace for' "$build/$name.log" | sed -n 3p
        echo "model: $name: trace in $build/$name.log"
        failed=$((failed + 1))
    fi
}

check pipeline        "$root/model/pipeline.m" 's/^  FREE_AFTER_INSTALL: .*/  FREE_AFTER_INSTALL: true;/'
check messages_core   "$root/model/messages.m" 's/^  RUN_CASE: .*/  RUN_CASE: 0;/'
check messages_mem    "$root/model/messages.m" 's/^  RUN_CASE: .*/  RUN_CASE: 1;/'
check messages_inval  "$root/model/messages.m" 's/^  RUN_CASE: .*/  RUN_CASE: 2;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
