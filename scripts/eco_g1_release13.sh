#!/bin/bash
# eco_g1_release13.sh WORK_DIR
# Runs G1's cases of the patched testbench on the release 1.3 RTL, which must fail them:
# a copy takes the testbench and model patches of eco/ but not the RTL patch.
set -euo pipefail

work=$1
: "${SIM_RUN:?SIM_RUN must hold the simulator command}"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts, for the cell models of the kit}"
rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl tb model sim "$work/src/"
for patch_file in eco/tb.patch eco/model.patch; do
  patch -s -p1 -d "$work/src" --no-backup-if-mismatch < "$patch_file"
done

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
status=0
for run in "iqc_group_tb release_in_symbol" "iqc_tb dropped_symbol"; do
  read -r bench test <<< "$run"
  list=$work/$test.f
  ls "$work"/src/rtl/*.sv "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$work"/src/sim/macros/*.sv > "$list"
  ls "$work/src/tb/$bench.sv" "$work/src/tb/iqc_tb_pkg.sv" >> "$list"
  run_status=0
  $SIM_RUN -f "$list" --top "$bench" "+test=$test" > "$work/$test.log" 2>&1 || run_status=$?
  if [[ $run_status -eq 0 ]] && [[ $(tail -n 1 "$work/$test.log") == "BENCH PASS" ]]; then
    echo "$test: passed on the release 1.3 RTL, see $work/$test.log"
    status=1
  elif ! grep -q "^BENCH FAIL $test: .* checks failed" "$work/$test.log"; then
    echo "$test: ended without the bench's count of failed checks, see $work/$test.log"
    status=1
  else
    echo "$test: fails on the release 1.3 RTL ($(grep -m1 "checks failed" "$work/$test.log" | sed 's/^BENCH FAIL //'))"
    grep "^BENCH FAIL" "$work/$test.log" | head -6 | sed 's/^/    /'
  fi
done
exit $status
