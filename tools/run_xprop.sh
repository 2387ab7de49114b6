#!/bin/bash
# Four-state reset simulation of the quad RTL and netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog"
lane_netlist="${LANE_NETLIST:-$root/build/lane/synth.v}"
quad_netlist="${QUAD_NETLIST:-$root/build/quad/synth.v}"
build="$root/build/netsim/xprop"
runs="rtl lane_netlist quad_netlist"
seed=1
fault=""

usage() {
  echo "usage: $0 [--run rtl|lane_netlist|quad_netlist] [--seed N] [--fault axi_valid] [--build DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --run) runs="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) usage ;;
  esac
done

mkdir -p "$build"
status=0

# Sources of each level, packages first
packages=("$root"/rtl/lane/*_pkg.sv)
lane_rtl=()
for file in "$root"/rtl/lane/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) lane_rtl+=("$file") ;;
  esac
done
quad_rtl=("$root"/rtl/quad/*.sv "$root"/rtl/common/*.sv)
models=("$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v" "$kit/fakeram_256x64.v")

# Plant a fault in a copy of the RTL: the read response valid of the AXI slave loses its reset
if [ "$fault" = axi_valid ]; then
  echo "run_xprop: planting a fault: s_axi_rvalid's register without reset"
  mkdir -p "$build/fault"
  copy="$build/fault/axi_slave.sv"
  perl -0pe 's/(if \(!rst_n\) begin\n(?:(?!end else).)*?)\n\s*read_response_valid <= 1.b0;/$1/s or die "no reset found\n"' \
    "$root/rtl/quad/axi_slave.sv" > "$copy"
  for index in "${!quad_rtl[@]}"; do
    if [ "${quad_rtl[$index]}" = "$root/rtl/quad/axi_slave.sv" ]; then
      quad_rtl[$index]="$copy"
    fi
  done
elif [ -n "$fault" ]; then
  usage
fi

# Copy a netlist for simulation
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so the copy names
# the RVT cell in their place.
prepare() {
  local source="$1" copy="$2"
  if [ ! -s "$source" ]; then
    echo "run_xprop: netlist $source is missing"
    return 1
  fi
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$source" > "$copy"
}

# Run one configuration in the simulator and keep its log
run_config() {
  local name="$1" log="$build/$1.log"
  shift
  echo "run_xprop: $name, seed $seed"
  local start=$SECONDS
  if poppy sim -nospecify --threads 4 --build-threads 4 --top quad_xprop_tb "${models[@]}" "$@" \
     "$root/tests/xprop/quad_xprop_tb.sv" +seed="$seed" 2>&1 | tee "$log" \
     | grep --line-buffered -E "^quad_xprop_tb: |^FIGURE |^(PASS|FAIL)$|error"; then
    :
  fi
  echo "run_xprop: $name took $((SECONDS - start)) s"
  if [ "$(tail -n 1 "$log")" != "PASS" ]; then
    echo "run_xprop: $name failed, see $log"
    status=1
  fi
}

for run in $runs; do
  case "$run" in
    rtl)
      run_config rtl "${packages[@]}" "${lane_rtl[@]}" "${quad_rtl[@]}"
      ;;
    lane_netlist)
      if prepare "$lane_netlist" "$build/lane.v"; then
        run_config lane_netlist "$build/lane.v" "${quad_rtl[@]}"
      else
        status=1
      fi
      ;;
    quad_netlist)
      if prepare "$lane_netlist" "$build/lane.v" && prepare "$quad_netlist" "$build/quad.v"; then
        run_config quad_netlist "$build/lane.v" "$build/quad.v"
      else
        status=1
      fi
      ;;
    *) usage ;;
  esac
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
