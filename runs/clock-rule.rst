Clock routing rule
==================

The requirements ask for every non-leaf clock net on Metal4 and Metal5 at double width and spacing, with lower layers only at pin access (specification, Clock routing).
The detailed router takes the global route's layer assignment only as a cost, and in run ``r4`` it joined nearby tree cells on Metal3: 626 shapes on 148 of 229 nets under the earlier 2 um reach, 770 on 159 nets under the point-wise 1.5 um reach of the specification.

Attempt 1: clock nets routed first
----------------------------------

Commit 10961a2 added a step before detailed routing at both levels (flow/common/clock_first.tcl of that commit, set as ``PRE_DETAIL_ROUTE_TCL``):

- every other signal net was taken off its pins with its guides, and Metal1 to Metal3 were blocked over the block except windows of 1.2 um around the pins of the non-leaf clock nets;
- the router connected the clock nets alone;
- the clock wires were marked FIXED and lost their guides, and the router was started again on all other nets around them.

Trials before the commit, on ``r5``'s global route, had measured the clock pass alone: 2.5 to 4 minutes, Metal1 0, Metal2 120 to 195 um, Metal3 460 to 610 um of clock wire against 41.3 mm on Metal4 and 46 mm on Metal5, and 37 of 268 nets still below Metal4 away from their pins, where no free Metal4 track for a double-width wire lay within a window and the router ran the stub out on Metal3 through the blockage.
Routing those nets again alone, with only their own windows open, gave the same stubs.

The first full build of the partition with the step (``make build-shank`` from a clean checkout of c75588c, variant ``base``, 8 threads) gave in its detailed-route log:

.. code-block:: text

   [INFO FLW-0994] clock_first: 60 of 479 clock nets below Metal4 away from their pins
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:08, memory = 3003.40 (MB).

The first iteration of the main route then stood at 10% for 28 more minutes at about 780% CPU, and we stopped it.
The same global route without the step reached the end of that iteration in about four minutes (15,977 markers, as usual for the first iteration).
The fixed clock wires take tracks next to the pins of nearby cells, and the router's search around them did not finish.
The step was taken out of the flow in the next commit, and the rule stays a listed miss at both levels (signoff/pending, ``clock-rule-shank`` and ``clock-rule-top``), with the figures of the runs of record.

Attempt 2: strays routed again after the full route, behind blockages
---------------------------------------------------------------------

The main route is left as it is, and only the non-leaf clock nets that it ran below Metal4 away from their pins are routed again: each loses its wires, every other net keeps its wires as FIXED without guides, and Metal1 to Metal3 are blocked except in windows of 1.2 um around the pins of the nets being routed (flow/scripts/clock_reroute.tcl, on the routed partition of the clean-checkout build, variant ``base``, read from disk, 8 threads).
The runs below were made with scratch drivers of the same steps. A driver, flow/scripts/clock_reroute_trial.tcl, and a target, ``make clock-trial-shank``, were written from them afterwards and were never run themselves; both were taken out after commit 6f1e956, which still has them with flow/scripts/clock_reroute.tcl.
The pass was to run inside the route stage, after the main route and before the post-route repair, so it was first tried in a router session that had already routed: the SRAM and port nets were routed again from disk first, as the ECO round does (1,396 nets, 347 s).

.. code-block:: text

   [INFO FLW-0990] clock_reroute: 315 of 479 clock nets below Metal4 away from their pins after the main route
   [INFO FLW-0991] clock_reroute: 315 clock nets routed again, 8892 blockages on Metal1 to Metal3, 47962 nets fixed
   [INFO DRT-0199]   Number of violations = 1443.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0992] clock_reroute: 262 of 479 clock nets below Metal4 away from their pins after the pass

(315 and not 277 nets before the pass, since the SRAM clock nets and the port net were among the nets routed again from disk.)
Of the 1,701 lower-layer shapes left on the 262 nets, 1,529 lie outside every window, on blocked area, and the router reported no short with them: a router that has already run in a session keeps its own copy of the design and takes cell and net changes from the database, but not blockages made after its first run.
The pass is therefore of no use inside the route stage.

