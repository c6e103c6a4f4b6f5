# clearwing-sorter

clearwing-sorter is the template-subtraction spike sorter of a four-shank neural recording probe SoC.
Each shank delivers 64 channels at 30 kHz. The sorter correlates 32 stored templates against each 16-sample block, subtracts the best match above threshold and rescans until the overlapping spikes of the block are separated, and sends one 32-bit event per spike in time order.
It is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (`shank_sorter`, five SRAMs each) under a shared top (`clearwing_sorter`).

![placed partition](doc/images/shank_sorter_placed.png)

## Status

The design is not signed off. The RTL is complete at `LANES` = 8 and passes its testbench and the mutant check at the top.
Both levels are placed at 118 MHz within the trial target; clock trees, routing, GDS and the full `signoff run` are not done yet.
Each figure names the run in runs/ that made it and the commit it ran on.

| target | limit | measured | run, commit |
|---|---|---|---|
| block cycles, workload | at most 62,933 | 60,248 | bench `workload`, 6caa0af |
| spikes per block x 16 / lanes | at least 10 | 5 x 16 / 8 = 10 | bench `workload`, 6caa0af |
| event latency | at most 2,666,667 ns | 2,110,512 ns | bench `workload`, 6caa0af |
| partition placed, slow corner, `func` / `aging` WNS | at least -0.42 ns | +0.82 / +0.43 ns | runs/shank-placement.rst, `p2`, 6caa0af |
| top placed, slow corner, `func` / `aging` WNS (provisional partition views) | at least -0.42 ns | +1.152 / +0.625 ns | runs/top-placement.rst, `p2`, 6caa0af |
| partition starting utilization | 52% | 52.1% | runs/shank-placement.rst, `p2`, 6caa0af |
| partition logic cells (estimate 18,000) | at most 54,000 synthesized | 31,799 | runs/sizing-lanes.rst, 6caa0af |
| top logic cells (estimate 12,000) | at most 36,000 synthesized | 10,577 | runs/top-placement.rst |
| mutants, top | 85% / 70% | 86.7% / 75% and pass | runs/mutants.rst, 6caa0af |
| clock insertion, skew, clock slew, IR drop, DRC, LVS | per the specification | not run | |

Sizes: partition 1,627.68 x 1,530.90 um, die 6,670.56 x 1,712.34 um (3.9:1).
Open items, the cases not yet built among them, are listed in signoff/pending. Known open design faults: review row S2 (a spike at offset 16 can be reported as a channel-sharing template, `make guard-cross` fails on it).

![placed top](doc/images/clearwing_sorter_placed.png)

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off function checks of both levels, the partition's flow to global placement, early sign-off of both levels and the floorplan check, and prints one summary line.

Required tools, all on the project's machine image:

- `signoff`, the project's sign-off command, which judges every check and gives the verdict
- OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`)
- Verilator 5 for the testbench, Python 3 with NumPy for the reference model and case generator

| target | what it does |
|---|---|
| `make guard-cross` | the directed case of review row S2, a listed miss that fails on the present rule |
| `make cases` | regenerates the testbench's stimulus and expected results in tests/cases/ |
| `make check-function` | `signoff run --only lock,design,bench` at both levels |
| `make check-mutants` | the mutant check at both levels |
| `make synth-shank`, `floorplan-shank`, `place-shank`, `cts-shank`, `route-shank`, `final-shank`, `abstract-shank` | the partition's flow by stage |
| `make synth-top`, `floorplan-top`, `place-top` | the top's flow by stage |
| `make check-early` | `signoff run --early` on the placed partition and the synthesized top |
| `make ci` | all of the above that CI runs |

Builds go to build/, which is kept out of the repository.

## Documents

- doc/specification.rst: the plan, with the arithmetic, scheduler, merge, budgets, floorplan and clocking
- doc/interface.rst: ports, event words, registers and resets
- doc/design_review.rst: the review table
- doc/verification.rst: the reference model, the cases and the test plan
- runs/: the run table and a record of each run that decided something
