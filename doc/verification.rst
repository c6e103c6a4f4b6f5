Verification
============

The sorter is checked at its top, ``clearwing_sorter``, by one self-checking testbench that drives the real sample, register and core clocks.
Every expected event and register value comes from a reference model written from the specification alone, never from the RTL.

Reference model
---------------

``model/sorter_model.py`` follows the specification's Arithmetic, Selection and Scheduler sections bit for bit.
It stores each slot as a residual, scans every template at the 16 offsets and the guard, and offset -1 for the templates that the block before held back, and runs ``ROUNDS`` rounds of map read, subtract and rescan, then the final map read that counts ``LIMIT_EXITS``.
It counts ``WIDE_RESCANS``, missing samples and slips, packs event words and merges the shanks in the order of the merge (block, offset with early entries first, shank, template, detection), which is the interface's order.
It changes the crossing list after every pass over offset 16 in template order, as the scan and rescans do, builds a held list in each map read, and takes one ``THRESHOLD`` for each block, the value latched at the block's scan start.
A winner whose subtract leaves every residual sample that it stores unchanged is not queued and ends the block's rounds, as a map read without a winner does, so it counts no ``LIMIT_EXITS``.
After a sample reset the merge takes no event of the block in progress or of a later block of the old numbering (``cut`` of the merge order).

The model has no clock.
A deadline is modelled as a cap on the subtractions of one block, so the generator can list every outcome that a deadline can give.
A block that waits for a queue buffer past its deadline and is closed unscanned has a cap of zero.
Other blocks are kept inside their period.
At 8 lanes the workload's worst block takes 61,889 of the 62,933 cycles, and the other runs' blocks about half of that.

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

Modes, the figure and the latency check are set for each shank and block, and an early event counts with the block that found it, whose release carries it.

The event word carries only bits 14 to 6 of the amplitude, and with spike-shaped templates an error of a few thousand in the correlation does not reach those bits.
The backpressure run therefore uses selection templates: one weight per channel, from a small set of magnitudes (1 to 7) that gives every template of a shank the same energy of 33 to 56.
A spike then correlates only at its own offset, an error of 16 in the correlation moves the event amplitude, and scores are set to the unit by choosing the spike's gain and one of its samples.
Each of its first three blocks ends on one decision: a fifth round between two candidates whose scores differ by at most 4096, a winner that scores one above ``THRESHOLD``, and a fifth round between two templates of equal score beside a spike that scores exactly ``THRESHOLD``.
Templates 0 and 31, the ends of the map read's order, carry the strongest spikes, and the 14 events of each shank in blocks 0 to 2 cover every correlation lane.
Each shank also loads one tap template with every weight negative, scaled for shift 0 (R = 256 / E rounded), so that a moves in steps of 16 R and bits 6 to 14 of the product c x R reach the event word.
Its spike at offset 15 of block 2 lies one to three of those steps below its spike at offset 16, so the template's own crossing score holds it back, and block 3 finds it at offset -1 as an early event.
That takes one of block 3's rounds, and block 3 ends on the round limit with one of its own spikes lost, the loss of review row S2e.
Its third spike, in block 3, has bit 7 of a clear. Shanks 1 and 2 lose that spike at the round limit, and shanks 0 and 3 keep it.

The model is run again from the next block boundary after a core reset, and from block 0 after a sample reset, as the specification's restart rule requires.
The generator keeps its own schedule of the run and stops with an error when a timed step (a reset at a slot, the end of the configuration before the first scan) cannot be met, and when a reset is held for less than its minimum (interface, Resets), counted for a release from the testbench's last power-on assertion. A rise of ``scan_mode`` counts as a release of every reset then asserted, because ``scan_mode`` holds every reset released, and a reset still asserted when ``scan_mode`` falls counts its minimum from the fall, so the generator refuses the boundary run's earlier rise at 640 ns, 190 ns into ``rst_smp_n``. The testbench checks the same points and fails when the design is slower than the schedule.

Testbench
---------

``tb/clearwing_tb.sv`` instantiates the design as ``dut`` without parameter overrides and selects its run with ``+test=NAME``.
A run whose command file is missing, or whose sample or event file is missing or empty, fails rather than reading as an empty run that passes.
A case without events (``long_slips``) has one unused word in its event file, so that the file is never empty.
The clocks start at different phases, ``clk_core`` at ``+period_ns`` (8.474 ns by default), ``clk_smp`` at 130.208 ns and ``clk_reg`` at 80 ns.

- The lanes follow the sample-stream rules. Cycle 0 of the slot count is the fourth ``clk_smp`` edge that sees ``rst_smp_n`` high, a slot is four cycles, and each slot carries one valid in any of its cycles with the frame mark on channel 0.
- The register host is four-phase. It raises the next request on the ``clk_reg`` falling edge at which it sees ``reg_ack`` low, so back-to-back transfers run at the port's own rate of six ``clk_reg`` cycles. Every 16th request is held one cycle after ``reg_ack`` rises.
- The event monitor takes a word on each rising edge with ``evt_valid`` and ``evt_ready`` high and fails on a missing, extra, reordered or wrong event. It also fails when ``evt_valid`` is high in a core reset, when a word that was not taken changes or is withdrawn, and when an event leaves later than 2,666,667 ns after the ``clk_smp`` edge that delivered channel 0 of its first frame.
- ``reg_ack`` must stay high until ``reg_req`` falls, and ``reg_rdata`` must not change while ``reg_ack`` is high. This check, sampled on ``clk_reg``, is waived for four cycles after a reset. A second monitor watches the levels themselves and is waived only while ``rst_reg_n`` is low: it fails when ``reg_ack`` falls while ``reg_req`` is high, when ``reg_ack`` falls less than one ``clk_reg`` period after it rose, and when one request is acknowledged twice. On release 1.4 it also stops ``lanes`` and ``resets`` in their core-reset trials, where the core reset cleared ``reg_ack`` under a high ``reg_req``. A core reset can be placed a set time after the edge that raises ``reg_ack``.
- A read can be given the number of ``clk_reg`` cycles from raising ``reg_req`` to the falling edge at which the host sees ``reg_ack``, and fails on any other. An idle read takes four, with ``reg_ack`` raised on the fourth rising edge after the request.
- ``evt_ready`` is high, random (one ``$urandom`` for four cycles), or low for a set number of cycles once a given number of events of a given block or later have been taken.
- ``scan_mode`` is low except at the start of the boundary run, where it is raised at 990 ns, after every power-on assertion has had its minimum, and lowered while ``rst_core_n`` and ``rst_smp_n`` are still asserted.
- A watchdog ends every run at 1.25 times its planned length.
- Every run starts with a power-on reset. The three resets are low from time zero and released at 30 ns, and they are asserted again at 100 ns (``rst_core_n``), 200 ns (``rst_reg_n``) and 450 ns (``rst_smp_n``), with assertions off until 451 ns. A reset that is low from time zero has no edge, and the simulator then clears an asynchronous-reset register only at a clock edge and never behind a closed clock gate, which left template parameters at their random start values in sign-off's gate simulation (run record Power-up state). The second assertion clears every register by its edge, as the level does in silicon. ``rst_reg_n`` and ``rst_smp_n`` stay released until their synchronizers and release stages are up (two ``clk_reg`` and three ``clk_smp`` edges), so that the nets behind them fall as well. The sample lanes count epochs from the first release after 451 ns, so the power-on pulse is not an epoch. Each case then holds every reset for at least its minimum from its last power-on assertion before its own commands release it: ``rst_core_n`` and ``rst_reg_n`` at 640 ns, ``rst_smp_n`` at the first ``clk_smp`` falling edge after 971 ns. In the boundary run the rise of ``scan_mode`` at 990 ns ends all three power-on pulses.

