# clearwing-sorter

clearwing-sorter is the template-subtraction spike sorter of a four-shank neural recording probe SoC.
Each shank delivers 64 channels at 30 kHz. The sorter correlates 32 stored templates against each 16-sample block, subtracts the best match above threshold and rescans until the overlapping spikes of the block are separated, and sends one 32-bit event per spike in time order.
It is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (`shank_sorter`, five SRAMs each) under a shared top (`clearwing_sorter`).

![routed partition](doc/images/shank_sorter_routed.png)

## Status

The RTL is frozen at commit 6caa0af (`LANES` = 8). Both levels have been routed to GDS four times and run through `signoff run`; the fourth pass is runs/signoff-pass4.rst.
The partition `r4` is signed off: its full run, DRC with the kit's extra rules, LVS, IR and mutants among its checks, ends in SIGNOFF PASS. Its hold margin at the fast corner in `aging` is 0.15 ps, a pass without margin.
The top `t10`, rebuilt from synthesis on the views and abstract of `r4`, is signed off: its full run ends in SIGNOFF PASS with the partitions as black boxes in DRC and LVS, DRC on the kit's main rules. Its first full run had failed LVS and levels only on two pending rows written for the earlier partition; the rows were removed and the run repeated.
The project's own clock routing rule still fails at both levels, and the partition's clock skew is over its 0.35 ns share; both are listed in signoff/pending. The trial `r5` (runs/shank-clock-trial.rst) brought the skew to 0.279 / 0.291 ns and the fast-corner hold to 18 ps with a branch balance and a per-corner post-route repair, which the flow now has; no signed-off build uses them yet. `make signoff` has not yet been run end to end from a clean checkout: `r4` was routed again from the global route of earlier variants.
Each figure names the run in runs/ that made it.

