#!/usr/bin/env bash
# The flat read must fail on a partition SPEF with one net's section removed,
# and on a flat check figure moved by 10 ps.
# usage: flat_read_selftest.sh HANDOFF_DIR COPY_DIR
set -uo pipefail

handoff=${1:?usage: flat_read_selftest.sh HANDOFF_DIR COPY_DIR}
copy=${2:?usage: flat_read_selftest.sh HANDOFF_DIR COPY_DIR}
reports=${READ_FLAT_REPORTS:?READ_FLAT_REPORTS is not set}
here=$(cd "$(dirname "$0")" && pwd)
spef=tof_partition/tof_partition_slow.spef
figures=timing_func_slow.log
for file in "$handoff/$spef" "$handoff/crowberry_tof/crowberry_tof.v" "$reports/$figures"; do
  if [ ! -f "$file" ]; then
    echo "ERROR: $file not found; make handoff and make flat-check write it"
    exit 1
  fi
done

# The copy shares the views' data by hard links, so the damaged SPEF is
# written as a new file to leave the original alone.
rm -rf "$copy"
mkdir -p "$copy/net_removed" "$copy/figure_moved"
cp -al "$handoff/tof_partition" "$handoff/crowberry_tof" "$copy/net_removed/"
rm "$copy/net_removed/$spef"
awk -v target=1000 '
  /^\*D_NET / { count++; skip = (count == target); if (skip) removed = $2 }
  !skip { print }
  skip && /^\*END/ { skip = 0 }
  END { print removed > "/dev/stderr" }' "$handoff/$spef" > "$copy/net_removed/$spef" 2> "$copy/removed_net"
removed=$(cat "$copy/removed_net")
name=$(grep -m1 "^\\${removed} " "$handoff/$spef" | cut -d' ' -f2)
echo "removed the section of net $removed ($name) from $spef"

# The same views against flat check reports with the slow func setup figure
# made 10 ps larger
cp -al "$handoff/tof_partition" "$handoff/crowberry_tof" "$copy/figure_moved/"
mkdir -p "$copy/reports"
cp "$reports"/timing_*.log "$reports"/clock_pairs_*.rpt "$copy/reports/"
awk '/^(PASS|FAIL) setup func slow: worst / {
       match($0, /worst [-+][0-9.]+ ns/)
       value = substr($0, RSTART + 6, RLENGTH - 9) + 0.010
       $0 = substr($0, 1, RSTART + 5) sprintf("%+.3f", value) substr($0, RSTART + RLENGTH - 3)
     } { print }' "$reports/$figures" > "$copy/reports/$figures"
grep '^PASS setup func slow' "$copy/reports/$figures" | sed 's/^/moved figure: /'

# both reads at once, one session each
READ_CORNERS=slow READ_MODES=func READ_JOBS=1 \
  "$here/flat_read.sh" "$copy/net_removed" "$copy/net_removed/read" > "$copy/net_removed.log" 2>&1 &
first=$!
READ_CORNERS=slow READ_MODES=func READ_JOBS=1 READ_FLAT_REPORTS=$copy/reports \
  "$here/flat_read.sh" "$copy/figure_moved" "$copy/figure_moved/read" > "$copy/figure_moved.log" 2>&1 &
second=$!
wait $first
removed_status=$?
wait $second
moved_status=$?

failures=0
grep -E '^(ERROR|FAIL|HANDOFF FLAT READ)' "$copy/net_removed.log"
if [ $removed_status -eq 0 ] || ! grep -q '^ERROR .*loaded drivers without parasitics' "$copy/net_removed.log"; then
  echo "SELF-TEST FAILED: the flat read did not refuse $spef without net $name (exit $removed_status)"
  failures=$((failures + 1))
fi
grep -E '^(FAIL|HANDOFF FLAT READ)' "$copy/figure_moved.log"
if [ $moved_status -eq 0 ] || ! grep -q '^FAIL setup func slow worst: .*flat check' "$copy/figure_moved.log"; then
  echo "SELF-TEST FAILED: the flat read accepted a flat check figure 10 ps away (exit $moved_status)"
  failures=$((failures + 1))
fi
if [ $failures -ne 0 ]; then
  exit 1
fi
echo "flat read failed on both damaged inputs (exit $removed_status and $moved_status), as it must"
