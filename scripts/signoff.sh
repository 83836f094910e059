#!/bin/bash
# rebuilds the partition and the top to GDS, runs the sign-off command on both and then the
# own checks, going on after a failure, and ends with one count line
cd "$(dirname "$0")/.."
steps=build/signoff_steps
rm -rf $steps/results
mkdir -p $steps/results

step() {
    local name=$1
    shift
    local log=$steps/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)" | tee $steps/results/$name
    else
        {
            echo "FAIL $name ($(( $(date +%s) - start )) s), see $log"
            grep -E "^(FAIL|SIGNOFF)" "$log" | head -20 | sed 's/^/    /'
        } | tee $steps/results/$name
    fi
}

# The partition's sign-off runs beside the top's layout steps, and the top's sign-off waits
# for it, since it reads the partition's report. The partition's sign-off is called directly,
# because make would rewrite the partition's stage keys that the layout lane is reading.
step testbench make testbench
step layout_group make final-group

{
    step signoff_group signoff run signoff/iqc_group.toml $SIGNOFF_ARGS
    step partition_digests make partition-digests partition-digests-bad
} &
group_lane=$!

step layout_top make final-top
step scan_shift make scan-shift SCAN_STAGE=final
step scan_shift_bad make scan-shift-bad SCAN_STAGE=final
step scan_order_bad make scan-order-bad
step spare_map make spare-map spare-map-bad
step recover_guard_bad make recover-guard-bad
step reset_xcheck_netlist make xcheck-netlist
wait $group_lane

step signoff_top make signoff-top
names="testbench layout_group signoff_group partition_digests layout_top scan_shift scan_shift_bad scan_order_bad
    spare_map recover_guard_bad reset_xcheck_netlist signoff_top"

# The own checks, the cell classification and the budget comparison read the top's sign-off
# folder. Each flat session takes about 3.5 GB.
step own_checks make -k -j2 own-checks
step own_checks_bad make -k -j2 own-checks-bad
step classify make classify classify-bad
step budget_compare make budget-compare budget-compare-bad
names="$names own_checks own_checks_bad classify budget_compare"

passed=0
failed=0
failures=""
for name in $names; do
    result=$steps/results/$name
    if [ -s $result ] && head -1 $result | grep -q "^PASS "; then
        passed=$((passed + 1))
    else
        [ -s $result ] || echo "FAIL $name (no result)"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