The same pass in a router session of its own (the database written after the SRAM and port nets were routed, read again) did take the blockages, and counted them against everything already under them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1063729.
   Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing    12256  56541      0  18188      0    274      0    436
   Short            55110 809892      1 110173      3    235      6    263

These are the other nets' FIXED wires and the cells' pins under the blockages, which no rip-up can clear; after 17 iterations (about 50 minutes, on a machine shared with two other runs) 1,058,531 markers were left and the run was stopped.
The iteration limit given to the router for the pass (``-droute_end_iter 3``) was not kept.

Attempt 3: strays routed again with the router's layer range at Metal4 and Metal5
---------------------------------------------------------------------------------

Since a blockage over FIXED wires counts as a short, the third attempt uses no blockage: the same post-route pass, in a router session of its own straight on the routed partition read from disk (the FIXED SRAM and port nets read without DRT-1010), with the router's layer range set to Metal4-Metal5 for the pass, so that the clock nets may use only vias below Metal4, at their pins' access points.

.. code-block:: text

   [INFO FLW-0990] clock_reroute: 277 of 479 clock nets below Metal4 away from their pins after the main route
   [INFO FLW-0991] clock_reroute: 277 clock nets routed again, 0 blockages on Metal1 to Metal3, 48000 nets fixed
   [INFO DRT-0199]   Number of violations = 1997.
   [INFO DRT-0199]   Number of violations = 815.
   ...
   [INFO DRT-0199]   Number of violations = 553.   (iteration 10)
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing       10     11    160     87
   Short                4    148    124      9

The markers went 1,997, 815, 852, 688, 642, 628, 600, 576, 567, 566, 553 and 546 over twelve iterations (about 48 minutes, on a machine shared with two other runs), and the run was stopped.
They are the double-width wires on Metal4 and Metal5 against FIXED signal wires, and the via landings on Metal2 and Metal3 at the pins against FIXED wires beside them: with every other net fixed, the Metal4 and Metal5 tracks next to the clustered tree cells that the signal route took are not free for a wire of 0.40 um at 0.42 um spacing, and the router has no layer range for one net, so it cannot let the signal nets move while it keeps the clock nets above Metal3.

Result of attempts 1 to 3
-------------------------

