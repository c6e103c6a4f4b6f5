clearwing-sorter specification
==============================

clearwing-sorter is the spike sorter of a four-shank neural recording probe.
Each shank delivers 64 channels at 30 kHz.
The sorter correlates 32 stored templates against the signal, takes the best match above a threshold, subtracts the fitted template from the signal and repeats, so that overlapping spikes are separated.
Every sorted spike leaves as one 32-bit event on the core clock.
The block is built in IHP SG13G2 at 118 MHz for a ten-year implant grade, as four identical hardened partitions (``shank_sorter``) under a shared top (``clearwing_sorter``).

Ports, registers, event words and reset behaviour are given in the interface document (Interface).
This document gives the function, the numbers that the reference model and the testbench rely on, and the physical plan.

Data flow
---------

Each partition sorts one shank in blocks of 16 frames (533.3 us, 62,933 core cycles).

#. The ring writer stores every sample slot of its lane as a 16-bit residual in the residual ring, which holds four blocks.
#. When block n+2 is complete, the scheduler scans block n: for each template and each of the 16 offsets it computes the correlation c, the amplitude a and writes a to the score map.
#. It then runs rounds of select, subtract and rescan until no candidate is left, the round limit is reached or the block deadline comes.
#. Each subtracted spike is queued as an event. Block n's events are released in offset order after its done marker.
#. The top merges the four partitions' events in time order, adds the shank number and sends them on ``evt_data``.

The scan of block n needs samples up to 46 of the ring window (offset 15 plus 31), so it waits for block n+2.
The ring writer fills block n+3 meanwhile, and block n+4 takes block n's slot.
Block n must therefore be finished when block n+3 is complete, which is the next block's scan start.
Offset -1, which block n scans only for the templates that block n-1 held back at offset 15 (Selection), uses samples 0 to 30 of block n, so the scan never reads block n-1's slot.

Arithmetic
----------

All values are two's complement unless marked unsigned. The reference model follows these formulas bit for bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - definition
   * - residual r
     - 16
     - 16 x sample when stored; saturated to [-32768, 32767] after each subtract
   * - weight w
     - 8
     - from the template store
   * - correlation c[t][o]
     - 32
     - sum over slot j = 0..7 and k = 0..31 of w[t][j][k] x r[f_t + j][s_n + o + k], where f_t is the template's first channel and s_n the ring position of block n's first sample
   * - correlation c[t][-1]
     - 32
     - the same sum over k = 1..31 only, so weight column 0 and ring position s_n - 1 are left out
   * - amplitude a[t][o]
     - 16
     - saturate((c x R_t) >> shift_t), with R_t unsigned 16 bits, the 48-bit product shifted arithmetically (rounding toward minus infinity)
   * - score
     - 38, unsigned
     - floor(a x a x E_t / 65536), with E_t unsigned 24 bits
   * - subtracted value
     - 16
     - (a x w + 128) >> 8, arithmetic; at offset -1 only for k = 1..31
   * - event amplitude
     - 9, unsigned
     - a[14:6]

The amplitude has eight fraction bits against the residual, so a spike equal to A times the template gives a = 256 A when R_t / 2^shift_t = 256 / E_t.
The host computes E_t, R_t and shift_t when it loads a template. A template whose R_t is zero never wins.
Ring positions are taken modulo 64.

Offset 16, the first sample of block n+1, is computed too, by the guard lane, and kept as g[t] = a[t][16].
Offset -1 is computed by the same lane in the first of the two passes at 8 lanes (Selection, Lanes and map), and a[t][-1] is kept for the templates that block n-1 held back.

Selection
---------

A map read takes the winner of the round from the score map, the guard amplitudes and the offset -1 amplitudes:

- Offset o of template t, from 0 to 15, is a candidate if a[t][o] > 0, a[t][o] >= \|a[t][o+1]\| (with a[t][16] = g[t]) and, where offset o-1 is taken, a[t][o] >= \|a[t][o-1]\|.
  Offset -1 is taken only for the templates in the held set of block n-1, so offset 0 of any other template has no left neighbour.
  A spike that starts just after the block boundary scores higher at offset 16, so it is left to the next block.
