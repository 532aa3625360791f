Repair on extracted parasitics (P10, T8)
========================================

Run T7 left the top with -0.505 ns of func setup at sign-off while the flow's
own final report read +0.117 ns, and with slew and capacitance misses on long
column nets. Reading the two SPEF files side by side showed the same
extraction (same rules, same via resistances of 20 ohm, the same segments)
with one difference in the header:

.. code-block:: text

   flow 6_final.spef                    *C_UNIT 1 PF
   sign-off slow_1p08V_125C.spef        *C_UNIT 1.12 PF
   sign-off fast_1p32V_m40C.spef        *C_UNIT 0.88 PF

Sign-off reads the nominal extraction at 1.12 times its capacitance at the
slow corner and 0.88 times at the fast one. The worst path of T7 is a
nand3_1 driving 0.15 pF across 560 um of the column (1.59 ns of delay), where
12% of capacitance is worth a lot. The platform's estimates also give the
vias 2 ohm where the technology LEF, and extraction, give 20.

Fixes, in both levels unless noted:

- The estimates at the top take the platform's wire values scaled per corner
  as sign-off scales them, and the LEF's via resistances
  (``LAYER_PARASITICS_FILE``). The partition keeps the platform's estimates,
  since it was not run again from placement.
- The partition's timing views are written from its extraction at each
  corner's scale.
- A last stage repairs each routed level on its own extraction read at those
  scales (``make partition-eco``, ``make top-eco``): a shift-mode session
  lists shift hold misses, a func session delays those endpoints, repairs
  slew, capacitance, setup and hold, legalizes the new and resized cells with
  every other cell locked, and routes the changed nets. Two such passes run,
  because the diodes that the first pass's antenna repair adds can break a
  slew limit again. The result is the flow variant ``eco``, whose GDS and
  views are the level's.

The other changes of these runs:

- The partition repairs hold between clk_fast and clk_half with 0.25 ns of
  uncertainty in place of 0.05 ns. T7's flat timing missed hold by 0.064 ns
  inside ``partition_1`` because its two clock pins were 0.09 ns apart at
  the fast corner after routing, and up to 0.16 ns apart at the slow corner
  (partition_2), against 0.043 ns on estimates.
- The top's scan stitch ends each chain's hclk part on a plain register, so
  that no synchronizer stage drives the lockup latch.
- The hclk tree's delay for shift is measured with ``test_mode`` set, through
  the host mux's clk_fast input. T7 measured it from the hclk port and put
  30 delay buffers on the tree, 1.4 ns too many; T8 has 6.
- The strobe error flag is back on the main clk_fast tree, and hold repair
  delays its input from the early branch, as the specification's clock
  structure has it.
- AHB, hit and scan pins stand three tracks apart, with the hit and scan
  regions widened to hold them.

Partition, run P10
------------------

The partition was run again from synthesis with the hold uncertainty and
signed off on the flow's routed database. It failed one setup path, which
the flow's unscaled final report had at +0.461 ns:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.067044 ns, crossing_record.hit_time[42]/Q
                to train_cluster/split_train[93]/D; 1 of 8061 endpoints miss

