#!/bin/bash
# assertion_case.sh WORK_DIR CASE.patch
# The patch's first two lines name the bench run (test:) and the message of the assertion
# or bench check that must fire (expect:). An optional bench: line names the testbench's top
# module, iqc_tb unless given. SIM_RUN holds the simulator command, and TB_DIR the patched
# copy of the testbench.
set -euo pipefail

work=$1
case_file=$2
: "${SIM_RUN:?SIM_RUN must hold the simulator command}"
: "${TB_DIR:?TB_DIR must name the patched copy of the testbench}"
name=$(basename "$case_file" .patch)
test=$(sed -n 's/^test: *//p' "$case_file" | head -1)
expect=$(sed -n 's/^expect: *//p' "$case_file" | head -1)
bench=$(sed -n 's/^bench: *//p' "$case_file" | head -1)
bench=${bench:-iqc_tb}
if [[ -z $test || -z $expect ]]; then
  echo "$name: the case names no test or no expected message"
  exit 1
fi
if [[ ! -f $TB_DIR/$bench.sv ]]; then
  echo "$name: no testbench $TB_DIR/$bench.sv"
  exit 1
fi

# patched copy of the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/"
if ! patch -s -d "$work" -p1 < "$case_file"; then
  echo "$name: the patch does not apply to the RTL"
  exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$work/files.f
ls "$work"/rtl/*.sv > "$list"
ls "$TB_DIR/iqc_tb_pkg.sv" "$TB_DIR/$bench.sv" sim/macros/*.sv "$cells"/asap7sc7p5t_*.v >> "$list"

# the run must fail on the expected message, whatever else it reports. A bench check
# only prints its failure, so a run also fails when its last line is not BENCH PASS.
status=0
$SIM_RUN -f "$list" --top "$bench" "+test=$test" > "$work/sim.log" 2>&1 || status=$?
if [[ $status -eq 0 ]] && [[ $(tail -n 1 "$work/sim.log") == "BENCH PASS" ]]; then
  echo "$name: the run passed the broken design, see $work/sim.log"
  exit 1
fi
if ! grep -qF "$expect" "$work/sim.log"; then
  echo "$name: the run failed without \"$expect\", see $work/sim.log"
  exit 1
fi
echo "$name: fired ($expect)"
