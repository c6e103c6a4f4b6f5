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

Every comparison with ``THRESHOLD`` in block n uses the value that ``THRESHOLD`` held at the start of block n's scan, which is latched then (interface, Shank registers).
A write during a scan therefore reaches the next block only.

When the pass of template u over offset 16 ends, in the full scan and in every rescan of u, u's crossing score is formed:

- X[u] = floor(g[u] x g[u] x E_u / 65536), 38 bits unsigned, if g[u] > \|a[u][15]\| and that score is above ``THRESHOLD``;
- X[u] = 0 otherwise.

X[u] is not zero only when u's own guard holds u back at offset 15 and u's offset 16 would win.
It goes into the crossing list in the floating form X'[u] (Crossing and held lists).
For template t, M[t] is the largest X' in the list among the entries whose template has its first channel at most 7 from t's, t included, and 0 if there is none. This is the same comparison that forms the rescan set.

A map read takes the winner of the round from the score map, the guard amplitudes, the offset -1 amplitudes and the crossing list:

- Offset o of template t, from 0 to 14, is a candidate if a[t][o] > 0, a[t][o] >= \|a[t][o+1]\| and, where offset o-1 is taken, a[t][o] >= \|a[t][o-1]\|.
- Offset 15 is a candidate under the same conditions with a[t][16] = g[t], except that the condition a[t][15] >= \|g[t]\| is dropped when M[t] > 0.
- Offset -1 is taken only for the templates in the held list of block n-1, so offset 0 of any other template has no left neighbour. Offset -1 is a candidate if a[t][-1] > 0 and a[t][-1] >= \|a[t][0]\|.
- Each template's best candidate is the one with the largest a, the lowest offset on a tie (-1 before 0).
- If t's best candidate is offset 15 and M[t] is above s'[t], the floating form of floor(a[t][15] x a[t][15] x E_t / 65536), the hold test applies. While the map read's held list has fewer than four templates, offset 15 is held back: t joins the list, and its best candidate becomes the best of its other candidates, by the same rule. With four in the list, t is not held, and its best candidate is the one it would have with M[t] = 0: offset 15 if a[t][15] >= \|g[t]\|, else the best of its other candidates.
- The hold test is made only on the best candidate, and a held template joins the list whether or not its offset-15 score is above ``THRESHOLD``.
- The winner is the template whose best candidate has the largest score above ``THRESHOLD``, the lowest template number on a tie.
  Within one template the score grows with a, so the best candidate is also the template's best score.

The held list of block n is the one of the last map read that block n completed, the final map read included.
Block n+1 takes offset -1 for exactly these templates.
The list is empty after any reset, and a block that is not scanned (sorting off, or closed while it waits for a queue buffer) hands an empty list to the next, as does a block that reaches its deadline before its first map read completes.

An inverted spike gives a < 0 and is never selected or subtracted. Its template's crossing score stays 0, because g < 0 fails g > \|a[15]\|.
A template whose R_t is zero has a = 0 at every offset, so it is never a candidate and its crossing score is 0.

Crossing and held lists
~~~~~~~~~~~~~~~~~~~~~~~

Crossings and holds are rare, a few in a block at most, so the rule keeps two short lists rather than a register for every template.

Scores go into the lists in a 16-bit floating form s' = m x 2^e, with a 5-bit exponent e and an 11-bit mantissa m that keeps its leading one.
A score s below 2048 has e = 0 and m = s.
A larger score has e = (bit length of s) - 11 and m = floor(s / 2^e), so it is truncated toward zero to its 11 leading bits and m lies between 1024 and 2047. A 38-bit score gives e = 27 at most.
The form is stored as {e, m}, and two forms compare as these 16-bit unsigned numbers.
Because s' is the largest value of the form at or below s, a value of the form is above s' exactly when it is above s. The hold test can therefore compare M[t] with the full offset-15 score.

The crossing list has four entries, at positions 0 to 3. Each holds a template number, that template's first channel and an X'. An entry with X' = 0 is empty.
The list is cleared at the start of each block's scan.
When u's crossing score is formed, the list changes as follows:

#. If u has an entry, the entry takes the new X'[u], and it is emptied if X[u] = 0.
#. Otherwise, if X[u] > 0 and an entry is empty, u takes the empty entry at the lowest position.
#. Otherwise, if X[u] > 0, u replaces the entry with the smallest X', the lowest position among equal ones, but only if X'[u] is larger. On a tie the older entry stays.

The passes over offset 16 end in ascending template order within the full scan and within each rescan, and the list changes in that order.
A crossing that finds no place is lost for the rest of the block, unless a later rescan of its template forms it again.

Each map read builds its own held list of at most four template numbers.
It walks the templates in ascending order, so the list holds the four lowest templates that the map read holds back, in ascending order.
A template that finds the list full, the fifth or a later one, is left to its own guard as stated above.
Neither a crossing without a place nor such a template is counted, because every counter register of the interface already holds a count of its own. Such a template is sorted as under its own guard alone, and the fault of row S2 can come back for it (Boundary crossing).
When the scheduler acts on the map read, its list becomes the held list of the block. A map read abandoned at the deadline leaves the list that was there.
Block n+1 keeps a[t][-1] beside each entry of the held list of block n.

