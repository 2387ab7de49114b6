#!/bin/bash
# Build and run the elastic buffer testbench, which also covers tx_out
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/lane_core}/elastic_buffer"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# Take the RTL of another commit when RTL_COMMIT names one, to run the bench
# against the design before a change
rtl_root="$root/rtl"
if [ -n "${RTL_COMMIT:-}" ]; then
  rtl_root="$build/rtl-$RTL_COMMIT"
  echo "run_elastic_buffer: RTL of commit $RTL_COMMIT in $rtl_root"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  git -C "$root" archive "$RTL_COMMIT" rtl | tar -x -C "$rtl_root" --strip-components=1
fi
rtl=("$rtl_root/common/sync_bit.sv" "$rtl_root/common/clock_gate.sv" "$rtl_root/lane/elastic_buffer.sv"
     "$rtl_root/lane/tx_out.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
runs=("+test=drift12 +seed=1" "+test=drift12 +ppm=-100 +seed=2" "+test=drift12 +ppm=2500 +ssc=0 +seed=3"
      "+test=drift12 +ppm=-2500 +ssc=0 +seed=4" "+test=drift22 +seed=5" "+test=drift22 +ppm=-100 +seed=6"
      "+test=drift22 +ppm=2500 +ssc=0 +seed=7" "+test=drift22 +ppm=-2500 +ssc=0 +seed=8"
      "+test=resets +seed=9" "+test=switch +seed=10" "+test=range +ppm=2500 +seed=11"
      "+test=range +ppm=-2500 +seed=12" "+test=jump +seed=13"
      "+test=stop12 +ppm=2400 +ssc=0 +seed=14" "+test=stop12 +ppm=-2400 +ssc=0 +seed=15" "+test=stop12 +seed=16"
      "+test=stop22 +ppm=2400 +ssc=0 +seed=17" "+test=stop22 +ppm=-2400 +ssc=0 +seed=18" "+test=stop22 +seed=19"
      "+test=stop12 +unit_end +seed=20" "+test=stop22 +unit_end +spacing=4 +seed=21")

# Lint the units alone, with the kit's cell models waived, which also carry a
# timescale that the RTL has not. Each buffer entry is written under a clock gate
# of its own, which the multiple-driver warning takes for one array.
echo "run_elastic_buffer: lint"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/cells.vlt"
for top in elastic_buffer tx_out; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module "$top" "$build/cells.vlt" "${rtl[@]}"
done

echo "run_elastic_buffer: build in $build/obj"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module elastic_buffer_tb \
  -Mdir "$build/obj" -o elastic_buffer_tb "${rtl[@]}" "$root/tb/unit/elastic_buffer_tb.sv" \
  > "$build/build.log" 2>&1

# run each case; the last line of the script is the verdict
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "run_elastic_buffer: run $run"
  # shellcheck disable=SC2086
  "$build/obj/elastic_buffer_tb" +verilator+quiet $run "$@" > "$build/$name.log" 2>&1 || true
  grep -E "BENCH ERROR|FIGURE|words out|reported|stops" "$build/$name.log" | head -n 12 || true
  if ! tail -n 1 "$build/$name.log" | grep -qx "BENCH PASS"; then
    echo "run_elastic_buffer: $run failed, see $build/$name.log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
