#!/bin/bash
# Build and run the rate gate unit testbench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/rate_gate}
design=${RATE_GATE_RTL:-$root/rtl/lane/rate_gate.sv}
seeds=${SEEDS:-"1 2 3"}
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# Build one model for each drain of the receive side
status=0
for drain in 64 16; do
  echo "building rate_gate_tb with a drain of $drain from $design"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module rate_gate_tb -GDRAIN="$drain" -Mdir "$build/drain$drain" \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/rtl/common/clock_gate.sv" "$design" \
      "$root/tb/unit/rate_gate_tb.sv" > "$build/build$drain.log" 2>&1; then
    tail -20 "$build/build$drain.log"
    echo "BENCH FAIL"
    exit 1
  fi

  # Run each seed from a random start state
  for seed in $seeds; do
    log="$build/drain${drain}_seed$seed.log"
    echo "running drain $drain, seed $seed"
    "$build/drain$drain/Vrate_gate_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +seed="$seed" > "$log" 2> "$log.stderr"
    grep -E "^(phase|  |BENCH ERROR|summary)" "$log" | head -n 60
    if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      echo "drain $drain, seed $seed failed, see $log"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
