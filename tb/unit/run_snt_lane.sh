#!/bin/bash
# Build and run the lane partition smoke testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/lane_core}/snt_lane"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
rtl=("$root/rtl/lane/gf10_pkg.sv" "$root/rtl/lane/line_pkg.sv")
for file in "$root"/rtl/lane/*.sv "$root"/rtl/common/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
mkdir -p "$build"

# Lint the lane with the kit's cell models waived, which also carry a timescale that
# the RTL has not. The scan ports are unread in the RTL, the clock muxes take the
# synchronized core reset as their asynchronous clear, and the status receivers'
# update strobes are left open. The buffer entries, queue entries and block chunks
# are written under clock gates of their own, which the multiple-driver warning
# takes for one array each.
echo "run_snt_lane: lint"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/cells.vlt"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN --top-module snt_lane "$build/cells.vlt" "${rtl[@]}" "${models[@]}" \
  > "$build/lint.log" 2>&1 || true
if grep "^%" "$build/lint.log" | grep -v "Signal is not used: 'scan_\(en\|in\)'" | grep -qv "Exiting due to"; then
  grep "^%" "$build/lint.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "run_snt_lane: build in $build/obj"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module snt_lane_tb \
  -Mdir "$build/obj" -o snt_lane_tb "${rtl[@]}" "${models[@]}" "$root/tb/unit/snt_lane_tb.sv" \
  > "$build/build.log" 2>&1

echo "run_snt_lane: run"
"$build/obj/snt_lane_tb" +verilator+quiet "$@" > "$build/snt_lane_tb.log" 2>&1 || true
grep -E "BENCH ERROR|FIGURE|^snt_lane_tb: [0-9]" "$build/snt_lane_tb.log" || true
tail -n 1 "$build/snt_lane_tb.log"
tail -n 1 "$build/snt_lane_tb.log" | grep -qx "BENCH PASS"
