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

<img src="runs/images/crowberry_tof_final_small.png" alt="crowberry_tof routed" width="240">

The routed top, 2,074 by 3,320 um, with the four partitions to the west of the
column (run T16; the partition alone is in `runs/images/tof_partition_final.png`,
run P17). Both come from the `make signoff` of the run record "Column and
repair on the extraction", at commit 59ad4d3.

## Status

**The current design is signed off at both levels, and is not released
yet.** One `make signoff` of a clean checkout of commit 59ad4d3, with 8
threads a stage and its sign-off steps from commit 4973e27, which changes
only `signoff/pending`, gives **SIGNOFF PASS** for the partition (run P17, 28
checks) and for the top (run T16, 29 checks), and every own check passes
(Figures of the current design, below). `make release` on P17 and T16
passes the release bars at both levels (29 and 30 checks). The design is not
declared a release, because the integration notes still describe release
1.1 (commit 6b8cc53), which stays the latest release.

Releases 1.0 and 1.1 cut each partition to its four first protons before
the boundary merge, so a boundary train's fifth proton takes no part in it
and its partner pairs with the other member of that train, which can lose a
proton or send one with the wrong train and quality. The current design
does not: every partition sends all its protons on `cand_data` (five
candidates, 120 bits), and the top merges and sorts all 20 slots, with the
same stages and latency; runs P17 and T16 sign it off. The testbench's
`boundary_cut` run checks two such crossings against stated primitives.
The top's ports are those of the releases. The run records "Every proton
to the merge" and "Column and repair on the extraction" give the runs and
trials that led to the current layout.

The repair stage (`make top-eco`, `flow/scripts/eco.tcl`) is a stage of
the flow and the project's only ECO; it ran on T16's routed database.
Commits after 4973e27 change documents and records only.

## Releases

| release | commit | runs | content |
|---|---|---|---|
| 1.0 | 4c95dbf | P12, T10 | first signed-off design, func-only timing views |
| 1.1 | 6b8cc53 | P13, T11 | the partition's timing views in both modes; P13 and T11 rebuilt P12's and T10's databases exactly |

A release is rebuilt from a clean checkout of its commit, with `build/`
empty or a link to an empty folder:

    git clone REPOSITORY crowberry-tof && cd crowberry-tof
    git checkout 6b8cc53
    make signoff TOP_RUN=T11 PARTITION_RUN=P13
    make release

Runs repeat exactly at a fixed thread count: at 8 threads a stage, P13 and
T11 rebuilt the databases of P12 and T10 with equal checksums.

Both releases carry the boundary merge's cut to four candidates a partition
(Status, above). Their top ports are those of the current design; their
timing views and layouts are not.

## Figures of the current design

Every figure below is from runs P17 and T16, one `make signoff` of a clean
checkout of commit 59ad4d3 (sign-off from 4973e27), in the record "Column
and repair on the extraction".

| target | limit | measured |
|---|---|---|
| partition setup and hold, extracted | 0 ns | setup +0.128 ns (slow), hold +0.065 ns (fast, func) |
| partition utilization at placement | 52% | 51.8% |
| partition DRC, LVS, antennas, IR drop | clean, 2.0% | clean, clean, clean, 0.122% |
| partition clock slew, typical corner | 150 ps | 57 ps |
| top setup and hold, func | 0 ns | setup +0.079 ns (slow), hold +0.117 ns (fast) |
| top setup and hold, shift | 0 ns | setup +16.41 ns (slow), hold +0.057 ns (fast) |
| top DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.193% |
| top clock slew, typical corner | 150 ps | 73 ps |
| top power at the workload | none | 180.8 mW with the four partitions (40.64 mW each) |
| die | goals 6.886 and 1.383 mm2 | 2,074 x 3,320 um (6.886 mm2), partition 1,746 x 792 um (1.383 mm2) |
| top cells, partition cells (sign-off count, buffers and ties aside) | 42,000, 51,000 | 24,153, 31,129 |
| crossing_cycles, event_cycles, latency_bx, lost_hits | 4, 25, 10, 0 | 4, 25, 9, 0 |
| lines and branches covered | 90% | partition 99.6%, 98.9%; top 99.3%, 99.2% |
| mutants caught, partition | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 |
| flat timing, both levels, slow and fast | 0 ns | func setup +0.079 ns (slow), func hold +0.067 ns (fast); shift setup +16.41 ns (slow), shift hold +0.055 ns (fast) |
| skew within a domain, slow corner (flat) | 0.6 ns | clk_fast 0.553, clk_half 0.427, clk_bx 0.296, hclk 0.055 |
| insertion from the port, slow corner (flat) | 5.1 ns clk_fast, 5.6 ns divided | 4.107, 3.894 (clk_half), 3.810 (clk_bx) |
| crossing-pair skew (flat) | 0.5 ns | 0.463 ns (slow), 0 of 1,618 pairs over |
| partition views against flat timing, every partition pin | 0.06 ns better at most | func and shift: setup +0.026 (slow), +0.013 (fast); hold +0.056 at `cand_data[100]` (slow), +0.035 (fast) |
| top's hand-off models against flat timing, every top port | 0.06 ns better at most, 0.1 ns for clock latencies | both modes and corners pass: at most 0.036 ns better (hold, slow, `bx_strobe_1`), latencies within 0.008 ns |
| column utilization, channels | 40%, 40 um | 39.7%, 29.9 and 5.3 um |
| scan shift, every chain | pass | partition 4 of 4, top 8 of 8 |
| held AHB registers without reset (design review S2) | 58 flops | 58 of 58 |
| no unknown control output after reset (Icarus) | pass | pass |
| hand-off reports, hand-off read back | pass | 11 reports, 0 failed; `make handoff-flat-read` passes (186,005 nets, every figure within 0.001 ns of `make flat-check`) |