.. list-table::
   :header-rows: 1

   * - register
     - flip-flops
     - latches
   * - crossing list, 4 entries of template (5 bits), first channel (6) and X' (16)
     - 108
     - 
   * - held list of the map read in progress, 4 entries of template (5) and valid bit
     - 24
     - 
   * - held list of block n, from its last completed map read, 4 entries of template and valid bit
     - 24
     - 
   * - held list of block n-1, 4 entries of template and valid bit, and a[t][-1] (16)
     - 24
     - 64
   * - ``THRESHOLD`` latched at the scan start
     - 32
     - 
   * - total
     - 212
     - 64

The offset -1 amplitudes are latch words (Latch words), since they are written in scans and read in map reads only.

The entry keeps its template's first channel, so the map read compares four registers with t's first channel and does not look the four templates up.

Boundary crossing
~~~~~~~~~~~~~~~~~

The guard alone compares a template only with itself.
A spike of template A that starts at offset 16 then lets a template B on shared channels, which matches A one sample early, win at offset 15. B is subtracted, and A's remainder is missed in block n+1 (design review, S2).
The crossing score closes this. In the directed case ``guard_cross`` (shank 1) A scores 100 at offset 16 and 77.6 at offset 15, B scores 81.4 at offset 15 and 63.3 at offset 16, and ``THRESHOLD`` is 30.
B passes its own guard, but M[B] = X'[A], 100 on this scale, is above B's 81.4, so B is held back. A's own offset 15 is held back as well, because M[A] = 100 is above 77.6.
In block 2 A at offset 0 (100) beats both offsets -1, A is subtracted, and B's offset -1 falls to 0.0002 on the same scale. One event of A leaves at timestamp 32, as if block 1 had not been sorted.

The hold compares scores, because a held spike stays in the residual for the rest of block n.
Holding every offset 15 beside a crossing above ``THRESHOLD`` also held spikes that outscore the crossing template. Their side lobes could then win as phantom events in block n (design review, S2b), and lone spikes were sent through offset -1, whose amplitude is low by the energy of weight column 0 (S2c).
With the comparison, a clean lone spike at offset 15 is never held, apart from noise, because no template's score on it exceeds the score of its own template at the aligned offset.

The own guard of offset 15 is dropped when M[t] > 0, because a real spike at offset 15 beside a stronger spike on shared channels at offset 16 can score higher at offset 16 of its own template than at 15.
The guard would drop it, and it would be found one sample late in block n+1 with a low amplitude (S2d). With the guard dropped, the hold test decides whether it is taken in block n or at offset -1 of block n+1, where it keeps its timestamp as an early event (Events).
In the second part of ``guard_cross`` (shanks 0 and 2) template 21 starts at offset 15 of block 1 and template 20, on shared channels, at offset 16 with a score 2.5 times higher. Template 21 is held back, and block 2 takes template 20 at offset 0 in its first round and template 21 at offset -1 in its second.

The lists fill up only in crowded blocks.
In the workload no block forms more than one crossing and no map read holds more than one template, and the boundary run reaches four holds in one map read.
A template that finds a list full is sorted as under its own guard alone, so the fault of row S2 can come back for it, as two more parts of ``guard_cross`` show:

- On shank 1 five templates cross in block 1. Template 22, which forms a pair with 23 like A and B, has the weakest crossing, at position 2 of the list, and the fifth crossing (template 25) replaces it. Template 23 is then taken at offset 15 with timestamp 31, and the spike of 22 is missed.
- On shank 2 three more such pairs bring the templates that a map read would hold to seven. The held list takes 21, 22, 23 and 26. Template 27, the fifth, is the A of its pair and loses offset 15 to its own guard, and 29, the seventh, is a B and is taken at offset 15.

The earlier rules still hold:

- A lone spike that starts one to four samples after the boundary scores higher at offset 16 than at 15. Its template's offset 15 is no candidate, or is held back by the template's own crossing score, and in block n+1 its offset -1 lies below its offset 0. It is taken at its own offset.
- Lone spikes at offsets 12 to 15 are taken in their own block.
- A spike at offset 15 that a map read holds back stays in the residual. A later map read of block n can take it once the crossing template has been subtracted. Otherwise block n+1 decides it at offset -1, if the last map read of block n held it back.
- A spike that block n subtracts at offset 15 leaves a remainder far below ``THRESHOLD``, so it is not taken again at offset -1 even if the last map read of block n holds its template back.

The reach is one sample.
A template whose best match to a spike at offset 16 lies two or more samples early peaks at offset 14 or below, where no crossing score reaches, so the fault of row S2 stays open for such pairs.
With spike-shaped templates this leaves about a third of the lone spikes that start at offset 16 sorted wrongly, as a phantom of the other template or with the spike missed (design review, S2a).
A reach of four samples would need three more lanes and about 2,048 more flip-flops at 8 lanes, and is not built.
The workload's texture templates are not affected.

