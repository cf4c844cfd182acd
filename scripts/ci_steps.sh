#!/usr/bin/env bash
# runs each check of the landing gate and prints one summary line
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_names=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/   | /'
    fi
}

step function make function
step lane_bench make lane-bench
step place make place
step early make early
step floorplan make floorplan-check

echo "failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
