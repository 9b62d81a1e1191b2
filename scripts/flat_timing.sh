#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [CASE], CASE being a Tcl edit in tests/cases sourced once the flat design is linked
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
case_script=${1:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
part_out=${FLAT_PART_OUT:-build/signoff/arw_partition}
top_out=${FLAT_TOP_OUT:-build/signoff/mouhoun_arw}
out=${FLAT_OUT:-build/flat}
spef=${FLAT_SPEF:-1}
clocks=${FLAT_CLOCKS:-propagated}
corners=${FLAT_CORNERS:-slow fast}
session_timeout=${FLAT_TIMEOUT:-3600}
measure_levels=${FLAT_LEVELS:-1}
if [ -n "$case_script" ] && [ ! -r "$case_script" ]; then
  echo "flat_timing: FAIL missing case $case_script"
  exit 1
fi
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
report() {
  echo "$*" | tee -a "$summary"
}

# liberty by corner, from the platform's own lists
liberty_files() {
  make -s --no-print-directory -f "$platform/config.mk" -f <(printf 'print:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$1") \
    PLATFORM_DIR="$platform" ASAP7_USE_VT="RVT LVT SLVT" print
}

# modes and macros from the sign-off configuration, partition copies from the RTL
settings=$(python3 - signoff/mouhoun_arw.toml <<'PYTHON'
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for mode in config.get("mode", []):
    pairs = [f"{name}={value}" for name, value in mode.get("vars", {}).items()]
    if any(any(c.isspace() for c in pair) for pair in pairs):
        sys.exit(f"mode {mode['name']}: a variable holds white space")
    corners = " ".join(mode.get("corners", []))
    print("mode", mode["name"], " ".join(mode["sdc"]), " ".join(pairs), corners, sep="\t")
for macro in config.get("macro", []):
    if "lib" not in macro:
        print("macro", macro["name"], sep="\t")
PYTHON
) || { echo "flat_timing: FAIL signoff/mouhoun_arw.toml could not be read"; exit 1; }
mapfile -t modes < <(awk -F'\t' '$1 == "mode" { print $2 }' <<< "$settings")
macro_liberty=$(awk -F'\t' -v dir="$platform/lib/NLDM" '$1 == "macro" { printf "%s/%s.lib ", dir, $2 }' <<< "$settings")
partitions=$(grep -oP '^\s*arw_partition\s+\K\w+' rtl/mouhoun_arw.sv | tr '\n' ' ')
if [ ${#modes[@]} -eq 0 ] || [ -z "$partitions" ] || [ -z "$macro_liberty" ]; then
  echo "flat_timing: FAIL no modes, macros or partition copies found"
  exit 1
fi
main_mode=${modes[0]}
if [ -n "${FLAT_MODES:-}" ]; then
  read -r -a modes <<< "$FLAT_MODES"
fi
report "partition copies: $partitions"
report "netlists: $part_out/layout/final.v, $top_out/layout/final.v"
if [ "$spef" = 0 ]; then
  report "parasitics: off, nets timed without wires"
fi
if [ "$clocks" = ideal ]; then
  report "clocks: ideal, no clock tree timed"
fi
[ -n "$case_script" ] && report "case: $case_script"

failures=()
level_failures=()
level_runs=0
for mode in "${modes[@]}"; do
  line=$(awk -F'\t' -v name="$mode" '$1 == "mode" && $2 == name' <<< "$settings")
  if [ -z "$line" ]; then
    failures+=("$mode: no such mode")
    continue
  fi
  IFS=$'\t' read -r _ _ sdc vars mode_corners <<< "$line"
  # the clock levels in the main mode
  levels=0
  [ "$mode" = "$main_mode" ] && [ "$measure_levels" != 0 ] && levels=1
  for corner in ${mode_corners:-$corners}; do
    # sign-off writes each corner's parasitics under the kit's corner name
    case $corner in
      slow) kit_liberty=$(liberty_files WC) rc=SS ;;
      fast) kit_liberty=$(liberty_files BC) rc=FF ;;
      *) failures+=("$mode $corner: no liberty for this corner"); continue ;;
    esac
    if [ -z "$kit_liberty" ]; then
      failures+=("$mode $corner: the platform gave no liberty files")
      continue
    fi
    dir=$out/$mode/$corner
    mkdir -p "$dir"
    log=$dir/session.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$dir FLAT_SPEF=$spef FLAT_CLOCKS=$clocks \
      FLAT_PARTITIONS="$partitions" FLAT_LIBERTY="$kit_liberty $macro_liberty" FLAT_SDC="$sdc" FLAT_VARS="$vars" \
      FLAT_PART_NETLIST=$part_out/layout/final.v FLAT_TOP_NETLIST=$top_out/layout/final.v \
      FLAT_PART_SPEF=$part_out/parasitics/$rc.spef FLAT_TOP_SPEF=$top_out/parasitics/$rc.spef \
      FLAT_CASE=$case_script FLAT_CLOCK_LEVELS=$levels \
      timeout "$session_timeout" sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    label="$mode $corner"

    # the session itself
    if [ $status -ne 0 ] || ! grep -q '^flat_timing: session done' "$log"; then
      grep -E '^(flat_timing: (error|missing)|Error|\[ERROR)' "$log" | head -5 | sed "s/^/$label: /" | tee -a "$summary"
      failures+=("$label: session ended with status $status before its last report ($log)")
      [ $levels = 1 ] && level_failures+=("$corner not measured")
      continue
    fi
    errors=$(grep -cE '^(Error|\[ERROR)' "$log")
    warnings=$(grep -E '^(Warning|\[WARNING)' "$log" | grep -cvF "$platform/lib/")
    if [ "$errors" -ne 0 ] || [ "$warnings" -ne 0 ]; then
      grep -E '^(Error|\[ERROR|Warning|\[WARNING)' "$log" | grep -vF "$platform/lib/" | head -5 | sed "s/^/$label: /" | tee -a "$summary"
      failures+=("$label: $errors errors and $warnings warnings from the timer")
    fi

    # figures
    for figure in setup_wns_ps setup_tns_ps setup_failing_endpoints hold_wns_ps hold_failing_endpoints; do
      value=$(awk -v name=$figure '$1 == name { print $2 }' "$log")
      if [ -z "$value" ]; then
        failures+=("$label: no $figure")
        continue
      fi
      report "$label $figure $value"
      case $figure in
        setup_failing_endpoints|hold_failing_endpoints)
          [ "$value" != 0 ] && failures+=("$label: $value ${figure%%_*} endpoints fail") ;;
      esac
    done
    for kind in setup hold; do
      path=$(grep "^boundary_${kind}_ps " "$log")
      report "$label ${path:-boundary_${kind}_ps missing}"
      case $path in
        ""|*" none") failures+=("$label: no $kind path crosses a partition boundary") ;;
      esac
    done
    problems=$(awk '$1 == "check_setup_problems" { print $2 }' "$log")
    grep '^check_setup ' "$log" | sed "s/^/$label /" | tee -a "$summary"
    report "$label check_setup_problems ${problems:-missing}"
    [ "${problems:-x}" != 0 ] && failures+=("$label: check_setup reports ${problems:-no count of} problems")
    if [ "$spef" != 0 ]; then
      for figure in annotation_unannotated_drivers annotation_partially_unannotated_drivers; do
        value=$(awk -v name=$figure '$1 == name { print $2 }' "$log")
        report "$label $figure ${value:-missing}"
        [ "${value:-x}" != 0 ] && failures+=("$label: ${value:-no count of} ${figure#annotation_}")
      done
      report "$label $(grep '^annotation_unannotated_by_level ' "$log")"
      report "$label $(grep '^annotation_loadless_drivers ' "$log")"
    fi

    # clock levels
    if [ $levels = 1 ]; then
      level_runs=$((level_runs + 1))
      grep '^clock_levels ' "$log" | tee -a "$summary"
      verdict=$(grep "^clock_levels_verdict $corner " "$log")
      case $verdict in
        *" PASS") ;;
        *" FAIL "*) level_failures+=("$corner: ${verdict#clock_levels_verdict $corner FAIL }") ;;
        *) level_failures+=("$corner: no verdict") ;;
      esac
    fi
  done
done

if [ "$measure_levels" = 0 ]; then
  report "clock_levels: not run, FLAT_LEVELS is 0"
else
  if [ $level_runs -eq 0 ] && [ ${#level_failures[@]} -eq 0 ]; then
    level_failures+=("the main mode $main_mode was not run")
  fi
  if [ ${#level_failures[@]} -eq 0 ]; then
    report "clock_levels: PASS"
  else
    report "clock_levels: FAIL $(IFS=';'; echo "${level_failures[*]}")"
  fi
fi
note=""
[ "$spef" = 0 ] && note="$note, no parasitics"
[ "$clocks" = ideal ] && note="$note, ideal clocks"
[ -n "$note" ] && note=" (${note#, })"
if [ ${#failures[@]} -eq 0 ] && [ ${#level_failures[@]} -eq 0 ]; then
  report "flat_timing: PASS$note"
  exit 0
fi
if [ ${#failures[@]} -eq 0 ]; then
  report "flat_timing: FAIL clock levels$note"
else
  report "flat_timing: FAIL $(IFS=';'; echo "${failures[*]}")$note"
fi
exit 1