Offset -1 and the ring
~~~~~~~~~~~~~~~~~~~~~~

While block n is scanned, the writer fills block n+3 into block n-1's slot one frame at a time.
Ring position s_n - 1, sample 15 of block n-1, therefore stays intact until frame 15 of block n+3 is stored, in slots 960 to 1,023 of the fill (channel c at slot 960 + c), about 59,000 + 61.5 c cycles after the scan start.
The workload's worst block runs for 61,889 cycles (runs/) and the plan's worst block at 8 lanes for 61,890 (Cycle budget), so their last rescans come after that point, and an offset -1 over all 32 weights would depend on the cycle at which each rescan runs, which neither the model nor the testbench can follow.
Offset -1 therefore leaves weight column 0 out (Arithmetic) and reads samples 0 to 30 of block n only.
A subtract at offset -1 writes samples 0 to 30 with template columns 1 to 31, which are words 0 to 7 of each channel (64 words). The word of positions s_n - 4 to s_n - 1 is never written, and block n-1 is closed by then and never read again.

Leaving column 0 out scales a clean spike's a[t][-1] by 1 - e_t, where e_t = E0_t / E_t and E0_t is the energy of column 0.
The host keeps e_t at or below 10% (interface, Template store). Templates that start on the baseline have e_t close to 0, and the workload's templates, whose weights are spread evenly, about 3%.
The subtract at offset -1 uses that low amplitude, so e_t (1 - e_t) of the spike stays along columns 1 to 31 and scores e_t^2 (1 - e_t)^2 of it at offset -1, 0.8% at e_t = 10%.
A held spike of a template at the 10% bound that scores more than about 120 times ``THRESHOLD`` can therefore be reported twice at offset -1, in two rounds of block n+1 (design review, S2c).

Lanes and map
~~~~~~~~~~~~~

At 8 lanes the first pass computes offsets 0 to 7 on lanes 0 to 7. Its extra lane gave offset 8, which the second pass computes again, and now gives offset -1 instead.
It takes lane 0's tap one step late, and zero at the first step of each channel, so column 0 is left out by construction.
The second pass is unchanged (offsets 8 to 15 and the guard), the window still holds 48 samples, and offset -1 adds no residual read.
At 16 lanes offset -1 needs a lane of its own (``LANES`` + 2 lanes) with the same delayed tap.

The amplitude unit converts nine results in each pass, one more in the first.
The crossing score needs two serial products (E_u x g[u], then times g[u]) and its comparisons with \|a[u][15]\| and the latched ``THRESHOLD``, 16 cycles, and the crossing list changes in the cycle after. This fits in the second pass beside the nine conversions (72 of its 256 cycles).
After the last template of a scan run it delays the map read by 17 cycles.

While the map read reads a template's words it forms M[t] from the four entries of the crossing list, and it keeps two candidates: the best one, and the best among offsets -1 to 14, with a flag for whether offset 15 meets its own guard.
The score of the best candidate takes the shared multiplier (E x a) and then the square multiplier (times a), eight cycles each.
The second candidate's score is needed only when M[t] > 0, which needs an entry in the crossing list.

- With the crossing list empty at the start of the map read, it spends eight cycles on each template, 256 in all, and scores the best candidate only.
- With an entry in the list, the map read is paired. It pauses for eight cycles after the words of each template, the last one included. The second candidate goes through the two multipliers first and the best candidate follows it, eight cycles behind, so the template is decided on the square multiplier's own product as in a map read that is not paired. The map read then takes 512 cycles and ends about 24 cycles after its last read.

The hold test passes one of the two on to the winner comparison, whether t is held or finds the held list full, so no template is read twice and the templates are still decided in ascending order.
The list cannot change during a map read, because crossing scores are formed only in scan passes.
The read of template t+1 claims its E while the second product of t waits, so E is copied at t's close for that product.
A separate pair of multipliers for the second candidate took 34,600 um2 and 216 scan flip-flops (runs/).

``u_score`` holds a[t][0] to a[t][15] of every template and has no free word. The lists and the latched ``THRESHOLD`` are registers and latch words beside it (Crossing and held lists).

Scheduler
---------

For block n the scheduler runs:

#. A full scan of templates 0 to 31, every offset and the guard, and offset -1 of the templates in the held list of block n-1.
#. Up to ``ROUNDS`` rounds, where ``ROUNDS`` = 10 / ceil(16 / ``LANES``) (10 at 16 lanes, 5 at 8). A round is a map read; if there is a winner, the subtract of the winner at its offset and amplitude, the event, and the rescan of every template whose eight channels share one with the winner's (first channels at most 7 apart, the winner included), in ascending template order, every offset and the guard, and offset -1 where it is taken.
#. After the last allowed round, one more map read. A winner found there is not subtracted; the block counts one ``LIMIT_EXITS``.
#. The done marker.

