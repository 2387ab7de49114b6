#!/bin/bash
# Build and run the clock mux unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/clocks"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
rtl=("$root/rtl/common/clock_gate.sv" "$root/rtl/common/clock_and.sv" "$root/rtl/common/clock_or.sv"
     "$root/rtl/common/clock_mux.sv" "$root/rtl/common/clock_buf.sv" "$root/rtl/common/sync_bit.sv"
     "$root/rtl/common/sync_bit_clear.sv" "$root/rtl/common/reset_sync.sv"
     "$root/rtl/quad/core_clock_mux.sv" "$root/rtl/quad/clock_root.sv" "$root/rtl/lane/rclk_mux.sv")
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
runs=("+test=powerup +seed=1" "+test=powerup +seed=2" "+test=switch +seed=3" "+test=switch +seed=4"
      "+test=stop +seed=5" "+test=stop +seed=6" "+test=rate +seed=7" "+test=rate +seed=8"
      "+test=scan +seed=9")
mkdir -p "$build"

# Lint the design alone, with the kit's cell models waived
echo "run_clocks: lint"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/cells.vlt"
for top in clock_root rclk_mux; do
  verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-SPECIFYIGN --top-module "$top" "$build/cells.vlt" \
    "${rtl[@]}" "${models[@]}"
done

# Build with random initial state, so that power-up starts from unknown flops and latches
echo "run_clocks: build in $build/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --x-initial-edge --top-module clocks_tb -Mdir "$build/obj" -o clocks_tb \
  "${rtl[@]}" "${models[@]}" "$root/tb/unit/clocks_tb.sv" > "$build/build.log" 2>&1

# Run each test; the last line of the whole script is the verdict
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  seed=${run##*seed=}
  echo "run_clocks: run $run"
  # shellcheck disable=SC2086
  "$build/obj/clocks_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" $run "$@" \
    > "$build/$name.log" 2>&1 || true
  grep -E "BENCH ERROR|FIGURE" "$build/$name.log" | head -n 20 || true
  if ! tail -n 1 "$build/$name.log" | grep -qx "BENCH PASS"; then
    echo "run_clocks: $run failed, see $build/$name.log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
