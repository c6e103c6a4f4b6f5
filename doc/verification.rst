Verification
============

The sorter is checked at its top, ``clearwing_sorter``, by one self-checking testbench that drives the real sample, register and core clocks.
Every expected event and register value comes from a reference model written from the specification alone, never from the RTL.

Reference model
---------------

``model/sorter_model.py`` follows the specification's Arithmetic, Selection and Scheduler sections bit for bit.
It stores each slot as a residual, scans every template at the 16 offsets and the guard, and runs ``ROUNDS`` rounds of map read, subtract and rescan, then the final map read that counts ``LIMIT_EXITS``.
It counts ``WIDE_RESCANS``, missing samples and slips, packs event words and merges the shanks in the order of the interface (timestamp, shank, template, detection).

The model has no clock.
A deadline is modelled as a cap on the subtractions of one block, so the generator can list every outcome that a deadline can give.
Cases other than the deadline case therefore keep every block well inside its period: the workload's blocks take the planned budget of about 55,000 of the 62,933 cycles, and the other runs' blocks less than half of it.

Cases
-----

``tests/cases/generate.py`` (``make cases``) builds each run from a seed and writes three files that the testbench reads with ``$readmemh``:

- ``NAME.cmd``: register accesses with their expected values, waits on sample slots, resets, ``evt_ready`` stalls and the end of the run;
- ``NAME.smp``: every slot of the four lanes, with the valid clock within the slot, the frame mark and a second, earlier valid where a case needs one;
- ``NAME.evt``: the expected events in merge order.

The generator draws spikes from the loaded templates and redraws a block until the model sorts exactly the injected spikes (template and timestamp), so the workload's figure counts real spikes.
Each expected event carries a mode:

- exact: it must come, in order;
- prefix: the events of one shank and block must be the first rounds of the model's order (a block closed at its deadline);
- any: it may come or not, in order (blocks cut by a reset, or scanned just before the run ends).

The model is run again from the next block boundary after a core or sample reset, as the specification's restart rule requires.

Testbench
---------

``tb/clearwing_tb.sv`` instantiates the design as ``dut`` without parameter overrides and selects its run with ``+test=NAME``.
The clocks start at different phases, ``clk_core`` at ``+period_ns`` (8.474 ns by default), ``clk_smp`` at 130.208 ns and ``clk_reg`` at 80 ns.

- The lanes follow the sample-stream rules: slots of four ``clk_smp`` cycles counted from the release of ``rst_smp_n``, one valid per slot in any of its clocks, the frame mark on channel 0.
- The register host is four-phase and sends the next request as soon as ``reg_ack`` is low.
- The event monitor takes a word on each rising edge with ``evt_valid`` and ``evt_ready`` high and fails on a missing, extra, reordered or wrong event. It also fails when ``evt_valid`` is high in a core reset, and when an event leaves later than 2,666,667 ns after the ``clk_smp`` edge that delivered channel 0 of its first frame.
- A watchdog ends every run at 1.25 times its planned length.

The workload prints ``FIGURE block_cycles`` (the largest ``MAX_BLOCK_CYCLES`` of the four shanks), ``FIGURE spikes_per_block`` (the fewest events that match an injected spike in one sorted block), ``FIGURE lanes`` (``STATUS`` bits 12:8) and ``FIGURE event_latency_ns``.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review cases
     - simulated
   * - ``workload``
     - ten spikes per block on every shank, rescan sets of exactly 16 templates, blocks 0 and 1 sorted and checked against the injected spikes, figures, status counters
     - R4, R13
     - 2.7 ms
   * - ``boundary``
     - lone spikes at offsets 0 to 3 and 12 to 15, two spikes with an inverted one, 11 and 12 spikes in a block, a block closed at its deadline inside 32-template rescans, rescan sets over 16, slips, every valid clock and a doubled valid, ``rst_smp_n`` alone during the template load, ``rst_reg_n`` in each step of a window write while events leave, ``rst_reg_n`` alone with an access in its first cycle, a 40,000-cycle stall, ``rst_core_n`` alone after the events
     - R1, R2, R3, R6, R8, R9, R10
     - 2.8 ms
   * - ``backpressure``
     - ``evt_ready`` low for 62,000 cycles and for two block periods, every reset together during sample traffic, templates kept through it
     - R6, R8
     - 3.7 ms
   * - ``lanes``
     - sorting of shank 2 off with ``SHANK_ENABLE`` set, ``LANE_LOST`` and latency of the other shanks, shank 2's lane stopped for three block periods, a whole-frame dropout on shank 0, sorting back on, ``rst_core_n`` alone with a request raised in it, a 15,000-cycle stall
     - R6, R7, R8
     - 2.9 ms
   * - ``registers``
     - reset values, read and write of every register, read-only and reserved addresses, the template window, ``rst_core_n`` in each core cycle of a window write and of a read, sample counters and their clearing writes
     - R9
     - 1.2 ms

The five runs simulate about 13.3 ms together.
Cases that are not built, and why, are listed in the testbench's pending list.

Running
-------

``tb/run_bench.sh`` builds the testbench with Verilator (``--binary --timing``) over the RTL, the kit's SRAM models and its standard-cell models, into ``build/bench``, and runs the named runs or all of them.
``+trace`` prints every register access and event.
