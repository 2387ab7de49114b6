#!/bin/bash
# Build and run the gearbox unit testbench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/gearbox}
design=${GEARBOX_RTL:-$root/rtl/lane/gearbox.sv}
seeds=${SEEDS:-"1 2 3"}
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# Build the model with the kit's clock gate cell
echo "building gearbox_tb from $design"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module gearbox_tb -Mdir "$build/obj" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/rtl/common/clock_gate.sv" "$design" \
    "$root/tb/unit/gearbox_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# Run each seed from a random start state
status=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  echo "running seed $seed"
  "$build/obj/Vgearbox_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +seed="$seed" > "$log" 2> "$log.stderr"
  grep -E "^(gearbox_tb|cycle|  |BENCH ERROR|summary)" "$log" | head -n 40
  if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    echo "seed $seed failed, see $log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
