Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases through it.
Each row is a fault that they showed with numbers, the change that the specification now carries, and the test or run that covers it.
Rows R1 to R14 come from the first reading of the plan and S1 to S3 from a second one. S2a to S2g come from a reading of the boundary crossing rule that row S2 introduced, and the fix column of S2 gives the rule as it stands after them.
C1 to C4 come from a reading of the clock routing structure of release 1.1 (specification, Clock routing) against the requirements, before its first whole build.
A1 to A4 come from a reading of the area recovery of release 1.2 (specification, Latch words, Lanes and map, Deadline) against the requirements, before its first whole build.
V1 to V5 come from a reading of the new and changed cases of release 1.3 against the interface and the specification, before its release build. Each looked for cases that cannot fail, resets shorter than the interface states, expected values taken from the design and checks that stop early or skip a shank.
V6 and V7 come from a reading of release 1.4's clock hook, constraints and flat timing setup against the requirements and the specification (Clocking, Latch words, Insertion and skew, Tree construction), before its release build. It looked for edge pairs left untimed, errors applied in one direction only, gate enable checks gone missing, skew figures that leave out a sink class and balances that read placement estimates. It found no serious fault in the constraints.
W1 to W5 come from a reading of release 1.4's RTL against the interface and the specification (Resets, Register port, Merge, Scheduler). Each gives legal input that breaks a stated rule. W2 cannot be shown by an RTL simulation, because a simulator settles an asynchronous clear at once, and no clocked timing check starts at an unclocked pin.
The status column gives the state at the commit that carries this file. Cases not yet built are listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A spike that starts one to four samples after a block boundary scores 0.58 to 0.97 of its aligned score at offset 15 of the earlier block. It is reported early with a low amplitude, and its remainder is reported again. About a quarter of spikes are affected.
     - serious
     - A guard lane computes offset 16. A winner must be a local maximum over offset within its template, and at offset 15 the guard amplitude must not be larger. The window holds 48 samples.
     - bench run ``boundary``: lone spikes at offsets 0 to 3 and 12 to 15 give exactly one event each, at the model's block, offset and amplitude.
   * - R2
     - A map that keeps only c squared over E loses the sign and the amplitude of a winner found in an earlier pass, so an inverted spike is subtracted with the wrong sign.
     - serious
     - The map keeps the signed amplitude a = c/E. The selector forms a squared times E at map read and needs a > 0.
     - bench run ``boundary``: two spikes on separate channels and one inverted spike. Amplitudes match the model and the inverted spike gives no event.
   * - R3
     - A round that starts just before the deadline either writes its subtract into the slot that the ring writer refills, or is cut halfway and leaves a remainder that is reported in the next block.
     - serious
     - The subtract is atomic. A round starts only while 12 slots (737 cycles) of block n+3 remain. The deadline cuts only a map read or a rescan. The event is queued when its subtract completes.
     - scheduler assertion, active in every run, that no core write reaches the slot being filled; bench run ``boundary`` closes a block at its deadline inside a rescan. The deadline in every cycle of a round is in signoff/pending.
   * - R4
     - A round limit of 10 x LANES / 16 promises seven rounds at 12 lanes, but 16 offsets need two passes, so only five fit and every block runs into its deadline.
     - serious
     - The limit is 10 / ceil(16 / LANES). Only 8 and 16 lanes are built.
     - bench run ``workload``: ``FIGURE block_cycles`` and ``FIGURE spikes_per_block`` against the goals.
   * - R5
     - The residual pin channel was sized for narrowed streams. The window load and the subtractor need about 200 wires, which a 9 um channel cannot carry.
     - serious
     - The residual channel carries the full 64-bit read and write data with the mask and is sized from that count, unless the window load and subtractor datapath are placed in it.
     - global-route overflow per layer over both pin channels (runs/); ``FIGURE block_cycles``.
   * - R6
     - A reset of one domain alone leaves the sample FIFO pointers apart, so every later sample lands on the wrong channel. Partitions that leave reset one sample clock apart number different blocks.
     - serious
     - The FIFO is reset as one unit from either reset and carries the slot's frame count and channel. The core restarts at a block boundary and scans after three new blocks. Resets are synchronized once at the top and released to every partition on the same edge.
     - bench runs ``boundary`` (sample reset alone), ``lanes`` (core reset alone in mid-traffic, sample reset with a block open) and ``backpressure`` (all resets together): events of every shank compared with the model restarted at the next block boundary. A reset in every phase of a pointer transfer is in signoff/pending.
   * - R7
     - A shank that never sends its done marker holds the merge for good, so the other shanks' events miss the latency limit or are lost.
     - serious
     - A block-close timeout after the other shanks' done markers skips the late shank for that block, drops and counts its late events and sets a sticky lane-lost bit. Shank enables change only at a block boundary, with a flush.
     - bench run ``lanes``: shank 2 stops closing blocks; shanks 0, 1 and 3 stay within latency and ``LANE_LOST`` bit 2 is set; sorting back on, time order holds.
   * - R8
     - With one block of queue in the partition and no stated queue at the top, an ``evt_ready`` stall of about 15,000 cycles stalls every scheduler and loses spikes.
     - serious
     - Two blocks of queue in each partition and 16 entries per shank at the top. Queue waits are counted. The tolerated stall is stated: 62,000 cycles, and 58,000 for an early event, which starts a sixteenth of a period before its block.
     - bench runs ``boundary``, ``lanes`` and ``backpressure``: full blocks with ``evt_ready`` low for 15,000, 40,000 and 62,000 cycles lose nothing and keep the latency. Bench run ``guard_cross``: a 58,000-cycle stall holds an early event behind a block that closes about 60,000 cycles into its scan, with the latency checked. In ``backpressure`` a stall of 5.7 periods keeps blocks 0 to 3, block 5 waits for a queue buffer past its deadline and is closed unscanned with ``QUEUE_WAITS`` and ``DEADLINE_EXITS`` counted, and block 6 is sorted in order again.
   * - R9
     - Across a reset of one domain, ``reg_ack`` can rise with data from logic in reset, or a window write runs twice and shifts the rest of a template by one word.
     - minor
     - The register side forwards no request while it sees the core in reset, and the core side sees no request while the register side is in reset. Each side learns of the other's reset through a two-stage synchronizer (row W2). Minimum reset lengths are specified.
     - bench runs ``boundary`` (``rst_reg_n`` in each step of a window write) and ``lanes`` (``rst_core_n`` in each of 52 core cycles from ``reg_req`` rising to ``reg_ack`` falling): each transfer executes once or not at all.
   * - R10
     - An eleventh spike in a block, left by the round limit, is reported one block late at offset 0, and nothing counts it.
     - minor
     - A round-limit exit that leaves a score above threshold is counted in ``LIMIT_EXITS``.
     - bench run ``boundary``: 11 and 12 spikes in one block; the counter matches the model.
   * - R11
     - An insertion split of 2.4 + 2.5 ns with 0.2 ns in reserve ignores that the aging derate stretches clock cells by 8%, so 4.9 ns in ``func`` reads about 5.25 ns in ``aging``, over the 5.1 ns cap.
     - serious
     - The ``func`` budget is 2.2 ns to the partition pins and 2.3 ns inside, with 0.6 ns held back. The cap is checked in every mode.
     - own insertion check to every sink, flat, in ``func`` and ``aging`` at the slow corner (``make check-clock-latency-shank`` and ``-top``); partition 2.369 / 2.512 ns in runs/signoff-pass1.rst.
   * - R12
     - Clocking the SRAMs 0.3 ns early, on top of the 0.27 to 0.33 ns gated-versus-free skew seen at this size, gives 0.87 to 0.93 ns of skew against 0.6.
     - serious
     - No early SRAM clock. Skew is split as 0.35 ns inside a partition and 0.25 ns across partitions and top registers.
     - own skew check to every sink including SRAM clock pins, flat, in ``func`` and ``aging``; partition 0.518 / 0.557 ns against its 0.35 ns share, listed open in signoff/pending.
   * - R13
     - At 8 lanes, five rounds with a one-byte-a-cycle subtract take about 63,180 cycles, over the 62,933 of a block.
     - serious at 8 lanes
     - The subtractor takes whole template words and four samples per residual word. The next window is preloaded during the pass.
     - bench run ``workload`` at the built lane count: ``FIGURE block_cycles``.
   * - R14
     - A tree built to the 0.5 ns clock transition limit fails the 150 ps clock-pin slew that sign-off reads at the typical corner.
     - serious
     - The tree is built and repaired to 0.2 ns at the slow corner, and clock gates drive about five sinks or a buffer.
     - sign-off clocks item after routing (passes on the partition); own clock-slew check at every corner, 0.585 ns at the partition's clock port at the slow corner, listed open.
   * - S1
     - A shank whose lane drops out for a stretch of frames loses its frame count against the others, so its block numbers lag and the merge drops its events until a sample reset.
     - serious
     - Frames are numbered by counting sample clocks from the common release of ``rst_smp_n``, four clocks a slot, whether or not a sample arrives. A missing sample is stored as zero and counted, and frame marks are only checked.
     - bench run ``lanes``: a lane stopped for three periods and a whole-frame dropout on shank 0 keep their timestamps and set ``MISSING``.
   * - S2
     - Templates A and B share channels. A spike of A that starts at offset 16 of block n makes B win at offset 15, since B's own guard score is lower. B is reported and subtracted, and A's remainder is missed in block n+1. A model written from the same rule makes the same error.
     - serious
     - Each scan pass over offset 16 forms a crossing score for its template: the offset-16 score when the template's own guard holds it back and that score is above ``THRESHOLD``, else 0. A list of four entries keeps the largest in a 16-bit floating form. At the map read, a template whose best candidate is offset 15 holds it back while the largest listed crossing score of the templates that share its channels (itself included) is above its offset-15 score, and its own guard at offset 15 gives way to this test while any such score is listed. A map read holds at most four templates, the lowest numbers first, and leaves a fifth to its own guard. The next block scans offset -1 for exactly the templates that the last map read held back, leaving weight column 0 out, so the scan and its subtract never touch the slot that the writer fills. A winner there is queued as an early entry (partition event bit 31), which the merge sends first in its block with timestamp 16 x block - 1. ``THRESHOLD`` is latched at each scan start. At 8 lanes the rule adds no lane, residual read or map-read cycle. It needs 276 flip-flops, a second pair of score products in the map read and 17 cycles a scan run. A register for every template would take 1,824 flip-flops and raise the partition's starting utilization to about 55%. With 32 spike-shaped templates on random channels and three spikes a block, the lists left 187 and 241 of 600 spikes missed or extra, against 181 and 222 with a register for every template and 210 and 245 under the guard alone (reference model, two sets of 40 draws of six blocks). With texture templates, in the workload and in 20 such draws with five spikes a block, the lists change no event.
     - bench run ``guard_cross`` (shank 1): a lone spike of A at offset 16 of block 1 gives one event of A at timestamp 32, the model's expected event, with B held back in block 1. On shank 1 a fifth crossing replaces the weakest entry, and on shank 2 a map read that would hold seven templates holds four and leaves the rest to their own guard. Until the RTL follows the rule the run fails (signoff/pending).
   * - S2a
     - The crossing score looks one sample back. Two spike-shaped templates on shared channels, B matching a spike of A best three samples early: a lone A spike at offset 16 lets B win at offset 13 of block n, where no crossing score reaches. B is reported and A missed. Of 180 such pairs with a lone spike at offset 0, 1 or 2 of block n+1, 123, 148 and 167 sorted correctly under the first form of the rule (a crossing flag), and 123, 148 and 164 under the rule as it stands, with its lists as with a register for every template (reference model on the same pairs), against 180 each in mid-block.
     - serious
     - None. A reach of four samples needs three more lanes and about 2,048 flip-flops at 8 lanes. The limit is stated in the specification (Selection, Boundary crossing). Texture templates, the workload's kind, sort every such layout correctly.
     - open; no case
   * - S2b
     - A crossing flag held back every offset 15 on shared channels, also a spike that outscored the crossing template. The held spike stayed in the residual for the rest of block n, and its side lobe won as a phantom. Texture templates 12 and 13 on first channels 24 and 25, 12 at offset 15 with gain 1.47 and 13 at offset 16 with gain 1.06: a phantom of 12 at timestamp 28. In spike-shaped layouts of three templates, 6 of 106 that the earlier guard sorted right went wrong.
     - serious for spike-shaped templates in dense layouts, minor for texture templates
     - The hold compares scores: offset 15 is held back only while a crossing score on shared channels is above its own score. The reference model then gives the two true events of the case.
     - bench run ``guard_cross`` (shank 1): template 21 at offset 15 of block 1 outscores the crossing score of template 20 at offset 16 and is reported in block 1. A flag would hold it back.
   * - S2c
     - Offset -1 leaves weight column 0 out, so its amplitude is low by the share of the energy in that column. With 12% to 35% there, a lone held spike lost at offset -1 to the crossing template at offset 0, which was reported in its place (33 of 40 such pairs). With a less similar crossing template, 12 of 18 strong held spikes were reported twice, the second time for the remainder that the low amplitude left.
     - serious for templates with more than about 10% of their energy in column 0
     - The score comparison holds no clean lone spike, and the same families then sort 40 of 40 with no double report. The interface asks the host to keep column 0 at or below 10% of a template's energy, and the specification states that a held spike above about 120 times ``THRESHOLD`` can still be reported twice at that bound. Zeroing column 0 in the stored template is no fix, because the data keep their column-0 energy.
     - no case; the workload's templates hold about 3% of their energy in column 0
   * - S2d
     - A real spike at offset 15, with a stronger spike of a channel-sharing template one or two samples later, scores higher at its own offset 16 than at 15. Its own guard drops it, no hold applies, and it is found one sample late in block n+1 with a low amplitude. Template 13 at offset 15 with gain 0.89 and template 12 at offset 1 of block 2 with gain 1.50 gave 13 at timestamp 32 with amplitude field 40 (31 and 46 in mid-block). 12 of 600 directed spike-shaped cases.
     - minor
     - While any crossing score on shared channels is set, offset 15 drops its own guard and the hold test decides. The reference model then gives 13 as an early event at timestamp 31 with field 46.
     - bench run ``backpressure``: a tap template's spike at offset 15 of block 2, just below its own spike at offset 16, is held back by its own crossing score and found at offset -1 of block 3 on every shank; bench run ``guard_cross``, shanks 0 and 2.
   * - S2e
     - A held spike that is found at offset -1 takes one of the next block's rounds. Two blocks of five spikes (the allowance at 8 lanes) with a spike at offset 15 of the first held back end the second on the round limit, and one spike is lost. In 30 draws of such block pairs with texture templates, 30 lost a spike under the crossing flag and 14 under the rule as it stands, with its lists as with a register for every template (reference model on the same draws).
     - minor, counted in ``LIMIT_EXITS``, but short of the five spikes a block that requirement 3 allows at 8 lanes
     - None. No sixth round fits at 8 lanes. The specification states the loss as a known limit of the rule (Budgets, Cycle budget).
     - bench run ``backpressure``: block 2's held spike takes a round of block 3, which ends on the round limit with one spike lost and ``LIMIT_EXITS`` at 3 on every shank. A workload-style case of two full blocks is not built.
   * - S2f
     - The crossing result was formed with ``THRESHOLD`` as it stood when a template's pass ended, and the map read used the value of its own time. A write during block 1's scan of ``guard_cross``, from the reset value to the case's, after template 12's pass, let B win at timestamp 31 and A was missed. The model, with one value a block, cannot predict such an outcome.
     - minor
     - ``THRESHOLD`` is latched at each block's scan start and used for the crossing scores and every map read of the block. The interface states that a write takes effect at the next scan start.
     - bench run ``guard_cross`` (shank 3): ``THRESHOLD`` raised to all ones during block 2's scan; block 2 must still give its five events. Bench run ``backpressure`` writes its threshold for block 2 after block 1 closes and before block 2's scan.
   * - S2g
     - No case reached the early-event path. Partition bit 31, the early entry's block tag and offset, the timestamp 16 x block - 1, the merge's order around an early event and the 58,000-cycle stall were unchecked, and the case generator grouped an early event with the block before.
     - serious
     - ``guard_cross`` carries early events and joins the runs of record. The generator groups an early event with the block that found it.
     - bench run ``guard_cross``: timestamp 31 from block 1 on shanks 0 to 2, then the early events of shanks 0 and 2, then timestamp 32, and a 58,000-cycle stall before the second early event. Bench run ``backpressure``: an early event on every shank in block 3.
   * - S3
     - A core reset after the core has executed a template-window write, but before its acknowledge has crossed, makes the core execute the write again after the reset, at the reset template address.
     - serious
     - A core reset withdraws a forwarded request at the register side. After the reset the request is acknowledged without being executed again. Requests raised once the register side sees the reset, two or three ``clk_reg`` edges after it falls, are forwarded afterwards (row W2).
     - bench run ``lanes``: a core reset in each cycle of a forwarded window write; ``TMPL_ADDR`` shows one execution or none.
   * - C1
     - A non-leaf net whose route from the clock pass breaks the antenna rule is a special net while the stage's antenna repair runs, and that repair passes special nets by (ANT-0014). In the trial pass on the partition, ``clknet_1_1__leaf_clk_core`` read a Metal4 ratio of 274 against 180 at a clock gate's ``CLK`` pin and would have reached sign-off unrepaired.
     - serious
     - The clock pass checks antennas itself. It puts a diode on such a net with every other cell fixed, routes the net again in its own layer range and hands the diode to the stage with its place. The stage stops when a violation stays.
     - trial of the route stage's hook on release 1.0's global route: one diode, no antenna violation after the clock nets are released; the antenna check of the release 1.1 sign-off.
   * - C2
     - The ECO stage from disk repairs and legalises with the tree cells free. The top's post-route repair of release 1.0 moved ``clkbuf_5_27_1_clk_core_regs`` by 0.48 um, and in the ECO stage its two non-leaf nets would lose their wires and be routed again with every layer open.
     - serious for the clock routing rule
     - The ECO stage locks every cell on a non-leaf net through its rounds.
     - not run: the ECO stage is not part of ``make signoff`` (signoff/pending, ``eco-round``).
   * - C3
     - The spacing obstructions lined only the clock's segments. 1,102 of 7,988 Metal4 and Metal5 via pads of the trial pass lie more than 0.21 um from any segment of their net, mostly where a stack goes straight from Via3 to Via4 at a pin, and a signal wire could pass them at the layer's own spacing.
     - minor
     - Obstructions also line the Metal4 and Metal5 pads of the clock's vias (12,802 obstructions in the partition against 4,809).
     - the hook's count in the route log. The clock rule check measures layer, width and reach, not spacing.
   * - C4
     - With the clock nets held as special nets on their pins, the router crashed in its last step of the main route (signal 11 in ``dbITerm::setAccessPoint``) in a trial on the partition.
     - serious
     - Held nets are taken off their cells' pins, and lose any guide that a repair round's global route gave them, whenever the router runs. They are put back on their pins for timing and extraction.
     - trial of the main route with the nets off their pins: the router finished and wrote the design; the release 1.1 build's route stages.
   * - A1
     - The crossing list, the latched ``THRESHOLD`` and the score of a paired map read were latch words. Timing reads a latch from its opening edge, so their paths into the 38-bit comparisons of the winner and into M[t] had half a cycle, about 3.3 ns after the latch, the gate and the uncertainty, for 18 to 22 cells.
     - serious
     - The three stay flip-flops. The specification keeps latch words only where the readers have slack at half a cycle.
     - placement of the partition in ``aging``: -2.0, -1.7 and -1.2 ns as latch words, +0.358 ns worst with them as flip-flops (runs/area-recovery.rst).
   * - A2
     - 178 latches of those three stores were not in the sign-off's list of allowed latches, so the structure check would fail.
     - serious
     - The list names the four latch stores that remain.
     - the structure check of the release 1.2 sign-off.
   * - A3
     - An abort in the cycle of a load of a pair left a pending flag of the pair set, and the flag fired on the next multiplier result outside any map read. In a standalone bench of the map read, a paired map read right after an aborted one decided template 0 twice and picked another winner than the earlier design. In the partition the next scan clears the flags first.
     - minor
     - An abort wins over a load in the flags of a pair.
     - bench runs of the five cases on the RTL with the fix.
   * - A4
     - The plan's worst block at 8 lanes, five rounds with rescans of 16 templates, comes to about 63,440 cycles when every map read is paired, over the 62,933 of a block.
     - minor
     - The specification (Cycle budget) sets the 8-lane budget against the case of record ``long_worst_block`` in place of the estimate. The row ``s2-paired-budget`` is closed.
     - long regression: ``long_worst_block`` builds the block with every map read paired and measures 61,890 cycles, 1,043 (1.7%) inside the 62,933, with no deadline exit and 180 of 180 events. ``long_unpaired_block`` measures 60,369 cycles for the same blocks unpaired, so the six paired map reads cost 1,521.
   * - V1
     - ``long_worst_block`` and ``long_unpaired_block`` passed with no event at all. Their entries are prefixes, a prefix never received is not counted when the run ends, the received count was printed but not compared, and ``MAX_BLOCK_CYCLES`` was accepted from 8,192 up. With every ``THRESHOLD`` at all ones the case passed with 0 of 180 events and 16,760 cycles.
     - serious
     - After block 8 closes, each shank's received count must equal the model's (45). ``MAX_BLOCK_CYCLES`` must lie within 59,356 and 62,196, the plan's five rounds with rescans of 16 templates less 1,024 cycles, up to the deadline.
     - long regression: the case with every ``THRESHOLD`` at all ones fails at command 1759 (bench variable 0 is 0 against 45); the case itself passes with 180 of 180 events and 61,890 cycles.
   * - V2
     - The long regression counted any failure of a run under a listed key as a listed miss, so ``long_round_limit`` could not fail: a wrong expected event or a missing case file read as its known miss.
     - serious
     - A listed run names its key and the command of its known failing check (``long_round_limit:s2-round-limit:2025``). Any other failure fails, and a run whose ``.cmd``, ``.smp`` or ``.evt`` file is missing fails without being started.
     - ``tb/run_regression.sh`` on a copy with a wrong first event (failed, not at its listed check) and on a folder without the case files (failed, not run); ``make check-regression`` keeps ``long_round_limit`` as a listed miss at command 2025.
   * - V3
     - A missing ``.smp`` or ``.evt`` file gave only a simulator warning, so a case whose expected events were lost passed; ``long_slips``, which expects no event, passed without its file.
     - serious
     - The testbench sets word 0 of each memory to all ones before loading it and fails when it is still there. The generator writes one unused word into an event file without events.
     - bench: ``long_slips`` without its ``.evt`` and ``guard_cross`` without its ``.smp`` or ``.evt`` fail (missing or empty file).
   * - V4
     - In ``boundary`` the power-on ``rst_smp_n`` pulse lasted 190 ns, against 521 ns, because ``scan_mode`` rose at 640 ns and holds every reset released. The generator's length check did not count that rise as a release.
     - serious
     - The generator counts a rise of ``scan_mode`` as the release of every reset still asserted and refuses a short one. ``scan_mode`` now rises at 990 ns.
     - the generator stops on the old timing (reset 2 released by ``scan_mode`` 190 ns after its last assertion); a scratch bench that prints every reset's low time shows no pulse under its minimum in the eight runs.
   * - V5
     - ``resets`` expected no event of shank 2 exactly, so a shank 2 that never sorted again after the resets passed.
     - serious
     - Before the sample reset the run reads shank 2's ``EVENTS`` against the model's count (1).
     - bench: the case with shank 2's ``THRESHOLD`` at all ones fails at command 2648 (read of 189 gave 0, expected 1); the case itself passes.
   * - V6
     - The gate branches' move left the builder's macro tree on the ``clk_core`` trunk, because its last buffer drove a dummy load inverter (``clkload0``, output open) that counted as a load. Ten ``sg13g2_buf_16`` behind the port buffer toggled at 118 MHz for nothing, with about 1.2 mm of double-width clock wire, and took one of the trunk's 8 load slots.
     - serious
     - The hook counts a load whose cell has no connected output as no load, and removes such loads with the buffers that the moves leave empty.
     - tree stage of attempt G on release 1.3's placement and of the release build: ``41 gate branches moved to clk_core behind 6 buffers, 14 emptied tree buffers removed`` (4 before the fix), and no tree net of ``clk_core`` ends in an open output.
   * - V7
     - The branch balance reads placement estimates only, while the share became binding. Attempt E read 0.246 / 0.254 ns of spread (``func`` / ``aging``) by placement estimates and 0.336 / 0.362 ns by global-route parasitics, and release 1.3 had read 0.250 ns at global route against 0.388 ns routed, so neither estimate bounds the routed spread.
     - serious
     - The balance keeps placement estimates, which read release 1.3's routed spread within 0.01 ns where global-route parasitics read it 0.14 ns small, and the share binds in the own clock tree check on the routed build with sign-off's extraction, so a miss fails the build. Every balance round is legalized before the next one reads it, and no gate is pushed past the first round's latest sink.
     - attempt G routed (flow extraction): 0.329 / 0.356 ns against 0.240 / 0.263 ns by placement estimates; release 1.4 build, ``check-timing-shank``: ``PASS clock latency shank_sorter func slow_1p08V_125C: insertion 1.881 ns, skew 0.283 ns`` and ``aging``: 2.016 / 0.307 ns.
   * - W1
     - A sample reset in the rounds of block 3 left each partition's scheduler and event queue running. The partitions closed block 3 with its events so far (one counted a ``DEADLINE_EXITS``), the top sent them after the reset, and the merge then dropped every event of the new blocks 0 to 3 as older than block 3, counting them in ``DROPPED``. With blocks queued behind a low ``evt_ready``, block 4's events came out after the reset and the new blocks 0 to 3 never did.
     - serious
     - The sample reset, synchronized into ``clk_core``, clears the scheduler, the subtractor's control and the event queue on the clock's edge. The block in hand gets no done marker and counts nothing.
     - long regression: ``long_smp_reset_rounds`` (reset in the rounds of block 3) and ``long_smp_reset_queued`` (reset with blocks 1 to 4 queued) fail on release 1.4 with an old event after the reset (timestamp 54, and 59) and pass.
   * - W2
     - Resets taken across clock domains cleared running logic at any point of the other clock's cycle: the merge on the sample reset while the output register kept loading from it, the ring writer on the sample reset while the scheduler, subtractor, counters and residual SRAMs' write port kept running, the core side's request synchronizer on the register-side reset while the access registers kept loading, and the register side's request and acknowledge on the core reset while its transfer state kept running. A clear between two arrivals can send a valid event word with a wrong timestamp, store a ring word at a half-changed address or execute a write that the host never asked for.
     - serious
     - A reset reaches another clock domain only as a level through a ``cw_sync2`` and acts there as a synchronous clear: the sample reset on ``clk_core`` for the merge and for each partition's core side, the core reset on ``clk_smp`` for each FIFO's sample side and on ``clk_reg`` for the register side. The register-side reset clears only its own request level. The sample FIFO's entries keep no reset and the core's view of its write pointer has a third stage, so the ring writer, which runs for two or three edges into a sample reset, stores only words that were pushed. The interface states the two or three edges that each view lags.
     - review of the RTL, since no simulation shows it; sign-off's crossing check holds each new level synchronizer to its structure (partition and top configurations; 8 of 8 and 10 of 10 on the release 1.5 build), ``reset_after_ack``, ``lanes``, ``resets`` and the register port unit bench check the port's rules as built, and the sample FIFO unit bench checks that a word stored in those edges was pushed (it failed with 3 zeroed entries stored a seed before the entries lost their reset).
   * - W3
     - A core reset 3 ns after the ``clk_reg`` edge that raised ``reg_ack`` cleared it before the host could see it. About nine cycles later the register side acknowledged the read again, with the value from before the reset.
     - minor
     - ``reg_ack`` and the request are reset by the register side's reset only. The register side withdraws an unanswered request on its own edge once it sees the core reset, and an acknowledge already raised stays until ``reg_req`` falls.
     - bench run ``reset_after_ack`` fails on release 1.4 (``reg_ack fell while reg_req was high at 3.809 us``) and passes, and the acknowledge monitor of every run checks the four-phase rule across core resets.
   * - W4
     - A shank disabled in block 1 and enabled again in block 3 had its entries of the blocks it missed still queued. They reached the head as older than the merge's block and were counted in ``DROPPED`` (4 in the case, up to 9).
     - minor
     - The merge discards without counting the entries of a block that a shank was not taken for: those of the open block and older ones while the shank is left out, and the older ones in the first block that takes it again.
     - long regression: ``long_shank_disable_rounds`` fails on release 1.4 (``DROPPED1`` 4, expected 0) and passes; ``long_shank_reenable`` now expects 0 for its block 4.
   * - W5
     - With ``THRESHOLD`` 0, a winner whose subtract rounds to zero at every weight left the residual unchanged and won every later round. One patch gave 15 events and 3 ``LIMIT_EXITS`` over three blocks.
     - minor
     - The subtractor flags a stored sample that differs from its value before. A winner whose subtract stores none is not queued, and the block's round loop ends there (specification, Scheduler).
     - long regression: ``long_unchanged_subtract`` fails on release 1.4 (an event at timestamp 36 with amplitude 0, none expected) and passes.
   * - W6
     - A core reset in the two or three ``clk_reg`` edges before the register side saw it still let the register side finish a read whose acknowledge had come back, and take the read data while the reset cleared them asynchronously. The read returned zero about a cycle after the reset, and in the netlist a reset near that edge could give a word of old and cleared bits, or a metastable one. The sample side's view of the FIFO read pointer had the same exposure to a core reset.
     - minor
     - The read data to the register side have no reset, as the command has none, so a read whose acknowledge the register side has taken before the reset returns the value read on its usual edge. The sample side's read-pointer view has a third stage, as the core's write-pointer view has, so a pointer cleared by the core reset reaches the sample side only after its own synchronous clear. The interface states both outcomes of a core reset and when each applies.
     - bench run ``reset_in_ack_crossing`` fails on release 1.5 (``read of 201 gave 00000000, expected a6c1c19e``) and passes; no simulation shows the mixed word, so the crossing entries state why each register they name is safe across a reset, and sign-off's crossing check holds their structure.
