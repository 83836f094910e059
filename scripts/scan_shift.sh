#!/bin/bash
# scan_shift.sh WORK_DIR TESTBENCH CHAIN_LIST... -- NETLIST...
# Chain i is expected to be as long as the sum of chain i over the lists, so a list is given
# once for every instance that the chain passes. SIM_RUN holds the simulator command.
set -euo pipefail

work=$1
bench=$2
shift 2
lists=()
while [[ $# -gt 0 && $1 != -- ]]; do
  lists+=("$1")
  shift
done
shift
: "${SIM_RUN:?SIM_RUN must hold the simulator command}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# every list holds chains 0 to 7 on clk and chain 8 on ring_clk
for list in "${lists[@]}"; do
  if ! awk '$1 == "chain" { count++; if (($2 == 8) != ($3 == "ring_clk")) bad++ }
            END { exit !(count == 9 && bad == 0) }' "$list"; then
    echo "scan: $list does not list chains 0 to 7 on clk and 8 on ring_clk"
    exit 1
  fi
done
lengths=$(awk '$1 == "chain" { total[$2] += $4 }
               END { for (chain = 0; chain < 9; chain++) printf "+length%d=%d ", chain, total[chain] }' \
  "${lists[@]}")

# The kit models the RVT cells only. LVT and SLVT cells have the same functions, so each
# netlist is copied with its cells renamed to the RVT ones.
mkdir -p "$work/rvt"
list=$work/files.f
printf '%s\n' tb/scan/iqc_scan_check.sv "tb/scan/$bench.sv" > "$list"
for netlist in "$@"; do
  copy=$work/rvt/$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  echo "$copy" >> "$list"
done
ls sim/macros/*.sv "$cells"/asap7sc7p5t_*.v "$cells"/empty.v >> "$list"

status=0
$SIM_RUN -f "$list" --top "$bench" $lengths > "$work/sim.log" 2>&1 || status=$?
grep -o 'scan: .*' "$work/sim.log" || true
if [[ $status -ne 0 ]] || ! grep -q 'scan: PASS' "$work/sim.log"; then
  echo "scan: failed, see $work/sim.log"
  exit 1
fi
