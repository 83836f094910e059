#!/bin/bash
# runs every continuous-integration step, even after a failure, and ends with one count line
cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)" > build/ci/results/$name
    else
        {
            echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
            tail -25 "$log" | sed 's/^/    /'
        } > build/ci/results/$name
    fi
}

# The testbench copy is written once, before the lanes that read it start.
step testbench make testbench

# The lanes run side by side, and the steps of one lane share no build folder with
# another lane's. The flow lane keeps its order, since each step reads the one before.
{
    step function_top make function-top
} &
{
    step function_group make function-group
    step model make model-test model-bad
    step reset_xcheck make xcheck-rtl
    step reset_xcheck_bad make xcheck-bad
} &
{
    step assertions_bad make assertions-bad
    step faults_before make faults-before
} &
{
    step flow make ci-flow
    step equivalence make equivalence-group
    step early make early-ci
    step floorplan_top make floorplan-check-top floorplan-check-bad-top
} &
wait

passed=0
failed=0
failures=""
for name in testbench model function_group function_top flow equivalence early floorplan_top \
    reset_xcheck reset_xcheck_bad assertions_bad faults_before; do
    result=build/ci/results/$name
    if [ ! -s $result ]; then
        echo "FAIL $name (no result)"
    else
        cat $result
    fi
    if [ -s $result ] && head -1 $result | grep -q "^PASS "; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
