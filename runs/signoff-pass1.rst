First full sign-off pass
========================

Runs:

- ``signoff run signoff/shank_sorter.toml -D variant=r1n -j 4`` with every check, on the routed partition of runs/shank-route.rst.
- ``signoff run signoff/clearwing_sorter.toml -D variant=t5 -D shank=r1n -j 4`` with every check but ``drc``, which ran alone in ``--only drc`` beside it, on the routed top of runs/top-route.rst.
- The own checks of both levels (``make check-*``) on the netlists and parasitics that these runs wrote.

The testbench was the one of commit 4ab0964, the RTL that of 6caa0af. Both runs started at 16:31 and 17:17 on a machine shared with the flow, so their times are long.

Partition
---------

Sign-off passes lock, design, size, structure, equivalence, rtl, crossings, bench, gatesim, coverage, placement, macros, grid, antenna, parasitics, corners, exceptions, constrained, clocks, sdc and LVS. Hold passes in every mode at every corner, the tightest being +0.001 ns in ``aging`` at the fast corner.
It fails:

::

  FAIL  slack        62 of 63 items passed
        fail setup/aging/slow_1p08V_125C: -0.32556 ns (at least 0), u_tmpl1.u_mem/A_DOUT[7] to tmpl1_q[7]$_DFF_PN0_/D; 228 of 12449 endpoints miss, by 16.13 ns in all
  FAIL  electrical   18 of 28 items passed
        fail slew/func/slow_1p08V_125C: 25 pins over; worst place12991/A 1.226 ns (at most 1)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tmpl1.u_mem/A_DOUT[0] 79.56 fF (at most 64)
        fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_out[0], ...
  FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 7779 ...
        fail rules/Min_Area/Metal3: 1407 ...
        fail rules/Min_Area/Metal4: 593 ...

The setup miss is the SRAM read path of runs/shank-route.rst.
The minimum-area markers were not in the trial route, which passed this check with no post-route stage, and ``r1`` before the renaming gives the same 9,784 (``--only routing``). We take the stage's second detailed route in one session to lose the router's patches. The next pass must either repair before detailed routing or run the router's final pass once more, and check this item.
Power and static IR drop pass, the drop fed from the partition's 66 VSS and 63 VDD pin shapes on TopMetal1 with ideal supplies. The mutant check passed (5,769 s into the run). The DRC deck was still running when this record was written, after more than 100 minutes, so the partition's verdict is not recorded here.

Top
---

Sign-off passes lock, design, size, structure, equivalence, rtl, crossings, bench, coverage, antenna, parasitics, corners, placement, power, macros, constrained, clocks, exceptions and sdc.
It fails:

::

  FAIL  grid         6 of 7 items passed
        fail connected/VSS: 2000 pins and shapes are cut off: FILLER_9_0/VSS, FILLER_10_0/VSS, ...
  FAIL  electrical   24 of 28 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst _17146_/A 1.059 ns (at most 1)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[17]
  FAIL  slack        54 of 57 items passed
        fail setup/func/slow_1p08V_125C: -0.25922 ns, u_event_merge.taken[0]$_DFFE_PN0P_/Q to u_event_merge.queues[0].u_queue.in_ready$_DFF_PN0_/D; 3 of 5358 endpoints miss
        fail setup/aging/slow_1p08V_125C: -0.99392 ns, same path; 7 of 5358 endpoints miss, by 4.148 ns in all
        fail hold/aging/fast_1p32V_m40C: -0.027835 ns, u_shank1/evt_data[12] to u_event_merge.queues[1].u_queue.entries[11].value[12]$_DFFE_PP_/D
  FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 7519 ...
  FAIL  lvs          9 of 11 items passed
        fail opens: 1 opens: VSS is in 2 pieces, the smallest with u_shank0/VSS (834.00, 818.37), u_shank1/VSS (2501.52, 818.37) and 92 more
        error inside/shank_sorter: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  ERROR ir           1 of 2 items passed
        error drop/VSS: VSS is not in one piece; see the check grid

The top's timing in sign-off reads the partitions through their Liberty views. The merge's path to shank 0's queue was the worst at placement (+1.152 ns in ``func``) and runs about 2 mm. The VSS fault is the one that stopped the flow's final report (runs/top-route.rst), and LVS shows its extent: the partitions' VSS pins are not joined to the top's VSS, while VDD is whole. The top's grid script joins the partitions from TopMetal2 by a macro grid, and its VSS connection is the first thing to read in the next pass.
The top's mutant check passed (2,302 s) and ``goals`` passed. ``levels`` failed because no finished run of the partition had judged its GDS yet, and ``record`` because runs/signoff.csv does not exist yet. The verdict line read:

::

  SIGNOFF FAIL clearwing_sorter (not signed off): 22 passed; failed: grid, routing, ir, lvs, slack, electrical, levels, record; not applicable: frozen, rebuilt, faults; not run: drc

The separate DRC run of the top was still running when this record was written, and its result is not recorded here.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition ``r1n``
     - top ``t5``
   * - scan flush
     - PASS, 4 chains (1,902, 1,902, 1,901, 181 cycles)
     - PASS, 18 chains, 0 to 15 through the partitions
   * - starting utilization
     - PASS, 52.13%
     - 
   * - clock routing rule
     - FAIL, 670 lower-layer shapes on 158 of 251 non-leaf nets
     - FAIL, 304 shapes on 91 of 229 non-leaf nets
   * - ``clk_core`` insertion, slow, ``func`` / ``aging``
     - 2.369 / 2.512 ns (budget 2.3 ns, with the port's driver)
     - PASS flat, 3.589 / 3.835 ns
   * - ``clk_core`` skew, slow, ``func`` / ``aging``
     - 0.518 / 0.557 ns (share 0.35 ns)
     - FAIL flat, 0.779 / 0.845 ns
   * - clock transition, slow / typical / fast
     - FAIL, 0.585 / 0.440 / 0.372 ns
     - not finished when this record was written
   * - flat timing, setup / hold WNS
     - FAIL, ``aging`` slow setup -0.326 ns; hold +0.001 ns at worst
     - FAIL, ``func`` slow setup -0.259 ns, ``aging`` slow -0.994 ns (616 endpoints), ``aging`` fast hold -0.068 ns (3 endpoints)

Every miss above stands in signoff/pending with its figure.
