#!/bin/bash
# rebuilds the partition, the release top and its ECO to GDS, runs the sign-off command on the
# partition and the ECO and then the own checks on the ECO's layout, going on after a failure,
# and ends with one count line. SIGNOFF_FROZEN_TOP=1 also signs off the unpatched top.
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

# Two lanes run side by side once the partition is built. The sign-off of a top takes up to
# 30 GB of the machine's 47, so the ECO's and the release top's never run together, and the
# partition's runs beside the top's layout steps. The ECO's sign-off reads the partition's
# report, so it waits for that lane. The partition's sign-off is called directly, because
# make would rewrite the partition's stage keys that the layout lane is reading.
step layout_group make final-group

{
    step signoff_group signoff run signoff/iqc_group.toml $SIGNOFF_ARGS
    step partition_digests make partition-digests partition-digests-bad
} &
group_lane=$!

step layout_top make final-top
step layout_eco make final-eco
step eco_frozen_table make eco-frozen-check
step eco_wires_held make eco-wires-held
step scan_shift_eco make scan-shift-eco
step scan_shift_bad make scan-shift-bad SCAN_STAGE=final
step reset_xcheck_netlist_eco make xcheck-netlist-eco
wait $group_lane

step signoff_eco make signoff-eco

# The own checks have no make prerequisites, so they can run beside a sign-off. Each
# flat session takes about 3.5 GB.
{
    step own_checks_eco make -k -j2 own-checks-eco
    step own_checks_bad_eco make -k -j2 own-checks-bad-eco
} &
own_lane=$!
names="layout_group signoff_group partition_digests layout_top layout_eco eco_frozen_table eco_wires_held scan_shift_eco scan_shift_bad
    reset_xcheck_netlist_eco signoff_eco own_checks_eco own_checks_bad_eco"
if [ "${SIGNOFF_FROZEN_TOP:-0}" = 1 ]; then
    step signoff_top signoff run signoff/iqc_top.toml $SIGNOFF_ARGS
    names="$names signoff_top"
fi
wait $own_lane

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
