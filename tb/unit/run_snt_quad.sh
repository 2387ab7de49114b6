#!/bin/bash
# Build and run the quad top unit testbench, with models of the clock root, the lanes and the SRAM
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/quad/snt_quad"
rtl=("$root/rtl/common/sync_bit.sv" "$root/rtl/quad/axi_slave.sv" "$root/rtl/quad/cfg_core_bridge.sv"
     "$root/rtl/quad/event_arbiter.sv" "$root/rtl/quad/lane_regs.sv" "$root/rtl/quad/quad_regs.sv"
     "$root/rtl/quad/sram_log.sv" "$root/rtl/quad/timestamp.sv" "$root/rtl/quad/snt_quad.sv")
models=("$root/tb/unit/model_clock_root.sv" "$root/tb/unit/model_snt_lane.sv" "$root/tb/unit/model_fakeram_256x64.sv")
mkdir -p "$build"

# lint the top's own units
echo "run_snt_quad: lint"
for unit in axi_slave cfg_core_bridge event_arbiter lane_regs quad_regs sram_log timestamp; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module "$unit" "${rtl[@]:0:8}" \
    "$root/tb/unit/model_fakeram_256x64.sv"
done

# build the testbench
echo "run_snt_quad: build in $build/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 -CFLAGS -O0 --top-module snt_quad_unit_tb -Mdir "$build/obj" -o snt_quad_unit_tb \
  "${rtl[@]}" "${models[@]}" "$root/tb/unit/snt_quad_unit_tb.sv" > "$build/build.log" 2>&1

# run it, passing on arguments such as +seed=N
echo "run_snt_quad: run"
"$build/obj/snt_quad_unit_tb" +verilator+quiet "$@" | grep -v '^- ' | tee "$build/snt_quad_unit_tb.log"
tail -n 1 "$build/snt_quad_unit_tb.log" | grep -qx "BENCH PASS"
