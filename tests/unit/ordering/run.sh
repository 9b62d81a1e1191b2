#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mouhoun-arw/audit}/ordering
phase=${1:-all}
mkdir -p "$build/models"

# the kit's fakeram models OR a write into the old word, so whole-word models are written here
for width in 64 128; do
  cat > "$build/models/fakeram_256x$width.sv" <<MODEL
module fakeram_256x$width (
  output logic [$width-1:0] rd_out,
  input  logic [7:0]        addr_in,
  input  logic              we_in,
  input  logic [$width-1:0] wd_in,
  input  logic              clk,
  input  logic              ce_in
);
  logic [$width-1:0] mem [256];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end
endmodule
MODEL
done

# latch-based gate, enable taken while the clock is low
cat > "$build/models/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
MODEL

sources=("$root/rtl/arw_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = arw_pkg.sv ] || sources+=("$file")
done
sources+=("$build"/models/*.sv "$root/tests/unit/ordering/ordering_tb.sv")

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ordering_tb --Mdir "$build/obj" -o ordering_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "FAIL: build"; exit 1; }

"$build/obj/ordering_tb" +only="$phase" > "$build/$phase.log" 2>&1 || true
cat "$build/$phase.log"
grep -qx PASS "$build/$phase.log" && ! grep -q "^error\|%Error\|Assertion failed" "$build/$phase.log"