- Offset 15 of template t is held back, and is no candidate, if it meets these conditions and the crossing flag of a template whose first channel is at most 7 from t's (t included) is set.
- Offset -1 of a template in the held set of block n-1 is a candidate if a[t][-1] > 0 and a[t][-1] >= \|a[t][0]\|.
- Each template's best candidate is the one with the largest a, the lowest offset on a tie (-1 before 0).
- The winner is the template whose best candidate has the largest score above ``THRESHOLD``, the lowest template number on a tie.
  Within one template the score grows with a, so the best candidate is also the template's best score.

The crossing flag of template u is set when g[u] > \|a[u][15]\| and floor(g[u] x g[u] x E_u / 65536) > ``THRESHOLD``, so when u's own guard holds u back and its offset 16 would pass the threshold.
It is formed when u's pass over offset 16 ends, with ``THRESHOLD`` as it is then.
A ``THRESHOLD`` write during a block's scan therefore reaches only the flags of the templates scanned after it, and the reference model takes one ``THRESHOLD`` for each block.

The held set of block n holds the templates whose offset 15 was held back by the last map read that block n completed, the final map read included.
Block n+1 takes offset -1 for exactly these templates.
The set is empty after any reset, and a block that is not scanned (sorting off, or closed while it waits for a queue buffer) hands an empty set to the next.

An inverted spike gives a < 0 and is never selected or subtracted. It sets no crossing flag, which needs g > 0.
A template whose R_t is zero has a = 0 at every offset, so it is never a candidate and never sets its flag.

Boundary crossing
~~~~~~~~~~~~~~~~~

The guard alone compares a template only with itself.
A spike of template A that starts at offset 16 then lets a template B on shared channels, which matches A one sample early, win at offset 15. B is subtracted and A's remainder is missed in block n+1 (design review, S2).
In the directed case ``guard_cross`` A scores 100 at offset 16, B scores 80 at offset 15 and 64 at offset 16, and ``THRESHOLD`` is 30.
B passes its own guard, but A's crossing flag holds it back, so block 1 sends nothing.
In block 2, A at offset 0 (100) beats B at offset -1 (80). After A's subtract B's offset -1 scores 0.002 on the same scale, and one event of A leaves at timestamp 32.

We hold back on a flag rather than on a comparison of scores (B held while a channel-sharing template scores higher at offset 16).
In both, a template counts only when its own guard holds it back, because one that peaks at offset 15 competes with B in block n itself.
The comparison needs every template's offset-16 score at each map read, 32 scores of 38 bits beside the map, and each template's offset-15 score besides the score of its best candidate, two more serial products within the eight cycles that the map read spends on a template.
The flag is one bit for each template, formed in the scan from values that the lanes have just produced.
Of the offsets 15 that score above ``THRESHOLD`` it holds back every one that the comparison would, because an offset-16 score above B's is above ``THRESHOLD`` too.
In addition it holds back offset-15 spikes that outscore the crossing template, such as a spike beside a weaker one at offset 16 on shared channels, or a lone spike whose shape makes a channel-sharing template cross.
These are sorted in block n+1 against offset 0 in order of score, and an offset-15 spike keeps its timestamp as an early event (Events).
The price is latency and a round of block n+1, covered under Budgets.

The reach is one sample.
A template whose best match to a spike at offset 16 lies two or more samples early peaks at offset 14 or below, where no guard looks, and this rule does not cover it.

Offset -1 and the ring
~~~~~~~~~~~~~~~~~~~~~~

While block n is scanned, the writer fills block n+3 into block n-1's slot one frame at a time.
Ring position s_n - 1, sample 15 of block n-1, therefore stays intact until frame 15 of block n+3 is stored, in slots 960 to 1,023 of the fill (channel c at slot 960 + c), about 59,000 + 61.5 c cycles after the scan start.
The workload's worst block runs for 60,248 cycles (runs/), so its last rescans come after that point, and an offset -1 over all 32 weights would depend on the cycle at which each rescan runs, which neither the model nor the testbench can follow.
Offset -1 therefore leaves weight column 0 out (Arithmetic) and reads samples 0 to 30 of block n only.
A subtract at offset -1 writes samples 0 to 30 with template columns 1 to 31, which are words 0 to 7 of each channel (64 words). The word of positions s_n - 4 to s_n - 1 is never written, and block n-1 is closed by then and never read again.

Leaving column 0 out scales a clean spike's a[t][-1] by 1 - E0_t / E_t, where E0_t is the energy of column 0.
A template that starts on the baseline, as recorded spikes do, has E0_t close to 0. The workload's templates, whose weights are spread evenly, lose about 3%.
After a subtract at offset -1 about E0_t / E_t of the spike is left, which scores about (E0_t / E_t)^2 of it, far below ``THRESHOLD``.

