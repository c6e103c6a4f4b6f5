Release 1.7
===========

Release 1.7 is built as commit b441196.
It changes the partition's clock tree stage only: the RTL, the constraints, the floorplan and the top's flow are release 1.6's.
It brings the partition's ``clk_core`` skew back within the partition's 0.35 ns budget (row ``partition-clock-skew`` of release 1.6).

Cause
-----

Release 1.6's partition missed the budget with 0.358 ns in ``func`` and 0.381 ns in ``aging`` (project clock latency check, slow corner): the earliest sinks were the map read's minus latches of ``taken_entry[0]`` at 1.539 ns and the latest template 6's latch word at 1.897 ns.
The tree stage's gated-branch balance (flow/common/clock_balance.tcl) had two faults, found by reading release 1.6's tree-stage and routed databases side by side with the balance's own estimates:

- It stopped adding buffers in front of a gate once the gate's earliest sink was within ``CW_BALANCE_SKEW`` (0.24 ns) of the first round's latest sink, so a gate could end anywhere up to 0.24 ns early. The lane gate (977 sinks, 0.18 ns of spread of its own) could take no buffer at all under that rule.
- It read every clock wire by the flow's placement estimate, single-width Metal4, while the clock is routed on Metal4 and Metal5 at double width. The builder's own trees (the lane gate, the register tree, the gates behind delay buffers) then came out 0.12 to 0.14 ns earlier after routing than the estimate, and the template latch words 0.0 to 0.06 ns. Routed, the minus gates and the lane gate both stood at 1.51 ns against 1.86 ns for template 6 (raw figures from the flow's extraction, without the port's driver).

With wires at half the single-width resistance, the estimate's error after routing fell to -0.04 to -0.09 ns on the builder's trees and -0.07 to +0.04 ns on the template words.

Mend
----

Commit b441196, for every gate branch, with no case for one gate (specification, Clock tree):

- the gate branch groups and the single gates take buffers while their latest sink one buffer's delay later stays at or before the target, the latest register on no gate and the clock's latest sink of the first round; a gate that holds the clock's earliest sink may pass the target where that lowers the skew;
- after each round a buffer whose branch passed the target without lowering the skew is taken out again and its gate closed;
- a latch word's gate, behind its own inverter, takes its buffers in front of the inverter, where one buffer moves the branch by about 0.1 ns, not 0.2 ns;
- the balance reads clock wires at ``CW_BALANCE_CLOCK_RC`` (Metal4 at double width) and restores the flow's estimate after it;
- ``CW_BALANCE_SKEW`` is gone; ``CW_BALANCE_ROUNDS`` (10) switches the balance on.

The budget and the check are unchanged.

The tree stage of the release build logged the balance's rounds (4_1_cts.log): the map read's four minus gates took five buffers each, the window's two gates three each, the result gate two and eight template gates one each, of which three passed the target without a smaller skew and had their buffer taken out again; 33 buffers stand in front of clock gates, and the estimated sinks span 1.611 to 1.764 ns:

.. code-block:: text

   [INFO FLW-1027] clock_balance: u_template_bank.template\[12\].u_gate.u_cell reached 1.774 ns past 1.761 ns, skew 0.507 ns with its buffer against 0.507 ns without, buffer 0 taken out, no more buffers
   [INFO FLW-0973] clock_balance: u_map_read.taken_entry\[0\].u_minus_gate.u_cell sinks 1.624 to 1.626 ns against 1.582 to 1.764 ns, buffer 4 added (fit)
   [INFO FLW-1028] clock_balance: sinks 1.611 to 1.764 ns, skew 0.153 ns on placement estimates, 3 buffers taken out again
   [INFO FLW-0974] clock_balance: 33 buffers in front of clock gates

Routed, the project's clock latency check reads the partition's ``clk_core`` at:

.. code-block:: text

   PASS clock latency shank_sorter func slow_1p08V_125C: insertion 1.840 ns, skew 0.275 ns
   PASS clock latency shank_sorter aging slow_1p08V_125C: insertion 1.963 ns, skew 0.289 ns

against 1.897 / 0.358 ns and 2.030 / 0.381 ns in release 1.6 and 1.866 / 0.292 ns and 1.994 / 0.312 ns in release 1.5.
Row ``partition-clock-skew`` is closed.

Release build
-------------

