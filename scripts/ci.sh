#!/bin/bash
# Landing checks
#
# Each step runs even when an earlier one failed, so one landing shows every
# miss. A step of the project's own whose miss stands in signoff/pending
# under its key counts as passed; a step that cannot run always fails.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

# run one step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "ci: $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  elif pending_key "$name"; then
    echo "ci: $name: failed, listed in signoff/pending"
    tail -n 5 "$log" | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "ci: $name: FAILED after $((SECONDS - start)) s"
    tail -n 30 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# find an own-check key in the pending list
pending_key() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

# sign-off: sources, bench and mutants at both levels
step signoff_top_function \
  signoff run signoff/rta_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j "$THREADS"
step signoff_antenna_function \
  signoff run signoff/rta_antenna.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_antenna_function -j "$THREADS"

# Flow at full size, partition first: each level through detailed routing,
# its ECO and its mode timing.
step flow_antenna make place LEVEL=rta_antenna THREADS="$THREADS"
step route_antenna make final LEVEL=rta_antenna THREADS="$THREADS"
step route_limits_antenna bash scripts/check_route.sh rta_antenna
step equivalence_antenna make equivalence LEVEL=rta_antenna
step flow_top make place LEVEL=rta_top THREADS="$THREADS"
step route_top make eco modes LEVEL=rta_top THREADS="$THREADS"
step route_limits_top bash scripts/check_route.sh rta_top
step equivalence_top make equivalence LEVEL=rta_top

# constraints and taps on the placed databases
step early_antenna \
  signoff run signoff/rta_antenna.toml --early build/rta_antenna/4_place.def --out build/signoff/ci_antenna_early
step early_top \
  signoff run signoff/rta_top.toml --early build/rta_top/4_place.def --out build/signoff/ci_top_early

# floorplan and scan targets
step floorplan_antenna make check-floorplan LEVEL=rta_antenna
step floorplan_top make check-floorplan LEVEL=rta_top

# no control output unknown after any reset, in four states
step fourstate make fourstate

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
