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

Partition survivors of release 1.2
----------------------------------

Release 1.2's partition draw left nine survivors::

    all:     1, 3, 15, 23
    control: 90, 91, 94, 97, 104

Survivors 15, 23, 90, 91 and 94 remove a reset or hold a reset synchronizer stage, and the reset cases answer them.
Of the other four, survivor 3 now fails in ``guard_cross``. No port shows survivors 1, 97 and 104, for the reasons below, and they still count as surviving.

The lines below come from the partition's mutant bench of release 1.2 (``shank_sorter/mutants/bench0/obj/bench``), run from this tree with ``+verilator+seed+1 +verilator+rand+reset+1 +test=guard_cross +period_ns=8.474``.
The bench selects mutant N as bit N of a mask, so ``+signoff_mutant=0`` is mutant 0 of the draw (``guard_held`` stuck at 0, caught by the workload) and not the design as it is.
The design as it is runs with ``+signoff_mutant=150``, one past the draw, which is also what the bench runs without the option::

    +signoff_mutant=3    BENCH FAIL guard_cross: unexpected event (timestamp 15 = block 0 offset 15, shank 0, template 30, amplitude 38), next expected (timestamp 8 = block 0 offset 8, shank 0, template 30, amplitude 26) at 2427.078 us
    +signoff_mutant=150  BENCH PASS
    +signoff_mutant=1    BENCH PASS
    +signoff_mutant=97   BENCH PASS
    +signoff_mutant=104  BENCH PASS

Survivor 3, the crossing square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    3,all,survived,,"rtl/shank/shank_amplitude.v:242: u_scheduler.abort stuck at 1 as the condition of 'end else if (abort) begin', in the logic of u_amplitude.cross_square"

With the mutant ``cross_square`` is cleared on every edge, so the amplitude unit's ``busy`` (line 273) no longer covers the second product of a crossing score, which runs in the map read's square multiplier.
After the last template of a scan run that product decides the crossing list. Counting from the cycle of ``cross_load`` (cycle 0), the RTL runs:

- cycle 0: ``cross_running`` falls at the end of the cycle (amplitude lines 255 to 258) and ``u_square_product`` takes E x g;
- cycle 8: ``second_done`` with ``cross_pending`` sets ``cross_enter`` (map read lines 738 to 740);
- cycle 9: the list entry is written (lines 721 to 729) and ``cross_done`` is set (line 720);
- cycle 10: ``cross_square`` falls (amplitude lines 259 to 262), so ``busy`` is low from cycle 11;
- cycle 11: the scheduler sees ``run_done`` and goes to CHECK (scheduler lines 91 and 229), which raises ``map_start`` in cycle 12 (line 239);
- cycle 13: the map read starts and takes ``paired`` from ``crossing_listed`` (map read line 123).

