Partition clock and hold trial
==============================

Run ``r5``: ``make abstract-shank SHANK_VARIANT=r5 NUM_CORES=4`` from the placement of ``r4`` (itself ``r1``'s), in a separate checkout and build folder, beside the sign-off runs of runs/signoff-pass4.rst. Tree 6 minutes, global route 10, detailed routing with the post-route stage 3 h 27 min at four threads under load. Its aim was three misses of ``r4``: the partition's skew over its 0.35 ns share, a fast-corner hold margin of 0.15 ps, and the clock routing rule.

Changes
-------

- Branch balance after the tree (``clock_balance.tcl``, sourced by the clock hook where ``CW_BALANCE_SKEW`` is set). In ``r4`` 34 registers hung straight on a branch buffer, one stage short, and arrived 0.11 to 0.15 ns early, and the window and MAC result gates had no delay buffer in front of them. Each group of shallow registers now gets a leaf buffer of the tree's cell, and a gate whose earliest register is more than 0.24 ns below the clock's latest gets a buffer at its ``CLK`` pin, judged on placement estimates. ``clock_tree_synthesis -balance_levels`` is obsolete in this OpenROAD build (CTS-0132).
- Post-route repair by corner. The stage read the fast corner on the slow corner's SPEF (capacitance at 1.12 times nominal), while sign-off reads the fast corner on min-RC wires at 0.88 times. It now writes one SPEF a corner with its own scale and reads each with ``read_spef -corner``. It also prints the three worst setup and hold endpoints after each extraction.
- Clock trunks on Metal4 and Metal5 (not kept). The detailed router takes guides only as a cost, so after the repair rounds the non-leaf clock nets were to lose their wires and be routed again with Metal4 as the lowest routing layer and vias down to the pins. The call used ``detailed_route -bottom_routing_layer``, which this build refuses (DRT-0509, use ``set_routing_layers``), so the step fell through to a plain routing pass of those nets.

Results
-------

::

  [INFO FLW-0972] clock_balance: 33 leaf buffers under shallow registers
  [INFO FLW-0974] clock_balance: 6 buffers in front of clock gates
  [INFO FLW-0942] clock_repair: CW_CLOCK_2W2S on 268 non-leaf clock nets, 988 leaf nets on the default rule
  [INFO FLW-0987] route_eco: extracted slew misses 9, capacitance misses 0, setup 0.283 ns, hold 0.045 ns
  [INFO FLW-0990] route_eco: 268 non-leaf clock nets to route on Metal4 and Metal5
  [WARNING FLW-0990] route_eco: clock trunk routing stopped: DRT-0509

Read with ``signoff run ... -D variant=r5 --only slack,electrical`` (slack 63 of 63, every electrical item passed; electrical failed only on the stale pending row of that checkout), the own clock checks on its netlist and SPEF, and the clock rule check on its database:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r4``
     - ``r5``
   * - setup, slow, ``func`` / ``aging`` (ns)
     - +0.790 / +0.202
     - +0.851 / +0.279
   * - hold, fast, ``func`` / ``aging`` (ns)
     - +0.024 / +0.00015
     - +0.057 / +0.018
   * - ``clk_core`` insertion, slow, ``func`` / ``aging`` (ns)
     - 1.878 / 2.003
     - 1.872 / 1.997
   * - ``clk_core`` skew, slow, ``func`` / ``aging`` (ns, share 0.35)
     - 0.428 / 0.452
     - 0.279 / 0.291
   * - clock routing rule
     - 626 shapes on 148 of 229 nets
     - 870 shapes on 178 of 268 nets

The balance brings the skew inside the partition's share with no change in insertion, and setup gains 0.08 ns in ``aging``. The fast-corner hold in ``aging`` rose from 0.15 ps to 18 ps, still under the repair's 50 ps margin, since the last round repairs on global-route estimates and is not extracted again. The clock rule got worse: the plain pass that followed the refused step routed the clock nets again with the same router, now 268 of them since the leaf buffers add non-leaf nets.

The balance and the per-corner repair are in the flow from the commit that adds this record. The trunk step is not: it is being tried again with ``set_routing_layers -signal Metal4-Metal5`` around the call (``r6``). ``r5`` had no full sign-off run, and the top has not been built on it.
