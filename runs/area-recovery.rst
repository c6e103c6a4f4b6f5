Area recovery
=============

check-utilization-shank on the release 1.1 build read ``utilization: start 56.27% from 39218 cells (714471 um2) and 5 macros (649898 um2) in a core of 2424494 um2``, against 52% within 1%.
The outline is fixed, so the cells at the floorplan had to come down to at most 635,084 um2 (53%), about 610,800 um2 for 52%.
This record gives where the area was, what we changed and what each trial gave. The RTL changes are commits 1adacb0 and a4a0ce6, made after RTL freeze on the strength of that report.

Where the area was
------------------

``make area-shank`` (flow/scripts/area_by_unit.py) shares the area out by a hierarchical synthesis of the checkout and counts classes and flip-flops on the flat synthesis and the floorplan; its table for release 1.1 is runs/area-by-unit-1.1.rst.
At the floorplan, scan flip-flops took 423,127 um2 of the 714,471 (59%): 6,663 of them at 63.5 um2.
By unit, the template bank, the MAC array and the map read took a fifth each.

.. list-table::
   :header-rows: 1

   * - unit
     - share, release 1.1
     - flip-flops
     - what they hold
   * - ``u_mac_array``
     - 20.7%
     - 1,057
     - lane products and sums (648), lane results (288), weight word and copies (112)
   * - ``u_template_bank``
     - 20.3%
     - 1,748
     - 32 template entries of 52 bits (1,664), read port (52), write enables (32)
   * - ``u_map_read``
     - 19.9%
     - 1,080
     - three serial multipliers (333), the crossing and held lists, the candidate pipeline
   * - ``u_subtractor``, ``u_window``, ``u_config``, others
     - 39.1%
     - 2,786
     - 

The template entries alone were 105,700 um2 of scan flip-flops, written only by the host and read by the map read and the amplitude unit.
The lane products and sums are the scan's pipeline and had 0.85 to 0.93 ns of slack in the release build's final timing at the slow corner without the aging derate, so no stage of them could go.

What changed
------------

- Latch words (specification, Latch words): 2,111 latches (``sg13g2_dlhq_1``, 30.8 um2) in place of scan flip-flops in four stores, the template entries, the lane results, the event queue's release buffer and the offset -1 amplitudes, each behind a gate on the inverted clock so that it closes where the flip-flop sampled. About 68,900 um2.
- Paired map read (specification, Lanes and map): the map read's own second pair of serial multipliers (34,600 um2 as mapped and 216 scan flip-flops) is gone. With an entry in the crossing list, the map read pauses eight cycles after each template and scores both candidates on one pair, 512 cycles instead of 256. The round guard is then 15 slots.

The function does not change: every case's expected events are the same, and the five bench runs pass with the held bench, 61,889 block cycles in the workload (60,367 before), because the workload's crossing blocks now take paired map reads.

Before and after
----------------

