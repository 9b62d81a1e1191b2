#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)

# PENDING_ENTRIES, as the specification allows it
pending=$1
case "$pending" in
  '' | *[!0-9]*) echo "usage: $0 PENDING_ENTRIES (8 to 20)"; exit 2 ;;
esac
if [ "$pending" -lt 8 ] || [ "$pending" -gt 20 ]; then
  echo "PENDING_ENTRIES $pending is outside 8 to 20"
  exit 2
fi

build=$(realpath -m "${BUILD_DIR:-$root/build/unit/rates}")/pending_$pending
programs=${PROGRAMS:-"case5 twelve:360,drain,case1,drain,case2 twelve:360,case3 case4"}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"

# package parameters cannot be overridden from the command line, so a copy is compiled
sed "s/^\( *parameter int PENDING_ENTRIES = \)[0-9]*;/\1$pending;/" "$root/rtl/arw_pkg.sv" > "$build/arw_pkg.sv.new"
if ! grep -q "^ *parameter int PENDING_ENTRIES = $pending;" "$build/arw_pkg.sv.new"; then
  echo "FAIL: PENDING_ENTRIES not found in rtl/arw_pkg.sv"
  exit 1
fi
if cmp -s "$build/arw_pkg.sv.new" "$build/arw_pkg.sv"; then
  rm "$build/arw_pkg.sv.new"
else
  mv "$build/arw_pkg.sv.new" "$build/arw_pkg.sv"
fi

# the kit's fakeram models OR a write into the old word, so whole-word models are written here
for width in 64 128; do
  cat > "$build/fakeram_256x$width.v" <<MODEL
module fakeram_256x$width (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [$width-1:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [$width-1:0] wd_in;
  input clk;
  input ce_in;
  reg [$width-1:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
endmodule
MODEL
done

rtl=$(ls "$root"/rtl/*.sv | grep -v '/arw_pkg\.sv$')
start=$(date +%s)
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arw_rates_tb \
  -Mdir "$build/obj" -o arw_rates_tb \
  "$build/arw_pkg.sv" $rtl \
  "$build/fakeram_256x64.v" "$build/fakeram_256x128.v" \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/model/arw_ref_pkg.sv" "$root/tb/arw_tb_pkg.sv" "$root/tests/unit/rates/arw_rates_tb.sv" \
  > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL: build"
  exit 1
}
echo "PENDING_ENTRIES $pending, built in $(($(date +%s) - start)) s"

# a run fails on any bench error, a wrong verdict, a watchdog or a missing figure
failed=0
index=0
for program in $programs; do
  index=$((index + 1))
  log="$build/run_$index.log"
  watchdog=${WATCHDOG:+"+watchdog_cycles=$WATCHDOG"}
  start=$(date +%s.%N)
  status=0
  "$build/obj/arw_rates_tb" +program="$program" $watchdog $PLUSARGS > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  errors=$(grep -c 'BENCH FAIL\|%Error\|Assertion failed' "$log" || true)
  measured=$(echo "$program" | tr ',' '\n' | grep -c '^case' || true)
  figures=$(grep -c '^FIGURE case[0-9_]*_checks_per_kcycle ' "$log" || true)
  verdict=pass
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || [ "$errors" != 0 ] || [ "$figures" != "$measured" ] || [ "$figures" = 0 ]; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%s %s: %s, %d of %d figures, exit %d, %.1f s\n' "$verdict" "$program" "$last" "$figures" "$measured" "$status" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep 'BENCH FAIL\|%Error\|Assertion failed' "$log" | head -n 5 | sed 's/^/    /'
  fi
done
echo "$failed of $index runs failed"
[ "$failed" = 0 ]
