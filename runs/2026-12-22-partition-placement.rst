Partition placement (P1, P3, P4)
================================

P1 took ``tof_partition`` at ``SCORERS`` = 8 through the clock tree on the
first outline of 1,660 by 730 um. It placed 43,737 cells at 70.7%
utilization and ended the clock tree at -1.261 ns of setup slack. That size
was one of the reasons for setting ``SCORERS`` to 4.

P3 is the same flow at ``SCORERS`` = 4 from commit 8729dae, the state that CI
builds. From the report of its placed database:

.. code-block:: text

   Stage 3_place: 35895 cells (7410 buffers and inverters), cell area 527756 um2
   Core 1210920 um2, macros with halos 347004 um2, utilization 61.1%
   slow: setup WNS -0.699 TNS -0.972, hold WNS -0.598
   Stage 4_cts: 37567 cells (8611 buffers and inverters), cell area 587073 um2
   slow: setup WNS -0.010 TNS -0.010, hold WNS 0.091
   fast: setup WNS 1.428 TNS 0.000, hold WNS 0.047

The worst placed path runs from ``partition_config.table_address[0]`` through
the shape-table read-back mux in ``walk_correction`` to
``partition_config.read_data[5]``. Two weak gates (``nor4_1``, ``nand4_1``)
drive long wires there, about 1.1 ns each, and resizing after the tree
recovers the path. The worst clk_half path, from ``crossing_record.hit_time``
to ``train_cluster``, has +1.165 ns. Hold repair added 471 buffers, mostly on
the SRAMs' data inputs. A global route of the post-tree database had no
overflow, with Metal2 and Metal3 at 68% and Metal4 and Metal5 near 25%.

.. list-table::
   :header-rows: 1

   * - figure
     - P1 (SCORERS 8)
     - P3 (SCORERS 4)
   * - cells after the tree
     - 43,737
     - 37,567
   * - utilization at placement
     - 70.7%
     - 61.1%
   * - setup WNS after the tree
     - -1.261 ns
     - -0.010 ns

P4 (commit 674aeb5) registers the selected table entry inside
``walk_correction`` and makes the final select of the read data after that
register, so ``cfg_rdata`` still holds a read's data from C+2. The placed
partition then meets setup at the slow corner:

.. code-block:: text

   Stage 3_place: 36060 cells (7436 buffers and inverters), cell area 528518 um2
   Core 1210920 um2, macros with halos 347004 um2, utilization 61.2%
   slow: setup WNS 0.471 TNS 0.000, hold WNS -0.616
   fast: setup WNS 1.580 TNS 0.000, hold WNS -0.254
   Stage 4_cts: 37668 cells (8612 buffers and inverters), cell area 586672 um2
   slow: setup WNS 0.052 TNS 0.000, hold WNS 0.099
   fast: setup WNS 1.488 TNS 0.000, hold WNS 0.046

.. list-table::
   :header-rows: 1

   * - figure at placement
     - P3
     - P4
   * - slow setup WNS
     - -0.699 ns
     - +0.471 ns
   * - failing endpoints
     - 4
     - 0
   * - utilization
     - 61.1%
     - 61.2%

Open: utilization stays above the 52% target on the first outline. Hold at
placement is before repair, which the clock-tree stage does. Not measured: register
skew inside the partition (``report_clock_skew`` gave 1.2 to 1.4 ns because it
counts the clock gates' pins). The picture ``runs/images/tof_partition_place.png``
comes from a database with the same inputs and figures as P3 at placement.
