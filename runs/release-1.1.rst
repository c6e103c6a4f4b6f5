Release 1.1
===========

Release 1.1 is commit 357fcbe.
It meets the clock routing rule of the requirements at both levels with the clock structure of the specification, Clock routing: the non-leaf clock nets are routed first, alone, on Metal4 and Metal5, and held while every other net is routed, and at the top the entries into the partitions' clock pins are drawn at the rule's width.
It makes no RTL change. Against release 1.0 it also changes the bench's power-on reset (run record Power-up state) and the count of listed misses in ``make signoff`` and ``make ci``.

Build
-----

One clean clone of main, with build/ linked to an empty folder under /var/cache, 8 threads for each flow run and 7 for the partition's sign-off.
It did not run as a single ``make signoff``: the top was built three times on one partition, and the clone was fast-forwarded between the runs, each time only while no run read the files that changed.

.. list-table::
   :header-rows: 1

   * - step
     - commit in the clone
     - result
     - time
   * - ``make signoff`` started, build-shank
     - 2764b0a; fast-forwarded to 7e5dd8f during the partition's detailed-route stage
     - passed
     - 50 min
   * - build-top (first top), signoff-shank (``--record``)
     - 7e5dd8f
     - top built; ``SIGNOFF PASS shank_sorter: 29 passed``
     - 26 and 42 min
   * - signoff-top (``--record``), first top
     - 7e5dd8f
     - ``SIGNOFF FAIL``: routing, 7 Metal4 shorts and 2 spacing misses where the widened entries met the partitions' obstruction (run record Clock routing rule)
     - 17 min
   * - own checks up to the partition's flat timing; ``make signoff`` then stopped
     - 7e5dd8f
     - the partition's checks passed as below
     - 
   * - top's detailed-route stage and after again (second top), signoff-top
     - b0276ea
     - ``SIGNOFF FAIL``: routing and DRC (M4.b), a 0.105 um notch at two entries; gatesim, one run at seed 2 (run record Power-up state)
     - 38 and 17 min
   * - top's detailed-route stage and after again (third top)
     - b785510
     - passed
     - 38 min
   * - signoff-shank (``--record``) again, with the bench's power-on reset
     - 8579965
     - ``SIGNOFF PASS shank_sorter: 29 passed``
     - 43 min
   * - signoff-top (``--record``), third top
     - 8579965
     - ``SIGNOFF PASS clearwing_sorter: 30 passed``
     - 20 min
   * - own checks, each on its failing input too
     - 8579965
     - see below
     - 
   * - record committed; ``signoff run --release`` at both levels
     - 357fcbe
     - see below
     - 

Each top rebuild started from the first top's global route (``5_1_grt``), which the later commits do not change: between 7e5dd8f and 357fcbe only the clock pass's entries (flow/common/wide_entries.tcl, flow/common/clock_pass.tcl, used in the detailed-route stage), a comment in the top's configuration, the bench, the Makefile's count of listed misses, the documents and the records changed.
The partition read flow/common/wire_transfer.tcl and flow/common/clock_pass.tcl of 2764b0a before the fast-forward; their later changes are a junction branch of the wire encoder that its wires never reach and the wide entries, which only the top's configuration turns on (``CW_CLOCK_WIDE_ENTRIES``), so its build is the one that 357fcbe makes.
Its figures equal those of the trial of the present flow (run record Clock routing rule): setup +0.179 ns in ``aging``, hold +0.021 ns, insertion and skew as below.
After the first partition sign-off the clone's runs/signoff.csv was once checked out by mistake and its partition rows were written back from that run's report; the second partition sign-off wrote the same rows again.

Clock routing rule
------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
   * - partition
     - ``1404 offending shapes on 277 of them`` (479 non-leaf nets)
     - ``clock_rule: PASS, 479 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted``
   * - top
     - ``471 offending shapes on 91 of them`` (235 non-leaf nets)
     - ``clock_rule: PASS, 232 non-leaf nets, 0 offending shapes on 0 of them, 0 without the rule, 0 unrouted``