The earlier rules still hold:

- A lone spike that starts one to four samples after the boundary scores higher at offset 16 than at 15, so its own guard leaves it to the next block. There offset -1 is not taken for its template, or lies below offset 0. Its crossing flag can also hold back a channel-sharing template at offset 15, which then meets it in the next block.
- Lone spikes at offsets 12 to 15 are taken in their own block, unless a crossing flag on shared channels holds back the one at offset 15.
- A spike is never reported twice. An offset-15 spike is either subtracted in block n or left untouched and held back. One that block n subtracts leaves a remainder far below ``THRESHOLD``, so it is not taken again at offset -1 even if the last map read of block n held its template back.

Lanes and map
~~~~~~~~~~~~~

At 8 lanes the first pass computes offsets 0 to 7 on lanes 0 to 7. Its extra lane gave offset 8, which the second pass computes again, and now gives offset -1 instead.
It takes lane 0's tap one step late, and zero at the first step of each channel, so column 0 is left out by construction.
The second pass is unchanged (offsets 8 to 15 and the guard), the window still holds 48 samples, and offset -1 adds no residual read.
At 16 lanes offset -1 needs a lane of its own (``LANES`` + 2 lanes) with the same delayed tap.

The amplitude unit converts nine results in each pass, one more in the first.
The crossing flag needs two serial products (E_u x g[u], then times g[u]) and a comparison with ``THRESHOLD``, 16 cycles, which fit in the second pass beside the nine conversions (72 of its 256 cycles).
After the last template of a scan run they delay the map read by 16 cycles.

``u_score`` holds a[t][0] to a[t][15] of every template and has no free word.
Beside it the map read keeps a[t][-1] of the 32 templates (16 bits each), the 32 crossing flags, and the held sets of the block in progress and of the block before, 608 flip-flops in all.
The hold test of template t is the OR of the crossing flags of the templates whose first channels are at most 7 from t's, the same comparison that forms the rescan set.

Scheduler
---------

For block n the scheduler runs:

#. A full scan of templates 0 to 31, every offset and the guard, and offset -1 of the templates in the held set of block n-1.
#. Up to ``ROUNDS`` rounds, where ``ROUNDS`` = 10 / ceil(16 / ``LANES``) (10 at 16 lanes, 5 at 8). A round is a map read; if there is a winner, the subtract of the winner at its offset and amplitude, the event, and the rescan of every template whose eight channels share one with the winner's (first channels at most 7 apart, the winner included), in ascending template order, every offset and the guard, and offset -1 where it is taken.
#. After the last allowed round, one more map read. A winner found there is not subtracted; the block counts one ``LIMIT_EXITS``.
#. The done marker.

The loop ends early when a map read finds no winner.
A rescan set of more than 16 templates counts one ``WIDE_RESCANS``.

Deadline
~~~~~~~~

The deadline of block n is the store of the last slot of block n+3.
A round starts only while at least 12 slots of block n+3 are still to be stored, which leaves 737 cycles for a map read (256) and a subtract (at most about 300).
A subtract is never cut.
At the deadline a map read or rescan in progress is abandoned, the done marker is queued with bit 1 set, and ``DEADLINE_EXITS`` counts one.
No core write ever reaches block n+4's slot while the writer fills it, and no read or write of block n's scan touches block n-1's slot, which the writer fills then (Selection, Offset -1 and the ring).
At a deadline exit the held set is the one of the last map read that the block completed.

Events
~~~~~~

An event (block n, offset, template, a[14:6]) is queued when its subtract completes.
A winner at offset -1 is queued as an early entry of block n with offset 15 and the early bit set. It belongs to offset 15 of block n-1, timestamp 16 n - 1.
The event queue has two buffers of ``ROUNDS`` + 1 entries.
A buffer is released to the top only when its done marker is in, with its events in order of offset, early entries first, then template, then detection, and the done marker last.
If both buffers are still held when a block's scan should start, the scheduler waits and counts one ``QUEUE_WAITS``.
If the deadline passes while it waits, the block is closed without a scan, with bit 1 of its done marker set.

Ring writer
-----------

