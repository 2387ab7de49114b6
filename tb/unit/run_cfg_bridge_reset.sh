#!/bin/bash
# Build and run the register bridge testbench for a skewed core reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/quad/cfg_bridge_reset}
bridge=${BRIDGE_RTL:-$root/rtl/quad/cfg_core_bridge.sv}
rtl=("$root/rtl/common/sync_bit.sv" "$root/rtl/quad/axi_slave.sv" "$bridge")
mkdir -p "$build"

echo "run_cfg_bridge_reset: lint $bridge"
verilator --lint-only -Wall -Wno-DECLFILENAME --top-module cfg_core_bridge "${rtl[@]}"

# A register that the bench names but the bridge lacks stops the build here
echo "run_cfg_bridge_reset: build in $build/obj"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cfg_bridge_reset_tb -Mdir "$build/obj" -o cfg_bridge_reset_tb "${rtl[@]}" \
    "$root/tb/unit/model_clock_root.sv" "$root/tb/unit/cfg_bridge_reset_tb.sv" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -n 20
  echo "BENCH FAIL"
  exit 1
fi

echo "run_cfg_bridge_reset: run"
"$build/obj/cfg_bridge_reset_tb" +verilator+quiet "$@" 2>&1 | grep -v '^- ' | tee "$build/cfg_bridge_reset_tb.log"
tail -n 1 "$build/cfg_bridge_reset_tb.log" | grep -qx "BENCH PASS"
