#!/bin/sh
# unit bench of the axi slave on verilator, and a four-state reset check on icarus
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mouhoun-arw/axi/unit}
mkdir -p "$build"

sources="$root/rtl/arw_pkg.sv $root/rtl/arw_axi_counter.sv $root/rtl/arw_axi_events.sv
  $root/rtl/arw_axi_port.sv $root/rtl/arw_axi_regs.sv $root/rtl/arw_axi.sv
  $root/tests/unit/axi/arw_axi_tb.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module arw_axi_tb -Mdir "$build/verilator" -o arw_axi_tb $sources > "$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; echo "FAIL verilator build"; exit 1; }

status=0
for args in "+seed=1" "+seed=7" "+seed=3 +gated"; do
  log="$build/run_$(echo "$args" | tr -c 'a-z0-9' '_').log"
  "$build/verilator/arw_axi_tb" $args > "$log" 2>&1 || true
  grep -E "^(PASS|FAIL|seed|reset)" "$log" || true
  grep -q "^PASS" "$log" || { grep ERROR "$log" | head -20; status=1; }
done

iverilog -g2012 -o "$build/arw_axi_xcheck_tb.vvp" -s arw_axi_xcheck_tb \
  $(echo "$sources" | sed 's/arw_axi_tb.sv/arw_axi_xcheck_tb.sv/') > "$build/iverilog.log" 2>&1 \
  || { tail -30 "$build/iverilog.log"; echo "FAIL iverilog build"; exit 1; }
log="$build/run_xcheck.log"
vvp -n "$build/arw_axi_xcheck_tb.vvp" > "$log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$log" || true
grep -q "^PASS" "$log" || { grep ERROR "$log" | head -20; status=1; }

exit $status
