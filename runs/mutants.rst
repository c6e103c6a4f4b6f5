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
