Mutants
=======

Runs: ``signoff run signoff/NAME.toml --only mutants -j 6`` at both levels.

The first run at the top, on commit b6802bb, fell short on both draws::

    FAIL  mutants      0 of 2 items passed, 1166 s
            fail all: 70 % (at least 85), 21 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught

The survivors showed what the testbench did not look at: low bits of the correlation, which the amplitude's shift hides with realistic template energies, score comparisons and ties, the score one above and equal to ``THRESHOLD``, a stale template-31 candidate, ``MAX_BLOCK_CYCLES`` during a scan and ``DROPPED``.
The backpressure run now loads low-energy templates and ends its first blocks on a near tie, a score one above the threshold and an exact tie. The lanes run drops a skipped shank's late events. The testbench also checks that an untaken event word holds and that ``reg_ack`` waits for ``reg_req`` to fall.
The run also found that the event queue's ``both_held`` output was never driven, which left ``QUEUE_WAITS`` on an undriven net.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - all
     - control
     - time (s)
   * - ``clearwing_sorter``
     - b6802bb
     - 21 of 30 (70%)
     - 12 of 20 (60%)
     - 1,166
   * - ``shank_sorter``
     - b6802bb
     - pass
     - pass
     - 524
   * - ``clearwing_sorter``
     - 0b9304f
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)
     - 
   * - ``shank_sorter``
     - 0b9304f
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 
   * - ``clearwing_sorter``
     - 6caa0af
     - pass
     - pass
     - 874
   * - ``shank_sorter``
     - 6caa0af
     - 25 of 30 (83.3%), open in signoff/pending
     - pass
     - 510
   * - ``shank_sorter``
     - 1af33d8 and the bench below
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 888
   * - ``clearwing_sorter``
     - 1af33d8 and the bench below
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 1,316
   * - ``clearwing_sorter``
     - 27607c3 and the boundary run below
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 1,593
   * - ``clearwing_sorter``
     - ed3485f
     - 24 of 30 (80%)
     - 17 of 20 (85%)
     - 703
   * - ``clearwing_sorter``
     - ed3485f and the ``guard_cross`` extension below
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 1,000
   * - ``shank_sorter``
     - ed3485f, with and without the extension
     - 23 of 30 (76.7%)
     - 15 of 20 (75%)
     - 669, 648
   * - ``clearwing_sorter``
     - ed3485f and both ``guard_cross`` extensions below
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 937
   * - ``shank_sorter``
     - ed3485f and both ``guard_cross`` extensions below
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)
     - 707

The survivors that are left change nothing at the ports within the runs' time: a saturating counter's last step (65,534 slips), a synchronizer stage stuck at a value the clocks never reach, the score SRAM's output during writes that nothing reads, and a template-parameter write that collides with a map read in one cycle, which cannot be placed from the ports. The top's bar is met exactly, so one more survivor fails it.

The pipelining of commit 6caa0af redrew the partition's mutants. One more survivor than allowed is left: the guard lane's second Booth row with its sign bit stuck, which moves the guard amplitude by a fraction of one unit and decides a block only where a[15] and the guard amplitude tie to within one. A tuned tie in the boundary run was tried and not found in a sweep of 201 gains, so the item stands in signoff/pending.

We answered three of the partition's survivors with new stimulus in the backpressure run, and left the design as it was::

    OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  mutants  2 of 2 items passed, 888 s
            all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
            control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

- Survivor 27, the guard lane's Booth row with bit 2 of its negate stuck at 0, lowers the guard correlation of stored samples by 16 for each weight with bit 3 set. The tuned tie with spike templates failed because their large energy makes that a fraction of one unit of a. Each shank of the backpressure run now loads one more tap template in a free region, with every weight negative and R for shift 0, so one correlation step is 16 R (80 to 128) units of a. A spike at offset 15 of block 2 lies one to three such steps below a spike of the same template at offset 16, and it must not be a candidate. With the mutant it passes the guard and displaces the fifth winner of block 2.
- Survivor 12, bit 7 of the serial multiplier's low half stuck at 1 outside a load, only reaches a at a shift below 8. The same shift-0 template sorts a spike in block 3 whose a has bit 7 clear, so with the mutant that event amplitude reads two higher. In the run the mutant is caught earlier, in block 2, where raising bit 7 of both guard-pair amplitudes lets the offset-15 spike through. With the guard pair left out, the block 3 event alone catches it.
- Survivor 15, an increment of the ``QUEUE_WAITS`` counter with bit 1 stuck, needed a queue wait, which the long stall now gives (runs/coverage.rst). With the mutant the counter reads 6 after two waits.

