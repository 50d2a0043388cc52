#!/bin/bash
# Routed-stage limits
#
# Holds the final stage's reports of one level to no router violation, no
# wiring fault and no negative setup or hold slack in any mode, or, for a
# level that does not route in detail yet, its global route to no overflow
# and no negative slack, or its clock tree to no negative slack. A missing
# report or figure is a failure.
set -uo pipefail
level=${1:?usage: check_route.sh LEVEL [9_eco|7_global_route|6_cts]}
stage=${2:-9_eco}
reports=build/$level/reports
misses=0

# read one figure from a summary
figure() {
  local file=$1 key=$2
  if [ ! -f "$file" ]; then
    echo "check_route: MISS no report $file"
    return 1
  fi
  local value
  value=$(awk -v key="$key" '$1 == key {print $2; found = 1} END {if (!found) exit 1}' "$file") || {
    echo "check_route: MISS no $key in $file"
    return 1
  }
  echo "$value"
}

# hold one figure to a bound
bound() {
  local file=$1 key=$2 op=$3 limit=$4 value
  if ! value=$(figure "$file" "$key"); then
    echo "$value"
    misses=$((misses + 1))
    return
  fi
  if awk -v v="$value" -v l="$limit" -v op="$op" 'BEGIN {exit !((op == "ge" && v >= l) || (op == "eq" && v == l))}'; then
    echo "check_route: $level $(basename "$file") $key $value"
  else
    echo "check_route: MISS $level $(basename "$file") $key $value (limit $op $limit)"
    misses=$((misses + 1))
  fi
}

echo "check_route: $level at $stage"
if [ "$stage" = 6_cts ]; then
  bound "$reports/6_cts_summary.txt" setup_wns_ss_ps ge 0
  bound "$reports/6_cts_summary.txt" hold_wns_ff_ps ge 0
elif [ "$stage" = 7_global_route ]; then
  bound "$reports/7_global_route_summary.txt" overflow eq 0
  bound "$reports/7_global_route_summary.txt" setup_wns_ss_ps ge 0
  bound "$reports/7_global_route_summary.txt" hold_wns_ff_ps ge 0
else
  bound "$reports/9_eco_summary.txt" router_violations eq 0
  bound "$reports/9_eco_summary.txt" wiring_faults eq 0
  for mode in "" _shift _capture; do
    bound "$reports/9_eco${mode}_summary.txt" setup_wns_ss_ps ge 0
    bound "$reports/9_eco${mode}_summary.txt" hold_wns_ff_ps ge 0
  done
fi

if [ "$misses" -ne 0 ]; then
  echo "check_route: FAIL, $misses misses"
  exit 1
fi
echo "check_route: PASS"
