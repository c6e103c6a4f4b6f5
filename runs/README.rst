Runs
====

One row per run that decided something. Timing is at the slow corner with ideal clocks and placement parasitics unless the stage says otherwise; hold is before repair.

.. list-table::
   :header-rows: 1

   * - run
     - level, variant
     - commit
     - stage reached
     - WNS func / aging (ns)
     - TNS aging (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - sizing-lanes
     - partition, base (16 lanes)
     - 9d36f36
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,398,734 (cells and SRAMs)
   * - sizing-lanes
     - partition, l8
     - 9d36f36
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,227,390 (cells and SRAMs)
   * - shank-placement
     - partition, base
     - 87c72e0
     - detailed placement, global route
     - -0.70 / -1.229
     - -57.2
     - -0.43
     - 0
     - not run
     - die 2,442,467
   * - shank-placement
     - partition, rtlfix
     - 6caa0af
     - detailed placement
     - +0.65 / +0.42
     - 0
     - 
     - 
     - not run
     - die 2,442,467
   * - shank-placement
     - partition, p2
     - 6caa0af
     - global placement
     - +0.82 / +0.43
     - 0
     - -0.40
     - 
     - not run
     - die 2,491,815
   * - top-placement
     - top, base
     - 87c72e0
     - placement and repair
     - +1.373 / +0.872
     - 0
     - 
     - 0
     - not run
     - die 11,210,613
   * - top-placement
     - top, p2
     - 6caa0af
     - placement and repair
     - +1.152 / +0.625
     - 0
     - 
     - 0
     - not run
     - die 11,422,267

Records: sizing-lanes.rst, shank-placement.rst, top-placement.rst, shank-route-trial.rst, mutants.rst, coverage.rst, ci-rehearsal.rst.
