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
So the stage leaves the top with shorts, and it has not been shown clean at either level: the partition's empty round under this version is being checked (below), and a round that changes cells there meets the same cause.
The row ``eco-round`` stays pending.