Cells at the floorplan by class, release 1.1 build against the release 1.2 build (``make area-shank`` on each build's synthesis and floorplan, runs/area-by-unit-1.1.rst and runs/area-by-unit-1.2.rst).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1, cells
     - um2
     - release 1.2, cells
     - um2
   * - scan flip-flops
     - 6,663
     - 423,127
     - 4,441
     - 282,021
   * - flip-flops without scan (synchronizer first stages)
     - 8
     - 392
     - 8
     - 392
   * - latches
     - 0
     - 0
     - 2,111
     - 65,113
   * - clock gates
     - 36
     - 1,110
     - 41
     - 1,265
   * - xor and xnor
     - 2,860
     - 41,513
     - 2,648
     - 38,436
   * - multiplexers
     - 430
     - 7,802
     - 373
     - 6,770
   * - and, or, AOI and OAI
     - 24,274
     - 211,962
     - 22,805
     - 199,593
   * - inverters
     - 4,291
     - 23,803
     - 3,893
     - 21,649
   * - tie cells
     - 656
     - 4,761
     - 657
     - 4,768
   * - total
     - 39,218
     - 714,471
     - 36,977
     - 620,008

check-utilization-shank on the release 1.2 build's floorplan: ``utilization: start 52.38% from 36977 cells (620008 um2) and 5 macros (649898 um2) in a core of 2424494 um2``.
The inverters include the 37 in front of the latch words' gates.

Trials
------

Each trial was synthesized and placed with the partition's flow settings in a scratch build, and the placement was timed in ``aging`` at the slow corner with ideal clocks and the project's SDC (flow/shank_sorter/placed_timing.tcl). Utilization is check-utilization-shank's figure on the trial's floorplan.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - floorplan cells, um2
     - utilization
     - placed aging WNS
     - outcome
   * - release 1.1
     - 
     - 39,218, 714,471
     - 56.27%
     - +0.313 ns
     - 
   * - B
     - template entries as latches with reset (``sg13g2_dlhrq_1``) behind a latch open in the low phase; paired map read
     - 37,180, 630,907
     - 52.83%
     - not placed
     - the kit's Verilog model of a latch with reset holds Q at 0 under Verilator, since its delayed reset comes only from a timing check that Verilator ignores; the bench and the unit benches use that model
   * - C
     - latch words without reset on the inverted clock's gates, kit cells instantiated, in every store written seldom
     - 36,600, 612,610
     - 52.07%
     - not placed
     - the workload ran 102.8 s under Verilator with 2,289 kit latch models (9.3 s before), against the bench's 40 s for all runs
   * - D
     - C with the latch written in the RTL (the flow maps it to ``sg13g2_dlhq_1``)
     - 36,348, 609,834
     - 51.96%
     - -1.997 ns
     - the latch words of the crossing list, the latched ``THRESHOLD`` and the paired score miss by 1.7, 1.2 and 2.0 ns into the winner comparison and M[t], at half a cycle
   * - E
     - those three back to flip-flops
     - 36,996, 620,686
     - 52.41%
     - +0.077 ns
     - the paired score's multiplexer sits in front of the winner comparison
   * - F
     - the second candidate scored first in a pair, so the decision takes the square multiplier's own product
     - 36,782, 618,525
     - 52.32%
     - +0.157 ns
     - the multiplier's done selects the shared multiplier's operands
   * - G
     - operands selected by the pending flags
     - 36,830, 619,434
     - 52.35%
     - +0.358 ns
     - built; the worst path is the SRAM read into ``tmpl1_q``, as in release 1.1

In G the latch words keep 1.06 ns and more in ``aging`` at half a cycle (flow/shank_sorter/placed_timing.tcl): into ``u_amplitude.operand`` from the lane results +1.059 ns, into ``u_sequencer.fetch_channel`` from the template entries +1.209 ns, into ``u_event_queue.evt_data`` from the release buffer +2.090 ns, into ``u_map_read.minus_value`` +2.783 ns, and the gates' enables +1.474 ns or more.
The review of the changes before the whole build is rows A1 to A4 of the design review; A1 is trial D.

First whole build
-----------------

A clean clone of a4a0ce6 with build/ linked to an empty folder ran ``make signoff`` from 21:42. build-shank stopped after 27 minutes in the detailed-route stage:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -7.984 | -5684.2 | -438.2 | 130 | u_amplitude.operand\[23\]$_DFF_PN0_/D
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
   make[2]: *** [flow/flow.mk:46: final-shank] Error 2

The post-route repair found setup at -7.98 ns and the router crashed in pin access while it routed the repair's changes.
The cause is the clock tree: the builder follows a clock through clock gates but stops at an inverter, so it hung the 38 inverters in front of the latch words' gates on leaves like registers and left each gate's net unbuffered. The lane results' gate drove 288 latches with 9.09 ns of slew and a clock arrival of 9.45 ns at the latches (``cts`` stage, ``u_amplitude.operand[13]`` at -7.79 ns).
Naming the gate nets to the builder as roots of their own (``-clk_nets``) built them, but the builder then stopped following the clock through the ordinary gates too, and the latches arrived at 3.06 ns against 1.3 to 2.7 ns at the registers (-0.26 ns after repair, without the aging derate).
The clock hook now moves each inverter up its branch, drives each gate's net from a buffer beside the gate and splits it to a fanout of 8 (specification, Tree construction). Trials of the ``cts`` stage on the build's placement:

.. list-table::
   :header-rows: 1

   * - hook
     - registers (ns)
     - latches (ns)
     - setup after repair, ``func``
   * - inverters on leaves, gate nets named to the builder
     - 1.30 to 2.72
     - 3.06 at the results
     - -0.26 ns
   * - inverters 4 levels up, gate nets split
     - 1.54 to 3.06
     - 2.29 to 3.39
     - -0.94 ns
   * - inverters at the top of the tree, gate nets split
     - 1.60 to 2.79
     - 1.87 to 2.84
     - -0.35 ns
   * - as above, each gate's net driven by a buffer beside the gate
     - 1.60 to 2.79
     - 1.60 to 2.11
     - +0.04 ns
   * - as above, the buffers in front of the inverters beside the tree net's driver
     - 1.58 to 2.78
     - 1.59 to 2.10
     - +0.04 ns

The arrivals are late clock arrivals at the slow corner with placement parasitics after the stage's own repair (4_cts.odb), registers at the rising edge and latches at their closing edge.
The release 1.1 build's tree reached its registers at 1.89 to 2.16 ns at the same point.
With the latch words' branches on the tree, the branch balance of the clock hook added 114 buffers in front of clock gates, against 5 in release 1.1, and the registers behind the lane gate now arrive last (``u_mac_array.weight_word`` at 2.78 ns). The spread of 1.2 ns is far over the partition's skew share of 0.35 ns.
A last trial with the branch balance off (``CW_BALANCE_SKEW=10``) gives the latches at 1.12 to 1.60 ns, now early, and the registers again at 1.58 to 2.78 ns, with the registers behind the lane gate last. So the latest registers are not made late by the balance. The builder now puts only three clock gates on its macro tree (36 in release 1.1, when it followed the clock into every gate), and the lane gate's 977 registers come out about 0.6 ns later than in release 1.1; that is where the next trial should look.
Two more trials moved the lane and window gates up the tree as well (4 levels) and put buffers in front of the register tree's root while its registers arrived more than 0.24 ns before the latest sink:

.. list-table::
   :header-rows: 1

   * - hook
     - registers (ns)
     - latches (ns)
     - setup after repair, ``func``
   * - gates 4 levels up, inverters 8, 4 root buffers, 3 balance rounds
     - 2.01 to 2.43
     - 1.59 to 2.10
     - +0.04 ns
   * - gates 4 levels up, inverters 5, up to 6 root buffers and 6 balance rounds (the flow's settings since)
     - 2.19 to 2.48
     - 2.40 to 2.60
     - +0.04 ns

The last gives a spread of 0.41 ns and a latest arrival of 2.60 ns at this stage, against the partition's share of 0.35 ns and 2.3 ns; release 1.1's tree was at 1.89 to 2.16 ns at the same point and 1.96 / 0.263 ns routed.

Routed partition
----------------

A clean clone of d752a3b ran ``make build-shank`` alone (8 threads): the partition's flow to GDS and its three timing views, from 00:37 to about 01:26.
The first try of 0b0090a stopped in the clock pass (``clock_pass: clknet_1_0__leaf_clk_core was not routed``), because a leaf net of the builder's macro tree had lost its gates to the move up the tree; d752a3b removes tree buffers that the moves leave without a load.

.. code-block:: text

   [INFO FLW-1012] clock_repair: 38 latch word gates, 41 inverters and gates moved up to 5 and 4 levels, 4 emptied tree buffers removed, 8 buffers in front of them, 358 under the latch word gates
   [INFO GRT-0096] Final congestion report: ... Total 1361870 298252 21.90% 0 / 0 / 0
   [INFO FLW-1013] clock_route: 438 clock nets held as special wires off 1977 pins, 3978 patches and 12634 spacing obstructions, 1541 tree cells locked
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0987] route_eco: extracted slew misses 0, capacitance misses 0, setup 0.067 ns, hold 0.035 ns

The flow's last extraction gives setup +0.067 ns and hold +0.035 ns in ``aging`` (release 1.1: +0.179 and +0.021 ns), and global routing has no overflow at 21.9% usage (25.2%).
On the routed database with its SPEF at the slow corner, the clock reaches the registers at 1.948 to 2.201 ns and the latches at 2.113 to 2.295 ns in ``func``, and at 2.089 to 2.364 and 2.269 to 2.453 ns in ``aging``: a partition insertion of 2.295 / 2.453 ns and a spread of 0.347 / 0.364 ns against the budget of 2.3 / 0.35 ns (release 1.1: 1.960 / 2.098 ns and 0.263 / 0.280 ns). These are our own query's late arrivals from the clock port, without the port's driver that the clock tree check counts in, so that check would read a little more. Setup in that query is +0.688 ns (``func``) and +0.088 ns (``aging``).
The clock rule check on it passes: ``clock_rule: PASS, 438 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted, 0 shapes below double spacing on 0 of them``, smallest spacing 0.440 um on Metal4 and 0.420 um on Metal5.
check-utilization-shank: ``utilization: start 52.38% from 36977 cells (620008 um2) ... PASS``, final 57.57% for information.
``signoff run signoff/shank_sorter.toml -D variant=base -j 14`` (no ``--record``) on it, started at 01:28, passed every check it had finished by 02:04, 27 of them: lock, design, size, bench, structure (the latch words as listed), coverage, antenna, placement, equiv, grid, parasitics, electrical, crossings, slack (63 of 63 items, every mode and corner), corners, routing, lvs, exceptions, constrained, clocks, sdc, rtl, macros, power, gatesim (10 of 10, random starts and all ones), ir and mutants. drc was still running when the session ended, so the run has no verdict, and this record gives none of its figures.
No top was built on this partition.

Not done
--------

- The clock tree does not yet reach the latch words within the skew share. A structure that the builder balances by itself, such as a master latch open in the low phase on ``clk_core`` in front of positive latches behind ordinary gates, is flip-flop equivalent but keeps only the template entries: with the lane results, the release buffer and the offset -1 amplitudes back in flip-flops, the floorplan would come to about 636,100 um2, 53.05%.
- No whole build of release 1.2 has passed, so no sign-off figure of it exists. The routed partition above is not signed off, its clock insertion and spread in ``aging`` are 0.15 ns and 0.014 ns over the partition's budget, and its ``aging`` setup margin is 0.09 ns.

- The worst block of the plan at 8 lanes, with every map read paired, no longer fits in a block (signoff/pending, ``s2-paired-budget``).
- The duty cycle of ``clk_core`` is taken as 50%; the latch words' half-cycle paths are not timed at any other.

Outcome
-------

The whole build of release 1.2 (runs/release-1.2.rst) is one ``make signoff`` of 05944c8 in a clean clone, whose partition equals the partition-only build of d752a3b above (the same global-route wirelength, 2,874,852 um, and the same clock hook messages). With sign-off's own extraction, the own clock tree check reads the partition at 2.346 / 0.371 ns (``func``) and 2.506 / 0.388 ns (``aging``), with the port's driver; the row ``clock-skew-shank-share`` lists it. The partition signs off, and the top ends OPEN on its listed mutant row only.

Clock share trials after release 1.2
------------------------------------

Two trials of the clock hook on release 1.2's placement (the partition-only build of d752a3b, whose placement is the release build's), each from the tree stage, with flow/scripts/clock_arrivals.tcl after the tree stage (placement parasitics, slow corner, ``func``, no port driver; a comparison between databases read the same way, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - variant
     - settings against the configuration
     - buffers in front of gates
     - earliest / latest (ns)
     - spread (ns)
     - latest sink
   * - base (release 1.2)
     - as committed
     - 7
     - 2.042 / 2.422
     - 0.380
     - ``u_mac_array.lane[8].u_result``
   * - trialL6
     - ``CW_LATCH_CLOCK_LEVELS=6``
     - 72
     - 1.983 / 2.550
     - 0.567
     - ``u_template_bank.template[19].u_entry``
   * - trialL6b
     - ``CW_LATCH_CLOCK_LEVELS=6 CW_BALANCE_SKEW=0.15``
     - 164
     - 2.083 / 3.053
     - 0.971
     - ``u_template_bank.template[1].u_entry``

Both were stopped in detailed routing. Moving the inverters one level higher brings the latch words' branches early, and the gated-branch balance then delays a gate while its earliest sink is more than ``CW_BALANCE_SKEW`` before the clock's latest. A latch word's own tree under its gate spreads by more than that, so such a gate takes a buffer in every round, its latest sink moves later with it, and so does the latest against which the next round judges: the balance runs away, the more so at the smaller limit. Two more trials from the tree stage, each stopped after it:

- trialC1, ``CW_LATCH_CLOCK_LEVELS=6 CW_BALANCE_CAP=0.12``: the gated-branch balance judges every round against the first round's latest (2.282 ns) and gives no buffer to a gate whose own latest sink is within 0.12 ns of it (flow/common/clock_balance.tcl, off unless the variable is set). 23 buffers in front of gates and 5 at the register tree's root; clock_arrivals 1.983 / 2.372 ns, spread 0.389 ns (base 0.380), latest sink ``u_template_bank.template[21].u_entry``, placed setup +0.647 ns as in base. The runaway is gone and the latest comes 50 ps earlier, but the spread does not shrink: the free registers arrive 59 ps earlier with one root buffer fewer.
- trialC2, trialC1 with the register tree's root balanced again after the gates, against the free registers' earliest sink (a scratch edit of the hook, not kept): each root buffer moved the latest by as much as the free registers (``registers on no gate by 2.245 ns against 2.533 ns`` and so on, five buffers), because the latch words' inverters hang on the register tree below its root, so a root buffer delays both.

So the spread inside the partition lies between the free registers and the latch words under the same root, and neither the root buffers nor the gate buffers close it; the release build's figure (0.371 ns in ``func`` by the own check) stands, and the row ``clock-skew-shank-share`` stays. Delaying the early free registers at their leaves, or taking the latch words' inverters off the register tree onto a branch of their own nearer the root, is the next thing to try; neither was written.
