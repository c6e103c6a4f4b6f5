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

The time stamp of the assertion, ``[6000]``, is in picoseconds rounded to the bench's 1 ns unit: the assertion fires at 5.537 ns, the first rising edge of ``clk_core``, long before the bench releases the resets at 300 ns.

Cause
-----

A trace of the failing seeds with builds of copies of the RTL and bench (extra prints, Verilator options of the sign-off bench build) found that the failures come from the simulator's handling of an asynchronous reset that is low from time zero, not from the RTL:

- The bench holds ``rst_core_n`` low from time zero, so the reset nets have no falling edge. Verilator then clears a flip-flop with an asynchronous clear only at a clock edge while the reset is low, and never behind a clock gate that stays closed.
- Each partition's core reset comes from a release stage of the top's reset control (``u_reset_control.release_stages[k].core_released``), a register that starts at its random value. Where it starts at 1, the partition is out of reset until the first ``clk_core`` edge, and on that edge its flip-flops are clocked from their random values: the assertion at shank_amplitude line 249 (the crossing product's state not clear when a job starts) fires. These are 7 of the 8 RTL failures; the netlists carry no assertions, and the design is in reset one edge later.
- Where it starts at 0, the partition's reset net never falls, and the 32 entries of each template bank (first channel, R, shift and E), each on its own gated clock whose enable the reset clears at the first edge, keep their random values. The workload never writes one template of each shank (12, 11, 18 and 15) and writes only one half of most others, so it relies on their reset value of 0; a random first channel put template 12 into a rescan set (``WIDE_RESCANS`` at 4, seed 1), and random R, shift and E let a never-written template win with a saturated amplitude (the events of amplitude 511 in the netlist runs, whose partitions are simulated from their RTL).

In silicon an asynchronous clear acts on the level: while ``rst_core_n`` is low, the release stages and every partition flip-flop with a clear are held at 0, gated or not, as the interface document's Resets section states. So a chip does not see this, provided the reset is asserted at power-up.
With the SRAM contents random as well and a reset that reaches every flip-flop (the reset nets forced from 1 to 0 after time zero), 72 of 72 seeds passed, so in the workload no SRAM content reaches the control path before it is written.

The fix belongs in the bench: release and assert ``rst_core_n`` again at the pins after time zero, with assertions off until then, so that the second assertion reaches every flip-flop as an edge.
In the scratch builds that bench change passed seeds 1 to 72 of the workload (the unchanged bench failed 26 of them: 15 on the first-edge assertion and 11 from the template bank), and seed 1 of the other four tests.
The bench change (commit 8579965) is in release 1.1: both levels' sign-off runs of the release build were made with it (see the release record).
The same three bench binaries of the top's sign-off run with it (RTL, synthesis netlist, final netlist of the third top) passed the workload at seeds 1 to 24, 72 of 72 runs; with the earlier bench the binaries of the second top's sign-off run failed 18 of the 72.
The same trace found that the workload, guard_cross, lanes and backpressure cases release ``rst_core_n`` and ``rst_reg_n`` 300 ns after the start, shorter than the interface document's minimum lengths of 521 ns and 320 ns; that is not the cause, and is left as it is.
