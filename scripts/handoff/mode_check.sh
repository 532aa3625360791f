#!/usr/bin/env bash
# The top's joined timing models against the models of each mode: with
# test_mode held at 0 and at 1, every port must have the slacks of that
# mode's own model, and the joined model must read without a warning.
# usage: mode_check.sh HANDOFF_DIR MODE_DIR
set -uo pipefail

handoff=${1:?usage: mode_check.sh HANDOFF_DIR MODE_DIR}
modes=${2:?usage: mode_check.sh HANDOFF_DIR MODE_DIR}
logs=$handoff/mode_check
rm -rf "$logs"
mkdir -p "$logs"
status=0

session() {
  local library=$1 mode=$2 name=$3
  MODE_LIBRARY=$library MODE_MODE=$mode MODE_OUTPUT=$logs/$name.txt MODE_WRAPPER=$logs/wrapper.v \
    sta -no_init -no_splash -exit scripts/handoff/mode_check.tcl > "$logs/$name.log" 2>&1
  if ! grep -q "^DONE$" "$logs/$name.log" || [ ! -s "$logs/$name.txt" ]; then
    echo "FAIL mode check: session $name did not finish, see $logs/$name.log"
    return 1
  fi
}

for corner in slow typ fast; do
  joined=$handoff/crowberry_tof/crowberry_tof_$corner.lib
  for library in "$joined" "$modes/crowberry_tof_${corner}_func.lib" "$modes/crowberry_tof_${corner}_shift.lib"; do
    if [ ! -s "$library" ]; then
      echo "FAIL mode check: $library not found"
      status=1
      continue 2
    fi
  done
  python3 scripts/handoff/mode_wrapper.py --liberty "$joined" --cell crowberry_tof --output "$logs/wrapper.v" \
    > "$logs/wrapper_$corner.log" 2>&1 || { cat "$logs/wrapper_$corner.log"; status=1; continue; }

  for mode in func shift; do
    session "$joined" $mode ${corner}_${mode}_joined || { status=1; continue; }
    session "$modes/crowberry_tof_${corner}_$mode.lib" $mode ${corner}_$mode || { status=1; continue; }
    warnings=$(sed -n "/^LIBERTY_BEGIN$/,/^LIBERTY_END$/p" "$logs/${corner}_${mode}_joined.log" | grep -cE "^(Warning|Error)")
    if [ "$warnings" -ne 0 ]; then
      echo "FAIL mode check $corner: $warnings warnings while reading $joined, such as:"
      sed -n "/^LIBERTY_BEGIN$/,/^LIBERTY_END$/p" "$logs/${corner}_${mode}_joined.log" | grep -E "^(Warning|Error)" | head -3
      status=1
    fi
    ports=$(wc -l < "$logs/${corner}_$mode.txt")
    differ=$(diff "$logs/${corner}_${mode}_joined.txt" "$logs/${corner}_$mode.txt" | grep -c "^<")
    if [ "$differ" -ne 0 ]; then
      echo "FAIL mode check $corner $mode: $differ of $ports ports differ from the $mode model, such as:"
      diff "$logs/${corner}_${mode}_joined.txt" "$logs/${corner}_$mode.txt" | grep -E "^[<>]" | head -4
      status=1
    else
      echo "PASS mode check $corner $mode: $ports ports as in the $mode model"
    fi
  done
done

# The joined model in shift must not time as the func model, or the check
# could not tell the modes apart.
if [ -s "$logs/slow_shift_joined.txt" ] && [ -s "$logs/slow_func.txt" ] \
   && ! diff -q "$logs/slow_shift_joined.txt" "$logs/slow_func.txt" > /dev/null; then
  echo "the joined model in shift differs from the func model, as it must"
else
  echo "ERROR: the joined model in shift could not be told from the func model"
  status=1
fi

echo "HANDOFF MODE CHECK $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
