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

# A late change of the partition, when eco/ holds one, runs beside the release's steps.
eco=false
ls eco/*.patch > /dev/null 2>&1 && eco=true

# targets of the partition's ECO in flow/eco_group.mk
ECO_GROUP_TARGET="eco-group"
ECO_GROUP_CHECKS="eco-group-start-bad eco-group-digests eco-group-digests-bad eco-group-frozen-check
    eco-group-frozen-check-bad eco-group-wires-held eco-group-wires-held-bad eco-group-timing-check-bad"

# A make that runs beside another one in this build folder gets the release stages' keys
# as old files, so that it never rewrites them while the other make reads them.
held_keys() {
    for key in build/flow/iqc_group/*.key build/flow/iqc_top/*.key; do
        [ -e "$key" ] && printf -- '-o %s ' "$key"
    done
}

# The partition's sign-off runs beside the top's layout steps, and the top's sign-off waits
# for it, since it reads the partition's report. The partition's sign-off is called directly,
# because make would rewrite the partition's stage keys that the layout lane is reading.
step layout_group make final-group

{
    step signoff_group signoff run signoff/iqc_group.toml $SIGNOFF_ARGS
    step partition_digests make partition-digests partition-digests-bad
} &
group_lane=$!

# the partition's ECO starts from its release database, and its sign-off follows
if $eco; then
    {
        step eco_group make $(held_keys) $ECO_GROUP_TARGET
        step eco_group_checks make -k $(held_keys) $ECO_GROUP_CHECKS
        step eco_function make $(held_keys) eco-model-test eco-model-bad eco-release-bad eco-g1-release13
        # with --record both partition runs rewrite runs/signoff.csv, so they take turns
        while [ ! -s $steps/results/signoff_group ]; do sleep 10; done
        step signoff_group_eco signoff run signoff/iqc_group_eco.toml $SIGNOFF_ARGS
    } &
    eco_lane=$!
fi

step layout_top make final-top
step scan_shift make scan-shift SCAN_STAGE=final
step scan_shift_bad make scan-shift-bad SCAN_STAGE=final
step scan_order_bad make scan-order-bad
step spare_map make spare-map spare-map-bad
step recover_guard_bad make recover-guard-bad
step reset_xcheck_netlist make xcheck-netlist
wait $group_lane

{
    step signoff_top make signoff-top
} &
top_lane=$!
names="layout_group signoff_group partition_digests layout_top scan_shift scan_shift_bad scan_order_bad spare_map
    recover_guard_bad reset_xcheck_netlist signoff_top"

# The top is frozen, so only its GDS takes the changed partition.
if $eco; then
    wait $eco_lane
    step eco_top make $(held_keys) eco-top
    names="$names eco_group eco_group_checks eco_function signoff_group_eco eco_top"
fi
wait $top_lane

# The own checks, the cell classification and the budget comparison read the top's sign-off
# folder. Each flat session takes about 3.5 GB.
{
    step own_checks make -k -j2 own-checks
    step own_checks_bad make -k -j2 own-checks-bad
    step classify make classify classify-bad
    step budget_compare make budget-compare budget-compare-bad
} &
checks_lane=$!
names="$names own_checks own_checks_bad classify budget_compare"

# The top ECO's [frozen] table starts from the release top's sign-off folder, and its own
# checks take the top's netlist and parasitics from there too.
if $eco; then
    {
        step signoff_top_eco make signoff-top-eco
    } &
    top_eco_lane=$!
    step own_checks_eco make -k -j2 own-checks-eco
    step own_checks_bad_eco make -k -j2 own-checks-bad-eco
    wait $top_eco_lane
    names="$names signoff_top_eco own_checks_eco own_checks_bad_eco"
fi
wait $checks_lane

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
