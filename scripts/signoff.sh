#!/bin/bash
# rebuilds both levels to GDS, runs the sign-off command on each and then the own checks,
# going on after a failure, and ends with one count line
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/signoff_steps/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($(( $(date +%s) - start )) s), see $log"
        grep -E "^(FAIL|SIGNOFF)" "$log" | head -20 | sed 's/^/    /'
    fi
}

step layout_group make final-group
step signoff_group make signoff-group
step layout_top make final-top
step signoff_top make signoff-top
step own_checks make -k own-checks
step own_checks_bad make -k own-checks-bad
step scan_shift make scan-shift SCAN_STAGE=final
step scan_shift_bad make scan-shift-bad SCAN_STAGE=final
step reset_xcheck_netlist make xcheck-netlist

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
