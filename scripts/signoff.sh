#!/bin/bash
# Sign-off of every level
#
# Builds both levels to GDS from this checkout, runs the whole sign-off
# command at each level, partition first, then the project's own checks.
# Every step runs even when an earlier one failed, so that one run shows
# every miss; the script fails if any step did.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
failures=build/signoff/failed_steps
mkdir -p build/signoff
rm -f "$failures"

# run one step and log it
step() {
  local name=$1
  shift
  local log=build/signoff/$name.log
  echo "signoff: $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "signoff: $name: passed in $((SECONDS - start)) s"
  else
    echo "signoff: $name: FAILED after $((SECONDS - start)) s"
    tail -n 5 "$log" | sed 's/^/    /'
    echo "$name" >>"$failures"
  fi
}

# The partition to GDS with its views, then its whole sign-off beside the
# top's flow, which needs only those views. The top's sign-off reads the
# partition's run, so it comes last.
step flow_antenna make final LEVEL=rta_antenna THREADS="$THREADS"
step signoff_antenna signoff run signoff/rta_antenna.toml --record --out build/signoff/rta_antenna -j "$THREADS" &
antenna_pid=$!
step flow_top make final LEVEL=rta_top THREADS="$THREADS"
wait "$antenna_pid"
step signoff_top signoff run signoff/rta_top.toml --record --out build/signoff/rta_top -j "$THREADS"

# the project's own checks
for level in rta_antenna rta_top; do
  step "floorplan_$level" make check-floorplan LEVEL=$level
  step "cells_$level" make check-cells LEVEL=$level
  step "skew_$level" make check-skew LEVEL=$level
  step "scan_$level" make scan-sim LEVEL=$level
  step "equivalence_$level" make equivalence LEVEL=$level
done
step flat_timing make flat-timing
step shift_ir make shift-ir LEVEL=rta_top
step func_ir make func-ir
step bumps make check-bumps
step fourstate make fourstate
step accumulator_proof make accumulator-proof

if [ ! -s "$failures" ]; then
  echo "signoff: every step passed"
else
  echo "signoff: $(wc -l <"$failures") steps failed: $(tr '\n' ' ' <"$failures")"
  exit 1
fi
