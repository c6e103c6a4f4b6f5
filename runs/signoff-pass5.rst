Fifth sign-off pass
===================

The first build of both levels from a clean checkout, on the RTL with the S2 boundary-crossing rule.
Runs, all in one clone of main with build/ linked to an empty folder under /var/cache:

- ``make build-shank`` (partition ``base``, synthesis to GDS and the timing views, 8 threads). The clone was started at commit 10961a2 and moved forward through c75588c (placement), 8da7792 (routing) and 44f24fa; each restart removed the results of the stage that had changed and every stage after it, so the finished partition is what those commits build.
- ``make build-top`` (top ``base`` on the partition's views, 8 threads), beside the partition's sign-off run.
- ``signoff run signoff/shank_sorter.toml -D variant=base -j 7 --record`` (``make signoff-shank``), with every check, the extra DRC rules included.
- ``signoff run signoff/clearwing_sorter.toml -D variant=base -D shank=base -j 8 --record`` after the partition's run, and the own checks.

``make signoff`` was started once, and its wrapper was stopped after the top's build failed at global routing; the remaining steps were run by their own targets in the order that ``make signoff`` now follows.

Partition placement
-------------------

The S2 logic raised the partition to 38,562 logic cells, 56.3% of the core with the SRAMs at the start of placement against 52% in the specification (listed miss ``utilization-shank``).
Three placements were judged at global routing:

.. list-table::
   :header-rows: 1

   * - placement
     - global route after 25 of 30 extra iterations
     - cause
   * - density 0.60 (as before)
     - 107 overflowed gcells, capacity 16 to 23, at x 700-785 um, y 670-760 um; the rule taken off five clock nets (GRT-0273)
     - logic packed against the SRAMs' east edge and into the score channel, whose mouth overflowed; a third of the column empty
   * - density 0.50
     - 1,491 overflowed gcells, 1,358 of them vertical with capacity 0 over ``u_resid1`` and ``u_tmpl1``
     - logic spread deep into the channels, and 53 nets joined cells in two channels straight across the SRAM between them
   * - density 0.60, channels at most 30% placed
     - no overflow, 25.22% of the resources, 3,287,844 um
     - 

The channels between the SRAMs now carry partial placement blockages of 30% during global placement (flow/shank_sorter/channels.tcl), removed again before detailed placement, which stalled on them for over ten minutes where it otherwise takes a second.

.. image:: ../doc/images/shank_sorter_placed.png

Partition routing
-----------------

Clock tree: 410 non-leaf nets under the double-width rule and 1,046 leaf nets, 17 leaf buffers and 5 gate buffers of the branch balance, and +0.12 / +0.05 ns of ``aging`` setup and hold at the tree.
Global routing then took 3 min 09 s, with no net losing its rule.
The first detailed route (commit 10961a2's clock-first step) stalled and is recorded in runs/clock-rule.rst. Without it, detailed routing with the post-route stage took 45 min 52 s at 8 threads, and the stage's own extraction at each corner read:

.. code-block:: text

   [INFO FLW-0987] route_eco: extracted slew misses 9, capacitance misses 0, setup 0.005 ns, hold 0.022 ns
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup -0.021 ns, hold 0.022 ns
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.156 ns, hold 0.022 ns

The last line is the extraction after the third round, and sign-off read the same +0.156 ns and +0.022 ns.

Partition sign-off
------------------

::

  PASS  slack        63 of 63 items passed, 129 s
  PASS  lvs          11 of 11 items passed, 716 s
  PASS  ir           2 of 2 items passed, 809 s
  PASS  mutants      2 of 2 items passed, 1594 s
  PASS  drc          3 of 3 items passed, 2875 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS shank_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 50 minutes at 7 threads, the extra DRC rules 48 of them. ``--record`` renewed the partition's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical hold (ns)
     - fast hold (ns)
   * - ``func``
     - +0.684
     - +0.136
     - +0.085
     - +0.050
   * - ``aging``
     - +0.156
     - +0.120
     - +0.074
     - +0.022
   * - ``shift``
     - +15.357
     - +0.136
     - +0.085
     - +0.050

Top build
---------

The first global route of the top overflowed by one track in two gcells of the north strip's first row over shank 1's north pins, where ``cfg_rdata[28]`` meets its output buffer (capacity 25, usage 26, and a horizontal edge of capacity 0 in the partition's pin row). The partition's event port is 32 bits wide now, and the strip holds one more pin and buffer a partition. The top's Metal3 adjustment went from 0.3 to 0.2, and the route then had no overflow at 17.95% of the resources.
Detailed routing with the post-route stage took 47 min 43 s, all other stages under four minutes. The stage's extractions read:

.. code-block:: text

   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup -0.116 ns, hold 0.055 ns
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup -0.082 ns, hold 0.055 ns
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.212 ns, hold 0.055 ns

The misses of the first two rounds were ``aging`` setup at ``u_event_merge.queues[3].u_queue.in_ready`` (-0.08 ns) and ``u_event_output.evt_data[6]`` (-0.01 ns). The third round closed them, and sign-off read the same +0.212 ns and +0.055 ns, where ``t10`` had read +0.31 ns in the flow against +0.115 ns at sign-off.

Top sign-off
------------

::

  PASS  slack        57 of 57 items passed, 92 s
  PASS  ir           2 of 2 items passed, 528 s
  PASS  lvs          10 of 10 items passed, 560 s
  PASS  drc          3 of 3 items passed, 584 s
  PASS  mutants      2 of 2 items passed, 1028 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS clearwing_sorter: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC is on the kit's main rules, with the partitions as black boxes after their own run passed.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical hold (ns)
     - fast hold (ns)
   * - ``func``
     - +0.804
     - +0.263
     - +0.146
     - +0.073
   * - ``aging``
     - +0.212
     - +0.220
     - +0.119
     - +0.055
   * - ``shift``
     - +17.538
     - +0.263
     - +0.146
     - +0.073

The event ports meet their new minimum delays: the closest is ``evt_data[31]``, output hold +0.092 ns at the fast corner in ``aging``.

Own checks
----------

Run by their targets (``make check-... SHANK_VARIANT=base``) on the netlists and parasitics of the two sign-off runs; a check with a pending row that fails reads LISTED MISS.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - scan flush
     - PASS, 4 chains
     - PASS, 18 chains, 0 to 15 through the partitions
   * - four-state simulation
     - PASS
     - (same RTL run)
   * - starting utilization
     - LISTED MISS, 56.27% (row ``utilization-shank``)
     - 
   * - clock routing rule
     - LISTED MISS, 1,404 shapes on 277 of 479 non-leaf nets
     - LISTED MISS, 471 shapes on 91 of 235 non-leaf nets
   * - ``clk_core`` insertion / skew, slow, ``func``
     - PASS, 1.958 / 0.257 ns (budget 2.3 ns, share 0.35 ns)
     - PASS, 3.345 / 0.403 ns flat (5.1 ns, 0.6 ns)
   * - ``clk_core`` insertion / skew, slow, ``aging``
     - PASS, 2.096 / 0.273 ns
     - PASS, 3.580 / 0.421 ns flat
   * - clock transition, slow / typical / fast
     - PASS, 0.217 / 0.181 / 0.162 ns
     - PASS, 0.217 / 0.181 / 0.162 ns flat
   * - flat timing, worst setup / hold
     - PASS, ``aging`` slow +0.156 ns, hold +0.022 ns (``aging``, fast)
     - PASS, ``aging`` slow +0.156 ns, hold +0.022 ns (``aging``, fast), both inside the partitions

Each check was also run on its failing input and failed there, as it must.
The failing input of the clock tree check scaled the first leaf net that matched its pattern, which in this build was a short net split off by the tree hook, and the skew did not move; the input now scales the matching net of largest capacitance, and the check fails on it (``MISS: skew``, insertion 22.7 ns).

Against the fourth pass
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``r4`` / ``t10`` (runs/signoff-pass4.rst)
     - ``base`` / ``base``
   * - RTL
     - frozen RTL (6caa0af), S2 open
     - S2 rule, ``guard_cross`` passes
   * - partition logic cells at synthesis
     - 31,799
     - 38,562
   * - partition starting utilization
     - 52.13%
     - 56.27% (listed miss)
   * - partition setup / hold, ``aging``
     - +0.202 / +0.00015 ns
     - +0.156 / +0.022 ns
   * - partition skew, slow, ``func`` / ``aging``
     - 0.428 / 0.452 ns (over the 0.35 ns share)
     - 0.257 / 0.273 ns
   * - top setup / hold, ``aging``
     - +0.115 / +0.056 ns
     - +0.212 / +0.055 ns
   * - event port hold at the new minimum delays, fast
     - -0.538 ns (runs/event-port-hold.rst)
     - +0.092 ns
   * - flow's last figure against sign-off's, top ``aging`` setup
     - +0.31 against +0.115 ns
     - +0.212 against +0.212 ns
   * - clock rule, partition (1.5 um reach)
     - 770 shapes on 159 of 229 nets
     - 1,404 shapes on 277 of 479 nets
   * - clock rule, top
     - 304 shapes on 65 of 169 nets (2 um reach)
     - 471 shapes on 91 of 235 nets
   * - partition power, workload
     - 33.4 mW
     - 44.7 mW
   * - top power, workload, four partitions included
     - 160.2 mW
     - 207.4 mW
   * - built from
     - ``r4`` routed again from an earlier global route
     - one clean checkout

The partition's tree has about twice as many non-leaf nets as ``r4``'s, from the larger design and the branch balance, and the clock rule's count grows with them.

ECO round from disk
-------------------

``make eco-shank SHANK_VARIANT=base NUM_CORES=4`` copied the routed partition to variant ``base_eco`` and ran the post-route repair on it, read back from disk. The router no longer stopped on DRT-1010:

.. code-block:: text

   [INFO FLW-0951] route_eco: round 1, 0 cells new, resized or moved, 0 nets to route again
   [INFO FLW-0954] eco_round: wires of 1396 nets at SRAM and port pins cleared
   [INFO DRT-0199]   Number of violations = 863.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.205 ns, hold -0.025 ns
   [INFO FLW-0951] route_eco: round 2, 229 cells new, resized or moved, 512 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.149 ns, hold 0.002 ns
   [INFO FLW-0951] route_eco: round 3, 465 cells new, resized or moved, 953 nets to route again

The first round found nothing to repair, but the SRAM and port nets are routed again in every round, since their wires read back from disk are incomplete, and the new wires took fast-corner hold from +0.022 to -0.025 ns at SRAM input pins. We stopped the run in its third round to try a round that routes nothing when no cell changes (commit c156356); its last reading then found unrouted nets and hold -0.023 ns at ``u_tmpl1.u_mem/A_BM[63]`` (FLW 952), which confirmed that the reroute is needed, and the change was reverted.
A second full run of the stage on the reverted flow (6 threads) repeated the first two rounds to the figure and ended its third round short of clean:

.. code-block:: text

   [INFO FLW-0951] route_eco: round 3, 465 cells new, resized or moved, 953 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.158 ns, hold -0.001 ns

Each round's hold repair at the SRAM input pins is undone in part by the next reroute of the SRAM nets, so the rounds do not converge. The row ``eco-round`` stays in signoff/pending.

Hand-off views
--------------

``make handoff`` collected GDS, LEF, Liberty by corner, netlists with and without supplies, SPEF by corner and SDC by mode of both levels from this build and its sign-off runs, and checked them: each Liberty view has every pin of its LEF (136 at the partition, 205 at the top), the top's GDS places the partition's cell four times, and the partition's cell in the top GDS equals the partition's own (405,311 shapes). ``python3 doc/integration_tables.py`` refilled the 13 tables of the integration notes from it.

Not run or not met
------------------

- The clock routing rule fails at both levels (listed).
- The partition's starting utilization is 56.3% against 52% (listed).
- The ECO round has not left a routed database clean (listed).
- ``signoff run --release`` passed at both levels on this build, after the runs above (partition ``SIGNOFF PASS shank_sorter: 30 passed``, top ``SIGNOFF PASS clearwing_sorter: 31 passed``, ``record`` 19 and 20 items). No release has been made, since the clock rule still has attempts to make.
- The partition's placement density and channel share were judged on three global routes of this build and on no other build.
