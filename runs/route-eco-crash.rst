Post-route repair crash in release 1.5's build
==============================================

The first release build of release 1.5 (``make signoff`` on a clean clone of 5e92581, then of 0498a52) stopped in the partition's route stage.
The post-route repair (flow/common/route_eco.tcl, run in the detailed router's session) found hold misses at the fast corner, repaired them, and ``global_route -end_incremental`` then crashed in the router's pin access update::

   worst slack min -0.09
   [INFO RSZ-0046] Found 145 endpoints with hold violations.
   0 |  0 |  0 | 0 | +0.0% | -0.085 | -0.560 | u_score.u_mem/A_ADDR[1]
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0951] route_eco: round 1, 235 cells new, resized or moved, 496 nets to route again
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    5# drt::TritonRoute::updateDirtyPAData()
    7# grt::GlobalRouter::endIncremental(bool)

Trials
------

Each trial ran the route stage alone (``do-5_2_route``, 8 threads) from the build's own global-route database, and the last one from a global route of its own.
The routed design is the same in every trial until the repair, since the router runs at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the repair
     - cells changed
     - result
   * - ecotest
     - only new and resized cells legalized, sizing kept to the footprint (commit 0498a52)
     - 96
     - crash, as above
   * - t1
     - nets at antenna diodes left untouched
     - 95
     - crash
   * - t2
     - nets at SRAM pins left untouched
     - 93
     - crash
   * - t3
     - every cell kept from resizing
     -
     - repair_design stops (RSZ-3006)
   * - t4
     - no repair_design, hold repair only
     - 90
     - crash
   * - g1
     - hold margin 0.15 ns in the repair after global route (0.05 before), post-route hold margin 0, a round only where the extracted design misses a margin
     - 7
     - routed; the repair found 1 endpoint (``u_score.u_mem/A_ADDR[1]``, -0.017 ns), and round 2 read hold +0.001 ns, setup +0.280 ns
   * - g3
     - as g1, with a post-route hold margin of 0.02 ns, from g1's global route
     - 8
     - routed; the repair found 2 endpoints and inserted 2 hold buffers, and round 2 read hold +0.023 ns, setup +0.280 ns (flow extraction)

The crash needs no particular kind of net or cell: leaving diode nets, SRAM nets or repair_design out did not avoid it, and a repair that changed 7 cells did not crash.
We did not find its cause in the router.
The flow therefore leaves the post-route repair almost nothing to do: the repair after global route takes a hold margin of 0.15 ns (``CW_GRT_HOLD_MARGIN``), which cost 560 hold buffers for 992 endpoints there against 94 for 105 and 9,259 um2 (0.7%) of cell area, and the post-route repair runs a round only where the extracted design misses its margin, 0.02 ns of hold (``CW_ECO_HOLD_MARGIN``, 0.05 before). That is trial g3's setting.
The release 1.5 build ran on this flow without a crash: the partition's repair changed 8 cells in one round, as in trial g3, and the top's 68, 32 and 26 cells in three rounds (runs/release-1.5.rst, Route stage).

Trial g3 through sign-off
-------------------------

Trial g3's partition was finished (fill, final database) and judged with ``signoff run signoff/shank_sorter.toml -D variant=base`` in the trial's clone, without ``--record``.
It is a trial on the repaired RTL and the flow of this record, with the tree stage taken from the stopped build of 5e92581, not a release run.
Every check that ran passed except ``record``, which compares with release 1.4's recorded figures (setup +0.280 ns against +0.100 ns, 348 excepted endpoints against 352). ``drc`` and ``lvs`` could not run, because the trial's stage list left out the GDS::

   PASS  crossings    8 of 8 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL shank_sorter (not signed off): 27 passed; failed: drc, lvs, record

.. list-table::
   :header-rows: 1

   * - figure
     - trial g3
     - release 1.4
   * - setup, slow corner, ``func`` / ``aging``
     - +0.586 / +0.280 ns
     - +0.388 / +0.100 ns
   * - hold, fast corner, ``func`` / ``aging``
     - +0.042 / +0.023 ns
     - +0.051 (``aging``)
   * - utilization (sign-off)
     - 57.93%
     -
   * - power
     - 40.88 mW
     - 40.60 mW

The crossing check passed with the new entries for the reset levels and the narrowed sample FIFO entry.

A later run on the trial's GDS (``signoff run ... --only drc,lvs``) gave ``PASS  lvs  11 of 11 items passed, 479 s``. Its DRC had not finished when the session ended, so DRC was not judged on this layout.
