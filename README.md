# clearwing-sorter

clearwing-sorter is the template-subtraction spike sorter of a four-shank neural recording probe SoC.
Each shank delivers 64 channels at 30 kHz. The sorter correlates 32 stored templates against each 16-sample block, subtracts the best match above threshold and rescans until the overlapping spikes of the block are separated, and sends one 32-bit event per spike in time order.
It is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (`shank_sorter`, five SRAMs each) under a shared top (`clearwing_sorter`).

![routed partition](doc/images/shank_sorter_routed.png)

## Status

Release 1.6 is built as commit 1d47a62 (runs/release-1.6.rst). Sign-off passes at both levels with `--record` (`SIGNOFF PASS shank_sorter: 29 passed`, `SIGNOFF PASS clearwing_sorter: 30 passed`) and under `--release` (`SIGNOFF PASS shank_sorter: 30 passed`, `SIGNOFF PASS clearwing_sorter: 31 passed`). The project's flat timing check now passes in every mode and corner, the event port included (worst flat hold +0.022 ns, inside the partitions), but its clock latency check reads the partition's `clk_core` skew at 0.358 ns in `func` and 0.381 ns in `aging`, over the partition's 0.35 ns budget (row `partition-clock-skew`), so release 1.6 is not signed off. The build's `make signoff` stopped once in the top's global routing (one Metal5 overflow), and the top was resumed at 1d47a62 from its tree stage.
Release 1.6 takes the register port's read data off the core reset, so a read whose acknowledge the register side took before a core reset returns the value read on its usual edge (case `reset_in_ack_crossing`, which fails on release 1.5), gives the sample side's read-pointer view a third stage, and has the top repair the event outputs' hold against the flat reference of `clk_core`.
The table below still gives release 1.5's figures except where it names release 1.6. `make handoff`, the integration note's tables and the pictures were not redone for release 1.6.

Release 1.5 is commit d7b9edc (runs/release-1.5.rst), built as commit 9ba747b by one unbroken `make signoff` from a clean clone. Sign-off passes at both levels, with `--record` (`SIGNOFF PASS shank_sorter: 29 passed`, `SIGNOFF PASS clearwing_sorter: 30 passed`) and under `--release` (`SIGNOFF PASS shank_sorter: 30 passed`, `SIGNOFF PASS clearwing_sorter: 31 passed`), but one of the project's own checks fails, so release 1.5 is not signed off: flat timing across the hierarchy reads hold slacks of -0.050 ns at the top's event output `evt_data[27]` and -0.040 ns at `evt_valid`, against its +0.010 ns floor at the fast corner (row `flat-hold-event-port`, closed by release 1.6; runs/release-1.5.rst, Event port hold). Release 1.3 stays the last release signed off at both levels.
Release 1.5 repairs five faults of release 1.4's RTL at the resets, the merge and the round loop (design review, W1 to W5; runs/rtl-repair-1.5.rst):
- a sample reset clears each partition's scheduler and event queue with the merge, so no event of the old numbering follows it;
- a reset reaches another clock domain only as a level through a two-stage synchronizer, and acts there on that domain's clock edge;
- a core reset no longer cuts an acknowledge that the register side has raised;
- a shank enabled again has the entries of the blocks it missed discarded without a count;
- a winner whose subtract changes no residual sample is not reported and ends the block's round loop.

Each has a case that fails on release 1.4 and passes on release 1.5, and the specification and interface state the rules as built.
The sample FIFO's crossing entry names only its Gray pointers and the pointers' top bits, and passed on this build's netlist (crossings 8 of 8). The flat timing check applies its +0.010 ns hold floor, and its failing input, a partition hold of 0.005 ns, failed there in this build.
The route stage repairs hold after global route with a 0.15 ns margin and after routing with 0.02 ns, where the extracted design misses it, since OpenROAD's incremental router crashed after post-route repairs of 90 cells or more (runs/route-eco-crash.rst); in this build the partition's repair changed 8 cells, and the top's 68, 32 and 26 in three rounds, without a crash.