The flat figures are `make flat-check` and `make handoff-reports` of T16
with P17, on the sign-off command's extracted netlists and parasitics of
both levels.

Open items and weaknesses of the current design:
- It is not released, though `make release` passes on P17 and T16: the
  integration notes' figures are those of release 1.1 (T10 to T11) and have
  not been refreshed from T16's hand-off reports.
- The thinnest margins are the column's utilization (39.7% against 40%),
  the flat crossing-pair skew (0.463 ns against 0.5 ns, inside
  `partition_1`), the skew within clk_fast (0.553 ns against 0.6 ns) and
  shift-mode hold (+0.055 ns in flat timing, fast). The column held 36.2%
  at placement against the 35% that it was sized for.
- The top's worst setup path is still the configuration bridge's read,
  from `bridge.read_partition_q[0]` through the fanout of the partition
  select to `bridge.read_data`, +0.079 ns at the slow corner; the repair
  stage met it at -0.152 ns as routed and upsized one cell.
- The sort's equivalence proof (`make sort-equivalence`) runs at `SCORERS`
  = 4 only. It assumes that no proton has quality 0, which the
  specification gives but no lemma proves, and it joins its lemmas by
  argument, not in one machine-checked result.
- The partition's mutants 13, 21, 28 and 30 survive (26 of 30 caught, the
  bar). The run record "Views, clock structure and mutants" gives what each
  search tried.
- The drop along the supply straps fed from their ends is a hand estimate
  (run record "Clean run and release 1.0").

## Figures of release 1.1

Every figure below is from P13 and T11, made by commit 6b8cc53.

| target | limit | measured |
|---|---|---|
| partition setup, slow corner, extracted | 0 ns | +0.082 ns |
| partition hold, worst corner | 0 ns | +0.035 ns (fast, func) |
| partition utilization at placement | 52% | 51.4% |
| partition DRC, LVS, antennas, IR drop | clean, 2.0% | clean, clean, clean, 0.154% |
| partition clock slew, typical corner | 150 ps | 43 ps |
| top setup and hold, func | 0 ns | setup +0.105 ns (slow), hold +0.054 ns (fast) |
| top setup and hold, shift | 0 ns | setup +16.47 ns (slow), hold +0.016 ns (fast) |
| top DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.156% |
| top clock slew, typical corner | 150 ps | 65 ps |
| top power at the workload | none | 181.2 mW with the four partitions (40.35 mW each) |
| die | goals 6.886 and 1.383 mm2 | 2,074 x 3,320 um (6.886 mm2), partition 1,746 x 792 um (1.383 mm2) |
| top cells, partition cells (sign-off count, buffers and ties aside) | 42,000, 51,000 | 23,155, 31,001 |
| crossing_cycles, event_cycles, latency_bx, lost_hits | 4, 25, 10, 0 | 4, 25, 9, 0 |
| lines and branches covered | 90% | partition 99.6%, 98.9%; top 99.3%, 99.2% |
| mutants caught, partition | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 |
| flat timing, both levels, slow and fast | 0 ns | func setup +0.082 ns (slow), func hold +0.046 ns (fast); shift setup +16.47 ns (slow), shift hold +0.012 ns (fast) |
| skew within a domain, slow corner (flat) | 0.6 ns | clk_fast 0.537, clk_half 0.435, clk_bx 0.280, hclk 0.172 |
| insertion from the port, slow corner (flat) | 5.1 ns clk_fast, 5.6 ns divided | 3.571, 3.572 (clk_half), 3.622 (clk_bx) |
| crossing-pair skew (flat) | 0.5 ns | 0.492 ns (slow), 0 of 1,618 pairs over |
| partition views against flat timing, every partition pin | 0.06 ns better at most | func and shift: setup +0.033 (slow), +0.012 (fast); hold +0.051 at `cand_data[86]` (slow), +0.017 (fast, func), +0.018 (fast, shift) |
| column utilization, channels | 40%, 40 um | 38.5%, 29.9 and 5.3 um |
| scan shift, every chain | pass | partition 4 of 4, top 8 of 8 |
| held AHB registers without reset (design review S2) | 58 flops | 58 of 58 |
| no unknown control output after reset (Icarus) | pass | pass |
| hand-off views read back | pass | smoke test passes: views, OpenROAD and 12 OpenSTA sessions |

