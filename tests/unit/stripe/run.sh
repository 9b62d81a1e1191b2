#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mouhoun-arw/stripe}
seed=${SEED:-1}
cycles=${CYCLES:-20000}
mkdir -p "$build"

cat > "$build/fakeram_256x64.v" <<'MODEL'
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  reg [63:0] mem [0:255];
  integer i;
  initial begin
    for (i = 0; i < 256; i = i + 1) mem[i] = {$random, $random};
  end
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$random, $random};
    end
  end
endmodule
MODEL

sources="$root/rtl/arw_pkg.sv $root/rtl/arw_range_mask.sv $root/rtl/arw_op_queue.sv $root/rtl/arw_write_buffer.sv
$root/rtl/arw_window_bank.sv $root/rtl/arw_stripe_ctrl.sv $build/fakeram_256x64.v
$root/tests/unit/stripe/arw_stripe_ctrl_tb.sv"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arw_stripe_ctrl_tb \
  -Mdir "$build/obj" -o stripe_tb $sources > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/stripe_tb" +seed="$seed" +cycles="$cycles" | tee "$build/sim.log"

grep -qx PASS "$build/sim.log"
