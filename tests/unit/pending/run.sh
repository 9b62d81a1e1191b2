#!/bin/sh
# Unit test of arw_partition against the reference model in tb_partition.sv.
# BUILD_DIR sets the output folder, SEEDS the random seeds, and STRIPE_CTRL
# may name a stand-in stripe controller to use in place of the one in rtl/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/pending}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

# the kit model ORs a write into the old word, so a plain model is used here
cat > "$build/fakeram_256x64.v" <<'MODEL'
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);
  reg [63:0] mem [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end
endmodule
MODEL

if [ -n "$STRIPE_CTRL" ]; then
  stripe="$STRIPE_CTRL"
else
  stripe="$build/fakeram_256x64.v"
  for unit in arw_window_bank arw_range_mask arw_op_queue arw_write_buffer arw_stripe_ctrl; do
    stripe="$stripe $root/rtl/$unit.sv"
  done
fi
for file in $stripe; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tb_partition --Mdir "$build/obj" -o tb_partition \
  "$root/rtl/arw_pkg.sv" $stripe \
  "$root/rtl/arw_age_matrix.sv" "$root/rtl/arw_pending_icv.sv" \
  "$root/rtl/arw_pending_table.sv" "$root/rtl/arw_front_end.sv" \
  "$root/rtl/arw_partition.sv" "$root/tests/unit/pending/tb_partition.sv" \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; echo "FAIL: build"; exit 1; }

status=0
for seed in $seeds; do
  "$build/obj/tb_partition" +seed=$seed > "$build/seed_$seed.log" 2>&1 || true
  if grep -q "^PASS tb_partition" "$build/seed_$seed.log"; then
    echo "seed $seed: PASS"
    grep -E "^(directed|random):" "$build/seed_$seed.log" | sed 's/^/  /'
  else
    tail -20 "$build/seed_$seed.log"
    echo "seed $seed: FAIL"
    status=1
  fi
done
exit $status