Release 1.4 (cabffa1, runs/release-1.4.rst) was a clock and timing release on release 1.3's RTL, and failed the same flat hold check with -0.018 ns at `evt_data[31]`. Release 1.3 (86999bf, runs/release-1.3.rst) was the bench release that first signed off both levels with the held testbench. Release 1.2 (ef8af8b, runs/release-1.2.rst) recovered the partition's area on the frozen outline. Release 1.1 is 357fcbe (runs/release-1.1.rst) and release 1.0 is 6f1e956 (runs/release-1.0.rst).
The other own checks pass on the release 1.5 build: the clock routing rule at both levels (0 stray shapes), the partition's clock share, utilization, scan flush, four-state, and flat clock insertion and skew (3.492 and 0.476 ns in `aging`, limits 5.1 and 0.6 ns; the skew keeps 0.124 ns against release 1.4's 0.131 ns).

The release stands with listed misses, each a row in signoff/pending with its figure:
- the partition's clock skew (`partition-clock-skew`, release 1.6): 0.358 / 0.381 ns against the 0.35 ns budget, from the map read's minus gates, which the tree stage's balance left early; the fix is in the partition's tree stage and needs a new build;
- the S2 rule's round limit (`s2-round-limit`): two full blocks in a row with a held spike lose one spike, `LIMIT_EXITS` 3 a shank in `long_round_limit`, the one listed miss of the long regression;
- the S2 rule's reach (`s2-reach`);
- the ECO stage from disk (`make eco-shank`, `make eco-top`), which leaves a database clean only where its rounds change no cell (runs/eco-round.rst, row `eco-round`); it is not part of `make signoff`, and its last runs were on the build of commit 10961a2 with the stage of commit 8f2fe4b;
- two cases not built, `case-lanes-16` (a 16-lane build needs an RTL change) and `case-max-block-cycles-clear` (the interface states no outcome).

The row `layout-1.5` is closed by this build.
The hand-off views of the release 1.5 build were collected by `make handoff`, and doc/integration.rst gives them with their runs.
Each figure below names the run in runs/ that made it.

