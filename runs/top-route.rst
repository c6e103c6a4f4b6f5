Top route
=========

Runs: ``make final-top`` on variants ``t1`` to ``t5`` (``t5`` at commit 6efd903 with the clock hook of 535a427), 6caa0af RTL, on the partition views of ``r1`` written one corner a session. Eight threads. From the placed database to the final report ``t5`` took 56 minutes, 45 of them in detailed routing with the post-route stage.

Clock tree
----------

The first tree (``t2``, on the trial partition's views) clustered the four partition clock pins as macro sinks under one leaf. The fast-corner hold path into ``u_shank0/evt_ready`` showed it:

::

      4    0.33    0.02    0.06    0.43 ^ clkbuf_1_0_3_clk_core/X (sg13g2_buf_16)
                   2.47    1.30    1.73 ^ u_shank0/clk_core (shank_sorter)
                                  -0.54   slack (VIOLATED)

Global routing repair could not mend it (RSZ-0064). We gave each partition its own macro leaf (``-macro_clustering_size 1``), which left one buffer for two partitions 1.6 mm apart (1.03 ns of slew at the pin), and then had the clock hook put a ``sg13g2_buf_16`` just outside each partition clock pin and beside every tree load over 400 um from its driver (39 buffers). A ``clk_smp`` leaf for the reset stages had spanned the die with 0.60 ns of slew at ``u_reset_control.u_smp_sync``.
After that, at the tree with placement parasitics and the slow corner, the partition clock pins read 1.53 to 1.65 ns for ``clk_core`` and 1.43 to 1.55 ns for ``clk_smp``, no clock pin of the top read over 0.2 ns, and the ``evt_ready`` hold path had +0.65 ns.

The first global route (``t1``) overflowed 401 horizontal edges in the centre of the north strip, where the merge, the register block and the event queues sit, and the router took the rule off ``clknet_1_0_1_clk_core`` to relieve them (GRT-0273). The top now eases Metal3 to 0.3 and Metal5 to 0.1. Later runs routed with no overflow:

::

  Metal3          321656         86138           26.78%             0 /  0 /  0
  Metal5          425378         99559           23.40%             0 /  0 /  0

``t1`` had also been started from a placement on the outline before the partition was resized, so it was stopped.

Result of t5
------------

Detailed routing reached zero markers. The post-route stage found 24 slew misses and no setup or hold miss, added 10 buffers, and after one antenna round (5 diodes) the flow read setup +0.11 ns and hold +0.05 ns over both corners in ``func``, zero markers and no antenna violation.
The 532 antenna diodes at the partition edges were placed before global routing.

The flow's final report then stopped in the IR-drop step:

::

  [WARNING PSM-0039] Unconnected instance FILLER_23_70/VSS at location (54.240um, 1644.300um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

The first 1,000 warnings are all filler cells in the north strip's rows west of x = 100 um. The cause was not found in this pass. The GDS was written with ``make top-do-gds`` from the saved final database, and the sign-off grid and IR checks judge the supply in signoff-pass1.rst.