The loop ends early when a map read finds no winner.
It also ends when the subtract of a winner stores no changed sample, because every scaled weight rounds to zero or every sample it reaches is already saturated that way. That winner is not queued and not counted, and the block closes as after a map read without a winner. Otherwise the unchanged residual would give the same winner in every later round.
A rescan set of more than 16 templates counts one ``WIDE_RESCANS``.

Deadline
~~~~~~~~

The deadline of block n is the store of the last slot of block n+3.
A round starts only while at least 12 slots of block n+3 are still to be stored.
The check can come just before the twelfth-last slot is stored, so this leaves at least 11 slot periods (676 cycles) for a map read (256 cycles and its tail) and a subtract (at most 155 cycles: 150 steps, and one frozen step for each of up to three ring stores).
When the crossing list holds an entry, the map read is paired (Lanes and map), and a round starts only while at least 15 slots are still to be stored.
The deadline then comes at least 14 slot periods (860 cycles) after the check, against about 545 cycles for the map read and its tail and 155 for the subtract.
The partition takes this guard from the writer's stores, a cycle after the writer's own guard, and the bound of 15 slots allows for that cycle.
A subtract is never cut, and with these guards a deadline never meets one.

At the deadline a scan, rescan or map read in progress is abandoned.
The scheduler closes the block on the second edge after the store of the deadline slot, and on the next edge the done marker, with bit 1 set, is in the event queue, ``DEADLINE_EXITS`` counts one and ``MAX_BLOCK_CYCLES`` takes the block's count.
That count runs from the scan start, so a block closed at its deadline reads at most P + 1, where P is the time between the stores of the last slots of two blocks.
With ``clk_core`` at 118 MHz and ``clk_smp`` at 7.68 MHz, P is 62,933 or 62,934 cycles, so ``MAX_BLOCK_CYCLES`` stays at or below 62,935. The testbench's period of 8.474 ns gives P of 62,937 or 62,938 and a largest reading of 62,939.
No core write ever reaches block n+4's slot while the writer fills it, and no read or write of block n's scan touches block n-1's slot, which the writer fills then (Selection, Offset -1 and the ring).
At a deadline exit the held list is the one of the last map read that the block completed.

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
The FIFO is reset as one unit: each side is reset by its own reset and cleared by the other side's, which reaches it as a level through a two-stage synchronizer and acts only on its own clock's edge.

The core side stores each word at ring position (frame mod 64) of its channel, a zero residual for a missing sample.
After any reset it starts at a word of channel 0 whose frame count is a multiple of 16, and the scheduler starts once three blocks are stored from there.
A sample reset, synchronized into ``clk_core`` in the same way, also clears the scheduler, the subtractor's control and the event queue, because the stored blocks no longer match the new block numbers.
The block in hand is dropped with the events found so far. It gets no done marker and counts nothing, and a scan or map read in progress is abandoned.
Configuration and counters stay.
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

The crossing list, the held lists with their offset -1 amplitudes and the latched ``THRESHOLD`` are registers and latch words beside ``u_score`` (Selection, Crossing and held lists).

Latch words
~~~~~~~~~~~

Storage that is written seldom and read many cycles later is held in latches rather than scan flip-flops (``sg13g2_dlhq_1``, 30.8 um2, against 63.5 um2 for ``sg13g2_sdfrbpq_1``).

.. list-table::
   :header-rows: 1

   * - store
     - latches
     - written
   * - template parameters, 32 entries of 52 bits (``TMPL_ENERGY``, ``TMPL_SCALE``)
     - 1,664
     - by a register write
   * - lane results of a template pass, 9 of 32 bits
     - 288
     - at the end of each pass
   * - release buffer of the event queue, 5 entries of 19 bits
     - 95
     - when a collected block moves to it
   * - offset -1 amplitudes of the held list of block n-1, 4 of 16 bits (Crossing and held lists)
     - 64
     - by the scan of offset -1
   * - total
     - 2,111
     - 

Each word has a clock gate of its own, the kit's ``sg13g2_slgcp_1`` behind an inverter of ``clk_core`` (``cw_clock_gate_low``).
The gate takes its enable in the high phase and pulses in the low phase, so the latches open at the falling edge and close at the rising edge where a flip-flop with the same enable would sample.
A latch word therefore takes exactly the value that such a flip-flop takes, and it shows that value half a cycle before the flip-flop would.
No store is read in the cycle of its write, so no reader sees the difference.
The template parameters are the exception to this rule, since the configuration block and the map read may read an entry at any edge. Their gate opens one cycle later than the flip-flop enable did, so a read sees a new entry from the same edge as before (interface, Template store). The configuration block holds the written value for three cycles after the write, which covers the later close.

Timing reads a path out of a latch from its opening edge, so every latch word has half a cycle to its readers, and each enable has half a cycle from its registers to the gate.
These paths depend on the falling edge of ``clk_core``, so they are timed with the duty-cycle error of section Clocking, Duty cycle, which takes 0.42 ns from each of them.
The crossing list, the latched ``THRESHOLD`` and the paired score stay flip-flops for that reason: at placement their paths into the winner comparison and M[t] missed by 1.2 to 2.0 ns in ``aging`` as latch words, while the stores above keep 1.2 ns or more (runs/).

