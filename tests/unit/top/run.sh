#!/usr/bin/env bash
# Top-level smoke run: a few descriptors after reset, verdict codes and latency,
# and a random comparison of the inference stage with RFC 4303 Appendix A.
# Units owned elsewhere come from rtl/ once complete, else from $STUB_DIR.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mouhoun-arw/top}/smoke
stubs=${STUB_DIR:-/var/cache/mouhoun-arw/top/stubs}
mkdir -p "$build/models"

# simulation models: the SRAM write replaces the word, and the clock gate
# latches its enable while the clock is low
for words in 64 128; do
  cat > "$build/models/fakeram_256x$words.sv" <<MODEL
module fakeram_256x$words (
  output logic [$words-1:0] rd_out,
  input  logic [7:0]        addr_in,
  input  logic              we_in,
  input  logic [$words-1:0] wd_in,
  input  logic              clk,
  input  logic              ce_in
);
  logic [$words-1:0] mem [256];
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

verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module inference_tb --Mdir "$build/inference" -o inference \
  "$root/rtl/arw_pkg.sv" "$root/rtl/arw_inference.sv" "$root/tests/unit/top/inference_tb.sv" \
  > "$build/inference.log" 2>&1 || { tail -40 "$build/inference.log"; echo "FAIL: build"; exit 1; }
"$build/inference/inference" | tee "$build/inference_run.log"
grep -q '^PASS' "$build/inference_run.log"

sources=("$root/rtl/arw_pkg.sv")
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file" .sv)
  [ "$name" = arw_pkg ] && continue
  if grep -q endmodule "$file"; then
    sources+=("$file")
  fi
done
for name in arw_partition arw_merge arw_axi; do
  if ! grep -qs endmodule "$root/rtl/$name.sv"; then
    if [ ! -f "$stubs/$name.sv" ]; then
      echo "FAIL: $name is neither in rtl/ nor in $stubs" >&2
      exit 1
    fi
    echo "note: $name from $stubs"
    sources+=("$stubs/$name.sv")
  fi
done
sources+=("$build"/models/*.sv "$root/tests/unit/top/top_smoke_tb.sv")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb --Mdir "$build/obj" -o top_smoke \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "FAIL: build"; exit 1; }

"$build/obj/top_smoke" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