The sample side counts slots from the release of ``rst_smp_n`` (interface, Sample stream) and survives a core reset.
For every slot it passes one word through a four-entry asynchronous FIFO with Gray-coded pointers: the residual, a present flag, a slip flag and the slot's frame count and channel.
The FIFO is reset as one unit: each side is reset by its own reset and by the other's, synchronized into its clock.

The core side stores each word at ring position (frame mod 64) of its channel, a zero residual for a missing sample.
After any reset it starts at a word of channel 0 whose frame count is a multiple of 16, and the scheduler starts once three blocks are stored from there.
A sample reset, synchronized into ``clk_core``, also clears the scheduler and the event queue, because the stored blocks no longer match the new block numbers. Configuration and counters stay.
The writer's store takes priority over the core's other access to the residual store in that cycle.
A block's missing samples and slips are counted, and a missing sample sets bit 0 of the block's done marker.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - word address
   * - ``u_tmpl0``, ``u_tmpl1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - templates 0 to 15 and 16 to 31, eight weights a word, earliest sample in bits 7:0
     - {t[3:0], slot[2:0], quarter[1:0]}
   * - ``u_resid0``, ``u_resid1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channels 0 to 31 and 32 to 63, four consecutive ring positions a word, earliest in bits 15:0
     - {channel[4:0], position[5:2]}
   * - ``u_score``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - a[t][o], two offsets a word, even offset in bits 15:0
     - {t[4:0], o[3:1]}

The offset -1 amplitudes, crossing flags and held sets are registers beside ``u_score`` (Selection, Lanes and map).

Each macro sits behind a wrapper that ties the BIST port off and A_DLY to 1.
Its read data go straight into a register at the macro, because A_CLK to A_DOUT takes 6.42 to 6.56 ns at the slow corner and about 7.4 ns of the 8.47 ns period with the aging derate.

Top
---

The register port, the register block and the configuration bus, the merge and the timestamp are on ``clk_core``, apart from the register side of the port on ``clk_reg``.

Merge
~~~~~

Each shank has a 16-entry queue at the top, more than one block of events (11 entries at 16 lanes).
The merge sends block B, starting with the block of the first entry that reaches any queue after a reset.

- An entry older than B (block difference modulo 4096 of 2048 or more) is dropped at the head of its queue. Events dropped so count in ``DROPPED``.
- When every enabled shank that is not skipped shows an entry of block B at its head, the merge sends the event with the lowest offset, early entries before offset 0, the lowest shank on a tie. When all those heads are done markers, it removes them and moves to block B+1.
- A shank whose head is an entry of a later block than B has finished with B.
- While an enabled shank's queue is empty and another enabled shank shows an entry of block B or later, a timer runs. It restarts whenever that wait ends. After ``TIMEOUT`` cycles, every enabled shank with an empty queue is skipped for block B and its ``LANE_LOST`` bit is set. Its later entries of block B are dropped.
- A done marker with bit 0 set sets the shank's ``MISSING`` bit.
- ``SHANK_ENABLE`` is taken when the merge moves to a new block. A disabled shank's queue is flushed without counting. With every shank disabled the merge closes its block and opens again at the first entry of an enabled shank.
- A sample reset flushes the queues and closes the open block, since block numbers restart from 0.

The top forms the timestamp as 16 x block + offset, less 16 for an early entry, modulo 65536.
An early entry of block B therefore carries the timestamp of offset 15 of block B-1, whose events the merge has already sent.
Timestamps never decrease, but an early event follows every event of its timestamp that block B-1 found, on any shank.
No entry can come for a block that the merge has closed, because an early entry is queued in the buffer of the block that found it, ahead of that block's done marker. A shank skipped for block B loses its early entries of B with the rest, counted in ``DROPPED``.

The partitions start each block on the same slot, so their done markers come at most one block period minus the 8,300-cycle scan apart. The default ``TIMEOUT`` of 58,000 cycles lies above that spread and keeps a skipped block's events within five block periods.

Register port and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side forwards ``reg_req`` to the core through a synchronizer as a level, and the core side executes the access once on its rising edge, holds the read data and returns an acknowledge level.
The register side raises ``reg_ack`` from the synchronized acknowledge, with ``reg_rdata`` taken from the held data, which are stable by then.
The core's reset state is synchronized into the register side, and the register side's reset state into the core, to give the reset rules of the interface.
Shank accesses go out on the ``cfg_`` bus to the addressed partition.

Test
----

``scan_mode`` holds every asynchronous reset released and bypasses the reset synchronizers.
``scan_en`` selects shift.
Chains stay within one clock domain and never end on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``.

