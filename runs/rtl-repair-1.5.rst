Release 1.5 RTL repairs
=======================

Release 1.5 repairs five faults of release 1.4's RTL at the resets, the merge and the round loop (design review, W1 to W5).
The RTL of this record is that of commit 985c1b5 and later; the testbench, model and cases are those of commit 5e92581 and later.
Its release build is that of release 1.5 (runs/release-1.5.rst), after three earlier starts stopped (Release build, below).

Repairs
-------

- Item 1, the sample reset (W1). The sample reset, synchronized into ``clk_core``, clears each partition's scheduler, subtractor control and event queue, and the merge's queues and open block, on the clock's edge. The block in hand is dropped with no done marker and no count.
- Item 2, resets across domains (W2). A reset reaches another clock domain only as a level through a ``cw_sync2`` and acts there as a synchronous clear: the sample reset on ``clk_core`` (merge, ring writer, scheduler, subtractor, event queue), the core reset on ``clk_smp`` (the sample FIFO's write side) and on ``clk_reg`` (the register side). The register-side reset clears only its own request level, which the core sees fall through its request synchronizer. The sample FIFO's entries keep no reset and the core's write pointer view has a third stage, so the ring writer, which runs for two or three edges into a sample reset, stores only words that were pushed.
- Item 3, a read cut by a core reset (W3). ``reg_ack`` and the request are reset by the register side's reset only, an unanswered request is withdrawn on the register side's edge once it sees the core reset, and an acknowledge already raised stays until ``reg_req`` falls.
- Item 4, a re-enabled shank (W4). The merge discards without counting the entries of a block that a shank was not taken for.
- Item 5, a subtract that changes nothing (W5). The subtractor flags a stored sample that differs from its value before, and a winner whose subtract stores none is not queued and ends the round loop.

Tests before and after
----------------------

Each case ran on release 1.4's RTL (f450f2a) and on the repaired RTL, seed 1, ``clk_core`` at 8.474 ns.
The new long cases are in the long regression (``make check-regression``) and ``reset_after_ack`` is a run of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - item
     - case
     - release 1.4
     - repaired
   * - 1, block in progress
     - ``long_smp_reset_rounds``
     - ``BENCH FAIL long_smp_reset_rounds: unexpected event (timestamp 54 = block 3 offset 6, shank 3, template 14, amplitude 75), next expected (timestamp 0 = block 0 offset 0, shank 0, template 13, amplitude 63) at 3439.416 us``
     - pass
   * - 1, blocks queued
     - ``long_smp_reset_queued``
     - ``BENCH FAIL long_smp_reset_queued: unexpected event (timestamp 59 = block 3 offset 11, shank 1, template 8, amplitude 62), next expected (timestamp 0 = block 0 offset 0, shank 1, template 0, amplitude 82) at 4311.289 us``
     - pass
   * - 3
     - ``reset_after_ack``
     - ``BENCH FAIL reset_after_ack: reg_ack fell while reg_req was high at 3.809 us``
     - pass
   * - 4
     - ``long_shank_disable_rounds``
     - ``BENCH FAIL long_shank_disable_rounds: command 1727: read of 009 gave 00000004, expected 00000000 under mask ffffffff at 4748.806 us``
     - pass
   * - 5
     - ``long_unchanged_subtract``
     - ``BENCH FAIL long_unchanged_subtract: unexpected event (timestamp 36 = block 2 offset 4, shank 0, template 0, amplitude 0), none expected at 3027.215 us``
     - pass

Item 2 cannot be shown by an RTL simulation, because a simulator settles an asynchronous clear at once.
Its rules as built are checked by the acknowledge monitor of every run (``lanes`` and ``resets`` also fail it on release 1.4), by the register port unit bench and by the sample FIFO unit bench (doc/verification.rst).
The sample FIFO unit bench found a fault in the first form of the repair: with the FIFO's entries still reset by ``rst_smp_n``, the ring writer stored 3 zeroed entries a seed that were never pushed, each counted as a missing sample. The entries lost their reset, and the bench passes on seeds 1 to 3.
``long_shank_reenable`` now expects ``DROPPED1`` 0 where it expected 2, by item 4's rule.

The long regression on the repaired RTL: ``check-regression: 12 passed, 1 listed misses (signoff/pending), 0 failed``, the listed miss being ``long_round_limit`` as before. ``make check-units``: 5 passed, 0 failed.

Release build
-------------

Three clean clones started ``make signoff``:

- 1c37d4d, 04:55 to 05:22, stopped by hand when the sample FIFO unit bench found the phantom store (Tests before and after);
- 5e92581, 05:23 to 06:08, where build-shank failed in the partition's route stage (``signoff: 3 passed, 1 listed misses (signoff/pending), 17 failed in 39 min``);
- 0498a52, 06:09 to 06:37, stopped by hand once the trial ecotest showed that its partition would stop at the same place.

The partition's route stage crashed in OpenROAD's incremental global route after the post-route repair (runs/route-eco-crash.rst). The flow now leaves that repair almost nothing to do, and trial g3 routed the partition with it.
The four-state checks and the long regression ran before each stop and passed (``check-regression: 12 passed, 1 listed misses``).
A fourth clean clone, of 9ba747b, ran ``make signoff`` unbroken and is the release 1.5 build: both levels pass sign-off, and the flat timing check fails hold at the event port (runs/release-1.5.rst).

CI rehearsal 22, a clean clone of 0498a52 with an empty HOME, beside two route trials: ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 38 min 4 s``. The later commits change the route stage's settings and the documents, which CI does not run.
