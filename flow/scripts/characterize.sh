#!/usr/bin/env bash
# Liberty view of a level at one corner, from a grid of timing models
# usage: characterize.sh LEVEL CORNER SOURCE_ODB VIEW_DIR [MODES]
# MODES: "func" (default), or "func shift" for a level whose test_mode
# changes its arcs: each mode is characterized on its own grid and
# flow/scripts/mode_views.py joins the two, with the arcs that differ made
# conditional on test_mode.
set -euo pipefail
level=$1
corner=$2
source_db=$3
view_dir=$4
modes=${5:-func}

# Slews at the data inputs and at the clock ports. The top's nets into a
# partition reach 1.6 ns at the slow corner, and its clock pins 0.2 ns.
# VIEW_GRID=ci takes the middle point of the full grid alone, for CI's
# checks, which read the arcs and pins of a view but not its accuracy.
case ${VIEW_GRID:-full} in
  full)
    data_slews=(0.02 0.15 0.4 0.9 1.8)
    clock_slews=(0.03 0.15 0.35)
    ;;
  ci)
    data_slews=(0.4)
    clock_slews=(0.15)
    ;;
  *)
    echo "characterize: VIEW_GRID is '$VIEW_GRID', not full or ci"
    exit 1
    ;;
esac
jobs=${VIEW_JOBS:-4}

join() { local IFS=,; echo "$*"; }
pids=()
for mode in $modes; do
  case $mode in
    func) grid=$view_dir/grid_$corner ;;
    shift) grid=$view_dir/grid_${corner}_shift ;;
    *) echo "characterize: unknown mode $mode"; exit 1 ;;
  esac
  rm -rf "$grid"
  mkdir -p "$grid"
  for d in "${!data_slews[@]}"; do
    for c in "${!clock_slews[@]}"; do
      name=${level}_${corner}_d${d}_c${c}
      VIEW_LEVEL=$level VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_SOURCE=$source_db VIEW_DIR=$grid \
        VIEW_NAME=$name VIEW_CONSTRAINTS=$grid/$name.csv VIEW_LATENCIES=$grid/$name.latency.csv \
        VIEW_DATA_SLEW=${data_slews[$d]} VIEW_CLOCK_SLEW=${clock_slews[$c]} \
        openroad -no_init -no_splash -threads 1 -exit flow/scripts/block_views.tcl > "$grid/$name.log" 2>&1 &
      pids+=($!)
      if [ ${#pids[@]} -ge "$jobs" ]; then
        wait "${pids[0]}" || { echo "characterize: $grid/$name.log or an earlier model failed"; exit 1; }
        pids=("${pids[@]:1}")
      fi
    done
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "characterize: a model of $level at $corner failed, see its logs"; exit 1; }
done

for mode in $modes; do
  grid=$view_dir/grid_$corner
  output=$view_dir/${level}_$corner.lib
  if [ "$modes" != func ]; then
    output=$view_dir/${level}_${corner}_$mode.lib
    [ $mode = shift ] && grid=$view_dir/grid_${corner}_shift
  fi
  python3 flow/scripts/merge_views.py --data-slews "$(join "${data_slews[@]}")" \
    --clock-slews "$(join "${clock_slews[@]}")" --grid "$grid/${level}_${corner}_d{d}_c{c}.lib" \
    --constraints "$grid/${level}_${corner}_d{d}_c{c}.csv" \
    --latencies "$grid/${level}_${corner}_d{d}_c{c}.latency.csv" \
    --output "$output"
done
if [ "$modes" != func ]; then
  [ "$modes" = "func shift" ] || { echo "characterize: modes '$modes', not func or func shift"; exit 1; }
  python3 flow/scripts/mode_views.py --func "$view_dir/${level}_${corner}_func.lib" \
    --shift "$view_dir/${level}_${corner}_shift.lib" --output "$view_dir/${level}_$corner.lib"
fi
