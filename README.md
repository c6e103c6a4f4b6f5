# clearwing-sorter

clearwing-sorter is the template-subtraction spike sorter of a four-shank neural recording probe SoC.
Each shank delivers 64 channels at 30 kHz. The sorter correlates 32 stored templates against each 16-sample block, subtracts the best match above threshold and rescans until the overlapping spikes of the block are separated, and sends one 32-bit event per spike in time order.
It is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (`shank_sorter`, five SRAMs each) under a shared top (`clearwing_sorter`).

![routed partition](doc/images/shank_sorter_routed.png)

## Status

Main carries the partition's area recovery of release 1.2, which is not signed off and not released (runs/area-recovery.rst). The RTL holds the template parameters, the lane results, the event queue's release buffer and the offset -1 amplitudes in latch words, and the map read scores both candidates of a template on one pair of multipliers, in two passes when a crossing is listed (specification, Latch words, Lanes and map). The function is unchanged: the held bench passes every case with the same events. The partition's starting utilization on the floorplan of its first whole build is 52.38% (36,977 cells, 620,008 um2), against 56.27% in release 1.1, and the partition maps to 36,320 logic cells at synthesis, buffers and ties aside. That build stopped in the partition's route stage, because the clock tree builder left the latch words' gates unbuffered. The clock hook now builds their branches. A partition-only build of d752a3b routes with no violation and no global-route overflow, meets the clock routing rule at double width and spacing, and keeps +0.088 ns of setup in `aging`, but its clock insertion and spread in `aging` (2.453 and 0.364 ns) are just over the partition's budget of 2.3 and 0.35 ns, and no whole build with sign-off has passed yet (runs/area-recovery.rst). A sign-off run of that partition passed the 27 checks that it finished, gatesim, equivalence, structure, slack, routing and LVS among them, before the session ended during its DRC. The figures in the table below are release 1.1's.

Release 1.1 is commit 357fcbe (runs/release-1.1.rst). It meets the clock routing rule at both levels: the non-leaf clock nets are routed first, alone, on Metal4 and Metal5, and held while every other net is routed, and at the top the entries into the partitions' clock pins are drawn at the rule's width (specification, Clock routing). The clock rule check finds no stray shape at either level (1,404 in the partition and 471 at the top in release 1.0). It was built in a clean clone with build/ linked to an empty folder under /var/cache: the partition once, the top three times on it, with the fixes of the first two tops' sign-off misses committed between them (runs/release-1.1.rst gives each run and commit). Both levels end in SIGNOFF PASS with `--record` (the partition with 29 checks, the top with 30) and under `signoff run --release` (`SIGNOFF PASS shank_sorter: 30 passed`, `SIGNOFF PASS clearwing_sorter: 31 passed`), and every figure that sign-off records lies within its tolerance of runs/signoff.csv. The release also gives the bench a power-on reset with an edge: with a reset low from time zero, the simulator left template parameters behind closed clock gates at their random start values, and the sign-off's gate simulation of the second top failed at one of its random seeds (runs/power-up-state.rst). No RTL changed.

Release 1.0 is commit 6f1e956 (runs/release-1.0.rst); that commit is unchanged, and its build is described there.

The release stands with listed misses, each a row in signoff/pending with its figure:
- the partition's starting utilization, 56.3% against 52%, since the S2 logic grew the partition from 31,799 to 38,562 logic cells on the outline fixed at RTL freeze (met on main, as above, so the row is gone);
- the ECO stage from disk (`make eco-shank`, `make eco-top`): on the partition it runs as an empty round and leaves the database as it was; at the top its three rounds leave two shorts between re-routed nets and clock or partition-pin wires that the router reads with losses (runs/eco-round.rst, row `eco-round`); it was not run on the release 1.1 build;
- the S2 rule's reach and round limit (`s2-reach`, `s2-round-limit`) and the cases not yet built (`case-*`).

Main adds these rows: the top's mutants at 25 of 30 caught with the latch words (`clearwing_sorter:mutants:all`, bar 26), the plan's worst block at 8 lanes when every map read is paired (`s2-paired-budget`, about 63,440 cycles against 62,933), and two weaknesses of the held bench (`case-reset-length`, `bench-reset-edges`).
The hand-off views of the release build were collected and checked by `make handoff`, and doc/integration.rst gives them with their runs.
Each figure below names the run in runs/ that made it.

