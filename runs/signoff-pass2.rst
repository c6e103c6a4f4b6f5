Second sign-off pass
====================

Runs:

- ``make abstract-shank SHANK_VARIANT=r2`` from the placed database of ``r1`` (commit 7b8df39 flow, 6caa0af RTL), then ``make connect-shank SHANK_VARIANT=r2`` into ``r2c`` (commit 1231f2d). Eight threads. Tree to the three timing views took 83 minutes, 63 of them in detailed routing with the post-route stage.
- ``make final-top TOP_VARIANT=t6 SHANK_VARIANT=r2`` from a new floorplan (the supply grid changed), on the views of ``r2``, then ``make connect-top TOP_VARIANT=t6`` into ``t6c``.
- ``signoff run signoff/shank_sorter.toml -D variant=r2c -j 6 --record`` with every check.
- ``signoff run signoff/clearwing_sorter.toml -D variant=t6c -D shank=r2c -j 5 --record --only`` every check but ``drc``. The kit's latch-up deck alone took 2 hours 16 minutes on the partition, so the top's DRC, at four times the area, was left out of this pass.
- The own checks of both levels on the netlists and parasitics that these runs wrote.

What changed
------------

Each change answers a miss of runs/signoff-pass1.rst.

- SRAM read path (partition ``aging`` setup -0.326 ns). The tree builder put the five SRAMs and 36 clock gates on a macro tree that met the register tree only at the port, and padded it with ten delay buffers. The read path from ``A_DOUT`` to its capture register then carried the ``aging`` derate on two separate 2 ns branches, about 0.44 ns. The SRAM clock pins now come off the net before the builder (``sram_clock.tcl``), and the clock hook hangs each on a buffer beside it, driven from the input of the nearest register leaf buffer (24 to 45 um away). The SRAM then shares the tree with the registers but for the last stage.
- Minimum-area markers (9,779 in the partition, 9,975 at the top). ``extract_parasitics`` drops the router's patches from the database that it reads, and the post-route stage extracted its own database twice. It now extracts a copy in a session of its own and reads the SPEF, and nothing extracts the routed database before it is written.
- Slew repair on wire-load models (EST-0027). The post-route stage now estimates changed nets from global routing and keeps the extracted parasitics elsewhere.
- Clock port net (0.585 ns) and unbuffered scan ports. The clock hook puts a buffer beside each clock and scan port named in ``CW_PORT_BUFFERS``.
- ``aging`` misses at both levels. Repair after the tree and after routing takes the ``aging`` mode, whose late derate binds setup and whose late capture clocks bind hold.
- Top VSS in three pieces. No TopMetal2 strap landed on both a strip and a partition, and the partitions cut every TopMetal1 strap, so the south strip, the north strip and the straps over the partitions were separate VSS grids (VDD was joined only because one strap happened to overlap the partitions' south edge). A pair of TopMetal1 straps now runs down the middle of each channel. ``check_power_grid`` passes at the floorplan.
- Flat ``clk_core`` skew (0.779 ns). The top's registers arrived after every partition register. The clock hook now adds buffers in front of each partition's ``clk_core`` pin until the middle of the partition's range, from the slow view's shortest and longest clock tree path, is within 60 ps of the middle of the top registers' range (one or two buffers a partition in ``t6``).

The clock port buffers were first marked dont-touch, which kept ``global_connect`` off them, and sign-off's grid check found their VDD and VSS on no net. ``r2c`` and ``t6c`` are ``r2`` and ``t6`` with those four supply pins connected by ``supply_connect.tcl``, layout unchanged, and the mark is gone from the flow.

Partition ``r2c``
-----------------

At the tree the ``aging`` setup slack read +0.31 ns (placement parasitics), after 339 hold buffers. Global routing ended with no overflow; its repair took nine ``aging`` setup misses (-0.268 ns) to +0.025 ns. Detailed routing reached zero markers, and the post-route stage read:

::

  worst slack max 0.29
  worst slack min -0.04
  [INFO RSZ-0034] Found 36 slew violations.
  [INFO RSZ-0036] Found 4 capacitance violations.
  [INFO RSZ-0046] Found 77 endpoints with hold violations.
  [INFO FLW-0951] route_eco: 175 cells new, resized or moved, 374 nets to route again

Its second detailed route ended at zero markers, and the final report read +0.29 ns of setup in ``aging``.

Sign-off passes lock, design, size, structure, equivalence, rtl, crossings, bench, gatesim, coverage, mutants, placement, macros, grid, antenna, parasitics, corners, exceptions, constrained, clocks, sdc, LVS, power and IR. Setup and hold pass in every mode at every corner, and the routing rules pass: the run reports those two checks as failed only because the pending rows of ``r1n`` were still in signoff/pending when it started (``nothing fails under the pending row ...: remove the row``). The same holds for ``port_buffers``. The rows are gone now.
It fails electrical:

::

  FAIL  electrical   16 of 29 items passed
        fail slew/func/slow_1p08V_125C: 19 pins over; worst wire17231/A 1.19 ns (at most 1), _60434_/Y 1.189 ns (at most 1)
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_tmpl1.u_mem/A_DOUT[0] 80.59 fF (at most 64), u_score.u_mem/A_DOUT[0] 77.01 fF (at most 64)

The post-route stage repaired 36 slew misses on global-route estimates, and the nets that it routed again read slower once extracted. Two SRAM outputs still drive their capture register's wire unbuffered.

The kit's DRC decks found nothing (``PASS  drc  3 of 3 items passed, 9053 s``); the latch-up deck took most of that time, and sign-off notes that density was not checked. The mutant check passed (3,203 s), and ``record`` failed only on the stale row ``shank_sorter:record`` while it wrote the partition's 17 figures to runs/signoff.csv. The verdict line read:

::

  SIGNOFF FAIL shank_sorter (not signed off): 25 passed; failed: routing, slack, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

Of these, only the slew and capacitance items of electrical fail on the design itself. With the stale rows removed, ``signoff run signoff/shank_sorter.toml -D variant=r2c --only slack,routing,electrical`` read:

::

  OPEN  electrical   16 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  routing      6 of 6 items passed

Top ``t6c``
-----------

The clock hook added five port buffers, 30 buffers beside partition pins and distant loads, and six balance buffers; ``aging`` setup read +0.13 ns at the tree. The post-route stage found the merge path to shank 0's queue at -0.335 ns in ``aging`` and repaired it to +0.021 ns. The flow's final report found both supplies whole (``PSM-0040 All shapes on net VSS are connected``), where ``t5``'s had stopped on VSS.

Sign-off passes lock, design, size, structure, equivalence, rtl, crossings, bench, coverage, antenna, parasitics, corners, placement, grid, routing, power, IR, macros, constrained, clocks, exceptions, sdc and gatesim. LVS now finds VSS in one piece, and leaves only the partition inside open. It fails slack, with electrical open under its pending row:

::

  FAIL  slack        56 of 57 items passed
        fail setup/aging/slow_1p08V_125C: -0.27781 ns (at least 0), u_event_merge.u_timestamp.open$_DFFE_PN0P_/Q to u_event_merge.queues[0].u_queue.in_ready$_DFF_PN0_/D; 3 of 5358 endpoints miss, by 0.5095 ns in all
  OPEN  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 22 pins over; worst _13666_/A 1.273 ns (at most 1), partition_diode_214/A 1.273 ns (at most 1)

The merge path crosses from the centre of the north strip to shank 0's queue through six wire buffers. The flow read +0.021 ns on it where sign-off reads -0.278 ns. We take the difference to come from sign-off's slow corner, which multiplies the extracted capacitance by 1.12, while the flow's extraction is nominal. The slew misses are on partition outputs that drive long top wires with a diode at the far end.
The mutant check passed (2,092 s), ``goals`` passed, and ``record`` wrote 18 figures to runs/signoff.csv. The verdict line read:

::

  SIGNOFF FAIL clearwing_sorter (not signed off): 25 passed; failed: slack; open: lvs, electrical, levels; not applicable: frozen, rebuilt, faults, record; not run: drc

Top ``t7c``, a follow-up
------------------------

``t7`` routes ``t6``'s tree again with a 0.3 ns setup margin in every repair after it and a 30% slew margin (commits ae1bb95 and 920a55c), and ``t7c`` connects its clock port buffers as ``t6c``. The post-route stage repaired the merge path from -0.263 ns to +0.320 ns in its own reading. Sign-off was run with the same checks as for ``t6c``, without ``--record``, into its own folder:

::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net2806 on Metal3 at fanout2799/A (ratio 233.71, at most 180.00)
  OPEN  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 15 pins over; worst wire4348/A 1.217 ns (at most 1)
  OPEN  slack        56 of 57 items passed
        fail setup/aging/slow_1p08V_125C: -0.036347 ns (at least 0), u_event_merge.skip[0]$_DFFE_PN0P_/Q to u_event_merge.queues[0].u_queue.in_ready$_DFF_PN0_/D; 1 of 5358 endpoints miss, by 0.03635 ns in all

Both are reported as open because signoff/pending holds rows for them, written for ``t6c``.

The margin took the setup miss from -0.278 ns on three endpoints to -0.036 ns on one, and the slew misses from 22 to 15 pins, but the post-route stage's single antenna repair left one net over its ratio. The stage now repairs and routes again while ``check_antennas`` finds a violation (commit 2d31c96), which no run has tried yet. Grid, routing, IR, power and the timing constraint checks passed as for ``t6c``; the run was stopped before LVS and the mutant check to free the machine. ``t6c`` stays the run of record.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition ``r2c``
     - top ``t6c``
   * - scan flush
     - PASS, 4 chains
     - PASS, 18 chains, 0 to 15 through the partitions
   * - starting utilization
     - PASS, 52.13%
     - 
   * - clock routing rule
     - FAIL, 636 lower-layer shapes on 146 of 229 non-leaf nets (670 on 158 of 251 in ``r1n``)
     - FAIL, 307 shapes on 72 of 172 non-leaf nets (304 on 91 of 229 in ``t5``)
   * - ``clk_core`` insertion, slow, ``func`` / ``aging``
     - 1.920 / 2.047 ns (budget 2.3 ns, with the port's driver)
     - PASS flat, 3.425 / 3.662 ns
   * - ``clk_core`` skew, slow, ``func`` / ``aging``
     - 0.474 / 0.499 ns (share 0.35 ns)
     - PASS flat, 0.516 / 0.548 ns (0.779 / 0.845 ns in ``t5``)
   * - clock transition, slow / typical / fast
     - PASS, 0.256 / 0.223 / 0.204 ns (0.585 ns in ``r1n``)
     - PASS flat, 0.256 / 0.223 / 0.204 ns, the top's own tree at most 0.206 ns (``clk_smp``)
   * - flat timing, setup / hold WNS
     - PASS, ``aging`` slow setup +0.092 ns, hold +0.014 ns (``aging``, fast)
     - FAIL, ``aging`` slow setup -0.278 ns (3 endpoints); the other five sessions pass, hold +0.014 ns at worst

Flat, the top's registers now arrive within the partitions' range (2.969 to 3.223 ns against 2.909 to 3.425 ns in ``func``), and the skew is that of a partition (0.473 ns) plus the spread of the partition pins. Inside the partition the registers behind the MAC array's result gate arrive earliest (1.446 ns) and the subtractor and SRAM read registers latest (1.920 ns).
The partition's clock transition passes the 0.5 ns limit of the check, but five leaf-buffer inputs read 0.25 to 0.256 ns at the slow corner, over the 0.2 ns to which the tree should be repaired. The clock routing rule still fails at both levels: half of the partition's offending shapes lie within 3.8 um of a pin of their net, against the check's 2 um, and the longest reach 24 um on Metal3.
