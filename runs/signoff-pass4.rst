Fourth sign-off pass
====================

Runs:

- ``signoff run signoff/shank_sorter.toml -D variant=r4 -j 8 --record`` with every check, the extra DRC rules included. ``r4`` is the partition of runs/signoff-pass3.rst, routed again from ``r3``'s global route with the flow at commit 5a42efd. Its folder was then made the partition's sign-off folder (build/signoff/shank_sorter), where the top's levels check and the own checks read it.
- ``make final-top TOP_VARIANT=t10 SHANK_VARIANT=r4 CW_SHANK_VIEWS=<r4 results>`` from synthesis, flow at commit 369f4cf, eight threads: 78 minutes to GDS, 34 of them in detailed routing with the post-route stage, beside the partition's sign-off run.
- ``signoff run signoff/clearwing_sorter.toml -D variant=t10 -D shank=r4 -j 8 --record`` with every check, started once the partition's run had passed, so that the partitions are black boxes in the top's DRC and LVS.
- The own checks of both levels on the netlists and parasitics of these runs.

Partition ``r4``
----------------

Sign-off passes, the first clean run of either level:

::

  PASS  electrical   28 of 28 items passed, 380 s
  PASS  slack        63 of 63 items passed, 391 s
  PASS  ir           2 of 2 items passed, 922 s
  PASS  lvs          11 of 11 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 1274 s
  PASS  drc          3 of 3 items passed, 7762 s
        note: density was not checked
  SIGNOFF PASS shank_sorter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 2 h 13 min, the extra DRC rules most of it (the latch-up deck alone about 2 h). ``record`` wrote the partition's 17 figures to runs/signoff.csv. Worst slack from sign-off's timing tables (timing/MODE/CORNER/sta.tsv):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical hold (ns)
     - fast hold (ns)
   * - ``func``
     - +0.790
     - +0.229
     - +0.097
     - +0.024
   * - ``aging``
     - +0.202
     - +0.172
     - +0.061
     - +0.0002
   * - ``shift``
     - +15.651
     - +0.229
     - +0.097
     - +0.024

The pending row for the slew pins of ``r3`` was removed before the run, since ``r4`` meets every slew limit. The fast corner's hold in ``aging`` passes by 0.15 ps, a pass without margin (below).

Own checks of ``r4``
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - PASS, 4 chains
   * - starting utilization
     - PASS, 52.13%
   * - flat timing, worst setup / hold
     - PASS, ``aging`` slow +0.202 ns, hold +0.000 ns (``aging``, fast)
   * - ``clk_core`` insertion / skew, slow, ``func``
     - 1.878 / 0.428 ns (budget 2.3 ns, share 0.35 ns)
   * - ``clk_core`` insertion / skew, slow, ``aging``
     - 2.003 / 0.452 ns
   * - clock transition, slow / typical / fast
     - PASS, 0.255 / 0.212 / 0.182 ns
   * - clock routing rule
     - FAIL, 626 lower-layer shapes on 148 of 229 non-leaf nets

``r4`` shares ``r3``'s tree and global route, so its clock figures are ``r3``'s to within a few picoseconds, and its clock routing rule result is the same.

Top ``t10``
-----------

``t6``'s placement could not be reused, since a placed database keeps the partition abstract that it was floorplanned with, so the top was built again from synthesis on ``r4``'s abstract and views. Before the tree 220 outputs of the four partitions took a buffer beside their pins. The clock hook added five port buffers and 31 buffers beside partition clock pins and distant loads, and balanced the partitions' ``clk_core`` middles to within 20 ps of the top's registers with two buffers. Global routing ended with no overflow. The post-route stage read, on its extraction at the slow corner's capacitance:

::

  worst slack max -0.38                 (before round 1)
  [INFO FLW-0989] route_eco: 3 nets over their slew limit, 3 buffered beside a driver
  [INFO FLW-0951] route_eco: round 1, 185 cells new, resized or moved, 395 nets to route again
  [INFO FLW-0987] route_eco: extracted slew misses 18, capacitance misses 0, setup 0.049 ns, hold 0.059 ns
  [INFO FLW-0989] route_eco: 2 nets over their slew limit, 2 buffered beside a driver
  [INFO FLW-0951] route_eco: round 2, 117 cells new, resized or moved, 210 nets to route again
  worst slack max 0.31                  (after round 2, on global-route estimates)

Sign-off reads 0.115 ns on the same path (``u_event_merge.class_current[1]`` to ``queues[0].u_queue.in_ready``, ``aging``, slow): the second round repairs on global-route estimates, and the nets that it routes again come out slower once extracted. The figure of record is sign-off's.

A first run with ``--only slack,electrical,macros`` passed slack (57 of 57) and electrical, and the macro view check passed every item, so the pending row for the abstract that ``t9`` carried was removed. The full run followed once the partition's run had passed:

