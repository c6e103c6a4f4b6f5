Fourth sign-off pass
====================

Runs:

- ``signoff run signoff/shank_sorter.toml -D variant=r4 -j 8 --record`` with every check, the extra DRC rules included. ``r4`` is the partition of runs/signoff-pass3.rst, routed again from ``r3``'s global route with the flow at commit 5a42efd. Its folder was then made the partition's sign-off folder (build/signoff/shank_sorter), where the top's levels check and the own checks read it.
- ``make final-top TOP_VARIANT=t10 SHANK_VARIANT=r4 CW_SHANK_VIEWS=<r4 results>`` from synthesis, flow at commit 369f4cf, eight threads: 78 minutes to GDS, 34 of them in detailed routing with the post-route stage, beside the partition's sign-off run.
- ``signoff run signoff/clearwing_sorter.toml -D variant=t10 -D shank=r4 -j 8 --record`` with every check, started once the partition's run had passed, so that the partitions are black boxes in the top's DRC and LVS.
- The own checks of both levels on the netlists and parasitics of these runs.

Partition ``r4``
----------------

Sign-off passes, the first clean run of either level:

::

  PASS  electrical   28 of 28 items passed, 380 s
  PASS  slack        63 of 63 items passed, 391 s
  PASS  ir           2 of 2 items passed, 922 s
  PASS  lvs          11 of 11 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 1274 s
  PASS  drc          3 of 3 items passed, 7762 s
        note: density was not checked
  SIGNOFF PASS shank_sorter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 2 h 13 min, the extra DRC rules most of it (the latch-up deck alone about 2 h). ``record`` wrote the partition's 17 figures to runs/signoff.csv. Worst slack from sign-off's timing tables (timing/MODE/CORNER/sta.tsv):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical hold (ns)
     - fast hold (ns)
   * - ``func``
     - +0.790
     - +0.229
     - +0.097
     - +0.024
   * - ``aging``
     - +0.202
     - +0.172
     - +0.061
     - +0.0002
   * - ``shift``
     - +15.651
     - +0.229
     - +0.097
     - +0.024

The pending row for the slew pins of ``r3`` was removed before the run, since ``r4`` meets every slew limit. The fast corner's hold in ``aging`` passes by 0.15 ps, a pass without margin (below).

Own checks of ``r4``
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - PASS, 4 chains
   * - starting utilization
     - PASS, 52.13%
   * - flat timing, worst setup / hold
     - PASS, ``aging`` slow +0.202 ns, hold +0.000 ns (``aging``, fast)
   * - ``clk_core`` insertion / skew, slow, ``func``
     - 1.878 / 0.428 ns (budget 2.3 ns, share 0.35 ns)
   * - ``clk_core`` insertion / skew, slow, ``aging``
     - 2.003 / 0.452 ns
   * - clock transition, slow / typical / fast
     - PASS, 0.255 / 0.212 / 0.182 ns
   * - clock routing rule
     - FAIL, 626 lower-layer shapes on 148 of 229 non-leaf nets

``r4`` shares ``r3``'s tree and global route, so its clock figures are ``r3``'s to within a few picoseconds, and its clock routing rule result is the same.