In an earlier run of the same tree the set-aside analysis of control mutant 92 (``judge_even`` without its reset) did not finish, so it counted as a survivor and control read 16 of 20.
The other two survivors of the whole draw are a synchronizer's first stage without its reset and a reset synchronizer's first stage stuck at 1. Neither shows at the ports, because the pointer that the stage samples is itself reset, and because the release comes one ``clk_smp`` edge early.
The top still passes. Its whole draw meets the bar exactly (26 of 30), and 17 of the 20 control mutants are caught where 14 are needed. Both times were taken with other jobs running on the machine.

Merge queue survivor
--------------------

Survivor 3 of the top's draw is ``queues[3].u_queue.present`` stuck at 1 where the merge decides whether the head of queue 3 belongs to the current block (rtl/top/event_merge.v)::

    3,all,survived,,"rtl/top/event_merge.v:77: u_event_merge.queues[3].u_queue.present stuck at 1 in 'present[shank] & (distance[shank*12 +: 12] == 12'd0)', in the logic of u_event_merge.class_current"

With the mutant that class follows the head register of an empty queue, which shows the slot at the read pointer, written 16 pushes earlier.
Only a skipped shank uses the class while its queue is empty, because the merge drops a skipped shank's entries of the current block.
The merge then pops the empty queue, the count wraps to 31, and the stale entries are dropped or sent as events.
A block puts at most ``ROUNDS`` + 1 entries into a queue of 16, so within one count of blocks the stale slot is always older than the current block.
It can hold the current block only after a sample reset, which restarts the block numbers and leaves the queue storage as it was.
No run skipped shank 3, so nothing reached the mutant.

The boundary run now ends with that case.
After its core reset, sorting is switched off on shanks 1 to 3, ``SHANK_ENABLE`` is set to 0b1001 and ``TIMEOUT`` to 1,000 cycles, and ``rst_smp_n`` is asserted alone at its minimum length, 30 ns after a sample edge.
Queue 3 restarts at slot 0, which still holds its first entry of the previous sample epoch, from block 0.
Shank 0 closes block 0 of the new epoch alone and the merge skips shank 3 after the timeout.
No event is expected, and at 3.4 block periods into the epoch the run reads ``LANE_LOST`` = 0b1000, ``DROPPED``\ 3 = 0 and ``MERGE_BLOCK`` = 0x1001.
The testbench itself is unchanged.

We planted the stuck-at in a scratch copy of the RTL (``present[shank]`` read as 1 for shank 3 in the ``class_current`` line) and ran the boundary run from a zero, an all-ones and a random start.
All three fail on the first stale entry::

    BENCH FAIL boundary: unexpected event (timestamp 22 = block 1 offset 6, shank 3, template 31, amplitude 65), none expected at 4496.759 us

The same copy passes the boundary case as it was before the extension.
The unmutated design passes all four runs of ``tb/run_bench.sh``, and the boundary run also from all-ones and random starts.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (ms)
     - simulated after (ms)
     - wall time after (s)
   * - ``workload``
     - 2.67
     - 2.67
     - 12.7
   * - ``boundary``
     - 2.73
     - 4.55
     - 15.4
   * - ``backpressure``
     - 5.38
     - 5.38
     - 17.8
   * - ``lanes``
     - 3.03
     - 3.03
     - 10.9
   * - total
     - 13.81
     - 15.63
     - 56.9

The wall times were taken at a load of about 19 on the 15 cores.
Before the extension, at a load of about 1, the four runs took 43.3 s and the boundary run 8.0 s of that.
On one binary at that load, the boundary run took 9.1 and 10.4 s before the extension and 14.2 and 16.2 s after it.
The extra time is the three block periods of ring fill that a new sample epoch needs before its first scan, and no shorter route reaches the case, because a core reset keeps the block numbers.
The four runs were already over the 40 s that the bench should take together, and they are now further over.

