Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases through it.
Each row is a fault that they showed with numbers, the change that the specification now carries, and the test or run that covers it.
Rows R1 to R14 come from the first reading of the plan and S1 to S3 from a second one.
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
     - Two blocks of queue in each partition and 16 entries per shank at the top. Queue waits are counted. The tolerated stall (62,000 cycles) is stated.
     - bench runs ``boundary``, ``lanes`` and ``backpressure``: full blocks with ``evt_ready`` low for 15,000, 40,000 and 62,000 cycles lose nothing and keep the latency. In ``backpressure`` a stall of 5.7 periods keeps blocks 0 to 3, block 5 waits for a queue buffer past its deadline and is closed unscanned with ``QUEUE_WAITS`` and ``DEADLINE_EXITS`` counted, and block 6 is sorted in order again.
   * - R9
     - Across a reset of one domain, ``reg_ack`` can rise with data from logic in reset, or a window write runs twice and shifts the rest of a template by one word.
     - minor
     - ``reg_ack`` is held low while the core is in reset, and the core side ignores the request while the register side is in reset. Minimum reset lengths are specified.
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
     - A template whose guard amplitude exceeds its own offset 15 and scores above ``THRESHOLD`` sets a crossing flag, which holds back offset 15 of every template with a first channel at most 7 from its own. The next block scans offset -1 for exactly the templates that its predecessor's last map read held back, leaving weight column 0 out, so the scan and its subtract never touch the slot that the writer fills. A winner there is queued as an early entry (partition event bit 31), which the merge sends first in its block with timestamp 16 x block - 1. At 8 lanes the rule needs no lane and no residual read, 608 register bits and 16 cycles a scan run, and the tolerated ``evt_ready`` stall for an early event is 58,000 cycles.
     - directed case ``guard_cross`` (``make guard-cross``): the model gives its expected event, A at the next block's offset 0 (timestamp 32). The RTL does not follow the rule yet and reports B at offset 15. Listed in signoff/pending.
   * - S3
     - A core reset after the core has executed a template-window write, but before its acknowledge has crossed, makes the core execute the write again after the reset, at the reset template address.
     - serious
     - A core reset withdraws a forwarded request at the register side. After the reset the request is acknowledged without being executed again. Requests raised during the reset are forwarded afterwards.
     - bench run ``lanes``: a core reset in each cycle of a forwarded window write; ``TMPL_ADDR`` shows one execution or none.
