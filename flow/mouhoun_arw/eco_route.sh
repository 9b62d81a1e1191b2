#!/usr/bin/env bash
# usage: flow/mouhoun_arw/eco_route.sh LOG RESULTS_DIR TRIES COMMAND...
# Runs an ECO's detailed routing (COMMAND, which logs to LOG) up to TRIES times. A try that stops with DRT-1231 adds
# the pins it names to RESULTS_DIR/6_eco_access.txt, and its log is kept as LOG.tryN.failed; any other failure ends
# the stage. Pin names stay as the router prints them, escaped as the
# database holds them.
set -euo pipefail

log=$1
results_dir=$2
tries=$3
shift 3
access=$results_dir/6_eco_access.txt
rm -f "$access" "$log".try*.failed
# ECO_ACCESS_SEED names a file of such pins, known from an earlier run, that the first try treats as listed
if [ -n "${ECO_ACCESS_SEED:-}" ]; then
  grep -v -e '^#' -e '^$' "$ECO_ACCESS_SEED" > "$access" || { echo "eco_route: no pin in $ECO_ACCESS_SEED" >&2; exit 1; }
fi
for try in $(seq 1 "$tries"); do
  if "$@"; then
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco_route: try $try failed without DRT-1231, see $log" >&2
    exit 1
  fi
  mv "$log" "$log.try$try.failed"
  printf '%s\n' "$pins" >> "$access"
  echo "eco_route: try $try stopped on DRT-1231 at $(echo "$pins" | wc -l) pins: $(echo $pins)"
done
echo "eco_route: no route after $tries tries" >&2
exit 1
