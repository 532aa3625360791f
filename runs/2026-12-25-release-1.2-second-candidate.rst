Clean run of release 1.2's second candidate (P15, T13)
======================================================

One ``make signoff`` of a clean checkout of commit 5f3093e with 8 threads a
stage (``TOP_RUN=T13 PARTITION_RUN=P15``, 20:55 to 00:20), then
``make release`` on its results. Both levels give **SIGNOFF PASS** in both,
the top's models now agree with flat timing, and every own check passes but
one: flat crossing-pair skew at the slow corner, 0.523 ns against 0.5 ns, in
``make flat-check`` and in the ``crossing_skew`` report of
``make handoff-reports``. So 5f3093e is **not released**, and release 1.1
(P13, T11) stays the latest release.

The change from the first candidate (run record "Clean run of release 1.2's
candidate") is one buffer: the clk_fast port now drives
``clkbuf_port_clk_fast`` (sg13g2_buf_16) beside its pin, and the buffer drives
the clock net that the port drove before. The top's model had lumped that
1.2 mm net into the port's pin (0.245 pF at the slow corner), and the
chip's driver read 0.09 ns slower into it than into the net's resistance
and capacitance in flat timing. The model's pin is now 0.017 pF.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition flow, repair, views
     - P15 equals P14 and P13: equal sha256 of the ``base`` and ``eco``
       databases, equal Liberty views and LEF, GDS digest equal
       (``scripts/gds_digest.py``)
   * - partition sign-off
     - SIGNOFF PASS, 29 checks, the figures of P13
   * - top flow and repair
     - 52 shift delay cells (50 and 2 in the first two passes, none in the
       third)
   * - top sign-off
     - SIGNOFF PASS, 30 checks
   * - floorplan, scan, held registers, four-state simulation
     - pass (8 of 8 top chains, 4 of 4 partition chains, 58 of 58 held flops)
   * - hand-off, its smoke and mode checks
     - pass; 441 ports of each joined model equal its func and shift models
       at three corners
   * - ``make flat-check``
     - **fails** on crossing-pair skew (func, slow); every other part passes,
       the top models among them
   * - ``make handoff-flat-read``
     - pass: 183,645 nets at each corner and mode, 463 unloaded drivers
       without parasitics, none partial, every figure within 0.001 ns of
       ``make flat-check``
   * - ``make handoff-reports``
     - 11 reports, 1 failed (``crossing_skew``, as above)
   * - ``make release``
     - SIGNOFF PASS at both levels (partition 30 checks, top 31)

Top models against flat timing
------------------------------

``make flat-top-models`` in the run, tolerance 0.06 ns and 0.1 ns either
way for clock latencies:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst, model better than flat
     - where
     - T12
   * - func, slow
     - 0.032 ns (hold)
     - ``scan_in[4]``
     - 0.081 ns, 198 ports over
   * - func, fast
     - 0.028 ns (hold)
     - ``scan_in[4]``
     - 0.038 ns
   * - shift, slow
     - 0.031 ns (hold)
     - ``scan_in[4]``
     - 0.088 ns, 161 ports over
   * - shift, fast
     - 0.027 ns (hold)
     - ``scan_in[4]``
     - 0.038 ns

The clock latencies agree within 0.001 ns at the slow corner (clk_fast,
3.630 and 0.331 ns in the model against 3.629 and 0.330 ns flat) and
0.002 ns at the fast corner. Setup at ``hit_data_1[44]``, 0.081 ns in T12,
reads 0.004 ns better in the model.

Hold and setup at the top
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - shift delay cells
     - hold, func, fast
     - hold, shift, fast
     - setup, func, slow
   * - T11 (release 1.1)
     - 65
     - +0.054
     - +0.016 (``hwrite`` to ``slave.state_q[3]``)
     - +0.105
   * - T12
     - 19
     - +0.095
     - +0.055; removal +0.053
     - +0.091
   * - T13
     - 52
     - +0.109 (``merge.window_delay_q[0]`` to ``merge.window_delay_q[1]``)
     - +0.050 (``hwdata[5]`` to ``slave.held_data[5]``); removal +0.084
       (``rst_n`` to ``resets.bx_reset.first_q``)
     - +0.233 (``bridge.read_partition_q[1]`` to ``bridge.read_data[7]``)

Every top endpoint reaches the repair stage's margin of 0.05 ns at sign-off,
the shift hold exactly (0.050142 ns). Flat timing gives +0.047 ns of hold in
both modes at the fast corner, inside ``partition_3/hit_buffer`` at the SRAM
data inputs, in the partition's layout as released (its sign-off: +0.035 ns).
Setup gained 0.14 ns over T12 on the same path. The recovery of the
divider's flops, the path whose skew the early clock branch makes, is
+0.419 ns (T12 +0.695); at global routing it read -0.036 ns before the
extraction.

Crossing-pair skew
------------------

.. code-block:: text

   FAIL crossing skew data func slow: worst -0.523 ns of 1618 pairs,
        partition_3/crossing_record.beat_raw[32]$_DFF_PN0_/CLK (clk_fast, 3.685 ns) to
        partition_3/crossing_record.record[104]$_DFFE_PN0P_/CLK (clk_half, 3.162 ns), 10 over 0.5 ns
   PASS crossing skew data func fast: worst -0.244 ns of 1618 pairs

All ten pairs lie in ``partition_3``, clk_fast to clk_half. Flat timing of
the partitions' clock pins (slow, at their first buffer inside) shows the
cause at the top: ``partition_3``'s clk_fast pin takes the clock 0.224 ns
after its clk_half pin, and ``partition_0``'s 0.118 ns after, where the
tree's trim, on placement estimates, had left 0.043 and 0.049 ns. In T12 the
pins were within 0.063 ns of each other. With equal pins, the partition's
own clk_fast to clk_half pairs span about -0.38 to +0.10 ns (from the four
partitions' pair skews less their pin offsets), so a clk_fast pin more than
about 0.12 ns late puts pairs over 0.5 ns.

The clock skew within each domain is close to its limit as well: clk_fast
0.574 ns and clk_half 0.505 ns against 0.6 ns (slow).

Two trials of a fix after the run, on a build of the same commit whose
databases equal the run's (sha256 of both routed top databases), each
running the top's repair stage again:

.. list-table::
   :header-rows: 1

   * - trial
     - crossing skew, worst (slow)
     - clk_fast skew
     - clk_half skew
   * - T13 as run
     - -0.523 ns
     - 0.574 ns
     - 0.505 ns
   * - buffers at the earlier pin of each partition until within 0.05 ns
     - -0.373 ns
     - **0.628 ns**
     - **0.650 ns**
   * - buffers ahead of the clk_half pin only, where clk_fast is over 0.08 ns later
     - -0.415 ns
     - 0.573 ns
     - 0.431 ns

The repair stage times the extraction with the partitions as views, and its
pin arrivals agreed with flat timing (0.224 and 0.122 ns against 0.224 and
0.118). A buf_16 ahead of a clk_half pin moved it 0.16 ns once routed, where
that session, which has no wire on the new net, read 0.09 ns. The first trial
balanced both ways and, in its second and third passes, put a buffer ahead of
``partition_3``'s clk_fast pin and another ahead of its clk_half pin, which
made that partition's registers the latest of both domains. The second
trial, the repair stage of commit 4b2d200, put one buffer ahead of the
clk_half pins of ``partition_0`` and ``partition_3`` in its first pass and
none after. The pins then stand within 0.045 ns (pass 3's extraction), every
crossing pair within 0.415 ns (``partition_2``, whose pins are 0.044 ns
apart), and flat hold is +0.051 ns in both modes at the fast corner, setup
+0.082 ns (partition paths, slow).

``signoff run`` on the second trial's database passes every check but the
record, which compares its figures with release 1.1's in
``runs/signoff.csv``. Its setup is +0.208 ns, and shift hold at the fast
corner +0.04995 ns from ``hwdata[5]`` to ``slave.held_data[5]``, just under
the repair stage's margin of 0.05 ns (T13: +0.050142 ns on the same path).
The stage had not listed that endpoint: it picks the port budgets'
reference register once for both corners (``readout/header_q[95]``), and
sign-off at each corner alone (``readout/header_q[71]`` at the fast
corner). The stage now lists shift endpoints under 0.06 ns. In a third trial
with that change (commit c78259c's repair stage, again on T13's routed
database) it gave 59 and 2 shift delay cells and one clk_half trim buffer at
``partition_0`` and ``partition_3``, with these figures:

.. list-table::
   :header-rows: 1

   * - check
     - third trial
     - T13 as run
   * - sign-off hold, shift, fast
     - +0.065 ns (``slave.held_data[4]`` to ``bridge.command_data_q[4]``)
     - +0.050 ns
   * - sign-off hold, func, fast
     - +0.110 ns
     - +0.109 ns
   * - sign-off setup, func, slow
     - +0.262 ns
     - +0.233 ns
   * - flat crossing-pair skew, slow
     - 0.398 ns (``partition_2``)
     - 0.523 ns
   * - flat skew clk_fast, clk_half (slow)
     - 0.574, 0.450 ns
     - 0.574, 0.505 ns
   * - flat hold, both modes, fast
     - +0.051 ns
     - +0.047 ns

``signoff run`` on the third trial's database passes 30 checks and fails
only the record, which compares its figures with release 1.1's (setup
+0.262 against +0.105 ns, 138 excepted endpoints against 136); ``make
signoff`` records a run's own figures before ``make release`` compares
them.

Not run
-------

- The flat read at the typical corner (``make flat-check`` gives no typical
  figures to compare with).
- ``scripts/flat/top_fed.tcl`` on T13.
- ``make handoff-multicycle`` on T13's models (it is not part of
  ``make signoff``).
- Pictures of T13: the README's pictures stay those of the release, T11 and
  P13.
- A clean run of the repair stage's trim and listing change: the trials ran
  the stage alone on T13's routed database, and flat-top-models, the
  hand-off and the flat read were not run on them.

The excerpts ``P15_signoff.txt``, ``T13_signoff.txt``, ``T13_flat_check.txt``,
``T13_top_models.txt`` and ``T13_flat_read.txt`` in ``runs/excerpts`` hold
the lines behind these figures.