The workload prints ``FIGURE block_cycles`` (the largest ``MAX_BLOCK_CYCLES`` of the four shanks), ``FIGURE spikes_per_block`` (the fewest events that match an injected spike in one sorted block), ``FIGURE lanes`` (``STATUS`` bits 12:8) and ``FIGURE event_latency_ns``.
Runs of the long regression also print ``FIGURE deadline_exits`` and ``FIGURE limit_exits`` (the sums of the four shanks' registers), and the events received against the model's (``FIGURE events``, ``FIGURE model_events``, counting exact and prefix entries only) with the number of prefix blocks that lost a round (``FIGURE blocks_short``).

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
     - 4.40 ms
     - pass
   * - ``backpressure``
     - every reset together during sample traffic, templates kept through it, an access in the first cycle after the release, reset values and read and write of every register, read-only and reserved addresses, the template window with its wrap; template parameters written from template 31 down, so that template 0's follow template 31's on every shank; selection templates on every shank: a fifth-round near tie, an exact tie between templates, scores one above and equal to ``THRESHOLD`` (written after block 1 closes and latched at block 2's scan start), templates 0 and 31, a shift-0 template whose spike at offset 15 of block 2 lies just below its spike at offset 16, held back by its own crossing score and found at offset -1 of block 3 as an early event on every shank, block 3 then ending on the round limit with one spike lost, a spike with bit 7 of a clear; ``evt_ready`` low for 5.7 block periods once every shank has sent an event: blocks 0 to 3 kept, block 5 waits for a queue buffer past its deadline and is closed unscanned, with ``QUEUE_WAITS`` and ``DEADLINE_EXITS`` counted, and block 6 sorted again; ``MAX_BLOCK_CYCLES`` cleared during a scan, every counter at the end
     - R1, R6, R8, R9, S2d, S2e, S2f, S2g
     - 5.38 ms
     - passed with the expected events of the earlier guard. The present ones, with the early events and ``LIMIT_EXITS`` at 3, need a design that follows the boundary crossing rule
   * - ``lanes``
     - ``rst_core_n`` in each of 52 core cycles from ``reg_req`` rising to ``reg_ack`` falling of a window write and of a read, during sample traffic; ``rst_core_n`` alone with a request raised in it, templates kept and sorting restarted at the next block; shank 2 absent (sorting off), the merge timer, ``LANE_LOST`` and the latency of the other shanks; shank 2's lane stopped for three block periods and a whole-frame dropout on shank 0 with timestamps kept and ``MISSING`` set; sorting back on; ``SHANK_ENABLE`` cleared for shank 1 with its queue flushed and not counted; 40,000 and 15,000-cycle stalls; a 500-cycle ``TIMEOUT`` that skips shank 0 for block 2, whose late events are dropped and counted in ``DROPPED``\ 0 and cleared by a write; ``rst_smp_n`` alone while the merge has a block open
     - R6, R7, R8, R9, S1, S3
     - 3.03 ms
     - pass
   * - ``reset_after_ack``
     - ``rst_core_n`` at its minimum 3, 21, 47 and 76 ns after the ``clk_reg`` edge that raises ``reg_ack`` of a ``THRESHOLD`` read holding 0x38EA9E12, one shank each: the read completes with that value, ``reg_ack`` stays high until ``reg_req`` falls and rises once, and the next read, raised during the reset, gives the reset value
     - R9, S3
     - 0.01 ms
     - release 1.4 fails (``reg_ack`` cleared by the core reset 3 ns after it rose); the corrected register port passes
   * - ``reset_in_ack_crossing``
     - ``rst_core_n`` at its minimum 122 to 316 ns after ``reg_req`` rises for an idle ``THRESHOLD`` read, while its acknowledge crosses into ``clk_reg``, at ten delays, six on shank 3 and four on shanks 0 to 2: the read gives the value written just before it with ``reg_ack`` four cycles after the request, as without the reset, and the next read, raised during the reset, gives the reset value
     - R9, W2
     - 0.04 ms
     - release 1.5 fails at the first trial (``reg_rdata`` zero with ``reg_ack`` at its usual edge), and a copy of the bench that goes on past a miss shows the same in all eight trials placed before ``reg_ack`` rises; the mended read data pass
   * - (flow)
     - insertion, skew and clock slew to every sink, routing overflow of the pin channels
     - R5, R11, R12, R14
     - 
     - own scripts, not the testbench
   * - ``guard_cross``
     - the boundary crossing rule on three shanks, with template 2 at offset 15 of block 1 on each. Shank 1: a lone spike of template 12 at offset 16 of block 1, with template 13 on the same channels scoring 0.81 of it at offset 15 and 0.63 at offset 16 and ``THRESHOLD`` at 0.3, gives one event of template 12 at timestamp 32. Template 21 at offset 15 outscores the crossing of template 20 at offset 16 and is taken in block 1. Shanks 0 and 2: template 21 at offset 15 under a spike of template 20 at offset 16 that scores 2.5 times higher is held back and found at offset -1 of block 2 (early events with timestamp 31, after the timestamp-31 events of block 1 on all shanks and before timestamp 32). Shank 1 also has five crossings in block 1, so that the fifth replaces the weakest entry of the crossing list, which sits at position 2 of the list, and template 23 is taken at offset 15 in place of the spike of template 22. Shank 2 has three more pairs like templates 12 and 13, so that a map read would hold seven templates: it holds four, template 27 is left to its own guard and template 29 is taken at offset 15. At the boundary of blocks 2 and 3 shank 2 has templates 4 and 5 on one first channel, each as a spike with an inverted spike one sample away: the guard amplitude of 4 lies one to eight above its offset-15 amplitude, which holds 5 back, and in block 3 the offset -1 amplitude of 5 lies at most seven above its offset-0 amplitude, so that bit 3 decides each comparison. Shank 0 also has template 21 at offset 9 of block 1 with the lowest amplitude that scores above ``THRESHOLD``, its candidate while its offset 15 is held back, and in block 2 template 14 at offset 15 one mantissa step below the crossing of template 12 in entry 1 of the list, which holds it back to offset -1 of block 3. In block 0 of shank 0 the only crossing of the block comes from template 31, the last template of the full scan, and holds back template 30 at offset 15, whose spike at offset 8 can win only as its candidate below offset 15, so the map read after the scan must be paired although the list was filled in the scan's last pass. Shank 3: a full block 2 with rescans of 16 templates, and ``THRESHOLD`` raised to all ones during its scan, which must not change block 2. ``evt_ready`` low for 58,000 cycles after the first early event, with the latency of the second checked
     - S2, R8, S2b, S2d, S2f, S2g
     - 3.91 ms
     - passes
   * - ``subtract_saturation``
     - one residual sample subtracted past +32767 and another past -32768 in block 0 on every shank, each by two winners with R = 1 whose weight there is opposite to the residual, and each shank at another of the four samples of a residual word; an observer template with a weight on both samples wins round 5, and its event amplitude (249) differs from that of unsaturated subtracts (278), while a wrapped residual changes it too
     - 
     - 2.04 ms
     - pass
   * - ``crossing_rescan``
     - a crossing list of four entries updated in place by a rescan, on every shank. Templates 8, 12, 17 and 26 start at offset 16 of block 0 in separate regions and fill entries 0 to 3, template 8 with the smallest X'. Template 26 also starts at a low offset and wins round 1, and its rescan forms its crossing again, which must update entry 3. Template 3, beside template 8, starts at offset 15 with a score below X'[8], is held back in both map reads of block 0 and is found at offset -1 of block 1, with an event amplitude three or more away from that of its offset 15
     - S2
     - 2.68 ms
     - passes
   * - ``resets``
     - every combination of resets that includes ``rst_smp_n``, each reset at exactly its minimum, in core cycles of a window write; every reset together with the sample of slot 0 in the first cycle after it; ``rst_reg_n`` alone in core cycles of a window write during the ring fill; ``rst_core_n`` alone while shanks 1 and 2 send block 0 and shanks 0 and 3 scan it, then ``rst_core_n`` with ``rst_reg_n`` in core cycles of a window write, and block 4 sorted after the restart with the frame count and templates kept; ``rst_reg_n`` alone cutting a write while block 4's events wait on a stall; ``rst_smp_n`` alone with shank 2's event held (below, Reset cases)
     - 
     - 4.18 ms
     - pass

The eight runs simulate about 28.3 ms together (the generator's schedule).
Built as in sign-off (``tb/run_bench.sh``), they took 32.3 s one after another on the merged bench of release 1.3 at a load of about 2, within the 40 s that the bench is given in design.json:

.. list-table::
   :header-rows: 1

   * - run
     - simulated (ms)
     - wall time (s)
   * - ``workload``
     - 2.69
     - 3.5
   * - ``boundary``
     - 4.40
     - 5.3
   * - ``backpressure``
     - 5.37
     - 6.4
   * - ``lanes``
     - 3.03
     - 3.0
   * - ``guard_cross``
     - 3.91
     - 4.0
   * - ``subtract_saturation``
     - 2.04
     - 2.3
   * - ``crossing_rescan``
     - 2.68
     - 3.2
   * - ``resets``
     - 4.18
     - 4.6
   * - total
     - 28.30
     - 32.3

``reset_after_ack``, the ninth run, simulates 0.01 ms and takes 0.03 s, and ``reset_in_ack_crossing``, the tenth, simulates 0.04 ms and takes 0.1 s.

With ``subtract_saturation``, function sign-off's coverage (``signoff run --only coverage`` at each level, against the same command on commit 33878d1) covers both saturation arms of the subtractor: partition lines 1,318 of 1,335 (1,316 before) and branches 592 of 597 (589), top lines 1,562 of 1,579 (1,560) and branches 718 of 723 (715).
The simulation time goes into the design itself: Verilator evaluates about 380 triggers of the design's asynchronously reset and gated flip-flops at every time step, and the testbench's own processes (mostly the three clock generators) take about 5% of the profile.
Cases that are not built, and why, are listed in signoff/pending.

Long regression
---------------

Cases that need more block periods than sign-off's 40 s allow run in a longer regression of the same testbench at RTL.
``make check-regression`` builds the testbench once into ``build/regression``, as ``tb/run_bench.sh`` does, and runs each case of ``REGRESSION_RUNS`` in the Makefile, three at a time (``REGRESSION_JOBS``), through ``tb/run_regression.sh``.
Every case is a ``long_`` run of ``tests/cases/generate.py``, and its expected events come from the model.

A run passes when its last ``BENCH`` line is ``BENCH PASS``.
A listed miss is given in ``REGRESSION_RUNS`` as the run, the key of its row in signoff/pending and the number of the command it is known to fail at (``long_round_limit:s2-round-limit:2025``).
Such a run counts as a listed miss only when its key is a row of signoff/pending and its ``BENCH FAIL`` line names that command.
Under a listed key, a failure anywhere else fails, and so does a failure with no command given.
A run with no ``BENCH`` line fails, as does a run that passes while its key is still listed.
The script checks the case's three files in ``tests/cases`` before each run and fails a run that lacks one without starting it.
When no run fails and some are listed misses, the target prints ``check-regression: LISTED MISS, ...``, which ``make ci`` and ``make signoff`` count as a listed miss.
The command number follows the case file, so a change to ``long_round_limit`` must carry its new number into ``REGRESSION_RUNS``.

``make check-regression-bad`` writes a copy of ``long_worst_block`` whose first checked event is one amplitude step off (``tests/cases/regression_bad/make_bad_case.py``) and passes only if the regression fails on it with an unexpected event.
Both targets run in ``make ci`` after the function runs, and in ``make signoff`` beside the partition's build.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 8 8 12

   * - run
     - what it covers
     - row
     - simulated
     - wall time
     - result
   * - ``long_worst_block``
     - the plan's worst block at 8 lanes on every shank, in blocks 0 to 7: five spikes a block on templates whose rescan sets hold 16, one of them at offset 0, which forms a crossing in the block before, so that all six map reads of each block are paired (checked in the model); events as prefixes, then each shank's received count equal to the model's (45), ``DEADLINE_EXITS`` = 0 and ``MAX_BLOCK_CYCLES`` from 59,356 (the plan's 60,380 for five rounds with rescans of 16, less 1,024) to 62,196
     - 
     - 6.58 ms
     - 8 s
     - pass: ``block_cycles`` 61,890, ``deadline_exits`` 0, ``limit_exits`` 0, 180 of the model's 180 events
   * - ``long_unpaired_block``
     - the same blocks with the five spikes at offsets 1 to 14, so that no crossing forms and no map read is paired (checked in the model)
     - 
     - 6.58 ms
     - 8 s
     - pass: ``block_cycles`` 60,369
   * - ``long_round_limit``
     - two full blocks in a row with a held spike, three times on every shank: block n carries five spikes and D at offset 15 under a stronger C at offset 16, block n+1 carries C and four more, so D at offset -1 is its sixth candidate; events and ``LIMIT_EXITS`` against the model, then ``LIMIT_EXITS`` = 0, the five spikes a block that 8 lanes are to allow
     - s2-round-limit
     - 6.16 ms
     - 8 s
     - listed miss: ``limit_exits`` 12 (3 a shank, as the model), 120 of the model's 120 events, ``spikes_per_block`` 5 of 6 in each block n+1
   * - ``long_unscanned``
     - shank 2 holds D back in block 1 and does not scan block 2 (``CTRL`` bit 0 clear between the scans), with D again at offset 15 of block 2: block 3 must take no offset -1 (a kept held list would, in the model); the merge waits at block 2 and closes it when shank 2's head shows block 3, with ``TIMEOUT`` at 100,000, so ``LANE_LOST`` stays 0
     - case-s2-hold-unscanned, case-merge-later-head
     - 4.55 ms
     - 4 s
     - pass
   * - ``long_smp_restart``
     - ``rst_smp_n`` alone at its minimum length while the merge sends block 2, held by an ``evt_ready`` stall, with D held back in block 2 on shank 1; the events of the new blocks 0 to 2 in order, ``DROPPED``, ``LANE_LOST`` and ``MISSING`` at 0; the new block 0 carries D one sample early, so a kept held list would give an offset -1 event
     - case-reset-smp-restart-events
     - 6.39 ms
     - 7 s
     - pass
   * - ``long_shank_reenable``
     - ``SHANK_ENABLE`` bit 1 cleared while the merge sends block 1 and set again while it sends block 4: shank 1's events of blocks 0, 1, 5 and 6 come, block 2's are flushed uncounted, and block 4's, which arrive after the merge closed block 4 without shank 1, are discarded, also uncounted, because shank 1 was not taken for block 4 (``DROPPED``\ 1 = 0); shank 1 has no spike in block 3, whose done marker may meet either change
     - case-shank-reenable
     - 5.08 ms
     - 7 s
     - pass. Release 1.4 counted the 2 events of block 4 in ``DROPPED``\ 1, which this case expected until the rule changed
   * - ``long_shank_disable_rounds``
     - four spikes a block on every shank in rescan sets of 16 (about 51,600 cycles a block); ``SHANK_ENABLE`` written 0xD about 30,000 cycles after block 1's scan start and 0xF as long after block 3's, each while ``MERGE_BLOCK`` still shows that block open: shank 1 is left out of blocks 2 and 3, none of their events leave, also those of block 3 that reach the merge after the shank is enabled again, ``DROPPED`` stays 0 on every shank, and shank 1's events of blocks 1, 4 and 5 leave
     - 
     - 4.76 ms
     - 11 s
     - release 1.4 fails, ``DROPPED``\ 1 reads 4; the corrected merge passes
   * - ``long_smp_reset_rounds``
     - five spikes a block on every shank in rescan sets of 16; ``rst_smp_n`` alone at its minimum about 28,000 cycles after block 3's scan start, when every shank has queued the first event of block 3: no event of block 3 leaves, ``BLOCKS`` stays at 3 through the reset, and the new blocks 0 to 4 give every event of the model, with ``DEADLINE_EXITS``, ``LIMIT_EXITS``, ``QUEUE_WAITS`` and ``DROPPED`` at 0 and ``BLOCKS`` at 8
     - case-reset-smp-restart-events
     - 7.72 ms
     - 16 s
     - release 1.4 fails, sending block 3's events (timestamps 49 to 62) after the reset; the corrected merge passes
   * - ``long_smp_reset_queued``
     - five spikes a block on every shank; ``evt_ready`` low once block 0 has left, so the first event of block 1 waits on the port, blocks 1 to 3 fill the top's queues and block 4 the partitions' buffers; ``rst_smp_n`` alone after block 4 has closed, while block 5 waits for a buffer (or is scanned on the shank whose word is on the port), then ``evt_ready`` high: the word on the port leaves, nothing else of the old numbering, ``BLOCKS`` stays at 5 through the reset, and the new blocks 0 to 3 give every event of the model (the waiting word is not held to the latency limit)
     - case-reset-smp-restart-events
     - 8.05 ms
     - 18 s
     - release 1.4 fails, sending old events of block 3 after the reset; the corrected merge passes
   * - ``long_unchanged_subtract``
     - shank 0 loads one template, every weight 16 on first channel 10 (E = 65,536, R = 32,768, shift 23), and ``THRESHOLD`` 0; codes 8 to 24 on channels 10 to 17 in frames 36 to 67, each frame summing to 88, with four codes one higher, and every other sample 0: the first subtract (a = 2,820) leaves a = 4 at offset 4, whose subtract rounds to zero on every sample, so block 2 gives one event and blocks 3 and 4 none, with ``LIMIT_EXITS`` at 0 (the model without the rule gives five events and a limit exit in block 2). Shank 1 (``THRESHOLD`` 100,000) has a pair of winners with R = 1 that take channel 20 of frame 49 to -32,768 in rounds 1 and 2 of block 2, then a winner (a = 95) whose only non-zero product is 1 on that sample, so nothing changes and block 2 ends with the pair's two events. A winner with a > 0 always has a sample that pulls its correlation up, so its other products must round to zero
     - 
     - 4.07 ms
     - 10 s
     - release 1.4 fails on the second event of block 2 (shank 0, a = 4); the corrected subtractor passes. A copy whose change flag is set by any non-zero product, not by a changed stored value, passes shank 0 and fails on shank 1's third winner
   * - ``long_guard_every_template``, ``long_guard_every_template_2``
     - every template's guard: each of the 32 templates carries a spike at offset 15 of one block and one at offset 0 of another, four and six a boundary in distinct regions of eight channels, five a block; shanks 0 and 1 load all 32 in the first run and shanks 2 and 3 in the second, the others 16 (the configuration of 6,144 words is written before ``rst_smp_n`` is released)
     - case-guard-every-template
     - 12.94 ms each
     - 15 and 16 s
     - pass
   * - ``long_slips``
     - every slot of the four lanes a slip for three sample epochs of 23 blocks, sorting off: ``SLIPS`` within range after two epochs and 65,535 on every shank at the end (mutant 19 of the top's draw)
     - 
     - 36.80 ms
     - 52 s
     - pass

The wall times of the last four runs are those of one regression of all thirteen, five side by side. The wall times of the first eight runs are those of one ``make check-regression check-regression-bad`` at a load of about 11, which took 34 s for both targets with three runs side by side; ``long_slips`` took 52 s beside the others in a run of the merged tree at a load of about 12.

The worst block's figures set the cycle budget at 8 lanes (specification, Cycle budget).
With every map read paired it takes 61,890 cycles, 1,043 (1.7%) below the 62,933 of a block, and no block reaches its deadline.
The same blocks without a crossing (``long_unpaired_block``) take 60,369 cycles, so the six paired map reads cost 1,521 cycles, close to the 1,536 of the plan.
The plan's earlier estimate of about 63,440 cycles started from about 61,800 for the unpaired block, 1,431 more than measured, and the budget no longer uses it.
The row ``s2-paired-budget`` is closed by this budget, and neither run is keyed to a row. Of the runs above only ``long_round_limit`` runs under the key of its row.

``long_round_limit`` shows the limit of review row S2e on every draw of the case: the design sorts exactly as the model, and each block n+1 loses one of its six candidates at the round limit.

``long_slips`` is written for the longer regression, because it simulates 36.8 ms. Every slot of the four lanes is a slip (channel 0 without its frame mark, every other channel with one) for three sample epochs of 23 blocks, with ``rst_smp_n`` alone between them, and sorting is off. ``SLIPS`` must read within range after two epochs and 65,535 on every shank at the end, after at least 67,584 slips. The three epochs share one copy of their sample words in the case file.

Reset cases
-----------

Every reset in every case is held for at least its minimum, and the generator refuses a shorter one, also one that a rise of ``scan_mode`` would end early.
A copy of the testbench with a monitor of each reset's low time (``scan_mode`` counted as a release) found no pulse under its minimum in the eight bench runs of release 1.3, apart from the unpowered 30 ns at time zero. The shortest were 521 ns for ``rst_core_n`` and ``rst_smp_n`` and 320 ns for ``rst_reg_n``.
The ``resets`` run holds each reset for exactly its minimum, 521 ns for ``rst_core_n`` and ``rst_smp_n`` and 320 ns for ``rst_reg_n``.
Resets asserted together are asserted at one time and each is released at its own minimum.
A trial in a transfer asserts its resets a given number of ``clk_core`` cycles after ``reg_req`` rises, over 0 to 52 cycles, which spans the request's two-stage crossing into ``clk_core``, the access, the acknowledge's crossing back, the fall of ``reg_req`` and the fall of ``reg_ack``.
Each trial waits 1 us after its cut write, past the end of its reset, so that a port faster than this design's six ``clk_reg`` cycles a transfer would not meet a late placement in its next access.
After each trial the run reads the window back: a write cut by a core reset lands once or not at all, and a write forwarded after it lands at address 0; a write cut by ``rst_reg_n`` lands once with its address step or not at all; a sample reset alone leaves the write whole. After every trial with ``rst_smp_n`` the ring writer must be running from slot 0.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - requirement
     - case
     - not covered
   * - ``rst_reg_n`` alone in mid-traffic
     - ``resets``: a write cut 160 ns after its request while block 4's events wait on a stall and the lanes run; the threshold written before is kept and every later event of block 4 comes. ``boundary``: in each step of a window write while blocks are sorted
     - 
   * - ``rst_core_n`` alone in mid-traffic
     - ``resets``: shanks 1 and 2 have sent one event of block 0 and hold the rest on a stall, shanks 0 and 3 are scanning a full block 0, reads go on. After it no held event comes, the configuration, counters, ``LANE_LOST`` and ``MERGE_BLOCK`` read their reset values, ``STATUS`` shows no ring writer until block 4 and then the writer alone, and block 4 gives the model's events at timestamps 64 and on, so templates and the frame count were kept
     - 
   * - ``rst_smp_n`` alone in mid-traffic
     - ``resets``: shank 2's event of block 4 is held on a stall, and shank 2's ``EVENTS`` must read the model's count for block 4 (one) before the reset, so the run fails when shank 2 does not sort (seen with shank 2's ``THRESHOLD`` at 0x7FFFFFFF). After it the event does not come, no block is open, the ring writer runs from slot 0 with the scheduler restarted, and ``THRESHOLD``, ``EVENTS``, ``BLOCKS`` and ``MISSING_SAMPLES`` keep their values. ``lanes``: while the merge has a block open. Long regression: the events of the new blocks after a reset in the rounds of a block (``long_smp_reset_rounds``), and with four blocks queued behind a low ``evt_ready`` (``long_smp_reset_queued``)
     - 
   * - register access in the first cycle after ``rst_reg_n``
     - ``boundary``: released 5 ns after a ``clk_reg`` rising edge, request at the next falling edge. ``resets``: request at the first falling edge after a release at exactly the minimum
     - 
   * - register access in the first cycle after ``rst_core_n``
     - ``resets``: the request of a cut write held through the core reset in each core-reset trial, a read raised during every reset together, a read right after the mid-traffic core reset. ``lanes`` and ``boundary``: a request raised in the reset
     - 
   * - sample in the first cycle after ``rst_smp_n``
     - ``resets``, ``backpressure`` and ``boundary``: slot 0 carries its sample in cycle 0, the first clock out of sample reset. ``resets`` checks that the ring runs from slot 0 and that no sample is missing; ``backpressure`` sorts block 0
     - 
   * - sample in the first cycle after ``rst_core_n``
     - ``resets``: the mid-traffic core reset ends 10 ns before the clock that carries a sample in the middle of block 3; the ring must start at block 4
     - a block's first sample in that cycle, where the interface leaves open whether the ring starts there or a block later
   * - ``evt_ready`` in the first cycle after ``rst_core_n``
     - ``resets``: high in the trials of ``rst_core_n`` with ``rst_smp_n`` and in every reset together, with nothing to send. The bench fails on a word taken then or on ``evt_valid`` in the reset. ``lanes``: its core-reset trials
     - the mid-traffic core reset and the trials of ``rst_core_n`` with ``rst_reg_n``, where a stall holds ``evt_ready`` low
   * - each reset at its minimum, alone, from a state left by traffic
     - ``resets``: the three mid-traffic resets above
     - 
   * - resets together at their minimum, from a state left by traffic
     - ``resets``: all three after register and sample traffic, before any scan. ``backpressure``: all three at 521 ns during sample traffic
     - any two or three together from a scanning state
   * - each reset in each cycle of a transfer
     - ``rst_core_n`` alone: every core cycle of a write and every fourth of a read (``lanes``). ``rst_reg_n`` alone: every fourth core cycle of a write (``resets``), and every 20 ns from 0 to 700 ns (``boundary``). ``rst_core_n`` with ``rst_reg_n``, with ``rst_smp_n``, and all three: every fourth core cycle of a write. ``rst_smp_n`` alone and with ``rst_reg_n``: every eighth core cycle of a write, from cycle 0 and from cycle 4 (``resets``). ``rst_core_n`` alone 3, 21, 47 and 76 ns after the ``clk_reg`` edge that raises ``reg_ack`` of a read (``reset_after_ack``), and at ten delays from 122 to 316 ns after ``reg_req`` rises for a read, while its acknowledge crosses into ``clk_reg`` (``reset_in_ack_crossing``)
     - the other core cycles of every combination but ``rst_core_n`` alone, and reads for every combination but ``rst_core_n`` alone

A reset at its minimum that left a register, pipeline or handshake uncleared would show in these checks. None did on the release 1.2 RTL.
Each mid-traffic reset costs the ring fill that follows it, so the run keeps one sorted restart (block 4 after the core reset) and ends about 5 us after its sample reset.

Running
-------

``tb/run_bench.sh`` builds the testbench with Verilator over the RTL and the kit's SRAM and standard-cell models, into ``build/bench``, with the options of the sign-off build (``--timing``, ``-DFUNCTIONAL``, ``--x-initial unique``, ``-O1``), and runs the named runs or all of them with their wall time.
``+trace`` prints every register access and event.
``make guard-cross`` writes the case ``guard_cross`` alone and runs it with ``tb/run_bench.sh guard_cross``.
``make check-regression`` runs the long regression, and ``BENCH_BUILD_ONLY=1`` makes ``tb/run_bench.sh`` stop after the build.

Unit benches
------------

A few units are also checked on their own, where the top-level runs cannot place a reset or a clock edge to the cycle.
Each bench is a folder ``tb/unit/NAME`` with its testbench and ``run.sh``, which builds it with Verilator (``--binary --timing -j 2``, ``-O1``) into ``build/unit/NAME`` and passes only if the bench's last line is ``UNIT PASS NAME``.
The benches look inside their units where that is needed, but every expected value comes from the interface and the specification.

Sample FIFO
~~~~~~~~~~~

``tb/unit/sample_fifo`` holds the top's reset synchronizers (``reset_control``) and partition 0's sample FIFO, connected as in ``shank_sorter``: the two ``cw_sync2`` through which each side sees the other's reset, ``shank_sample_front``, the two pointer synchronizers and ``shank_ring_writer``.
``clk_core`` and ``clk_smp`` run at 8.474 and 130.208 ns with phases drawn from the seed.
The lane follows the sample-stream rules with random samples in a random clock of each slot. About one slot in 16 has no sample, one in 11 has a second, earlier valid and one in 32 carries its frame mark out of place.

Every reset is held for exactly its minimum length of four ``clk_smp`` periods (520.8 ns), in four kinds: ``rst_core_n`` alone, ``rst_smp_n`` alone, both together, and both overlapping, the second starting a random time into the first.
Each kind is asserted in each of 64 ``clk_core`` cycles around one word's push, from just before the push edge to the next push. That covers the write pointer's crossing into ``clk_core``, the pop and the read pointer's crossing back.
The bench records which of six steps the transfer was in at each assertion (write pointer not yet sampled, in the first stage or seen but not popped, then read pointer not yet sampled, in the first stage or seen) and fails if a kind misses one.
A core reset alone is swept over the transfer of a block's first word, because the restart after it must not take that word.
After the power-up from random values, six rounds of each kind start from a random state: every register that the reset clears is set to a random value (for ``rst_core_n`` alone the slot count is kept), the unit runs from that state for 2 to 8 ``clk_smp`` periods, and then the reset is applied.

The bench checks:

- the ring writer is idle (no store, ``running`` low, read pointer zero) while ``rst_core_n`` is low, and while the sample reset holds it. That reset clears it only on ``clk_core`` edges, through a two-stage synchronizer, so the clear may act from the third edge after the partition's sample reset falls and must hold from the fourth, until the second edge after it rises (the third if the first stage resolves late);
- the write pointer is zero in the same window of ``clk_smp`` edges after the partition's core reset falls and rises, and a pointer jumps to zero only at those edges;
- every pointer and the ring writer change only at their own clock edges while their own reset is high;
- a word stored at the first three ``clk_core`` edges after a sample reset, before its clear acts, must be the next slot pushed. A word that was never pushed is counted, the other checks go on, and the bench fails at its end;
- the first word stored after a reset is channel 0 of the first block boundary pushed after the last reset ended. The next boundary is accepted instead only if the first one was pushed within three ``clk_smp`` periods of the release, while the FIFO's write side may still wait for its synchronizer (up to three ``clk_core`` and two ``clk_smp`` edges, about 285 ns);
- every later word is the next slot, with its channel, ring position, bank and address, its residual (16 times the sample, or zero for a missing sample) and its missing and slip flags, so no word is added, lost or stale;
- every slot pushed is stored within one slot;
- ``block_complete`` comes at the end of the third block stored after the restart and at every block end after it, never earlier, with ``complete_block`` numbered from the slot count since the last ``rst_smp_n``. This shows that the frame count survives ``rst_core_n``. The block's missing flag is checked at the same point;
- a synchronized pointer always holds a value that its source held one to two destination clocks earlier, and each pointer moves one Gray step at a time.

The configuration counters that survive ``rst_smp_n`` are outside this unit.
The bench repeats the connections of ``shank_sorter`` rather than instantiating it, so a fault in that wiring is left to the top-level runs.

.. list-table::
   :header-rows: 1

   * - run
     - resets
     - simulated
     - result
   * - ``sh tb/unit/sample_fifo/run.sh 1``
     - 281 (70, 70, 71 and 70 of the four kinds, each with all six steps)
     - 79.5 ms
     - pass, 3 pushed words stored in the edges before a sample reset's clear reached the ring writer
   * - seeds 2 and 3
     - 281 each
     - 79.8 and 80.1 ms
     - pass, 5 and 3 such words

The ring writer runs for two or three ``clk_core`` edges into a sample reset before its clear acts, and a word that it stores then must be the next word pushed before the reset.
Before the FIFO's entries lost their reset, each seed stored 3 zeroed entries that were never pushed there (channel 0, ring position 0, residual 0 and missing, the first at 1675.803 us on seed 1), and the bench failed on them.

Most of the time goes into the core-alone sweep, because each of its trials waits for a block boundary twice.

Planted faults, each in a copy of the RTL under ``build/unit`` with ``RTL=`` pointing the bench at it (seed 1). The last three rows were run on release 1.4's reset wiring:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - ``restart`` of ``shank_sample_front`` tied to 0, so a core reset leaves the write pointer running
     - ``UNIT FAIL sample_fifo: write pointer 001 on clk_smp edge 4 after partition_core_n fell at 6746.401 us``
   * - ``restart`` of ``shank_ring_writer`` tied to 0, so a sample reset leaves the ring writer running
     - ``UNIT FAIL sample_fifo: running 1 read pointer 101 while the ring writer is held in reset at 1616.307 us``
   * - FIFO write side reset by ``rst_smp_n`` only, the fault of review row R6
     - ``UNIT FAIL sample_fifo: restart at position 16, expected slot 2048 (frame 32 channel 0), the first block boundary after the reset at 6746.517 us``
   * - slot count reset with the FIFO, so ``rst_core_n`` clears it
     - ``UNIT FAIL sample_fifo: residual 1c30 for slot 1 (frame 0 channel 1), expected 1650 at 4833.478 us``
   * - mutant 25 of the sign-off run: first stage of read-pointer bit 1 stuck at 1
     - ``UNIT FAIL sample_fifo: read pointer seen on clk_smp as 010, a value it did not hold at 1.366 us``

Mutant 25 is caught only by the pointer check. With that check taken out of a scratch copy of the bench, the mutant passed every other check over seeds 1 and 2.
It cannot be seen in the stored words at the specified clocks. The mutant only makes the write side see the FIFO full with one or three words unread. The core pops every word within about four ``clk_core`` cycles of its push and the read pointer is back three ``clk_smp`` edges later, so the FIFO is empty at every push, and a reset of either domain empties both sides together. A false full would need a core period above about 87 ns.
The sign-off's mutant check runs the top-level bench, so mutant 25 stays a survivor there.

Register port
~~~~~~~~~~~~~

``tb/unit/register_port`` holds ``reset_control``, ``reg_port_reg``, ``reg_port_core``, ``register_block`` and shank 0's ``shank_config``.
They are connected without the link resets of release 1.4, so each side of the port sees the other's reset only through a synchronizer.
A model of the template store grants a window access in one cycle of three at random and keeps its contents through a reset. Shanks 1 to 3 are replaced by stubs that answer in one cycle.
``clk_core``, ``clk_reg`` and ``clk_smp`` run at 8.474, 80 and 130.208 ns with phases drawn from the seed.
The host is four-phase. It changes its outputs on the falling edge of ``clk_reg``, drops ``reg_req`` once it sees ``reg_ack`` and raises the next request in the first cycle that ``reg_ack`` is low. A reset of the register side abandons its transfer.

The bench runs:

- both resets from the power-up state, then 40 back-to-back transfers;
- ``rst_core_n`` alone (520.8 ns), ``rst_reg_n`` alone (320 ns) and both, in each of 96 ``clk_core`` cycles from ``reg_req`` rising, for a window write, a window read, a read of ``ID`` and a write of ``SHANK_ENABLE``. The longest transfer without a reset took 85 cycles, and the bench fails if a kind and access have no reset after ``reg_ack`` fell. Each trial ends with reads of ``TMPL_ADDR`` and ``SHANK_ENABLE`` raised in the first ``clk_reg`` cycle after the reset;
- requests raised at eight points during each kind of reset and in the first cycle after it;
- eight rounds of each kind from a random state of the registers that the reset clears;
- 40 back-to-back transfers with ``clk_reg`` at 20 ns, then 8 at 80 ns.

A monitor counts executions where they take effect: a top register access in the cycle of ``access_start``, a shank register in ``shank_config``'s execute cycle, and a window access at its grant. A model of the registers follows those executions and every core reset.
The bench checks:

- every execution belongs to the open transfer, and none runs twice;
- a transfer that no reset met after its request rose executes exactly once, also when it was raised during a reset, and a read returns the model's value;
- a transfer met by ``rst_core_n`` is still acknowledged and executes once or not at all, and a read returns its value or zero;
- a request that the register side first takes at the first or second ``clk_reg`` edge after ``rst_core_n`` falls still sees the core up and is forwarded into the reset. It is acknowledged after the core is back, executes zero times, and a read returns zero. Taken at the third edge, either outcome is accepted, and from the fourth edge it waits and executes exactly once;
- the reads after each trial return the model's ``TMPL_ADDR`` and ``SHANK_ENABLE``, so a window access run twice shows at the port;
- ``reg_ack`` rises only while ``reg_req`` is high, and not once the register side has seen a core reset (three ``clk_reg`` periods after ``rst_core_n`` falls) until the core is back. It falls only after ``reg_req`` falls, also across a core reset, so an acknowledge raised before the register side saw the reset stays, and only ``rst_reg_n`` may end it early. ``reg_rdata`` holds while it is high;
- after ``rst_reg_n`` falls, an access may start only at the first three ``clk_core`` edges (the core's request synchronizer, plus one edge for a late first stage), and none after that until the register side takes a new request;
- the forwarded request rises only while the core's acknowledge is low;
- the core's acknowledge is high after a ``clk_core`` edge only if the forwarded request was high two or three edges earlier. It may so rise for a request that a reset has already withdrawn, and it falls with the synchronized request.

The 20 ns segment runs ``clk_reg`` at four times the interface's 12.5 MHz, outside the specified clocks.
We keep it because it checks the handshake's own rule, that a new request waits until the previous acknowledge has left the register side's synchronizer. At 80 ns the core drops its acknowledge within about three ``clk_core`` cycles of the request falling, before the register side can accept again, so the rule is never tested there. No reset is applied in this segment.

.. list-table::
   :header-rows: 1

   * - run
     - trials
     - simulated
     - result
   * - ``sh tb/unit/register_port/run.sh 1``
     - 1,152 reset offsets, 108 raised requests, 24 random starts, 3,936 transfers, 119 not executed, 78 reads answered with zero; 24 requests forwarded into a core reset, 9 accesses started after ``rst_reg_n`` fell, 10 core acknowledges raised after the request fell
     - 2.68 ms
     - pass, 24 s build and 1 s run
   * - seeds 2 and 3
     - the same trials, 27 and 26 requests forwarded into a core reset
     - 2.68 ms
     - pass, about 1 s each

Planted faults under ``build/unit/register_port-fault`` (seed 1):

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - forwarded request no longer withdrawn by a core reset, the fault of review row S3
     - ``UNIT FAIL register_port: transfer 46 (write of 083), taken at clk_reg edge 1 after rst_core_n fell, acknowledged with 00000000 after 1 executions at 24.894 us``
   * - forwarded request kept through ``rst_reg_n``
     - ``UNIT FAIL register_port: an access started at clk_core edge 67 after rst_reg_n fell, with no request taken since at 1614.147 us``
   * - core's request synchronizer lengthened to four stages
     - ``UNIT FAIL register_port: core acknowledge high two and three clk_core edges after the request fell at 1.291 us``
   * - ``reg_ack`` reset by the register side's reset only, the fault of review row R9
     - ``UNIT FAIL register_port: reg_ack is high after rst_core_n fell at 92.221 us`` (a check of the earlier rule, under which a core reset cleared ``reg_ack``)
   * - release 1.4's port, whose core reset clears a raised ``reg_ack`` at once, under the present checks
     - ``UNIT FAIL register_port: reg_ack fell while reg_req was high at 92.221 us``
   * - mutant 13 of the sign-off run: ``~acknowledge_sync`` stuck at 1 in ``accept``
     - ``UNIT FAIL register_port: transfer 3887 (read of 083) acknowledged after 0 executions at 2623.424 us``

Mutant 13 passes every trial at 80 ns and fails only in the 20 ns segment, where the register side takes the previous acknowledge for the new request. The top-level bench runs ``clk_reg`` at 80 ns only, so the mutant stays a survivor of the sign-off's mutant check.

Review rows R9 and S3 are covered here at every cycle of a transfer.
For the sample FIFO, the rows ``case-reset-fifo-every-phase`` and ``case-reset-random-start`` of signoff/pending are covered at the unit level. Their top-level form, events compared with the model after such a reset, is still not built. ``case-reset-smp-restart-events`` concerns the merge and is not covered by these benches.

Scheduler deadline
~~~~~~~~~~~~~~~~~~

``tb/unit/scheduler_deadline`` runs the whole partition, ``shank_sorter``, with the kit's SRAM and cell models. It and the next two benches build at ``-O2``.
It looks inside only at the handshakes between the scheduler and its units (``map_start``, ``map_busy``, ``subtract_start``, ``subtract_busy``, ``run_start``, ``queue_close``, ``abort``, ``energy_load``), the ring writer's ``block_complete``, the core's port to the residual store and the residual SRAM's contents, all named at the top of the bench.

Every template has one weight of 64 at sample 0 on each of its eight channels, E = 32768, R = 1 and shift 7.
A spike of sample value S then gives a = 64 S, an event amplitude of S and a subtract that leaves exactly zero.
Templates 0 to 4 start on channels 0, 8, 16, 24 and 32, so each rescan set is the winner alone.
Every block carries one spike of each, S = 300 down to 140, so the five rounds take them in template order and the final map read finds no winner.
Templates 5 to 31 share channels 56 to 63 and a small spike there (S = 10), which makes each of them a candidate in every map read with a score under ``THRESHOLD``.

The bench drives ``clk_smp`` itself.
While block n is scanned it fills block n+3 at 12 core cycles a slot and stops with 12 slots left.
Once round 1's map read has started, so that the round was allowed, it sends the next 11 slots at about 4 core cycles a slot and pushes the last slot just after a chosen core edge.
The push reaches ``block_complete`` a fixed 4 core edges later, which the bench measures once and checks at every placement.
Block n+4 is sent only after block n's done marker.

Each placement has a block of its own. Edges are counted from the start of the map read:

- round 1, edges 52 to 1,035: its map read (to edge 278), the edge on which the map read's end meets the deadline (279), the cycle between map read and subtract (280), the subtract (281 to 431), and the rescan of the winner with the check of round 2 (432 to 1,035);
- the final map read, edges 0 to 280: busy (0 to 278), its end (279) and the edge after it;
- a block with exactly 12 slots left at every check, in which all five rounds run, and a block with 11 left at round 2's check, which refuses the round.

The first block measures the steps: scan 16,475 cycles, map read and the cycle after it 281, subtract 151, rescan and check 604, final map read 279.
The seed shuffles the placements, which are shared between two simulations of one thread each.

For every block the bench checks:

- a subtract begun before the deadline completes: the residual of its eight channels at the spike reads 16 S in the SRAM before the subtract and 0 after it, and its event (block, offset, template, amplitude) is queued;
- no map read, subtract or rescan starts after the deadline, and round 1's subtract starts exactly when the deadline comes after edge 280;
- the entries come in offset order with the done marker last, whose bit 1 is set for every placement in round 1 and up to edge 278 of the final map read, and clear in the first block and after the final map read's end. Bit 0 is clear;
- ``DEADLINE_EXITS``, read after every block, equals the number of done markers with bit 1;
- no core write reaches the ring slot of the writer's next store (for a subtract that the deadline meets, see below);
- after an ``abort`` the map read starts no product on the shared multiplier until its next start;
- at the end ``BLOCKS`` and ``EVENTS`` match, and ``LIMIT_EXITS``, ``WIDE_RESCANS``, ``QUEUE_WAITS``, ``SLIPS`` and ``MISSING_SAMPLES`` read 0.

The block after a placement is itself checked, so a unit that an abort leaves in a wrong state shows there.

The sample stream runs faster than the specified 7.68 MHz.
For the fill that only shortens the run, and the FIFO takes it, because the core pops each word within a few cycles.
For the last 12 slots it is what makes most placements possible.
At 7.68 MHz the round guard (specification, Deadline) puts the deadline at least 11 slot periods, about 676 core cycles, after the check that allowed a round, and the round's map read and subtract end 433 cycles after that check.
At the specified clocks the deadline can therefore fall in a rescan from about its 245th cycle, in a check and in the final map read, but never in a round's map read, in the cycle after it or in its subtract. These are the scheduler's deadline exits at lines 230, 245 and 280 of ``shank_scheduler`` that signoff/pending names.
Edges 0 to 51 of a round's map read cannot be reached even at the fastest stream that the FIFO takes. The final map read is the same unit and covers the map read from edge 0.

A deadline inside a subtract (151 placements) lets the subtract run on, as specified, and its writes reach block n's ring slot, which the writer fills next.
The design's ring guard (the assertion in ``shank_sorter``) treats that slot as filled from the deadline on, and it failed when we left it on for one such placement (``shank_sorter.v:676: Assertion failed``).
The bench therefore switches that assertion off from the push of the last slot to the deadline, and past it only while such a subtract runs. It holds block n+4 back until the block has closed and checks meanwhile that no core write reaches block n+3's slot.
At 7.68 MHz a subtract ends at least about 240 cycles before the deadline, so the case does not arise in operation.

On edge 279 of the final map read its end and the deadline meet, and the specification does not say which wins.
The bench accepts either there. The design closes the block with bit 1 set and counts it.

Nor does the specification say in so many words how a block closes when the round guard refuses a round.
We read the guard as part of the deadline, so the bench expects bit 1 and a count in ``DEADLINE_EXITS`` for the refused round, as the design gives.

.. list-table::
   :header-rows: 1

   * - run
     - placements
     - result
   * - ``sh tb/unit/scheduler_deadline/run.sh 1``
     - 1,265 in two parts (633 and 632): 1,264 blocks closed at the deadline and one after the final map read's end, 1,110 aborts, 151 deadlines inside a subtract
     - pass, 33 s build and 102 s run at a load of about 15
   * - seed 2
     - the same placements in another order, 1,110 aborts, 151 inside a subtract
     - pass, 110 s run at a load of about 13

It takes longer than the other unit benches, because every placement needs a full scan of its block.

Planted faults, each in a copy of the RTL under ``build/unit`` with ``RTL=`` pointing the bench at it (seed 1):

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - PREPARE ignores the deadline (``build/unit/scheduler_deadline-fault``)
     - ``block 17: a step started after the deadline at edge 368128 (deadline on edge 280 of round 1)``
   * - mutant 97 of the sign-off run: ``abort`` stuck at 0 in the map read's ``!abort && judge_closing`` (``build/unit/scheduler_deadline-mutant97``)
     - ``block 9: the map read loaded the multiplier after its abort (deadline on edge 163 of round 1)``, and in the other part on edge 99 of the final map read

Counters and sticky bits
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/counters`` holds shank 0's ``shank_config`` and the top's ``register_block``, driven at their own ports: the count inputs of the eight shank counters, ``dropped_increment``, ``lane_lost_set``, ``missing_set``, the ``cfg_`` request and the top's access strobe.
It looks at nothing inside them.

A write is taken to execute on the edge that raises its acknowledge (``cfg_ack`` of the partition, ``access_done`` of the top), when the interface counts the request complete.
The bench measures that edge once for every register and checks it again at every placement.

It covers:

- the eight shank counters, ``BLOCKS`` to ``MISSING_SAMPLES``, and ``DROPPED``\ 0 to 3: from a preload of 1 to 5, one increment on each edge from two before the clearing write's request to three after the write executes. An increment in the cycle of the clearing write is cleared (interface, Shank registers), so the register must read 0 for an increment up to that edge and 1 after it;
- bits 0 to 3 of ``LANE_LOST`` and ``MISSING``, each from clear and from set: one set on each edge of the same range, against a write of 1 to that bit. A bit set in the cycle of its clearing write stays set, so it must read 0 only for a set before that edge;
- a write of 0101 to each sticky register with every bit set, which must leave 1010;
- increments held through a clearing write, which must count from the edge after it;
- every counter incremented on 65,534, then 65,535, then 65,635 consecutive edges, which must read 65,534, 65,535 and 65,535, and count from 0 again after a clear.

``MAX_BLOCK_CYCLES`` is cleared by a write and takes a new maximum when a block closes, but it is not a counter that increments, and the interface states no outcome for a maximum that arrives in the cycle of its clearing write.
We did not test that case and give no outcome for it here. In the RTL the clear wins.

.. list-table::
   :header-rows: 1

   * - run
     - checked reads
     - result
   * - ``sh tb/unit/counters/run.sh 1``, and seeds 2 and 3
     - 514 each
     - pass, 26 s build and under 1 s run

Planted faults:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - ``LANE_LOST`` clear wins over a set in the same cycle (``build/unit/counters-fault``)
     - ``LANE_LOST bit 1 reads 0 after a set in the cycle of its clearing write, expected 1``
   * - mutant 18 of the sign-off run: bit 0 of the saturation constant inverted in the ``SLIPS`` counter alone, planted as a copy of ``shank_counter`` (``build/unit/counters-mutant18``)
     - ``SLIPS reads 65534 after 65,535 increments, expected 65535``

Template parameters
~~~~~~~~~~~~~~~~~~~

``tb/unit/parameters`` runs the partition with the same kind of sample stream and single-tap templates as the scheduler bench, but only templates 0 to 4 have a nonzero R, and template 2's spike is the largest, so it wins round 1.
It looks inside at ``map_start``, ``run_start``, ``queue_close``, at ``energy_claim`` and ``energy_index``, which mark the cycle in which the map read takes a template's E from the parameter store, and at the amplitude unit's job start, pass and multiplier loads.
Every block closes before its deadline.

In each block one write reaches ``TMPL_ENERGY``\ 2 or ``TMPL_SCALE``\ 2, its request sampled on one edge from 10 before to 6 after the edge on which round 1's map read claims template 2's E.
The ``TMPL_ENERGY``\ 2 write lowers E from 32,768 to 100, which puts template 2's score under ``THRESHOLD``.
The ``TMPL_SCALE``\ 2 write rewrites its present value (R = 1, first channel 16), which shares a store entry with E.

Neither the specification nor the interface states an outcome for this collision.
The interface allows the old or the new weights, in no fixed order, for a template read while it is written (Template store), and says nothing of ``TMPL_ENERGY`` and ``TMPL_SCALE``.
We did not make up a rule. The bench checks only what must hold in either order:

- the block's events are those of the old E (all five) or of the new E (four, as template 2 never wins);
- ``TMPL_ENERGY``\ 2 reads the written value afterwards and ``TMPL_SCALE``\ 2 its own;
- the rewrite of ``TMPL_SCALE``\ 2 leaves every block as it is without it.

In every seed the map read took the new E for requests sampled up to 5 edges before the claim and the old E from 4 before.

The bench also counts the amplitude unit's loads of the shared multiplier in each job: one for each amplitude of its pass, 8 in the first pass (offsets 0 to 7) and 9 in the second (offsets 8 to 15 and the guard).
When the first pass also computes offset -1 (specification, Lanes and map), the first count becomes 9, and the partition entry that the scheduler and parameter benches read grows to 32 bits (``ENTRY_BITS`` in both).

.. list-table::
   :header-rows: 1

   * - run
     - blocks
     - result
   * - ``sh tb/unit/parameters/run.sh 1``, and seeds 2 and 3
     - 35, 2,578 amplitude jobs
     - pass, 27 s build and 5 to 7 s run

Planted faults:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - a parameter write takes the store entry without waiting for a free read port (``build/unit/parameters-fault``)
     - ``TMPL_SCALE reads 00080001, expected 00100001``
   * - mutant 107 of the sign-off run: the amplitude unit's last-lane compare stuck at 0, so ``loads_done`` is never set (``build/unit/parameters-mutant107``)
     - ``amplitude job 1 loaded the multiplier 9 times, expected 8``

Mutant survivors
~~~~~~~~~~~~~~~~

Of the seven survivors of the top's sign-off run, four sit in the partition's core units:

.. list-table::
   :header-rows: 1

   * - mutant
     - unit test
     - why no port shows it
   * - 18, ``SLIPS`` saturating at 65,534
     - counters, saturation
     - 65,535 slips need 34 ms of samples
   * - 97, the map read closing a template in the cycle of its abort
     - scheduler deadline: an abandoned map read starts no product on the shared multiplier
     - the extra products end 16 cycles after the abort, and their winner is cleared by the next map read's start
   * - 107, one extra amplitude product after the last lane
     - parameters: one multiplier load for each amplitude of a pass
     - nothing reads the extra product, which is done before the multiplier's next user starts, at least 17 cycles later
   * - 94, the score SRAM's read enable held high during writes
     - none
     - below

Mutant 97 is seen only when the template that the map read closes in the abort cycle has a candidate, which is why templates 5 to 31 of the scheduler bench carry a spike under the threshold.

Mutant 94 has no test.
With ``A_REN`` high, a score write also loads the written word into the macro's read data.
Those data have one user, the map read, which takes each word two cycles after its own read, and the scheduler never lets a score write fall inside a map read: a map read starts only after the amplitude unit's last write, and the next scan or rescan only after the map read ends.
No specified operation therefore brings the read data of a write to any unit, and the ports and every unit's outputs stay the same.
Only the wrapper's own read data differ, and neither the specification nor the wrapper states their value during a write, so a test there would check a rule of our own making.
The parameters bench passes with the mutant.

Of release 1.2's partition draw, survivor 3 (``abort`` stuck at 1 before the crossing square in the amplitude unit) lets the map read start before the crossing of the scan run's last template is listed, and ``guard_cross`` now catches it in block 0 of shank 0.
Survivors 1, 97 and 104 of that draw change no port: the event queue compares the new event with unused entries of its collect buffer, which are rewritten before they are counted, the subtractor takes the winner's amplitude again while the map read holds it, and the held list count is never incremented from 4, so its bit 2 never reaches the adder.
The run record (Mutants) gives the reasons line by line.

The pending rows ``case-deadline-every-cycle``, ``case-deadline-ring-assertion``, ``case-counter-clear-collision``, ``case-sticky-clear-collision``, ``case-counter-saturation`` and ``case-parameter-write-in-map-read`` are covered at the unit level, with the limits given above. Their top-level form is still not built, and the sign-off's mutant check runs the top-level bench, so mutants 18, 94, 97 and 107 stay survivors there.
The numbers above are those of an earlier draw. ``long_slips`` gives the counter saturation a top-level form, for ``SLIPS`` alone and outside the 40 s bench.

In the top's draw of release 1.2 the backpressure run catches survivor 22 (template 31's latch word left open on shank 2), ``crossing_rescan`` catches control mutant 106 (entry 3 of the crossing list without its template number), and ``long_slips`` catches survivor 19 (``SLIPS`` saturating at 65,534), which stays a survivor of the sign-off's check because that run is not in its bench.
Survivors 2, 15 and 25 and control mutant 95 change no port at the interface's clocks. Their reasons, line by line from the RTL, are in the run record Mutants, Release 1.2 survivors.
