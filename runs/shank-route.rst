Partition route and ECO round
=============================

Runs: ``make final-shank`` on variant ``r1`` (commit 188d92a flow, 6caa0af RTL), started from the trial's placed database, then ``make eco-shank SHANK_VARIANT=r1`` into ``r1_eco`` (commit 535a427).
Eight threads. The tree, global route, detailed route with the post-route repair stage and the final report took 77 minutes.

Clock tree
----------

The trial's tree (runs/shank-route-trial.rst) had three roots at fanout 32 and put up to five SRAMs and clock gates on one leaf buffer.
That leaf carried 0.40 pF, so ``A_CLK`` saw 0.44 ns of slew at the slow corner and the SRAMs' fast-corner hold time at ``A_DIN`` grew to 0.41 ns, which caused the 26 hold misses.
We changed three things for ``r1``:

- macros are clustered within 100 um only, so each SRAM has its own leaf buffer
- the clock hook splits any tree net over fanout 8 by position (12 buffers on three nets)
- repair keeps a 20% slew and capacitance margin, because routed slews had read up to 1.53 ns on nets repaired to 1.0 ns

The builder's ``-balance_levels`` was tried too, but this OpenROAD reports it as obsolete (CTS-0132) and it did nothing.

At the tree, with placement parasitics at the slow corner in ``func``, every register and SRAM clock pin was read:

.. list-table::
   :header-rows: 1

   * - sinks
     - trial (ns)
     - ``r1`` (ns)
   * - free registers (2,412)
     - 1.92 to 2.33 (routed)
     - 2.12 to 2.36
   * - SRAMs (5)
     - 1.98 to 2.39 (routed)
     - 2.30 to 2.40
   * - template-bank gated registers (1,664)
     - 1.87 to 2.17 (routed)
     - 2.32 to 2.55
   * - other gated registers (1,633)
     - 1.84 to 2.17 (routed)
     - 2.08 to 2.46
   * - largest slew at a clock pin
     - 0.44 (``u_tmpl0`` ``A_CLK``)
     - 0.25 (``u_tmpl0`` ``A_CLK``)
   * - tree nets over fanout 8
     - 3
     - 0

Routing and the post-route stage
--------------------------------

Global routing ended with no overflow. Detailed routing reached zero markers after six iterations.
The post-route stage (``route_eco.tcl``) then extracted the routed design and found what the estimates had missed:

::

  worst slack max 0.43
  worst slack min -0.10
  [INFO RSZ-0034] Found 26 slew violations.
  [INFO RSZ-0035] Found 5 fanout violations.
  [INFO RSZ-0046] Found 58 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 36 hold buffers.
  [INFO FLW-0951] route_eco: 154 cells new, resized or moved, 317 nets to route again

After the second detailed route and one antenna round (36 diodes), the flow's final report read setup +0.43 ns and hold +0.05 ns over both corners in ``func``, zero router markers and no antenna violation.
Eleven pins stayed over their slew limit (a fanout buffer's net at 1.11 ns, and ``u_resid0`` and ``u_resid1`` ``A_CLK`` at 0.41 ns against the SRAM's own 0.38 ns), three nets over fanout 8 and ``u_tmpl1`` ``A_DOUT[0]`` at 0.07 pF against 0.064 pF.
Static IR drop in the flow's own report was 8.9 mV on VDD and 12.9 mV on VSS, against the partition's 14.4 mV share. Utilization after routing is 57%.

Sign-off could not read this netlist: the clock hook had named its split buffers after the nets that they drive, and Yosys stops on a cell that shares a wire's name.
The hook was corrected (commit 535a427), and the ECO round renames the nine clashing cells of ``r1``.

ECO round in aging
------------------

The round repairs in the ``aging`` mode, whose 8% late cell derate binds setup. On the routed ``r1`` it read:

::

  worst slack max -0.27
  worst slack min -0.01
  [INFO RSZ-0094] Found 159 endpoints with setup violations.
  final |  0 |  5 |  0 |  0 |  0 | +0.0% | -0.188 | 0.0 | -5.4 | 159 | resid1_q\[38\]$_DFF_PN0_/D

All 159 are SRAM read paths, from ``A_DOUT`` of ``u_tmpl1`` and ``u_resid1`` straight into the ``tmpl1_q`` and ``resid1_q`` registers, so resizing recovers only 0.08 ns.
The SRAMs' clock pins are among the latest sinks of the tree (2.30 to 2.40 ns) while the capture registers sit on early leaves, and the specification's 0.45 ns of read-path slack in ``aging`` assumes balanced clocks.
The fix is in the tree: the SRAM leaves must come earlier, to the registers' mean, or the capture registers' leaves later. Neither was done in this pass, and the miss is listed in signoff/pending.
