#!/bin/bash
# Build and run the FEC decoder unit testbench
set -euo pipefail
trap 'echo "run_fec: stopped by an error"; echo "BENCH FAIL"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fec"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
rtl=("$root/rtl/lane/gf10_pkg.sv" "$root/rtl/common/clock_gate.sv" "$root/rtl/lane/fec_syndrome.sv"
     "$root/rtl/lane/fec_chien.sv" "$root/rtl/lane/fec_decoder.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
mkdir -p "$build"

# lint the design alone, with the kit's cell models and their timescale waived
echo "run_fec: lint"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/cells.vlt"
verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module fec_decoder "$build/cells.vlt" "${rtl[@]}"

# Build the testbench. Loops stay rolled and the C++ is built at -O1 to keep the
# build within a few seconds, since the GF multiplies otherwise unroll into 50,000 lines.
echo "run_fec: build in $build/obj"
verilator --binary --timing --timescale 1ns/100ps -j 4 --unroll-count 4 --output-split 4000 -CFLAGS -O1 \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module fec_decoder_tb -Mdir "$build/obj" -o fec_decoder_tb \
  "${rtl[@]}" "$root/tb/unit/fec_decoder_tb.sv" > "$build/build.log" 2>&1

# run it, passing on arguments such as +seed=N
echo "run_fec: run"
"$build/obj/fec_decoder_tb" +verilator+quiet "$@" | tee "$build/fec_decoder_tb.log"
if tail -n 1 "$build/fec_decoder_tb.log" | grep -qx "BENCH PASS"; then
  exit 0
fi
exit 1