The top's mutant run on the extended bench (``signoff run signoff/clearwing_sorter.toml --only mutants -j 4``, at a load of about 22) catches survivor 3 in the boundary run::

    PASS  mutants      2 of 2 items passed, 1593 s
            all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
            control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
            note: survivor 13 (all): rtl/top/reg_port_reg.v:33: '~acknowledge_sync' stuck at 1, in the logic of u_reg_port_reg.accept
            note: survivor 18 (all): rtl/shank/shank_counter.v:16: bit 0 of a constant inverted in 'count != 16'hffff', in the logic of u_shank1.u_config.u_slips.count (Yosys's $ne, pin B, bit 0 of 16)
            note: survivor 25 (all): rtl/common/cw_sync2.v:12: u_shank0.u_read_pointer_sync.pointer_bit[1].u_sync.meta stuck at 1
            note: survivor 94 (control): rtl/common/cw_sram_256x32.v:16: u_shank1.u_score.write stuck at 0 in '~write', in the logic of u_shank1.u_score.rdata
            note: survivor 97 (control): rtl/shank/shank_map_read.v:208: u_shank2.u_scheduler.abort stuck at 0 in '!abort', in the logic of u_shank2.u_map_read.closed_offset
            note: survivor 107 (control): rtl/shank/shank_amplitude.v:106: 'next_lane == final_lane' stuck at 0, in the logic of u_shank0.u_amplitude.loads_done

The whole draw now has one survivor to spare.
The six survivors left have no test or recorded reason of their own yet, and each entry below is open until it gets one:

- Survivor 13, ``~acknowledge_sync`` stuck at 1 in the register side's ``accept``: open.
- Survivor 18, the ``SLIPS`` counter of shank 1 stopping at 65,534: open.
- Survivor 25, the first stage of bit 1 of shank 0's read-pointer synchronizer stuck at 1: open.
- Survivor 94, the write strobe of shank 1's score SRAM stuck at 0 in its read enable: open.
- Survivor 97, ``abort`` stuck at 0 in the closing offset of shank 2's map read: open.
- Survivor 107, the last-lane compare of shank 0's amplitude unit stuck at 0: open.

S2 map read draw
----------------