| target | limit | measured | run |
|---|---|---|---|
| block cycles, workload | at most 62,933 | 61,889 (release 1.1: 60,367) | runs/release-1.5.rst |
| block cycles, the plan's worst block at 8 lanes, every map read paired (cycle budget) | at most 62,933 | 61,890 of 62,933, 1,043 cycles (1.7%) margin, no deadline exit (case `long_worst_block`) | runs/release-1.5.rst |
| spikes per block x 16 / lanes | at least 10 | 5 x 16 / 8 = 10 | runs/release-1.5.rst |
| event latency | at most 2,666,667 ns | 2,124,430 ns (release 1.4: 2,124,439 ns) | runs/release-1.5.rst |
| coverage, lines / branches | at least 90% / 90% | partition 98.6% / 99.0%, top 98.8% / 99.2% | runs/release-1.5.rst |
| mutants, all / control | 85% / 70% | partition 93.3% / 75%, top 90% / 95% (release 1.4: 90% / 75% and 86.7% / 95%) | runs/release-1.5.rst |
| partition logic cells, `LANES` = 8 | estimate 18,000 (the sign-off's cell ceiling is twice that) | 36,585 at synthesis, buffers and ties aside, 6,568 registers (release 1.4: 36,320; release 1.1: 38,562) | runs/release-1.5.rst; runs/area-by-unit-1.2.rst |
| top logic cells | estimate 12,000 | 11,095 at synthesis, buffers and ties aside (release 1.4: 11,016) | runs/release-1.5.rst |
| partition setup, slow corner, `func` / `aging` | at least 0 | +0.586 / +0.280 ns, at the input `evt_ready` into the event queue; template 19's latch word into the sequencer +0.284 ns in `aging` (release 1.4: +0.388 / +0.100 ns) | runs/release-1.5.rst |
| partition hold, every mode and corner | at least 0 | +0.023 ns (`aging`, fast), at a residual SRAM's data input (release 1.4: +0.051 ns) | runs/release-1.5.rst |
| partition data transition / SRAM output load | 1.0 ns / 64 fF | met at every corner (electrical) | runs/release-1.5.rst |
| partition DRC, routing rules, LVS, grid, IR | clean | pass, the kit's extra rules included in the record run (density not checked); IR drop 1.070 mV | runs/release-1.5.rst |
| partition clock insertion / skew, slow, `func` / `aging` (own check, with the port's driver) | budget 2.3 / 0.35 ns in both modes | **misses the skew**: 1.897 / 0.358 and 2.030 / 0.381 ns (release 1.5: 1.866 / 0.292 and 1.994 / 0.312 ns), row `partition-clock-skew` | runs/release-1.6.rst |
| partition clock transition, slow / typical / fast (own check) | 0.5 ns | 0.262 / 0.228 / 0.206 ns | runs/release-1.5.rst |
| partition starting utilization (own check) | 52% | 52.55% (release 1.4: 52.38%) | runs/release-1.5.rst |
| partition scan flush (own check) | every chain | 4 chains flush | runs/release-1.5.rst |
| partition clock routing rule (own check) | Metal4/Metal5, double width and spacing | 0 lower-layer or single-width shapes on 427 non-leaf nets; 0 shapes below 0.42 um outside pin access, smallest 0.440 um (Metal4) and 0.435 um (Metal5) | runs/release-1.5.rst |
| top setup, slow corner, `func` / `aging` (partitions by their views) | at least 0 | +0.778 / +0.137 ns, from the merge into the event output register (release 1.4: +0.796 / +0.201 ns) | runs/release-1.5.rst |
| top hold, every mode and corner, event ports at their minimum delays | at least 0 | +0.051 ns (`aging`, fast) | runs/release-1.5.rst |
| top data transition | 1.0 ns | met at every corner (electrical) | runs/release-1.5.rst |
| top DRC, LVS, supply grid, routing rules, IR | clean | pass, the kit's main rules, partitions as black boxes after their own run passed; IR drop 1.440 mV | runs/release-1.5.rst |
| `clk_core` insertion, flat to every sink, `func` / `aging`, slow (own check) | at most 5.1 ns | 3.268 / 3.492 ns (release 1.4: 3.270 / 3.503 ns) | runs/release-1.5.rst |
| `clk_core` skew, flat to every sink, `func`, slow (own check) | at most 0.6 ns | 0.473 ns (release 1.5: 0.457 ns) | runs/release-1.6.rst |
| flat timing across the hierarchy, every mode and corner (own check) | no negative slack, hold at least +0.010 ns | passes: worst hold +0.022 ns (`aging`, fast) at a residual SRAM's mask input, the event port met; `aging` slow setup +0.209 ns (release 1.5: hold -0.050 ns at the event port) | runs/release-1.6.rst |
| clock transition at every tree pin, flat, slow / typical / fast (own check) | 0.5 ns | 0.262 / 0.228 / 0.206 ns | runs/release-1.5.rst |
| top scan flush (own check) | every chain | 18 chains flush, 0 to 15 through the partitions | runs/release-1.5.rst |
| top clock routing rule (own check) | Metal4/Metal5, double width and spacing | 0 lower-layer or single-width shapes on 232 non-leaf nets; 0 shapes below 0.42 um outside pin access, smallest 0.440 um (Metal4) and 0.420 um (Metal5) | runs/release-1.5.rst |
| four-state simulation (own check) | no control output unknown after reset | passes | runs/release-1.5.rst |

Margins for hand-off (release 1.5): the partition keeps 0.280 ns of setup in `aging` (at the input `evt_ready`; 0.284 ns at a template latch word) and 0.023 ns of hold at the fast corner in `aging`, and the top 0.137 ns and 0.051 ns; flat across the hierarchy the worst hold is -0.050 ns at the event port (listed miss), the `clk_core` insertion keeps 1.61 ns to the 5.1 ns cap in `aging` and the flat skew 0.124 ns to its 0.6 ns limit.

Sizes, fixed at RTL freeze: partition die 1,627.68 x 1,530.90 um (core 10.08 11.34 1,617.60 1,519.56), top die 6,670.56 x 1,712.34 um (core 20.16 18.90 6,650.40 1,693.44, 3.9:1), partitions in R0 at y 52.92 um and x 20.16, 1,687.68, 3,355.20 and 5,022.72 um.
Open items, the cases not yet built among them, are listed in signoff/pending.

![routed top](doc/images/clearwing_sorter_routed.png)

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the function sign-off of both levels with coverage and mutants, the four-state simulation, the long regression of the testbench, the partition's flow to global placement with the floorplan and utilization checks, and early sign-off of both levels. The four-state, regression, floorplan and utilization checks also run on their failing inputs. It prints one summary line.

`make signoff` rebuilds both levels from this checkout to GDS, the partition first, runs `signoff run` at each level with `--record` and every own check below, and prints one line a step; an own check that fails as a listed miss, and a sign-off that ends OPEN on listed rows only, count apart. It runs outside CI. It runs independent steps side by side within the 15-core machine's threads (the top's build beside the partition's sign-off, the own checks beside each other). The release 1.5 build, one run from a clean clone, took 208 minutes: build-shank 49, then build-top 40 beside signoff-shank 90 (its DRC with the kit's extra rules sets that time), signoff-top 29 and the top's flat timing 40 (runs/release-1.5.rst); release 1.4's took 173 and release 1.3's 151. Plan for three and a half hours, and for about an hour and a half more for `signoff run --release` at both levels (the partition's can run beside the top's checks) and `make handoff`. A clean-checkout run of commit 170a3a8, one step after another, took 324 minutes.

Required tools, all on the project's machine image:

- `signoff`, the project's sign-off command, which judges every check and gives the verdict
- OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`)
- Verilator 5 for the testbench and the scan flush, Icarus Verilog for the four-state simulation, Python 3 with NumPy for the reference model and case generator

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench's stimulus and expected results in tests/cases/ |
| `make guard-cross` | the directed case of review row S2, which passes on the present rule |
| `make check-regression`, `check-regression-bad` | the long regression of the testbench at RTL (doc/verification.rst, Long regression), and the same on a wrong expected file |
| `make check-function`, `check-mutants`, `check-early` | `signoff run` with `--only lock,design,bench,coverage`, `--only mutants` and `--early` |
| `make synth-shank` ... `final-shank`, `abstract-shank`, `eco-shank`, `connect-shank` | the partition's flow by stage, its timing views one corner a session, the post-route ECO round, and the supply connection of a finished variant |
| `make synth-top` ... `final-top`, `abstract-top`, `eco-top`, `connect-top` | the top's flow by stage, its timing views one corner a session, the post-route ECO round, and the supply connection of a finished variant |
| `make clock-classes-shank`, `clock-classes-top` | the clock rule check's strays sorted by their place in the tree, after `check-clock-rule-shank` or `-top` |
| `make area-shank` | the partition's cell area by unit and class and its flip-flops by register group, in build/area/area_by_unit.rst |
| `make own-checks`, `own-checks-bad` | the project's own checks, and each of them on its failing input |
| `make signoff` | everything above, from a clean checkout to GDS and sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |

The own checks cover what the command does not measure:

| check | target | limit |
|---|---|---|
| scan flush of every chain, final netlists | `check-scan-shank`, `check-scan-top` | every chain flushes after its length |
| four-state simulation (Icarus) | `check-four-state` | no control output unknown after reset |
| flat timing across the hierarchy, every mode and corner | `check-flat-timing-shank`, `check-flat-timing-top` | no negative setup slack, hold at least +0.010 ns |
| `clk_core` insertion and skew to every sink, flat, `func` and `aging`, slow corner | `check-clock-latency-shank`, `check-clock-latency-top` | 5.1 ns, 0.6 ns |
| clock transition at every clock-tree pin, each corner and mode | `check-clock-slew-shank`, `check-clock-slew-top` | 0.5 ns |
| clock routing rule on each routed database | `check-clock-rule-shank`, `check-clock-rule-top` | non-leaf clock wire on Metal4 and Metal5 at double width and double spacing, lower layers only at pins |
| starting utilization of the partition | `check-utilization-shank` | 52% |
| long regression of the testbench at RTL | `check-regression` | every run passes or is a listed miss |

Builds go to build/, which is kept out of the repository. Flow variants are chosen with `SHANK_VARIANT` and `TOP_VARIANT`, and sign-off takes them as `-D variant=` and `-D shank=`.

## Documents

- doc/specification.rst: the plan, with the arithmetic, scheduler, merge, budgets, floorplan and clocking
- doc/interface.rst: ports, event words, registers and resets
- doc/design_review.rst: the review table
- doc/verification.rst: the reference model, the cases and the test plan
- runs/: the run table and a record of each run that decided something
