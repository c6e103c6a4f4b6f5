# clearwing-sorter

clearwing-sorter is the template-subtraction spike sorter of a four-shank neural recording probe SoC.
Each shank delivers 64 channels at 30 kHz. The sorter correlates 32 stored templates against each 16-sample block, subtracts the best match above threshold and rescans until the overlapping spikes of the block are separated, and sends one 32-bit event per spike in time order.
It is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (`shank_sorter`, five SRAMs each) under a shared top (`clearwing_sorter`).

![routed partition](doc/images/shank_sorter_routed.png)

## Status

Release 1.7 is built as commit b441196, by one unbroken `make signoff` from a clean clone, with `signoff run --release` at both levels and `make handoff` on the same build (runs/release-1.7.rst). Sign-off passes at both levels with `--record` (`SIGNOFF PASS shank_sorter: 29 passed`, `SIGNOFF PASS clearwing_sorter: 30 passed`) and under `--release` (`SIGNOFF PASS shank_sorter: 30 passed`, `SIGNOFF PASS clearwing_sorter: 31 passed`), and the project's own checks pass: flat timing across the hierarchy in every mode and corner, the clock latency and transition checks at both levels, the clock routing rule, utilization, scan flush and four-state simulation. Release 1.7 is signed off at both levels, with the items below open.
`make signoff` ended `signoff: 20 passed, 1 listed misses (signoff/pending), 0 failed in 360 min`; its listed miss is the long regression's `long_round_limit` (row `s2-round-limit`).
Release 1.7 changes the partition's clock tree stage only, on release 1.6's RTL, constraints and floorplan: the balance of the gated branches delays each clock gate towards the clock's latest sink and reads clock wires at double width (specification, Clock tree). The partition's `clk_core` skew is 0.275 ns in `func` and 0.289 ns in `aging`, within its 0.35 ns budget.

Open items, each a row in signoff/pending with its figure:
- the S2 rule's round limit (`s2-round-limit`): two full blocks in a row with a held spike lose one spike, `LIMIT_EXITS` 3 a shank in `long_round_limit`, the one listed miss of the long regression;
- the S2 rule's reach (`s2-reach`);
- the ECO stage from disk (`make eco-shank`, `make eco-top`), which leaves a database clean only where its rounds change no cell (runs/eco-round.rst, row `eco-round`). The release build needs no ECO, so the stage is not part of `make signoff` or CI and was not run on this build; its scripts stay in the tree and last ran on the build of commit 10961a2 with the stage of commit 8f2fe4b;
- two cases not built, `case-lanes-16` (a 16-lane build needs an RTL change) and `case-max-block-cycles-clear` (the interface states no outcome).

`make handoff` collected this build's views (`handoff_source: shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off`, and `7 of 7` for the top), and doc/integration.rst gives them with their runs.
Each figure below names the run in runs/ that made it.

