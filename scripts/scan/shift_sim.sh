#!/usr/bin/env bash
# usage: [SCAN_STAGE=6_final] [SCAN_PART_VARIANT=eco] [SCAN_TOP_VARIANT=eco] scripts/scan/shift_sim.sh arw_partition|mouhoun_arw [CASE], CASE being a netlist edit in tests/cases
# SCAN_PART_VARIANT and SCAN_TOP_VARIANT name the flow variants that hold each level's database (base unless given).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
case_script=${2:-}
stage=${SCAN_STAGE:-3_place}
part_variant=${SCAN_PART_VARIANT:-base}
top_variant=${SCAN_TOP_VARIANT:-base}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
results=$root/build/orfs/results/asap7
reports=$root/build/orfs/reports/asap7
build=$root/build/scan/$stage/$level${case_script:+_$(basename "$case_script" .tcl)}
mkdir -p "$build/models"

case $level in
  arw_partition) top=0 chains=8 ;;
  mouhoun_arw) top=1 chains=9 ;;
  *) echo "shift_sim: unknown level $level" >&2; exit 2 ;;
esac

# cell models
# Flop and latch outputs get 20 ps so that zero-delay clock buffers and gates cannot race the data behind them.
for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$file" .v)
  sed -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' "$file" > "$build/models/$name.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$build/models/$name.v" > "$build/models/${name/RVT/LVT}.v"
done
if ! grep -q 'buf #0.02 (QN' "$build/models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; then
  echo "shift_sim: the flop models were not given their output delay" >&2
  exit 1
fi

# SRAM models: a registered read, and a write that replaces the word
for words in 64 128; do
  cat > "$build/models/fakeram_256x$words.v" <<MODEL
module fakeram_256x$words (
  output reg [$words-1:0] rd_out,
  input      [7:0]        addr_in,
  input                   we_in,
  input      [$words-1:0] wd_in,
  input                   clk,
  input                   ce_in
);
  reg [$words-1:0] mem [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
MODEL
done

# netlists from the placed databases, the edit applied to the level under test
netlists=()
write_netlist() {
  ODB=$1 NETLIST=$2 CASE=$3 openroad -no_init -threads 4 -exit "$root/scripts/scan/write_netlist.tcl" > "$2.log" 2>&1 || {
    cat "$2.log" >&2
    exit 1
  }
  netlists+=("$2")
}
if [ "$level" = mouhoun_arw ]; then
  write_netlist "$results/arw_partition/$part_variant/$stage.odb" "$build/arw_partition.v" ""
fi
if [ "$level" = arw_partition ]; then
  write_netlist "$results/arw_partition/$part_variant/$stage.odb" "$build/$level.v" "$case_script"
else
  write_netlist "$results/$level/$top_variant/$stage.odb" "$build/$level.v" "$case_script"
fi

# expected lengths from the stitching reports, the top's core chains running through all four partitions
lengths() {
  awk '$1 == "chain" { print $6 }' "$1"
}
if [ "$level" = mouhoun_arw ]; then
  paste <(lengths "$reports/mouhoun_arw/base/scan_chains.txt") \
        <(lengths "$reports/arw_partition/base/scan_chains.txt"; echo 0) |
    awk -v parts=4 '{ printf "%x\n", $1 + parts * $2 }' > "$build/lengths.hex"
else
  lengths "$reports/arw_partition/base/scan_chains.txt" | awk '{ printf "%x\n", $1 }' > "$build/lengths.hex"
fi
if [ "$(wc -l < "$build/lengths.hex")" -ne "$chains" ]; then
  echo "shift_sim: the stitching reports give $(wc -l < "$build/lengths.hex") chains, wanted $chains" >&2
  exit 1
fi

# simulation
iverilog -g2012 -o "$build/scan_shift" -s scan_shift_tb \
  -P scan_shift_tb.TOP=$top -P scan_shift_tb.CHAINS=$chains \
  "$root/tests/scan/scan_shift_tb.sv" "${netlists[@]}" "$build"/models/*.v > "$build/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$build/compile.log" >&2
  exit 1
}
vvp -n "$build/scan_shift" +lengths="$build/lengths.hex" | tee "$build/shift.log"
grep -q '^SCAN SHIFT PASS' "$build/shift.log"