A clean clone of b441196, with build/ linked to an empty folder, ran ``make signoff`` from 01:04 to 07:04 UTC (360 min), unbroken, on a 15-core machine.
The partition's post-route repair changed 17 and 2 cells (setup +0.348 ns, hold -0.034 to +0.028 ns, flow extraction); the top's three rounds changed 71, 7 and 10 cells (setup -0.211 to +0.168 ns, hold +0.053 ns), with no overflow and no crash.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build-shank (8 threads)
     - 115 min
     - passed; 33 buffers in front of clock gates, estimated skew 0.153 ns; post-route repair 17 and 2 cells
   * - build-top (8 threads)
     - 55 min
     - passed; post-route repair 71, 7 and 10 cells
   * - signoff-shank (7 threads)
     - 146 min
     - ``SIGNOFF PASS shank_sorter: 29 passed``; its DRC with the kit's extra rules ran for 140 min, the latch-up deck alone about two hours
   * - signoff-top (8 threads)
     - 51 min
     - ``SIGNOFF PASS clearwing_sorter: 30 passed``
   * - check-timing-shank
     - 15 min
     - passed: clock insertion and skew 1.840 / 0.275 ns (``func``) and 1.963 / 0.289 ns (``aging``), clock transition 0.277 / 0.245 / 0.226 ns, flat timing in nine sessions
   * - check-timing-top
     - 47 min
     - passed: flat clock 3.248 / 0.440 ns (``func``) and 3.468 / 0.453 ns (``aging``), skew inside each partition 0.275 ns; clock transition 0.277 / 0.245 / 0.226 ns; flat timing in all nine sessions, worst hold +0.028 ns (``aging``, fast), ``aging`` slow setup +0.168 ns
   * - scan flush, four-state, utilization (52.48%), clock rules (0 strays on 443 and 228 non-leaf nets), failing inputs
     - under 2 min each
     - passed
   * - long regression
     - 2 min
     - listed miss ``long_round_limit`` (``s2-round-limit``); ``long_worst_block`` 61,890 cycles, no deadline exit
   * - summary
     -
     - ``signoff: 20 passed, 1 listed misses (signoff/pending), 0 failed in 360 min``

The record runs wrote runs/signoff.csv (commit e7b3a1f).
``signoff run --release`` ran in the same clone beside the make's last steps, each level in a folder of its own: the partition gave ``SIGNOFF PASS shank_sorter: 30 passed`` and the top ``SIGNOFF PASS clearwing_sorter: 31 passed``.
A first top ``--release`` run, started while the partition's record run was still in its DRC, stopped at LVS with ``nothing shows that this macro is clean`` for ``inside/shank_sorter``; it was stopped and started again once the partition had signed off.
``make handoff SHANK_COMMIT=b441196 TOP_COMMIT=b441196`` collected the views: ``handoff_source: shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off`` and ``clearwing_sorter ... 7 of 7 files as signed off``; every view was read back in a fresh session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - partition clock insertion / skew, ``func``
     - 1.897 / 0.358 ns
     - 1.840 / 0.275 ns
   * - partition clock insertion / skew, ``aging``
     - 2.030 / 0.381 ns
     - 1.963 / 0.289 ns (budget 2.3 / 0.35 ns)
   * - partition clock transition, slow / typical / fast
     - 0.262 / 0.228 / 0.206 ns (release 1.5)
     - 0.277 / 0.245 / 0.226 ns
   * - partition setup, ``func`` / ``aging``
     - +0.647 / +0.348 ns
     - +0.645 / +0.348 ns
   * - partition hold, ``aging``, fast
     - +0.022 ns
     - +0.028 ns
   * - top setup / hold, ``aging``
     - +0.209 / +0.051 ns
     - +0.168 / +0.053 ns
   * - flat clock insertion / skew, ``func``
     - 3.286 / 0.473 ns
     - 3.248 / 0.440 ns
   * - flat clock insertion / skew, ``aging``
     -
     - 3.468 / 0.453 ns
   * - flat timing, worst hold
     - +0.022 ns
     - +0.028 ns (``aging``, fast, inside the partitions)
   * - power, partition / top
     - 40.72 / 191.42 mW
     - 40.86 / 192.01 mW
   * - cell area, partition / top
     - 751,893 / 341,374 um2
     - 752,274 / 340,588 um2
   * - clock non-leaf nets, partition / top
     -
     - 443 / 228