| target | limit | measured | run |
|---|---|---|---|
| block cycles, workload | at most 62,933 | 61,889 | runs/release-1.7.rst |
| block cycles, the plan's worst block at 8 lanes, every map read paired (cycle budget) | at most 62,933 | 61,890 of 62,933, 1,043 cycles (1.7%) margin, no deadline exit (case `long_worst_block`) | runs/release-1.7.rst |
| spikes per block x 16 / lanes | at least 10 | 5 x 16 / 8 = 10 | runs/release-1.7.rst |
| event latency | at most 2,666,667 ns | 2,124,430 ns | runs/release-1.7.rst |
| coverage, lines / branches | at least 90% / 90% | partition 98.6% / 99.0%, top 98.8% / 99.2% | runs/release-1.7.rst |
| mutants, all / control | 85% / 70% | partition 93.3% / 85%, top 90% / 95% | runs/release-1.7.rst |
| partition logic cells, `LANES` = 8 | estimate 18,000 (the sign-off's cell ceiling is twice that) | 36,497 at synthesis, buffers and ties aside, 6,571 registers | runs/release-1.7.rst |
| top logic cells | estimate 12,000 | 11,053 at synthesis, buffers and ties aside | runs/release-1.7.rst |
| partition setup, slow corner, `func` / `aging` | at least 0 | +0.645 / +0.348 ns, from template 19's latch word into the sequencer | runs/release-1.7.rst |
| partition hold, every mode and corner | at least 0 | +0.028 ns (`aging`, fast), at a residual SRAM's data input | runs/release-1.7.rst |
| partition data transition / SRAM output load | 1.0 ns / 64 fF | met at every corner (electrical) | runs/release-1.7.rst |
| partition DRC, routing rules, LVS, grid, IR | clean | pass, the kit's extra rules included in the record run (density not checked); IR drop 2.166 mV | runs/release-1.7.rst |
| partition clock insertion / skew, slow, `func` / `aging` (own check, with the port's driver) | budget 2.3 / 0.35 ns in both modes | 1.840 / 0.275 and 1.963 / 0.289 ns | runs/release-1.7.rst |
| partition clock transition, slow / typical / fast (own check) | 0.5 ns | 0.277 / 0.245 / 0.226 ns | runs/release-1.7.rst |
| partition starting utilization (own check) | 52% | 52.48% | runs/release-1.7.rst |
| partition scan flush (own check) | every chain | 4 chains flush | runs/release-1.7.rst |
| partition clock routing rule (own check) | Metal4/Metal5, double width and spacing | 0 lower-layer or single-width shapes on 443 non-leaf nets, 0 shapes below double spacing outside pin access | runs/release-1.7.rst |
| top setup, slow corner, `func` / `aging` (partitions by their views) | at least 0 | +0.812 / +0.168 ns, from the merge into the event output register | runs/release-1.7.rst |
| top hold, every mode and corner, event ports at their minimum delays | at least 0 | +0.053 ns (`aging`, fast), from the merge into the event output register | runs/release-1.7.rst |
| top data transition | 1.0 ns | met at every corner (electrical) | runs/release-1.7.rst |
| top DRC, LVS, supply grid, routing rules, IR | clean | pass, the kit's main rules, partitions as black boxes after their own run passed; IR drop 1.346 mV | runs/release-1.7.rst |
| `clk_core` insertion, flat to every sink, `func` / `aging`, slow (own check) | at most 5.1 ns | 3.248 / 3.468 ns | runs/release-1.7.rst |
| `clk_core` skew, flat to every sink, `func`, slow (own check) | at most 0.6 ns | 0.440 ns (`aging` 0.453 ns); inside each partition 0.275 ns | runs/release-1.7.rst |
| flat timing across the hierarchy, every mode and corner (own check) | no negative slack, hold at least +0.010 ns | passes in all nine sessions: worst hold +0.028 ns (`aging`, fast) inside the partitions, the partition's own margin; `aging` slow setup +0.168 ns | runs/release-1.7.rst |
| clock transition at every tree pin, flat, slow / typical / fast (own check) | 0.5 ns | 0.277 / 0.245 / 0.226 ns | runs/release-1.7.rst |
| top scan flush (own check) | every chain | 18 chains flush, 0 to 15 through the partitions | runs/release-1.7.rst |
| top clock routing rule (own check) | Metal4/Metal5, double width and spacing | 0 lower-layer or single-width shapes on 228 non-leaf nets, 0 shapes below double spacing outside pin access | runs/release-1.7.rst |
| four-state simulation (own check) | no control output unknown after reset | passes | runs/release-1.7.rst |

Margins for hand-off (release 1.7): the partition keeps 0.348 ns of setup in `aging` (template 19's latch word into the sequencer) and 0.028 ns of hold at the fast corner in `aging`, and the top 0.168 ns and 0.053 ns; flat across the hierarchy the worst hold is +0.028 ns (`aging`, fast, inside the partitions), the `clk_core` insertion keeps 1.63 ns to the 5.1 ns cap in `aging` and the flat skew 0.160 ns to its 0.6 ns limit in `func` (0.147 ns in `aging`), and the partition's skew 0.061 ns to its 0.35 ns budget in `aging`.

Sizes, fixed at RTL freeze: partition die 1,627.68 x 1,530.90 um (core 10.08 11.34 1,617.60 1,519.56), top die 6,670.56 x 1,712.34 um (core 20.16 18.90 6,650.40 1,693.44, 3.9:1), partitions in R0 at y 52.92 um and x 20.16, 1,687.68, 3,355.20 and 5,022.72 um.
Open items, the cases not yet built among them, are listed in signoff/pending.

![routed top](doc/images/clearwing_sorter_routed.png)

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the function sign-off of both levels with coverage and mutants, the four-state simulation, the long regression of the testbench, the partition's flow to global placement with the floorplan and utilization checks, and early sign-off of both levels. The four-state, regression, floorplan and utilization checks also run on their failing inputs. It prints one summary line.

`make signoff` rebuilds both levels from this checkout to GDS, the partition first, runs `signoff run` at each level with `--record` and every own check below, and prints one line a step; an own check that fails as a listed miss, and a sign-off that ends OPEN on listed rows only, count apart. It runs outside CI. It runs independent steps side by side within the 15-core machine's threads (the top's build beside the partition's sign-off, the own checks beside each other). The release 1.7 build, one run from a clean clone, took 360 minutes: build-shank 115, then build-top 55 beside signoff-shank 146 (its DRC with the kit's extra rules sets that time, the latch-up deck about two hours), signoff-top 51 and the top's own timing checks 47 (runs/release-1.7.rst). Plan for six hours, and for about an hour and a half more for `signoff run --release` at both levels (the partition's can start once the partition's record run has its layout, and the top's only after the partition's record run has passed, since the top's LVS takes the partition as signed off by it) and `make handoff`. A clean-checkout run of commit 170a3a8, one step after another, took 324 minutes.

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
