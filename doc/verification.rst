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
A block that waits for a queue buffer past its deadline and is closed unscanned has a cap of zero.
Other blocks are kept inside their period.
At 8 lanes the workload's blocks take about 60,200 of the 62,933 cycles, and the other runs' blocks about half of that.

Cases
-----

``tests/cases/generate.py`` (``make cases``) builds each run from a seed and writes three files that the testbench reads with ``$readmemh``:

- ``NAME.cmd``: register accesses with their expected values, waits on sample slots, resets, ``evt_ready`` stalls and the end of the run;
- ``NAME.smp``: every slot of the four lanes, with the valid clock within the slot, the frame mark and a second, earlier valid where a case needs one;
- ``NAME.evt``: the expected events in merge order.

The cases are written for the built lane count, 8 (``ROUNDS`` = 5).
``--lanes 16`` writes them for a 16-lane build, and every run reads ``STATUS`` to check that the build matches.

The generator draws spikes from the loaded templates and redraws a block until the model sorts exactly the injected spikes (template and timestamp), so the workload's figure counts real spikes.
Each expected event carries a mode:

- exact: it must come, in order;
- prefix: the events of one shank and block must be the first rounds of the model's order (a block closed at its deadline);
- any: it may come or not, in order (blocks cut by a reset, or scanned just before the run ends).

The event word carries only bits 14 to 6 of the amplitude, and with spike-shaped templates an error of a few thousand in the correlation does not reach those bits.
The backpressure run therefore uses selection templates: one weight per channel, from a small set of magnitudes (1 to 7) that gives every template of a shank the same energy of 33 to 56.
A spike then correlates only at its own offset, an error of 16 in the correlation moves the event amplitude, and scores are set to the unit by choosing the spike's gain and one of its samples.
Each of its first three blocks ends on one decision: a fifth round between two candidates whose scores differ by at most 4096, a winner that scores one above ``THRESHOLD``, and a fifth round between two templates of equal score beside a spike that scores exactly ``THRESHOLD``.
Templates 0 and 31, the ends of the map read's order, carry the strongest spikes, and the 14 events of each shank in blocks 0 to 2 cover every correlation lane.
Each shank also loads one tap template with every weight negative, scaled for shift 0 (R = 256 / E rounded), so that a moves in steps of 16 R and bits 6 to 14 of the product c x R reach the event word.
Its spike at offset 15 of block 2 lies one to three of those steps below its spike at offset 16 and must be held back by the guard, and its spike in block 3 has bit 7 of a clear.

The model is run again from the next block boundary after a core reset, and from block 0 after a sample reset, as the specification's restart rule requires.
The generator keeps its own schedule of the run and stops with an error when a timed step (a reset at a slot, the end of the configuration before the first scan) cannot be met. The testbench checks the same points and fails when the design is slower than the schedule.

Testbench
---------

``tb/clearwing_tb.sv`` instantiates the design as ``dut`` without parameter overrides and selects its run with ``+test=NAME``.
The clocks start at different phases, ``clk_core`` at ``+period_ns`` (8.474 ns by default), ``clk_smp`` at 130.208 ns and ``clk_reg`` at 80 ns.

- The lanes follow the sample-stream rules. Cycle 0 of the slot count is the fourth ``clk_smp`` edge that sees ``rst_smp_n`` high, a slot is four cycles, and each slot carries one valid in any of its cycles with the frame mark on channel 0.
- The register host is four-phase. It raises the next request on the ``clk_reg`` falling edge at which it sees ``reg_ack`` low, so back-to-back transfers run at the port's own rate of six ``clk_reg`` cycles. Every 16th request is held one cycle after ``reg_ack`` rises.
- The event monitor takes a word on each rising edge with ``evt_valid`` and ``evt_ready`` high and fails on a missing, extra, reordered or wrong event. It also fails when ``evt_valid`` is high in a core reset, when a word that was not taken changes or is withdrawn, and when an event leaves later than 2,666,667 ns after the ``clk_smp`` edge that delivered channel 0 of its first frame.
- ``reg_ack`` must stay high until ``reg_req`` falls, unless a reset intervenes, and ``reg_rdata`` must not change while ``reg_ack`` is high.
- ``evt_ready`` is high, random (one ``$urandom`` for four cycles), or low for a set number of cycles once a given number of events of a given block or later have been taken.
- ``scan_mode`` is low except at the start of the boundary run, where it is raised while the resets are asserted.
- A watchdog ends every run at 1.25 times its planned length.

The workload prints ``FIGURE block_cycles`` (the largest ``MAX_BLOCK_CYCLES`` of the four shanks), ``FIGURE spikes_per_block`` (the fewest events that match an injected spike in one sorted block), ``FIGURE lanes`` (``STATUS`` bits 12:8) and ``FIGURE event_latency_ns``.

Test plan
---------

