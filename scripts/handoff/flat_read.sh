#!/usr/bin/env bash
# Both levels' hand-off netlists and SPEF read flat in OpenSTA, one session a
# corner and mode, with the figures compared to the flat check's
# usage: flat_read.sh HANDOFF_DIR OUT_DIR
set -uo pipefail

handoff=${1:?usage: flat_read.sh HANDOFF_DIR OUT_DIR}
out=${2:?usage: flat_read.sh HANDOFF_DIR OUT_DIR}
corners=${READ_CORNERS:-slow fast}
modes=${READ_MODES:-func shift}
jobs=${READ_JOBS:-2}
threads=${READ_THREADS:-2}
start=$SECONDS

if ! command -v sta > /dev/null; then
  echo "FAIL flat read: sta not found"
  exit 1
fi
for view in crowberry_tof/crowberry_tof.v tof_partition/tof_partition.v; do
  if [ ! -f "$handoff/$view" ]; then
    echo "FAIL flat read: $handoff/$view not found; make handoff writes it"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
handoff=$(cd "$handoff" && pwd)
out=$(cd "$out" && pwd)
cd "$(dirname "$0")/../.."

# sessions, two at a time
sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$mode $corner")
  done
done
printf '%s\n' "${sessions[@]}" | READ_OUT=$out READ_HANDOFF=$handoff READ_THREADS=$threads xargs -P "$jobs" -L 1 bash -c '
  mode=$0 corner=$1
  case $corner in
    slow) liberty=${FLAT_LIBERTY_SLOW:-} ;;
    fast) liberty=${FLAT_LIBERTY_FAST:-} ;;
    *) liberty="" ;;
  esac
  log=$READ_OUT/flat_read_${mode}_$corner.log
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$liberty FLAT_OUT=$READ_OUT \
    FLAT_SDC=${FLAT_SDC_DIR:-constraints/crowberry_tof}/$mode.sdc \
    FLAT_TOP_NETLIST=$READ_HANDOFF/crowberry_tof/crowberry_tof.v \
    FLAT_TOP_SPEF=$READ_HANDOFF/crowberry_tof/crowberry_tof_$corner.spef \
    FLAT_PARTITION_NETLIST=$READ_HANDOFF/tof_partition/tof_partition.v \
    FLAT_PARTITION_SPEF=$READ_HANDOFF/tof_partition/tof_partition_$corner.spef \
    sta -no_init -no_splash -threads $READ_THREADS -exit scripts/handoff/flat_read.tcl > $log 2>&1
  echo $? > $log.status' \
  || true

# A session passes only with exit 0, its closing count at 0 and no warning
# up to its LOADED line: a warning while the SPEF or SDC is read names an
# object that isn't there.
failed=()
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/flat_read_${mode}_$corner.log
  status=$(cat "$log.status" 2> /dev/null || echo 1)
  echo "=== flat read $mode $corner"
  grep -E '^(PASS|FAIL|ERROR|INFO) ' "$log"
  warnings=$(sed -n '1,/^LOADED$/p' "$log" | grep -cE '^(Warning|Error)')
  if [ "$warnings" -ne 0 ]; then
    echo "FAIL flat read $mode $corner: $warnings warnings, such as:"
    sed -n '1,/^LOADED$/p' "$log" | grep -E '^(Warning|Error)' | head -3
  fi
  if [ "$status" -ne 0 ] || [ "$warnings" -ne 0 ] || ! grep -q '^0 failed$' "$log"; then
    grep -qE '^(FAIL|ERROR) ' "$log" || tail -3 "$log"
    failed+=("$mode $corner")
  fi
done

echo "flat read of $handoff took $((SECONDS - start)) s, logs and reports in $out"
if [ ${#failed[@]} -ne 0 ]; then
  echo "HANDOFF FLAT READ FAIL: ${#failed[@]} of ${#sessions[@]} sessions failed: ${failed[*]}"
  exit 1
fi
echo "HANDOFF FLAT READ PASS: ${#sessions[@]} sessions, every loaded driver annotated, figures within ${READ_TOLERANCE} ns of the flat check"
