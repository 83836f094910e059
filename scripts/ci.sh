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

# A late change in eco/ adds a lane for each of its two configurations, on the patched copy
# that is written here once, before any lane starts.
eco_names=""
if ls eco/*.patch > /dev/null 2>&1; then
    step eco_sources make eco-sources
    eco_names="eco_sources function_group_eco eco_checks function_top_eco"
fi

# The lanes run side by side, and the steps of one lane share no build folder with
# another lane's. The flow lane keeps its order, since each step reads the one before.
if [ -n "$eco_names" ]; then
    {
        step function_group_eco make function-group-eco
        step eco_checks make eco-model-test eco-model-bad eco-release-bad eco-g1-release13
    } &
    {
        step function_top_eco make function-top-eco
    } &
fi
{
    step function_top make function-top
} &
{
    step function_group make function-group
    step model make model-test
    step reset_xcheck make xcheck-rtl
    step reset_xcheck_bad make xcheck-bad
} &
{
    step assertions_bad make assertions-bad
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
for name in model function_group function_top flow equivalence early floorplan_top \
    reset_xcheck reset_xcheck_bad assertions_bad $eco_names; do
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