The flat figures are `make flat-check` and `make handoff-reports` of the
run (T11 with P13), on the sign-off command's extracted netlists and parasitics of both
levels. Mutant and coverage bars are the locked limits; the partition's
mutant bar of 26 of 30 is met exactly, by the bench of commit da15d5a.

Open items and weaknesses of release 1.1:
- The boundary merge's cut to four candidates a partition (Status, above).
- Shift-mode hold at the top is met by 0.016 ns at sign-off and 0.012 ns in
  flat timing (fast corner, T11), on the path from the input `hwrite` to
  `slave.state_q[3]`, because T11's repair stage read the port budgets
  before the extraction. The fixed repair stage gives +0.050 ns in shift and
  +0.109 ns in func at sign-off in the clean run T13, which is not a
  release (run record "Clean run of release 1.2's second candidate").
- Flat crossing-pair skew is 0.492 ns against 0.5 ns at the slow corner,
  from `bridge.merge_window[3]` (clk_fast) to `merge.window_delay_q[3]`
  (clk_bx). In T13 it is 0.523 ns inside `partition_3`, over the limit,
  and the skew within clk_fast is 0.574 ns against 0.6 ns.
- Flat hold inside the partitions is +0.046 ns at the SRAM data inputs of
  `hit_buffer` (fast, func), under the repair stage's margin of 0.05 ns; the
  partition's layout is as released.
- The partition's mutants 13, 21, 28 and 30 survive (26 of 30 caught, the
  bar). The run record "Views, clock structure and mutants" gives what each
  search tried.
- The top's timing models give the ports of clk_half and clk_bx arcs from
  clk_fast edges, so chip timing on them needs the multicycle lines of the
  integration notes, which `make handoff-multicycle` checks on the models.
  The hand-off of T11 holds func-only top models. The two-mode models of
  T12 read up to 0.088 ns better than flat timing at the slow corner, over
  the comparison's tolerance of 0.06 ns, because the model gave the chip's
  clock driver the clk_fast port's 1.2 mm net as one lumped load; with a
  buffer at the port, T13's models read at most 0.032 ns better (run record
  "Clean run of release 1.2's second candidate"). T11's models had a
  clk_fast clock-tree arc without the partitions' own clock trees (1.445 ns
  where the registers see 3.18 ns, slow, shift); T12's and T13's count them.
