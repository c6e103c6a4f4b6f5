Release 1.2
===========

Release 1.2 is commit ef8af8b, whose design files (RTL, constraints, flow, hooks and sign-off configuration) are those of 05944c8, the commit that was built: the two commits between them add runs/signoff.csv from the build's record runs, a row of signoff/pending and a sentence of the specification.
It recovers the partition's area on the outline fixed at RTL freeze, as check-utilization-shank's report of release 1.1 asked (56.27% against 52%): latch words for the template parameters, the lane results, the event queue's release buffer and the offset -1 amplitudes, and one multiplier pair for both candidates of the map read (specification, Latch words and Lanes and map; run record Area recovery).
The function, ``LANES`` = 8 and the testbench are unchanged: the bench is the held one, and every case's expected events are the same files.

Verdicts: the partition ends in ``SIGNOFF PASS`` with ``--record`` and under ``--release``. The top ends in ``SIGNOFF OPEN`` with ``--record`` and in ``SIGNOFF FAIL`` under ``--release``, on one check only, ``mutants`` (25 of 30 caught, 83.3% against the bar of 85%), which is the listed row ``clearwing_sorter:mutants:all``: the held bench cannot show survivor 22, and the job that made this release keeps the bench as it is. The top is therefore not signed off in release 1.2; release 1.1 (357fcbe) stays the last release in which both levels are.

Build
-----

