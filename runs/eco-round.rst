ECO round from disk
===================

The ECO stage (``make eco-shank``, ``make eco-top``) runs the post-route repair of flow/common/route_eco.tcl once more on a routed database read back from disk, writes it as variant ``<variant>_eco`` and finishes it from there.
It is how the last violations are fixed and how a later metal-only change is to be made.
All runs below are on the clean-checkout build of record (runs/signoff-pass5.rst), partition ``base`` and top ``base`` on it, with the sign-off checks of the layout and timing run on the result by ``signoff run --only`` (placement, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical).

Before: SRAM and port nets routed again in every round
-------------------------------------------------------

The detailed router stops on the partition read from disk (DRT-1010, non-orthogonal wire at its off-grid access to SRAM and port pins), so the stage cleared the wires of the 1,396 nets at SRAM and port pins and routed them again in each round.
Their new wires took fast-corner hold from +0.022 to -0.025 ns, each round's repair was partly undone by the next reroute, and the three rounds ended at +0.002 and -0.001 ns (runs/signoff-pass5.rst).

Version 1: SRAM and port nets routed again once (commit 0a98897)
----------------------------------------------------------------

The SRAM and port nets were routed again once, before the first repair.

.. code-block:: text

   partition (6 threads)
   [INFO FLW-0951] route_eco: round 1, 264 cells new, resized or moved, 589 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.161 ns, hold 0.002 ns
   [INFO FLW-0951] route_eco: round 2, 460 cells new, resized or moved, 941 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.162 ns, hold 0.003 ns
   [INFO FLW-0951] route_eco: round 3, 249 cells new, resized or moved, 544 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.206 ns, hold 0.046 ns
   top (6 threads, 739 nets at SRAM, partition and port pins routed again)
   [INFO FLW-0951] route_eco: round 1, 26 cells new, resized or moved, 51 nets to route again
   [INFO FLW-0951] route_eco: round 2, 3 cells new, resized or moved, 7 nets to route again
   [INFO FLW-0988] route_eco: round 3 not needed
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.306 ns, hold 0.051 ns

The router ended each run with no marker, and the commit took this as a clean result.
Sign-off's checks of the two ECO databases showed that it was not:

.. code-block:: text

   partition
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 71 of 48531 loaded nets have no or partial parasitics (unrouted or open?): clknet_0_u_window.stream_clk_split19871, clknet_0_clk_smp_split19863, clknet_0_clk_smp, ...
   FAIL  routing      4 of 8 items passed
           fail opens: 71 of 48531 signal nets open: clknet_5_27__leaf_lane_clk (clkload509/A on Metal1 at 805.428 811.015 um does not reach clkbuf_leaf_9_lane_clk/A), ...
           fail rules/Min_Area/Metal4: 62 ...
           fail rules/Min_Area/Metal5: 87 ...
   top
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 70 of 18538 loaded nets have no or partial parasitics (unrouted or open?): clk_core_port6391, clk_smp_port6392, clknet_0_clk_core, ...

(placement, antenna, electrical, corners, slack and clocks passed at both levels; the runs were stopped before DRC and LVS.)
The clock nets, which no round changed, came back open at pins and short of minimum area: the router writes back every net as it read it, and its reading of a database from disk loses part of these nets' wires.

Version 2, tried and not kept: every routed net FIXED
------------------------------------------------------

Every routed net of the database was set FIXED for the rounds, so that the router would take its wires as they are; the router read the partition without DRT-1010 and the first round changed no cell, but the router again wrote back what it had read, and the next extraction stopped on the clock port net:

.. code-block:: text

   [INFO FLW-0954] eco_round: 48277 routed nets kept as FIXED wires through the rounds
   [WARNING RCX-0114] Net 10014 clk_smp does not start from an iterm or a bterm.
   [ERROR STA-1670] .../base_eco/5_2_route_eco_2_slow.spef line 305377, syntax error

Version 3, tried and not kept: FIXED through the rounds, wires put back after each router run
---------------------------------------------------------------------------------------------

Every routed net was FIXED through the rounds, and its wires were copied before each run of the router and put back after it, so that a net that the rounds do not change leaves the stage as it came; a net that a repair changes loses its wires and is routed afresh.

.. code-block:: text

   partition (6 threads)
   [INFO FLW-0954] eco_round: 48277 routed nets kept as FIXED wires through the rounds
   [INFO FLW-0951] route_eco: round 1, 0 cells new, resized or moved, 0 nets to route again
   [INFO DRT-0199]   Number of violations = 310.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0956] eco_round: wires of 48275 FIXED nets put back after the router, 2 cleared nets routed again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.156 ns, hold 0.022 ns
   [INFO FLW-0951] route_eco: round 2, 0 cells new, resized or moved, 0 nets to route again
   [INFO FLW-0956] eco_round: wires of 48270 FIXED nets put back after the router, 5 cleared nets routed again
   top (4 threads)
   [INFO FLW-0951] route_eco: round 1, 18 cells new, resized or moved, 36 nets to route again
   [ERROR GRT-0183] Net u_event_merge.queues\[2\].u_queue.entries\[13\].value\[30\]: heap underflow during 3D maze routing.

