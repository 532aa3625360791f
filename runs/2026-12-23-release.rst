Clean run and release 1.0 (P12, T10)
====================================

``make signoff`` ran from a clean checkout of commit 4c95dbf, with 8 threads
for each flow stage and the top's sign-off and 6 for the partition's
sign-off, which runs beside the top's flow. Every result in ``build/`` was
made in that run, from synthesis on. P12 is its partition and T10 its top.

Boundary check
--------------

On T9 with P10 the partition's views read hold 0.061 ns better than flat
timing at the four ``bx_strobe`` pins at the fast corner, against the
check's tolerance of 0.06 ns. The view was not the cause. The port budgets
count from the register nearest the mean arrival of their clock, and the
sign-off command's SDC library takes that mean over every register in the
session. Through the views these are the top's own registers, while flat the
partitions' registers are in the mean too, which moved clk_fast's reference
from ``bridge.merge_window[7]`` (1.339 ns) to a register inside
``partition_2`` (1.285 ns) at the fast corner. Every input budget of the
flat session therefore started 0.054 ns earlier. The flat side of the check
now takes the view side's reference pins, so that the two differ in the
partition's model alone. On T9 with P10 the largest hold optimism at the fast
corner then fell to +0.020 ns (``cand_data[86]``, an output). The logs of
that session were not kept. The flat side also runs one session a
partition, side by side, because a search through every pin took over 20
minutes a session in shift. Its self-test gives it an empty reference file
and expects it to stop.

Shift hold
----------

T9 ended with five held-data endpoints at 0.005 to 0.015 ns of shift hold at
the fast corner, since the repair stage listed only endpoints below zero.
It now lists every endpoint under its hold margin of 0.05 ns.

The run
-------

``make signoff`` (``scripts/signoff.sh``) took about 3 hours 10 minutes to the
end of its sign-off runs, hand-off views and reports and own checks, the
shift boundary check aside:

.. code-block:: text

   === partition_flow exit 0 19:16:57          (started 18:51:13)
   === partition_eco exit 0 19:42:04
   === partition_views exit 0 19:50:58
   === signoff_tof_partition exit 0 20:08:52    (beside the top's flow)
   === top_flow exit 0 21:09:42
   === top_eco exit 0 21:27:48
   === signoff_crowberry_tof exit 0 21:44:34
   === handoff exit 0 22:00:08
   === handoff_reports exit 0 22:02:59
   === flat_check exit 2 22:28:52             (shift boundary stopped)
   === make signoff: a step failed, see build/logs
   SIGNOFF PASS tof_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS crowberry_tof: 30 passed; not applicable: frozen, rebuilt, faults, record

``make release`` on the same results, with the lock beside the checkout:

.. code-block:: text

   SIGNOFF PASS tof_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS crowberry_tof: 31 passed; not applicable: frozen, rebuilt, faults

Every other own step passed: the floorplan and scan checks of both levels,
the scan shift through every chain at both levels, the four-state
simulation, the held-register check, flat timing, crossing-pair skew, clock
pairs, clock tree, the func boundary check at both corners and the column
floorplan. The boundary check in shift wrote its reference pins and then
timed pins through the views for 27 minutes without writing a line of its
result file (fewer than about 100 of the 1,024 pins, where func takes 30 s
for all), and was stopped so that the run could land. It is open in
``signoff/pending``.

The partition's lock check reads not applicable because the checkout
stood where no locked copy was beside it; the top's run and the release
runs compared the lock and passed. The top's detailed route spent 21 minutes
on one worker of its fifth iteration (one thread busy, the log still) and
ended with four Metal2 spacing violations between the pins ``hrdata[25]``
and ``hrdata[26]``. The repair stage's first pass routed those two nets
again from its list of routing violations, and every later route was clean.
In shift, the first pass listed 65 endpoints under the hold margin (T9: 3
below zero; T8: 209 delay cells over its passes) and delayed them. The
later passes listed none.

.. list-table::
   :header-rows: 1

   * - figure
     - P10 / T9
     - P12 / T10
   * - partition setup, slow / hold, fast (sign-off)
     - +0.085 / +0.033 ns
     - +0.082 / +0.035 ns
   * - top func setup, slow / hold, fast (sign-off)
     - +0.107 / +0.070 ns
     - +0.105 / +0.054 ns
   * - top shift hold, fast (sign-off)
     - +0.005 ns
     - +0.016 ns
   * - flat func setup, slow / hold, fast
     - +0.085 / +0.047 ns
     - +0.082 / +0.046 ns
   * - flat shift hold, fast
     - +0.004 ns
     - +0.012 ns
   * - flat skew, slow: clk_fast, clk_half, clk_bx, hclk
     - 0.546, 0.537, 0.144, 0.162 ns
     - 0.537, 0.435, 0.280, 0.172 ns
   * - flat crossing-pair skew, slow
     - 0.353 ns
     - 0.492 ns
   * - views against flat timing, func, worst setup / hold
     - +0.034 / +0.061 ns (miss)
     - +0.033 / +0.051 ns
   * - top cell area, power
     - 373,647 um2, 181.3 mW
     - 376,835 um2, 181.2 mW
   * - sign-off verdicts
     - PASS, PASS (from repair passes of two commits)
     - PASS, PASS (one run of one commit)

The thinnest margins are shift hold at the top, from the input ``hwrite``
to ``slave.state_q[3]`` (+0.016 ns at sign-off, +0.012 ns flat), which the
repair stage reads as over its 0.05 ns margin on the flow's parasitics, and
the crossing-pair skew from ``bridge.merge_window[3]`` (clk_fast, 3.120 ns)
to ``merge.window_delay_q[3]`` (clk_bx, 3.611 ns), 0.008 ns inside its limit.
Both are listed in the README.

Hand-off
--------

``make handoff`` wrote both levels' views and its smoke test passed (views,
OpenROAD and 12 OpenSTA sessions), and ``make handoff-reports`` ended with
11 reports, 0 failed (``runs/excerpts/T10_handoff_reports.txt``). The
integration notes now take every figure from this run. A read-through of
the constraints, floorplan scripts, run records and integration notes as the
chip's team would read them, by a reader who had not written them, listed 26
gaps, 11 of them marked blocking. Each was fixed in the notes or is listed
there as a known limitation:

.. list-table::
   :header-rows: 1

   * - gap
     - now
   * - figures of T8 while T9 was handed off
     - every figure from T10 and P12
   * - no commit rebuilds the signed-off layout
     - T10 and P12 are one ``make signoff`` of 4c95dbf
   * - port budgets counted from the port registers in the notes, from all
       registers in the constraints
     - the notes state the sign-off library's rule and name the reference
       register of each clock and corner
   * - no window for the west and south ports
     - estimated windows in the notes, listed as estimates
   * - multicycle lines for the top's models wrong
     - exact lines, checked on the models by ``make handoff-multicycle``
   * - no list of the constraints a chip must carry over
     - listed in the notes (Views)
   * - hand-off SPEF never read flat with both levels
     - listed as a limitation
   * - supply straps fed only at their ends, IR taken as fed along them
     - strap sizes stated, hand estimate of the drop, listed
   * - ``scan_en`` and ``test_mode`` switching untimed
     - rules stated in the notes (Scan), listed as untimed
   * - track grid, pin size and orientation missing
     - stated in the notes (Pins)
   * - no antenna areas in the LEF
     - listed as a limitation
   * - power and IR figures of T8
     - figures of T10 and P12
   * - SRAM Liberty capacitance unit and -55 C fast model
     - stated in the notes (Views)
   * - accuracy of the top's models against flat timing unmeasured
     - listed as a limitation
   * - ``hresetn`` said to carry no budget
     - its 11.0 ns budget stated
   * - hand-off report table pointed at absent open items
     - table of T10 with P12, 0 failed
   * - scan description's waveform against the shift budget, no capture
       procedure
     - waveform and its margin stated in the notes, capture left to the
       pattern generator
   * - no register shows the dividers' start or phase
     - listed as a limitation
   * - longest AHB wait not given
     - listed as not measured
   * - divider phase cannot be checked on silicon
     - listed with the previous item
   * - drivers, loads and slews that the budgets assume
     - driving cells, load and the models' slew ranges stated in the notes
   * - bit order of the buses
     - bit 0 at the south or west end, stated
   * - ``runs/signoff.csv`` names no run
     - its format is the sign-off command's; the runs table names the run
       that wrote it (T10 and P12)
   * - figures of older runs in the README
     - every README figure from P12 and T10
   * - repair recipe stated in different ways
     - the Makefile's three passes made P12 and T10
   * - wording (underated, stable around the edge)
     - fixed

