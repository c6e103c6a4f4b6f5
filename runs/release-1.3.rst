Release 1.3
===========

Release 1.3 is commit 86999bf. Its RTL, constraints, flow configuration and sign-off limits are those of release 1.2; the flow scripts add only the clock balance cap (``CW_BALANCE_CAP``, off by default and in this build) and a script that reads clock arrivals, which the build does not run. Its testbench, cases and long regression are those of 225aad4, the commit that was built; the commits after it add runs/signoff.csv from the build's record runs and the records, and the commit after 86999bf names it in them.
It is a bench release. Every case now holds each reset for at least its minimum, the three resets get power-on edges, a ``resets`` run places each reset at its minimum in mid-traffic, new cases answer mutant survivors of both levels, and a long regression of the same testbench at RTL carries the cases that need more block periods than sign-off's 40 s (Verification, Reset cases and Long regression; run record Mutants, Release 1.2 survivors and after).

Verdicts: both levels end in ``SIGNOFF PASS`` with ``--record`` and under ``--release``. Release 1.3 is the first release since 1.1 that is signed off at both levels.

Build
-----

One ``make signoff`` in a clean clone of 225aad4, build/ linked to an empty folder under /var/cache, started at 08:27 UTC on 2026-12-27 and not interrupted, with the schedule of the Makefile's FULL SIGN-OFF section. A CI rehearsal of the same commit ran beside its first 40 minutes (runs/ci-rehearsal.rst, nineteenth), which slowed build-shank.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - result
     - time
   * - build-shank (synthesis to GDS and three timing views)
     - 8
     - passed
     - 47 min
   * - long regression and its failing input, beside build-shank
     - 3
     - listed miss (``long_round_limit``, row ``s2-round-limit``), and passed
     - 54 s and 2 s
   * - build-top, beside signoff-shank
     - 8
     - passed
     - 37 min
   * - signoff-shank (``--record``)
     - 7
     - ``SIGNOFF PASS shank_sorter: 29 passed``
     - 63 min (DRC with the kit's extra rules 3,772 s)
   * - signoff-top (``--record``)
     - 8
     - ``SIGNOFF PASS clearwing_sorter: 30 passed``
     - 21 min
   * - own checks and their failing inputs
     - 1 to 7
     - 15 passed: 8 checks, and 7 runs on failing inputs, each of which failed as it must
     - under 5 min each; the top's flat timing and clock checks 20 min

The summary line: ``signoff: 20 passed, 1 listed misses (signoff/pending), 0 failed in 151 min``. The listed miss is the long regression's ``long_round_limit`` (below).

Sign-off
--------

.. code-block:: text

   partition, --record (225aad4)
   PASS  bench        12 of 12 items passed, 108 s
   PASS  slack        63 of 63 items passed, 303 s
   PASS  lvs          11 of 11 items passed, 731 s
   PASS  coverage     6 of 6 items passed, 1390 s
   PASS  routing      6 of 6 items passed, 1453 s
   PASS  gatesim      16 of 16 items passed, 2747 s
   PASS  mutants      2 of 2 items passed, 3222 s
   PASS  drc          3 of 3 items passed, 3772 s
           note: density was not checked
   SIGNOFF PASS shank_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   top, --record (225aad4)
   PASS  bench        13 of 13 items passed, 41 s
   PASS  slack        57 of 57 items passed, 149 s
   PASS  gatesim      16 of 16 items passed, 408 s
   PASS  lvs          10 of 10 items passed, 673 s
   PASS  drc          3 of 3 items passed, 734 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1251 s
   SIGNOFF PASS clearwing_sorter: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   partition, --release (e4ac2fb: 225aad4 and runs/signoff.csv of its record runs)
   PASS  slack        63 of 63 items passed, 162 s
   PASS  lvs          11 of 11 items passed, 687 s
   PASS  gatesim      16 of 16 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 2049 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   top, --release (e4ac2fb)
   PASS  slack        57 of 57 items passed, 144 s
   PASS  drc          3 of 3 items passed, 680 s
           note: black boxes, not checked inside: shank_sorter (passed in .../signoff-release/shank_sorter/report.json)
   PASS  lvs          10 of 10 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS clearwing_sorter: 31 passed; not applicable: frozen, rebuilt, faults

The ``--release`` runs (``signoff run signoff/NAME.toml -D variant=base [-D shank=base] -j 8 --release --out build/signoff-release/NAME``, partition first) started at 11:01 UTC, after runs/signoff.csv was committed and the clone fast-forwarded (records only), and took 40 and 16 minutes. Every recorded figure of both levels lies within its tolerance of runs/signoff.csv (record 19 of 19 and 20 of 20).

The partition's record run ran the kit's extra DRC rules; the ``--release`` runs do not, on a design of over 10,000 cells. The top's DRC and LVS take the partitions as black boxes after their own run passed.
Gate simulation ran the eight bench runs on both netlists of each level from three random starts and from all ones (16 items a level, against 10 in release 1.2).

Function and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - bench runs (sign-off)
     - 5
     - 8
     - 5
     - 8
   * - RTL simulation of the runs (s, sign-off's figure)
     - 19.3
     - 32.8
     - 21.0
     - 32.4
   * - coverage, lines
     - 98.6%
     - 98.7%
     - 98.8%
     - 98.9%
   * - coverage, branches
     - 98.7%
     - 99.2%
     - 98.9%
     - 99.3%
   * - mutants, whole draw
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - mutants, control draw
     - 15 of 20 (75%)
     - 15 of 20 (75%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)

The draws are those of release 1.2, since the RTL is the same; the bars are 85% and 70% at each level. Each survivor of release 1.2 and its outcome (run record Mutants, sections from Partition survivors of release 1.2 on):

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - outcome
   * - top 22
     - template 31's latch word gate enable inverted, shank 2
     - caught: ``backpressure`` writes the template parameters from template 31 down, so template 0's follows
   * - top 106 (control)
     - entry 3 of the crossing list keeps its template number, shank 1
     - caught: new run ``crossing_rescan``, a rescan of the crossing in entry 3
   * - top 19
     - ``SLIPS`` stops at 65,534
     - survives in sign-off's bench; caught by ``long_slips`` of the long regression (36.8 ms)
   * - top 15
     - register side accepts while the acknowledge is still seen high
     - survives: only shortens a transfer, and the interface states no transfer rate
   * - top 25
     - read-pointer synchronizer stage stuck at 1
     - survives: a false FIFO full needs a core period above about 87 ns
   * - top 2
     - ``last_tap`` without its reset, shank 3
     - survives: reloaded on the first lane clock after any reset, against cleared weight copies
   * - top 95 (control)
     - score SRAM read enable during writes
     - survives: no read is issued in a write cycle
   * - partition 3
     - map read started before the last crossing entry is written
     - caught: ``guard_cross`` block 0 of shank 0, whose only crossing comes from template 31
   * - partition 1 and control 97, 104
     - collect buffer insertion, subtractor amplitude load, held list count
     - survive: no port shows them (reasons line by line in the run record)
   * - partition 15, 23 and control 90, 91, 94
     - lost or weakened resets
     - survive: the ``resets`` run places each reset at its minimum in mid-traffic and does not show them; reasons line by line

Resets
------

Every reset in every case is held for at least its minimum (interface, Resets), and the generator refuses a shorter one, counting a rise of ``scan_mode`` as a release (design review V4).
The cases release ``rst_core_n`` and ``rst_reg_n`` at 640 ns and ``rst_smp_n`` after 971 ns; the ``resets`` run holds each at exactly 521, 521 and 320 ns.
The testbench gives all three resets a power-on edge: released at 30 ns and asserted again at 100 ns (``rst_core_n``), 200 ns (``rst_reg_n``) and 450 ns (``rst_smp_n``).
A scratch build of the testbench that prints every reset's low time found no pulse under its minimum in the eight runs (the 30 ns start before the power-on sequence aside).
The seed sweep of release 1.1 was repeated with this bench: the workload passed from seeds 1 to 72 at RTL and on release 1.2's final netlist, 144 of 144 runs, and so did release 1.2's bench and cases (run record Power-up state).
The ``resets`` run and the other cases that place resets, with the cycles and combinations that no case reaches, are listed in doc/verification.rst (Reset cases). No reset at its minimum left a register, pipeline or handshake uncleared on this RTL.

Long regression
---------------

``make check-regression`` in this build, three runs at a time beside build-shank:

.. code-block:: text

   check-regression: long_slips passed, 40 s
   check-regression: long_worst_block passed, 7 s
   check-regression: long_unpaired_block passed, 7 s
   check-regression: long_round_limit listed miss (s2-round-limit, command 2025), 6 s
   check-regression: long_unscanned passed, 6 s
   check-regression: long_smp_restart passed, 6 s
   check-regression: long_shank_reenable passed, 5 s
   check-regression: long_guard_every_template passed, 17 s
   check-regression: long_guard_every_template_2 passed, 16 s
   check-regression: 8 passed, 1 listed misses (signoff/pending), 0 failed

``check-regression-bad`` failed on its wrong expected file, as it must.

The plan's worst block at 8 lanes (``long_worst_block``: five spikes a block on templates whose rescan sets hold 16, a crossing listed so that all six map reads of each block are paired, blocks 0 to 7 on every shank) measures::

   FIGURE block_cycles 61890
   FIGURE deadline_exits 0
   FIGURE limit_exits 0
   FIGURE events 180
   FIGURE model_events 180

So the block closes 1,043 cycles inside its 62,933, with no deadline exit. The same blocks without a crossing (``long_unpaired_block``) take 60,369 cycles. The plan's estimate of about 63,440 cycles rested on an unpaired base of about 61,800, 1,431 cycles above the measured one. The row ``s2-paired-budget`` stays for the budget's fix in a later release, with these figures (specification, Cycle budget).

Two full blocks in a row with a held spike (``long_round_limit``, three such pairs on every shank) give ``LIMIT_EXITS`` 3 a shank, 12 in all, with 120 of the model's 120 events, so each second block keeps 5 of its 6 spikes, as the model does. The run fails on its last check, ``LIMIT_EXITS`` = 0, at command 2025, and stays a listed miss (row ``s2-round-limit``).

Layout figures against release 1.2
----------------------------------

The design files are release 1.2's. The top and the partition's synthesis, floorplan, placement, clock tree and global route came out the same; the partition's detailed route did not.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - equal
   * - partition setup, slow, ``func`` / ``aging``
     - +0.669 / +0.067 ns
     - +0.669 / +0.067 ns
     - yes
   * - partition hold, ``aging`` / ``func``, fast
     - +0.035324 / +0.063250 ns
     - +0.035332 / +0.063259 ns
     - no, +8 and +9 ps
   * - partition setup, fast, ``func``
     - +2.812407 ns
     - +2.812630 ns
     - no
   * - top setup, slow, ``func`` / ``aging``, and hold
     - +0.812 / +0.185 ns, +0.052 ns
     - the same
     - yes
   * - flat timing (own check), slow setup and fast hold
     - +0.067 ns, +0.022 ns at the event port
     - the same
     - yes; fast setup +2.785 / +2.684 to +2.786 / +2.685 ns
   * - starting utilization (own check)
     - 52.38%, 36,977 cells, 620,008 um2
     - the same
     - yes
   * - cells: synthesis, logic, placed (partition); synthesis (top)
     - 45,544, 36,320, 45,098; 12,215
     - the same
     - yes; end of flow 45,043 cells, 745,769 um2, both
   * - partition clock insertion / skew, slow, own check, ``func`` / ``aging``
     - 2.346 / 0.371 and 2.506 / 0.388 ns
     - 2.346 / 0.372 and 2.506 / 0.388 ns
     - no, ``func`` skew +1 ps in the last digit
   * - flat ``clk_core`` insertion / skew, ``func`` / ``aging``
     - 3.769 / 0.439 and 4.032 / 0.463 ns
     - the same
     - yes
   * - clock transition, slow / typical / fast, both levels
     - 0.283 / 0.246 / 0.223 ns
     - the same
     - yes
   * - clock rule (own check)
     - PASS, 438 and 237 non-leaf nets, 0 shapes off the rule
     - the same
     - yes
   * - partition wire length, vias
     - 2,081,706 um, 307,029
     - 2,081,723 um, 307,018
     - no
   * - power, partition / top
     - 41.071 / 192.969 mW
     - 41.075 / 192.982 mW
     - no

Every other recorded figure of the top's sign-off (101 of 118) is equal, the bench's, coverage's and mutants' aside. The smallest spacings of the clock rule (0.440 and 0.420 um in release 1.2) were not measured again.

We traced the partition's difference to its route stage:

- The synthesis netlists are the same once the source paths in their attributes are masked. The DEFs written from both builds' ``4_cts`` and ``5_1_grt`` databases are byte-identical, and so are the route guides and the clock structure's cell and wire lists.
- Every line of the flow logs is the same, run times aside, up to the route ECO round (flow/common/route_eco.tcl). There both builds changed the same 155 cells and routed the same 330 nets again, but release 1.2's router read 359,262 guides and this build's 359,267. From there the wires of some nets differ (3,726 lines of ``6_final.def``), and so do the router's violation counts, which both runs bring to 0.
- The route stage alone was run again in a scratch clone at 8 threads, once from this build's ``5_1_grt`` database and once from release 1.2's (``make -C $FLOW_HOME ... do-5_2_route``, niced beside the sign-off runs). Both gave this build's route: the DEF written from each ``5_2_route`` database is byte-identical to this build's, with 359,267 guides in the ECO round.
- So from the same database the route stage gave one result in three runs and another in release 1.2's: it does not always repeat at a fixed thread count, and release 1.2's run is the one that differs. The guides of the ECO round come from the incremental global route, which writes no log of its own, and why that one run differed was not traced further.

The top's flow logs equal release 1.2's apart from run times, and its layout figures are equal. The partition's LEF is the same file, and its Liberty views differ by at most 7.3 ps in an entry of the slow view, which moves none of the top's recorded figures.
The power figures also rest on the workload's activity, and the workload's window moved: the longer power-on resets put its end at 2,680,805.55 ns against 2,680,245.55 ns (560 ns later) and its event latency at 2,124,439 ns against 2,124,409 ns. At the top nearly all of the 0.013 mW is in the SRAMs (164.284 to 164.298 mW), whose activity follows the window, since the top's layout is the same. The partition's 0.003 mW is spread over internal and switching power, with 0.11 pF less wire capacitance from the different route.

Listed misses and open rows
---------------------------

Rows taken out in this release, each once its case or check passed:

- ``clearwing_sorter:mutants:all``: the top's draw catches 26 of 30;
- ``case-reset-length`` and ``bench-reset-edges``: every reset at its minimum, power-on edges, seed sweep 144 of 144;
- ``case-reset-smp-restart-events``, ``case-shank-reenable``, ``case-merge-later-head``, ``case-guard-every-template`` and ``case-s2-hold-unscanned``: their long regression runs pass;
- ``case-subtract-saturation``: the bench run ``subtract_saturation`` passes and covers both saturation arms.

Rows left, with their figures in signoff/pending: ``s2-paired-budget`` (the cycle budget, measured 61,890 cycles), ``s2-round-limit`` (``LIMIT_EXITS`` 3 a shank, the one listed miss of the build), ``clock-skew-shank-share`` (0.372 / 0.388 ns against 0.35 ns), ``eco-round``, ``s2-reach``, ``case-lanes-16`` (a 16-lane build needs an RTL change) and ``case-max-block-cycles-clear`` (no outcome stated by the interface).

Hand-off
--------

``make handoff`` in the release clone, on the record runs in build/signoff:

.. code-block:: text

   handoff_source: shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off
   handoff_source: clearwing_sorter sign-off PASS, not run: none, 7 of 7 files as signed off
   handoff: views of base and base in build/handoff

``python3 doc/integration_tables.py`` in the clone then refilled doc/integration.rst from this build: the build's commit (225aad4, written by hand over the clone's e4ac2fb), the top's verdict (OPEN to PASS), the partition's ``func`` skew (0.371 to 0.372 ns) and one flat clock figure (2.117 to 2.118 ns). Its prose was brought to this build by hand.
Releases 1.1 and 1.2 keep their commits and the tools are unchanged, but neither was built again in this job.

Layout pictures
---------------

doc/images/shank_sorter_routed.png comes from flow/scripts/layout_picture.tcl on the partition's 6_final database of this build (``convert -resize`` to 480 pixels wide, 256 colours); 5,821 of its pixels differ from release 1.2's, from the different route. The top's picture of this build is pixel for pixel release 1.2's (ImageMagick ``compare -metric AE`` gives 0), so the committed file stays.

.. image:: ../doc/images/shank_sorter_routed.png

.. image:: ../doc/images/clearwing_sorter_routed.png