Budgets
-------

Cycle budget
~~~~~~~~~~~~

A block lasts 16 frames of 33.33 us, 533.3 us or 62,933 cycles of ``clk_core``.
At 16 lanes one pass covers all 16 offsets and the guard, so a template takes 8 channels by 32 weights, 256 cycles.
The table gives the plan at 16 lanes. The measured figure is ``FIGURE block_cycles`` of the workload run (runs/).

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - full scan, 32 templates of 256 cycles, window preloads hidden
     - 8,300
   * - ten rounds of map read (256), subtract (about 170) and rescan (16 templates of 256) with overhead
     - 46,200
   * - final map read
     - 256
   * - ring writer stalls, one per slot at most
     - 1,024
   * - total, against 62,933
     - about 55,800 (11% margin)

At 8 lanes the scan takes two passes, so five rounds fill about 61,800 cycles (2% margin).
Sixteen lanes give the larger margin, but the first synthesis decided the lane count.
At 16 lanes the partition mapped to about 40,600 logic cells in this kit, at 8 lanes to 30,751, against the estimate of 18,000, so 8 lanes are built (``LANES`` = 8, ``ROUNDS`` = 5).
The workload's worst block then takes 60,248 cycles, 96% of the period (runs/).
The subtractor takes whole template words and writes four samples a residual word, which keeps a subtract near 170 cycles. A byte-wide subtract would need 256 cycles and break the 8-lane budget.

The boundary crossing rule (Selection) adds no lane and no residual read at 8 lanes.
It adds 16 cycles at the end of each scan run, at most six a block (the full scan and five rescans), 96 cycles.
The map read stays at 256 cycles, and a subtract at offset -1 touches 64 residual words against up to 72, so the 737-cycle round guard of the Deadline section still holds.
We estimate the workload's worst block at about 60,350 cycles (95.9%), pending the bench on a design that follows the rule.
A held spike takes a round of the next block. With ``ROUNDS`` spikes in every block, each hold therefore leaves one spike at the round limit of the next block, counted in ``LIMIT_EXITS``.
The 608 flip-flops of the rule come to about 26,000 um2 at the 42.6 um2 per flip-flop of the sizing run (runs/), about 1% of the partition's core.

Event latency
~~~~~~~~~~~~~

Let block n start at time T, with P = 533.3 us.

- Block n+2 is complete at T + 3P, and the scan of block n starts then.
- The loop ends by the deadline at T + 4P, and the block's events leave the partition after its done marker.
- The merge sends them as soon as every enabled shank has closed the block, which is by T + 4P plus a few cycles.

A spike in block n therefore leaves by about 4P = 2.133 ms, against the limit of 5P = 2.667 ms.
The fifth period covers an ``evt_ready`` stall of up to 62,000 cycles (0.525 ms), which still leaves 933 cycles to send the 40 events of a full block.
A block whose shank is skipped after ``TIMEOUT`` leaves by T + 3P + 8,300 + 58,000 cycles, about 4.06P.

An early event (Selection) starts at T + 15P/16 and leaves with block n+1, by T + 5P, so 4 1/16 P = 2.167 ms after its first sample.
Of the fifth period it keeps 15P/16, 59,000 cycles, which leaves a tolerated stall of 58,000 cycles (0.49 ms) beside the 933 cycles for sending a full block.
A stall between 58,000 and 62,000 cycles keeps every other event within the limit.

Event port timing
~~~~~~~~~~~~~~~~~

The packetizer takes the events on ``clk_core`` from the same root, so its registers and ours see the same edge within the 0.6 ns skew limit, in either direction.
The port delays are set from the mean clock arrival at our registers.

- The maximum input and output delays are 3.8 ns, the requirements' budget.
- The minimum output delay is -(0.6 + 0.10) = -0.70 ns on ``evt_valid`` and ``evt_data``. A packetizer register clocked 0.6 ns after ours must still hold the old word for its hold time, which is 0.10 ns for the kit's ``sg13g2_dfrbp_1`` at the slow corner with a 0.5 ns clock transition (0.06 ns at the fast corner).
- The minimum input delay is -0.6 + 0.12 = -0.48 ns on ``evt_ready``. A packetizer register clocked 0.6 ns before ours changes its output 0.12 ns after its edge at the earliest, the kit flip-flop's fastest clock to output at the fast corner.

