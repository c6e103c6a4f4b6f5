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

The deck ran 590 rules and found nothing; the GDS held every wire and cell of the database. The row is gone.

Top ``t9``
----------

TOP_SECTION