The first repair pass resized two cells for setup and added 14 buffers for
capacitance and 42 for hold; its routing added antenna diodes on a net into
an SRAM input, which a sign-off run then showed at 0.908 ns of slew against
the SRAM's 0.595 ns. The second pass buffered that net and added two hold
buffers. The table gives the repair sessions' own figures, on the extraction
at sign-off's scale and the flow's constraints (hold between clk_fast and
clk_half with the flow's 0.25 ns).

.. list-table::
   :header-rows: 1

   * - database
     - setup, slow (ns)
     - hold, fast (ns)
     - slew misses
   * - routed by the flow
     - -0.067
     - -0.050
     - 0
   * - after pass 1
     - +0.084
     - -0.034
     - 1 (SRAM input, 0.91 ns)
   * - after pass 2
     - +0.084
     - +0.052
     - 0

Sign-off of the repaired partition (commit 9fe3e31's flow):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN tof_partition (not signed off): 27 passed; open: mutants

Setup is +0.085 ns at the slow corner and hold +0.033 ns at the fast one,
clock skew 0.466 ns, IR drop 0.154%, DRC and LVS clean. The two passes ran
with earlier states of the repair script than the one committed: the first
without the slew repair after hold repair and without the setup repair on
estimates, the second without the latter. A rebuild from the committed files
runs both passes with both, and was not run here.

Top, run T8
-----------

T8 is the top on P10's views, from synthesis, with the flow of commit
9fe3e31. After the tree the hclk tree took 6 delay buffers (T7: 30), and
global routing read +0.158 ns of setup and +0.092 ns of hold on the scaled
estimates. Detailed routing ended clean after 35 rounds; two Metal2 shorts
between ``clknet_root_clk_fast`` and a nand2's input beside it stood through
most of them and cleared in the antenna round. The flow's own final report,
on the unscaled extraction, read +0.362 ns of setup.

The repair passes on the routed database, as their sessions read them:

.. list-table::
   :header-rows: 1

   * - pass
     - what it found on its input
     - what it did
   * - 1
     - shift hold -0.978 ns (slow), 63 endpoints: 22 hrdata and 8 scan_out
       outputs, hresp, hreadyout, and column registers of clk_fast fed from
       clk_half (bridge.command_data_q, merge.window_delay_q); func setup
       -0.007 ns, hold -0.235 ns (slow)
     - 139 delay cells, 29 buffers for slew and capacitance, 21 hold
       buffers; 103 nets routed again, with an antenna round
   * - 2
     - func setup -0.025 ns, slew at the test_mode net's diodes
     - 9 cells resized, 11 buffers; on placement estimates 3 more resized
       (a buf_1 that the pass put on the reset net read -0.64 ns of recovery
       in the flow's report until then)
   * - 3
     - test_mode's net, unbuffered at its port and held by case analysis,
       at 2.65 ns of slew against 2.51
     - the case analysis lifted for the electrical repair: 8 buffers
   * - 4
     - shift port-register window 2.07 ns against 1.2 (sign-off of pass 3)
     - the half and bx muxes' test inputs moved to the early branch
   * - 5
     - shift output hold -0.053 ns (fast), 70 trigger outputs, after the
       move
     - 70 delay cells ahead of the output buffers

A sign-off run of pass 3's result left only the shift-mode window, with the
arrivals by tree at the slow corner in shift:

.. code-block:: text

   clkbuf_root_clk_fast       106 registers  mean 3.435 ns
   clkbuf_root_clk_half      1478 registers  mean 5.010 ns
   clkbuf_root_clk_bx         258 registers  mean 5.008 ns
   divider.host_mux (hclk)     54 registers  mean 3.032 ns

In shift the divided clocks' muxes passed clk_fast from a net 1.9 ns into the
clk_fast tree, where the tree builder had hung their test inputs; in func
their input is the clock gate beside the counter. The passes ran with the
script as it grew: passes 1 and 2 without the test_mode and mux steps,
pass 3 without the mux step. The committed recipe makes three passes with
every step in each, which was not run here.

After pass 4 moved the test inputs, the same arrivals in shift were:

.. code-block:: text

   clkbuf_root_clk_fast       106 registers  mean 3.435 ns
   clkbuf_root_clk_half      1478 registers  mean 3.353 ns
   clkbuf_root_clk_bx         258 registers  mean 3.354 ns
   divider.host_mux (hclk)     54 registers  mean 3.016 ns

Sign-off of the result:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 842 s
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN crowberry_tof (not signed off): 29 passed; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T8
   * - func setup, slow (ns)
     - -0.505
     - +0.111
   * - func hold, fast (ns)
     - +0.047
     - +0.055
   * - shift hold, worst corner (ns)
     - -2.186 (slow)
     - +0.081 (fast)
   * - shift removal, slow (ns)
     - -0.533
     - +0.529
   * - shift port-register window, slow (ns)
     - 1.358
     - 0.649
   * - clock pin slew, typical (ps)
     - 191
     - 49
   * - slew and capacitance misses
     - 6 and 9 pins
     - 0
   * - DRC (Metal2 spacing at the AHB pins)
     - 4
     - 0
   * - IR drop, power at the workload
     - 0.21%, 180 mW
     - 0.15%, 181 mW

Flat timing on both levels' extracted netlists misses setup by 0.0005 ns on
one path, ``partition_3/partition_config.cfg_rdata[8]`` to
``bridge.read_data[8]``, which the top's sign-off reads at +0.111 ns through
the partition's view. It is listed in the README and was not repaired.

Flat clock skew at the slow corner also misses in two domains, clk_half by
0.005 ns (0.605 ns) and hclk by 0.263 ns (0.863 ns, whose latest sink is a
scan lockup latch's gate); both are listed in the README.
