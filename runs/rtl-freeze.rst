RTL freeze
==========

The RTL is frozen at commit 6caa0af, the last commit that changed rtl/. Every later run in this folder, the routed partition ``r1`` and its ``r1n`` and ``r1_eco`` copies and the routed top ``t5``, was built from it.
From here on an RTL change is an ECO: the frozen RTL and scripts stay as they are, and the change is a patch in eco/ with its own sign-off configuration.

The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``shank_sorter``
     - 1,627.68 x 1,530.90
     - 10.08 11.34 to 1,617.60 1,519.56
   * - ``clearwing_sorter``
     - 6,670.56 x 1,712.34 (3.9:1)
     - 20.16 18.90 to 6,650.40 1,693.44

The four partitions stand in R0 at y = 52.92 um and x = 20.16, 1,687.68, 3,355.20 and 5,022.72 um, with 39.84 um channels, a 34.02 um south strip and a 109.62 um north strip.

The runs that followed the freeze asked for no RTL change. The coverage and mutant work changed only the testbench and its cases (runs/coverage.rst, runs/mutants.rst).

Changes after the freeze
------------------------

Design review row S2 changed the selection rule after the freeze, so the change went into rtl/ itself rather than into a patch in eco/.
The directed case ``guard_cross`` showed the fault on the frozen RTL:

.. code-block:: text

   guard_cross      7.1 s  BENCH FAIL guard_cross: unexpected event (timestamp 31 = block 1 offset 15, shank 0, template 13, amplitude 78), next expected (timestamp 32 = block 2 offset 0, shank 0, template 12, amplitude 81) at 2289.155 us

The RTL now follows the specification (Selection, Crossing and held lists, Offset -1 and the ring, Lanes and map, Events, Merge):

- The window feeds the first pass's extra lane with lane 0's sample one step late and zero at the first step of each channel, so that lane gives offset -1 without weight column 0. At 16 lanes it is a lane of its own.
- The amplitude unit converts nine results in each pass and, after the guard, forms the first product of the crossing score on the shared multiplier.
- The map read latches ``THRESHOLD`` at the block's scan start, keeps the four-entry crossing list in short form and the three held lists with the offset -1 amplitudes of the block before, and scores the best candidate and the best without offset 15 in the same eight cycles with a second pair of serial products, so the hold test adds no map read cycles.
- The subtractor takes offset -1 as offset 15 of the block before and neither reads nor writes the word of weight column 0, which lies in the slot that the writer fills.
- The scheduler hands the held list on only to the block that follows a scanned block, and the partition event entry gains bit 31 (early). The top's queues carry 32 bits, the merge sends early entries before offset 0, and the timestamp of an early entry comes from the block before, kept in a register.

Files: rtl/shank/ (shank_amplitude, shank_event_queue, shank_mac_array, shank_map_read, shank_scan_sequencer, shank_scheduler, shank_sorter, shank_subtractor, shank_window) and rtl/top/ (clearwing_sorter, event_merge, event_queue, timestamp).
Two unit benches follow the new ports and job sizes: the parameter bench counts nine products in the first pass and ten in the last (the offset -1 lane and the crossing score's first product), and both partition unit benches take a 32-bit event entry.

The runs of record and ``guard_cross`` on the changed RTL (tb/run_bench.sh, at a machine load of about 1):

.. code-block:: text

   workload         9.3 s  BENCH PASS
   FIGURE block_cycles 60367
   FIGURE spikes_per_block 5
   FIGURE lanes 8
   FIGURE event_latency_ns 2111528
   boundary        18.3 s  BENCH PASS
   backpressure    20.4 s  BENCH PASS
   lanes            9.8 s  BENCH PASS
   guard_cross     13.2 s  BENCH PASS

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        8 of 8 items passed, 33 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

The last lines are the partition's sign-off of lock, design and bench, whose runs do not include ``guard_cross`` yet. The top's gives the same three passes (bench 9 of 9, 46 s of runs).
The five unit benches pass, and the partition's assertions hold in the same five runs built with assertions enabled.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - changed RTL
   * - workload ``block_cycles`` (limit 62,933)
     - 60,248
     - 60,367
   * - workload ``spikes_per_block``
     - 5
     - 5
   * - workload ``event_latency_ns`` (limit 2,666,667)
     - 2,110,512
     - 2,111,528
   * - ``guard_cross``
     - fails
     - passes
   * - partition logic cells at synthesis (base variant, buffers and ties aside)
     - 31,799
     - 38,640
   * - partition flip-flops at synthesis
     - 5,894
     - 6,671
   * - partition cell area at synthesis without buffers (um2)
     - 524,032
     - 614,538

Each scan run now ends about 20 cycles later, because the map read waits for the last crossing score, where the specification's budget counts 17.
The cell area grew by 17%, mostly in the map read (the second pair of serial products alone maps to about 2,100 cells).
Scaled from the floorplan's cell area, that puts the partition's starting utilization at about 56.5% on the frozen outline against 52.1%, an estimate that no placement has checked yet.

Not run on the changed RTL: coverage, mutants, gate-level simulation, equivalence and every physical check. The routed databases of record (``r4``, ``t10``) are older than the RTL, so the sign-off's rtl check cannot pass on them until both levels are built again.
At 16 lanes the RTL passes lint, and a copy with ``LANES`` set to 16 passes the workload (55,610 block cycles, 10 spikes a block), lanes and ``guard_cross`` cases written for 16 lanes. The generator stops on the boundary case at 16 lanes ("queue 3 wraps before the sample reset"), so that case was not run.

Held and crossing list writes by decoded position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check runs the benches on the RTL as Yosys reads it, and with no mutant on, ``guard_cross`` failed there at both levels while it passed on the RTL itself:

.. code-block:: text

   with no mutant on, run test=guard_cross of clearwing_tb does not pass on the RTL as Yosys reads it: BENCH FAIL guard_cross: unexpected event (timestamp 31 = block 1 offset 15, shank 2, template 23, amplitude 74), next expected (timestamp 31 = block 1 offset 15, shank 2, template 29, amplitude 72) at 2381.284 us

The cause was found by running the bench with the map read alone replaced by Yosys's reading of it (same passes as the check's, written back as Verilog) and printing the crossing list of shank 2 in both runs.
The map read wrote its held list and its crossing list with variable part-selects (``building[5*building_count[1:0] +: 5]``, ``cross_forms[16*cross_place +: 16]`` and the template and channel fields beside it).
Yosys reads such a write as a mask and a part-select of the new value shifted by minus the offset, ``cross_form[-16 +: 64]`` for entry 1, and Verilator reads a part-select that starts below bit 0 as unknown, so in that reading only entry 0 of each list was ever written.
The writes now go through a loop over the four positions with a comparison each, which both read the same way; the logic that they describe is the same.
With the change, the bench with Yosys's reading of the map read passes ``guard_cross``, as the RTL does.
No other RTL file writes a variable part-select outside a loop over constants.
