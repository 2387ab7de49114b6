#!/bin/bash
# Clock switch simulation of the lane and quad netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog"
lane_netlist="${LANE_NETLIST:-$root/build/lane/synth.v}"
quad_netlist="${QUAD_NETLIST:-$root/build/quad/synth.v}"
build="$root/build/netsim/switch"
levels="lane quad"
seed=1
fault=""

usage() {
  echo "usage: $0 [--level lane|quad] [--seed N] [--fault hold_gate|force_gate|pll12_gate|rate_flag] [--build DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) usage ;;
  esac
done

mkdir -p "$build"
status=0

# Tie one input pin of a netlist instance to a constant, in place
tie_pin() {
  local netlist="$1" instance="$2" pin="$3" value="$4"
  INSTANCE="$instance" PIN="$pin" VALUE="$value" perl -0pi -e '
    my ($inst, $pin, $value) = (quotemeta($ENV{INSTANCE}), $ENV{PIN}, $ENV{VALUE});
    s/(\\$inst\s+\((?:(?!\);).)*?\.$pin\()[^)]*\)/${1}$value)/s or die "no pin $ENV{PIN} on $ENV{INSTANCE}\n";
  ' "$netlist"
}

# Copy a netlist for simulation, with a fault planted if one is asked for
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so the copy names
# the RVT cell in their place.
prepare() {
  local level="$1" source="$2" copy="$3"
  shift 3
  if [ ! -s "$source" ]; then
    echo "run_switch: $level netlist $source is missing"
    return 1
  fi
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$source" > "$copy"
  for instance in "$@"; do
    if ! grep -qF "\\$instance " "$copy"; then
      echo "run_switch: $source has no instance $instance"
      return 1
    fi
  done
  case "$fault" in
    "") ;;
    hold_gate)
      [ "$level" = lane ] || return 0
      echo "run_switch: planting a fault: the hold gates' enables tied high"
      tie_pin "$copy" u_rclk_mux_a.u_rclk_hold_gate.u_icg ENA "1'b1" || return 1
      tie_pin "$copy" u_rclk_mux_b.u_rclk_hold_gate.u_icg ENA "1'b1" || return 1
      ;;
    force_gate)
      [ "$level" = lane ] || return 0
      echo "run_switch: planting a fault: the force-low gates' enables tied high"
      tie_pin "$copy" u_rclk_mux_a.u_rclk_force_gate.u_and B "1'b1" || return 1
      tie_pin "$copy" u_rclk_mux_b.u_rclk_force_gate.u_and B "1'b1" || return 1
      ;;
    pll12_gate)
      [ "$level" = quad ] || return 0
      echo "run_switch: planting a fault: the pll12_clk gate's enable tied high"
      tie_pin "$copy" u_clock_root.u_core_mux.u_pll12_gate.u_icg ENA "1'b1" || return 1
      ;;
    rate_flag)
      [ "$level" = quad ] || return 0
      echo "run_switch: planting a fault: rate_22g held at 1"
      tie_pin "$copy" 'u_clock_root.u_rate_sync.sync_stage[0]$_DFF_P_' D "1'b1" || return 1
      ;;
    *) usage ;;
  esac
}

# Run one level in the simulator and keep its log
run_level() {
  local level="$1" log="$build/$1.log"
  shift
  echo "run_switch: $level, seed $seed"
  local start=$SECONDS
  if poppy sim -nospecify --threads 4 --build-threads 4 "$@" +seed="$seed" 2>&1 | tee "$log" \
     | grep --line-buffered -E "^(lane|quad)_switch_tb: |^FIGURE |^(PASS|FAIL)$|error"; then
    :
  fi
  echo "run_switch: $level took $((SECONDS - start)) s"
  if [ "$(tail -n 1 "$log")" != "PASS" ]; then
    echo "run_switch: $level failed, see $log"
    status=1
  fi
}

models=("$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v")

for level in $levels; do
  case "$level" in
    lane)
      if prepare lane "$lane_netlist" "$build/lane.v" u_rclk_mux_a.u_test_mux.u_mux u_rclk_mux_b.u_test_mux.u_mux; then
        run_level lane --top lane_switch_tb "${models[@]}" "$build/lane.v" "$root/tests/switch/lane_switch_tb.sv"
      else
        status=1
      fi
      ;;
    quad)
      # The quad starts from a random register state, as silicon does. From an unknown state its register
      # bridge stays unknown after power-up (see the four-state simulation), and no read would answer.
      if prepare quad "$quad_netlist" "$build/quad.v" u_clock_root.u_core_test_mux.u_mux u_clock_root.u_cfg_test_mux.u_mux; then
        run_level quad --top quad_switch_tb -initreg "random:$seed" "${models[@]}" "$kit/fakeram_256x64.v" \
          "$build/quad.v" "$root/tests/switch/snt_lane_stub.sv" "$root/tests/switch/quad_switch_tb.sv"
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
