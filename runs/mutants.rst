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