A latch word has no reset. While ``rst_core_n`` is low every template gate is open and the entries take the configuration block's cleared value, so the parameters read zero after a reset as the interface states, provided ``clk_core`` runs during the reset, which its release synchronizers need as well. The lane results are cleared in the cycle after a reset in the same way. The release buffer and the offset -1 amplitudes start unknown, and each is written before it is read: the buffer by the transfer that starts a release, the amplitudes by the full scan of offset -1.

The latches are on no scan chain. In shift every gate is held open by ``scan_en``, so each latch word follows its input once a cycle, and its readers, which are on the chains, observe it.

Each macro sits behind a wrapper that ties the BIST port off and A_DLY to 1.
Its read data go straight into a register at the macro, because A_CLK to A_DOUT takes 6.42 to 6.56 ns at the slow corner and about 7.4 ns of the 8.47 ns period with the aging derate.
After global placement each of these 288 registers is moved beside its pin, just outside the macro's halo, since placement had pulled some of them up to 470 um towards their readers, and the output buffers and a repair buffer on those nets took 0.26 ns from the template reads in ``aging`` (run record Release 1.4).

Top
---

The register port, the register block and the configuration bus, the merge and the timestamp are on ``clk_core``, apart from the register side of the port on ``clk_reg``.

Merge
~~~~~

Each shank has a 16-entry queue at the top, more than one block of events (11 entries at 16 lanes).
The merge sends block B, starting with the block of the first entry that reaches any queue after a reset.

- An entry older than B (block difference modulo 4096 of 2048 or more) is dropped at the head of its queue. Events dropped so count in ``DROPPED``, except those of a block that the shank was not taken for.
- When every enabled shank that is not skipped shows an entry of block B at its head, the merge sends the event with the lowest offset, early entries before offset 0, the lowest shank on a tie. When all those heads are done markers, it removes them and moves to block B+1.
- A shank whose head is an entry of a later block than B has finished with B.
- While an enabled shank's queue is empty and another enabled shank shows an entry of block B or later, a timer runs. It restarts whenever that wait ends. After ``TIMEOUT`` cycles, every enabled shank with an empty queue is skipped for block B and its ``LANE_LOST`` bit is set. Its later entries of block B are dropped.
- A done marker with bit 0 set sets the shank's ``MISSING`` bit.
- ``SHANK_ENABLE`` is taken when the merge moves to a new block. A disabled shank's queue is flushed without counting. With every shank disabled the merge closes its block and opens again at the first entry of an enabled shank.
- Entries of a block that a shank was not taken for are discarded without counting, also when the host enables the shank again before they reach the head. While a shank is left out of block B, its entries of B and older blocks go as they reach the head, and in the first block that takes it again, its entries of older blocks.
- A sample reset, synchronized into ``clk_core``, flushes the queues and closes the open block, since block numbers restart from 0. A word already in the output register stays until it is taken.

The top forms the timestamp as 16 x block + offset, less 16 for an early entry, modulo 65536.
An early entry of block B therefore carries the timestamp of offset 15 of block B-1, whose events the merge has already sent.
Timestamps never decrease, but an early event follows every event of its timestamp that block B-1 found, on any shank.
No entry can come for a block that the merge has closed, because an early entry is queued in the buffer of the block that found it, ahead of that block's done marker. A shank skipped for block B loses its early entries of B with the rest, counted in ``DROPPED``.

The partitions start each block on the same slot, so their done markers come at most one block period minus the 8,300-cycle scan apart. The default ``TIMEOUT`` of 58,000 cycles lies above that spread and keeps a skipped block's events within five block periods.

Register port and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side forwards ``reg_req`` to the core through a synchronizer as a level, and the core side executes the access once on its rising edge, holds the read data and returns an acknowledge level.
The register side raises ``reg_ack`` from the synchronized acknowledge, with ``reg_rdata`` taken from the held data, which are stable by then. The held data have no reset, because the register side can still take them in the edges before it sees a core reset.
The core's reset state is synchronized into the register side, which withdraws a forwarded request on its own clock edge and keeps an acknowledge that it has raised until ``reg_req`` falls.
The register side's reset clears its request level, which the core sees fall through the request synchronizer two or three edges later.
These give the reset rules of the interface.
Shank accesses go out on the ``cfg_`` bus to the addressed partition.

Test
----

``scan_mode`` holds every asynchronous reset released and bypasses the reset synchronizers.
``scan_en`` selects shift.
Chains stay within one clock domain and never end on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``. The gates of the latch words take an inverted ``clk_core`` (Latch words).
The 2,111 latches of the latch words are on no chain.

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

At 8 lanes every scan run takes two passes, so a block has room for five rounds instead of ten.
Sixteen lanes give the larger margin, but the first synthesis decided the lane count.
At 16 lanes the partition mapped to about 40,600 logic cells in this kit, at 8 lanes to 30,751, against the estimate of 18,000, so 8 lanes are built (``LANES`` = 8, ``ROUNDS`` = 5).
The subtractor takes whole template words and writes four samples a residual word, which keeps a subtract near 170 cycles. A byte-wide subtract would need 256 cycles and break the 8-lane budget.