| target | limit | measured | run |
|---|---|---|---|
| block cycles, workload | at most 62,933 | 60,367 (main: 61,889) | bench `workload`, runs/release-1.1.rst (main: runs/area-recovery.rst) |
| spikes per block x 16 / lanes | at least 10 | 5 x 16 / 8 = 10 | bench `workload`, runs/release-1.1.rst |
| event latency | at most 2,666,667 ns | 2,111,528 ns (main: 2,124,409 ns) | bench `workload`, runs/release-1.1.rst (main: runs/area-recovery.rst) |
| coverage, lines / branches | at least 90% / 90% | partition 98.5% / 98.6% (1,274 of 1,293 lines, 570 of 578 branches), top 98.8% / 98.9% (1,518 of 1,537, 696 of 704) | CI rehearsal on 259ec67, runs/ci-rehearsal.rst (as on 0578166, before the bench's power-on reset) |
| mutants, all / control | 85% / 70% | partition 86.7% / 75%, top 86.7% / 85% | runs/release-1.1.rst |
| partition logic cells, `LANES` = 8 | estimate 18,000 (the sign-off's cell ceiling is twice that) | 38,562 at synthesis, buffers and ties aside (6,671 flip-flops); main: 36,320 (4,449 flip-flops, 2,111 latches) | runs/release-1.1.rst (main: runs/area-by-unit-1.2.rst) |
| top logic cells | estimate 12,000 | 11,020 at synthesis, buffers and ties aside (2,657 flip-flops) | runs/signoff-pass5.rst (synthesis unchanged since) |
| partition setup, slow corner, `func` / `aging` | at least 0 | +0.637 / +0.179 ns | runs/release-1.1.rst |
| partition hold, every mode and corner | at least 0 | +0.021 ns (`aging`, fast) | runs/release-1.1.rst |
| partition data transition / SRAM output load | 1.0 ns / 64 fF | met at every corner (electrical) | runs/release-1.1.rst |
| partition DRC, routing rules, LVS, grid, IR | clean | pass, the kit's extra rules included in the record run (density not checked) | runs/release-1.1.rst |
| partition clock insertion / skew, slow, `func` / `aging` (own check, with the port's driver) | budget 2.3 / 0.35 ns | 1.960 / 0.263 and 2.098 / 0.280 ns | runs/release-1.1.rst |
| partition clock transition, slow / typical / fast (own check) | 0.5 ns | 0.219 / 0.183 / 0.163 ns | runs/release-1.1.rst |
| partition starting utilization (own check) | 52% | 56.3%, listed miss; main: 52.38% | runs/release-1.1.rst (main: runs/area-recovery.rst, first whole build) |
| partition scan flush (own check) | every chain | 4 chains flush | runs/release-1.1.rst |
| partition clock routing rule (own check) | Metal4/Metal5, double width and spacing | 0 lower-layer or single-width shapes on 479 non-leaf nets (1,404 on 277 in release 1.0); 0 shapes below 0.42 um outside pin access, smallest 0.420 um | runs/release-1.1.rst (spacing: the check's run on the release 1.1 database, runs/clock-rule.rst) |
| top setup, slow corner, `func` / `aging` (partitions by their views) | at least 0 | +0.867 / +0.281 ns | runs/release-1.1.rst |
| top hold, every mode and corner, event ports at their minimum delays | at least 0 | +0.047 ns (`aging`, fast) | runs/release-1.1.rst |
| top data transition | 1.0 ns | met at every corner (electrical) | runs/release-1.1.rst |
| top DRC, LVS, supply grid, routing rules, IR | clean | pass, the kit's main rules, partitions as black boxes after their own run passed | runs/release-1.1.rst |
| `clk_core` insertion, flat to every sink, `func` / `aging`, slow (own check) | at most 5.1 ns | 3.356 / 3.592 ns | runs/release-1.1.rst |
| `clk_core` skew, flat to every sink, `func` / `aging`, slow (own check) | at most 0.6 ns | 0.427 / 0.446 ns | runs/release-1.1.rst |
| flat timing across the hierarchy, every mode and corner (own check) | no negative slack, hold at least +0.010 ns | pass; `aging` slow setup +0.179 ns and hold +0.021 ns (`aging`, fast), both inside the partitions | runs/release-1.1.rst |
| clock transition at every tree pin, flat, slow / typical / fast (own check) | 0.5 ns | 0.219 / 0.183 / 0.163 ns | runs/release-1.1.rst |
| top scan flush (own check) | every chain | 18 chains flush, 0 to 15 through the partitions | runs/release-1.1.rst |
| top clock routing rule (own check) | Metal4/Metal5, double width and spacing | 0 lower-layer or single-width shapes on 232 non-leaf nets (471 on 91 of 235 in release 1.0); 0 shapes below 0.42 um outside pin access, smallest 0.440 um | runs/release-1.1.rst (spacing: runs/clock-rule.rst) |
| four-state simulation (own check) | no control output unknown after reset | passes | runs/release-1.1.rst |

Margins for hand-off (release 1.1): the partition keeps 0.179 ns of setup in `aging` and 0.021 ns of hold at the fast corner in `aging`, and the top 0.281 ns and 0.047 ns; flat across the hierarchy the worst hold is +0.021 ns, the `clk_core` insertion keeps 1.51 ns to the 5.1 ns cap in `aging` and the flat skew 0.154 ns to its 0.6 ns limit.

Sizes, fixed at RTL freeze: partition die 1,627.68 x 1,530.90 um (core 10.08 11.34 1,617.60 1,519.56), top die 6,670.56 x 1,712.34 um (core 20.16 18.90 6,650.40 1,693.44, 3.9:1), partitions in R0 at y 52.92 um and x 20.16, 1,687.68, 3,355.20 and 5,022.72 um.
Open items, the cases not yet built among them, are listed in signoff/pending.

![routed top](doc/images/clearwing_sorter_routed.png)

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the function sign-off of both levels with coverage and mutants, the four-state simulation, the partition's flow to global placement with the floorplan and utilization checks, and early sign-off of both levels. The four-state, floorplan and utilization checks also run on their failing inputs. It prints one summary line.

`make signoff` rebuilds both levels from this checkout to GDS, the partition first, runs `signoff run` at each level and every own check below, and prints one line a step, with an own check that fails as a listed miss counted apart. It runs outside CI. On the 15-core machine, the release 1.1 build took 50 minutes for the partition, 26 to 41 for each of its three tops (the detailed-route stage with the clock pass 22 to 39; the later two rebuilt from the route stage with other runs beside them), 42 for the partition's sign-off and 18 to 20 for the top's (runs/release-1.1.rst), and release 1.0's 60 and 56 minutes for the builds (runs/release-1.0.rst), but a clean-checkout run of commit 170a3a8 took 324 minutes (build-shank 127, build-top 115, signoff-shank 104 minutes), so plan for six hours. `make signoff` now runs independent steps side by side within 15 threads (the top's build beside the partition's sign-off, the own checks beside each other), which from release 1.1's step times comes to about two hours; no run of it has finished yet, since the first one on main stopped in the partition's route stage after 27 minutes.

Required tools, all on the project's machine image:

- `signoff`, the project's sign-off command, which judges every check and gives the verdict
- OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`)
- Verilator 5 for the testbench and the scan flush, Icarus Verilog for the four-state simulation, Python 3 with NumPy for the reference model and case generator

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench's stimulus and expected results in tests/cases/ |
| `make guard-cross` | the directed case of review row S2, which passes on the present rule |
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
| flat timing across the hierarchy, every mode and corner | `check-flat-timing-shank`, `check-flat-timing-top` | no negative slack |
| `clk_core` insertion and skew to every sink, flat, `func` and `aging`, slow corner | `check-clock-latency-shank`, `check-clock-latency-top` | 5.1 ns, 0.6 ns |
| clock transition at every clock-tree pin, each corner and mode | `check-clock-slew-shank`, `check-clock-slew-top` | 0.5 ns |
| clock routing rule on each routed database | `check-clock-rule-shank`, `check-clock-rule-top` | non-leaf clock wire on Metal4 and Metal5 at double width and double spacing, lower layers only at pins |
| starting utilization of the partition | `check-utilization-shank` | 52% |

Builds go to build/, which is kept out of the repository. Flow variants are chosen with `SHANK_VARIANT` and `TOP_VARIANT`, and sign-off takes them as `-D variant=` and `-D shank=`.

## Documents

- doc/specification.rst: the plan, with the arithmetic, scheduler, merge, budgets, floorplan and clocking
- doc/interface.rst: ports, event words, registers and resets
- doc/design_review.rst: the review table
- doc/verification.rst: the reference model, the cases and the test plan
- runs/: the run table and a record of each run that decided something
