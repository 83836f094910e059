#!/bin/bash
# run.sh [WORK_DIR [CASE.patch ...]]
# Each case patch undoes part of the release's clearing in the patched copy of the RTL, names the
# bench run (test:, bench:) and the assertion message or bench check that must fire (expect:). The
# copy is the one that make eco-sources writes, and the run starts from the project's root, where
# the cases are. With no case given, the patches beside this script are run. SIM_RUN holds the
# simulator command.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/checks/eco_assertions}
shift || true
cases=("$@")
if [[ ${#cases[@]} -eq 0 ]]; then
  cases=(tests/cases/eco_assertions/*.patch)
fi
: "${SIM_RUN:?SIM_RUN must hold the simulator command}"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts, for the cell models of the kit}"
cd "$root"
make --no-print-directory -s eco-sources
copy=build/eco/src

status=0
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .patch)
  test=$(sed -n 's/^test: *//p' "$case_file" | head -1)
  expect=$(sed -n 's/^expect: *//p' "$case_file" | head -1)
  bench=$(sed -n 's/^bench: *//p' "$case_file" | head -1)
  bench=${bench:-iqc_tb}
  if [[ -z $test || -z $expect ]]; then
    echo "$name: the case names no test or no expected message"
    status=1
    continue
  fi

  # the broken copy
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$copy/rtl" "$work/$name/"
  if ! patch -s -d "$work/$name" -p1 < "$case_file"; then
    echo "$name: the patch does not apply to the patched RTL"
    status=1
    continue
  fi
  list=$work/$name/files.f
  ls "$work/$name"/rtl/*.sv > "$list"
  ls "$copy/tb/iqc_tb_pkg.sv" "$copy/tb/$bench.sv" "$copy"/sim/macros/*.sv "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v >> "$list"

  # the run must fail, and on the expected message
  run_status=0
  $SIM_RUN -f "$list" --top "$bench" "+test=$test" > "$work/$name/sim.log" 2>&1 || run_status=$?
  if [[ $run_status -eq 0 ]] && [[ $(tail -n 1 "$work/$name/sim.log") == "BENCH PASS" ]]; then
    echo "$name: the run passed the broken design, see $work/$name/sim.log"
    status=1
  elif ! grep -qF "$expect" "$work/$name/sim.log"; then
    echo "$name: the run failed without \"$expect\", see $work/$name/sim.log"
    status=1
  else
    echo "$name: fired ($expect)"
  fi
done
exit $status