A probe in a scratch copy of the testbench gave exactly these cycles after the full scan of block 0 in ``guard_cross`` as it was before the extension below (``cross_load`` in cycle 205,401, ``cross_enter`` in 205,410, the map read's start in 205,414).
With the mutant ``busy`` is low from cycle 1, CHECK comes in cycle 2 and the map read starts in cycle 3, six cycles before the entry is written.
The round guard in CHECK then also sees no listed crossing and allows 12 slots in place of 15.
The map read still forms M[t] from the new entry, because the near entries of template 0 are registered only when its E arrives, after cycle 9, so it holds the same templates.
But it is not paired: the second candidate of a template is never scored, and ``other_score`` keeps the value of the last paired map read (lines 619 and 620), 0 after a core reset (line 576).
A held template whose best candidate below offset 15 would win therefore loses it, unless a stale ``other_score`` happens to beat the others.

This reaches a port only when the scan run's last template lists the first crossing of the block and a held template has a winner below offset 15.
No run had that. In the workload every map read starts 10 cycles earlier and the block's count moves (60,307 against 60,367 cycles) with the same events.
The note on the S2 draw above, that the list is written five cycles before its first use, holds only when an earlier template of the run has already listed a crossing, so that the map read is paired anyway.

Block 0 of shank 0 in ``guard_cross`` was empty, and it now carries that case.
Templates 31 (C') and 30 (D') take the roles of templates 20 and 21 on first channels 12 and 13: C' starts at offset 16 of block 0 and its crossing, the only one of the block, holds back D' at offset 15.
D' also starts at offset 8 with a = 1,695 (score 10,886,772 against ``THRESHOLD`` 9,224,508), below its offset 15, so that spike is D''s candidate while offset 15 is held back and the only winner of block 0.
Block 1 takes D' at offset -1 and C' at offset 0 beside its own events, after template 2, which is still its first winner.
With the mutant the first map read of block 0 is not paired, finds no winner and closes the block, so the event at timestamp 8 is missing.

We were asked whether a stated figure lets a case check the cycle count instead.
The specification states the 17 cycles by which the crossing score delays the map read (Lanes and map), but a block's count also holds steps whose lengths are not stated to the cycle (a subtract near 170 cycles, a paired map read ending about 24 cycles after its last read, ring writer stalls), and the model has no clock.
A check of ``MAX_BLOCK_CYCLES`` against 60,367 would take its expected value from the design, so we wrote none. The event check needs no figure.

Survivor 1, the collect buffer's insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    1,all,survived,,"rtl/shank/shank_event_queue.v:54: 'i < collect_count' stuck at 1 in '(i < collect_count) && (key > push_key)', in the logic of u_event_queue.later"

No port shows it, because the mutant changes only entries that are never read:

- Line 54: ``later[i]`` differs only for i at or above ``collect_count``, the entries that hold no event of the open block.
- Lines 59 to 63: entry ``collect_count`` shifts up when ``later[collect_count - 1]`` is set, which is unchanged, and otherwise takes the new event, because ``i == collect_count`` already holds. Entry 0 has no shift. So every entry up to ``collect_count`` gets the same value as without the mutant.
- Entries above ``collect_count`` may shift up or take the new event where they held before.
- Line 85: the push raises ``collect_count`` by one, so after it every entry below the count is as without the mutant.
- Lines 121 to 127 and 139 to 155: the release buffer takes all entries but sends only the first ``release_count``, which is ``collect_count`` at the transfer (line 143).
- An entry at ``collect_count`` is written by the next push before it is counted, and ``open`` (lines 77 to 80) sets the count to 0 without reading an entry.
- With ``collect_count`` at ``ROUNDS`` or more, ``i < collect_count`` holds for every entry, so the mutant is the design.
- ``collect_free``, ``both_held`` and ``transfer`` do not depend on ``later``.

Survivor 97, the subtractor's amplitude
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    97,control,survived,,"rtl/shank/shank_subtractor.v:118: 'start && !busy' stuck at 1 as the condition of 'end else if (start && !busy) begin', in the logic of u_subtractor.held_amplitude"

With the mutant ``held_amplitude`` follows ``winner_amplitude`` on every edge. No port shows it, because that input does not change while the amplitude is used:

- Subtractor lines 206 to 228: ``held_amplitude`` feeds only the four Booth products, whose results are registered only on ``step`` = ``busy && !freeze`` (lines 82 and 268 to 272).
- Lines 118 to 122: in the start cycle both take ``winner_amplitude``, so a difference needs that input to change while ``busy`` is high.
- Map read lines 638 to 666: ``winner_amplitude`` changes only on a core reset and on ``decide`` (line 630), which needs ``second_done`` of a running map read.
- Scheduler lines 249 to 273: the subtract starts from PREPARE, which is entered only on ``map_done`` (line 92), and the map read's ``busy`` (lines 747 to 760) falls only after ``working``, which includes ``second_done``, is low. The last ``decide`` comes before that.
- Scheduler lines 278 to 306: the state leaves SUBTRACT only when ``subtract_busy`` is low, also at a deadline, and ``map_start`` is raised only in CHECK (line 239).
- An aborted map read clears its read and word pipelines, ``first_pending`` and the square multiplier (lines 116, 166, 580 and 534), so no ``decide`` follows an abort.
- A sample reset resets neither the map read nor the subtractor, and a core reset resets both.

So ``winner_amplitude`` holds from the start of a subtract to its end, and every step uses the same amplitude with or without the mutant.

Survivor 104, the held list count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    104,control,survived,,"rtl/shank/shank_map_read.v:657: u_map_read.building_count[2] stuck at 0 in 'building_count + 3'd1', in the logic of u_map_read.building_count (Yosys's $add, pin A, bit 2 of 3)"

No port shows it, because bit 2 of ``building_count`` is 0 whenever the adder's result is taken:

- Lines 640 and 648: a core reset and every map read's start set ``building_count`` to 0.
- Line 657 is its only increment, taken only when ``held`` is set (line 653).
- Line 632: ``held`` needs ``building_count != 3'd4``.
- From 0 the count therefore steps through 1, 2, 3 and 4 and stops at 4, so it never exceeds 4 and is incremented only from 0 to 3, where bit 2 is 0 and the mutant adds the same value.
- Line 234 copies the count to ``completed_count``, which is the same with or without the mutant.

Other runs and the two draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the testbench are unchanged. Templates 30 and 31 of shank 0 are new in ``guard_cross`` and its random draws before them are unchanged, so the run still simulates 3.91 ms, now with 29 expected events.
The five runs pass at RTL (``BENCH_BUILD=/var/cache/clearwing/shank-survivors/bench sh tb/run_bench.sh workload boundary backpressure lanes guard_cross``, 19.3 s at a load of about 9), and ``guard_cross`` also passes from two random start states (``+verilator+rand+reset+1`` and ``2``).
Every mutant that ``guard_cross`` caught in release 1.2's draws still fails it, and the design as it is passes on both benches::

    shank_sorter      +signoff_mutant=22, 25, 26, 28, 30, 98, 99   BENCH FAIL each
    clearwing_sorter  +signoff_mutant=1, 3, 92                     BENCH FAIL each
    both              +signoff_mutant=150                          BENCH PASS

Release 1.2 survivors
---------------------

The top's draw of the release 1.2 RTL (commit ef8af8b) caught 25 of 30 in the whole draw, one under the bar, and 18 of 20 in the control draw::

    2,all,survived,,rtl/shank/shank_window.v:179: u_shank3.u_window.last_tap is never reset
    15,all,survived,,"rtl/top/reg_port_reg.v:33: '~acknowledge_sync' stuck at 1, in the logic of u_reg_port_reg.accept"
    19,all,survived,,"rtl/shank/shank_counter.v:16: bit 0 of a constant inverted in 'count != 16'hffff', in the logic of u_shank1.u_config.u_slips.count (Yosys's $ne, pin B, bit 0 of 16)"
    22,all,survived,,rtl/common/cw_clock_gate_low.v:18: u_shank2.u_template_bank.write_enable[31] inverted at pin GATE of u_shank2.u_template_bank.template[31].u_gate.u_cell
    25,all,survived,,rtl/common/cw_sync2.v:12: u_shank0.u_read_pointer_sync.pointer_bit[1].u_sync.meta stuck at 1
    95,control,survived,,"rtl/common/cw_sram_256x32.v:16: u_shank1.u_score.write stuck at 0 in '~write', in the logic of u_shank1.u_score.rdata"
    106,control,survived,,"rtl/shank/shank_map_read.v:725: 'cross_place == place' stuck at 0 as the condition of 'if (cross_place == place) begin', in the logic of u_shank1.u_map_read.cross_templates"

The RTL and the draw are unchanged. We changed the order of the backpressure run's parameter writes, added the run ``crossing_rescan`` to the bench and wrote ``long_slips`` for the longer regression.
Each catch below was run on the release 1.2 sign-off's mutant bench of the top (``bench0/obj/bench`` of that draw), from this tree, with ``+verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=8.474 +signoff_mutant=N``.
That bench holds the release 1.2 testbench and reads the case files at run time, and the testbench is unchanged here.

Survivor 22, template 31's latch word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its enable inverted, the gate of template 31's latch word (``shank_template_bank``) is open in every cycle except the one that should write it, so the word follows ``bank_value``.
``shank_config`` loads ``bank_value`` only on a template-parameter write and holds it after that, so entry 31 ends with the last parameter written to the shank.
Every run wrote the energy and scale words in ascending template order, so that last write was template 31's own and the entry was right.

The backpressure run now writes the parameters from template 31 down on every shank.
Template 0, one of the two strong templates of the selection blocks, is written last, so with the mutant entry 31 takes template 0's first channel and template 31's spikes are missed.
The values are the model's, and the run's draws and expected events are unchanged::

    +test=backpressure +signoff_mutant=22   BENCH FAIL backpressure: missing event (timestamp 3 = block 0 offset 3, shank 2, template 31, amplitude 449) at 2083.703 us
    +test=backpressure +signoff_mutant=0    BENCH PASS

The backpressure run still catches the mutants that it caught in release 1.2, 12, 13 and 26 of the whole draw and 94 and 99 of the control draw::

    12   BENCH FAIL backpressure: missing event (timestamp 17 = block 1 offset 1, shank 2, template 20, amplitude 230) at 5141.224 us
    13   BENCH FAIL backpressure: command 825: read of 0c0 gave 00000000, expected 3fffffff under mask ffffffff at 402.486 us
    26   BENCH FAIL backpressure: command 724: read of 240 gave 00000008, expected 00000000 under mask ffffffff at 353.926 us
    94   BENCH FAIL backpressure: command 2792: read of 190 gave 00000b7b, expected 00000000 under mask ffffffff at 2389.926 us
    99   BENCH FAIL backpressure: unexpected event (timestamp 3 = block 0 offset 3, shank 2, template 31, amplitude 449), next expected (timestamp 4 = block 0 offset 4, shank 3, template 0, amplitude 421) at 5144.842 us

Control mutant 106, entry 3 of the crossing list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated compare is that of position 3, so entry 3 never takes a template number and keeps 0 from the core reset, while its first channel and X' are written.
The number is read only by ``cross_match`` (``shank_map_read`` lines 682 to 685), which finds the entry of a template whose crossing score is formed again (specification, Crossing and held lists, rule 1).
So the mutant needs four crossings in one block and a rescan of the fourth.
``guard_cross`` fills the list on shank 1, but no winner there has a first channel near that of template 24 in entry 3, so template 24 is never rescanned.

The new run ``crossing_rescan`` carries one case on every shank.
Templates 8, 12, 17 and 26 start at offset 16 of block 0 on first channels 7, 16, 32 and 48, so their crossings fill entries 0 to 3, and template 8 has the smallest X'.
Template 26 also starts at a low offset and wins round 1, and its rescan forms its crossing again.
Template 3, on first channel 0 beside template 8, starts at offset 15 with a score below X'[8], so it is held back in both map reads of block 0 and block 1 finds it at offset -1.
The generator draws the case again until the model gives this outcome and the early event's amplitude is at least three away from that of offset 15.
With the mutant the second crossing of template 26 finds no entry, replaces the smallest, template 8's, and round 2 takes template 3 at offset 15 of block 0::

    +test=crossing_rescan +signoff_mutant=106  BENCH FAIL crossing_rescan: unexpected event (timestamp 15 = block 0 offset 15, shank 1, template 3, amplitude 41), next expected (timestamp 15 = block 0 offset 15, shank 0, template 3, amplitude 51) at 1802.002 us
    +test=crossing_rescan +signoff_mutant=0    BENCH PASS

The run simulates 2.68 ms. It took 2.6 s on the RTL (``tb/run_bench.sh``, six runs in 25.2 s at a load of about 1.5) and 7.3 s on the mutant bench beside two other simulations.

Survivor 19, ``SLIPS`` saturating at 65,534
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot counts as one slip at most (interface, Sample stream), so 65,535 slips need at least 34.1 ms of samples, and the 40 s bench cannot hold them.
``long_slips`` (``build_long_slips`` in ``tests/cases/generate.py``) is written for the longer regression.
Every slot of the four lanes is a slip, for three sample epochs of 23 blocks with ``rst_smp_n`` alone between them and sorting off, and ``SLIPS`` must read 65,535 on every shank at the end::

    +test=long_slips +signoff_mutant=19   BENCH FAIL long_slips: command 32: read of 10e gave 0000fffe, expected 0000ffff under mask ffffffff at 36789.446 us
    +test=long_slips +signoff_mutant=0    BENCH PASS

It simulates 36.8 ms. On the RTL build of ``tb/run_bench.sh`` it passed in 41.5 s, and on the mutant bench it took 105 s (N=0) and 118 s (N=19), at a load of about 3.
The run is not in design.json, so the mutant still survives the sign-off's check.

No port shows the four others
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 15, ``~acknowledge_sync`` stuck at 1 in ``accept`` (``reg_port_reg``). Call the ``clk_reg`` edge on which ``finish`` is true E0.

- Line 34: ``finish`` needs ``acknowledge_sync`` high at E0. On E0 ``request`` falls (line 88) and ``reg_ack`` rises (line 91).
- The host sees ``reg_ack`` on the falling edge after E0 and drops ``reg_req``. On E1 ``complete`` (line 35) clears ``pending``, and ``reg_ack`` falls. The next ``reg_req`` rises on the falling edge after E1, so the first edge that can accept it is E2.
- ``reg_port_core`` line 24 passes ``request`` through two ``clk_core`` stages, and line 68 drops ``acknowledge`` on the next edge, two to three core periods (17 to 26 ns) after E0.
- ``acknowledge_sync`` at E2 is ``acknowledge`` sampled on E0, so the mutant accepts on E2 where the design waits for E3. At E3 ``acknowledge_sync`` is ``acknowledge`` sampled on E1, 80 ns after E0, which is low, so ``finish`` waits for the new acknowledge as in the design.
- The mutant therefore starts every transfer after a completed one a ``clk_reg`` cycle earlier and changes nothing else.
- After a reset ``acknowledge_sync`` is low before the first accept: ``rst_reg_n`` clears it (line 25), and a core reset clears ``acknowledge`` and holds ``core_up`` low for longer than two ``clk_reg`` cycles.

It shows only with a ``clk_reg`` period below 17 to 26 ns, depending on the phase, where ``finish`` takes the old acknowledge for the new request. The interface and the requirements give ``clk_reg`` as 12.5 MHz (80 ns) and state no range, so we added no run with a faster ``clk_reg``. The unit bench ``register_port`` catches the mutant in its 20 ns segment (Verification, Register port).

Survivor 25, the first stage of bit 1 of shank 0's read-pointer synchronizer stuck at 1. The write side then sees ``read_gray`` with bit 1 set.

- ``shank_sample_front`` line 67: ``full`` is ``write_gray == {~read_gray[2:1], read_gray[0]}``. With the FIFO empty, the seen pointer equals ``write_gray`` in bits 2 and 0, and bit 2 cannot equal its own inverse, so ``full`` is low. It can be high only with one or three words unread.
- Line 68 pushes once a slot, every fourth ``clk_smp`` edge.
- ``shank_ring_writer`` line 63 pops on every ``clk_core`` edge with the FIFO not empty, without a condition, and ``write_gray`` reaches the core through two stages, so a word leaves three ``clk_core`` cycles after its push at most.
- The new ``read_gray`` (line 65) is back on the sample side two ``clk_smp`` edges later, before the next push.
- At the next push the FIFO is therefore empty. A reset of either side clears both pointers and the synchronizer (``fifo_rst_n`` on the sample side, the ring writer's reset on the core side).

A false full needs a core period above about 87 ns, and sign-off appends ``+period_ns=8.474`` to every run, so no case can show it. The unit bench ``sample_fifo`` catches it with its pointer check (Verification, Sample FIFO).

Survivor 2, ``last_tap`` of shank 3's window without its reset.

- ``shank_window`` lines 182 to 187 load ``last_tap`` from ``shift_next``, zero or ``shift[15:0]`` on every ``lane_clk`` edge, never from itself, so from the first ``lane_clk`` edge after a reset it equals the design's.
- With ``scan_mode`` low, ``lane_clk`` is gated by ``clock_enable``, which the core reset clears (``shank_scan_sequencer`` line 256), so that first edge comes with the next scan's ``run_start``.
- On that edge the last lane's product registers take the old ``last_tap`` times ``weight_copy``, which the same reset cleared (``shank_mac_array`` line 61) and which loads only on ``lane_clk`` edges, so it is still zero there. Booth digits of zero give a product of zero (``shank_booth_product``), whatever the sample.

No event, counter or register changes.

Control mutant 95, the score SRAM's read enable held high during writes. The kit's model then writes through: a write also loads the written word into ``A_DOUT``.

- ``score_q`` takes ``score_rdata`` on every edge (``shank_sorter`` line 167), and only the map read uses it (``shank_map_read`` lines 271 and 272), two cycles after its own read (lines 173 to 180).
- A write changes ``A_DOUT`` after its own edge, so its word reaches a used ``score_q`` only if the map read issued a read on that edge, and then the address multiplexer (``shank_sorter`` line 738) gives the port to the write.
- ``score_read`` is high only between ``map_start`` and the end of the read (``shank_map_read`` line 105). The scheduler raises ``map_start`` only in ``CHECK`` after ``run_done`` (``shank_scheduler`` lines 91 and 234 to 239), and ``run_busy`` includes the amplitude unit's ``busy``, which includes ``score_write`` (``shank_amplitude`` line 273).
- Scores are written only in the jobs of a scan or rescan, which start after the map read has ended or an abort has stopped it (``shank_map_read`` line 116).

So no score write falls in a cycle that issues a read, and the map read never sees the written word.

Result
~~~~~~

The top's mutant check on this tree (``signoff run signoff/clearwing_sorter.toml --only mutants -j 3``, at a load of 3 to 7) meets both bars::

    FAIL  mutants      2 of 3 items passed, 1088 s
            fail pending/all: nothing fails under the pending row clearwing_sorter:mutants:all: remove the row
            note: survivor 2 (all): rtl/shank/shank_window.v:179: u_shank3.u_window.last_tap is never reset
            note: survivor 15 (all): rtl/top/reg_port_reg.v:33: '~acknowledge_sync' stuck at 1, in the logic of u_reg_port_reg.accept
            note: survivor 19 (all): rtl/shank/shank_counter.v:16: bit 0 of a constant inverted in 'count != 16'hffff', ...
            note: survivor 25 (all): rtl/common/cw_sync2.v:12: u_shank0.u_read_pointer_sync.pointer_bit[1].u_sync.meta stuck at 1
            note: survivor 95 (control): rtl/common/cw_sram_256x32.v:16: u_shank1.u_score.write stuck at 0 in '~write', ...

Its items read ``all``: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent), and ``control``: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent).
The check failed only on the pending row, which we removed.
The draw tries the shortest run first, so ``crossing_rescan`` is now named as the catching run of 16 mutants of the whole draw and 16 of the control draw. Apart from 106, the release 1.2 draw had all of them caught by the other runs.