::

  PASS  macros       7 of 7 items passed, 479 s
  PASS  electrical   28 of 28 items passed, 490 s
  PASS  slack        57 of 57 items passed, 492 s
  PASS  ir           2 of 2 items passed, 1486 s
  FAIL  lvs          10 of 11 items passed, 1551 s
        fail pending/inside/*: nothing fails under the pending row clearwing_sorter:lvs:inside/*: remove the row
        note: black boxes, not checked inside: shank_sorter (passed in .../build/signoff/shank_sorter/report.json)
  PASS  drc          3 of 3 items passed, 1641 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 2096 s
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row clearwing_sorter:levels: remove the row
  SIGNOFF FAIL clearwing_sorter (not signed off): 28 passed; failed: lvs, levels; not applicable: frozen, rebuilt, faults, record

Both failures are pending rows written for ``r3``, whose own run did not pass. Sign-off reads signoff/pending when a run starts, so the rows were removed and the full run repeated on the same database.

The repeated run, every check on the same database with ``--record``, 40 minutes at eight cores, is the top's run of record:

::

  PASS  slack        57 of 57 items passed, 311 s
  PASS  ir           2 of 2 items passed, 1398 s
  PASS  lvs          10 of 10 items passed, 1707 s
        note: black boxes, not checked inside: shank_sorter (passed in build/signoff/shank_sorter/report.json)
  PASS  drc          3 of 3 items passed, 1779 s
  PASS  mutants      2 of 2 items passed, 2264 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS clearwing_sorter: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are now signed off on one build: the top's GDS holds ``r4``'s GDS four times, and the top's levels check found ``r4``'s own run passed on the same GDS and RTL.

Worst slack from sign-off's timing tables, the partitions by their views:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical hold (ns)
     - fast hold (ns)
   * - ``func``
     - +0.764
     - +0.263
     - +0.146
     - +0.073
   * - ``aging``
     - +0.115
     - +0.220
     - +0.119
     - +0.056
   * - ``shift``
     - +17.761
     - +0.263
     - +0.146
     - +0.073

``record`` wrote the top's 18 figures to runs/signoff.csv. Its power figure is now 160.2 mW against 26.7 mW in ``t6c``: with the partition's own run passed, each of the four copies counts with that run's 33.4 mW.

The mutant check passes at its bars, 26 of 30 and 17 of 20, the same score as the bench run of runs/mutants.rst at 1af33d8, with seven survivors: ``queues[3].u_queue.present`` stuck at 1 in the merge's class logic, ``~acknowledge_sync`` stuck at 1 in the register port, a slip counter's saturation constant, a read-pointer synchronizer's first stage stuck at 1, the score SRAM's write strobe stuck at 0 in its read-data logic, the scheduler's ``abort`` stuck at 0 in the map read's closing offset, and the amplitude's last-lane compare stuck at 0. None of them has a test of its own yet. A study of the seven, from the RTL and from probes on scratch copies over the four bench runs (not a proof), found:

- the FIFO pointer synchronizer (25), the score SRAM's strobe (94), the map read's ``abort`` (97) and the amplitude's last-lane compare (107) change nothing at the ports at the specified clocks: the synchronizer would need a core period over about 87 ns, no score write overlaps a map read in 11,184 writes, no map read is aborted, and the extra amplitude load is discarded 17 cycles before its first consumer;
- the saturation constant (18) shows only after 65,535 slips, 34.1 ms of samples or about 100 s of simulation;
- the merge queue's ``present`` (3) shows only when shank 3 is skipped with a leftover entry of the current block, which needs a sample reset; an extension of the boundary run with ``SHANK_ENABLE`` at 0b1001 and a sample reset killed it on a hand-mutated copy, at about 5 s more simulation, and the unmutated design still passed;
- the register port's ``~acknowledge_sync`` (13) returns stale read data only when ``clk_reg`` is faster than about three core periods, outside the interface's 12.5 MHz; at 80 ns it only shortens a transfer from six cycles to five.

The boundary-run extension is not yet in the bench, which sign-off already times at 48 s.

Own checks of ``t10`` on ``r4``
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - PASS, 18 chains, 0 to 15 through the partitions (chain 16, the top's ``clk_core`` chain, 2,478 cycles)
   * - flat timing, worst setup / hold
     - PASS, ``aging`` slow +0.115 ns on the top's merge path, hold +0.000 ns (``aging``, fast) inside the partitions
   * - ``clk_core`` insertion / skew, flat, slow, ``func``
     - PASS, 3.290 / 0.470 ns (at most 5.1 / 0.6 ns)
   * - ``clk_core`` insertion / skew, flat, slow, ``aging``
     - PASS, 3.518 / 0.501 ns
   * - clock transition, flat, slow / typical / fast
     - PASS, 0.255 / 0.212 / 0.182 ns
   * - clock routing rule
     - FAIL, 304 lower-layer shapes on 65 of 169 non-leaf nets (321 on 78 of 167 in ``t9``)

Hand-off views
--------------

``make abstract-top TOP_VARIANT=t10`` wrote the top's LEF and its three Liberty views, one corner a session as for the partition (82 s), and ``make handoff SHANK_VARIANT=r4 TOP_VARIANT=t10`` then collected GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff. The top's views had not been written before; ``make signoff`` now builds them with the top.
