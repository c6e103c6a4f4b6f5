Release 1.5
===========

Release 1.5 is commit d7b9edc, built as commit 9ba747b.
It repairs five faults of release 1.4's RTL at the resets, the merge and the round loop (design review, W1 to W5; runs/rtl-repair-1.5.rst), narrows the sample FIFO's pointer waiver to the Gray pointers and the pointers' top bits, and makes the flat timing check apply its +0.010 ns hold floor.
The route stage repairs hold after global route with a 0.15 ns margin and after routing with 0.02 ns, so that the post-route repair has little to change (runs/route-eco-crash.rst).

Release build
-------------

A clean clone of 9ba747b, with build/ linked to an empty folder, ran ``make signoff`` from 14:35 to 18:03 UTC, one unbroken run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build-shank (8 threads)
     - 49.3 min
     - passed
   * - build-top (8 threads)
     - 39.8 min
     - passed
   * - signoff-shank (7 threads), beside build-top and the checks
     - 89.8 min
     - ``SIGNOFF PASS shank_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - signoff-top (8 threads)
     - 28.9 min
     - ``SIGNOFF PASS clearwing_sorter: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - check-timing-shank (partition clock share, slew, flat timing)
     - 7.4 min
     - passed; ``insertion 1.866 ns, skew 0.292 ns`` (``func``), ``insertion 1.994 ns, skew 0.312 ns`` (``aging``)
   * - check-timing-bad (failing inputs, the new hold floor case among them)
     - 1 min
     - passed; the hold floor case saw ``FAIL flat timing shank_sorter func fast_1p32V_m40C: hold WNS 0.005 ns below 0.010 ns, TNS 0.000 ns, 2 endpoints below the floor``
   * - check-timing-top (flat, slow, typical and fast)
     - 40.2 min
     - **failed**: ``FAIL flat timing clearwing_sorter func fast_1p32V_m40C: hold WNS -0.050 ns below 0.010 ns, TNS -0.089 ns, 2 endpoints below the floor``, the same in ``aging`` and ``shift``, at the event port (Event port hold, below); the clock figures passed
   * - clock rule, utilization, scan flush, four-state and their failing inputs
     - under 3 min each
     - passed
   * - long regression
     - 1.3 min
     - listed miss, ``long_round_limit`` at its command 2025 (``s2-round-limit``); the five new cases of the RTL repairs passed
   * - summary
     -
     - ``signoff: 19 passed, 1 listed misses (signoff/pending), 1 failed in 208 min``

The record runs wrote runs/signoff.csv in the clone, committed there level by level (909f909 for the partition, 434b355 for the top).
``signoff run --release`` then ran in the same clone, each level in a folder of its own (``--out build/signoff-release/NAME``), the partition's beside the top's record run and checks (6 threads) and the top's after it (8 threads):

- partition, 17:06 to 18:14: ``SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (record 19 of 19);
- top, 18:14 to 18:42: ``SIGNOFF PASS clearwing_sorter: 31 passed; not applicable: frozen, rebuilt, faults`` (record 20 of 20).

``make handoff SHANK_COMMIT=9ba747b TOP_COMMIT=9ba747b`` collected both levels' views (``shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off`` and ``clearwing_sorter ... 7 of 7``); a first run without the commits named the clone's record commit 434b355 and was replaced. doc/integration_tables.py then refilled the integration note's tables from this build.
The generator read a flat timing session's figures only from a passing session's summary line, so the flat hold of a failed session stood as "not run" in release 1.4's note; it now reads each session's table of setup and hold, and the fast column reads ``-0.050, below the 0.010 floor``.
Sign-off's verdicts are PASS at both levels, but the flat timing check failed, so the build is not signed off (Event port hold).

Route stage
-----------

The post-route repair that crashed OpenROAD in the first builds of this RTL ran without a fault at both levels:

- partition: one round, ``route_eco: round 1, 8 cells new, resized or moved, 20 nets to route again``; flow extraction before it read hold -0.017 ns, after it +0.023 ns, setup +0.280 ns; a second round was not needed. These are trial g3's figures, which this build repeats.
- top: three rounds, 68, 32 and 26 cells (159, 67 and 60 nets routed again). Detailed routing had left setup at -0.546 ns and two slew misses by flow extraction; the rounds brought setup to +0.004, +0.040 and +0.137 ns with hold at +0.051 ns. The top's route stage took 32 minutes.