The boundary crossing rule (Selection) adds no lane and no residual read at 8 lanes.
It adds 17 cycles at the end of each scan run, at most six a block (the full scan and five rescans), 102 cycles.
These tails run after every scan run, whether or not a crossing forms.
A map read with an entry in the crossing list is paired and takes 256 cycles more (Lanes and map), at most six a block, 1,536 cycles.
A subtract at offset -1 touches 64 residual words against up to 72, so the round guards of the Deadline section hold.

The 8-lane budget is set by the plan's worst block: five rounds, each with a rescan of 16 templates, and a crossing listed before every map read, so that all six map reads of the block are paired.
Its case of record is ``long_worst_block`` of the long regression, which builds this block on every shank in blocks 0 to 7.
``long_unpaired_block`` builds the same blocks with no crossing, so that no map read is paired (Verification, Long regression).
The table gives the budget at 8 lanes from these two runs.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - run
   * - worst block, no map read paired (crossing tails included)
     - 60,369
     - ``long_unpaired_block``
   * - six paired map reads
     - 1,521
     - difference of the two runs
   * - worst block, every map read paired
     - 61,890
     - ``long_worst_block``
   * - margin against 62,933
     - 1,043 (1.7%)
     -

The plan's worst block at 8 lanes therefore takes 61,890 of the 62,933 cycles of a block with every map read paired, which leaves a margin of 1,043 cycles (1.7%).
Because the crossing tails are in both runs, the 1,521 cycles are the cost of the six paired map reads alone, 15 below the 1,536 allowed for them.
No block of ``long_worst_block`` reaches its deadline (``DEADLINE_EXITS`` = 0), and every shank gives the 45 events of the model.
The workload forms a crossing in some blocks, and its worst block takes 61,889 cycles (98.3%), against 60,367 with a second pair of multipliers (runs/).

A spike that is held back and found at offset -1 takes a round of block n+1.
If block n+1 carries ``ROUNDS`` spikes of its own, the round limit then leaves one spike, counted in ``LIMIT_EXITS``.
At 8 lanes, two blocks in a row with five spikes each can therefore lose one when a spike at offset 15 of the first is held back. This falls short of the five spikes a block that the lane count is to allow, and is a known limit of the rule (design review, S2e).
No sixth round fits at 8 lanes, since a round with a rescan of 16 templates takes about 8,600 cycles and the worst block leaves 1,043.
The workload finds no spike at offset -1, and the backpressure run loses one spike this way in its block 3 on every shank (Verification).

The registers of the rule (Selection, Crossing and held lists) come to 212 flip-flops and 64 latches.
A register for every template's crossing score and offset -1 amplitude would take 1,824 flip-flops.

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
The outline has been fixed since. The S2 logic then grew the partition to 38,562 logic cells and 714,471 um2 of cells at the floorplan (56.27%, release 1.1), and the area recovery of section Latch words brought it back to 36,320 logic cells at synthesis and 36,977 cells of 620,008 um2 at the floorplan, 52.38% of the core by check-utilization-shank (release 1.2; run record Area recovery).

- The five SRAMs form the west column, 784.5 um wide. From the north: ``u_tmpl0`` (pins down) and ``u_tmpl1`` (mirrored, pins up) face the template channel, ``u_score`` sits against the logic column with its pins down, and ``u_resid1`` (pins down) and ``u_resid0`` (mirrored, pins up) face the residual channel at the south.
- Every SRAM signal pin is on the macro's bottom edge, so the facing pairs share one channel. A channel's height is set from its signal nets at the Metal3 and Metal5 track pitch after the global-route adjustment, and the height left over in the column is shared between the channels. Global placement may fill at most 30% of a channel's area, which holds the SRAMs' own registers and buffers, because a net between two channels cannot cross the SRAM between them on a vertical layer. The rest of the logic goes to the column, at a placement density of 0.60.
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
The partition's own clock tree check holds its share, 2.3 ns of insertion and 0.35 ns of skew from its ``clk_core`` pin with the port's driver, at the slow corner in both ``func`` and ``aging``. The ``aging`` figure is held to the ``func`` budget, since the tree has that much room.
The tree is built and repaired to 0.2 ns transition at the slow corner, since the clock-pin slew limit at the typical corner is 150 ps and typical slews are about 0.65 of slow ones. Clock gates drive at most about five sinks or one buffer, and that level counts in the insertion budget.

Duty cycle
~~~~~~~~~~

``clk_core`` must keep a duty cycle between 45/55 and 55/45 at the block's port, so its fall may come up to 5% of the period (0.424 ns) before or after the middle of the cycle.
The paths between the two edges are the latch words' data in and out and their gates' enables (Latch words).
In ``func`` and ``aging`` the constraints time them at both levels with that error added to the base uncertainty, setup at 0.674 ns and hold at 0.474 ns, for a rise to a fall and for a fall to a rise alike.
Paths from an edge to the same edge keep the base uncertainty, and so does a latch word's hold check, which is made at its closing edge.
The tree inside the block can also move its fall against its rise, and that is not part of the error, because propagated timing already holds it.
At a partition's own sign-off the error is taken at the partition's pin. The top's tree delays the fall by a further 0.03 to 0.04 ns there (``func``, slow corner), which the flat timing check includes.
``shift`` is timed at 50%, since its paths between the edges keep more than 16 ns of slack at 40 ns.

