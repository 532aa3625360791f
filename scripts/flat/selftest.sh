#!/usr/bin/env bash
# Each flat check against an input with a planted fault, on which it must fail
set -u
cd "$(dirname "$0")/../.."
base=${FLAT_OUT:?FLAT_OUT is not set}/selftest
rm -rf "$base"
mkdir -p "$base"
failures=0

# expect NAME STATUS LOG PATTERN: the run ended with STATUS and printed PATTERN
expect() {
  local name=$1 status=$2 log=$3 pattern=$4 result
  result=$(sed -n 's/^exit //p' "$log")
  if [ "$result" = "$status" ] && grep -qE "$pattern" "$log"; then
    echo "self-test $name: failed as it must (exit $result)"
  else
    echo "SELF-TEST FAILED $name: exit $result, expected $status and /$pattern/ in $log"
    failures=$((failures + 1))
  fi
}

# run LOG COMMAND...: output and exit status into LOG
run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  echo "exit $?" >> "$log"
}

# figure LOG PATTERN: the first number after PATTERN
figure() {
  grep -E "$2" "$1" | head -n 1 | sed -E "s/.*$2[^0-9+-]*([+-]?[0-9.]+).*/\1/"
}

# grows NAME BEFORE AFTER: AFTER exceeds BEFORE by 0.3 ns in magnitude
grows() {
  if [ -n "$2" ] && [ -n "$3" ] && awk -v a="$2" -v b="$3" 'BEGIN { exit !((b < 0 ? -b : b) >= (a < 0 ? -a : a) + 0.3) }'; then
    echo "self-test $1: $2 ns became $3 ns"
  else
    echo "SELF-TEST FAILED $1: '$2' ns became '$3' ns, not 0.3 ns worse"
    failures=$((failures + 1))
  fi
}

# a netlist missing
FLAT_OUT=$base/missing run "$base/missing.log" env FLAT_PARTITION_NETLIST="$base/none.v" \
  scripts/flat/run.sh timing func slow
expect missing-netlist 2 "$base/missing.log" "^ERROR cannot read .*none\.v"

# a corner missing: the fast session given the slow views
FLAT_OUT=$base/corner run "$base/corner.log" env FLAT_LIBERTY_FAST="${FLAT_LIBERTY_SLOW:-}" \
  scripts/flat/run.sh timing func fast
expect missing-corner 2 "$base/corner.log" "^ERROR .* is not a fast view"

# a delay planted at the root of a partition clock: each first-level buffer
# of the clock's trees becomes a delay cell
plant() {
  awk -v clock="$1" '
    $1 ~ /^sg13g2_buf_[0-9]+$/ && $2 ~ ("^clkbuf_0_" clock "(_|$)") { $1 = "sg13g2_dlygate4sd3_1"; planted++; print "planted " $2 > "/dev/stderr" }
    { print }
    END { if (!planted) exit 1 }' "$FLAT_PARTITION_NETLIST" > "$2"
}
if plant clk_fast "$base/fast_delay.v" 2> "$base/plant_fast.log"; then
  FLAT_OUT=$base/tree run "$base/tree.log" scripts/flat/run.sh clock_tree func slow
  FLAT_OUT=$base/tree_delay run "$base/tree_delay.log" env FLAT_PARTITION_NETLIST="$base/fast_delay.v" \
    scripts/flat/run.sh clock_tree func slow
  expect clock-tree-delay 1 "$base/tree_delay.log" "^FAIL (skew|insertion) clk_fast"
  grows clock-tree-delay-insertion "$(figure "$base/tree.log" 'insertion clk_fast func slow:')" \
    "$(figure "$base/tree_delay.log" 'insertion clk_fast func slow:')"
else
  echo "SELF-TEST FAILED clock-tree-delay: no clkbuf_0 buffer of clk_fast in $FLAT_PARTITION_NETLIST"
  failures=$((failures + 1))
fi

if plant clk_half "$base/half_delay.v" 2> "$base/plant_half.log"; then
  FLAT_OUT=$base/crossing run "$base/crossing.log" scripts/flat/run.sh crossing_skew func slow
  FLAT_OUT=$base/crossing_delay run "$base/crossing_delay.log" env FLAT_PARTITION_NETLIST="$base/half_delay.v" \
    scripts/flat/run.sh crossing_skew func slow
  expect crossing-skew-delay 1 "$base/crossing_delay.log" "^FAIL crossing skew data"
  grows crossing-skew-delay "$(figure "$base/crossing.log" 'crossing skew data func slow: worst')" \
    "$(figure "$base/crossing_delay.log" 'crossing skew data func slow: worst')"