The three attempts (clock nets first and fixed; strays after the route behind blockages; strays after the route on a Metal4-Metal5 layer range) all miss.
The router confines a net to layers only through blockages or a layer range that hold for every net at once, so a clock net can be kept above Metal3 only while the other nets stand still, and then either the clock nets (attempts 2 and 3) or the other nets (attempt 1) find no room.
The rows ``clock-rule-shank`` and ``clock-rule-top`` stay pending with the figures of the clean-checkout build, which are the best made: 1,404 lower-layer shapes on 277 of 479 non-leaf nets in the partition and 471 on 91 of 235 at the top.
Not tried: space kept free for the tree on Metal4 and Metal5 (placement padding at the tree cells, or routing blockages on Metal4 and Metal5 for the signal route along the tree's global route), which needs a new placement and route of both levels.

Cause by class
--------------

``make clock-classes-shank`` and ``make clock-classes-top`` (flow/scripts/clock_stray_classes.tcl) read the stray list of the clock rule check with the routed and the globally routed database, and sort every stray shape by the net's place in the tree, the two pins of the net nearest to it, their gcells, the net's global-route guides and the Metal4 tracks over the pins in the final layout.
They were run on the release 1.0 build (commit 6f1e956, variant ``base`` of both levels), in 18 s and 6 s.

.. list-table:: Partition, 1,404 stray shapes on 277 of 479 non-leaf nets
   :header-rows: 1

   * - class
     - shapes
     - nets (stray / all)
     - access jog / link of two pins / dip
     - inside own guide
     - free Metal4 run over the nearest pin
   * - cluster level (nets into cluster buffers)
     - 847
     - 165 / 263
     - 60% / 32% / 8%
     - 70%
     - 81%
   * - root and trunk
     - 335
     - 78 / 172
     - 48% / 45% / 7%
     - 80%
     - 57%
   * - fanout split
     - 121
     - 14 / 15
     - 49% / 51% / 0%
     - 79%
     - 96%
   * - clock-gate inputs
     - 66
     - 12 / 15
     - 50% / 50% / 0%
     - 85%
     - 48%
   * - total
     - 1,404
     - 277 / 479
     - 54% / 39% / 7%
     - 74%
     - 75%

Branch balance (22 shapes on all 5 nets), the SRAM leaves (11 on 2 of 5) and the port net (2) make up the rest.
At the top (471 shapes on 91 of 235 nets) the cluster level has 206 shapes, the north-strip register tree 175, the buffers beside distant loads 29 (each a Metal2 or Metal3 link from the buffer to the load beside it), the partition-pin nets 26 (links from the buffer to the antenna diode and the partition pin, where the partition's obstruction takes Metal4), the fanout split 20 and the trunk to the partitions 13; 65% are links of two pins, mostly 3 to 20 um apart in adjacent gcells, and a free Metal4 run stood over 90% of the nearest pins.

The global route gave no stray net a lower-layer guide away from its pins' gcells, except two ``clk_core`` far-buffer nets at the top.
Every pin's gcell (7.2 um) carries guides from Metal1 to Metal4, and three quarters of the strays lie inside them; no two nearest pins were less than 3 um apart.
So the router did not run out of Metal4: it finished access jogs on Metal3 and Metal2 a median 3.4 um from the pin, and linked tree cells in neighbouring gcells below Metal4, because inside the guides that is cheaper than two via stacks.
Where no free Metal4 run stood over a pin (25% in the partition), signal wires (42%), other clock nets (33%) and supply vias (26%) took it, mostly at clock gates and the trunk's buffers, which abut other tree cells.
A tree that the router is free to route below Metal4 will be routed there, whatever its placement; the structure has to take that choice away from it.

Attempt 4: clock nets first, in a session of their own, and held
-----------------------------------------------------------------

Attempts 1 to 3 tried to keep the router off the lower layers around a signal route that shared its session.
The cause by class says that the choice of layer is the router's, so attempt 4 takes the choice away: the non-leaf nets are routed first, alone, with the router's layer range at Metal4 and Metal5, and are then held as fixed shapes while every other net is routed (specification, Clock routing).
Each step was first tried on release 1.0's partition after its global route (``5_1_grt.odb`` of the release build, 8 threads, scratch drivers):

.. list-table::
   :header-rows: 1

   * - trial
     - what was run
     - result
   * - clock pass
     - every other net off its pins, layer range Metal4-Metal5, ``detailed_route`` in a fresh session
     - 0 violations after 3 iterations (1,037, 22, 20, 0) in 66 s; clock rule check: PASS, 0 strays on 479 nets (Metal4 55.2 mm, Metal5 63.5 mm, no Metal2 or Metal3 wire)
   * - pass after pin access
     - the same pass after ``pin_access`` in the same session, as the global-route stage would run it
     - FAIL, 1,027 strays on 237 nets: the router kept the full layer range of its first run
   * - main route in the pass's session
     - other nets back on their pins, layer range Metal1-Metal5, clock nets FIXED without guides (and, in a second trial, ROUTED with guides)
     - the first iteration stood at 10% (1:03 and 0:41 into it) for minutes, as attempt 1 did; both stopped
   * - main route, fresh session, clock nets special
     - the pass's wires as special wires, ``detailed_route`` from the pass's database
     - first iteration 4:04 at 6 threads, 14,314 markers (release 1.0: 3:59 at 8 threads, 15,977); the router then crashed writing pin access points (signal 11 in ``dbITerm::setAccessPoint``)
   * - as above, clock nets also off their pins
     - the held nets taken off their pins for the router's run
     - first iteration 4:12 at 7 threads, 14,346 markers; the router finished and wrote the design; clock rule check on it: PASS, 0 strays

The stage's hooks (flow/common/clock_route.tcl before the detailed route, clock_pass.tcl as its separate session, wire_transfer.tcl to carry the wires over exactly, and the release at the end of route_eco.tcl) were then run on the same global route of both levels.
On the partition the pass put one diode on ``clknet_1_1__leaf_clk_core``, whose route broke the antenna rule (review row C1), and after the release the clock nets had no antenna violation and passed the clock rule check.
At the top the first run of the hooks stopped in the first post-route repair round with DRT-0222 (``Pin clk_core is not visited by any guide``): the round's global route had given the held port nets guides, so the router tried to route them again. Taking the port pins off as well crashed the router as it read a port without a net (``TopLayerBTermHandler``), so the hooks instead clear any guide of a held net before each router run (review row C4).

The first release build with the hooks (a clean clone of commit efa72a0) routed the partition with no stray, and its sign-off then failed routing and LVS:

.. code-block:: text

   FAIL  routing      4 of 10 items passed, 480 s
           fail rules/Metal_Spacing/Metal2: 83 ... _00806_ and u_template_bank.template[1].entry_clk at 1206.240 1301.765 um, ...
           fail rules/Metal_Spacing/Metal4: 11 ...
           fail rules/Short/Metal3: 10 ...
           fail shorts: 11 shorts: clknet_leaf_5_clk_core to net15086 on Metal2 at 1247.520 1290.320 um, ...
   FAIL  lvs          10 of 11 items passed, 566 s

Every marker paired a held clock net with a signal net, and 90 of the 95 spacing markers were on signal nets that the main route had routed, not a repair round.
At the first marker the clock net's Metal2 patch under its via stack (1206.14, 1301.85 to 1206.34, 1302.42) stood 0.17 um from the signal's wire: the hold had made special shapes of the wire's segments and vias but not of its 5,495 patches (2,177 on Metal2, 2,177 on Metal3, 866 on Metal4 and 275 on Metal5), which the path iterator passes by, so the router never saw them.
The hold now makes special shapes of the patches too, and lines those on Metal4 and Metal5 with spacing obstructions (19,745 special shapes and 13,943 obstructions in the partition, against 14,250 and 12,802), and the build was started again from a clean clone.

The second release build (a clean clone of commit 0578166) stopped in the partition's first post-route repair round:

.. code-block:: text

   [WARNING DPL-0010] Blocked layers check failed (1685).
   [ERROR DPL-0033] detailed placement checks failed.

The placer's check counts a special shape below Metal4 over a cell as a blocked layer, and the patches held as special boxes stood on the Metal2 and Metal3 pads over every tree cell's pins (a scratch session on the hold counted 1,171 such cells, none once the lower patches were taken off).
The patches below Metal4 are now held as routing obstructions (4,354 in the partition), which the router takes as fixed shapes and the placer's check passes by; those on Metal4 and Metal5 stay special boxes (commit 26c31f3).
The hooks were then tried again on the partition's global route of that build rather than in a third clean-clone build, which could not finish with the release steps in the time left: the detailed-route stage and everything after it (variant ``base``, 8 threads), its timing views, and a top built on those views from synthesis.

Trial of the present flow at both levels
----------------------------------------

The partition's detailed-route stage and everything after it ran with the hooks of commit 26c31f3 on the global route of the second release build, which the hooks do not change (3,287,844 um, no overflow, as in release 1.0); the top was then built from synthesis on that partition's views, and both levels were judged by ``signoff run`` (12 and 8 threads, without ``--record``) and the own timing checks:

.. code-block:: text

   [INFO FLW-1006] clock_pass: 1 diodes on the clock nets after 1 antenna repairs
   [INFO FLW-1013] clock_route: 479 clock nets held as special wires off 2162 pins, 4354 patches and 13943 spacing obstructions, 1685 tree cells locked
   [INFO DRT-0199]   Number of violations = 14455.        (first iteration of the main route, 2:59)
   [INFO FLW-1014] clock_route: 479 clock nets released as routed nets
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.179 ns, hold 0.021 ns
   clock_rule: PASS, 479 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted
   SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - trial
   * - partition clock rule (own check)
     - 1,404 shapes on 277 of 479 nets
     - 0 on 479
   * - partition non-leaf wire, Metal2 / Metal3 / Metal4 / Metal5
     - 1.2 / 2.6 / 53.3 / 61.6 mm
     - 0 / 0 / 55.2 / 63.5 mm
   * - partition setup ``aging`` slow / hold ``aging`` fast
     - +0.156 / +0.022 ns
     - +0.179 / +0.021 ns
   * - partition insertion / skew, slow, ``func`` and ``aging`` (own check)
     - 1.958 / 0.257, 2.096 / 0.273 ns
     - 1.960 / 0.263, 2.098 / 0.280 ns
   * - partition clock transition, slow / typical / fast (own check)
     - 0.217 / 0.181 / 0.162 ns
     - 0.219 / 0.183 / 0.163 ns
   * - partition DRC with the kit's extra rules, routing, LVS
     - pass (fifth pass)
     - pass (DRC 0 markers, 2,544 s)
   * - partition route stage
     - 45 min
     - 29 min
   * - top clock rule (own check)
     - 471 shapes on 91 of 235 nets
     - 4 on 4 of 232
   * - top setup ``aging`` slow / hold (sign-off)
     - +0.212 / +0.055 ns
     - +0.271 / +0.051 ns
   * - top flat ``clk_core`` insertion / skew, slow, ``func`` and ``aging`` (own check)
     - 3.345 / 0.403, 3.580 / 0.421 ns
     - 3.354 / 0.424, 3.590 / 0.444 ns

.. image:: ../doc/images/shank_sorter_clock_trial.png

The partition's layout of the trial, with the clock nets drawn.

The top's sign-off of the trial is not a verdict on its layout: the partition's passing run stood in another folder when the top's run started, so the check ``levels`` found no run that judged the partition's GDS, and the checks that rest on it failed with it.

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 482 s
           error inside/shank_sorter: nothing shows that this macro is clean: ... sign that off first
   FAIL  drc          3 of 4 items passed, 3678 s
           fail rule/metal1_pin_Offgrid: 18432 ... at (5798.36, 1414.74) in clearwing_sorter, ...
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 28.5, recorded as 207.35 (within 4.15)
   SIGNOFF FAIL clearwing_sorter (not signed off): 27 passed; failed: drc, lvs, levels, record

Every DRC marker lies inside a partition, which a top run with its partitions' runs in place checks as a black box, and the power leaves out the partitions for the same reason; routing, antenna, parasitics, slack, electrical and the 23 other checks passed.
The top's routing and LVS with the structure are therefore still to be judged in the release build.

The top's four strays are the entries into the partitions' ``clk_core`` pins, one at each partition (class ``partition pin`` of ``make clock-classes-top``):

.. code-block:: text

   clknet_1_0_3_clk_core_far6412      Metal4 segment 0.20 um wide   1.99 um at (1298.78, 1583.61)   reach 1.78 um
   clknet_1_0_3_clk_core_far6413      Metal4 segment 0.20 um wide   1.46 um at (2967.26, 1584.14)   reach 1.78 um

The router reaches the 0.40 um Metal4 pin on its own layer with a single-width wire and starts the double-width one 1.78 um out of the north edge; at the south edge (``clk_smp``) the same entry ends 1.36 um out and passes.
No tree cell can stand within reach, since the row that touches a partition is cut and the first row starts 3.78 um off the edge.
Three changes were tried on the top in scratch sessions, each judged by the clock pass alone, and none helped: a ``clk_core`` pin 1.24 um wide in the partition's view and the view's Metal4 obstruction cut back 1.5 um around the pin and 3 um into the partition left the entry at 1.78 um, so the cause is the router's access to a macro pin rather than the view's obstruction; a short row over each pin for the pin's antenna diode stopped the power grid (PDN-0179, unable to repair the channels).
A Metal5 shape on the same pin, with the view's Metal4 and Metal5 obstructions cut back around it, did not bring a via entry either: the router kept the single-width Metal4 entries, now 1.78 to 2.20 um out.
Not tried: a row at the partition edge with rails of its own, so that a tree cell's pin can stand within reach of the entry.

Partition-pin entries at the rule's width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The narrow entries are the router's taper: near each pin that it reaches it narrows a wire of the rule to the layer's own width.
In the clock pass's wire of ``clknet_1_0_3_clk_core_far6412`` the entry is a path without the rule from (1298.88, 1583.61), inside the pin (1298.68 to 1299.08, 1583.02 to 1583.82), to (1298.88, 1585.50), where the path of the rule begins; at the two partitions whose pins lie off the top's Metal4 tracks, the narrow part is the entry, a wrong-way Metal4 jog to the wide wire's track and a short run along it.
The clock pass now gives each narrow Metal4 or Metal5 path that starts or ends on a partition's pin, and each narrow path joined to such a path in turn, the rule's width before it writes its wires out (flow/common/wide_entries.tcl, at the top only, ``CW_CLOCK_WIDE_ENTRIES``).

Trial on the trial top (the same scratch copy, the detailed-route stage from its global route, 7 threads, 29 min):

.. code-block:: text

   [INFO FLW-1007] clock_pass: 12 narrow paths at partition pins given the rule's width
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.271 ns, hold 0.051 ns
   clock_rule: PASS, 232 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted

The 12 paths are the four ``clk_core`` entries (one path each at the two on-track pins, three at the two off-track ones) and the four ``clk_smp`` entries at the south edge, which had passed narrow.
The route stage ended with no routing marker, and its repair figures equal those of the trial before the change.
Before the route, a scratch session widened the same paths in the trial top's routed database and found no Metal4 shape of another net within 0.42 um of them, and the clock rule check on that database passed with 0 shapes.
The top's DRC and LVS with the wide entries are judged by the release build's sign-off.

The first version widened every path of the entry, inside the partition's outline too.
In the release 1.1 build (clean clone of 2764b0a, the top built after a fast-forward to 7e5dd8f, see the release record) the top's clock rule check passed with 0 shapes, but its sign-off failed the routing check on the wide entries:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 283 s
           fail rules/Metal_Spacing/Metal4: 2 in .../routing/violations.txt: clknet_1_0_3_clk_core_far6413 and inst:u_shank1 at 2966.927 1583.930 um, clknet_1_1_3_clk_core_far6411 and inst:u_shank3 at 6301.968 1583.930 um
           fail rules/Short/Metal4: 7 in .../routing/violations.txt: clknet_1_0_3_clk_core_far6413 and inst:u_shank1 at 2966.648 1583.610 um, clknet_1_0_3_clk_smp_far6416 and inst:u_shank0 at 1238.648 53.130 um, clknet_1_0_3_clk_smp_far6416 and inst:u_shank0 at 1238.688 53.130 um and 4 more

The partition's view covers all of its Metal4 with one obstruction (5.615 to 1,617.600 um by the full height) and leaves only the pins.
Where the router's entry is not centred on the pin (``clk_core`` of ``u_shank1``: pin 2966.200 to 2966.600 um, entry at 2966.495 um), the wide path ran 0.095 um into the obstruction beside the pin, and the widened wrong-way jog at 1584.24 um came 0.22 um from the outline, which the routing check's spacing to the wide obstruction does not allow; the narrow jog, 0.32 um away, had passed.
The scratch test before it had measured spacing only to the top's own shapes.

The second version widens only where the wide wire's centre line lies more than 0.62 um (the rule's Metal4 spacing, 0.42 um, and half its width) from the partition's outline, sampled every 5 nm along each segment; the wide piece starts there without extension and the rest of the entry stays as the router drew it.
Applied in a scratch session to the trial top's clock pass wires, loaded into the release build's routed top: 8 wide pieces (one on each ``clk_core`` and ``clk_smp`` entry, from 1584.445 um up at the north edge and up to 52.295 um at the south), the clock rule check passed with 0 shapes, and the router's checker in 12 um boxes around the eight entries gave the same markers as on the release build's own database (3 same-net Metal4 spacing markers at two ``clk_smp`` jogs at 51.04 to 51.44 um, in the router's own wires, which the sign-off's routing check did not report).
That checker did not report the shorts with the partitions that the sign-off found either, so only the sign-off of a new build judges the second version.

Release build
~~~~~~~~~~~~~

In the release 1.1 build the second version's top (commit b0276ea) passed the clock rule check with 0 shapes and the routing check's shorts and spacing with the partitions were gone, but the routing check and the DRC found a notch of 0.105 um at the two off-track entries, between the narrow wrong-way jog's upper edge (1584.34 um) and the wide piece's overhang, which began at 1584.445 um:

.. code-block:: text

   fail rules/Metal_Spacing/Metal4: 2 in .../routing/violations.txt: clknet_1_0_3_clk_core_far6413 at 2967.310 1584.392 um, clknet_1_1_3_clk_core_far6411 at 6302.350 1584.392 um
   fail rule/M4.b: 2 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (2967.12, 1584.39) in clearwing_sorter, (6302.16, 1584.39) in clearwing_sorter

The third version (commit b785510) keeps each narrow part of a segment at least the layer's spacing and half the narrow width (0.31 um) long, so the wide piece at those two entries starts at 1584.55 um.
Its top, the detailed-route stage and after again on the same global route, passed the clock rule check with 0 shapes on 232 non-leaf nets and signed off with 30 checks, routing, DRC and LVS among them (run record Release 1.1).
Each version was judged by the sign-off of a whole top, since the router's checker in a scratch session did not show the shorts with the partitions' obstruction.

Spacing of the rule
-------------------

Requirement 7 asks for double spacing as well as double width, and sign-off's routing check holds a net with a non-default rule only to the LEF's spacing.
The clock rule check (checks/clock_rule.tcl, commit 1da8e85) now measures it: every non-leaf shape on Metal4 and Metal5 (segments, via metal and patches) outside its net's pin access is held to twice the layer's spacing in the technology LEF, 0.42 um, against every other net's wires, vias and patches, special wires, cell and macro pins and obstructions, ports and fill on that layer. Routing blockages are not metal and are left out.
On the release 1.1 databases, with the check's own run:

.. code-block:: text

   partition
   clock_rule: spacing Metal4, 8604 non-leaf shapes against 59883 others, 0 shapes on 0 nets below 0.42 um outside pin access, smallest 0.440 um; 0 shapes below it only at pin access, smallest none
   clock_rule: spacing Metal5, 5339 non-leaf shapes against 36837 others, 0 shapes on 0 nets below 0.42 um outside pin access, smallest 0.420 um; 0 shapes below it only at pin access, smallest none
   clock_rule: PASS, 479 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted, 0 shapes below double spacing on 0 of them
   top
   clock_rule: spacing Metal4, 2795 non-leaf shapes against 43292 others, 0 shapes on 0 nets below 0.42 um outside pin access, smallest 0.440 um; 12 shapes below it only at pin access, smallest 0.000 um
   clock_rule: spacing Metal5, 2245 non-leaf shapes against 34964 others, 0 shapes on 0 nets below 0.42 um outside pin access, smallest 0.440 um; 0 shapes below it only at pin access, smallest none
   clock_rule: PASS, 232 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted, 0 shapes below double spacing on 0 of them

The smallest distances are between two clock nets. The 12 shapes at pin access at the top are the 0.2 um Metal4 entries onto the partitions' ``clk_core`` and ``clk_smp`` pins, inside the partition abstract's Metal4 obstruction, which covers the whole outline.
The failing input gains a neighbour wire 0.30 um from a wide clock segment, and the check then reports ``MISS: 3 shapes on 3 non-leaf nets below double spacing outside pin access`` in the partition and 1 at the top, and exits 1.
The release 1.2 build has no figure yet, since it has not been routed.
