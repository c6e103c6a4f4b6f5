Power-up state
==============

Sign-off's gate simulation (gatesim) runs every bench test on the synthesis netlist and on the final netlist from three random starts (seeds 1 to 3) and from all ones: every register without a reset and every memory word starts at a value drawn from the seed.
Release 1.0 and the first top of the release 1.1 build passed it at both levels.
The second top of the release 1.1 build (commit b0276ea, entries widened away from the partitions' outline) failed it in one run:

.. code-block:: text

   FAIL  gatesim      9 of 10 items passed, 231 s
           fail final/test=workload: fails from seed2: BENCH FAIL workload: command 1737: read of 10b gave 00000001, expected 00000000 under mask ffffffff at 2653.846 us

Command 1737 reads ``LIMIT_EXITS`` of shank 1, which the workload expects at 0.
The two tops differ only in the clock entries and in the cells that the post-route repair added or resized, so the same seed gives other start values to other registers.

Seed sweep
----------

The bench binaries of that sign-off run (RTL, synthesis netlist, final netlist) were run again with the test ``workload`` and seeds 1 to 24, as each run's .cmd file gives them (``+verilator+rand+reset+2 +verilator+seed+N``):

.. list-table::
   :header-rows: 1

   * - netlist
     - failing seeds
     - failures
   * - RTL
     - 1, 9, 12, 16, 18, 19, 20, 24 (8 of 24)
     - 7 stop at 6 us on the assertion at rtl/shank/shank_amplitude.v line 249 (the crossing product's state is not clear when a job starts), in shanks 0, 1 and 3; seed 1 ends with ``WIDE_RESCANS`` of shank 0 at 4
   * - synthesis netlist
     - 6, 7, 9, 10, 19, 20, 21 (7 of 24)
     - an unexpected event of amplitude 511 at block 0 or 1 (6), ``WIDE_RESCANS`` of shank 0 at 4 (1)
   * - final top netlist
     - 2, 9, 19 (3 of 24)
     - ``LIMIT_EXITS`` of shank 1 at 1 (seed 2), an unexpected event of amplitude 511 (seeds 9 and 19)

So the RTL itself depends on the start value of state that no reset clears: after the resets of the workload's first commands, some registers or memory words that were never written steer the crossing product or a score, and a spike of amplitude 511 or a counter step follows.
A chip powers up with such state at arbitrary values, so this is a fault of the design, not of the simulation; the cause is not yet found, and its fix is an RTL change, outside release 1.1 (row ``power-up-state`` in signoff/pending).
Sign-off draws only three seeds, so whether a build passes gatesim depends on which registers the draw reaches; release 1.0 passed it with the same fault in its RTL.
