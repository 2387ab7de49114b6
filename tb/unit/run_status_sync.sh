#!/bin/bash
# Build and run the status crossing unit bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/status_sync}
mkdir -p "$build"

# Take the RTL of another commit when RTL_COMMIT names one, to run the bench
# against the design before a change
rtl_root="$root/rtl"
if [ -n "${RTL_COMMIT:-}" ]; then
  rtl_root="$build/rtl-$RTL_COMMIT"
  echo "RTL of commit $RTL_COMMIT in $rtl_root"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  git -C "$root" archive "$RTL_COMMIT" rtl | tar -x -C "$rtl_root" --strip-components=1
fi

# Take the crossing from STATUS_SYNC_RTL when it names a file, for mutants
design=${STATUS_SYNC_RTL:-$rtl_root/lane/status_sync.sv}

echo "building status_sync_tb from $design"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module status_sync_tb \
    -Mdir "$build/obj" "$rtl_root/common/sync_bit.sv" "$design" \
    "$root/tb/unit/status_sync_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "running status_sync_tb"
# Pass BENCH_PLUSARGS to the bench (+ideal_sync leaves out the late synchronizer stage)
"$build/obj/Vstatus_sync_tb" +verilator+quiet ${BENCH_PLUSARGS:-} | tee "$build/run.log"
if [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ]; then
  exit 0
fi
tail -n 1 "$build/run.log" | grep -qx "BENCH FAIL" || echo "BENCH FAIL"
exit 1
