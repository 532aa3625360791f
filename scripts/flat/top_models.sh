#!/usr/bin/env bash
# The top's timing models against flat timing at every top port: scripts/flat/top_models.sh "MODES" "CORNERS"
set -u
modes=$1
corners=$2
out=${FLAT_OUT:?FLAT_OUT is not set}
models=${FLAT_TOP_MODEL:?FLAT_TOP_MODEL is not set}

# The model may read at most this much better than flat timing. What is left
# on T11's models: the partitions' views inside them (0.051 ns of hold at
# the partition pins), one arc per output for its longest path, and the
# flow's extraction against the sign-off one.
tolerance=0.06
# Clock latencies (the clock-tree arcs) may differ either way by this much.
# The model's clock pin is a lumped load to the chip's driver, where flat
# timing drives the net's resistance and capacitance: 0.04 ns at the
# earliest register on T11, whose clk_fast port drove the 1.2 mm clock net
# itself, and 0.001 ns on T13, whose port drives one buffer (slow corner).
# And OpenSTA reads the func arc of the two conditional ones in shift too
# (about 0.05 ns more at the slow corner). Set at 0.1 ns after the first
# comparison on T11's models, which read 0.088 ns later than flat timing in
# shift.
latency_tolerance=0.1
mkdir -p "$out"
summary=$out/top_models_summary.txt
rm -f "$summary.part"

# every model first, so that a missing one stops the check before flat timing
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) echo "ERROR unknown corner $corner"; exit 2 ;;
  esac
  variable=FLAT_TOP_MODEL_${corner^^}
  model=${!variable:-${models//CORNER/$corner}}
  if [ ! -s "$model" ]; then echo "ERROR cannot read the $corner model $model"; exit 2; fi
  # A model without arcs on test_mode was characterized in func only, and
  # timing shift through it would compare func arcs with shift.
  if [[ " $modes " == *" shift "* ]] && ! grep -qE 'when *: *"!?test_mode"' "$model"; then
    echo "ERROR $model has no arcs conditional on test_mode, so it does not cover shift"
    exit 2
  fi
done

start=$SECONDS
status=0
for mode in $modes; do
  # the flat sessions side by side, the short model sessions beside them
  pids=()
  for corner in $corners; do
    case $corner in
      slow) liberty=${FLAT_LIBERTY_SLOW:-}; extracted=slow_1p08V_125C ;;
      fast) liberty=${FLAT_LIBERTY_FAST:-}; extracted=fast_1p32V_m40C ;;
    esac
    MODELS_SIDE=flat MODELS_CSV=$out/top_models_${mode}_${corner}_flat.csv \
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$liberty \
      FLAT_TOP_SPEF=${FLAT_TOP_SPEF//CORNER/$extracted} \
      FLAT_PARTITION_SPEF=${FLAT_PARTITION_SPEF//CORNER/$extracted} \
      FLAT_SDC=${FLAT_SDC_DIR:-constraints/crowberry_tof}/$mode.sdc \
      sta -no_splash -threads "${FLAT_THREADS:-2}" -exit scripts/flat/top_models.tcl \
      > "$out/top_models_${mode}_${corner}_flat.log" 2>&1 &
    pids+=($!)
  done
  for corner in $corners; do
    case $corner in
      slow) liberty=${FLAT_LIBERTY_SLOW:-} ;;
      fast) liberty=${FLAT_LIBERTY_FAST:-} ;;
    esac
    variable=FLAT_TOP_MODEL_${corner^^}
    MODELS_SIDE=model MODELS_CSV=$out/top_models_${mode}_${corner}_model.csv \
      MODELS_MODEL=${!variable:-${models//CORNER/$corner}} \
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$liberty \
      sta -no_splash -threads 1 -exit scripts/flat/top_models.tcl \
      > "$out/top_models_${mode}_${corner}_model.log" 2>&1
  done
  for pid in "${pids[@]}"; do wait "$pid"; done

  for corner in $corners; do
    echo "=== top models $mode $corner"
    stopped=0
    for side in model flat; do
      log=$out/top_models_${mode}_${corner}_$side.log
      if ! grep -q '^0 failed$' "$log"; then
        grep '^ERROR' "$log"
        echo "ERROR top models $side $mode $corner stopped before its summary, see $log"
        stopped=1
      fi
    done
    if [ $stopped -ne 0 ]; then
      echo "SUMMARY $mode $corner: not compared, a session stopped" >> "$summary.part"
      status=2
      continue
    fi
    grep '^INFO' "$out/top_models_${mode}_${corner}_flat.log"
    python3 scripts/flat/top_models_compare.py "$out/top_models_${mode}_${corner}_model.csv" \
      "$out/top_models_${mode}_${corner}_flat.csv" $tolerance "$mode $corner" \
      "$out/top_models_${mode}_${corner}.rpt" $latency_tolerance > "$out/top_models_${mode}_${corner}.log"
    result=$?
    grep -v -E '^([0-9]+ failed|SUMMARY)' "$out/top_models_${mode}_${corner}.log"
    grep '^SUMMARY' "$out/top_models_${mode}_${corner}.log" >> "$summary.part" \
      || echo "SUMMARY $mode $corner: not compared, see $out/top_models_${mode}_${corner}.log" >> "$summary.part"
    if [ "$result" -gt "$status" ]; then status=$result; fi
  done
done

# summary table
{
  echo "Top models against flat timing, tolerance $tolerance ns (optimism: the model reads better), clock latencies $latency_tolerance ns either way"
  for corner in $corners; do
    variable=FLAT_TOP_MODEL_${corner^^}
    echo "model $corner: ${!variable:-${models//CORNER/$corner}}"
  done
  sed 's/^SUMMARY //' "$summary.part"
  echo "run time $((SECONDS - start)) s"
} > "$summary"
rm -f "$summary.part"
cat "$summary"
echo "$([ $status -eq 0 ] && echo 0 || echo 1) failed"
exit $status
