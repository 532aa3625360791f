#!/usr/bin/env bash
# The hand-off smoke test must fail on a copy with one view removed, one
# truncated, and one pin's antenna areas taken out of the top's abstract.
# usage: selftest.sh HANDOFF_DIR COPY_DIR
set -euo pipefail

handoff=${1:?usage: selftest.sh HANDOFF_DIR COPY_DIR}
copy=${2:?usage: selftest.sh HANDOFF_DIR COPY_DIR}
here=$(cd "$(dirname "$0")" && pwd)
removed=tof_partition/tof_partition.lef
truncated=crowberry_tof/crowberry_tof_slow.lib
stripped=crowberry_tof/crowberry_tof.lef
for file in MANIFEST $removed $truncated $stripped; do
  if [ ! -f "$handoff/$file" ]; then
    echo "ERROR: $handoff/$file not found; make handoff writes it"
    exit 1
  fi
done

# The copy shares the views' data by hard links, so the truncated view is
# written as a new file to leave the original alone.
rm -rf "$copy"
mkdir -p "$copy"
cp -al "$handoff/tof_partition" "$handoff/crowberry_tof" "$copy/"
cp "$handoff/MANIFEST" "$copy/"
rm "$copy/$removed"
size=$(stat -c %s "$handoff/$truncated")
head -c $((size / 2)) "$handoff/$truncated" > "$copy/$truncated.part"
mv "$copy/$truncated.part" "$copy/$truncated"
echo "removed $removed, truncated $truncated to $((size / 2)) of $size bytes"

# antenna lines of the abstract's first output pin
pin=$(awk '$1 == "PIN" { name = $2 } $1 == "DIRECTION" && $2 == "OUTPUT" { print name; exit }' "$handoff/$stripped")
awk -v pin="$pin" '$1 == "PIN" { inside = ($2 == pin) } $1 == "END" && $2 == pin { inside = 0 }
  !(inside && $1 ~ /^ANTENNA/)' "$handoff/$stripped" > "$copy/$stripped.part"
mv "$copy/$stripped.part" "$copy/$stripped"
lines=$(( $(wc -l < "$handoff/$stripped") - $(wc -l < "$copy/$stripped") ))
echo "took $lines antenna lines of output pin $pin out of $stripped"
if [ -z "$pin" ] || [ "$lines" -lt 2 ]; then
  echo "ERROR: $stripped has no output pin with antenna lines to take out"
  exit 1
fi

status=0
"$here/smoke.sh" "$copy" > "$copy/smoke.log" 2>&1 || status=$?
grep -E "^(FAIL|HANDOFF SMOKE)" "$copy/smoke.log" || true
if [ "$status" -eq 0 ]; then
  echo "ERROR: the smoke test passed with $removed removed, $truncated truncated and $pin without antenna areas"
  exit 1
fi
if ! grep -q "^FAIL openroad: .*$removed not found" "$copy/smoke.log"; then
  echo "ERROR: the smoke test did not name the removed $removed"
  exit 1
fi
if ! grep -q "^FAIL openroad: cannot read .*$truncated" "$copy/smoke.log" \
   || ! grep -q "^FAIL sta crowberry_tof .* slow: cannot read .*$truncated" "$copy/smoke.log"; then
  echo "ERROR: OpenROAD and OpenSTA did not both refuse the truncated $truncated"
  exit 1
fi
if ! grep -qF "FAIL lef crowberry_tof: 1 signal pins without ANTENNAGATEAREA, such as $pin" "$copy/smoke.log" \
   || ! grep -qF "FAIL lef crowberry_tof: 1 outputs without ANTENNADIFFAREA, such as $pin" "$copy/smoke.log"; then
  echo "ERROR: the smoke test did not name $pin as without antenna areas"
  exit 1
fi
echo "smoke test failed on the damaged copy (exit $status), as it must"
