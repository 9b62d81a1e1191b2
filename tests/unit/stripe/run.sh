#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mouhoun-arw/stripe}
seed=${SEED:-1}
cycles=${CYCLES:-20000}
mkdir -p "$build"

sources="$root/rtl/arw_pkg.sv $root/rtl/arw_range_mask.sv $root/rtl/arw_op_queue.sv $root/rtl/arw_write_buffer.sv
$root/rtl/arw_window_bank.sv $root/rtl/arw_stripe_ctrl.sv $root/tests/unit/stripe/fakeram_256x64.v
$root/tests/unit/stripe/arw_stripe_ctrl_tb.sv"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arw_stripe_ctrl_tb \
  -Mdir "$build/obj" -o stripe_tb $sources > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/stripe_tb" +seed="$seed" +cycles="$cycles" | tee "$build/sim.log"

grep -qx PASS "$build/sim.log"
