Top placement (T0, T1)
======================

The top places on an abstract of the placed partition (LEF and one Liberty
view per corner, each written in a session of its own), with the four
partitions at x = 30 and the east column from x = 1,700.

T0 used a placement density of 0.50. The placer spread the column logic
over the whole 3 mm height, and ``boundary_merge`` missed clk_half by 4.8 ns
on the long wires between its boundaries. T1 raised the density to 0.72,
which kept the column logic together around the clock root. From T1's
report at commit 8729dae:

.. code-block:: text

   Stage 3_place: 25702 cells (5110 buffers and inverters), cell area 300909 um2
   slow: setup WNS -5.708 TNS -72.019, hold WNS 0.142
   fast: setup WNS -4.918 TNS -63.039, hold WNS 0.028

By clock, the worst setup slack at the slow corner is +0.81 ns on clk_fast,
+0.82 ns on clk_half, +3.48 ns on clk_bx and +3.63 ns on hclk. The only
failing paths are the eight scan ports. ``scan_in[k]`` is timed against hclk
in func and then bounded by the 6 ns hclk crossing into the first flop of a
partition chain:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by hclk)
   Endpoint: partition_0 (rising edge-triggered flip-flop clocked by clk_half)
   10.000   10.000 ^ input external delay
                       11.393   data arrival time
    6.000    6.000   max_delay
                       -5.708   slack (VIOLATED)

The cause is that the top's own flops are not yet scan-replaced and
stitched, so no hclk register stands at the chain ends as the specification
requires (R7). The next step is the top's scan insertion with hclk head and
tail registers beside the south ports.

.. list-table::
   :header-rows: 1

   * - figure
     - T0
     - T1
   * - placement density
     - 0.50
     - 0.72
   * - worst clk_half setup
     - -4.8 ns
     - +0.82 ns

These figures rest on the abstract of the placed partition with ideal clocks,
so they are estimates. The picture ``runs/images/crowberry_tof_place.png``
comes from a database with the same inputs and figures as T1.
