#!/usr/bin/env bash
# The integration notes' multicycle lines on the top's slow and fast models,
# and once without them, where the check must fail
# usage: multicycle.sh HANDOFF_DIR
set -uo pipefail

handoff=${1:?usage: multicycle.sh HANDOFF_DIR}
logs=$handoff/multicycle
rm -rf "$logs"
mkdir -p "$logs"
status=0

for corner in slow fast; do
  MULTICYCLE_CORNER=$corner MULTICYCLE_HANDOFF=$handoff sta -no_splash -exit scripts/handoff/chip_multicycle.tcl \
    > "$logs/$corner.log" 2>&1
  result=$?
  grep -E "^(PASS|FAIL) " "$logs/$corner.log"
  if [ $result -ne 0 ] || ! grep -q "^DONE failures=0$" "$logs/$corner.log"; then
    tail -3 "$logs/$corner.log"
    status=1
  fi
done

# without the multicycle lines every setup relation falls to one clk_fast period
grep -v "^set_multicycle_path" scripts/handoff/chip_multicycle.sdc > "$logs/bare.sdc"
MULTICYCLE_CORNER=slow MULTICYCLE_HANDOFF=$handoff MULTICYCLE_SDC=$logs/bare.sdc \
  sta -no_splash -exit scripts/handoff/chip_multicycle.tcl > "$logs/bare.log" 2>&1
if grep -q "^FAIL multicycle slow: tof/trig_prim_0\[0\]: max relation 6.2" "$logs/bare.log"; then
  echo "the check failed without the multicycle lines, as it must"
else
  echo "ERROR: the check did not fail without the multicycle lines, see $logs/bare.log"
  status=1
fi

echo "HANDOFF MULTICYCLE $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
