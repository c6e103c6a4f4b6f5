Third sign-off pass
===================

Runs:

- ``make abstract-shank SHANK_VARIANT=r3`` from the placed database of ``r2`` (the placement of ``r1``, RTL 6caa0af), flow at commit 6fc1669. Eight threads. Tree 4 minutes, global route 9, detailed route with the post-route stage 78 and the final report 6, with a CI rehearsal and a top trial sharing the machine.
- ``make final-top TOP_VARIANT=t9 SHANK_VARIANT=r3 CW_SHANK_VIEWS=<r3 results>`` from the placed database of ``t6`` (placed on the views of ``r2``), flow at commit 5a42efd, on the views of ``r3``. Eight threads.
- ``signoff run signoff/shank_sorter.toml -D variant=r3 -j 4 --record`` with every check.
- ``signoff run signoff/clearwing_sorter.toml -D variant=t9 -D shank=r3 -j 4 --record`` with every check, DRC on the kit's main rules (below).
- ``signoff run signoff/clearwing_sorter.toml -D variant=t6c -D shank=r2c --only drc`` into its own folder, to time the top's DRC before ``t9`` existed.
- The own checks of both levels on the netlists and parasitics that these runs wrote.

No variant needs the supply connection of the second pass: the flow no longer marks any cell dont-touch.

What changed
------------

Each change answers a miss of runs/signoff-pass2.rst.

