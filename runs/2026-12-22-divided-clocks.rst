Divided clocks from clock gates
===============================

The first top-level bench run against the whole RTL checked no crossing at
all: ``cand_data`` and the event words of every partition stayed zero. The
partitions' clk_half registers never saw a write slot, because
``slot_write_next`` is taken at a clk_half edge from the clk_fast beat count.

The dividers then took clk_half and clk_bx straight from the counter flops.
In zero-delay simulation a clock that comes out of a flop rises after that
edge's register updates, so every clk_half register sampled clk_fast data one
cycle late. On silicon the divided clocks arrive with the clock tree's
balance and sample the data of the old cycle, so the simulation showed a
different design from the one being built. The same race would appear in the
gate-level simulation of the netlist.

The fix keeps the 2-bit counter but uses it only for the enables of two
``clock_gate`` cells. clk_half and clk_bx are then clk_fast pulses whose rising
edge is the clk_fast edge itself, in simulation and on silicon. Their high
time is half a clk_fast period. After the change, and with the partition's
``status_strobe`` registered again at its east pin, 9 of the 11 bench runs
passed, and the first primitives appear exactly at F36.

.. list-table::
   :header-rows: 1

   * - version
     - runs passing
     - crossings with candidates
   * - counter flops as clocks
     - 0 of 11
     - none
   * - clock gates on clk_fast
     - 9 of 11 (the other two: a window timing fault, fixed in 973b789)
     - all

The generated clocks are defined on the test muxes after the gates. Not
checked yet: the clock tree's treatment of the gated divided clocks at the
top, and the pulse width of clk_half at the SRAM clock pins after the tree.