The partition's whole draw on this tree (``signoff run signoff/shank_sorter.toml --only mutants -j 3``, at a load of about 8) catches survivor 3 in ``guard_cross`` and leaves the other eight::

    PASS  mutants      2 of 2 items passed, 909 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - mutant
     - release 1.2
     - this tree
   * - 22, template 31's latch word on shank 2
     - survived
     - caught, ``backpressure``
   * - 19, ``SLIPS`` saturating at 65,534
     - survived
     - survived in the sign-off's bench, caught by ``long_slips`` of the longer regression
   * - 15, 25 and 2
     - survived
     - survived, no port shows them at the interface's clocks
   * - 106 (control), entry 3 of the crossing list
     - survived
     - caught, ``crossing_rescan``
   * - 95 (control), score SRAM read enable
     - survived
     - survived, no port shows it
   * - whole draw
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - control draw
     - 18 of 20 (90%)
     - 19 of 20 (95%)

The whole draw meets its bar exactly, so one more survivor would fail it again. Only survivor 15 could give a margin, with a ``clk_reg`` faster than the interface states.
The sign-off's bench check on this tree (``--only lock,design,bench``) passes with the six runs::

    PASS  bench        11 of 11 items passed, 25 s

Its clock items check that every run applies ``clk_reg`` at 80.0 ns, so a run with a faster ``clk_reg`` for survivor 15 would also have needed that check to allow it.

The partition's check on the same tree (``signoff run signoff/shank_sorter.toml --only lock,design,bench,mutants -j 3``) leaves the survivors of release 1.2 as they were, 1, 3, 15 and 23 of the whole draw and 90, 91, 94, 97 and 104 of the control draw::

    PASS  bench        10 of 10 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 1022 s

Its items read ``all``: 86.667 % (at least 85), 26 of 30 caught, and ``control``: 75 % (at least 70), 15 of 20 caught.

   * - draw
     - release 1.2
     - this tree
   * - all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - control
     - 15 of 20 (75%)
     - 15 of 20 (75%)

Survivors 1, 97 and 104 stay for the reasons above, and 15, 23, 90, 91 and 94 are left to the reset cases.

The top's whole draw on the same tree (``signoff run signoff/clearwing_sorter.toml --only mutants -j 3``, 1,295 s) is as in release 1.2, 25 of 30 with survivors 2, 15, 19, 22 and 25, and 18 of 20 of the control draw with survivors 95 and 106.
The extension of ``guard_cross`` therefore gains nothing at the top and loses nothing there.
