#!/usr/bin/env bash
# make signoff: both levels from synthesis to GDS, each level's repair on its
# extracted parasitics, the sign-off command on each level, the project's own
# checks, the hand-off views and the hand-off reports.
#
# The layout steps run in order, and a failed one stops the run, since every
# later step reads its result. The partition's sign-off and its own checks
# run beside the top's flow, and the top's own checks, hand-off views and
# reports beside each other once the top's sign-off has extracted the
# parasitics that they read. Every check runs to its end, so that one miss
# doesn't hide the others. Each step writes build/logs/STEP.log, ending with
# its exit status; this script prints each step's last lines. Both sign-off
# runs record their figures in runs/signoff.csv, which the record check of a
# later run, such as the release run, compares with its own.
set -u
cd "$(dirname "$0")/.."
make="${MAKE:-make} --no-print-directory"
signoff=${SIGNOFF:-signoff}
jobs=${JOBS:-8}
side_jobs=${SIDE_JOBS:-6}
logs=build/logs
mkdir -p "$logs"

# step NAME COMMAND...: the command's output into NAME.log and its status
step() {
  local name=$1 log=$logs/$1.log result
  shift
  echo "=== $name started $(date -u +%H:%M:%S)"
  "$@" > "$log" 2>&1
  result=$?
  echo "exit $result" >> "$log"
  grep -E '^(SIGNOFF|PASS|FAIL|ERROR|XCHECK|SCAN|HELD) |^[0-9]+ (passed|failed)' "$log" | tail -n 12
  echo "=== $name exit $result $(date -u +%H:%M:%S)"
  return $result
}

# layout: a failure stops the run
layout() {
  step "$@" || { echo "=== $1 failed: the run stops here, see $logs/$1.log"; exit 1; }
}

layout partition_flow $make partition-finish
layout partition_eco $make partition-eco
layout partition_views env VIEW_JOBS="$jobs" $make partition-views

status=0
side() {
  local result=0
  step signoff_tof_partition $signoff run signoff/tof_partition.toml --record -j "$side_jobs" || result=1
  step partition_check $make partition-check || result=1
  step scan_partition $make scan-partition || result=1
  step xcheck $make xcheck || result=1
  return $result
}
side > "$logs/partition_side.out" 2>&1 &
side_pid=$!

step top_flow $make top-finish && step top_eco $make top-eco
top=$?
wait $side_pid || status=1
cat "$logs/partition_side.out"
if [ $top -ne 0 ]; then
  echo "=== the top's layout failed: the run stops here"
  exit 1
fi

step signoff_crowberry_tof $signoff run signoff/crowberry_tof.toml --record -j "$jobs" || status=1

# the hand-off views, the flat checks and the flat read of the hand-off in
# turn, beside the hand-off reports
# The flat check compares the top's hand-off models with flat timing, and the
# flat read compares its figures with the flat check's reports.
pids=()
{
  result=0
  step handoff $make handoff HANDOFF_THREADS=6 > "$logs/handoff.out" 2>&1 || result=1
  step flat_check $make flat-check > "$logs/flat_check.out" 2>&1 || result=1
  step handoff_flat_read $make handoff-flat-read > "$logs/handoff_flat_read.out" 2>&1 || result=1
  exit $result
} &
pids+=($!)
step handoff_reports $make handoff-reports > "$logs/handoff_reports.out" 2>&1 &
pids+=($!)
step top_check $make top-check || status=1
step scan_top $make scan-top || status=1
step held_check $make held-check || status=1
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for name in handoff flat_check handoff_flat_read handoff_reports; do
  cat "$logs/$name.out"
done

echo "=== make signoff: $([ $status -eq 0 ] && echo "every step passed" || echo "a step failed, see $logs")"
exit $status