Both minimums are below zero, so the hold repair delays the event outputs by about 0.7 ns and ``evt_ready`` by about 0.5 ns at the fast corner. The slow corner still leaves the output path 8.474 - 3.8 - 0.25 = 4.4 ns.
The same minimums hold in ``shift``, since the clock root is shared in every mode.

SRAM read path
~~~~~~~~~~~~~~

The kit gives A_CLK to A_DOUT of 6.42 to 6.59 ns at the slow corner for the loads and clock slews here.
The aging derate (1.05 x 1.08 = 1.134) makes that about 7.4 ns.
With 250 ps of uncertainty and a flip-flop setup of about 0.1 ns, about 0.45 ns remains of the 8.474 ns period, and only if the macro and its capture register share their clock arrival.
So A_DOUT drives a register next to the macro pins, and the SRAMs are not clocked early.
Address and write data leave registers and have about 5 ns to spare.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized from the synthesis at 8 lanes, after the timing fixes, so that standard cells and macros fill 52% of the core.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - four RM_IHPSG13_1P_512x64 (784.48 x 191.34 each)
     - 600,410
   * - one RM_IHPSG13_1P_256x32 (416.64 x 118.78)
     - 49,488
   * - standard cells after the scan swap (31,799 logic cells)
     - 613,969
   * - total
     - 1,263,867
   * - core at 52%
     - 2,430,500

The core is 1,607.52 x 1,508.22 um (2,424,494 um2, 52.1%) inside a die of 1,627.68 x 1,530.90 um, about 13% wider and 13% taller than the first plan, because the cell count came out higher than estimated.

- The five SRAMs form the west column, 784.5 um wide. From the north: ``u_tmpl0`` (pins down) and ``u_tmpl1`` (mirrored, pins up) face the template channel, ``u_score`` sits against the logic column with its pins down, and ``u_resid1`` (pins down) and ``u_resid0`` (mirrored, pins up) face the residual channel at the south.
- Every SRAM signal pin is on the macro's bottom edge, so the facing pairs share one channel. A channel's height is set from its signal nets at the Metal3 and Metal5 track pitch after the global-route adjustment, and the height left over in the column is shared between the channels, so the window load and subtractor datapath can be placed in them.
- The logic column fills the east half. The north-edge pins (configuration bus, events, scan) and the south-edge pins (samples) are on Metal4, centred over the logic column, with the clock pins in the middle of each group.

Top
~~~

The top is 6,670.56 x 1,712.34 um (3.9:1). The four partitions sit in one row in R0 at y = 52.92 um, at x = 20.16, 1,687.68, 3,355.20 and 5,022.72 um, with 39.84 um plain channels between them.
The south strip (34 um) carries the sample lanes straight up into each partition's south pins and the ``clk_smp`` trunk from the south-centre port.
The north strip (110 um) holds the top logic: about 10,600 logic cells, the four merge queues above their partitions and the merge, register block and event output at the centre beside the ``evt_`` and ``reg_`` pins.
The channels carry placement blockages, so no top cell lands in them.

Clocking
--------

Every non-leaf clock net runs on Metal4 and Metal5 under a non-default rule of double width and double spacing, from the top's port through the partitions. Leaf nets use the default rule.

- ``clk_core`` enters at the north-centre port. A Metal5 trunk runs along the north strip with taps to each partition's clock pin above its logic column. Inside a partition a Metal4 spine runs down the logic column, with Metal5 branches into the SRAM pin channels, where the SRAM clock pins sit mid-edge.
- ``clk_smp`` enters at the south-centre port and runs along the south strip to each partition's south pin. ``clk_reg`` stays in the north strip.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The cap is 5.1 ns to every sink, partitions included, in every mode.
The aging derate stretches clock cells by 8% on top of OCV, so an insertion that reads 4.5 ns in ``func`` reads about 4.86 ns in ``aging``.

.. list-table::
   :header-rows: 1

   * - part
     - ``func`` budget (ns)
   * - port to partition clock pins (top tree)
     - 2.2
   * - partition pin to its sinks
     - 2.3
   * - held back for aging and margin
     - 0.6
   * - cap
     - 5.1

Skew is limited to 0.6 ns, because the packetizer shares the root and takes events synchronously. It is split as 0.35 ns inside a partition, gated branches balanced against free ones, and 0.25 ns across the partition pins and the top's registers.
The tree is built and repaired to 0.2 ns transition at the slow corner, since the clock-pin slew limit at the typical corner is 150 ps and typical slews are about 0.65 of slow ones. Clock gates drive at most about five sinks or one buffer, and that level counts in the insertion budget.