A latch word that borrows is charged the error at its closing edge and on the path through it too, although the closing edge is a rise and does not move with the duty cycle. This is pessimistic by up to 0.42 ns. No latch word borrows in release 1.3 or 1.4.

On the release 1.3 layout the error took 0.424 ns from each of these paths, and the least slack left was 0.218 ns, flat in ``aging`` at the slow corner. On the release 1.4 layout the least was 0.100 ns, at the enable of the offset -1 word's gate, whose clock pin hangs near the port and sees the fall early. On the release 1.5 layout the least was 0.284 ns, and on the release 1.7 layout it is 0.348 ns, in the partition in ``aging`` at the slow corner, from template 19's latch word into the sequencer (run record Release 1.7).

Tree construction
~~~~~~~~~~~~~~~~~

The flow's tree builder makes the tree from ``sg13g2_buf_16``, with register clusters of at most 8 sinks within 60 um and buffers 300 um apart on the trunk.
Its output is corrected by the clock hook before timing repair:

- A tree net with more than 8 loads is split by position into groups of at most 8, each behind a new buffer, since the kit's fanout limit of 8 binds clock nets too. The builder's H-tree over a small sink region (the window's two gated branches, ``clk_smp``) ends with one buffer for 32 cluster buffers.
- SRAMs and clock gates are clustered within 100 um only, so each SRAM has a leaf buffer of its own.
- The builder follows the clock through clock gates but stops at an inverter, so it hangs the inverter in front of each latch word's gate (Latch words) on a register leaf, and it puts the lane and window gates on a macro tree behind a chain of delay buffers. Each gate's branch is moved to the net of the ``clk_core`` port buffer instead (``CW_GATE_BRANCH_PORT``): the inverter in front of a latch word's gate, or the gate's own clock pin, hangs there behind a buffer for each group of up to 8 by position (columns of x, then runs of y), placed at the group's centre. The builder's macro tree, left with only its dummy loads, is removed. Each gate's net is driven from a buffer beside the gate and split by position until each buffer drives at most 8.
- The registers on no gate keep the builder's register tree. A delay buffer goes at its root only while those registers arrive more than half a buffer's delay before the latest sink that sees the clock's rising edge. The gate branches then arrive up to 0.6 ns before those registers, so the branch balance puts buffers in front of each group's buffer while the group's latest sink, one buffer's delay later, would still be at or before the latest register on no gate, legalizing them after each round. It then delays single clock gates, one buffer a round (``CW_BALANCE_ROUNDS``), against the target of the clock's latest sink in the first of those rounds. A gate takes a buffer where its latest sink one buffer's delay later would still be at or before the target, or where it holds the clock's earliest sink and the skew would fall. After each round the buffers are legalized and the branches read again: a buffer whose branch now passes the target and the round's latest sink, without a smaller skew than with that branch back by the delay it gained, is taken out again, and its gate takes no more. A gate whose clock pin hangs alone on an inverter, as a latch word's gate does, takes its buffers in front of the inverter. The balance reads placement estimates with the clock's wires at ``CW_BALANCE_CLOCK_RC``, Metal4 at the double width of ``CW_CLOCK_2W2S``, since the flow's single-width estimate put the builder's own trees, whose delay lies in long non-leaf nets, 0.12 to 0.14 ns later than routing did in the release 1.6 build, against 0.0 to 0.06 ns for the latch words.
- Release 1.3 hung the latch words' inverters five levels up the register tree, below six delay buffers at its root that held the registers back to the latch words. The latch words' branch then ran from the port at the north edge to the tree's root in the middle of the core and back, and every root buffer delayed both, so the partition spread 0.372 ns (``func``) against its 0.35 ns share (run record Release 1.4).
- At the top, each partition takes its own macro leaf, and a buffer stands just outside each partition clock pin. Any tree load over 400 um from its driver also gets a buffer beside it, because the builder's leaves for the few ``clk_smp`` reset stages span the die.
- Every net of the tree that reaches no register or SRAM clock pin directly takes the rule ``CW_CLOCK_2W2S``, and global routing keeps clock nets on Metal4 and Metal5.

The SDC is then read again with the tree marked as built, so that the port budgets follow the tree, and setup and hold are repaired with the test controls left free.

Clock routing
~~~~~~~~~~~~~

Every non-leaf clock net must run on Metal4 and Metal5 at double width and spacing, with lower layers only at pin access.
Pin access is the part of a net below Metal4 of which every point lies within 1.5 um of the bounding box of one of the net's own pins.
Two pins of one net less than 3 um apart therefore share their access, and a jog between them on Metal2 or Metal3 is pin access of both.
The figure comes from the cells and the tracks:

- The tree's pins are on Metal1, and the smallest of them (the clock gate's ``CLK``, 0.30 x 0.44 um) takes a single Via1. The via stack to Metal4 stands over the pin or at its edge.
- A double-width Metal4 wire (0.40 um) with double spacing (0.42 um) blocks the 0.48 um track on each side of its own, so it takes three tracks, 1.44 um. The first group of three free tracks can begin up to that far from the stack, so the Metal3 jog that joins them reaches at most 1.44 um beyond the pin, which we round to 1.5 um.

