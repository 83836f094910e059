#!/bin/bash
# runs every continuous-integration step, even after a failure, and ends with one count line
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

step model make model-test
step function_group make function-group
step function_top make function-top
step flow make ci-flow
step equivalence make equivalence-group
step early make early-ci
step floorplan_top make floorplan-check-top
step reset_xcheck make xcheck-rtl
step reset_xcheck_bad make xcheck-bad
step assertions_bad make assertions-bad

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
