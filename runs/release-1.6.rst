Release 1.6
===========

Release 1.6 is built as commit 1d47a62.
It mends the last place of the reset-domain fault, the register port's read data, and repairs the top's hold at the event port against the flat reference of ``clk_core`` (design review, W6).

RTL and its case
----------------

``access_rdata`` in the register block lost its reset, as the register port's command has none, and the sample side's view of the FIFO read pointer got the third stage that the core's view of the write pointer has (commit a7d3ea1).
The bench run ``reset_in_ack_crossing`` drops ``rst_core_n`` 122 to 316 ns after ``reg_req`` rises for a ``THRESHOLD`` read, ten trials over the four shanks, and expects the value read with ``reg_ack`` on its usual edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.5 (d7b9edc)
     - ``BENCH FAIL reset_in_ack_crossing: command 17: read of 201 gave 00000000, expected a6c1c19e under mask ffffffff at 5.206 us``
   * - a7d3ea1 and later
     - ``BENCH PASS``; the top's function sign-off 15 of 15, the partition's 12 of 12, unit benches 5 of 5, long regression 12 passed and the listed ``long_round_limit``

Event port hold
---------------

At the top the partitions are views, so ``at_mean_arrival`` refers the event port to the top's own registers, while flat the mean takes every partition register, which the top's tree clocks later.
Each partition view now carries its register count and mean arrival (``clock_means``), and every repair after the top's tree lowers the event outputs' minimum output delay by the largest gap between the estimated flat mean and the top's reference (flow/common/flat_reference.tcl).

.. code-block:: text

   [INFO FLW-0996] flat_reference: clk_core slow top reference 2.842 ns, flat mean 2.923 ns, gap 0.080 ns
   [INFO FLW-0996] flat_reference: clk_core fast top reference 1.276 ns, flat mean 1.397 ns, gap 0.120 ns
   [INFO FLW-0997] flat_reference: 33 ports hold to a minimum output delay of -0.820 ns

The tree stage then added 114 hold buffers at 42 endpoints. Flat, the event outputs are no longer among the worst hold endpoints, and every fast session passes its +0.010 ns floor:

.. code-block:: text

   PASS flat timing clearwing_sorter func fast_1p32V_m40C: setup WNS 2.434 TNS 0.000; hold WNS 0.045 TNS 0.000
   PASS flat timing clearwing_sorter aging fast_1p32V_m40C: setup WNS 2.314 TNS 0.000; hold WNS 0.022 TNS 0.000
   PASS flat timing clearwing_sorter shift fast_1p32V_m40C: setup WNS 18.621 TNS 0.000; hold WNS 0.045 TNS 0.000

The worst flat hold, 0.022 ns, is a residual SRAM's mask input inside each partition, the partition's own margin.
Row ``flat-hold-event-port`` is closed.

Release build
-------------

A clean clone of ba2037e, with build/ linked to an empty folder, ran ``make signoff`` from 21:10 to 00:07 UTC (177 min).
The top's build stopped in global routing with one overflow on Metal5 (``GRT-0116``, 26 nets on 25 tracks at x 2,938 um, y 1,613 to 1,627 um, over the merge's queue 1, with the layer 21% used).
Commit 1d47a62 lets Metal5 give up 0.05 of its tracks instead of 0.1. The clone was brought to it and ``make build-top`` resumed from the saved tree-stage database while the partition's sign-off ran: 0 overflow, three post-route repair rounds of 71, 35 and 19 cells (setup -0.388 to +0.209 ns, hold +0.051 ns, flow extraction), no crash.
The make's ``signoff-top`` and the top's own checks then ran on that build. Its two clock rule steps had failed on the missing top database, and were run again by hand on it:
``clock_rule: PASS, 231 non-leaf nets, 0 offending shapes`` and ``check-clock-rule-top-bad: PASS, the check failed on the bad input``.
A clean rebuild of 1d47a62 makes the same databases, since the stages before global routing read no changed file.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build-shank (8 threads)
     - 53 min
     - passed; post-route repair 10 and 1 cells, setup +0.348 ns, hold +0.022 ns (flow extraction)
   * - build-top
     - 4 min, then 33 min resumed
     - failed at global routing, passed from the tree stage on 1d47a62
   * - signoff-shank (7 threads)
     - 70 min
     - ``SIGNOFF PASS shank_sorter: 29 passed``
   * - signoff-top (8 threads)
     - 22 min
     - ``SIGNOFF PASS clearwing_sorter: 30 passed``
   * - check-timing-shank
     - 5 min
     - **failed**: ``partition skew 0.358 ns over its budget of 0.35 ns`` (``func``), 0.381 ns (``aging``); slew and flat timing passed
   * - check-timing-top
     - 30 min
     - **failed** on the same partition skew (``skew inside u_shank0 0.358 ns``); flat timing passed in all nine sessions; flat clock 3.286 ns insertion and 0.473 ns skew (``func``)
   * - scan flush, four-state, utilization, clock rules, failing inputs
     - under 2 min each
     - passed
   * - long regression
     - 1 min
     - listed miss ``long_round_limit`` (``s2-round-limit``)
   * - summary
     -
     - ``signoff: 15 passed, 1 listed misses (signoff/pending), 5 failed in 177 min``, of which build-top and the two top clock rule steps passed when run again

The record runs wrote runs/signoff.csv (commit 3f96014). ``signoff run --release`` then ran in the same clone, each level in a folder of its own: the partition gave ``SIGNOFF PASS shank_sorter: 30 passed`` (record 19 of 19) and the top ``SIGNOFF PASS clearwing_sorter: 31 passed``.

Partition clock skew
--------------------

The partition's clock skew rose from 0.292 / 0.312 ns to 0.358 / 0.381 ns (``func`` / ``aging``), over the partition's 0.35 ns budget.
The earliest sinks are the map read's minus latches of ``taken_entry[0]`` at 1.539 ns and the latest template 6's latch word at 1.897 ns.
At the tree stage the gated-branch balance left the minus gates 0.24 to 0.34 ns before the latest sink by placement estimates, and added no further buffer there (``taken_entry[0]`` at 1.523 against 1.864 ns after its third). Why its rule stopped was not traced.
The fix belongs in the partition's tree stage and needs a new build of both levels, so the miss stands as row ``partition-clock-skew``; release 1.6 is not signed off. Flat, the skew of 0.473 ns keeps 0.127 ns to its 0.6 ns limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - partition setup, ``aging``
     - +0.280 ns
     - +0.348 ns
   * - partition hold, ``aging``, fast
     - +0.023 ns
     - +0.022 ns
   * - top setup / hold, ``aging``
     - +0.137 / +0.051 ns
     - +0.209 / +0.051 ns
   * - flat hold, fast, worst
     - -0.050 ns (event port)
     - +0.022 ns (inside the partitions)
   * - partition clock skew, ``func`` / ``aging``
     - 0.292 / 0.312 ns
     - 0.358 / 0.381 ns (budget 0.35 ns)
   * - flat clock, ``func``
     - 3.268 / 0.457 ns
     - 3.286 / 0.473 ns
   * - power, partition / top
     - 40.88 / 192.13 mW
     - 40.72 / 191.42 mW
   * - cell area, partition / top
     - 754,616 / 340,407 um2
     - 751,893 / 341,374 um2

Not done in this session: ``make handoff`` was not run, the integration note's tables were not regenerated from this build, and the layout pictures are release 1.5's.
