Partition views in both modes and release 1.1 (P13, T11)
========================================================

Release 1.0 left one own check failing: the partition's views against flat
timing in shift mode, at the reset pins of every partition (run record
"Clean run and release 1.0", Boundary check in shift). This record gives the
cause, the change of commit 6b8cc53, its check on T10's results, and the
clean ``make signoff`` of that commit (P13 and T11), in which every step
passes.

Cause
-----

Inside the partition, ``test_mode`` selects the resets of its logic:

.. code-block:: systemverilog

   assign fast_reset_n = test_mode ? rst_fast_n : fast_reset_retimed_n;
   assign half_reset_n = test_mode ? rst_half_n : half_reset_retimed_n;

In func each reset port reaches one retiming flop; in shift it reaches every
flop of its domain through the bypass and its buffer tree. The views were
characterized with ``test_mode`` at 0 only, so their recovery arcs at
``rst_fast_n`` and ``rst_half_n`` described the retiming flop, and the
top's sign-off in shift used them for paths that in fact end at every flop
of the domain. Removal is the
same in both modes, since the retiming flop is also the nearest reset pin
in shift.

Change
------

Each corner is now characterized twice on the same grid of slews, with
``test_mode`` at 0 and at 1 (``VIEW_MODE`` of ``flow/scripts/block_views.tcl``),
and ``flow/scripts/mode_views.py`` joins the two. At P12's layout the two
characterizations differ in exactly two arcs a corner, the recovery of the
two reset pins (slow corner, at the smallest slews: 0.106 and 3.390 ns at
``rst_fast_n``, -0.320 and 4.554 ns at ``rst_half_n``). Every arc of those two
pins is written twice, with ``when : "!test_mode"`` and ``when : "test_mode"``.

The first version made only the differing arcs conditional. The boundary
check on it failed in func: hold read ``none`` through the views at all
eight reset pins, while flat timing timed them.

.. code-block:: text

   FAIL boundary func slow hold: partition_0/rst_fast_n timed on one side only (view none, flat 2.5197)

OpenSTA disables an arc without a condition between two pins that also have
conditional arcs (``sta_cond_default_arcs_disabled``, on by default), so the
unchanged removal arc was dropped. Since then, every arc between a pin and
a related pin with any arc that differs is given in both modes.

Check on T10's results
----------------------

With views of the change characterized on P12's layout, ``make
flat-boundary`` on T10's results (the layout of 4c95dbf):

.. code-block:: text

   PASS boundary func slow setup: view at most +0.033 ns over flat at partition_2/crossing_number[3] (view 7.766, flat 7.733), 0 pins over 0.06 ns
   PASS boundary func slow hold: view at most +0.051 ns over flat at partition_2/cand_data[86] (view 0.464, flat 0.413), 0 pins over 0.06 ns
   PASS boundary func fast setup: view at most +0.012 ns over flat at partition_2/evt_word_slot[0] (view 10.919, flat 10.907), 0 pins over 0.06 ns
   PASS boundary func fast hold: view at most +0.017 ns over flat at partition_2/evt_word[23] (view 0.533, flat 0.515), 0 pins over 0.06 ns
   PASS boundary shift slow setup: view at most +0.033 ns over flat at partition_2/crossing_number[3] (view 34.435, flat 34.402), 0 pins over 0.06 ns
   PASS boundary shift slow hold: view at most +0.051 ns over flat at partition_2/cand_data[86] (view 0.464, flat 0.413), 0 pins over 0.06 ns
   PASS boundary shift fast setup: view at most +0.012 ns over flat at partition_2/evt_word_slot[0] (view 37.618, flat 37.606), 0 pins over 0.06 ns
   PASS boundary shift fast hold: view at most +0.018 ns over flat at partition_2/evt_word[23] (view 0.533, flat 0.515), 0 pins over 0.06 ns
   0 failed

The top's sign-off timing (``signoff run --only slack,sdc,constrained,clocks,electrical``)
on the same results read the reset pins as flat timing does. At
``partition_0``, slow corner:

.. list-table::
   :header-rows: 1

   * - check
     - func views
     - views in both modes
     - flat
   * - shift recovery ``rst_half_n``
     - 23.622 ns
     - 18.748 ns
     - 18.745 ns
   * - shift recovery ``rst_fast_n``
     - 24.535 ns
     - 21.250 ns
     - 21.251 ns
   * - func recovery ``rst_fast_n``, removal ``rst_fast_n``
     - 2.463, 2.514 ns
     - 2.463, 2.514 ns
     - 2.457, 2.520 ns

Its figures did not move (setup +0.105 ns, hold +0.016 ns), since neither
is at a reset pin.

The clean run
-------------

``make signoff`` ran from a clean checkout of commit 6b8cc53, with 8 threads
a stage (the partition's sign-off with 6, beside the top's flow):

.. code-block:: text

   === partition_flow exit 0 01:22:06          (started 00:58:25)
   === partition_eco exit 0 01:46:43
   === partition_views exit 0 01:55:22         (both modes, 8 jobs)
   === signoff_tof_partition exit 0 02:11:40    (beside the top's flow)
   === top_flow exit 0 03:09:08
   === top_eco exit 0 03:25:58
   === signoff_crowberry_tof exit 0 03:41:15
   === handoff exit 0 03:58:12
   === handoff_reports exit 0 04:01:07
   === flat_check exit 0 04:04:08
   === make signoff: every step passed
   SIGNOFF PASS tof_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS crowberry_tof: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's own checks, scan shift (4 of 4 chains) and the four-state
simulation passed beside the top's flow; the top's floorplan check, scan
shift (8 of 8 chains), the held-register check (58 of 58), flat timing,
crossing-pair skew, clock pairs, clock tree, the boundary check in both
modes at both corners, the column floorplan, the hand-off views with their
smoke test and the 11 hand-off reports passed after the top's sign-off. The
views step took 9 minutes for both modes at 8 jobs, where P12's took 9 for
func alone at 4. The boundary check in shift, at both corners:

.. code-block:: text

   PASS boundary shift slow setup: view at most +0.033 ns over flat at partition_2/crossing_number[3] (view 34.435, flat 34.402), 0 pins over 0.06 ns
   PASS boundary shift slow hold: view at most +0.051 ns over flat at partition_2/cand_data[86] (view 0.464, flat 0.413), 0 pins over 0.06 ns
   PASS boundary shift fast setup: view at most +0.012 ns over flat at partition_2/evt_word_slot[0] (view 37.618, flat 37.606), 0 pins over 0.06 ns
   PASS boundary shift fast hold: view at most +0.018 ns over flat at partition_2/evt_word[23] (view 0.533, flat 0.515), 0 pins over 0.06 ns

``runs/excerpts`` holds the excerpts of this run: ``P13_signoff.txt``,
``T11_signoff.txt``, ``T11_flat_timing.txt`` (with the boundary check) and
``T11_handoff_reports.txt``. Their figures equal P12's and T10's line for
line; the hand-off report summary differs only in the runs' names. The
shift hold at the top (+0.016 ns at sign-off, +0.012 ns flat, from
``hwrite``) and the crossing-pair skew (0.492 ns of 0.5) are as in T10.

The partition's flow, repair and the top's flow and repair gave the same
databases as P12 and T10 (the same checksums of the routed netlist and the
final databases), since the views' func arcs are unchanged and the flow
holds ``test_mode`` at 0. P13 and T11 therefore have the layout and figures
of P12 and T10; what is new is that the top's sign-off in shift reads the
partitions' own reset arcs, and that every own step passes.

``make release`` on the same results, with the lock beside the checkout:

.. code-block:: text

   SIGNOFF PASS tof_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS crowberry_tof: 31 passed; not applicable: frozen, rebuilt, faults

The record check of both release runs compared their figures with
``runs/signoff.csv`` as this run wrote it, which equals the file that P12 and
T10 wrote. ``signoff/pending`` of 6b8cc53 still held the shift boundary row, an own
key that the sign-off command does not judge; it is removed with these
records, since its check now passes, and the file has no row.

Not done
--------

The top's own hand-off models are still characterized in func only. The
same two-mode characterization runs on T10's top (30 models in about 9
minutes a corner at 4 jobs), and there 303 arcs at 231 pins differ, the
AHB ports timed from clk_fast in place of hclk among them, but those models
have not been compared with flat timing of the top, and were not handed
off. The hand-off SPEF was not read flat with both levels.
