#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${MERGE_BUILD:-/var/cache/mouhoun-arw/merge/tb}
seed=${SEED:-1}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module arw_merge_tb -Mdir "$build" -o arw_merge_tb \
  "$root/rtl/arw_pkg.sv" \
  "$root/rtl/arw_merge_fifo.sv" \
  "$root/rtl/arw_merge_buffer.sv" \
  "$root/rtl/arw_merge_lane.sv" \
  "$root/rtl/arw_merge.sv" \
  "$root/tests/unit/merge/arw_merge_tb.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  exit 1
}

"$build/arw_merge_tb" +verilator+seed+"$seed" | tee "$build/run_$seed.log"
grep -qx PASS "$build/run_$seed.log"