else
  echo "SELF-TEST FAILED crossing-skew-delay: no clkbuf_0 buffer of clk_half in $FLAT_PARTITION_NETLIST"
  failures=$((failures + 1))
fi

# a multicycle path planted between synchronous clocks
mkdir -p "$base/sdc"
cat > "$base/sdc/func.sdc" <<'SDC'
source constraints/crowberry_tof/func.sdc
# planted fault: a multicycle path between synchronous clocks
set_multicycle_path 2 -setup -from [get_clocks clk_fast] -to [get_clocks clk_half]
SDC
FLAT_OUT=$base/pairs run "$base/pairs.log" env FLAT_SDC_DIR="$base/sdc" scripts/flat/run.sh clock_pairs func slow
expect clock-pairs-multicycle 1 "$base/pairs.log" "^FAIL clk_fast to clk_half setup: multicycle exception"
expect clock-pairs-relation 1 "$base/pairs.log" "^FAIL clk_fast to clk_half setup: .*edge 18.7125 ns, closest edges give 6.2375"

# the floorplan: the top's database missing, and a partition moved 25 um south
run "$base/floorplan_missing.log" env FLAT_TOP_ODB="$base/none.odb" \
  openroad -no_init -no_splash -threads 1 -exit scripts/flat/floorplan.tcl
expect floorplan-missing 2 "$base/floorplan_missing.log" "^ERROR cannot read .*none\.odb"
cat > "$base/move.tcl" <<'TCL'
read_db $::env(FLAT_TOP_ODB)
set inst [[ord::get_db_block] findInst partition_1]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - 25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
$inst setPlacementStatus $status
write_db $::env(MOVED_ODB)
TCL
if MOVED_ODB=$base/moved.odb openroad -no_init -no_splash -threads 1 -exit "$base/move.tcl" > "$base/move.log" 2>&1; then
  run "$base/floorplan_moved.log" env FLAT_TOP_ODB="$base/moved.odb" \
    openroad -no_init -no_splash -threads 1 -exit scripts/flat/floorplan.tcl
  expect floorplan-channel 1 "$base/floorplan_moved.log" "^FAIL channel partition_1 to partition_0"
else
  echo "SELF-TEST FAILED floorplan-channel: could not move partition_1, see $base/move.log"
  failures=$((failures + 1))
fi

# a view that reads 0.2 ns better than flat timing at one pin, and one that
# times a pin that flat timing does not
printf 'pin,direction,setup_ns,hold_ns\npartition_0/cfg_valid,input,1.000,0.300\npartition_0/cfg_rdata[0],output,2.000,0.400\n' \
  > "$base/boundary_flat.csv"
printf 'pin,direction,setup_ns,hold_ns\npartition_0/cfg_valid,input,1.200,0.300\npartition_0/cfg_rdata[0],output,2.000,0.400\n' \
  > "$base/boundary_view.csv"
run "$base/boundary_optimistic.log" python3 scripts/flat/boundary_compare.py "$base/boundary_view.csv" \
  "$base/boundary_flat.csv" 0.06 planted
expect boundary-optimistic 1 "$base/boundary_optimistic.log" "^FAIL boundary planted setup: .*partition_0/cfg_valid"
sed -i 's/0.400$/none/' "$base/boundary_view.csv"
run "$base/boundary_untimed.log" python3 scripts/flat/boundary_compare.py "$base/boundary_view.csv" \
  "$base/boundary_flat.csv" 0.06 planted
expect boundary-untimed 1 "$base/boundary_untimed.log" "timed on one side only"

# the flat side of the boundary check without the view side's reference pins
: > "$base/boundary_references.txt"
run "$base/boundary_references.log" env BOUNDARY_SIDE=flat BOUNDARY_CSV="$base/boundary_unused.csv" \
  BOUNDARY_REFERENCES="$base/boundary_references.txt" FLAT_MODE=func FLAT_CORNER=slow \
  sta -no_splash -exit scripts/flat/boundary.tcl
expect boundary-references 2 "$base/boundary_references.log" "names no reference pin"

# the top's models: none at a corner, a func-only model asked for shift, and
# one input whose setup arc reads 0.2 ns better than the model it came from
run "$base/top_models_missing.log" env FLAT_OUT="$base/top_models" FLAT_TOP_MODEL_SLOW="$base/none.lib" \
  scripts/flat/top_models.sh func slow
