Coverage
========

Runs: ``signoff run signoff/NAME.toml --only coverage -j 4`` at both levels, on the four bench runs, over the working tree on top of commit 1af33d8.
The partition has no bench of its own, so its figures come from the top's bench, where Verilator merges the four ``shank_sorter`` instances into one module.

Both levels were already above the 90% bars before any change::

    PASS  lines     97.081 % (at least 90), 1031 of 1062 covered      (shank_sorter)
    PASS  branches  96.391 % (at least 90), 454 of 471 covered
    PASS  lines     97.621 % (at least 90), 1272 of 1303 covered      (clearwing_sorter)
    PASS  branches  96.65 % (at least 90), 577 of 597 covered

We went through every item in coverage/uncovered.txt and either reached it from the ports or listed it with its reason.

- The ``scan_mode`` arms of every reset synchronizer and of the top's release stages were never taken, because the testbench tied ``scan_mode`` low. The boundary run now raises ``scan_mode`` while all three resets are asserted, releases ``rst_reg_n`` alone and reads ``ID`` and shank 0's ``THRESHOLD``. Both reads are answered only because ``scan_mode`` holds the core resets released. With ``scan_mode`` tied low again the run fails with ``no reg_ack for read of 000``.
- The scheduler's queue-wait path (lines 107, 113, 115, 179 and 194) needs both event-queue buffers held at a scan start. The backpressure run now holds ``evt_ready`` low for 5.7 block periods, starting once every shank has sent one event of block 0. Blocks 0 to 3 wait in the top's queues and the release buffers, block 4 in the collect buffer, and block 5 waits past its deadline. It is closed unscanned with the deadline flag, so its spikes never come, and block 6 is sorted normally after the stall. ``QUEUE_WAITS`` reads 1 or 2 (block 6 can wait briefly while the queues drain) and ``DEADLINE_EXITS`` reads 1 on every shank.
- Three items cannot be reached from any input and carry a ``[[coverage.exclude]]`` in both configurations:

.. list-table::
   :header-rows: 1

   * - module, line
     - reason
   * - ``shank_config`` 251, ``default``
     - state has three bits and five codes, and every assignment writes one of them
   * - ``shank_scheduler`` 312, ``default``
     - state has four bits and nine codes, and every assignment writes one of them
   * - ``shank_window`` 88, shadow push in a load cycle
     - the first unit of a run waits for a full shadow, and later shadows are fetched about six cycles ahead of their load. Only a ring store delays a fetch, by one cycle and at most once a slot. We measured the margin from the last shadow word to the load over every unit of the four runs: it is never below five cycles.

Eight branches stay uncovered at both levels, and they are reachable, so they are not excluded:

- ``shank_scheduler`` 230, 245, 280 and 291: the deadline during a map read, in the cycle before a subtract, at the end of a subtract and during the final map read. With the round guard of 12 slots, only ``rst_smp_n`` alone can bring the deadline there. It would have to fall within a window of a few hundred core cycles, after which the ring refills for three block periods.
- ``shank_scheduler`` 220: a round refused because fewer than 12 slots of the block remain. This needs a rescan that ends in the last 737 cycles before the deadline.
- ``shank_subtractor`` 234 and 235: residual saturation. A stored residual is at most 8,192 in magnitude and one subtract moves it by at most about 16,400, so saturation needs the same sample subtracted twice in one direction, with a weight opposite to the residual and a host scale that saturates a.

These are listed in signoff/pending under ``case-deadline-every-cycle`` and ``case-subtract-saturation``.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
     - check time before / after (s)
   * - ``shank_sorter``
     - 97.08% (1031 of 1062)
     - 98.20% (1039 of 1058)
     - 96.39% (454 of 471)
     - 98.29% (459 of 467)
     - 43 / 42
   * - ``clearwing_sorter``
     - 97.62% (1272 of 1303)
     - 98.54% (1280 of 1299)
     - 96.65% (577 of 597)
     - 98.65% (585 of 593)
     - 53 / 56

The longer stall takes the backpressure run from 3.17 to 5.38 ms of simulated time, and the four runs from 11.6 to 13.8 ms.
The bench check measured 22 s for the four runs before the change, on an idle machine. After it, we measured 36 s at a load of about 3 and 41 to 47 s at a load of 9 to 13, and there the check noted that it was over 40 s. Measured on one binary at one time, the backpressure run takes 1.71 times as long as before, which puts the four runs at about 26 s on an idle machine. Gate-level runs were not repeated.