- SRAM outputs over their load (``r2c``: ``u_tmpl1`` and ``u_score`` ``A_DOUT[0]`` at 80.6 and 77.0 fF against the 64 fF of the SRAM's tables). Their capture registers sat 260 um away, and ``repair_design`` did not buffer a net that a macro drives. Before the tree, ``macro_output_buffers.tcl`` now puts a ``sg13g2_buf_4`` just outside the macro's edge beside each output whose farthest load is over 60 um away (176 of the five SRAMs' outputs), and keeps the short net from the repair. At the top the same script buffers the partitions' outputs (216 of them), whose long top wires read up to 1.273 ns in ``t6c``.
- Post-route repair on nominal wires (``r2c``: 19 slew pins; ``t6c``: the merge path read +0.021 ns in the flow and -0.278 ns in sign-off). Sign-off's slow corner takes the max-RC wires, its SPEF written at 1.12 times the nominal capacitance. The post-route stage now writes its extraction with the same capacitance unit (``CW_ECO_CAP_SCALE``); read back on ``r2c``'s database, it reproduces sign-off's 19 slew pins and their figures exactly.
- Nets that the repair routes again (``r2c``). These are repaired on global-route estimates and read differently once routed, so the stage takes a second round (``CW_ECO_ROUNDS``): it extracts again and repairs again only if the extracted design still breaks a slew or capacitance limit or a timing margin.
- Weak drivers on long wires (found in ``r3``, below). A net that the extracted design finds over its slew limit, with a standard-cell driver and a load over 100 um away, gets a ``sg13g2_buf_4`` beside its driver before ``repair_design`` runs.
- One antenna net in ``t7c``. The post-route stage repairs antennas and routes again while ``check_antennas`` still finds one (at most four times).
- The top's DRC, never run. On ``[decks] extra_rules = false`` the top runs the kit's main rules and leaves out its extra rules, as sign-off does at a release of over 10,000 cells; sign-off prints a note that it did so on every run. The partition's own run keeps the extra rules.

Partition ``r3``
----------------

Before the tree 176 SRAM outputs took a buffer; the tree hook hung the five SRAM clocks on leaves 24 to 45 um away, and ``aging`` setup read +0.19 ns at the tree. Global routing ended with no overflow. The post-route stage read, on its extraction at the slow corner's capacitance:

::

  worst slack max 0.20
  worst slack min -0.03
  [INFO RSZ-0034] Found 53 slew violations.
  [INFO FLW-0951] route_eco: round 1, 180 cells new, resized or moved, 389 nets to route again
  [INFO ANT-0002] Found 4 net violations.          (after the first route; 0 after one repair)
  [INFO FLW-0987] route_eco: extracted slew misses 14, capacitance misses 0, setup 0.204 ns, hold 0.040 ns
  [INFO FLW-0951] route_eco: round 2, 12 cells new, resized or moved, 16 nets to route again

The SRAM outputs no longer break their load at any corner. Three nets kept their slew through both rounds: ``repair_design`` neither re-buffered an ``sg13g2_xnor2_1`` that drives 390 um of wire to its first wire buffer nor the two others. The flow now buffers such nets beside their drivers (commit 5a42efd, tried on ``r3``'s final database; the partition has not been routed with it in this pass).

Sign-off, every check with the extra DRC rules:

::

  OPEN  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst wire17382/A 1.23 ns (at most 1), _60189_/Y 1.23 ns (at most 1)
  PASS  slack        63 of 63 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed, 6602 s

The flat timing check on the same netlist and SPEF puts ``aging`` setup at +0.204 ns (slow) and hold at +0.001 ns (``aging``, fast): the post-route repair runs at the slow corner only, and the fast corner's hold is whatever the tree and the slow-corner repair leave. The kit's DRC decks, extra rules included, found nothing in 11,132 s, and sign-off notes that density was not checked. ``record`` wrote the partition's 17 figures to runs/signoff.csv. The verdict line read:

::

  SIGNOFF OPEN shank_sorter (not signed off): 27 passed; open: electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

``r3`` fails nothing: its one open check is the slew row, with its reason in signoff/pending.

Partition ``r4``, a follow-up
-----------------------------

``make abstract-shank SHANK_VARIANT=r4 NUM_CORES=6`` from ``r3``'s global route, flow at commit 5a42efd, so that the post-route stage buffers weak drivers. Six threads, beside the two sign-off runs. The stage read:

::

  [INFO FLW-0989] route_eco: 27 nets over their slew limit, 27 buffered beside a driver
  [INFO FLW-0951] route_eco: round 1, 230 cells new, resized or moved, 465 nets to route again
  [INFO FLW-0987] route_eco: extracted slew misses 9, capacitance misses 0, setup 0.202 ns, hold 0.042 ns
  [INFO FLW-0989] route_eco: 1 nets over their slew limit, 1 buffered beside a driver
  [INFO FLW-0951] route_eco: round 2, 8 cells new, resized or moved, 16 nets to route again

The nine misses after the first round were one net, a fanout buffer driving eight loads, which the second round buffered. ``signoff run signoff/shank_sorter.toml -D variant=r4 --only electrical,slack --out build/signoff-r4``:

::

  FAIL  electrical   28 of 29 items passed
        fail pending/slew/*: nothing fails under the pending row shank_sorter:electrical:slew/*: remove the row
  PASS  slack        63 of 63 items passed
  figures: period_ns=8.474 setup_slack_ns=0.20182 hold_slack_ns=0.000153

Every slew, capacitance and fanout item passes on ``r4``; the one failure is the pending row written for ``r3``. Its hold slack is 0.15 ps, a pass with no margin. ``r4`` has had no full run (DRC, LVS, IR and mutants take about 2.5 hours), and the top was not built on it.

Top DRC of ``t6c``
------------------

``signoff run signoff/clearwing_sorter.toml -D variant=t6c -D shank=r2c --only drc --out build/signoff-drc6`` with the main rules only, niced beside two flow runs: 31 minutes 35 seconds, 4.6 GB at most.

::

  FAIL  drc          3 of 4 items passed, 1891 s
        fail pending/*: nothing fails under the pending row clearwing_sorter:drc: remove the row
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked

The deck ran 590 rules and found nothing; the GDS held every wire and cell of the database. The row is gone. The partitions were black boxes in that run: ``r2c``'s own run had passed DRC and LVS on the same GDS, so the checked GDS held only the top's cells (50 of them, 89.5 MB).

Top ``t9``
----------

Before the tree 216 partition outputs took a buffer beside their pins; the clock hook added five port buffers, 30 buffers beside partition pins and distant loads and two balance buffers, and ``aging`` setup read +0.30 ns at the tree. The post-route stage read, on its extraction at the slow corner's capacitance:

::

  worst slack max -0.64                 (before round 1; the merge path to shank 0's queue at -0.521 ns)
  [INFO FLW-0989] route_eco: 15 nets over their slew limit, 15 buffered beside a driver
  [INFO FLW-0951] route_eco: round 1, 310 cells new, resized or moved, 599 nets to route again
  [INFO FLW-0987] route_eco: extracted slew misses 5, capacitance misses 0, setup -0.091 ns, hold 0.058 ns
  [INFO FLW-0951] route_eco: round 2, 17 cells new, resized or moved, 34 nets to route again
  worst slack max 0.32

In its second round ``repair_timing`` reported no setup violation against its 0.3 ns margin, although the round's own reading had just given -0.091 ns; the final database, extracted the same way in a session of its own, read +0.309 ns with no slew or capacitance miss. Which endpoint the -0.091 ns belonged to was not recorded.

Sign-off, every check, DRC on the main rules (``-j 4``, beside the partition's run):

::

  PASS  design, size, structure, equiv, crossings, antenna, coverage, grid, placement, bench, routing, rtl, gatesim, power
  FAIL  macros       6 of 7 items passed, 940 s
        fail lef/shank_sorter: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5 and 1 more
  OPEN  lvs          10 of 11 items passed, 1307 s
        error inside/shank_sorter: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first [open: ...]

The run did not finish. Its DRC started before ``r3``'s own run had passed DRC and LVS, so sign-off had nothing to show that the partition was clean and checked it flat with the top: 269 cells and 150.7 MB in the checked GDS, the two tiled decks at 11 to 15 GB, still running after 1 h 50 min (the same decks took 3 minutes on ``t6c``). Slack, electrical, IR, mutants, levels and record waited for them. The run was stopped and DRC run again on its own once ``r3``'s run had passed (below). To have slack and electrical, ``signoff run signoff/clearwing_sorter.toml -D variant=t9 -D shank=r3 --only slack,electrical --out build/signoff-t9-timing`` was run beside it:

::

  PASS  slack        57 of 57 items passed, 140 s
  figures: period_ns=8.474 setup_slack_ns=0.30888 hold_slack_ns=0.032025

and electrical passed every item. The partition outputs that drove 1.273 ns in ``t6c`` now meet the limit, and the merge path that failed by 0.278 ns keeps 0.309 ns.

Setup and hold from sign-off's own timing tables (timing/MODE/CORNER/sta.tsv), worst of each kind:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - fast hold (ns)
   * - ``func``
     - +0.918
     - +0.270
     - +0.075
   * - ``aging``
     - +0.309 (``queues[2].in_ready``, the merge path of ``t6c``)
     - +0.224
     - +0.032
   * - ``shift``
     - +17.768
     - +0.270
     - +0.075

No slew, capacitance or fanout limit is broken at any corner in those tables. The macro view check fails because ``t9`` started from ``t6``'s placed database: the top's database holds the partition abstract that it was floorplanned with (``r2``), and ``r3``'s abstract differs from it in the west edge of the obstructions on six layers (x 1.775 um against 1.295 um). The top was therefore routed against the larger obstruction. OpenDB does not remove a frozen master's obstruction, so the database cannot take the new abstract in place: the top has to be rebuilt from its floorplan on the partition that it is signed off with, which a build from a clean checkout does.

``t9``'s folders began as copies of ``t6``'s up to placement; their dates were renewed so that the flow started at the tree, since ``r3``'s new views made every earlier stage look out of date. A build from a clean checkout runs every stage, floorplan included, on the partition's final views.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition ``r3``
     - top ``t9`` on ``r3``
   * - scan flush
     - PASS, 4 chains (1,902 / 1,902 / 1,901 / 181 cycles)
     - PASS, 18 chains, 0 to 15 through the partitions
   * - starting utilization
     - PASS, 52.13% (56.78% after routing)
     - 
   * - clock routing rule
     - FAIL, 626 lower-layer shapes on 148 of 229 non-leaf nets
     - FAIL, 321 shapes on 78 of 167 non-leaf nets
   * - ``clk_core`` insertion, slow, ``func`` / ``aging``
     - 1.880 / 2.006 ns (budget 2.3 ns, with the port's driver)
     - PASS flat, 3.297 / 3.526 ns
   * - ``clk_core`` skew, slow, ``func`` / ``aging``
     - 0.430 / 0.454 ns (share 0.35 ns)
     - PASS flat, 0.487 / 0.518 ns
   * - clock transition, slow / typical / fast
     - PASS, 0.257 / 0.213 / 0.183 ns
     - PASS flat, 0.257 / 0.213 / 0.183 ns
   * - flat timing, worst setup / hold
     - PASS, ``aging`` slow +0.204 ns, hold +0.001 ns (``aging``, fast)
     - PASS, ``aging`` slow +0.204 ns, hold +0.001 ns (``aging``, fast), both inside the partitions

Open after this pass
--------------------

- The partition of record must be routed with the weak-driver buffering (as ``r4``) and run in full, and the top rebuilt from its floorplan on it; only then can the top's macro view, LVS inside and levels checks pass.
- Hold at the fast corner has no margin at either level (0.001 ns in ``r3``, 0.15 ps in ``r4``): the post-route repair reads the slow corner only.
- The top's IR and mutant checks of ``t9`` were not run to the end; its DRC on the main rules passes, the partitions as black boxes.
- The clock routing rule fails at both levels, and the partition's skew stays over its 0.35 ns share.
- In ``t9``'s second post-route round the stage read -0.091 ns of setup and ``repair_timing`` found nothing to repair; the endpoint was not recorded.

Top DRC of ``t9``
-----------------

``signoff run signoff/clearwing_sorter.toml -D variant=t9 -D shank=r3 --only drc -j 2 --out build/signoff-t9-drc``, started after ``r3``'s run had passed DRC and LVS, on the main rules, in 22 min 30 s and 4.6 GB:

::

  PASS  drc          3 of 3 items passed, 1346 s
        note: black boxes, not checked inside: shank_sorter (passed in build/signoff/shank_sorter/report.json)
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked

The top's IR and mutant checks of ``t9`` were not run again.