Tree construction
~~~~~~~~~~~~~~~~~

The flow's tree builder makes the tree from ``sg13g2_buf_16``, with register clusters of at most 8 sinks within 60 um and buffers 300 um apart on the trunk.
Its output is corrected by the clock hook before timing repair:

- A tree net with more than 8 loads is split by position into groups of at most 8, each behind a new buffer, since the kit's fanout limit of 8 binds clock nets too. The builder's H-tree over a small sink region (the window's two gated branches, ``clk_smp``) ends with one buffer for 32 cluster buffers.
- SRAMs and clock gates are clustered within 100 um only, so each SRAM has a leaf buffer of its own.
- At the top, each partition takes its own macro leaf, and a buffer stands just outside each partition clock pin. Any tree load over 400 um from its driver also gets a buffer beside it, because the builder's leaves for the few ``clk_smp`` reset stages span the die.
- Every net of the tree that reaches no register or SRAM clock pin directly takes the rule ``CW_CLOCK_2W2S``, and global routing keeps clock nets on Metal4 and Metal5.

The SDC is then read again with the tree marked as built, so that the port budgets follow the tree, and setup and hold are repaired with the test controls left free.

Clock routing
~~~~~~~~~~~~~

Every non-leaf clock net must run on Metal4 and Metal5 at double width and spacing, with lower layers only at pin access.
Pin access is the part of a net below Metal4 that lies within 1.5 um of the bounding box of one of its own pins.
The figure comes from the cells and the tracks:

- The tree's pins are on Metal1, and the smallest of them (the clock gate's ``CLK``, 0.30 x 0.44 um) takes a single Via1. The via stack to Metal4 stands over the pin or at its edge.
- A double-width Metal4 wire (0.40 um) with double spacing (0.42 um) blocks the 0.48 um track on each side of its own, so it takes three tracks, 1.44 um. The first group of three free tracks can begin up to that far from the stack, so the Metal3 jog that joins them reaches at most 1.44 um beyond the pin, which we round to 1.5 um.

Anything below Metal4 farther from the net's own pins breaks the rule, even where it lies within the access of another clock net's pin.

The detailed router takes the global route's layers only as a cost, so it joined nearby tree cells on Metal3 when all nets were routed together (626 such shapes in run ``r4``).
The flow therefore routes the non-leaf clock nets before any other net, in the first step of detailed routing:

#. Every other signal net is taken off its pins, with its guides, and Metal1 to Metal3 are blocked over the whole block except a window of 1.5 um around each pin of the non-leaf clock nets.
#. The router connects the clock nets, which can only use Metal4 and Metal5 between the windows.
#. A net that still runs below Metal4 outside its own windows, through a neighbour's, loses its wires and is routed again in a pass where only its own windows are open, beside the lower shapes that the other clock nets already have. Nets whose windows do not meet share a pass.
#. The blockages are removed, the other nets are put back on their pins, and the router connects them around the finished clock wires.


Power
-----

Partitions carry their grid on Metal5 and TopMetal1, with supply pins on TopMetal1. Metal5 straps cross the SRAMs' Metal4 supply pins (VDD, VDDARRAY and VSS).
The top owns TopMetal2 and joins the partitions' TopMetal1 pins from it.
Signals route on Metal1 to Metal5 at both levels.
The static IR-drop limit is 2% per rail, 24 mV at 1.2 V. Drops of the two levels add, so it is shared as 1.2% (14.4 mV) inside a partition and 0.8% (9.6 mV) at the top.

Implant rules
-------------

The implant qualification's rules are applied by a script to a run-time copy of the installed platform, and they only tighten it.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - non-default rule of double width and double spacing on Metal4 and Metal5 for every non-leaf clock net
     - clock trunks carry the highest switching current, and the wider wire halves their current density over ten years of operation
   * - ``DCCURRENTDENSITY`` halved on every routing and cut layer
     - the implant runs without pause for ten years, so electromigration margin is doubled
   * - antenna ratios lowered by 10%
     - gate oxide damaged in processing is not screened out by an early-life test in an implant
   * - routing tracks at 0.48 um (x) and 0.42 um (y) on Metal1 to Metal5
     - the platform's tracks miss the cells' grid, which slows the router and leaves off-grid pin access