One ``make signoff`` in a clean clone of 05944c8, build/ linked to an empty folder under /var/cache, started at 02:29 UTC on 2026-12-27 and not interrupted: 8 threads for each flow run, 7 for the partition's sign-off and 8 for the top's (the schedule of the Makefile's FULL SIGN-OFF section).

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - result
     - time
   * - build-shank (synthesis to GDS and three timing views)
     - 8
     - passed
     - 40 min
   * - build-top, beside signoff-shank
     - 8
     - passed
     - 34 min
   * - signoff-shank (``--record``)
     - 7
     - ``SIGNOFF PASS shank_sorter: 29 passed``
     - 58 min (DRC with the kit's extra rules 3,483 s)
   * - signoff-top (``--record``)
     - 8
     - ``SIGNOFF OPEN clearwing_sorter (not signed off): 29 passed; open: mutants``
     - 17 min
   * - own checks and their failing inputs
     - 1 to 7
     - 15 passed: 8 checks, and 7 runs on failing inputs, each of which failed as it must
     - under 4 min each; the top's flat timing and clock checks 21 min

``make signoff`` counts a step as passed when its command returns 0, and ``signoff run`` returns 0 for OPEN, so its summary shows signoff-top as passed; the verdict is OPEN, as above. The summary line: ``signoff: 19 passed, 0 listed misses (signoff/pending), 0 failed in 136 min``. The Makefile now counts a step whose log says ``SIGNOFF OPEN`` as a listed miss, after this build.

Area and utilization
--------------------

check-utilization-shank on the build's floorplan: ``utilization: PASS, start 52.38% within 52 +/- 1%`` (36,977 cells, 620,008 um2, and 5 macros of 649,898 um2 in a core of 2,424,494 um2); at the end of the flow 57.57% (45,043 cells, 745,769 um2), for information. Release 1.1: 56.27% from 39,218 cells and 714,471 um2.

The partition's standard cells at the floorplan by class, from ``make area-shank`` (runs/area-by-unit-1.1.rst on release 1.1's RTL and runs/area-by-unit-1.2.rst on a4a0ce6, whose RTL 05944c8 keeps):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 cells
     - release 1.1 (um2)
     - release 1.2 cells
     - release 1.2 (um2)
   * - scan flip-flops
     - 6,663
     - 423,127
     - 4,441
     - 282,021
   * - flip-flops without scan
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
   * - standard cells
     - 39,218
     - 714,471
     - 36,977
     - 620,008

Logic cells at synthesis, buffers and ties aside: 38,562 in release 1.1, 36,320 in release 1.2 (sign-off's ``logic_cells``).

Clock routing rule
------------------

.. list-table::
   :header-rows: 1

   * - level
     - width and layer
     - spacing, Metal4 / Metal5, outside pin access
   * - partition
     - ``clock_rule: PASS, 438 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted, 0 shapes below double spacing on 0 of them``
     - 7,909 / 4,725 non-leaf shapes, 0 below 0.42 um, smallest 0.440 / 0.420 um (4 Metal4 shapes at pin access, smallest 0.302 um)
   * - top
     - ``clock_rule: PASS, 237 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted, 0 shapes below double spacing on 0 of them``
     - 2,869 / 2,453 non-leaf shapes, 0 below 0.42 um, smallest 0.440 / 0.440 um (10 Metal4 shapes at pin access)

Release 1.1, measured on its databases with the same check: partition smallest 0.440 / 0.420 um, top 0.440 um (run record Clock routing rule, Spacing of the rule). Both levels' checks also failed on their failing inputs, as they must.

Sign-off
--------

.. code-block:: text

   partition, --record (05944c8)
   PASS  slack        63 of 63 items passed, 236 s
   PASS  routing      6 of 6 items passed, 881 s
   PASS  lvs          11 of 11 items passed, 1002 s
   PASS  gatesim      10 of 10 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 2451 s
   PASS  drc          3 of 3 items passed, 3483 s
           note: density was not checked
   SIGNOFF PASS shank_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   top, --record (05944c8)
   PASS  lvs          10 of 10 items passed, 549 s
   PASS  drc          3 of 3 items passed, 566 s
   OPEN  mutants      1 of 2 items passed, 1010 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN clearwing_sorter (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   partition, --release (ef8af8b)
   PASS  slack        63 of 63 items passed, 146 s
   PASS  lvs          11 of 11 items passed, 532 s
   PASS  drc          3 of 3 items passed, 763 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   top, --release (ef8af8b)
   PASS  slack        57 of 57 items passed, 87 s
   PASS  lvs          10 of 10 items passed, 589 s
           note: black boxes, not checked inside: shank_sorter (passed in .../signoff-release/shank_sorter/report.json)
   PASS  drc          3 of 3 items passed, 626 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  mutants      1 of 2 items passed, 860 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL clearwing_sorter (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Under ``--release`` nothing may be open, so the top's listed mutant row, OPEN in the record run, is a FAIL there. Every other check of the top passes under ``--release``, and every recorded figure of both levels lies within its tolerance of runs/signoff.csv (record 19 of 19 and 20 of 20).
The partition's record run ran the kit's extra DRC rules (the ``--release`` run does not, on a design of over 10,000 cells); the top's DRC and LVS take the partitions as black boxes after their own run passed.

The top's mutant survivors: 2, 15, 19 and 25 as in release 1.1, and 22, which inverts ``u_shank2.u_template_bank.write_enable[31]`` at its latch word gate (signoff/pending, ``clearwing_sorter:mutants:all``). The control set caught 18 of 20 (90%). The partition's draw caught 26 of 30 (86.7%, control 15 of 20, 75%).

Recorded figures against release 1.1
------------------------------------

runs/signoff.csv of this build against release 1.1's (357fcbe). Every other recorded figure (spikes a block, lanes, core and die area, period, exceptions, max delays; the top's cells at synthesis and endpoints) is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - workload block cycles
     - 60,367
     - 61,889
     - 60,367
     - 61,889
   * - event latency (ns)
     - 2,111,528
     - 2,124,409
     - 2,111,528
     - 2,124,409
   * - cells at synthesis (sign-off's ``synth_cells``, buffers included)
     - 48,445
     - 45,544
     - 12,215
     - 12,215
   * - setup slack, ``aging`` slow (ns)
     - +0.179049
     - +0.067367
     - +0.281116
     - +0.185178
   * - hold slack, ``aging`` fast (ns)
     - +0.020872
     - +0.035324
     - +0.046983
     - +0.051765
   * - power (mW)
     - 44.6562
     - 41.0711
     - 207.121
     - 192.969
   * - cell area (um2)
     - 856,814
     - 746,069
     - 339,110
     - 339,422
   * - signal wire (um)
     - 2,396,350
     - 2,081,710
     - 1,692,160
     - 1,697,530
   * - timed endpoints
     - 62,228
     - 48,575
     - 17,957
     - 17,957

Setup in ``func`` at the slow corner: partition +0.637 to +0.669 ns, top +0.867 to +0.812 ns (the runs' reports).
The partition's setup in ``aging`` fell by 0.112 ns. Its worst paths are the template SRAMs' read paths, from ``u_tmpl0.u_mem`` and ``u_tmpl1.u_mem`` (A_DOUT, 7.30 ns after A_CLK in ``aging``) to the registers beside them (``tmpl0_q``, ``tmpl1_q``; +0.067 to +0.144 ns for the worst eight), the paths that the specification names as binding (SRAM read path). Both ends hang on the register tree, behind the six delay buffers that the clock hook put at its root (sign-off's setup report); why the slack moved by 0.112 ns against release 1.1 was not traced.

Own checks
----------

Run by ``make signoff`` on the netlists and parasitics of the record runs; each also ran on its failing input and failed there.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - scan flush
     - PASS, 4 chains (1,420, 1,420, 1,420 and 181 cycles)
     - PASS, 18 chains, 6,034 shift cycles
   * - four-state simulation
     - PASS (RTL of both levels)
     - 
   * - starting utilization
     - PASS, 52.38%
     - 
   * - clock routing rule
     - PASS, 0 shapes on 438 non-leaf nets
     - PASS, 0 shapes on 237 non-leaf nets
   * - ``clk_core`` insertion / skew, slow, ``func`` and ``aging``
     - PASS (limits 5.1 / 0.6 ns), 2.346 / 0.371 and 2.506 / 0.388 ns; over the partition's budget of 2.3 / 0.35 ns, listed
     - PASS, flat, 3.769 / 0.439 and 4.032 / 0.463 ns
   * - clock transition, slow / typical / fast
     - PASS, 0.283 / 0.246 / 0.223 ns
     - PASS, flat, 0.283 / 0.246 / 0.223 ns
   * - flat timing, every mode and corner
     - PASS, ``aging`` slow setup +0.067 ns, ``aging`` fast hold +0.035 ns
     - PASS, ``aging`` slow setup +0.067 ns inside the partitions; hold +0.022 ns (``func`` and ``shift``, fast) and +0.023 ns (``aging``, fast) at the top's event port ``evt_data[31]``, limit +0.010 ns

Against release 1.1: partition insertion and skew 1.960 / 0.263 and 2.098 / 0.280 ns, clock transition 0.219 / 0.183 / 0.163 ns; flat ``clk_core`` insertion and skew 3.356 / 0.427 and 3.592 / 0.446 ns.
The latch words' branches are the latest sinks at both levels (template 28's word, 2.346 ns in the partition in ``func``, 3.769 ns flat in ``u_shank2``), and registers on the free register tree the earliest (1.974 ns). Flat, each partition spreads 0.371 ns in ``func`` and 0.388 ns in ``aging``, the top's own registers 0.221 and 0.236 ns, all within 0.6 ns.
The partition's share of 0.35 ns (specification, Insertion and skew) is missed by 21 ps in ``func`` and 38 ps in ``aging``, and its insertion budget of 2.3 ns by 46 ps in ``func``: row ``clock-skew-shank-share``. The binding limits, 5.1 ns and 0.6 ns flat to every sink, are met with 1.07 ns and 0.137 ns to spare in ``aging``.

Listed misses and open rows
---------------------------

- ``clearwing_sorter:mutants:all``: the top's draw catches 25 of 30 under the held bench; this keeps the top OPEN.
- ``clock-skew-shank-share``: the partition's clock spread over its share, as above.
- ``s2-paired-budget``: the worst block at 8 lanes with every map read paired, about 63,440 cycles against 62,933, by the plan; the workload's worst block takes 61,889.
- ``case-reset-length``, ``bench-reset-edges``: weaknesses of the held bench.
- ``eco-round``, ``s2-reach``, ``s2-round-limit`` and the ``case-*`` rows, as in release 1.1.

The row ``utilization-shank`` is gone: check-utilization-shank passes on this build.

Hand-off
--------

``make handoff`` in the release clone at ef8af8b, on the record runs in build/signoff:

.. code-block:: text

   handoff_source: shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off
   handoff_source: clearwing_sorter sign-off OPEN, not run: none, 7 of 7 files as signed off
   handoff: views of base and base in build/handoff

The hand-off collects the top's views with its OPEN verdict written in reports/BUILD; they are not signed off.
``python3 doc/integration_tables.py`` in the clone then refilled doc/integration.rst from this build: the build's commit (357fcbe to ef8af8b) and the top's verdict (PASS to OPEN); the clock arrivals at the event port's 33 registers, about 0.4 ns later than in release 1.1 (``func``, slow: 3.072 to 3.504 ns against 2.699 to 3.078 ns), since the top's registers are balanced to the partitions' later clock; the interface slacks, within 0.13 ns of release 1.1's (events output in ``func`` at the slow corner +1.583 / +1.354 ns against +1.581 / +1.323 ns); the flat clock table as above. The note's prose figures were brought to this build by hand (the top's Liberty clock tree arcs, 1.22 to 1.29 ns at the slow corner; the strap estimate at 193.0 mW; the hold margins; the partition's skew share).

Layout pictures
---------------

doc/images/shank_sorter_routed.png and doc/images/clearwing_sorter_routed.png come from flow/scripts/layout_picture.tcl on each level's 6_final database of this build (``convert -resize`` to 480 and 1,200 pixels wide, 256 colours).

.. image:: ../doc/images/shank_sorter_routed.png

.. image:: ../doc/images/clearwing_sorter_routed.png
