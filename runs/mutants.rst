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

The survivors that are left change nothing at the ports within the runs' time: a saturating counter's last step (65,534 slips), a synchronizer stage stuck at a value the clocks never reach, the score SRAM's output during writes that nothing reads, and a template-parameter write that collides with a map read in one cycle, which cannot be placed from the ports. The top's bar is met exactly, so one more survivor fails it.

The pipelining of commit 6caa0af redrew the partition's mutants. One more survivor than allowed is left: the guard lane's second Booth row with its sign bit stuck, which moves the guard amplitude by a fraction of one unit and decides a block only where a[15] and the guard amplitude tie to within one. A tuned tie in the boundary run was tried and not found in a sweep of 201 gains, so the item stands in signoff/pending.