expect top-models-missing 2 "$base/top_models_missing.log" "^ERROR cannot read the slow model .*none\.lib"
awk '/when *: *"!?test_mode"/ { next } { print }' "${FLAT_TOP_MODEL//CORNER/slow}" > "$base/func_only_slow.lib"
run "$base/top_models_shift.log" env FLAT_OUT="$base/top_models" FLAT_TOP_MODEL_SLOW="$base/func_only_slow.lib" \
  scripts/flat/top_models.sh shift slow
expect top-models-func-only 2 "$base/top_models_shift.log" "does not cover shift"

# Every value of the setup arcs of hsel, rise and fall, in each mode's
# arcs, is lowered by 0.2 ns.
awk '
  /^ *pin\("/ { inside = ($0 ~ /pin\("hsel"\)/); setup = 0 }
  inside && /timing_type *: *setup_rising/ { setup = 1 }
  inside && /timing_type *: *hold_rising/ { setup = 0 }
  inside && /^ *timing\(\)/ { setup = 0 }
  inside && setup && /values\(/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 0.2)
      line = substr(line, RSTART + RLENGTH)
      planted++
    }
    $0 = out line
  }
  { print }
  END { if (!planted) exit 1 }' "${FLAT_TOP_MODEL//CORNER/slow}" > "$base/optimistic_slow.lib"
if [ $? -eq 0 ]; then
  FLAT_OUT=$base/top_models run "$base/top_models_optimistic.log" env FLAT_TOP_MODEL_SLOW="$base/optimistic_slow.lib" \
    scripts/flat/top_models.sh func slow
  expect top-models-optimistic 1 "$base/top_models_optimistic.log" "^FAIL top models func slow setup"
  if awk '$1 == "hsel" && $2 == "setup" { found = 1; exit !($NF > 0.06) } END { if (!found) exit 1 }' \
       "$base/top_models/top_models_func_slow.rpt"; then
    echo "self-test top-models-optimistic-port: hsel reads $(awk '$1 == "hsel" && $2 == "setup" { print $NF }' \
      "$base/top_models/top_models_func_slow.rpt") ns better than flat"
  else
    echo "SELF-TEST FAILED top-models-optimistic-port: hsel setup is not over the tolerance in $base/top_models/top_models_func_slow.rpt"
    failures=$((failures + 1))
  fi
else
  echo "SELF-TEST FAILED top-models-optimistic: no setup arc of hsel in ${FLAT_TOP_MODEL//CORNER/slow}"
  failures=$((failures + 1))
fi

# a model arc that flat timing does not time
printf 'port,direction,delay,clock,transition,value_ns,check,timing_clock\nhsel,input,max,hclk,rise,0.5000,setup,hclk\nhsel,input,min,hclk,rise,0.2000,hold,hclk\n' \
  > "$base/top_models_model.csv"
printf 'port,direction,delay,clock,transition,value_ns,check,timing_clock\nhsel,input,max,hclk,rise,0.5000,setup,hclk\n' \
  > "$base/top_models_flat.csv"
run "$base/top_models_untimed.log" python3 scripts/flat/top_models_compare.py "$base/top_models_model.csv" \
  "$base/top_models_flat.csv" 0.06 planted "$base/top_models_untimed.rpt"
expect top-models-untimed 1 "$base/top_models_untimed.log" "hsel input min against hclk \(rise\) timed on one side only"

# a clock latency that leaves out a partition's own clock tree, as
# write_timing_model's shift arc did on T11 (1.445 ns against 3.18 ns)
printf 'port,direction,delay,clock,transition,value_ns,check,timing_clock\nclk_fast,clock,max,clk_fast,rise,1.4450,latency,clk_fast\nclk_fast,clock,min,clk_fast,rise,0.1300,latency,clk_fast\n' \
  > "$base/top_models_model.csv"
printf 'port,direction,delay,clock,transition,value_ns,check,timing_clock\nclk_fast,clock,max,clk_fast,rise,3.1800,latency,clk_fast\nclk_fast,clock,min,clk_fast,rise,0.1300,latency,clk_fast\n' \
  > "$base/top_models_flat.csv"
run "$base/top_models_latency.log" python3 scripts/flat/top_models_compare.py "$base/top_models_model.csv" \
  "$base/top_models_flat.csv" 0.06 planted "$base/top_models_latency.rpt"
expect top-models-latency 1 "$base/top_models_latency.log" "^FAIL top models planted max latency"

echo "$failures self-tests failed"
[ "$failures" -eq 0 ]