Layout figures against release 1.4
----------------------------------

Sign-off's record runs of both builds, and the own checks; setup at the slow corner, hold at the fast corner unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - partition setup, ``func`` / ``aging``
     - +0.388 / +0.100 ns
     - +0.586 / +0.280 ns; the worst ``aging`` paths are the input ``evt_ready`` into the event queue (+0.280 ns) and template 19's latch word into the sequencer (+0.284 ns)
   * - partition setup, typical / fast, ``aging``
     - +1.467 / +2.203 ns
     - +1.567 / +2.320 ns
   * - partition hold, ``aging`` / ``func``
     - +0.051 / +0.063 ns
     - +0.023 / +0.042 ns, at the residual SRAM's data input from the ring writer; the post-route repair aims at 0.02 ns
   * - partition hold, slow / typical, ``aging``
     - +0.118 / +0.076 ns
     - +0.183 / +0.095 ns
   * - partition ``clk_core`` insertion / skew, ``func`` and ``aging`` (own check)
     - 1.881 / 0.283 and 2.016 / 0.307 ns
     - 1.866 / 0.292 and 1.994 / 0.312 ns
   * - partition clock transition, slow / typical / fast (own check)
     - 0.235 / 0.203 / 0.184 ns
     - 0.262 / 0.228 / 0.206 ns, no clock pin of a sink over 0.15 ns
   * - partition clock rule
     - 430 non-leaf nets, 0 offending, smallest 0.435 (Metal4) / 0.420 um (Metal5)
     - 427 non-leaf nets, 0 offending, smallest 0.440 / 0.435 um
   * - partition starting utilization (own check), final
     - 52.38%, 57.37%
     - 52.55%, 57.93%
   * - partition logic cells at synthesis, cells placed, cell area at the end
     - 36,320, 44,783, 740,992 um2
     - 36,585, 45,757, 754,616 um2
   * - partition power, clock power (record workload)
     - 40.60, 21.47 mW
     - 40.88, 21.67 mW
   * - partition wire length, vias
     - 2,097,129 um, 306,452
     - 2,111,897 um, 308,794
   * - partition IR drop
     - 1.263 mV
     - 1.070 mV
   * - partition crossings, LVS, DRC with the kit's extra rules
     - pass
     - pass: crossings 8 of 8 (the narrowed sample FIFO entry), LVS 11 of 11, DRC 3 of 3
   * - top setup, ``func`` / ``aging`` (partitions by their views)
     - +0.796 / +0.201 ns
     - +0.778 / +0.137 ns, from the merge's class order into the event output register
   * - top hold, ``aging`` / ``func``
     - +0.053 / +0.066 ns
     - +0.051 / +0.066 ns
   * - top clock rule
     - 230 non-leaf nets, 0 offending, smallest 0.480 / 0.440 um
     - 232 non-leaf nets, 0 offending, smallest 0.440 / 0.420 um
   * - top logic cells at synthesis, cells placed, cell area
     - 11,016, 18,761, 339,387 um2
     - 11,095, 18,904, 340,407 um2
   * - top power (four partitions included), wire length
     - 190.87 mW, 1,693,633 um
     - 192.13 mW, 1,701,336 um
   * - top IR drop
     - 1.370 mV
     - 1.440 mV
   * - flat ``clk_core`` insertion / skew, ``func`` and ``aging`` (own check)
     - 3.270 / 0.444 and 3.503 / 0.469 ns
     - 3.268 / 0.457 and 3.492 / 0.476 ns
   * - flat timing, worst setup (``aging``, slow) and hold
     - +0.139 ns; hold -0.018 ns at the event port, failed
     - +0.137 ns, the top's merge into the event output; hold **-0.050 ns** at ``evt_data[27]`` and -0.040 ns at ``evt_valid``, failed
   * - block cycles, workload / the plan's worst block (``long_worst_block``)
     - 61,889 / 61,890 of 62,933
     - 61,889 / 61,890 of 62,933
   * - event latency (bench)
     - 2,124,439 ns
     - 2,124,430 ns
   * - coverage, lines / branches
     - partition 98.7 / 99.2%, top 98.9 / 99.3%
     - partition 98.6 / 99.0%, top 98.8 / 99.2%
   * - mutants, all / control
     - partition 90 / 75%, top 86.7 / 95%
     - partition 93.3 / 75%, top 90 / 95%

