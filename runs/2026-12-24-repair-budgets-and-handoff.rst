Repair budgets, two-mode top models and the hand-off read (T11-R1, T11-R2)
==========================================================================

Release 1.1 (P13, T11) left one thin margin and four gaps in the hand-off:
shift hold at the top met by 0.016 ns at sign-off, the top's timing models
in func only and never compared with flat timing, LEF abstracts without
antenna areas, and hand-off SPEF that sign-off never read. This record gives
the cause and fix of each, checked on T11's databases. The trials T11-R1 and
T11-R2 rerun only the top's repair stage (``make top-eco``, 8 threads) on
T11's routed database, and their sign-off figures come from
``signoff run --only slack,electrical`` with their own output folders. No
clean ``make signoff`` of these changes has run yet.

Shift hold at the top
---------------------

The repair stage's shift pass lists the endpoints under its hold margin of
0.05 ns and delays them. It sourced ``shift.sdc`` before it read the
extraction, so ``at_mean_arrival`` picked the port budgets' reference
register on unannotated clock latencies. On T11's database it picked
``bridge.cfg_valid[1]``, whose extracted arrival is about 0.15 ns later than
that of the register sign-off picks, which moves every input's budget later
and every output's earlier. A session on T11's last repair pass shows it:

.. list-table::
   :header-rows: 1

   * - constraints read
     - reference register
     - hold, hwrite to ``slave.state_q[3]``, fast
   * - before the extraction (T11)
     - ``bridge.cfg_valid[1]``
     - +0.163 ns
   * - after it, then the extraction again (sign-off's order)
     - ``readout/issue_slot_q[1]``
     - +0.015 ns

So T11's shift pass delayed 65 outputs that did not need it and missed the
AHB inputs, which sign-off then timed at +0.016 ns. The repair stage now
reads the extraction, then the constraints, then the extraction again, as
sign-off does (T11-R1). Its shift pass then listed 8 AHB input endpoints.

T11-R1 met 0.05 ns at sign-off, but flat timing read +0.044 ns at
``partition_3/hit_input.hit_pin[25]`` in shift, fast, where sign-off timed
+0.052 ns at ``partition_3/hit_data[25]`` through the partition's view. The
views read hold at the partition's pins up to 0.018 ns better than flat
timing at the fast corner (boundary check of T11). The repair stage
therefore times the partitions' eight clock pins with 0.07 ns of hold
uncertainty, the clocks' 0.05 ns and 0.02 ns for the views' error (T11-R2).
Sign-off keeps the clocks' own.

.. list-table::
   :header-rows: 1

   * - run
     - shift delay cells
     - hold, func, fast: sign-off / flat
     - hold, shift, fast: sign-off / flat
     - setup, func, slow: sign-off
   * - T11
     - 65
     - +0.054 / +0.046
     - +0.016 / +0.012
     - +0.105
   * - T11-R1
     - 8
     - +0.054 / +0.046
     - +0.052 / +0.044
     - +0.133
   * - T11-R2
     - 10
     - +0.085 / +0.046
     - +0.062 / +0.046
     - +0.131

The flat figures of func, and of shift in T11-R2, are inside the partitions
(the SRAM data inputs of ``hit_buffer``, partition sign-off +0.035 ns), whose
layout this change leaves alone. In T11-R2 the worst flat hold of a path
from a top port or register is +0.055 ns in both modes, at
``partition_2/hit_input.hit_pin[0]`` (fast), so every top endpoint reaches
the margin at sign-off and flat. Setup in shift stays at +16.47 ns (slow).

Top models in both modes
------------------------

The top is now characterized like the partition, each corner with
``test_mode`` at 0 and at 1 on one grid, in a session per corner, and the
differing arcs are conditional on ``test_mode``. A trial on T10 had given
the shift model no arcs at all at the 96 AHB and scan ports, because the
characterization read ``clocks.sdc``, which cuts the host mux's clk_fast
input for func, so the hclk registers had no clock with ``test_mode`` at 1.
In shift the characterization now deletes hclk as a clock and opens the
mux's clk_fast input, as ``shift.sdc`` clocks the block. On T11 at the slow
corner 463 arcs at 231 pins are conditional:

.. list-table::
   :header-rows: 1

   * - difference
     - pins
     - right mode, reason
   * - AHB and scan ports timed from hclk in func, from clk_fast in shift
     - 96
     - both; in shift the host mux gives the hclk registers the clk_fast port
   * - shift clock-to-output arcs moving with hclk's slew
     - 32
     - neither, a fault of the characterization; the mux's hclk input is cut in shift
   * - hclk's clock tree arcs
     - 1
     - func; hclk carries no clock in shift
   * - clock-to-output of the clk_half and clk_bx ports
     - 129
     - both; func launches through the divider's clock gates, shift through the bypass
   * - ``rst_n`` recovery and removal
     - 1
     - both; in shift ``rst_n`` reaches every flop through the bypass
   * - other setup and hold of divided-clock and scan inputs
     - 4
     - both, for the same clock paths

``make handoff-modes`` times every port of each joined model with
``test_mode`` held at 0 and at 1: all 441 ports at the three corners equal
the func and shift models, and on a model with its conditions swapped 230
ports differ. ``make flat-top-models`` compares the models with flat timing
of both levels at every top port, each side counted from the clock's edge at
its port, with a tolerance of 0.06 ns, that of the partition's boundary
check. On T11's two-mode models:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst, model better than flat
     - where
   * - func, slow
     - 0.042 ns
     - setup at ``hit_data_1[44]``
   * - func, fast
     - 0.027 ns
     - hold at ``scan_in[5]``
   * - shift, slow
     - 0.049 ns
     - minimum arrival at ``hrdata[22]``
   * - shift, fast
     - 0.028 ns
     - minimum arrival at ``hrdata[22]``

The check failed on a model with ``hsel``'s setup arcs lowered by 0.2 ns,
and on the T10 trial model, whose 384 shift arcs flat timing has and the
model does not. The clk_fast clock-tree arc of the slow model reads 1.445 ns
in shift against 3.231 ns in func, which is not explained yet; it matters
only to a chip that times the block with ideal clocks.

Antenna areas
-------------

``flow/scripts/pin_antennas.tcl`` adds to each signal pin of both
abstracts the gate area of every cell input on its net inside the level and
the diffusion of its driver and of any diode, from the kit's cell LEF, and
at the top a partition pin's areas from the partition's abstract. The
partition has 258 signal pins (108 inputs with 0.1092 to 2.9016 um2 of
gate), the top 439. Six partition inputs and four top inputs carry diode
diffusion. The smoke test fails on a pin without the areas (seen with one
output's lines removed). OpenROAD's antenna check of T11's top with the new
partition abstract finds no violation, as with the old one. The top's flow
reads the abstract in its antenna repair, so its layout can change from
global routing on, which only a clean run shows.

Hand-off SPEF and the flat read
-------------------------------

The hand-off SPEF is now the sign-off command's own extraction of each
level and corner, copied. The flow's file named the partition's flat nets
with ``/`` as its divider and its vias at a tenth of sign-off's resistance.
``make handoff-flat-read`` loads both levels' hand-off netlists and SPEF in
one OpenSTA session per corner and mode. On T11 and P13, 183,679 nets are
read, every loaded driver is annotated and none partially. The 463 drivers
without parasitics have no load (462 dummy loads of the clock trees and the
unread input ``htrans[0]``). Every worst setup and hold per mode, and every
func clock pair, is within 0.001 ns of ``make flat-check``. The read failed
on a partition SPEF with one net taken out, and on a flat-check figure moved
by 0.01 ns.

CI
--

CI characterizes the placed partition at one point of the grid, 0.4 ns at
the data inputs and 0.15 ns at the clocks, in both modes: 30 s a corner in
place of about 300 s. The views carry the grid they were made on, and a full
run makes them again from views of the other grid.

Not run
-------

- A clean ``make signoff`` of these changes, and ``make release`` on it.
- The top's flow with the new partition abstract (it starts from synthesis).
- ``make flat-check`` as a whole and the hand-off on T11-R2; only flat
  timing and sign-off slack were run on it.
- The flat read at the typical corner, and shift clock pairs (a search from
  every register pin in shift did not end in 4 minutes; shift has one clock).

The excerpts ``T11-R2_signoff_slack.txt``, ``T11-R2_flat_timing.txt`` and
``T11_top_models.txt`` in ``runs/excerpts`` hold the lines behind these
figures.
