# Crowberry-TOF

Crowberry-TOF is the trigger and buffer block of a forward-proton timing chip
in IHP SG13G2. It takes two zero-suppressed hits per 160.32 MHz cycle from
each of four 16-channel partitions, corrects their time walk, clusters the
hits of 16 quartz-bar trains, splits trains that hold two protons, and sends
the four earliest protons of every bunch crossing to the east edge, 9 clk_bx
cycles after the crossing began. Three SRAMs per partition keep 256 crossings
of raw hits, which a level-1 accept reads out as a 25-word event. Tables and
windows are written over AHB-Lite. The block is built as four copies of the
hardened partition `tof_partition` and the top `crowberry_tof`.

<img src="runs/images/crowberry_tof_place_small.png" alt="crowberry_tof placed" width="240">

The top placed on an abstract of the placed partition (run T1, commit 8729dae, in `runs/`).

## Status

The design is **not signed off**. No level has a routed database, GDS or a
full `signoff run` yet. What is closed: the full-size RTL of both levels, the
reference model and a self-checking testbench whose 11 runs pass at both
levels, the constraints by mode, the flow through placement at both levels and
the clock tree of the partition. What is open is listed in `signoff/pending`
and below.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_fast period, slow corner, partition | 6.2375 ns | setup WNS +0.052 ns after the clock tree and repair | P4, 674aeb5 |
| partition setup at placement, slow corner | within 5% of the period | +0.471 ns | P4, 674aeb5 |
| top setup at placement, slow corner | within 5% | +0.81 (clk_fast), +0.82 (clk_half), +3.48 (clk_bx), +3.63 (hclk) ns; -5.71 ns on the scan ports | T1, 8729dae |
| hold after repair, partition | 0 ns | +0.099 slow, +0.046 fast | P4, 674aeb5 |
| partition utilization at placement | 52% | 61.2% (open) | P4, 674aeb5 |
| partition cells, first synthesis | 17,000 planned, 34,000 ceiling | 21,118 (generic mapping), 33,455 (flow synthesis) at SCORERS 4 | first synthesis record, 973b789 |
| top cells, first synthesis | 14,000 planned, 28,000 ceiling | 15,589 (generic mapping) | first synthesis record, bf1c671 |
| crossing_cycles | at most 4 | 4 | bench workload, 9bfc9ff |
| event_cycles | at most 25 | 25 | bench workload, 9bfc9ff |
| latency_bx | at most 10 | 9 | bench workload, 9bfc9ff |
| lost_hits | 0 | 0 | bench workload, 9bfc9ff |
| mutants caught, partition | 26 of 30, 14 of 20 control | 25 of 30 (open), 20 of 20 | CI, 9bfc9ff |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | CI, 9bfc9ff |
| skew, insertion, IR drop, DRC, LVS | specification | not run | |

Open items:
- Partition utilization is 61.1% at placement against 52%. The first outline
  (1,660 x 730 um per partition) is too small for the measured cell area, and
  the freeze outline is to be derived from it.
- The top's own flops are not yet scan-replaced or stitched, so the top chains
  do not start and end on hclk registers, and the eight scan port paths miss
  the 6 ns hclk crossing bound by up to 5.7 ns at placement.
- The partition's mutant score is 25 of 30 against 26. The five survivors
  change no output that a port shows, and stand in `signoff/pending` with
  their reasons.
- Routing, GDS, views of the routed partition, full sign-off, flat timing,
  the two hand-off reports, the scan shift and four-state simulations, and
  coverage are not built yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run` is signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 platform, OpenROAD,
Yosys with `read_slang`, Verilator and GNU make.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench and the mutants at both levels, the partition flow
through placement with its stops, the floorplan and scan check and its
self-test, and `signoff run --early` on the placed partition and the
synthesized top. It prints one line per step and closes with
`N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | the mutation check at both levels |
| `make partition-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish` | the partition flow, stage by stage, under `build/flow/tof_partition` |
| `make partition-views` | LEF and slow, typical and fast Liberty of the partition, each corner in its own session |
| `make top-synth` ... `top-finish` | the top flow on the partition's views |
| `make partition-report REPORT_STAGE=3_place` | cells, utilization and slack of a stage |
| `make partition-check`, `make top-check` | the placed design against the floorplan and scan targets |
| `make early-partition`, `make early-top` | constraints before routing |

`NUM_CORES` (default 4) pins the thread count of a flow run, and runs repeat
exactly at a fixed count. `build/` holds every result and is never committed.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration per level and hook scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | own checks and the CI steps |
| `tests/` | planted faults for the own checks |
| `doc/` | specification, interface description, design review |
| `runs/` | run table, run records, layout pictures |
