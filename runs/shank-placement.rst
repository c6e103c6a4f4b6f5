Partition placement at 118 MHz
==============================

Runs: ``place-shank`` variants ``base`` (commit 87c72e0 RTL), ``rtlfix`` and ``p2`` (commit 6caa0af RTL, ``p2`` on the resized outline).
Timing is read at the slow corner with ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV, 250 ps of uncertainty and, in ``aging``, the late cell derate of 1.134, by an OpenSTA session on the placed database with ``constraints/shank_sorter.sdc``.
The target is a worst setup slack no worse than -0.42 ns (5% of the period) in ``func`` and ``aging``.

The first placement missed it by far in ``aging``::

    tns max -57.20
    wns max -1.23
    u_map_read.best_value[4]$_DFFE_PN0P_/D   7.85   9.08  -1.23 (VIOLATED)
    u_subtractor.product_low[23]$_DFFE_PN0P_/D  7.85  8.83  -0.98 (VIOLATED)
    u_resid0.u_mem/A_MEN                     7.65   8.56  -0.91 (VIOLATED)

161 endpoints failed, in nine groups: the map read's running best (35 levels behind the score register), the subtractor's product (a 26-bit carry after its phase decode), the residual SRAMs' enables (30 levels from the scheduler's state), the scheduler's rescan mask, the guard flags, both serial multipliers and the lanes' product and sum.
With ``ABC_AREA`` every adder maps to a near-ripple chain of about 0.2 to 0.3 ns a bit after placement, so each wide carry with logic in front of it failed.

The RTL was changed at each cause: the map read registers its neighbour comparisons a cycle ahead of the running best, products are kept as carry-save halves in the lanes and the subtractor, the serial multiplier takes its multiplier least significant bit first, the SRAM enables and addresses come from registers, and the amplitude and template-parameter reads are registered.
The block takes 19 more cycles (60,229 to 60,248 in the workload), since the added stages sit on map reads and run starts, not on passes or words.

.. list-table::
   :header-rows: 1

   * - variant
     - stage
     - ``func`` WNS / TNS (ns)
     - ``aging`` WNS / TNS (ns)
     - failing endpoints, ``aging``
     - hold WNS (ns, before repair)
   * - base
     - detailed placement
     - -0.70 / -3.31 (global placement)
     - -1.229 / -57.2
     - 161
     - -0.43
   * - rtlfix
     - detailed placement
     - +0.65 / 0
     - +0.42 / 0
     - 0
     - 
   * - p2
     - global placement
     - +0.82 / 0
     - +0.43 / 0
     - 0
     - -0.40

Hold is repaired after the clock tree, so its figure before repair is only recorded.
The worst ``aging`` endpoints of ``p2`` are the SRAM read capture into ``tmpl1_q`` (the macro's 6.5 ns access, the floor of the plan) and the ``evt_ready`` input through its buffer tree, both near +0.43 ns.
Global routing of ``base`` had no overflow at 21.6% of the resources, with every SRAM pin channel holding logic placed into it.
The clock tree, routing and every later stage are not judged here. The layout picture in the README is ``p2`` at global placement (``make picture-shank SHANK_VARIANT=p2``, reduced).