The rows ``clock-rule-shank`` and ``clock-rule-top`` are out of signoff/pending, and each level's check also failed on its failing input, as it must.
The top's clock pass logged ``8 wide pieces on the narrow entries at partition pins``.
The sign-off's routing check notes that nets with a non-default rule are held to the LEF's spacing, not to the rule's; the rule's spacing is kept by construction (the clock pass's spacing obstructions), and no check of this project measures it.

Sign-off
--------

Both levels' runs of the same build, first with ``--record`` (which renewed runs/signoff.csv, committed as 357fcbe) and then with ``--release`` in a folder of its own (build/signoff-release); the top's ``levels`` check read the partition's record run in build/signoff, on the same GDS and RTL.

.. code-block:: text

   partition, --record (8579965)
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2473 s
           note: density was not checked
   SIGNOFF PASS shank_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   partition, --release (357fcbe)
   PASS  drc          3 of 3 items passed, 710 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   top, --record, third top (8579965)
   PASS  routing      6 of 6 items passed, 224 s
   PASS  gatesim      10 of 10 items passed, 292 s
   PASS  lvs          10 of 10 items passed, 614 s
   PASS  drc          3 of 3 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS clearwing_sorter: 30 passed; not applicable: frozen, rebuilt, faults, record

   top, --release (357fcbe)
   PASS  slack        57 of 57 items passed, 259 s
   PASS  lvs          10 of 10 items passed, 768 s
           note: black boxes, not checked inside: shank_sorter (passed in .../signoff-release/shank_sorter/report.json)
   PASS  drc          3 of 3 items passed, 782 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS clearwing_sorter: 31 passed; not applicable: frozen, rebuilt, faults

The partition's record run ran the kit's extra DRC rules (the ``--release`` run does not, on a design of over 10,000 cells); the top's DRC takes the partitions as black boxes after their own run passed.
Mutants: partition 26 of 30 (86.7%, control 15 of 20), top 26 of 30 (86.7%, control 17 of 20), as in release 1.0.

Recorded figures against release 1.0
------------------------------------

runs/signoff.csv of 357fcbe against that of release 1.0 (commit 6f1e956, the fifth pass's); every other recorded figure (bench cycles, latency, lanes and spikes, core and die area, cells at synthesis, endpoints, exceptions, period, delays) is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - setup slack, ``aging`` slow (ns)
     - +0.156039
     - +0.179049
     - +0.211739
     - +0.281116
   * - hold slack, ``aging`` fast (ns)
     - +0.021731
     - +0.020872
     - +0.055226
     - +0.046983
   * - power (mW)
     - 44.686
     - 44.6562
     - 207.347
     - 207.121
   * - cell area (um2)
     - 857,119
     - 856,814
     - 339,182
     - 339,110
   * - signal wire (um)
     - 2,398,050
     - 2,396,350
     - 1,692,040
     - 1,692,160

Setup in ``func`` at the slow corner: partition +0.684 to +0.637 ns, top +0.804 to +0.867 ns (the runs' reports).

Own checks
----------

Run on the netlists and parasitics of the record runs (after the bench change for the partition's scan flush, flat timing and four-state runs, and the top's); each also ran on its failing input and failed there, as it must.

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
     - PASS, 0 shapes on 479 non-leaf nets
     - PASS, 0 shapes on 232 non-leaf nets
   * - ``clk_core`` insertion / skew, slow, ``func`` and ``aging``
     - PASS, 1.960 / 0.263 and 2.098 / 0.280 ns
     - PASS, flat, 3.356 / 0.427 and 3.592 / 0.446 ns
   * - clock transition, slow / typical / fast
     - PASS, 0.219 / 0.183 / 0.163 ns
     - PASS, 0.219 / 0.183 / 0.163 ns flat
   * - flat timing, every mode and corner
     - PASS, ``aging`` slow setup +0.179 ns, ``aging`` fast hold +0.021 ns
     - PASS, ``aging`` slow setup +0.179 ns, ``aging`` fast hold +0.021 ns, both inside the partitions

Against release 1.0: partition insertion and skew 1.958 / 0.257 and 2.096 / 0.273 ns, clock transition 0.217 / 0.181 / 0.162 ns; flat ``clk_core`` insertion and skew 3.345 / 0.403 and 3.580 / 0.421 ns.
The skew rose by 6 to 25 ps at both levels and stays within its limits (0.35 ns for the partition's share, 0.6 ns flat).
``make signoff``'s own summary line was not printed for this build, since it did not run as one command; each step's log and result are in the clone's build/signoff-logs.

Every own check's step result (``build/signoff-logs`` of the clone): 18 passed and 1 listed miss (``check-utilization-shank``), with build-shank, build-top, signoff-shank and signoff-top among the passed.

Listed misses and open rows
---------------------------

``signoff run --release`` passes at both levels with these rows of signoff/pending open; the command does not judge the project's own checks, and each row is the project's own account:

- ``utilization-shank``: starting utilization 56.27% against 52%.
- ``eco-round``: the ECO stage from disk; not run on this build.
- ``s2-reach``, ``s2-round-limit``: limits of the S2 boundary-crossing rule.
- ``case-*``: cases not yet built, each with its reason.

The rows ``clock-rule-shank`` and ``clock-rule-top`` were taken out before the build, each once its check had passed in a trial, and the build's checks pass; the row ``power-up-state``, written when the second top failed gate simulation, was taken out once the bench change passed 72 of 72 seed runs on the third top's binaries (run record Power-up state).

Hand-off
--------

``make handoff`` in the release clone, on the record runs in build/signoff:

.. code-block:: text

   handoff_source: shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off
   handoff_source: clearwing_sorter sign-off PASS, not run: none, 7 of 7 files as signed off
   handoff: views of base and base in build/handoff

``python3 doc/integration_tables.py`` then refilled doc/integration.rst from this build: the build's commit (6f1e956 to 357fcbe); the clock arrivals at the event port's registers, a few ps earlier (``func``, slow: earliest 2.707 to 2.699 ns, latest 3.109 to 3.078 ns), inside their packetizer window; the interface slacks, within tens of ps of release 1.0's (events output in ``func`` at the slow corner +1.495 / +1.382 to +1.581 / +1.323 ns); and ``sg13g2_dlygate4sd3_1`` among the port cells of ``scan_in``, since the post-route repair added a delay cell there.

Layout pictures
---------------

doc/images/shank_sorter_routed.png and doc/images/clearwing_sorter_routed.png come from flow/scripts/layout_picture.tcl on each level's 6_final database of this build (``convert -resize`` to 480 and 1,200 pixels wide, 256 colours).

.. image:: ../doc/images/shank_sorter_routed.png

.. image:: ../doc/images/clearwing_sorter_routed.png

Commits after 357fcbe change the documents and records only.
