#!/usr/bin/env bash
# CI steps, each run to its end; prints one result line per step and the total.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# RTL, testbench and mutants at both levels
step bench-partition signoff run signoff/tof_partition.toml --only lock,design,bench,mutants -j "$JOBS" --out build/ci/bench-tof_partition
step bench-top signoff run signoff/crowberry_tof.toml --only lock,design,bench,mutants -j "$JOBS" --out build/ci/bench-crowberry_tof

# partition through global placement, with the flow's own stops
step partition-place make partition-place NUM_CORES="$JOBS"

# constraints before routing
step early-partition make early-partition
step early-top make early-top

# floorplan and scan targets of the placed partition
step check-floorplan make partition-check

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
