#!/bin/bash
# xcheck_reset.sh WORK_DIR SOURCE...
# Sources ending in .v are netlists. SIM_RUN holds the simulator command.
set -euo pipefail

work=$1
shift
: "${SIM_RUN:?SIM_RUN must hold the simulator command}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# The kit models the RVT cells only. LVT and SLVT cells have the same functions, so each
# netlist is copied with its cells renamed to the RVT ones.
mkdir -p "$work/rvt"
list=$work/files.f
echo tb/xcheck/iqc_xcheck_tb.sv > "$list"
for source in "$@"; do
  if [[ $source == *.v ]]; then
    copy=$work/rvt/$(basename "$(dirname "$source")")_$(basename "$source")
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source" > "$copy"
    echo "$copy" >> "$list"
  else
    echo "$source" >> "$list"
  fi
done
ls sim/macros/*.sv "$cells"/asap7sc7p5t_*.v >> "$list"

status=0
$SIM_RUN -f "$list" --top iqc_xcheck_tb > "$work/sim.log" 2>&1 || status=$?
grep -o 'xcheck: .*' "$work/sim.log" || true
if [[ $status -ne 0 ]] || ! grep -q 'xcheck: PASS' "$work/sim.log"; then
  echo "xcheck: failed, see $work/sim.log"
  exit 1
fi