Anything below Metal4 farther from the net's own pins breaks the rule, even where it lies within the access of another clock net's pin.

The detailed router takes the global route's layers only as a cost.
Each pin's gcell (7.2 um) carries guides from Metal1 to Metal4, and when all nets were routed together the router finished access jogs and joined nearby tree cells on Metal2 and Metal3 inside them, because a short lower-layer link is cheaper than two via stacks.
In release 1.0 that left 1,404 stray shapes on 277 of 479 non-leaf nets in the partition: 54% were access jogs that ran past the reach, 39% links between two tree cells 3 to 20 um apart, and 74% lay inside the net's own guides, while three free Metal4 tracks stood over 75% of the nearest pins.
The cause was the router's choice of layer, not a lack of Metal4 tracks (run record "Clock routing rule", cause by class).

The non-leaf nets are therefore routed before every other net, on Metal4 and Metal5 alone, and held while the rest is routed:

1. Clock pass. At the start of the detailed-route stage a copy of the design is written, and in a router session of its own, with every other net taken off its pins, the non-leaf nets are routed with the router's layer range set to Metal4 and Metal5. A Metal1 pin is then reached only by a via stack at one of its access points, so every lower-layer shape is pin access by construction. A net that then breaks the antenna rule gets a diode placed by the pass, with every other cell fixed, and is routed again in the same layer range. The pass must end without a routing or antenna violation. Its wires and diodes are written out and encoded again in the stage's own session, shape for shape. The pass needs a session of its own because the router keeps the layer range, obstructions and nets of its first run in a session for every later run there (after a pass in the stage's own session, the main route stood at 10% of its first iteration).
   Near each pin that it reaches, the router narrows a wire of the rule to the layer's own width (its taper). At a cell's pin the narrow part stays within the pin access, but at a partition's ``clk_core`` pin, which the top reaches on Metal4 itself, it ran 1.78 um past the partition's edge, past the access. At the top (``CW_CLOCK_WIDE_ENTRIES``) the pass therefore gives the rule's width to the narrow Metal4 and Metal5 paths that start or end on a partition's pin, and to each narrow path joined to such a path in turn (a wrong-way jog from an off-track pin to the wide wire's track), wherever the wide wire's centre line lies more than the rule's spacing and half its width (0.62 um) from the partition's outline; nearer the outline the paths stay narrow, so the narrow part ends about 0.7 um from the partition's edge. The entries are not all centred on their pins, and the partition's view covers all of its Metal4 but the pins with an obstruction, so a wide wire inside or beside the outline shorts the obstruction (a first version that widened the whole entry left 7 shorts and 2 spacing misses with the partitions in the routing check).
2. Held. In the stage's session each non-leaf net becomes a special net whose shapes are its routed wire with the router's patches on Metal4 and Metal5. Its patches below Metal4 are held as obstructions, because the placer's check counts a special shape there over a cell as a blocked layer. Metal4 and Metal5 obstructions as wide as the rule's extra spacing (0.21 um) line every clock segment, via pad and patch there, so that signal wires keep the double spacing, and the tree cells are locked. The router takes special shapes as fixed, so the signal route, the antenna repair and the post-route repair rounds go around the tree and never route a clock net again. The held nets are also off their cells' pins, without guides, whenever the router runs, since the router stops on the pins of special nets, and on them for timing.
3. Released. At the end of the stage's post-route repair the non-leaf nets become routed nets again with their wires unchanged, the obstructions are removed and the tree cells unlocked. The repair's extraction copies are written with the clock nets as routed nets, so that the repair reads the tree's wires as sign-off does.

The ECO stage from disk keeps every cell of a non-leaf net locked through its rounds, so that no clock net is routed again there.
The three earlier attempts, which worked on the router after a tree and a signal route were in place, are in the run record.

As built in release 1.7, the clock pass routes 443 non-leaf nets in the partition and 228 at the top, and the clock rule check finds no stray shape at either level. The partition's ``clk_core`` insertion and skew are 1.840 / 0.275 ns (``func``) and 1.963 / 0.289 ns (``aging``) at the slow corner, and its largest clock transition 0.277 / 0.245 / 0.226 ns at the slow, typical and fast corners (run record Release 1.7). Release 1.6's tree had 1.897 / 0.358 ns and 2.030 / 0.381 ns, over the 0.35 ns budget, release 1.5's 1.866 / 0.292 ns and 1.994 / 0.312 ns, and release 1.4's 1.881 / 0.283 ns and 2.016 / 0.307 ns.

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
