#!/bin/bash
# Build and run the event arbiter unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/quad/event_arbiter"
rtl=("$root/rtl/quad/event_arbiter.sv" "$root/rtl/quad/sram_log.sv")
mkdir -p "$build"

# lint the design alone
echo "run_event_arbiter: lint"
verilator --lint-only -Wall --top-module event_arbiter "$root/rtl/quad/event_arbiter.sv"

# build the testbench
echo "run_event_arbiter: build in $build/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 -CFLAGS -O0 --top-module event_arbiter_tb -Mdir "$build/obj" \
  -o event_arbiter_tb "${rtl[@]}" "$root/tb/unit/model_fakeram_256x64.sv" "$root/tb/unit/event_arbiter_tb.sv" \
  > "$build/build.log"

# run it, passing on arguments such as +seed=N
echo "run_event_arbiter: run"
"$build/obj/event_arbiter_tb" +verilator+quiet "$@" | grep -v '^- ' | tee "$build/event_arbiter_tb.log"
tail -n 1 "$build/event_arbiter_tb.log" | grep -qx "BENCH PASS"
