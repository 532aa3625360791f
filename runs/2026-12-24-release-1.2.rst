Clean run of release 1.2's candidate (P14, T12)
===============================================

One ``make signoff`` of a clean checkout of commit 34fb5b1 with 8 threads a
stage (``TOP_RUN=T12 PARTITION_RUN=P14``, 15:57 to 19:40), then
``make release`` on its results. Both levels give **SIGNOFF PASS**, and every
own check passes except one: ``make flat-check`` fails in its comparison of
the top's timing models with flat timing at the slow corner, where the
models read up to 0.088 ns better than flat timing against a tolerance of
0.06 ns. So 34fb5b1 is **not released**; release 1.1 (P13, T11) stays the
latest release. The causes and the trials of the changes on T11's databases
are in the run record "Repair budgets, two-mode top models and the hand-off
read"; this record gives what the clean run showed.

Two faults came up on the way to the run, both fixed before it:

- The repair stage of c5a205a times the partitions' clock pins with more
  hold uncertainty. It ran at the partition too, found no partition clock
  pin there and stopped the first attempt of this run (FLW-0984, after the
  partition's flow). The partition now skips that step and, as in release
  1.1, reads its constraints before the extraction, so that its repair is
  the released one (d210ad9).
- The top's shift model gave clk_fast a maximum clock-tree arc of 1.445 ns
  at the slow corner against 3.231 ns in func (T11's two-mode trial). In the
  same session ``report_clock_latency -include_internal_latency`` gives
  3.18 ns: the latest sink in shift is ``partition_2/clk_fast``, 1.44 ns
  from the port, behind which the partition's own clock tree adds 1.74 ns,
  and OpenSTA's model writer keeps the network latency alone. The
  characterization now times each clock port's latency with the internal
  latency, without derates like the writer's other arcs, and the merge of
  the grid puts it in (34fb5b1). In T12's models this moved the clk_fast arcs
  by up to +1.771 ns (slow, shift), +1.185 ns (typical, both modes) and
  +0.834 ns (fast, both modes): at the typical and fast corners a partition's
  pin is the latest sink in func as well. The partition's views moved by
  nothing, having no hardened block inside. ``make flat-top-models`` now
  also compares each port clock's earliest and latest latency with flat
  timing, within 0.1 ns either way (0.088 ns on T11's mended models), and
  its self-test plants the old 1.445 ns arc.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition flow, repair, views
     - P14's routed databases (``base`` and ``eco`` ``6_final.odb``) have the
       sha256 of P13's, its GDS the digest of P13's with the header dates set
       aside (``scripts/gds_digest.py``), and its three Liberty views are
       byte for byte P13's
   * - partition sign-off
     - SIGNOFF PASS, 29 checks, the figures of P13
   * - top flow and repair
     - 19 shift delay cells (17 and 2 in the first two passes, none left in
       the third)
   * - top sign-off
     - SIGNOFF PASS, 30 checks
   * - floorplan, scan, held registers, four-state simulation
     - pass (8 of 8 top chains, 4 of 4 partition chains, 58 of 58 held flops)
   * - hand-off and its smoke and mode checks
     - pass; 441 ports of each joined model equal its func and shift models
       at three corners
   * - ``make flat-check``
     - **fails**: the top models at the slow corner (below); every other
       part passes
   * - ``make handoff-flat-read``
     - pass
   * - ``make handoff-reports``
     - pass
   * - ``make release``
     - SIGNOFF PASS at both levels (partition 30 checks, top 31, the lock
       and the record among them)

Shift hold at the top
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - shift delay cells
     - hold, func, fast: sign-off
     - hold, shift, fast: sign-off
     - setup, func, slow: sign-off
   * - T11 (release 1.1)
     - 65
     - +0.054
     - +0.016 (hwrite to ``slave.state_q[3]``)
     - +0.105
   * - T11-R2 (trial)
     - 10
     - +0.085
     - +0.062
     - +0.131
   * - T12
     - 19
     - +0.095 (``partition_0/cand_data[7]`` to ``merge.candidate_q[7]``)
     - +0.055 (``slave.held_data[11]`` to ``bridge.command_data_q[11]``);
       removal +0.053 (``rst_n`` to ``resets.fast_reset.second_q``)
     - +0.091 (``bridge.read_partition_q[1]`` to ``bridge.read_data[7]``)

Every top endpoint meets the repair stage's margin of 0.05 ns at sign-off in
both modes and at both corners. Flat timing over both levels gives
+0.046 ns of hold at the fast corner in both modes, as in T11, at the SRAM
data inputs of ``partition_3/hit_buffer``: a path inside the partition, whose
layout is as released (partition sign-off +0.035 ns). ``scripts/flat/top_fed.tcl``
(run after the clean run by ``scripts/flat/run.sh top_fed``, on its results)
times the paths that start or end at a top port or register: in func at the
fast corner hold is +0.108 ns on paths from them and +0.098 ns on paths to
them. In shift its search did not end: stopped after 33 minutes at the fast
corner, so flat timing of the top's own shift paths is known only as the
flat worst of +0.046 ns, which lies inside a partition. Setup in shift is +16.46 ns (slow). T12's setup margin at
the slow corner is 0.014 ns below T11's; no uncertainty, derate, budget or
repair margin changed.

T12's layout differs from T11's from global routing on: the top's flow reads
the partition's abstract with its antenna areas. The clk_fast port net, for
one, carries no antenna diode in T12 and nine in T11.

Top models against flat timing
------------------------------

``make flat-top-models`` in the run, tolerance 0.06 ns (0.1 ns either way
for clock latencies):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst, model better than flat
     - where
     - ports over the tolerance
   * - func, slow
     - 0.081 ns (setup); latency +0.083 ns
     - ``hit_data_1[44]``
     - setup 198 of 262, minimum arrival 129 of 161
   * - func, fast
     - 0.038 ns (minimum latency)
     - clk_fast
     - none
   * - shift, slow
     - 0.088 ns (minimum arrival); latency +0.092 ns
     - ``hrdata[22]``
     - setup 257 of 262, minimum arrival 161 of 161, recovery 2 of 2
   * - shift, fast
     - 0.038 ns (minimum latency)
     - clk_fast
     - none

On T11's models the same comparison gave 0.042 ns (func, slow) and 0.049 ns
(shift, slow). At the slow corner in T12 nearly every port moves the same
way, the model's clock reaching its registers about 0.08 ns later than in
flat timing: the earliest clk_fast register, ``divider.bx_q``, one buffer
behind the port, reads 0.390 ns in the model against 0.308 ns flat (T11:
0.384 against 0.345). Both sides drive the clock port with the same cell.
The model gives the chip's driver the port's whole capacitance as one pin
load (0.245 pF at the slow corner), where flat timing drives the net's
resistance and capacitance; T12's clk_fast net is routed differently from
T11's (no diodes, 0.207 pF of wire and pins against 0.233, its far load
``clkdelay_5`` 0.258 ns from the driver's edge against 0.237). Two flat sessions
after the run show it (func, slow, no derates, as the latency arcs): with an
ideal edge of 0.206 ns at the port in place of the driver, which is the edge
that the driver gives the model's pin, flat timing reaches ``divider.bx_q``
0.247 ns after the port, and the model's clock-tree arc at that edge reads
0.245 ns, so the model's own arcs agree. With the driver, flat timing reads
0.308 ns: the driver adds 0.061 ns into the net's resistance and
capacitance, and 0.152 ns into the model's lumped 0.245 pF. The difference,
about 0.09 ns, is the whole of the models' error at the slow corner.
The flow's extraction is not the cause: T12's top
characterized on the sign-off command's extraction gives the same setup
value at ``hit_data_1[44]`` (one grid point, func, slow).

A fix needs a new run: a buffer at each clock port, so that the port drives
one pin, or a characterization that puts the chip's driver in and takes its
delay out. The tolerance is not widened.

Antenna areas
-------------

In the hand-off of the run, all 258 signal pins of the partition's abstract
(108 inputs, 150 outputs) and all 439 of the top's (268 inputs, 171 outputs)
carry ``ANTENNAGATEAREA``; 156 and 173 pins carry ``ANTENNADIFFAREA`` (the
outputs, and 6 and 2 inputs with diode diffusion). The smoke test passes.

Hand-off SPEF and the flat read
-------------------------------

``make handoff-flat-read`` in the run: 183,618 nets read at each corner and
mode, 463 drivers without parasitics, none partially annotated, and every
worst setup and hold per mode and every func clock pair equal to
``make flat-check``'s within 0.001 ns (slow and fast; excerpt
``T12_flat_read.txt``).

Other flat figures
------------------

Crossing-pair skew: worst 0.341 ns (slow) and 0.235 ns (fast) of 1,618 pairs,
none over 0.5 ns (T11: 0.492 ns). Skew within a domain at the slow corner:
clk_fast 0.533, clk_half 0.428, clk_bx 0.270, hclk 0.169 ns; insertion
3.563 (clk_fast), 3.524 (clk_half), 3.573 ns (clk_bx). The partition's views
read at most 0.033 ns of setup and 0.051 ns of hold better than flat timing
at its pins, as on T11. Column utilization 38.4%.

CI
--

``.ci/run`` on a fresh clone of 34fb5b1 with an empty ``HOME``, 6 threads a
step beside the release run: 12 passed, 0 failed, in about 17 minutes.

Not run
-------

- The flat read at the typical corner: ``make flat-check`` gives no typical
  figures to compare with. Shift has one clock, so its clock pair is the
  mode's worst setup and hold, which the read compares.
- ``scripts/flat/top_fed.tcl`` in shift, and at the slow corner (stopped
  after 33 minutes in shift, fast).
- ``ANTENNAPARTIALMETALAREA`` is not given in either abstract.
- OpenSTA reads the first of two conditional clock-tree arcs whatever
  ``test_mode`` holds (the func arc); at the slow corner the two modes' arcs
  differ by about 0.05 ns.
- Pictures of T12 are not made: the README's pictures stay those of the
  release, T11 and P13.

The excerpts ``P14_signoff.txt``, ``T12_signoff.txt``, ``T12_flat_check.txt``,
``T12_top_models.txt`` and ``T12_flat_read.txt`` in ``runs/excerpts`` hold
the lines behind these figures.
