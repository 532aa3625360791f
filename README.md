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
column (run T8; the partition alone is in `runs/images/tof_partition_final.png`,
run P10). Both come from the flow of commit 9fe3e31 and the repair passes
described in the run record "Repair on extracted parasitics", whose script
reached its committed state in commit 0dc0e8c.

## Status

The design is **not signed off**: only SIGNOFF PASS from `signoff run` is.
Both levels sign off **OPEN**, and the one open item is the partition's
mutant score. RTL freeze is declared: the RTL is that of commit 674aeb5, and
from here an RTL change needs a reason from a report, a review finding or a
failing test. The freeze outline is in the specification (floorplan
section).

- `tof_partition` signs off **OPEN** (run P10): 27 checks pass, and the
  mutants, 25 of 30 against 26, stand in `signoff/pending` with their
  reasons.
- `crowberry_tof` signs off **OPEN** (run T8): 29 checks pass, and levels is
  open behind the partition's mutants. Its figures are recorded in
  `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| partition setup, slow corner, extracted | 0 ns | +0.085 ns | P10 |
| partition hold, worst corner | 0 ns | +0.033 ns (fast) | P10 |
| partition utilization at placement | 52% | 51.4% | P8, 307676c |
| partition DRC, LVS, antennas, IR drop | clean, 2.0% | clean, clean, clean, 0.15% | P10 |
| partition clock skew, slew | sign-off limits | 0.466 ns, 43 ps | P10 |
| top setup and hold, func | 0 ns | setup +0.111 ns (slow), hold +0.055 ns (fast) | T8 |
| top setup and hold, shift | 0 ns | setup +16.66 ns (slow), hold +0.081 ns (fast) | T8 |
| top shift port-register window | 1.2 ns | 0.649 ns (slow) | T8 |
| top DRC, LVS, IR drop | clean, 1.0% | clean, clean, 0.15% | T8 |
| top power at the workload | none | 181 mW with the four partitions | T8 |
| column utilization, channels | 40%, 40 um | 38.8%; channels 29.9 um between partitions, 5.3 um to the column | T8 |
| skew within a domain, slow corner (flat) | 0.6 ns | clk_fast 0.564, clk_bx 0.277; clk_half 0.605 and hclk 0.863 (misses) | T8 |
| insertion from the port, slow corner (flat) | 5.1 ns clk_fast, 5.6 ns divided | 3.717, 3.882 (clk_half), 3.717 (clk_bx) | T8 |
| crossing-pair skew (flat) | 0.5 ns | 0.356 ns (slow), 0 of 1,618 pairs over | T8 |
| flat timing, both levels, slow and fast | 0 ns | func setup -0.0005 ns (slow, one path); func hold +0.040 ns (fast); shift hold +0.016 ns (fast) | T8 |
| die | 1.6 to 1 | 2,074 x 3,320 um, 6.89 mm2 | freeze outline |
| partition cells, first synthesis | 17,000 planned, 34,000 ceiling | 21,118 (generic mapping), 33,636 (flow) at SCORERS 4 | first synthesis record |
| top cells, first synthesis | 14,000 planned, 28,000 ceiling | 15,589 (generic mapping) | first synthesis record |
| crossing_cycles, event_cycles, latency_bx, lost_hits | 4, 25, 10, 0 | 4, 25, 9, 0 | bench workload, P10 and T8 |
| lines and branches covered | 90% | partition 99.6%, 98.9%; top 99.3%, 99.2% | P10; T8 |
| mutants caught, partition | 26 of 30, 14 of 20 control | 25 of 30 (open), 20 of 20 | P10 |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | T8 |
| scan shift, every chain | pass | partition 4 of 4; top 8 of 8 (2,171 or 2,172 flops each) | P10; T8 |
| no unknown control output after reset (Icarus) | pass | pass | `make xcheck` |

The flat figures are `make flat-check` on the sign-off command's extracted
netlists and parasitics of P10 and T8.

Open items and weaknesses:
- The partition's mutant score is 25 of 30 against 26. The five survivors
  change no output that a port shows under stimulus that the interface
  defines, and stand in `signoff/pending`.
- Flat timing misses setup by 0.0005 ns on one path, from
  `partition_3`'s `cfg_rdata[8]` register to `bridge.read_data[8]`. The top's
  sign-off, which times the partition by its view, reads +0.111 ns on the
  same path, so the view is about 0.11 ns optimistic on this boundary path.
  The top's last repair works on the view and does not see it.
- Flat clock skew at the slow corner misses in two domains: clk_half by
  0.005 ns (0.605 ns, from `partition_0`'s registers at 3.277 ns to
  `merge.slots[194]` at 3.882 ns), and hclk by 0.263 ns (0.863 ns), whose
  latest sink is a scan lockup latch's gate at 1.426 ns against
  `slave.request` at 0.563 ns. Both pass at the fast corner (0.279 and
  0.382 ns).
- The runs of record did not come from one pass of the committed recipe. P10
  was repaired in two passes and T8 in five, while the repair script gained
  its steps (listed in the run record); `make signoff` runs three passes with
  every step and was not run here from a clean checkout.
- In shift the column's 1,736 divided-clock registers and its 106 clk_fast
  registers arrive within 0.1 ns of each other (means 3.353 and 3.435 ns,
  slow corner), but the shift repair put 209 delay cells on hold paths (139
  before the muxes' test inputs moved, 70 after), and the hclk registers
  arrive up to 0.65 ns ahead of the mean. The muxes' test inputs are moved
  by the repair stage, not by the clock-tree step where they belong.
- A netlist check that the held AHB registers have no reset is not built
  (design review S2).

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

| target | what it does |
|---|---|
| `make signoff` | both levels from synthesis to GDS, the top's last repair, the hand-off views, `signoff run` on the partition and then the top, and the own checks |
| `make own-checks` | floorplan checks of both levels, scan shift through every chain, four-state simulation, flat timing and clock reports |
| `make bench`, `make mutants` | testbench and mutation check at both levels |
| `make partition-synth` ... `partition-finish` | the partition flow, stage by stage, under `build/flow/tof_partition` |
| `make partition-views` | LEF and slow, typical and fast Liberty of the partition, each corner in its own session |
| `make top-synth` ... `top-finish` | the top flow on the partition's views |
| `make top-eco` | the routed top repaired on its extracted parasitics, finished as the flow variant `eco`, whose GDS is the top's |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-check` | flat timing in both modes and corners, the crossing-pair skew and clock-pair slack reports, skew and insertion per domain, column utilization and channels |
| `make scan-partition`, `make scan-top`, `make xcheck` | scan shift simulations and the four-state simulation |
| `make partition-check`, `make top-check` | the placed design against the floorplan and scan targets |
| `make pictures` | the layout pictures in `runs/images` from the flow's final reports |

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
| `runs/` | run table, run records, recorded sign-off figures, layout pictures |