The partition's hold fell to the post-route repair's aim of 0.02 ns, since that repair now runs only where the extracted design misses it, and the repair after global route, at 0.15 ns, works on estimated wires.
Why its ``aging`` setup rose by 0.180 ns, and the top's fell by 0.064 ns, was not traced: this record reads only the worst paths of this build, named in the table.
The RTL repairs added 265 logic cells to the partition and 79 to the top.

Items of the job
----------------

- The five RTL repairs and their cases before and after are in runs/rtl-repair-1.5.rst. In this build the long regression passed every new case (``long_smp_reset_rounds``, ``long_smp_reset_queued``, ``long_shank_disable_rounds``, ``long_unchanged_subtract``), and ``reset_after_ack`` passed in the top's sign-off bench (``PASS  bench        14 of 14 items passed``).
- The sample FIFO pointer waiver names ``write_gray*``, ``read_gray*`` and bit 2 of each pointer; the partition's crossings check passed on this build's netlist with it, 8 of 8 (``PASS  crossings    8 of 8 items passed``), and the top's 10 of 10.
- The flat timing check's hold floor of +0.010 ns ran on a layout for the first time: the failing input raised the partition's hold uncertainty until its worst fast-corner hold read 0.005 ns (``hold_floor: hold uncertainty 0.05 -> 0.0870 ns, worst hold 0.042 -> 0.005 ns``), and the check failed there as it must (Release build, above).

Event port hold
---------------

The flat timing check failed at the fast corner on two endpoints, the top's event outputs: ``evt_data[27]`` at -0.050 ns and ``evt_valid`` at -0.040 ns, in all three modes, against their minimum of +0.010 ns (release 1.4: -0.018 ns at ``evt_data[31]``).

.. code-block:: text

   Startpoint: u_event_output.evt_data[27]$_DFFE_PN0P_
   Endpoint: evt_data[27] (output port clocked by clk_core)
                               1.224    1.224   clock network delay (propagated)
      3    0.013    0.046    0.138    1.362 ^ u_event_output.evt_data[27]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      1    0.007    0.031    0.252    1.614 ^ hold6621/X (sg13g2_dlygate4sd3_1)
      1    0.022    0.063    0.075    1.690 ^ output2239/X (sg13g2_buf_1)
      1    0.035    0.101    0.315    2.005 ^ hold6622/X (sg13g2_dlygate4sd3_1)
                                        2.008   data arrival time
                               1.308    1.308   clock network delay (propagated)
                               0.050    1.358   clock uncertainty
                                        1.358 ^ u_shank1/u_resid1.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                               0.700    2.058   output external delay
                                        2.058   data required time
                                       -0.050   slack (VIOLATED)

The cause is release 1.4's (its record, Event port hold): the port's delays are referred to the ``clk_core`` sink nearest the mean arrival (specification, Event port timing). Flat, that sink is now the clock pin of a residual SRAM of ``u_shank1`` at 1.308 ns; at the top with the partitions' views it is a top register of the merge at 1.192 ns, where the path passes with +0.066 ns, so the top's repair saw nothing to fix.
The partitions are clocked after the top's registers because the top's clock hook can only delay a partition. The same offset leaves the flat skew at 0.476 ns in ``aging``, 0.124 ns within its 0.6 ns limit.
The fix changes the top's flow, by delaying the top's registers to the partitions or by repairing the top's hold against the flat reference, and needs a new build; this job asked for no other work. Row ``flat-hold-event-port`` carries the new figure.

Rows
----

- Closed: ``layout-1.5`` (this build).
- Left, with their figures: ``flat-hold-event-port`` (-0.050 ns), ``eco-round``, ``s2-round-limit``, ``s2-reach``, ``case-lanes-16``, ``case-max-block-cycles-clear``.

CI rehearsal 23
---------------

CI rehearsal 23, a clean clone of 909f909 (9ba747b with the partition's record figures) with an empty ``HOME``, beside the partition's ``--release`` run and the top's checks: ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 33 min 39 s`` (runs/ci-rehearsal.rst).

Pictures
--------

doc/images/shank_sorter_routed.png and doc/images/clearwing_sorter_routed.png are this build's final databases, drawn by flow/scripts/layout_picture.tcl and scaled to 480 and 1,200 pixels wide.
