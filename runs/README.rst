Runs
====

One row per run that decided something. Timing is at the slow corner with ideal clocks and placement parasitics unless the stage says otherwise; hold is before repair.

.. list-table::
   :header-rows: 1

   * - run
     - level, variant
     - commit
     - stage reached
     - WNS func / aging (ns)
     - TNS aging (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - sizing-lanes
     - partition, base (16 lanes)
     - 9d36f36
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,398,734 (cells and SRAMs)
   * - sizing-lanes
     - partition, l8
     - 9d36f36
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,227,390 (cells and SRAMs)
   * - shank-placement
     - partition, base
     - 87c72e0
     - detailed placement, global route
     - -0.70 / -1.229
     - -57.2
     - -0.43
     - 0
     - not run
     - die 2,442,467
   * - shank-placement
     - partition, rtlfix
     - 6caa0af
     - detailed placement
     - +0.65 / +0.42
     - 0
     - 
     - 
     - not run
     - die 2,442,467
   * - shank-placement
     - partition, p2
     - 6caa0af
     - global placement
     - +0.82 / +0.43
     - 0
     - -0.40
     - 
     - not run
     - die 2,491,815
   * - top-placement
     - top, base
     - 87c72e0
     - placement and repair
     - +1.373 / +0.872
     - 0
     - 
     - 0
     - not run
     - die 11,210,613
   * - top-placement
     - top, p2
     - 6caa0af
     - placement and repair
     - +1.152 / +0.625
     - 0
     - 
     - 0
     - not run
     - die 11,422,267

   * - shank-route
     - partition, r1
     - 188d92a
     - routed, post-route repair, final
     - +0.43 (func, flow)
     - 
     - +0.05 (both corners, flow)
     - 0
     - 0 router markers
     - 57% after routing
   * - signoff-pass1
     - partition, r1n
     - 535a427
     - full signoff run
     - +0.357 / -0.326
     - -16.13
     - +0.001 (aging, fast)
     - 0
     - 9,784 in sign-off's rule check
     - 
   * - top-route
     - top, t5
     - 6efd903
     - routed, post-route repair, final
     - +0.11 (func, flow); -0.259 / -0.994 in sign-off
     - 
     - +0.05 (flow); -0.028 (aging, fast) in sign-off
     - 0
     - 0 router markers; 9,978 in sign-off's rule check
     - 

   * - signoff-pass2
     - partition, r2c
     - 1231f2d
     - full signoff run
     - +0.687 / +0.092
     - 0
     - +0.014 (aging, fast)
     - 0
     - routing rules and DRC pass (density not checked)
     - 
   * - signoff-pass2
     - top, t6c
     - 1231f2d
     - signoff run without drc
     - +0.398 / -0.278
     - -0.51
     - +0.057 (aging, fast)
     - 0
     - routing rules pass; DRC not run
     - 

   * - signoff-pass3
     - partition, r3
     - 6fc1669
     - full signoff run
     - +0.793 / +0.204
     - 0
     - +0.001 (aging, fast)
     - 0
     - DRC with extra rules, routing rules and LVS pass; 5 slew pins open
     - 
   * - signoff-pass3
     - partition, r4
     - 5a42efd
     - electrical and slack only
     - setup +0.202 (worst)
     - 0
     - +0.0002
     - 0
     - not run; every electrical item passes
     - 
   * - signoff-pass3
     - top, t9 on r3
     - 5a42efd
     - full signoff run, DRC main rules
     - +0.918 / +0.309
     - 
     - +0.032 (aging, fast)
     - 0
     - routing rules and DRC (main rules, partitions as black boxes) pass
     - 

   * - signoff-pass4
     - partition, r4
     - 5a42efd
     - full signoff run, SIGNOFF PASS
     - +0.790 / +0.202
     - 0
     - +0.00015 (aging, fast)
     - 0
     - DRC with extra rules, routing rules, LVS and IR pass
     - cells 727,602
   * - signoff-pass4
     - top, t10 on r4
     - 369f4cf
     - full signoff run, DRC main rules
     - +0.764 / +0.115
     - 0
     - +0.056 (aging, fast)
     - 0
     - DRC (main rules), LVS, routing rules and IR pass, partitions as black boxes
     - cells 323,760

   * - shank-clock-trial
     - partition, r5
     - 369f4cf and the changes of the record
     - electrical and slack only
     - +0.851 / +0.279
     - 0
     - +0.018 (aging, fast)
     - 0
     - not run; clock skew 0.279 / 0.291 ns
     - 
   * - signoff-pass5
     - partition, base (density 0.60)
     - ff198df
     - global route, stopped
     - 
     - 
     - 
     - 107 gcells after 25 extra iterations, rule off five clock nets
     - not run
     - 
   * - signoff-pass5
     - partition, base (density 0.50)
     - ed3485f
     - global route, stopped
     - 
     - 
     - 
     - 1,491 gcells after 25 extra iterations
     - not run
     - 
   * - clock-rule
     - partition, base (clock nets first)
     - c75588c
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - stalled at 10% of the first iteration
     - 
   * - signoff-pass5
     - partition, base (channels at 30%)
     - flow of ec0abaa
     - full signoff run, SIGNOFF PASS
     - +0.684 / +0.156
     - 0
     - +0.022 (aging, fast)
     - 0
     - DRC with extra rules, routing rules, LVS and IR pass
     - cells 857,119
   * - signoff-pass5
     - top, base on base
     - flow of ec0abaa
     - full signoff run, SIGNOFF PASS
     - +0.804 / +0.212
     - 0
     - +0.055 (aging, fast)
     - 0
     - DRC (main rules), LVS, routing rules and IR pass, partitions as black boxes
     - cells 339,180
   * - clock-rule
     - partition, base (attempt 2, strays behind blockages, route session)
     - 6f1e956
     - clock nets routed again after the route
     - 
     - 
     - 
     - 
     - 0 markers; 262 of 315 stray nets left
     - 
   * - clock-rule
     - partition, base (attempt 2, session of its own)
     - 6f1e956
     - clock pass, stopped
     - 
     - 
     - 
     - 
     - 1,058,531 markers after 17 iterations
     - 
   * - clock-rule
     - partition, base (attempt 3, Metal4-Metal5 layer range)
     - 6f1e956
     - clock pass, stopped
     - 
     - 
     - 
     - 
     - 546 markers after 12 iterations
     - 
   * - clock-rule
     - partition, base (attempt 4, first release build)
     - efa72a0
     - sign-off
     - +0.179 aging (flow's extraction)
     - 
     - +0.021 (flow's extraction)
     - none
     - routing and LVS fail: 11 shorts, 95 spacing at unheld patches
     - 
   * - clock-rule
     - partition, base (attempt 4, second release build)
     - 0578166
     - route stage, stopped
     - 
     - 
     - 
     - none
     - DPL-0010 blocked layers on 1,685 tree cells
     - 
   * - clock-rule
     - partition, base (attempt 4, trial from the second build's global route)
     - 26c31f3
     - sign-off
     - +0.637 / +0.179
     - 0
     - +0.021 (aging, fast)
     - none
     - pass (extra rules included); clock rule 0 strays
     - 
   * - clock-rule
     - top, base on the trial partition (attempt 4)
     - 26c31f3
     - sign-off
     - 
     - 
     - +0.051 (flow's extraction)
     - none
     - clock rule 4 strays at the partitions' clk_core pins
     - 
   * - eco-round
     - partition, base_eco (SRAM and port nets routed again once)
     - 0a98897
     - ECO round, partial sign-off
     - +0.206 aging (flow's extraction)
     - 
     - +0.046 (flow's extraction)
     - 
     - 71 clock nets open, Min_Area on Metal4/5
     - 
   * - eco-round
     - top, base_eco on base (FIXED around each router run)
     - 1945329
     - ECO round, partial sign-off
     - +0.301 aging (flow's extraction)
     - 
     - +0.055 (flow's extraction)
     - 
     - 12 shorts, DRC M2.b 3, M5.b 1, M5.e 1
     - 

   * - release-1.1
     - partition, base (clean clone)
     - 2764b0a, fast-forwarded to 7e5dd8f in its route stage (signed at 8579965 and 357fcbe)
     - sign-off, --record and --release
     - +0.637 / +0.179
     - 0
     - +0.021 (aging, fast)
     - none
     - pass (extra rules in the record run); clock rule 0 strays
     - 856,814 (cells)
   * - release-1.1
     - top, base, first (entries widened inside the outline)
     - 7e5dd8f
     - sign-off, --record
     - 
     - 
     - +0.051 (flow's extraction)
     - none
     - routing: 7 Metal4 shorts, 2 spacing with the partitions; clock rule 0 strays
     - 
   * - release-1.1
     - top, base, second (entries widened 0.62 um off the outline)
     - b0276ea
     - sign-off, --record
     - 
     - 
     - +0.047 (flow's extraction)
     - none
     - routing and M4.b: 2 notches of 0.105 um; gatesim seed 2 failed (power-up state)
     - 
   * - release-1.1
     - top, base, third (narrow parts at least 0.31 um)
     - b785510 (signed at 8579965 and 357fcbe)
     - sign-off, --record and --release
     - +0.867 / +0.281
     - 0
     - +0.047 (aging, fast)
     - none
     - pass (main rules, partitions as black boxes); clock rule 0 strays
     - 339,110 (cells)
   * - area-recovery
     - partition, trial G (latch words, paired map read)
     - uncommitted, RTL as 1adacb0 but one flag of a pair
     - global placement
     - / +0.358
     - 0
     - -0.401
     - 
     - not run
     - 619,434 (cells at the floorplan, 52.35%)
   * - area-recovery
     - partition, base, first whole build of release 1.2
     - a4a0ce6
     - detailed route, stopped (post-route repair at -7.98 ns, router crash)
     - -7.98 (post-route repair, func)
     - 
     - 
     - 
     - not run
     - 620,008 (cells at the floorplan, 52.38%)
   * - area-recovery
     - partition, cts trials on that placement
     - 399fd5c (last trial)
     - clock tree
     - +0.04 (after the stage's repair, func)
     - 
     - +0.05
     - 
     - not run
     - registers 1.58 to 2.78 ns, latches 1.59 to 2.10 ns
   * - area-recovery
     - partition, base, build-shank alone
     - d752a3b
     - GDS and timing views
     - +0.688 / +0.088 (routed, own query); +0.067 aging (flow's extraction)
     - 0
     - +0.035 (flow's extraction)
     - none (21.9%)
     - 0 (router); clock rule pass
     - 620,008 (cells at the floorplan, 52.38%)
   * - release-1.2
     - partition, base (clean clone, one make signoff)
     - 05944c8 (released as ef8af8b)
     - sign-off, --record and --release
     - +0.669 / +0.067
     - 0
     - +0.035 (aging, fast)
     - none
     - pass (extra rules in the record run); clock rule 0 strays
     - 746,069 (cells); 620,008 at the floorplan, 52.38%
   * - release-1.2
     - top, base (same make signoff)
     - 05944c8 (released as ef8af8b)
     - sign-off, --record and --release
     - +0.812 / +0.185
     - 0
     - +0.052 (aging, fast)
     - none
     - pass (main rules, partitions as black boxes); clock rule 0 strays; OPEN on mutants (listed) with --record, FAIL on mutants alone under --release
     - 339,422 (cells)
   * - release-1.3
     - partition, base (clean clone, one make signoff)
     - 225aad4 (released as 86999bf)
     - sign-off, --record and --release
     - +0.669 / +0.067
     - 0
     - +0.035 (aging, fast)
     - none
     - pass (extra rules in the record run); clock rule 0 strays; detailed route differs slightly from release 1.2's
     - 746,069 (cells); 620,008 at the floorplan, 52.38%
   * - release-1.3
     - top, base (same make signoff)
     - 225aad4 (released as 86999bf)
     - sign-off, --record and --release
     - +0.812 / +0.185
     - 0
     - +0.052 (aging, fast)
     - none
     - pass (main rules, partitions as black boxes); clock rule 0 strays
     - 339,422 (cells)
   * - release-1.4 attempt G
     - partition, trialG (release 1.3's placement with the SRAM capture move)
     - 3ae977e
     - finish (flow extraction)
     - route ECO +0.233 (aging)
     - 0
     - +0.039 (route ECO)
     - none
     - 0 after route; clock 1.470 to 1.799 / 1.573 to 1.929 ns (func / aging), spread 0.329 / 0.356 ns by the flow's extraction
     - 
   * - release-1.4
     - partition, base (clean clone, one make signoff)
     - 82a7540 (released as cabffa1)
     - sign-off, --record and --release
     - +0.388 / +0.100
     - 0
     - +0.051 (aging, fast)
     - none
     - pass (extra rules in the record run); clock rule 0 strays; clock 1.881 / 0.283 and 2.016 / 0.307 ns (own check)
     - 740,992 (cells); 620,008 at the floorplan, 52.38%
   * - release-1.4
     - top, base (same make signoff)
     - 82a7540 (released as cabffa1)
     - sign-off, --record and --release
     - +0.796 / +0.201
     - 0
     - +0.053 (aging, fast)
     - none
     - pass (main rules, partitions as black boxes); clock rule 0 strays; flat clock 3.270 / 0.444 and 3.503 / 0.469 ns
     - 339,387 (cells)
   * - release-1.5
     - partition, base (clean clone, one make signoff)
     - 9ba747b (released as d7b9edc)
     - sign-off, --record and --release
     - +0.586 / +0.280
     - 0
     - +0.023 (aging, fast)
     - none
     - pass (extra rules in the record run); clock rule 0 strays; clock 1.866 / 0.292 and 1.994 / 0.312 ns (own check)
     - 754,616 (cells); 52.55% at the floorplan
   * - release-1.5
     - top, base (same make signoff)
     - 9ba747b (released as d7b9edc)
     - sign-off, --record and --release
     - +0.778 / +0.137
     - 0
     - +0.051 (aging, fast); flat -0.050 at the event port
     - none
     - pass (main rules, partitions as black boxes); clock rule 0 strays; flat clock 3.268 / 0.457 and 3.492 / 0.476 ns
     - 340,407 (cells)
   * - release-1.6
     - partition, base (clean clone, make signoff)
     - ba2037e, top resumed at 1d47a62
     - sign-off, --record and --release
     - +0.647 (flat check) / +0.348
     - 0
     - +0.022 (aging, fast)
     - none
     - pass; clock skew 0.358 / 0.381 ns over the 0.35 ns budget (own check)
     - 751,893 (cells)
   * - release-1.6
     - top, base (same make signoff)
     - 1d47a62
     - sign-off, --record and --release
     - +0.602 (flat check) / +0.209
     - 0
     - +0.051 (aging, fast); flat +0.022, event port met
     - none after 1d47a62 (1 on Metal5 before)
     - pass; flat clock 3.286 / 0.473 ns (func)
     - 341,374 (cells)
   * - release-1.7
     - partition, base (clean clone, make signoff)
     - b441196
     - sign-off, --record and --release
     - +0.645 / +0.348
     - 0
     - +0.028 (aging, fast)
     - none
     - pass; clock skew 0.275 / 0.289 ns within the 0.35 ns budget (own check)
     - 752,274 (cells)
   * - release-1.7
     - top, base (same make signoff)
     - b441196
     - sign-off, --record and --release
     - +0.812 / +0.168
     - 0
     - +0.053 (aging, fast); flat +0.028 inside the partitions
     - none
     - pass; flat clock 3.248 / 0.440 ns (func)
     - 340,588 (cells)

Records: sizing-lanes.rst, shank-placement.rst, top-placement.rst, shank-route-trial.rst, mutants.rst, coverage.rst, ci-rehearsal.rst, shank-route.rst, top-route.rst, signoff-pass1.rst, signoff-pass2.rst, signoff-pass3.rst, signoff-pass4.rst, shank-clock-trial.rst, rtl-freeze.rst, event-port-hold.rst, clock-rule.rst, signoff-pass5.rst, eco-round.rst, release-1.0.rst, power-up-state.rst, release-1.1.rst, area-recovery.rst, release-1.2.rst, release-1.3.rst, release-1.4.rst, rtl-repair-1.5.rst, route-eco-crash.rst, release-1.5.rst, release-1.6.rst, release-1.7.rst.