| target | limit | measured | run |
|---|---|---|---|
| block cycles, workload | at most 62,933 | 60,248 | bench `workload` |
| spikes per block x 16 / lanes | at least 10 | 5 x 16 / 8 = 10 | bench `workload` |
| event latency | at most 2,666,667 ns | 2,110,512 ns | bench `workload` |
| coverage, lines / branches | at least 90% / 90% | partition 98.20% / 98.29%, top 98.54% / 98.65% | runs/coverage.rst |
| mutants, all / control | 85% / 70% | partition 93.3% / 85%, top 86.7% / 85% | runs/mutants.rst |
| partition setup, slow corner, `func` / `aging` | at least 0 | +0.790 / +0.202 ns | runs/signoff-pass4.rst, `r4` |
| partition hold, every mode and corner | at least 0 | +0.00015 ns (`aging`, fast) | runs/signoff-pass4.rst, `r4` |
| partition data transition / SRAM output load | 1.0 ns / 64 fF | met at every corner (electrical) | runs/signoff-pass4.rst, `r4` |
| partition DRC, routing rules, LVS, grid, IR | clean | pass, the kit's extra rules included (density not checked) | runs/signoff-pass4.rst, `r4` |
| partition clock insertion / skew, slow, `func` and `aging` (own check, with the port's driver) | budget 2.3 / 0.35 ns | 1.878 / 0.428 and 2.003 / 0.452 ns | runs/signoff-pass4.rst, `r4` |
| partition clock transition, slow / typical / fast (own check) | 0.5 ns | 0.255 / 0.212 / 0.182 ns | runs/signoff-pass4.rst, `r4` |
| partition starting utilization (own check) | 52% | 52.13% | runs/signoff-pass4.rst, `r4` |
| partition scan flush (own check) | every chain | 4 chains flush | runs/signoff-pass4.rst, `r4` |
| partition clock routing rule (own check) | Metal4/Metal5, double width | 626 lower-layer shapes on 148 of 229 non-leaf nets | runs/signoff-pass4.rst, `r4` |
| top setup, slow corner, `func` / `aging` (partitions by their views) | at least 0 | +0.764 / +0.115 ns | runs/signoff-pass4.rst, `t10` |
| top hold, every mode and corner | at least 0 | +0.056 ns (`aging`, fast) | runs/signoff-pass4.rst, `t10` |
| top data transition | 1.0 ns | met at every corner (electrical) | runs/signoff-pass4.rst, `t10` |
| top DRC, LVS, supply grid, routing rules, IR | clean | pass, the kit's main rules, partitions as black boxes after their own run passed | runs/signoff-pass4.rst, `t10` |
| `clk_core` insertion, flat to every sink, `func` / `aging`, slow (own check) | at most 5.1 ns | 3.290 / 3.518 ns | runs/signoff-pass4.rst, `t10` on `r4` |
| `clk_core` skew, flat to every sink, `func` / `aging`, slow (own check) | at most 0.6 ns | 0.470 / 0.501 ns | runs/signoff-pass4.rst, `t10` on `r4` |
| flat timing across the hierarchy, every mode and corner (own check) | no negative slack | pass; `aging` slow setup +0.115 ns on the top's merge path, hold +0.000 ns (`aging`, fast) inside the partitions | runs/signoff-pass4.rst, `t10` on `r4` |
| clock transition at every tree pin, flat, slow / typical / fast (own check) | 0.5 ns | 0.255 / 0.212 / 0.182 ns | runs/signoff-pass4.rst, `t10` on `r4` |
| top scan flush (own check) | every chain | 18 chains flush, 0 to 15 through the partitions | runs/signoff-pass4.rst, `t10` |
| top clock routing rule (own check) | Metal4/Metal5, double width | 304 lower-layer shapes on 65 of 169 non-leaf nets | runs/signoff-pass4.rst, `t10` |
| four-state simulation (own check) | no control output unknown after reset | passes | CI |

Margins for hand-off: the partition `r4` keeps 0.202 ns of setup in `aging` but only 0.15 ps of hold at the fast corner in `aging`, too little to hand off, since the post-route repair read the fast corner on the slow corner's wire capacitance; the top `t10` keeps 0.115 ns of `aging` setup and 0.056 ns of hold; the flat `clk_core` insertion keeps 1.58 ns to the 5.1 ns cap in `aging` and the flat skew 0.099 ns to its 0.6 ns limit.

Sizes, fixed at RTL freeze: partition die 1,627.68 x 1,530.90 um (core 10.08 11.34 1,617.60 1,519.56), top die 6,670.56 x 1,712.34 um (core 20.16 18.90 6,650.40 1,693.44, 3.9:1), partitions in R0 at y 52.92 um and x 20.16, 1,687.68, 3,355.20 and 5,022.72 um.
Open items, the cases not yet built among them, are listed in signoff/pending. Known open design faults: review row S2 (a spike at offset 16 can be reported as a channel-sharing template, `make guard-cross` fails on it).

![routed top](doc/images/clearwing_sorter_routed.png)

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the function sign-off of both levels with coverage and mutants, the four-state simulation, the partition's flow to global placement with the floorplan and utilization checks, and early sign-off of both levels. The four-state, floorplan and utilization checks also run on their failing inputs. It prints one summary line.

`make signoff` rebuilds both levels from this checkout to GDS, the partition first, runs `signoff run` at each level and every own check below, and prints one line a step. It takes hours and runs outside CI.

Required tools, all on the project's machine image:

- `signoff`, the project's sign-off command, which judges every check and gives the verdict
- OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`)
- Verilator 5 for the testbench and the scan flush, Icarus Verilog for the four-state simulation, Python 3 with NumPy for the reference model and case generator

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench's stimulus and expected results in tests/cases/ |
| `make guard-cross` | the directed case of review row S2, a listed miss that fails on the present rule |
| `make check-function`, `check-mutants`, `check-early` | `signoff run` with `--only lock,design,bench,coverage`, `--only mutants` and `--early` |
| `make synth-shank` ... `final-shank`, `abstract-shank`, `eco-shank`, `connect-shank` | the partition's flow by stage, its timing views one corner a session, the post-route ECO round, and the supply connection of a finished variant |
| `make synth-top` ... `final-top`, `abstract-top`, `connect-top` | the top's flow by stage, its timing views one corner a session, and the supply connection of a finished variant |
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
| clock routing rule on each routed database | `check-clock-rule-shank`, `check-clock-rule-top` | non-leaf clock wire on Metal4 and Metal5 at double width, lower layers only at pins |
| starting utilization of the partition | `check-utilization-shank` | 52% |

Builds go to build/, which is kept out of the repository. Flow variants are chosen with `SHANK_VARIANT` and `TOP_VARIANT`, and sign-off takes them as `-D variant=` and `-D shank=`.

## Documents

- doc/specification.rst: the plan, with the arithmetic, scheduler, merge, budgets, floorplan and clocking
- doc/interface.rst: ports, event words, registers and resets
- doc/design_review.rst: the review table
- doc/verification.rst: the reference model, the cases and the test plan
- runs/: the run table and a record of each run that decided something
