#!/bin/sh
# Runs critical_slvt.tcl on a routed top and fails unless the guard refuses the forced set.
# usage: PNR=<place and route command> run.sh ROUTED_ODB PARTITION_FOLDER LOG
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
database=$(realpath "$1")
partition=$(realpath "$2")
log=$3
runner=${PNR:-}
if [ -z "$runner" ] || [ ! -r "$database" ] || [ ! -d "$partition" ]; then
  echo "FAIL recover guard: no runner, database or partition views"
  exit 1
fi

cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_THREADS=${FLOW_THREADS:-4} FLOW_LEVEL=top \
  FLOW_OUT=$(dirname "$database") FLOW_PARTITION=$partition FLOW_SDC=constraints/iqc_top_func.sdc \
  RECOVER_CASE_DB=$database "$runner" -no_init -no_splash -exit tests/cases/recover/critical_slvt.tcl > "$log" 2>&1
status=$?

refusal=$(grep -E '^recover threshold: set forced \([0-9]+ cells\) refused: ' "$log")
restored=$(grep -E '^case: .* all restored$' "$log")
if [ $status -ne 0 ] || [ -z "$refusal" ] || [ -z "$restored" ]; then
  echo "FAIL recover guard: the forced set was not refused and restored (exit $status), see $log"
  exit 1
fi
echo "PASS recover guard: $refusal"
