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

# RTL, testbench, coverage and mutants at both levels
step bench-partition signoff run signoff/tof_partition.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/ci/bench-tof_partition
step bench-top signoff run signoff/crowberry_tof.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/ci/bench-crowberry_tof

# partition through placement, with the flow's own stops on unconstrained
# endpoints, unmatched constraints, illegal macros and unconnected supplies
step partition-place make partition-place NUM_CORES="$JOBS"

# floorplan and scan targets of the placed partition, and the check's own
# failure on a placement with planted faults
step check-floorplan make partition-check
step check-floorplan-selftest make partition-check-selftest

# scan shift through the placed partition's chains, the four-state reset
# simulation of the RTL, and each check's failure on a planted fault
placed=build/flow/tof_partition/results/ihp-sg13g2/tof_partition/base/3_place.odb
step scan-partition make scan-partition SCAN_PARTITION_DB="$placed"
step scan-selftest make scan-selftest SCAN_PARTITION_DB="$placed"
step xcheck make xcheck
step xcheck-selftest make xcheck-selftest

# constraints before routing: the partition on its placed database, the top
# on its synthesized netlist, which reads the placed partition's views of
# one slew point (VIEW_GRID=ci), since these checks need their arcs and pins only
step early-partition make early-partition JOBS="$JOBS"
step top-synth make top-synth NUM_CORES="$JOBS" PARTITION_VIEW_DB="$placed" VIEW_GRID=ci
step early-top make early-top JOBS="$JOBS"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