Every sorting run needs three blocks of ring fill before its first scan, so we keep the number of runs small and put the register tests into the idle parts of the sorting runs: the register map into the backpressure run's fill, and the core-reset trials into the lanes run's first block, which its own core reset throws away.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 10 12

   * - run
     - what it covers
     - review cases
     - simulated
     - status
   * - ``workload``
     - five spikes per block (``ROUNDS`` at 8 lanes) on every shank at the full sample rate, rescan sets of exactly 16 templates, blocks 0 and 1 checked against the injected spikes, figures, status counters
     - R4, R5, R13
     - 2.67 ms
     - pass
   * - ``boundary``
     - ``scan_mode`` during the resets, with the port answering while ``rst_core_n`` is low; lone spikes at offsets 0 to 3 and 12 to 15, two spikes with an inverted one, 11 and 12 spikes in a block (``LIMIT_EXITS``), a block closed at its deadline inside 32-template rescans, rescan sets over 16, slips and their clearing write, every valid clock and a doubled valid, ``rst_smp_n`` alone during the template load, a 62,000-cycle stall after the deadline-closed block with the latency checked, ``rst_reg_n`` in each step of a window write while events leave, ``rst_reg_n`` alone with an access in its first cycle, ``rst_core_n`` alone after the events with a request raised in it
     - R1, R2, R3, R6, R8, R9, R10
     - 2.73 ms
     - pass
   * - ``backpressure``
     - every reset together during sample traffic, templates kept through it, an access in the first cycle after the release, reset values and read and write of every register, read-only and reserved addresses, the template window with its wrap; selection templates on every shank: a fifth-round near tie, an exact tie between templates, scores one above and equal to ``THRESHOLD`` (changed between blocks 1 and 2), templates 0 and 31, a shift-0 template held back at offset 15 by a slightly higher offset 16 and sorted with bit 7 of a clear; ``evt_ready`` low for 5.7 block periods once every shank has sent an event: blocks 0 to 3 kept, block 5 waits for a queue buffer past its deadline and is closed unscanned, with ``QUEUE_WAITS`` and ``DEADLINE_EXITS`` counted, and block 6 sorted again; ``MAX_BLOCK_CYCLES`` cleared during a scan, every counter at the end
     - R1, R6, R8, R9
     - 5.38 ms
     - pass
   * - ``lanes``
     - ``rst_core_n`` in each of 52 core cycles from ``reg_req`` rising to ``reg_ack`` falling of a window write and of a read, during sample traffic; ``rst_core_n`` alone with a request raised in it, templates kept and sorting restarted at the next block; shank 2 absent (sorting off), the merge timer, ``LANE_LOST`` and the latency of the other shanks; shank 2's lane stopped for three block periods and a whole-frame dropout on shank 0 with timestamps kept and ``MISSING`` set; sorting back on; ``SHANK_ENABLE`` cleared for shank 1 with its queue flushed and not counted; 40,000 and 15,000-cycle stalls; a 500-cycle ``TIMEOUT`` that skips shank 0 for block 2, whose late events are dropped and counted in ``DROPPED``\ 0 and cleared by a write; ``rst_smp_n`` alone while the merge has a block open
     - R6, R7, R8, R9, S1, S3
     - 3.03 ms
     - pass
   * - (flow)
     - insertion, skew and clock slew to every sink, routing overflow of the pin channels
     - R5, R11, R12, R14
     - 
     - own scripts, not the testbench
   * - ``guard_cross``
     - a spike of template 12 at offset 16 of block 1, with template 13 on the same channels scoring 0.8 of it at offset 15 and 0.64 at offset 16, threshold 0.3; one event of template 12 at timestamp 32 expected. Written only when named, and not a run of record
     - S2
     - 3.20 ms
     - fails: template 13 is reported at timestamp 31 and template 12 is missed, as the present rule and the model give (S2 open)

The four runs simulate about 13.8 ms together. In the sign-off build of the testbench that is about 26 s on an idle machine, at 0.5 to 0.6 ms of simulated time for each second, and we measured 36 s at a load of about 3.
The simulation time goes into the design itself: Verilator evaluates about 380 triggers of the design's asynchronously reset and gated flip-flops at every time step, and the testbench's own processes (mostly the three clock generators) take about 5% of the profile.
Cases that are not built, and why, are listed in signoff/pending.

Running
-------

``tb/run_bench.sh`` builds the testbench with Verilator over the RTL and the kit's SRAM and standard-cell models, into ``build/bench``, with the options of the sign-off build (``--timing``, ``-DFUNCTIONAL``, ``--x-initial unique``, ``-O1``), and runs the named runs or all of them with their wall time.
``+trace`` prints every register access and event.
``make guard-cross`` writes the directed case ``guard_cross`` and runs it with ``tb/run_bench.sh guard_cross``. It is a listed miss, so it fails until the selection rule of review row S2 is settled.