On the partition the repair found nothing to change at its 0.05 ns hold margin and the stage ran as an empty round; placement, antenna, electrical, parasitics, corners, slack, clocks, routing and LVS passed on the result (DRC was stopped unfinished to free the machine for the release build).
The 310 markers of the router's first iteration were spacing on Metal4 (96) and Metal5 (214) in its own reading of the FIXED wires.
Seven nets lost their wires between the router's runs without a round changing them (2, then 5) and were routed again; which nets they are was not looked into.
At the top the incremental global route of the first round stopped with FIXED nets in the design.

Version 4: FIXED for each router run only (flow/common/eco_round.tcl, commit 1945329)
-------------------------------------------------------------------------------------

The nets stay ROUTED through the repair and the global route, and are FIXED, copied and put back around each run of the router only.

.. code-block:: text

   top (4 threads)
   [INFO FLW-0951] route_eco: round 1, 18 cells new, resized or moved, 36 nets to route again
   [INFO FLW-0956] eco_round: wires of 18496 nets kept as FIXED through the router and put back
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.190 ns, hold 0.055 ns
   [INFO FLW-0951] route_eco: round 2, 9 cells new, resized or moved, 17 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.273 ns, hold 0.055 ns
   [INFO FLW-0951] route_eco: round 3, 5 cells new, resized or moved, 12 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.301 ns, hold 0.055 ns

Sign-off's checks of the top's ECO database:

.. code-block:: text

   PASS  placement, antenna, parasitics, electrical, slack, corners, clocks
   FAIL  routing      4 of 10 items passed, 213 s
           fail shorts: 12 shorts: VDD to net4531 on Via1 at 3993.120 1654.380 um, _05918_ to net4531 on Metal1 at 3994.570 1654.380 um, net3303 to net3364 on Metal2 at 2731.200 1642.620 um, net3750 to net724 on Metal2 at 2898.720 1642.095 um, _04429_ to net3938 on Metal2 at 3503.040 1657.740 um and 7 more
           fail rules/Metal_Spacing/Metal5: 3 ... clknet_1_0_0_clk_core_regs and net4544 at 3084.020 1642.880 um, ...
   FAIL  drc          3 of 6 items passed, 539 s
           fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2898.56, 1642.39), (3994.08, 1653.36), (4314.88, 1653.73)
           fail rule/M5.b: 1 ... at (3087.49, 1642.88)

(LVS was not run.) Every short pairs a net that the rounds routed again (net724, net5995, _04429_, net4544, net4073, net3303 and _05912_ have new wire lengths; net4544 went from 493 to 805 um) with a net whose wires were put back unchanged (net4531, net3750, net3938, net3364), all between y 1,639 and 1,658 um, below the north edge.
The likeliest cause, not proven: the router made room for the new wires by editing wires that it had been given as FIXED, and putting those back undid the room; the router's own markers on the FIXED wires (310 in the partition) also went to zero, which it could only do by editing them.

Version 5: only the nets read with losses FIXED and put back
------------------------------------------------------------

Only the nets that the router reads with losses, those at SRAM, partition and port pins and the clock nets, are FIXED, copied and put back around each run of the router; the router may move every other net to make room for a re-routed one (flow/common/eco_round.tcl; the runs used the same code with an earlier text of message FLW 956).

.. code-block:: text

   top (4 threads)
   [INFO FLW-0951] route_eco: round 1, 18 cells new, resized or moved, 36 nets to route again
   [INFO FLW-0956] eco_round: wires of 1306 nets kept as FIXED through the router and put back
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.189 ns, hold 0.055 ns
   [INFO FLW-0951] route_eco: round 2, 9 cells new, resized or moved, 17 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.274 ns, hold 0.055 ns
   [INFO FLW-0951] route_eco: round 3, 13 cells new, resized or moved, 27 nets to route again
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.317 ns, hold 0.055 ns

   PASS  placement, antenna, electrical, parasitics, slack, corners, clocks
   FAIL  routing      4 of 8 items passed
           fail shorts: 2 shorts: _05912_ to clknet_leaf_132_clk_core_regs on Metal2 at 3985.895 1657.352 um, net3097 to net5183 on Metal4 at 5745.120 1609.020 um
           fail rules/Metal_Spacing/Metal5: 6 ... clknet_1_0_0_clk_core_regs and net4544 at 3084.020 1642.880 um ...
   FAIL  drc          3 of 5 items passed
           fail rule/M5.b: 3 ... at (1932.28, 1619.36), (1944.10, 1619.36), (3087.49, 1642.88)
           fail rule/M5.e: 3 ... at the same places
   FAIL  lvs          9 of 10 items passed
           fail shorts: 2 shorts: _05912_ [_09529_/Y] with clknet_leaf_132_clk_core_regs [...$_DFFE_PP_/CLK], net3097 [fanout3098/X] with net5183 [u_shank3/cfg_req]

