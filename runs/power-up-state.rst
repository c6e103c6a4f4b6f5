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
The same trace found that the workload, guard_cross, lanes and backpressure cases release ``rst_core_n`` and ``rst_reg_n`` 300 ns after the start, shorter than the interface document's minimum lengths of 521 ns and 320 ns; that is not the cause, and it was left as it was until release 1.3 (below).

Release 1.3 bench
-----------------

In release 1.3 every reset gets a power-on edge. The bench releases all three at 30 ns and asserts them again at 100 ns (``rst_core_n``), 200 ns (``rst_reg_n``) and 450 ns (``rst_smp_n``).
``rst_reg_n`` and ``rst_smp_n`` stay released until their synchronizers and the partitions' release stages are up, two ``clk_reg`` and three ``clk_smp`` edges, so that the reset nets behind them fall as well and not only the pins.
Assertions stay off until 451 ns, and the sample lanes start counting epochs after that, so the power-on pulse of ``rst_smp_n`` is not an epoch.
The cases now release ``rst_core_n`` and ``rst_reg_n`` at 640 ns and ``rst_smp_n`` after 971 ns, at least 521, 440 and 521 ns after the last power-on assertion, and the generator stops on a shorter reset.
The boundary case raises ``scan_mode`` during the resets, which holds them released, so its resets take hold again when ``scan_mode`` falls. It used to release ``rst_core_n`` 300 ns after that and ``rst_smp_n`` 500 ns after. It now waits 540 and 740 ns.

We repeated the sweep with the test ``workload`` and seeds 1 to 72 (``+verilator+rand+reset+2 +verilator+seed+N``), two processes at a time:

- RTL: the bench built by ``tb/run_bench.sh`` from the release 1.3 tree;
- final netlist: release 1.2's sign-off build of the top's gate simulation (``gatesim/final``: the top's final netlist with the partitions from their RTL), rebuilt with the release 1.3 bench by the commands of its ``build.log.cmd`` and ``compile.log.cmd``. The design files are unchanged since release 1.2, so these netlists are the final ones.

For comparison the binaries of release 1.2's sign-off ran the same seeds with the release 1.2 cases.

.. list-table::
   :header-rows: 1

   * - bench and cases
     - netlist
     - failing seeds
     - run time of one seed
   * - release 1.2 (sign-off binaries)
     - RTL
     - none of 72
     - 2.5 s mean, 3.1 s most
   * - release 1.2 (sign-off binaries)
     - final
     - none of 72
     - 4.5 s mean, 5.4 s most
   * - release 1.3
     - RTL
     - none of 72
     - 3.1 s mean, 4.1 s most
   * - release 1.3
     - final
     - none of 72
     - 4.4 s mean, 5.6 s most

The times were taken on a machine shared with other jobs, at a load of 5 to 10.
The release 1.2 final netlist already passed with the release 1.2 bench, as its sign-off did, so the sweep shows that the new power-on edges break nothing rather than that they cure a failure.
What they add is that the partitions' sample-side and register-side nets now fall at power-on in every seed, where before they were cleared only at clock edges.

We also ran every run of record, ``resets`` among them, on the rebuilt final netlist and on the synthesis netlist (``gatesim/synth``, rebuilt the same way) from all ones and from seeds 1 to 3, the starts of sign-off's gate simulation.
All passed but one: on the final netlist the boundary run with the 300 ns wait after ``scan_mode`` failed at seed 3::

    BENCH FAIL boundary: command 2356: read of 08e gave 0000000e, expected 00000000 under mask ffffffff at 2696.646 us

``SLIPS`` of shank 0 read 14. The release 1.2 bench passes the same case and seed, so the new power-on state exposed it. With both resets held for their minimum after ``scan_mode`` falls, the boundary run passes on the final netlist from all four starts and from seeds 4 to 12, and on the synthesis netlist from all four starts.
Those resets were shorter than the interface allows, so this is not a fault of the design. We did not trace which register the short reset left in the wrong state.