The S2 change of the map read (crossing list, held lists and a second pair of serial multipliers for the best candidate without offset 15) redrew the top's mutants. On commit ed3485f the whole draw fell two short::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    survivor 2 (all): rtl/shank/shank_window.v:179: u_shank3.u_window.last_tap is never reset
    survivor 14 (all): rtl/shank/shank_serial_multiplier.v:52: u_shank0.u_map_read.u_other_square.partial[29] stuck at 0 in 'partial[WIDTH+1:BOTTOM] + carries[WIDTH+1:BOTTOM]', in the logic of u_shank0.u_map_read.u_other_square.running_high (Yosys's $add, pin A, bit 8 of 22)
    survivor 32 (all): rtl/shank/shank_map_read.v:332: u_shank0.u_map_read.near_form1[0] stuck at 0 (Yosys's $mux, pin Y, bit 0 of 16)

Survivors 15, 19 and 25 of this draw are the old 13, 18 and 25 above. Of the three new ones:

- Survivor 14 clears bit 29 of a step's partial sum in the upper half of ``u_other_square``, which forms the score of a template's best candidate without offset 15. That score is compared only while the template's offset 15 is held back, or fails its own guard beside a crossing, and in no run did the changed score of such a candidate decide a comparison.
- Survivor 32 takes bit 0 off X' of crossing entry 1 where M[t] is formed, so M[t] falls by one step of the mantissa when that mantissa is odd. It decides a hold only for an offset-15 score within that step below X', and no run placed one there.
- Survivor 2 removes the reset of the offset -1 and guard tap. No port shows it (below).

We extended ``guard_cross`` on shank 0, in blocks that the run already sorts. The testbench and the RTL are unchanged.

- Template 21 (D) starts again at offset 9 of block 1, with a = 1,548, the lowest a whose score (9,228,234) is above ``THRESHOLD`` (9,224,508). The crossing of template 20 holds D's offset 15 back for the whole block, so this spike is D's candidate, scored by the second pair of multipliers, and it is taken in the second round. With the mutant its score reads 7,098,314, the map read finds no winner and the block ends without the event.
- In block 2 template 2 and template 12 (A) start at offset 16, so the full scan puts template 2's crossing in entry 0 and A's in entry 1, with X'[A] = 1,121 x 2^15. Template 14 (Q) is loaded on channels 31 to 38, which share only channel 31 with A, and starts at offset 15 with a score of 36,725,321, whose short form is 1,120 x 2^15. M[Q] = 36,732,928 holds Q back, as the fourth of the held list after templates 2, 12 and 13, and block 3 takes it at offset -1 as an early event with timestamp 47. With the mutant M[Q] reads 36,700,160, and Q is taken at offset 15 in block 2 with the full amplitude.

The generator finds the tie by search with the model: A's gain is drawn again until the mantissa of X'[A] is odd, and Q's gain and a step on its smallest weight are tried until Q's short form is one step below.
The catch of survivor 14 rests on the value of a. With D's energy, the mutant puts about two thirds of the a values up to 10% above the lowest one under ``THRESHOLD``, and 1,548 is one of them.
Shank 0 now sends 7 events in place of 3. Block 3 closes while the 58,000-cycle stall still holds the early event of shank 2, so the run ends at the same time.

We ran the sign-off's mutant bench of the draw (``bench0/obj/bench`` of the run above) from the extended tree with ``+test=guard_cross +verilator+rand+reset+1``::

    +signoff_mutant=14   BENCH FAIL guard_cross: missing event (timestamp 25 = block 1 offset 9, shank 0, template 21, amplitude 24) at 2363.557 us
    +signoff_mutant=32   BENCH FAIL guard_cross: unexpected event (timestamp 47 = block 2 offset 15, shank 0, template 14, amplitude 46), next expected (timestamp 47 = block 2 offset 15, shank 0, template 14, amplitude 45) at 3670.993 us
    +signoff_mutant=150  BENCH PASS

On the RTL itself the five runs pass (``BENCH_BUILD=build/bench sh tb/run_bench.sh workload boundary backpressure lanes guard_cross``, 31.2 s at a load of about 5), and so does the sign-off's bench check (``--only lock,design,bench``, 10 of 10 items).
Run times on one binary, before and after the extension, two passes each at a load of 4 to 9 on the 15 cores:

.. list-table::
   :header-rows: 1

   * - run
     - simulated (ms)
     - wall time before (s)
     - wall time after (s)
   * - ``workload``
     - 2.67
     - 4.1, 3.6
     - 3.7, 4.0
   * - ``boundary``
     - 4.55
     - 6.9, 6.4
     - 7.3, 6.6
   * - ``backpressure``
     - 5.38
     - 8.2, 7.7
     - 7.9, 8.1
   * - ``lanes``
     - 3.03
     - 4.6, 4.4
     - 4.0, 4.5
   * - ``guard_cross``
     - 3.69
     - 5.7, 5.7
     - 5.7, 5.6
   * - total
     - 19.32
     - 29.5, 27.8
     - 28.6, 28.8

The top's mutant run on the extended bench (``signoff run signoff/clearwing_sorter.toml --only mutants -j 4``) catches both in ``guard_cross``::

    PASS  mutants      2 of 2 items passed, 1000 s
            all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
            control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
            note: survivor 2 (all): rtl/shank/shank_window.v:179: u_shank3.u_window.last_tap is never reset
            note: survivor 15 (all): rtl/top/reg_port_reg.v:33: '~acknowledge_sync' stuck at 1, in the logic of u_reg_port_reg.accept
            note: survivor 19 (all): rtl/shank/shank_counter.v:16: bit 0 of a constant inverted in 'count != 16'hffff', in the logic of u_shank1.u_config.u_slips.count (Yosys's $ne, pin B, bit 0 of 16)
            note: survivor 25 (all): rtl/common/cw_sync2.v:12: u_shank0.u_read_pointer_sync.pointer_bit[1].u_sync.meta stuck at 1
            note: survivor 95 (control): rtl/common/cw_sram_256x32.v:16: u_shank1.u_score.write stuck at 0 in '~write', in the logic of u_shank1.u_score.rdata
            note: survivor 103 (control): rtl/shank/shank_serial_multiplier.v:61: u_shank1.u_map_read.u_other_product.busy stuck at 1
            note: survivor 107 (control): rtl/shank/shank_map_read.v:676: 'cross_place == place' stuck at 0 as the condition of 'if (cross_place == place) begin', in the logic of u_shank1.u_map_read.cross_templates

The whole draw meets its bar exactly. No port reaches the four survivors left within the runs' time:

- 2, ``last_tap`` without its reset: after any reset the first lane-clock edge loads it from the shift register, which the reset cleared, and the lane's product register takes its old value only in that edge, times the zero Booth digits of the reset weight copies.
- 15, ``~acknowledge_sync`` stuck at 1: with ``clk_reg`` at 80 ns the core drops its acknowledge within about three core cycles, so the register side sees it low before it can accept again (Verification, Register port, where the 20 ns segment catches it).
- 19, ``SLIPS`` stopping at 65,534: 65,535 slips need 34 ms of samples (Verification, Counters and sticky bits).
- 25, a read-pointer synchronizer stage stuck at 1: it only gives a false FIFO full, which needs a core period above about 87 ns (Verification, Sample FIFO).

Of the control survivors, 95 is the score SRAM's read enable during writes (Verification, Mutant survivors). Survivor 103 (``u_other_product`` kept running after its product) and survivor 107 (entry 3 of the crossing list keeping its old template number) were not studied here.

The partition's draw (``signoff run signoff/shank_sorter.toml --only mutants``) fell three short on ed3485f, with or without the shank 0 extension::

    FAIL  mutants      1 of 2 items passed, 648 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Five of its seven survivors of the whole draw sit in the S2 logic. We extended ``guard_cross`` on shanks 1 and 2 for three of them:

- Survivor 26, bit 0 of ``smallest`` stuck at 1: on shank 1 the pair of templates 16 and 17 became 22 and 23, so the weakest crossing of block 1 sits at position 2 of the list and not at position 1. With the mutant the fifth crossing is compared with the wrong entry, and template 23 is held back where it must be taken at offset 15.
- Survivor 30, bit 3 of \|a[15]\| stuck at 1 in the amplitude unit's ``cross_valid``: shank 2 loads templates 4 and 5 on one first channel (32) and, at the boundary of blocks 2 and 3, a spike of each with an inverted spike one sample away, tuned with the model so that the guard amplitude of 4 lies one to eight above its \|a[15]\|, whose bit 3 is clear. Template 4's crossing then holds 5 back, and with the mutant 5 is taken in block 2.
- Survivor 23, bit 3 of ``minus_value`` stuck at 0 in ``minus_local``: in the same case template 5's a[-1] in block 3 lies at most seven above \|a[0]\| with bit 3 set, so the mutant drops template 5's early event.

With each mutant planted, by hand in a scratch copy of the RTL and through the sign-off's own mutant bench::

    23   BENCH FAIL guard_cross: missing event (timestamp 47 = block 2 offset 15, shank 2, template 5, amplitude 52) at 3671.027 us
    26   BENCH FAIL guard_cross: missing event (timestamp 31 = block 1 offset 15, shank 1, template 23, amplitude 44) at 2333.152 us
    30   BENCH FAIL guard_cross: unexpected event (... shank 2, template 5, amplitude 54), next expected (... amplitude 52) at 3670.993 us

The two extensions together (shank 0 for the top's draw, shanks 1 and 2 for the partition's) make ``guard_cross`` 3.91 ms long with 26 expected events; the other four runs are unchanged, and the five runs pass in 23.5 s at a load of about 12.
On that bench both draws pass (``--only mutants``, top at 4 threads, partition at 3, beside a flow run)::

    clearwing_sorter  PASS  mutants  2 of 2 items passed, 937 s
        all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
        control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    shank_sorter      PASS  mutants  2 of 2 items passed, 707 s
        all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
        control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both meet their bar exactly. The partition's four survivors of the whole draw are left without a port that reaches them in the runs' time:

- 3, ``abort`` stuck at 1 before the crossing square: the map read starts ten cycles earlier after each scan run, but the crossing list is still written five cycles before its first use, so only the block's cycle count moves (60,307 against 60,367 cycles in the workload). No run checks that count to the cycle, because no document states it.
- 10, bit 40 of ``u_other_square``'s multiplicand stuck at 0: the multiplicand is E x a with a 24-bit E and a 16-bit a, so it stays below 2^40 and the bit is never set.
- 14 and 21, a write-pointer synchronizer stage without reset and the core reset synchronizer's first stage stuck at 1, as in the earlier draws.

Survivors without a reset
-------------------------

Release 1.3 adds the ``resets`` run (Verification, Reset cases), which places each reset at exactly its minimum in mid-traffic, from a state that scanning, events and register traffic have left.
We tried it on the survivors that take a reset away or weaken it: the partition's 15, 23, 90, 91 and 94 and the top's 2.
The mutant benches of release 1.2 read at most 16 sample epochs and the run has 45, so we ran them on a scratch copy of the case with fewer sample-reset trials (3, 2, 4 and 4 in place of 7, 7, 14 and 14) and the rest unchanged, written by a scratch copy of the generator under ``/var/cache``::

    BIN +verilator+seed+1 +verilator+rand+reset+1 +test=resets +period_ns=8.474 +signoff_mutant=N
    partition  0   BENCH PASS      top  0  BENCH PASS
    partition 15   BENCH PASS      top  2  BENCH PASS
    partition 23   BENCH PASS
    partition 90   BENCH PASS
    partition 91   BENCH PASS
    partition 94   BENCH PASS

All six survive, also on the mutant benches that sign-off built from the release 1.3 bench, which read the whole case (below).
None can be shown at a port, for the reasons below, and each still counts as a survivor.
A minimum reset holds for 61 ``clk_core`` cycles and four ``clk_smp`` cycles, and the clocks run through it.
A register without its reset either keeps its value through the reset or loads its input on every edge of it; each reason covers both.

- 90, ``u_scheduler.count_wide`` without reset (rtl/shank/shank_scheduler.v).
  Line 182 clears it in every cycle out of reset, and line 296 sets it for the one cycle that ends the subtract of a round whose rescan set holds more than 16 templates.
  Its one reader is the ``WIDE_RESCANS`` counter (rtl/shank/shank_config.v lines 92 to 94).
  During a reset the state is ``IDLE``, so the register's input is 0, and a register that loads its input is 0 after the first edge.
  A register that keeps its value differs only if the reset is asserted in that one cycle, which comes once in each round of about 9,000 cycles; ``WIDE_RESCANS`` would then count one after the release.
  The cycle follows from the scheduler's own timing (passes, map reads, subtract), which no document gives to the cycle, so a case can place a reset there only by measuring the design.
- 91, ``u_map_read.judge_even`` without reset (rtl/shank/shank_map_read.v).
  Line 339 loads it from ``even_local`` in every cycle out of reset, and it is read only under ``!abort && judge_word`` (lines 459 to 470).
  ``judge_word`` keeps its reset (line 318) and is 0 in the first cycle after the release, so a kept value is overwritten before it is read.
  A register that loads its input during the reset takes 0, because ``even_local`` needs a nonzero ``even_value``, which is ``score_q`` (line 271), and the core reset clears ``score_q`` (rtl/shank/shank_sorter.v line 161).
- 94, ``u_map_read.winner_valid`` without reset (rtl/shank/shank_map_read.v).
  Lines 647 to 649 clear it at every map read's ``start``, and line 660 sets it on a winner.
  The scheduler reads it only at the ``map_done`` of a map read that it started itself (rtl/shank/shank_scheduler.v lines 250 and 315), and the map read's ``main_wins`` and ``other_wins`` (lines 634 and 635) only after that start.
  No start or decision comes during a reset, so the register keeps its value in both readings, and the first start after the release clears it before any reader sees it.
- 15, bit 0 of ``u_write_pointer_sync`` without reset in its first stage (rtl/common/cw_sync2.v line 12).
  The stage samples ``write_gray``, which ``fifo_rst_n`` clears (rtl/shank/shank_sample_front.v lines 70 to 73), and it is reset by ``ring_rst_n``.
  The two are ``rst_smp_n & core_reset_smp_n`` and ``rst_core_n & smp_reset_core_n`` (rtl/shank/shank_sorter.v lines 53 and 54), and both synchronizers assert asynchronously (rtl/common/cw_reset_sync.v line 16), so either pin reset clears the write pointer and asserts ``ring_rst_n`` at the same time.
  A stage that loads its input then holds 0 from the reset's first core edge, as the RTL's does.
  A stage that kept its value would give the second stage the pointer bit of the last edge before the reset, for one cycle after the release. The ring writer would then read entry 0, which ``fifo_rst_n`` cleared to zero (slot index 0, no sample), start the ring on it and lose the real slot 0, and ``MISSING_SAMPLES`` would read 1.
  The ``resets`` run asserts its sample reset in mid-traffic in the middle of a slot whose number is 2 modulo 8, where bit 0 of the write pointer's Gray code is 1 (pointer 1 or 2), and then reads ``MISSING_SAMPLES`` at 0. The mutant passes, which fits the first reading.
- 23, ``u_core_reset_smp.meta`` stuck at 1 (rtl/common/cw_reset_sync.v line 16).
  The second stage then takes 1 on the first ``clk_smp`` edge after the partitions leave a core reset, not the second, so the FIFO's sample side leaves the core reset one edge early.
  The only effect is on a slot word pushed on that second edge (``push`` at ``phase`` 3, the slot's last clock, rtl/shank/shank_sample_front.v line 68), which the mutant stores and the RTL drops. If it is channel 0 of a block, the mutant starts the ring a block earlier.
  The interface says that a core reset reaches the sample side through its synchronizer, but not in which clock of a slot the slot's word crosses, so a case that asked for the RTL's outcome would check the front end's push timing, a rule of the RTL alone. The sample FIFO unit bench accepts either block for a boundary pushed within three ``clk_smp`` periods of the release (Verification, Sample FIFO).
  When ``rst_smp_n`` is released with or after ``rst_core_n``, the sample side waits for the sample release stage, three edges, and the early edge is hidden.
- 2 of the top, ``u_shank3.u_window.last_tap`` without reset (rtl/shank/shank_window.v lines 177 to 190), as given above: the first ``lane_clk`` edge after any reset loads it from the shift register, which the reset cleared, or with 0, and the lane's product register takes its old value only on that edge, times the zero Booth digits of the cleared weight copies. The mid-traffic core reset of the ``resets`` run comes while shank 3 scans a full block, and the mutant passes.

Both draws on the release 1.3 bench (``signoff run signoff/NAME.toml --only mutants -j 3``, six runs, at a load of about 9)::

    shank_sorter      PASS  mutants  2 of 2 items passed, 1068 s
        all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
    clearwing_sorter  FAIL  mutants  2 of 3 items passed, 1316 s
        all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
        control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
        fail pending/all: nothing fails under the pending row clearwing_sorter:mutants:all: remove the row

The partition's survivors are those of release 1.2 (1, 3, 15 and 23; control 90, 91, 94, 97 and 104).
At the top the ``resets`` run of that tree caught survivor 15, ``~acknowledge_sync`` stuck at 1 in ``accept`` (rtl/top/reg_port_reg.v line 33), and the whole draw met its bar::

    15,all,caught,test=resets,"rtl/top/reg_port_reg.v:33: '~acknowledge_sync' stuck at 1, in the logic of u_reg_port_reg.accept"
    BENCH FAIL resets: read of 102 cut by rst_reg_n at 189.773 us

That catch did not come from a fault the interface forbids.
The mutant lets the register side accept a request while the previous acknowledge is still seen high, one ``clk_reg`` cycle early. The transfer still waits for its own acknowledge and executes once, and only its length changes: in the run's traces most back-to-back accesses took 400 ns with the mutant and 480 ns without it, and every read up to the failure returned its expected value.
So the reason given for survivor 15 in the S2 draw above needs a correction: the register side does accept again before it sees the acknowledge low, but at 80 ns that acknowledge has fallen before ``finish`` can take it.
The transfer trials then placed their latest resets (48 and 52 core cycles after the request) after the write had ended, in the read that followed, and the bench fails on a read cut by ``rst_reg_n``.
The interface states no transfer rate, so a correct port of five ``clk_reg`` cycles would fail the same way.
Each trial now waits 1 us after its cut write, past the end of its reset, before the next access. With that case the mutant passes (``+signoff_mutant=15``, BENCH PASS on the sign-off's mutant bench of the draw above), so survivor 15 stands, and the top stays at 25 of 30 with the row ``clearwing_sorter:mutants:all`` kept.
A test of the rate itself would check a rule of the RTL alone, as for the score SRAM's read enable (Verification, Mutant survivors).
