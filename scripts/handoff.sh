#!/usr/bin/env bash
# usage: scripts/handoff.sh LEVEL RESULTS_DIR OUT_DIR, RESULTS_DIR being the level's final flow variant
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "handoff: FAIL $*" >&2
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/handoff.sh LEVEL RESULTS_DIR OUT_DIR"
level=$1
results=$2
out=$3

# layout and views, each as its source and its name in the hand-off
# ASAP7 has one set of extraction rules, so the final report writes one SPEF, which serves SS, TT and FF alike.
files=(
  "$results/6_final.gds" "$level.gds"
  "$results/$level.lef" "$level.lef"
  "$results/${level}_slow.lib" "${level}_slow.lib"
  "$results/${level}_typ.lib" "${level}_typ.lib"
  "$results/${level}_fast.lib" "${level}_fast.lib"
  "$results/6_final.v" "$level.v"
  "$results/6_final.spef" "$level.spef"
)

# the SDC files of every mode that sign-off times
settings=$root/signoff/$level.toml
[ -f "$settings" ] || fail "$level: $settings is missing"
sdcs=$(sed -n 's/^sdc *= *\[\(.*\)\]/\1/p' "$settings" | grep -o '"[^"]*"' | tr -d '"' | awk '!seen[$0]++')
[ -n "$sdcs" ] || fail "$level: $settings names no mode SDC"
for sdc in $sdcs; do
  files+=("$root/$sdc" "$(basename "$sdc")")
done

# every source before any copy
missing=()
for ((i = 0; i < ${#files[@]}; i += 2)); do
  [ -s "${files[i]}" ] || missing+=("${files[i]}")
done
[ ${#missing[@]} -eq 0 ] || fail "$level: missing ${missing[*]}"

# The old manifest goes first, so that a copy that stops halfway leaves no manifest behind.
mkdir -p "$out"
rm -f "$out/MANIFEST"
names=()
for ((i = 0; i < ${#files[@]}; i += 2)); do
  cp "${files[i]}" "$out/${files[i + 1]}"
  names+=("${files[i + 1]}")
done

(cd "$out" && sha256sum "${names[@]}" > MANIFEST.part && mv MANIFEST.part MANIFEST)
echo "handoff: $level, ${#names[@]} files and MANIFEST in $out"
