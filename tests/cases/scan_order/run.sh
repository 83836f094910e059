#!/bin/bash
# run.sh TOP_DB WORK_DIR
# Each case gives the scan order procs a bad input, and each must stop with its own message.
# PNR_RUN holds the place and route command; FLOW_HOME, FLOW_PARTITION and FLOW_SDC are as for
# the top's flow stages.
set -uo pipefail

db=$1
work=$2
: "${PNR_RUN:?PNR_RUN must hold the place and route command}"
: "${FLOW_PARTITION:?FLOW_PARTITION must name the partition views}"
: "${FLOW_SDC:?FLOW_SDC must name the function constraints}"
chains=$(dirname "$db")/reports/scan_chains.rpt
cases=(
  "short_chain|does not match"
  "swapped_domain|is not clocked by ring_clk"
  "no_delay_cells|no library cell matches"
)

failures=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/reports"
  if [[ -f tests/cases/scan_order/$name.awk ]]; then
    awk -f "tests/cases/scan_order/$name.awk" "$chains" > "$dir/reports/scan_chains.rpt"
  else
    cp "$chains" "$dir/reports/scan_chains.rpt"
  fi
  if SCAN_ORDER_CASE=$name SCAN_ORDER_DB=$db \
    FLOW_LEVEL=top FLOW_OUT=$dir $PNR_RUN tests/cases/scan_order/run_case.tcl > "$dir/run.log" 2>&1; then
    echo "scan order: $name passed a bad input, see $dir/run.log"
    failures=$((failures + 1))
  elif ! grep -q "$expected" "$dir/run.log"; then
    echo "scan order: $name failed without \"$expected\", see $dir/run.log"
    failures=$((failures + 1))
  else
    echo "scan order: $name failed as expected ($expected)"
  fi
done
exit $((failures > 0))
