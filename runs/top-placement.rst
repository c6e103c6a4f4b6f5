Top placement at 118 MHz
========================

Runs: ``synth-top`` and ``place-top`` (ORFS to ``3_4_place_resized``), variants ``base`` on partition views written from the partition's ``base`` tree database, and ``p2`` on views written from the partition's ``p2`` placement (``make provisional-views-top``, one corner a session), commit 6caa0af RTL.
The top's timing rests on these provisional views, so paths inside the partitions are left out and the figures are estimates until the partition's own abstract replaces them.

The top synthesized to 10,577 logic cells (2,573 flip-flops) and 11,705 with buffers and ties, against the estimate of 12,000. Placement and repair brought it to 15,764 cells, 2,042 of them tie cells that the flow gives each flip-flop without a reset.
The die is 6,670.56 x 1,712.34 um in ``p2`` (6,605.28 x 1,697.22 um in ``base``, before the partition was resized), 3.9:1.

.. list-table::
   :header-rows: 1

   * - variant
     - ``func`` WNS / TNS (ns)
     - ``aging`` WNS / TNS (ns)
     - global-route overflow
     - usage
   * - base
     - +1.373 / 0
     - +0.872 / 0
     - 0
     - 20.0%
   * - p2
     - +1.152 / 0
     - +0.625 / 0
     - 0
     - 19.5%

The worst path runs from the merge at the centre to a shank queue's ready flag about 2 mm away, about 1 ns of it wire. Paths into and out of the partitions keep more than 2.5 ns.
Timing-driven placement is off at the top, because one run stopped with RSZ-2008 while rebuffering ``scan_en``; an earlier timing-driven run that finished gave +1.306 / +0.960 ns on ``base``.
The clock tree, hold, the fast corner, routing and the top's IR drop were not run.
