First synthesis and SCORERS (R9)
================================

The first synthesis of each level counted cells against the plan's estimates
of 17,000 per partition and 14,000 for the top's own logic, so that
``SCORERS`` could be set within 4 to 8.

Two mappings were counted. The generic one is Yosys ``synth`` with the
typical Liberty, ``dfflibmap`` and ``abc``, every unit kept as a module. The
flow's is ORFS synthesis with ``ABC_AREA = 1``, hierarchy kept for units above
2,000 gate equivalents and the ABC buffers removed, as the partition flow
runs it.

.. list-table::
   :header-rows: 1

   * - level
     - SCORERS
     - generic cells
     - flow cells
     - estimate
   * - tof_partition
     - 8
     - 25,144
     - 43,737 after placement (run P1)
     - 17,000
   * - tof_partition
     - 4
     - 21,118
     - 33,455
     - 17,000
   * - crowberry_tof (partitions as black boxes)
     - either
     - 15,589
     - not counted
     - 14,000

.. list-table:: Partition units, generic mapping
   :header-rows: 1

   * - unit
     - estimate
     - SCORERS 8
     - SCORERS 4
   * - hit_input
     - 300
     - 162
     - 162
   * - walk_correction
     - 4,100
     - 4,094
     - 3,963
   * - crossing_record
     - 1,000
     - 885
     - 885
   * - train_cluster
     - 2,000
     - 9,915
     - 8,480
   * - assignment_search
     - 6,600
     - 7,017
     - 4,862
   * - candidate_select
     - 800
     - 1,706
     - 1,401
   * - hit_buffer
     - 2,800
     - 1,237
     - 1,237
   * - partition_config
     - 500
     - 124
     - 124

``SCORERS`` = 4 comes nearest to 17,000 and was set in commit 973b789. The
partition is still 24% over the estimate, almost all of it in
``train_cluster`` (bar select with 28 time compares, picking the split
trains out of eight slots, and two clustering lanes with their dividers).
Both levels stay under their locked ceilings of 34,000 and 28,000. The excess
area is the cause of the utilization miss in run P3.

Not checked here: the flow's count of the top, which depends on how its
synthesis treats the partition instances.
