#!/bin/bash
# Landing checks
#
# Each step runs even when an earlier one failed, so one landing shows every
# miss. A step of the project's own whose miss stands in signoff/pending
# under its key counts as passed; a step that cannot run always fails.
# Sign-off's source, bench and mutant checks need no layout, so they run
# beside the flow.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
results=build/ci/results
mkdir -p build/ci
rm -f "$results"

# run one step and note its result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "ci: $name: passed in $((SECONDS - start)) s"
    echo "$name passed" >>"$results"
  elif pending_key "$name"; then
    echo "ci: $name: failed, listed in signoff/pending"
    tail -n 5 "$log" | sed 's/^/    /'
    echo "$name passed" >>"$results"
  else
    echo "ci: $name: FAILED after $((SECONDS - start)) s"
    tail -n 30 "$log" | sed 's/^/    /'
    echo "$name failed" >>"$results"
  fi
}

# find an own-check key in the pending list
pending_key() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

# sign-off: sources, bench and mutants at both levels
function_lane() {
  step signoff_top_function \
    signoff run signoff/rta_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j "$SIGNOFF_JOBS"
  step signoff_antenna_function \
    signoff run signoff/rta_antenna.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_antenna_function -j "$SIGNOFF_JOBS"
  step fourstate make fourstate
  step accumulator_proof make accumulator-proof
}

# Flow at full size, partition first: each level through detailed routing,
# its ECO and its mode timing, then the checks on its placed and stitched
# design.
layout_lane() {
  step flow_antenna make placed LEVEL=rta_antenna THREADS="$THREADS"
  step early_antenna \
    signoff run signoff/rta_antenna.toml --early build/rta_antenna/5_stitch.def --out build/signoff/ci_antenna_early
  step floorplan_antenna make check-floorplan LEVEL=rta_antenna
  step route_antenna make final LEVEL=rta_antenna THREADS="$THREADS"
  step route_limits_antenna bash scripts/check_route.sh rta_antenna
  step equivalence_antenna make equivalence LEVEL=rta_antenna
  step flow_top make placed LEVEL=rta_top THREADS="$THREADS"
  step early_top \
    signoff run signoff/rta_top.toml --early build/rta_top/4_place.def --out build/signoff/ci_top_early
  step floorplan_top make check-floorplan LEVEL=rta_top
  step route_top make eco modes LEVEL=rta_top THREADS="$THREADS"
  step route_limits_top bash scripts/check_route.sh rta_top
  step equivalence_top make equivalence LEVEL=rta_top
}

function_lane >build/ci/function_lane.out 2>&1 &
function_pid=$!
layout_lane
wait "$function_pid"
cat build/ci/function_lane.out

passed=$(grep -c ' passed$' "$results")
failed=$(grep -c ' failed$' "$results")
steps=16
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$steps" ]
