# clearwing-sorter

clearwing-sorter is the template-subtraction spike sorter of a four-shank neural recording probe SoC.
Each shank delivers 64 channels at 30 kHz. The sorter correlates 32 stored templates against each 16-sample block, subtracts the best match above threshold and rescans until the overlapping spikes of the block are separated, and sends one 32-bit event per spike in time order.
It is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (`shank_sorter`, five SRAMs each) under a shared top (`clearwing_sorter`).

![placed partition](doc/images/shank_sorter_placed.png)

## Status

The design is not signed off. The RTL is complete at `LANES` = 8 and passes its testbench; both levels are in the trial-placement stage.
Each figure names the run in runs/ that made it and the commit it ran on.

| target | limit | measured | run, commit |
|---|---|---|---|
| block cycles, workload | at most 62,933 | 60,229 | bench `workload`, b6802bb |
| spikes per block x 16 / lanes | at least 10 | 5 x 16 / 8 = 10 | bench `workload`, b6802bb |
| event latency | at most 2,666,667 ns | 2,110,342 ns | bench `workload`, b6802bb |
| partition logic cells (estimate 18,000) | at most 54,000 synthesized | 30,751 | runs/sizing-lanes.rst |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off function checks of both levels, the partition's flow to global placement, early sign-off of both levels and the floorplan check, and prints one summary line.

Required tools, all on the project's machine image:

- `signoff`, the project's sign-off command, which judges every check and gives the verdict
- OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`)
- Verilator 5 for the testbench, Python 3 with NumPy for the reference model and case generator

| target | what it does |
|---|---|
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