The shorts fell from 12 to 2, and each pairs a re-routed net with a net that was put back (a clock net, and the partition pin net of ``u_shank3/cfg_req``), as the cause above would have it.
On the partition the rounds changed no cell (hold +0.022 ns, setup +0.156 ns, as before the stage), but the router still ran, on nets that it moved itself, and sign-off's checks (DRC not run) found one short:

.. code-block:: text

   FAIL  routing      4 of 8 items passed
           fail shorts: 1 shorts: clknet_0_u_template_bank.template[4].entry_clk to net19219 on Metal4 at 1211.040 1345.470 um
   FAIL  lvs          10 of 11 items passed
           fail shorts: 1 shorts: clknet_0_u_template_bank.template[4].entry_clk [clkbuf_2_3_0_u_template_bank.template[4].entry_clk/A] with net19219 [place19220/X]

(placement, antenna, electrical, parasitics, corners, slack and clocks passed.)
``net19219`` is an ordinary net that no round changed: the router moved it against a double-width clock wire that it had read with losses.
Version 6: no router run without an open net, wires of unchanged nets put back (commit 8f2fe4b)
-----------------------------------------------------------------------------------------------

Two changes, from the partition's run above: the router is not run when no net is open, and a net that loses its wires in a repair although none of its cells changed gets the wires back that it had when the round's repair started (the partition's rounds that changed no cell each left two such nets, whose global route the repair had taken again).

.. code-block:: text

   partition (4 threads)
   [INFO FLW-0951] route_eco: round 1, 0 cells new, resized or moved, 0 nets to route again
   [INFO FLW-0958] eco_round: wires of 2 nets on unchanged cells put back
   [INFO FLW-0957] eco_round: no net to route, router not run
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.156 ns, hold 0.022 ns
   [INFO FLW-0951] route_eco: round 2, 0 cells new, resized or moved, 0 nets to route again
   [INFO FLW-0958] eco_round: wires of 2 nets on unchanged cells put back
   [INFO FLW-0957] eco_round: no net to route, router not run
   PASS  placement, antenna, parasitics, electrical, corners, slack, routing, clocks, lvs
   (DRC not run)

The finished ECO partition's DEF equals that of ``base`` byte for byte (``cmp``), nets and components included, so on the partition the stage runs as an empty round and leaves the routed database as it was, which passed every sign-off check in the fifth pass and the release.

.. code-block:: text

   top (4 threads)
   [INFO FLW-0951] route_eco: round 1, 18 cells new, resized or moved, 36 nets to route again
   [INFO FLW-0958] eco_round: wires of 4 nets on unchanged cells put back
   [INFO FLW-0956] eco_round: 36 nets routed, wires of 1306 SRAM, port and clock nets kept as FIXED through the router and put back
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.186 ns, hold 0.055 ns
   [INFO FLW-0951] route_eco: round 2, 20 cells new, resized or moved, 38 nets to route again
   [INFO FLW-0958] eco_round: wires of 17 nets on unchanged cells put back
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.274 ns, hold 0.055 ns
   [INFO FLW-0951] route_eco: round 3, 5 cells new, resized or moved, 12 nets to route again
   [INFO FLW-0958] eco_round: wires of 21 nets on unchanged cells put back
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.308 ns, hold 0.055 ns

.. code-block:: text

   PASS  placement, antenna, parasitics, electrical, slack, corners, clocks
   FAIL  routing      4 of 8 items passed, 328 s
           fail shorts: 2 shorts: _05912_ to clknet_leaf_132_clk_core_regs on Metal2 at 3985.895 1657.352 um, net3097 to net5183 on Metal4 at 5745.120 1609.020 um
           fail rules/Metal_Spacing/Metal5: 6 ... clknet_1_0_0_clk_core_regs and net4544 at 3084.020 1642.880 um ...
   FAIL  drc          3 of 5 items passed, 774 s
           fail rule/M5.b: 3 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (1932.28, 1619.36), (1944.10, 1619.36), (3087.49, 1642.88)
           fail rule/M5.e: 3 ... at the same places
   FAIL  lvs          9 of 10 items passed, 723 s
           fail shorts: 2 shorts: _05912_ [_09529_/Y] with clknet_leaf_132_clk_core_regs [...$_DFFE_PP_/CLK], net3097 [fanout3098/X] with net5183 [u_shank3/cfg_req]

The top's rounds change cells, so this version runs them as version 5 did, and the same two shorts and Metal5 spacing misses remain.

The row ``eco-round`` stays pending: a round that changes cells next to a clock or partition-pin net leaves shorts at the top, since the router, which reads those nets with losses, moves them to make room and putting them back undoes the room; neither a reading without losses nor a router that leaves FIXED wires alone is in reach of the flow's commands.
