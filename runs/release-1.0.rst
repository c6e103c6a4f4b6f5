Release 1.0
===========

Release 1.0 is commit 6f1e956.

Build
-----

A clean clone of 6f1e956, with build/ linked to an empty folder under /var/cache, built and judged by one command:

.. code-block:: text

   make signoff RECORD=--release

that is, both levels from synthesis to GDS (partition ``base``, top ``base`` on it, 8 threads), ``signoff run --release`` at each level (the partition at 7 threads beside the top's build), and every own check with its failing input.
The first start, with ``RECORD="--record --release"``, ran the partition's build, but its sign-off stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was stopped during the top's detailed route and started again with ``RECORD=--release``: the partition's stages were up to date and kept, its timing views were written again, and the top, whose synthesis reads those views, was built anew from synthesis.
``--release`` compares every figure that sign-off records with runs/signoff.csv, which the fifth pass wrote (runs/signoff-pass5.rst), and reports a miss for any figure outside its tolerance.

Steps (``make signoff``'s own summary lines are in its log; times of the second start):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - build-shank
     - passed (built in the first start, 60 min to its reports; kept, views written again)
     - 1 min
   * - build-top
     - passed
     - 56 min
   * - signoff-shank (``--release``)
     - SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 18 min
   * - signoff-top (``--release``)
     - SIGNOFF PASS clearwing_sorter: 31 passed; not applicable: frozen, rebuilt, faults
     - 18 min
   * - own checks
     - 15 steps passed, the clock rule at both levels and the utilization as LISTED MISS; ``signoff: 19 passed, 0 failed in 105 min``
     - 27 min

The partition's global route (3,287,844 um, no overflow) and the extractions of both levels' post-route rounds read exactly as in the fifth pass (partition +0.005, -0.021, +0.156 ns of ``aging`` setup; top -0.116, -0.082, +0.212 ns).

Sign-off
--------

.. code-block:: text

   partition
   PASS  slack        63 of 63 items passed, 160 s
   PASS  routing      6 of 6 items passed, 517 s
   PASS  lvs          11 of 11 items passed, 545 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  drc          3 of 3 items passed, 904 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   top
   PASS  slack        57 of 57 items passed, 119 s
   PASS  lvs          10 of 10 items passed, 577 s
   PASS  drc          3 of 3 items passed, 596 s
           note: black boxes, not checked inside: shank_sorter (passed in .../signoff/shank_sorter/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS clearwing_sorter: 31 passed; not applicable: frozen, rebuilt, faults

Every recorded figure equals the fifth pass's: partition setup +0.156039 ns and hold +0.021731 ns, 44.686 mW, 48,445 cells at synthesis, 857,119 um2 of cells, 2,398,046 um of wire; top setup +0.211739 ns and hold +0.055226 ns, 207.347 mW, 12,215 cells at synthesis; workload 60,367 block cycles, 5 spikes a block at 8 lanes, 2,111,528 ns event latency.
Mutants: partition 26 of 30 (86.7%, control 15 of 20), top 26 of 30 (86.7%, control 17 of 20).
``--release`` does not run the kit's extra DRC rules on a design of over 10,000 cells; on this partition they passed in the fifth pass (runs/signoff-pass5.rst), whose layout this build repeats.
Density was not checked at either level (the command's note).

Own checks
----------

Run by ``make signoff`` on the netlists and parasitics of the two sign-off runs; a check with a pending row that fails reads LISTED MISS, and the step passes.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - scan flush
     - PASS, 4 chains
     - PASS, 18 chains, 6,034 shift cycles
   * - four-state simulation
     - PASS
     - (same RTL run)
   * - starting utilization
     - LISTED MISS, 56.27% (``utilization: FAIL, start 56.27% outside 52 +/- 1%``)
     - 
   * - clock routing rule
     - LISTED MISS, ``1404 offending shapes on 277 of them`` (479 non-leaf nets)
     - LISTED MISS, ``471 offending shapes on 91 of them`` (235 non-leaf nets)
   * - ``clk_core`` insertion / skew, slow, ``func`` and ``aging``
     - PASS, 1.958 / 0.257 and 2.096 / 0.273 ns
     - PASS, flat, 3.345 / 0.403 and 3.580 / 0.421 ns
   * - clock transition, slow / typical / fast
     - PASS, 0.217 / 0.181 / 0.162 ns
     - PASS, 0.217 / 0.181 / 0.162 ns flat
   * - flat timing, every mode and corner
     - PASS, ``aging`` slow setup +0.156 ns, ``aging`` fast hold +0.022 ns
     - PASS, ``aging`` slow setup +0.156 ns, ``aging`` fast hold +0.022 ns

Each check also ran on its failing input and failed there, as it must (for example ``FAIL clock latency and slew shank_sorter func slow_1p08V_125C: insertion 22.710 ns over 5.1 ns`` and ``utilization: FAIL, start 50.38% outside 52 +/- 1%``).
Every own-check figure equals the fifth pass's.

Listed misses and open rows
---------------------------

``signoff run --release`` passes with these rows of signoff/pending still open; the command does not judge the project's own checks, and each row is the project's own account:

- ``clock-rule-shank``, ``clock-rule-top``: the clock routing rule, 1,404 lower-layer shapes on 277 of 479 non-leaf nets in the partition, 471 on 91 of 235 at the top; three attempts made, all missed (runs/clock-rule.rst).
- ``utilization-shank``: starting utilization 56.27% against 52%.
- ``eco-round``: the ECO stage from disk leaves the partition unchanged in an empty round but leaves shorts at the top when its rounds change cells (runs/eco-round.rst).
- ``s2-reach``, ``s2-round-limit``: limits of the S2 boundary-crossing rule.
- ``case-*``: cases not yet built, each with its reason.

Hand-off
--------

``make handoff`` in the release clone collected GDS, LEF, Liberty (slow, typical and fast, one session a corner), netlists with and without supply pins, SPEF at each extraction corner and the SDC of each mode for both levels into build/handoff, and read each view back:

.. code-block:: text

   handoff_source: shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off
   handoff_source: clearwing_sorter sign-off PASS, not run: none, 7 of 7 files as signed off
   handoff: views of base and base in build/handoff

``python3 doc/integration_tables.py`` then refilled doc/integration.rst from this build; every generated figure came out as before and only the build's commit changed (dd497cc to 6f1e956).

Layout pictures
---------------

The routed pictures of both levels (flow/scripts/layout_picture.tcl on each level's 6_final database) came out byte for byte as in the fifth pass, from which doc/images/shank_sorter_routed.png and doc/images/clearwing_sorter_routed.png were made.

.. image:: ../doc/images/shank_sorter_routed.png

.. image:: ../doc/images/clearwing_sorter_routed.png

Commits after 6f1e956 change the ECO stage (flow/common/eco_round.tcl, not part of ``make signoff``), a Makefile comment, README, doc/integration.rst and doc/specification.rst text, runs/ and signoff/pending, so ``make signoff`` builds the same design from each of them.
