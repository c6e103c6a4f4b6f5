Partition size and lane count
=============================

Run: ``synth-shank`` (ORFS synthesis of ``shank_sorter``, ABC_AREA = 1, flat), variants ``base`` at 16 lanes and ``l8`` at 8 lanes, commit 9d36f36 with the default of ``LANES`` changed between them.

We counted cells at the first synthesis of the full partition to choose the lane count.
Buffers and tie cells are left out of the logic count, because repair replaces them.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - buffers and ties
     - logic cells
     - flip-flops
     - cell area (um2, without buffers)
   * - 16
     - 51,495
     - 10,905
     - 40,590
     - 6,719
     - about 641,000
   * - 8
     - 38,640
     - 7,889
     - 30,751
     - 5,563
     - 504,159

The requirements estimate 18,000 cells per partition. Both counts are well above it, and 8 lanes come nearer, so ``LANES`` is 8 and ``ROUNDS`` is 5.
Flip-flops are 47% of the logic area. The largest users are the per-template configuration (1,664 bits), the two residual windows (1,536 bits) and the lanes' product and sum registers.
The estimate looks to have been made for a kit with smaller cells. The locked sign-off limit (36,000 cells, at most 54,000 synthesized) is met at either lane count.

At 8 lanes the workload's worst block takes 60,229 of the 62,933 cycles (bench run ``workload``, commit b6802bb), 4% margin.

The partition was first sized from the 8-lane count: 30,751 logic cells with scan flops and the five SRAMs (649,898 um2) at 52% of the core gave a die of 1,611.36 x 1,515.78 um.
The timing fixes of run shank-placement added registers (variant ``rtlfix``: 31,799 logic cells, 5,894 flip-flops, commit 6caa0af), which read 53.2% on that outline.
``flow/shank_sorter/outline.tcl`` sized it again: 1,627.68 x 1,530.90 um, 52.1% at the floorplan (variant ``p2``).

The top maps to 10,577 logic cells (11,705 with buffers and ties, 2,573 flip-flops) against the estimate of 12,000 (run top-placement).