Boundary check in shift
-----------------------

A probe of the view session in shift timed the first search through
``partition_0/bx_strobe``: it had not returned after several minutes, while
after one plain ``find_timing_paths`` the same search took 13 ms (func: the
first search 716 ms, then 12 ms a pin). Commit 520a27c runs one plain search
before the pins. On 258 pins of ``partition_0`` in func, searches with and
without ``-unique_paths_to_endpoint`` gave the same slack on every pin. With
it, the view side and three partitions' flat sessions finished in shift
within two minutes, but the flat session of ``partition_1`` had written
nothing after 19 minutes. Timing each pin showed the search through
``partition_1/test_mode`` as the one that does not end. Every finished
session had read ``none`` at the partitions' ``test_mode`` and ``scan_en``
on both sides, since case analysis holds them in both modes, and commit
e08ff61 leaves them out. ``make flat-boundary`` with e08ff61 on T10's
results then took 10 minutes for both modes and corners:

.. code-block:: text

   PASS boundary func slow setup: view at most +0.033 ns over flat at partition_2/crossing_number[3] (view 7.766, flat 7.733), 0 pins over 0.06 ns
   PASS boundary func slow hold: view at most +0.051 ns over flat at partition_2/cand_data[86] (view 0.464, flat 0.413), 0 pins over 0.06 ns
   PASS boundary func fast setup: view at most +0.012 ns over flat at partition_2/evt_word_slot[0] (view 10.919, flat 10.907), 0 pins over 0.06 ns
   PASS boundary func fast hold: view at most +0.017 ns over flat at partition_2/evt_word[23] (view 0.533, flat 0.515), 0 pins over 0.06 ns
   FAIL boundary shift slow setup: view at most +4.902 ns over flat at partition_2/rst_half_n (view 23.720, flat 18.818), 8 pins over 0.06 ns
   PASS boundary shift slow hold: view at most +0.051 ns over flat at partition_2/cand_data[86] (view 0.464, flat 0.413), 0 pins over 0.06 ns
   FAIL boundary shift fast setup: view at most +1.807 ns over flat at partition_2/rst_half_n (view 26.915, flat 25.108), 8 pins over 0.06 ns
   PASS boundary shift fast hold: view at most +0.018 ns over flat at partition_2/evt_word[23] (view 0.533, flat 0.515), 0 pins over 0.06 ns

The eight pins over the tolerance are ``rst_fast_n`` (1.3 to 3.3 ns) and
``rst_half_n`` (1.8 to 4.9 ns) of each partition, on the setup side, which
at a reset pin is recovery. The views are characterized in func, where
these resets are released by the top's synchronizers, and their recovery
arcs do not describe shift, where test mode takes the resets straight from
``rst_n``. Flat timing meets them by 18.7 ns or more. The miss stays open
until the views have a shift characterization or the check a stated rule
for these pins.

Not done
--------

The boundary check in shift is open (above). The hand-off
SPEF was not read flat with both levels, and the top's models were not
compared with flat timing.
