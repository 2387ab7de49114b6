#!/bin/bash
# Netlist simulation for power activity
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog"
lane_netlist="${LANE_NETLIST:-$root/build/lane/final.v}"
quad_netlist="${QUAD_NETLIST:-$root/build/quad/final.v}"
level=lane
run=workload22
build="$root/build/power/sim"
threads=4
seed=1
from_ns=""
to_ns=""

usage() {
  echo "usage: $0 --level lane|quad --run workload22|workload12|shift [--from NS] [--to NS] [--threads N] [--seed N] [--build DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --run) run="$2"; shift 2 ;;
    --from) from_ns="$2"; shift 2 ;;
    --to) to_ns="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) usage ;;
  esac
done
case "$level" in lane|quad) ;; *) usage ;; esac
case "$run" in workload22|workload12|shift) ;; *) usage ;; esac

name="${level}_${run}"
mkdir -p "$build"
log="$build/$name.log"
rm -f "$build/$name.saif" "$build/$name.net.saif"

# Copy a netlist for simulation
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so the copy names
# the RVT cell in their place.
prepare() {
  local source="$1" copy="$2"
  if [ ! -s "$source" ]; then
    echo "run_power_sim: netlist $source is missing"
    exit 1
  fi
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$source" > "$copy"
}

# Correct the SRAM model, which ORs a write into the old word
sram_model="$build/$name.fakeram_256x64.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x64.v" > "$sram_model"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$sram_model"; then
  echo "run_power_sim: could not correct the SRAM model"
  exit 1
fi

models=("$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v" "$sram_model")
rtl=("$root"/rtl/lane/gf10_pkg.sv "$root"/rtl/lane/line_pkg.sv "$root"/rtl/common/*.sv)
bench=("$root/model/snt_code_pkg.sv" "$root/model/snt_model_pkg.sv" "$root/tb/snt_stim_pkg.sv" "$root/tb/snt_quad_tb.sv")
prepare "$lane_netlist" "$build/$name.lane.v"
netlists=("$build/$name.lane.v")
if [ "$level" = quad ]; then
  prepare "$quad_netlist" "$build/$name.quad.v"
  netlists+=("$build/$name.quad.v")
fi

# Pick the bench, its run and the scope of the activity
# The lane stands as dut.u_lane0 of the quad bench, as the sign-off runs it. In shift the chains' lengths
# come from the netlist, and the window is the half span either side of the random data's end: there the
# chains hold on average as many random bits as in a full chain.
plusargs=()
if [ "$run" = shift ]; then
  top="${level}_scan_tb"
  if [ "$level" = lane ]; then
    tclsh "$root/tests/scan/scan_chains.tcl" --top snt_lane --plusargs "$build/$name.plusargs" \
      --members "$build/$name.members" "$build/$name.lane.v" > "$build/$name.chains"
    scope="lane_scan_tb.dut"
    design=("$build/$name.lane.v")
  else
    tclsh "$root/tests/scan/scan_chains.tcl" --top snt_quad --plusargs "$build/$name.plusargs" \
      --members "$build/$name.members" "$build/$name.lane.v" "$build/$name.quad.v" > "$build/$name.chains"
    scope="quad_scan_tb.dut"
    design=("${netlists[@]}")
  fi
  read -r -a plusargs <<< "$(tr "\n" " " < "$build/$name.plusargs")"
  span=$(tr ' ' '\n' < "$build/$name.plusargs" | sed -n 's/^+chain_length_[0-9]*=//p' | sort -n | tail -n 1)
  if [ -z "$span" ]; then
    echo "run_power_sim: no chain length traced, see $build/$name.chains"
    exit 1
  fi
  from_ns=${from_ns:-$((span * 25))}
  to_ns=${to_ns:-$((span * 35))}
  sources=("${models[@]}" "${design[@]}" "$root/tests/scan/scan_shift.sv" "$root/tests/scan/$top.sv")
  plusargs+=("+seed=$seed")
  echo "run_power_sim: $name, longest chain $span flops, window $from_ns to $to_ns ns"
else
  top=snt_quad_tb
  if [ "$level" = lane ]; then
    scope="snt_quad_tb.dut.u_lane0"
    design=("$build/$name.lane.v" "$root"/rtl/quad/*.sv)
  else
    scope="snt_quad_tb.dut"
    design=("${netlists[@]}")
  fi
  sources=("${models[@]}" "${design[@]}" "${rtl[@]}" "${bench[@]}")
  plusargs=("+test=$run" "+seed=$seed" "+period_ns=0.888889")
  echo "run_power_sim: $name, scope $scope, window ${from_ns:-start} to ${to_ns:-end} ns"
fi

# Simulate without delays and write each net's activity
window=()
if [ -n "$from_ns" ]; then
  window+=(--activity-from "$((from_ns * 1000))")
fi
if [ -n "$to_ns" ]; then
  window+=(-timeout "$((to_ns * 1000))")
fi
start=$SECONDS
status=0
(cd "$root" && poppy sim -nospecify --threads "$threads" --build-threads "$threads" --top "$top" "${sources[@]}" \
   "${plusargs[@]}" --activity "$build/$name.net.saif" --activity-scope "$scope" "${window[@]}") > "$log" 2>&1 || status=$?
grep -E "^FIGURE |BENCH (PASS|FAIL)|^(PASS|FAIL)$|error" "$log" || true
echo "run_power_sim: $name took $((SECONDS - start)) s"

# Judge the run: a full run must pass, a window that ends early must reach its end
if [ -z "$to_ns" ]; then
  if [ "$status" -ne 0 ] || ! grep -qE "^(BENCH PASS|PASS)$" "$log"; then
    echo "run_power_sim: $name did not pass, see $log"
    exit 1
  fi
elif grep -qE "BENCH FAIL|^FAIL$" "$log"; then
  echo "run_power_sim: $name failed before the window ended, see $log"
  exit 1
fi
if [ ! -s "$build/$name.net.saif" ]; then
  echo "run_power_sim: the simulator wrote no activity for $name"
  exit 1
fi

# Give every cell pin the activity of its net
module=snt_lane
[ "$level" = quad ] && module=snt_quad
tclsh "$root/scripts/saif_pins.tcl" "$build/$name.net.saif" "${scope//./\/}" "$module" "$build/$name.saif" "${netlists[@]}"
echo "run_power_sim: wrote $build/$name.saif"
