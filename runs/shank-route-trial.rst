Partition trial route
=====================

Run: ``make final-shank`` and ``make abstract-shank`` on variant ``base``, commit 6caa0af RTL on the outline of 1,627.68 x 1,530.90 um, 58 minutes from floorplan to views on 8 threads.
This is a first pass through the later stages. It was not followed by a ``signoff run``, so every figure below is the flow's own report.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - clock tree, repaired
     - +0.53
     - +0.05
     - 
   * - global route, repaired
     - +0.36
     - +0.05
     - overflow 0, usage 20.9% (Metal2 43%, Metal3 37%)
   * - final, extracted
     - +0.42
     - -0.12 (26 endpoints, SRAM inputs, fast corner)
     - 0 router markers, no antenna violation

Misses of this pass, each next work:

- Clock insertion reads 2.12 to 2.80 ns at the slow corner with estimated parasitics, over the 2.3 ns partition budget, and skew about 0.6 ns against the 0.35 ns share. The 32 template-bank clock gates on scattered registers drive the skew.
- Three tree roots (``clk_smp`` and the two window gates) drive 32 sinks against the fanout limit of 8.
- 140 data nets over the 1.0 ns slew limit after routing (up to 1.53 ns, mostly in the subtractor), one capacitance miss on ``u_tmpl1`` A_DOUT[0], since nothing repairs after routing.
- Static IR drop from the stock report: VDD 10.4 mV and VSS 14.0 mV against the partition's 14.4 mV share; sign-off's own drop with real sources was not run.

The partition's LEF and Liberty views were written one corner a session (slow clock-to-output 2.1 ns, fast 0.97 ns), under the names that the top's flow reads with ``CW_SHANK_VIEWS``.