- The drop along the supply straps fed from their ends is a hand estimate
  (run record "Clean run and release 1.0").

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run` is signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 platform, OpenROAD,
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, ImageMagick
(pictures only) and GNU make.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants at both levels, the partition
flow through placement with its stops, the floorplan and scan check, the
scan shift through the placed partition, the four-state reset simulation
(each of these three with its self-test), and `signoff run --early` on the
placed partition and the synthesized top. It prints one line per step and
closes with `N passed, N failed`.

CI characterizes the placed partition at one slew point (0.4 ns at the data
inputs, 0.15 ns at the clocks) in both modes for the top's synthesis and the
early checks, which read only the views' arcs and pins. `make signoff` and the
hand-off characterize every corner of both levels on the full grid of five
data and three clock slews, in both modes.

| target | what it does |
|---|---|
| `make signoff` | both levels from synthesis to GDS with each level's repair stage, `signoff run --record` on the partition (beside the top's flow) and then the top, the own checks, the hand-off views and the hand-off reports; a log a step in `build/logs` (`scripts/signoff.sh`) |
| `make release` | `signoff run --release` at both levels on the results of `make signoff`, into `build/signoff-release` |
| `make own-checks` | floorplan checks of both levels, scan shift through every chain, four-state simulation, flat timing and clock reports |
| `make bench`, `make mutants` | testbench and mutation check at both levels |
| `make sort-equivalence` | the top's sort proven equal, lemma by lemma, to the rank-based sort that it replaced (`tests/sort_equivalence`), with ABC; `make sort-equivalence-selftest` shows a planted fault failing it; outside CI |
| `make partition-synth` ... `partition-finish` | the partition flow, stage by stage, under `build/flow/tof_partition` |
| `make partition-views` | LEF with antenna areas (`flow/scripts/pin_antennas.tcl`) and slow, typical and fast Liberty of the partition, each corner merged from a grid of 15 models at different input and clock slews in each mode, with the arcs that `test_mode` changes conditional on it (`flow/scripts/characterize.sh`, `flow/scripts/mode_views.py`); `VIEW_GRID=ci` characterizes one slew point |
| `make top-synth` ... `top-finish` | the top flow on the partition's views |
| `make top-eco` | the routed top repaired on its extracted parasitics, finished as the flow variant `eco`, whose GDS is the top's |
| `make handoff` | the hand-off views of both levels in `build/handoff` (table below), with a manifest, a smoke test that reads each in OpenROAD and OpenSTA, and the top's joined models timed against its func and shift models at every port (`make handoff-modes`); `make handoff-selftest` shows the smoke test failing on damaged views |
| `make handoff-flat-read` | both levels' hand-off netlists and SPEF read together, one OpenSTA session per corner and mode, every loaded driver annotated, and the worst setup and hold per mode and clock pair within 0.001 ns of `make flat-check`'s figures; `make handoff-flat-read-selftest` shows it failing |
| `make handoff-reports` | every flat report, the port-register arrivals (`port-arrival`) and the east ports' windows (`east-window`) in `build/handoff/reports`, with a summary |
| `make held-check` | the held AHB registers in the top's netlists have no reset (design review S2) |
| `make handoff-multicycle` | the integration notes' multicycle lines on the top's slow and fast models, and once without them, where the check must fail |
| `make flat-check` | flat timing in both modes and corners, the crossing-pair skew and clock-pair slack reports, skew and insertion per domain, the partition's views against flat timing at every partition pin (`flat-boundary`), the top's hand-off models against flat timing at every top port and at each clock port's latency (`flat-top-models`), column utilization and channels |
| `make scan-partition`, `make scan-top`, `make xcheck` | scan shift simulations and the four-state simulation |
| `make partition-check`, `make top-check` | the placed design against the floorplan and scan targets |
| `make pictures` | the layout pictures in `runs/images` from the flow's final reports |

`NUM_CORES` (default 8) pins the thread count of a flow run, and runs repeat
exactly at a fixed count. `build/` holds every result and is never committed.

Hand-off views, for both levels (LEVEL is `tof_partition` or `crowberry_tof`):

| view | file | made by |
|---|---|---|
| GDS | `LEVEL.gds` | the level's final `eco/6_final.gds` (the top's includes the partitions) |
| LEF abstract | `LEVEL.lef` | `flow/scripts/block_views.tcl` with `VIEW_LEF_ONLY=1` on the final database, with the antenna areas of every signal pin from `flow/scripts/pin_antennas.tcl` |
| Liberty, slow, typ, fast | `LEVEL_CORNER.lib` | `flow/scripts/characterize.sh`, one corner at a time, both levels in both modes, joined by `flow/scripts/mode_views.py` |
| netlist | `LEVEL.v` | `scripts/handoff/netlist.tcl`, fill and decap left out |
| SPEF per corner | `LEVEL_CORNER.spef` | the sign-off command's own extraction of the level at that corner, copied |
| SDC, func and shift | `LEVEL_MODE.sdc` | `scripts/handoff/write_sdc.tcl`, written flat |
| scan description | `LEVEL_scan.stil` | `scripts/scan/scan_chains.py` and `scripts/handoff/scan_stil.py` |
| manifest | `MANIFEST` | size and sha256 of each view |

The integration notes (`doc/integration.rst`) say how the chip's team uses
them.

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
| `runs/` | run table, run records, recorded sign-off figures, layout pictures |
