#!/usr/bin/env bash
# Partition views against flat timing, through every partition port: scripts/flat/boundary.sh "MODES" "CORNERS"
set -u
modes=$1
corners=$2
out=${FLAT_OUT:?FLAT_OUT is not set}
views=${FLAT_PARTITION_VIEWS:?FLAT_PARTITION_VIEWS is not set}

# The views may read slack this much better than flat timing. What is left
# at the slow corner (run T9's views): 0.03 ns of setup, 0.06 ns of hold at
# outputs whose view has one arc for the longest and shortest path.
tolerance=0.06
mkdir -p "$out"
status=0
for mode in $modes; do
  for corner in $corners; do
    case $corner in
      slow) liberty=${FLAT_LIBERTY_SLOW:-}; extracted=slow_1p08V_125C ;;
      fast) liberty=${FLAT_LIBERTY_FAST:-}; extracted=fast_1p32V_m40C ;;
      *) echo "ERROR unknown corner $corner"; exit 2 ;;
    esac
    echo "=== boundary $mode $corner"
    # The view side first: it writes the reference pins of the port budgets.
    # The flat side then runs one session a partition, side by side, since
    # a search through every pin takes over 20 minutes in shift.
    references=$out/boundary_${mode}_${corner}_references.txt
    rm -f "$references" "$out/boundary_${mode}_${corner}"_*.csv
    pids=()
    for part in view partition_0 partition_1 partition_2 partition_3; do
      side=flat; partitions=$part
      if [ $part = view ]; then side=view; partitions=""; fi
      BOUNDARY_SIDE=$side BOUNDARY_CSV=$out/boundary_${mode}_${corner}_$part.csv \
        BOUNDARY_REFERENCES=$references BOUNDARY_PARTITIONS=$partitions \
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$liberty \
        FLAT_TOP_SPEF=${FLAT_TOP_SPEF//CORNER/$extracted} \
        FLAT_PARTITION_SPEF=${FLAT_PARTITION_SPEF//CORNER/$extracted} \
        FLAT_PARTITION_VIEW=$views/tof_partition_$corner.lib \
        FLAT_SDC=${FLAT_SDC_DIR:-constraints/crowberry_tof}/$mode.sdc \
        sta -no_splash -threads "${FLAT_THREADS:-2}" -exit scripts/flat/boundary.tcl \
        > "$out/boundary_${mode}_${corner}_$part.log" 2>&1 &
      if [ $part = view ]; then wait $!; else pids+=($!); fi
    done
    for pid in "${pids[@]}"; do wait "$pid"; done
    stopped=0
    for part in view partition_0 partition_1 partition_2 partition_3; do
      if ! grep -q '^0 failed$' "$out/boundary_${mode}_${corner}_$part.log"; then
        grep '^ERROR' "$out/boundary_${mode}_${corner}_$part.log"
        echo "ERROR boundary $part $mode $corner stopped before its summary, see $out/boundary_${mode}_${corner}_$part.log"
        stopped=1
      fi
    done
    if [ $stopped -ne 0 ]; then status=2; continue; fi
    { head -n 1 "$out/boundary_${mode}_${corner}_partition_0.csv"
      for part in partition_0 partition_1 partition_2 partition_3; do
        tail -n +2 "$out/boundary_${mode}_${corner}_$part.csv"
      done; } > "$out/boundary_${mode}_${corner}_flat.csv"
    python3 scripts/flat/boundary_compare.py "$out/boundary_${mode}_${corner}_view.csv" \
      "$out/boundary_${mode}_${corner}_flat.csv" $tolerance "$mode $corner" \
      | tee "$out/boundary_${mode}_${corner}.log" | grep -v '^[0-9]* failed$'
    result=${PIPESTATUS[0]}
    if [ "$result" -gt "$status" ]; then status=$result; fi
  done
done
echo "$([ $status -eq 0 ] && echo 0 || echo 1) failed"
exit $status
