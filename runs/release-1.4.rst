Release 1.4
===========

Release 1.4 is commit cabffa1, built as commit 82a7540. It is a clock and timing job on release 1.3's RTL and testbench, both unchanged.
It moves the partition's gate branches off the register tree, places the SRAM capture registers at their pins, and times the half-cycle paths at the duty-cycle error of ``clk_core``.

Release build
-------------

A clean clone of 82a7540, with build/ linked to an empty folder, ran ``make signoff`` from 14:24 to 17:17, one unbroken run.
A first start of the same procedure on 3ae977e was stopped after the partition's tree stage, since its gate balance ran away on the release placement (Attempts, below); 82a7540 changes only that balance.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build-shank (8 threads)
     - 43.5 min
     - passed
   * - build-top (8 threads)
     - 29.4 min
     - passed
   * - signoff-shank (7 threads), beside build-top and the checks
     - 83.3 min
     - ``SIGNOFF PASS shank_sorter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - signoff-top (8 threads)
     - 20.5 min
     - ``SIGNOFF PASS clearwing_sorter: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - check-timing-shank (partition clock share, slew, flat timing)
     - 6.6 min
     - passed; ``insertion 1.881 ns, skew 0.283 ns`` (``func``), ``insertion 2.016 ns, skew 0.307 ns`` (``aging``)
   * - check-timing-top (flat, slow, typical and fast)
     - 25 min
     - **failed**: ``FAIL flat timing clearwing_sorter func fast_1p32V_m40C: hold WNS -0.018 ns``, and -0.019 ns in ``aging``, at the event port ``evt_data[31]`` (Event port hold, below); the clock figures passed
   * - clock rule, utilization, scan flush, four-state and their failing inputs
     - under 2 min each
     - passed
   * - long regression
     - 0.9 min
     - listed miss, ``long_round_limit`` at its command 2025 (``s2-round-limit``); ``long_worst_block`` passed
   * - summary
     -
     - ``signoff: 19 passed, 1 listed misses (signoff/pending), 1 failed in 173 min``

The record runs wrote runs/signoff.csv in the clone. ``signoff run --release`` then ran at both levels in the same clone, the partition's while the top's record run and checks were still going (6 threads), and the top's after both:

- partition, 16:31 to 17:16: ``SIGNOFF PASS shank_sorter: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (record 19 of 19);
- top, 17:16 to 17:33: ``SIGNOFF PASS clearwing_sorter: 31 passed; not applicable: frozen, rebuilt, faults`` (record 20 of 20).

``make handoff`` collected both levels' views beside the top's release run (``shank_sorter sign-off PASS, not run: none, 2 of 2 files as signed off`` and ``clearwing_sorter ... 7 of 7``), and doc/integration_tables.py refilled the integration note's tables from this build.
Sign-off's verdicts are PASS at both levels, but the flat timing check failed, so the build is not signed off (Event port hold).
The commits after 82a7540 add runs/signoff.csv as the record runs wrote it, the records, documents and pictures, and the skip of antenna diodes in the trace script clock_branches.tcl, which the build does not run.

CI rehearsal 20, a clean clone of 82a7540 with an empty HOME, ran ``.ci/run`` beside the partition's build: ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 20 min 22 s``.

Layout figures against release 1.3
----------------------------------

Sign-off's record runs of both builds, and the own checks; setup at the slow corner, hold at the fast corner unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition setup, ``func`` / ``aging``
     - +0.669 / +0.067 ns
     - +0.388 / +0.100 ns, both at the offset -1 word's gate enable with the duty-cycle error
   * - partition setup, typical / fast, ``aging``
     - +1.974 / +2.711 ns
     - +1.467 / +2.203 ns
   * - partition hold, ``aging`` / ``func``
     - +0.035 / +0.063 ns
     - +0.051 / +0.063 ns
   * - partition hold, slow / typical, ``aging``
     - +0.174 / +0.098 ns
     - +0.118 / +0.076 ns
   * - partition worst path between the edges, ``aging``: latch D / gate enable / latch Q
     - +1.520 / +0.484 / +0.277 ns
     - +1.458 / +0.100 / +0.396 ns
   * - partition ``clk_core`` insertion / skew, ``func`` and ``aging`` (own check)
     - 2.346 / 0.372 and 2.506 / 0.388 ns
     - 1.881 / 0.283 and 2.016 / 0.307 ns
   * - partition clock transition, slow / typical / fast (own check)
     - 0.283 / 0.246 / 0.223 ns
     - 0.235 / 0.203 / 0.184 ns
   * - partition clock rule
     - 438 non-leaf nets, 0 offending, smallest 0.440 (Metal4) / 0.420 um (Metal5)
     - 430 non-leaf nets, 0 offending, smallest 0.435 / 0.420 um
   * - partition starting utilization (own check), final
     - 52.38%, 57.58%
     - 52.38%, 57.37%
   * - partition cells placed, cell area at the end
     - 45,098, 746,069 um2
     - 44,783, 740,992 um2
   * - partition power, clock power (record workload)
     - 41.07, 21.93 mW
     - 40.60, 21.47 mW
   * - partition wire length, vias
     - 2,081,723 um, 307,018
     - 2,097,129 um, 306,452
   * - partition IR drop
     - 1.276 mV
     - 1.263 mV
   * - top setup, ``func`` / ``aging`` (partitions by their views)
     - +0.812 / +0.185 ns
     - +0.796 / +0.201 ns
   * - top hold, ``aging`` / ``func``
     - +0.052 / +0.071 ns
     - +0.053 / +0.066 ns
   * - top clock rule
     - 237 non-leaf nets, 0 offending, smallest 0.440 / 0.440 um
     - 230 non-leaf nets, 0 offending, smallest 0.480 / 0.440 um
   * - top cells placed, cell area
     - 18,741, 339,422 um2
     - 18,761, 339,387 um2
   * - top power (four partitions included), wire length
     - 192.98 mW, 1,697,535 um
     - 190.87 mW, 1,693,633 um
   * - top IR drop
     - 1.305 mV
     - 1.370 mV
   * - flat ``clk_core`` insertion / skew, ``func`` and ``aging`` (own check)
     - 3.769 / 0.439 and 4.032 / 0.463 ns
     - 3.270 / 0.444 and 3.503 / 0.469 ns
   * - flat clock transition, slow / typical / fast
     - 0.283 / 0.246 / 0.223 ns
     - 0.235 / 0.203 / 0.184 ns
   * - flat timing, worst setup (``aging``, slow) and hold
     - +0.067 ns, +0.022 ns at the event port
     - +0.139 ns at the offset -1 word's gate enable; hold **-0.018 ns** (``func``) and -0.019 ns (``aging``) at the event port, failed

The partition's ``func`` setup fell by 0.28 ns because the paths between the clock's edges now carry the 0.424 ns error; its ``aging`` setup rose, since the template SRAM reads left the worst paths.
The top's tree balanced the partitions' earlier clock itself: its registers now sit at 2.898 ns in the middle against 3.409 ns, and the clock hook added no buffer in front of a partition pin (``u_shank0 clk_core middle 2.977 ns against the top's 2.898 ns after 0 buffers``, and so on for the other three).

Partition clock tree
--------------------

Trace of release 1.3
~~~~~~~~~~~~~~~~~~~~

We read the routed partition of release 1.3 (its sign-off database and slow SPEF) with flow/scripts/clock_branches.tcl, which gives the late arrival of the port's rising edge at every ``clk_core`` sink by branch, with the SDC's driver at the port, as the own clock tree check does.
Its totals equal the check's figures of release 1.3 (2.346 / 0.372 ns in ``func``, 2.506 / 0.388 ns in ``aging``).

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - ``func`` (ns)
     - ``aging`` (ns)
     - gate clock pin, ``func`` (ns)
   * - registers on no gate
     - 2,903
     - 1.974 to 2.096
     - 2.118 to 2.246
     -
   * - SRAM clock pins
     - 5
     - 2.004 to 2.067
     - 2.149 to 2.215
     -
   * - lane gate
     - 977
     - 2.108 to 2.219
     - 2.264 to 2.379
     - 1.149
   * - window gates
     - 384
     - 2.203 to 2.230
     - 2.366 to 2.394
     - 1.501 to 1.503
   * - latch words, template entries
     - 1,664
     - 2.159 to 2.346
     - 2.313 to 2.506
     - 1.587 to 1.612
   * - latch words, lane results
     - 288
     - 2.175 to 2.307
     - 2.333 to 2.471
     - 1.474
   * - latch words, release buffer and offset -1 amplitudes
     - 159
     - 2.140 to 2.179
     - 2.298 to 2.340
     - 1.540 to 1.687

Every sink sat 15 tree cells below the port. The earliest arrival is set by the registers on no gate, the latest by template 28's latch word.
The chain of that word shows the cause:

.. code-block:: text

   clk_core_port_buffer17210    sg13g2_buf_16  ( 1284, 1518) r=0.193
   register_tree_buffer17618    sg13g2_buf_16  (  901,  860) r=0.390
   ... four more root buffers at (901, 852 to 886)
   register_tree_buffer17623    sg13g2_buf_16  (  901,  886) r=0.904
   clkbuf_regs_0_clk_core       sg13g2_buf_16  (  890,  867) r=1.005
   clkbuf_0_clk_core_regs       sg13g2_buf_16  (  889,  875) r=1.120
   clkbuf_1_1_0_clk_core_regs   sg13g2_buf_16  ( 1078,  875) r=1.279
   clknet_1_1_0_clk_core_regs_latch_buffer17222 ( 1083,  864) r=1.460
   u_template_bank.template[28].u_gate.u_invert_17198 sg13g2_inv_1 ( 1382, 1491) f=1.605
   u_template_bank.template[28].u_gate.u_cell  sg13g2_slgcp_1 ( 1379, 1499) f=1.795
   u_template_bank.template[28].entry_clk_root_buffer17486  ( 1384, 1495) f=1.968
   u_template_bank.template[28].entry_clk_split_buffer17487 (  918, 1272) f=2.337

The port stands on the north edge beside the template bank, and the register tree's root in the middle of the core.
The latch words' inverters hung five levels up the register tree, below the six delay buffers that the balance had put at its root, so their branch ran 1.0 mm south to the root and 0.9 mm back north, and each root buffer delayed the latch words as much as the registers it was meant to hold back.
The lane and window gates sat on the builder's own macro tree behind eight delay buffers (``delaybuf_3`` to ``delaybuf_10``).
A word's own tree, from the gate's clock pin to its latches, takes 0.65 to 0.74 ns, because its 52 latches spread over about 580 by 330 um.

Placement estimates are not the cause.
The same release 1.3 database read with placement estimates after the tree stage gives 2.042 to 2.422 ns (``func``), 0.06 to 0.08 ns later than routed throughout and with the same spread.
Global-route parasitics (the guides read back into OpenROAD) read the clock 0.3 to 0.45 ns early and compress the branches (1.823 to 2.073 ns in ``aging``), so balancing on them would be worse.

Attempts
~~~~~~~~

Each attempt ran the tree and global-route stages on release 1.3's placement, or from global placement where the placement changed, and was judged by clock_branches.tcl on the tree stage's database with placement estimates at the slow corner.
The ``aging`` setup column is the flow's own figure after the tree stage's repair, which stops at a margin of 0.

.. list-table::
   :header-rows: 1

   * - attempt
     - structure
     - ``func`` earliest / latest, spread (ns)
     - ``aging`` earliest / latest, spread (ns)
     - ``aging`` setup after the tree (ns)
   * - release 1.3
     - inverters five levels up the register tree, six root buffers
     - 2.042 / 2.422, 0.380
     -
     - +0.04
   * - A
     - gate branches from the port buffer behind a group buffer each, no root buffers, one buffer per round in front of an early gate
     - 1.555 / 1.997, 0.442
     - 1.665 / 2.144, 0.480
     - +0.04
   * - C
     - as A, with delay buffers in front of each group buffer first, legalized each round
     - 1.554 / 1.806, 0.251
     - 1.665 / 1.938, 0.274
     - +0.04
   * - E
     - as C, with the SRAM capture registers moved beside their pins after global placement
     - 1.560 / 1.806, 0.246
     - 1.677 / 1.931, 0.254
     - +0.49
   * - G
     - as E, after the review: the builder's dead macro tree removed, groups in two axes, the register tree delayed to the lane gate
     - 1.595 / 1.835, 0.240
     - 1.709 / 1.972, 0.263
     - +0.49
   * - H
     - as G on the release build's own placement, with the gate balance held to its first round's latest sink
     - 1.666 / 1.952, 0.286
     - 1.793 / 2.085, 0.292
     - +0.02

In attempt A the branch balance stacked up to four buffers at each gate's clock pin, judged them there, and then legalized them: template 1's word came out at 1.934 to 1.997 ns against the 1.63 ns that its last round had read, so the latch words overshot the registers by 0.36 ns.
Attempt C puts the bulk of the delay in front of the six group buffers, 23 buffers in all, and legalizes after every round, so each round reads the buffers where they stand; 39 buffers in front of single gates remain, against 144 in A.
Two more runs of A and C with the single-gate limit ``CW_BALANCE_SKEW`` at 0.15 ns instead of 0.24 ns ran away as in release 1.2's trials (186 and 165 gate buffers, spreads of 0.594 and 0.725 ns).
Attempt E's detailed route crashed in the post-route repair (signal 11 in the router's pin access update during hold repair). Its group delay buffers shared names with other rounds' nets, so the extracted SPEF could not place their nodes (``STA-1652 ... pin gate_branch_5_buffer_delay17403:17 not found``); G names them apart and routed through.
The first release build of attempt G's hook showed the runaway in another form: on that placement the lane gate's own tree spreads by more than 0.24 ns, so it took a buffer in every round and the other gates followed it (latest 1.882 to 2.147 ns, 81 gate buffers, 0.439 ns). The build was stopped after its tree stage. H holds every round to the first round's latest sink and gives no gate a buffer that would take its latest sink more than half a buffer's delay past it.
Attempt H is the release's structure.

Attempt G was routed and finished on its own (8 threads). The flow's extraction (its 6_final.spef, which read release 1.3's spread 0.024 ns smaller than sign-off's) gives:

.. list-table::
   :header-rows: 1

   * - branch, attempt G routed
     - ``func`` (ns)
     - ``aging`` (ns)
   * - registers on no gate
     - 1.528 to 1.680
     - 1.635 to 1.793
   * - SRAM clock pins
     - 1.568 to 1.657
     - 1.677 to 1.769
   * - lane gate
     - 1.518 to 1.617
     - 1.623 to 1.726
   * - window gates
     - 1.470 to 1.573
     - 1.573 to 1.683
   * - latch words, template entries
     - 1.552 to 1.799
     - 1.665 to 1.929
   * - latch words, lane results
     - 1.493 to 1.621
     - 1.597 to 1.731
   * - latch words, release buffer and offset -1 amplitudes
     - 1.510 to 1.616
     - 1.617 to 1.736
   * - all, spread
     - 1.470 to 1.799, 0.329
     - 1.573 to 1.929, 0.356

The insertion falls by 0.5 ns against release 1.3's 2.295 / 2.453 ns read the same way, but the spread stays near the share.
Routing brings the register tree, the lane gate and the window gates 0.05 to 0.16 ns earlier than placement estimates read them, and the template words only 0.04 to 0.05 ns earlier.
The estimates take Metal4 at single width for every clock net (flow/common/set_rc.tcl), while the routed trunks run at double width, and the template words' leaf nets, each spanning a word's 52 latches over 580 by 330 um, run on the lower layers.
The routed flow's post-route repair reads ``setup 0.233 ns, hold 0.039 ns`` in ``aging``.

.. image:: ../doc/images/shank_sorter_clock_tree_1.3.png

.. image:: ../doc/images/shank_sorter_clock_tree_1.4.png

The pictures (flow/scripts/clock_picture.tcl on each build's tree-stage database) draw the register tree in cyan, the gate branches from the port to the gates in yellow and the nets below the gates in magenta. Release 1.3's fan of cyan lines from the core's middle to the template bank at the north edge is the latch words' detour; in release 1.4 the template words hang from the port buffer beside them.

The release build
~~~~~~~~~~~~~~~~~

The release build's partition, read by clock_branches.tcl with sign-off's slow extraction (the own check's totals, 1.881 / 0.283 ns and 2.016 / 0.307 ns, are the same figures):

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - tree cells from the port
     - ``func`` (ns)
     - ``aging`` (ns)
     - gate clock pin, ``func`` (ns)
   * - registers on no gate
     - 2,903
     - 11
     - 1.652 to 1.811
     - 1.768 to 1.933
     -
   * - SRAM clock pins
     - 5
     - 11
     - 1.677 to 1.794
     - 1.794 to 1.915
     -
   * - lane gate
     - 977
     - 9
     - 1.635 to 1.775
     - 1.750 to 1.895
     - 0.670
   * - window gates
     - 384
     - 9
     - 1.597 to 1.635
     - 1.710 to 1.749
     - 0.892 to 0.896
   * - latch words, template entries
     - 1,664
     - 12 to 13
     - 1.653 to 1.881
     - 1.774 to 2.016
     - 1.083 to 1.184
   * - latch words, lane results
     - 288
     - 9
     - 1.635 to 1.729
     - 1.750 to 1.847
     - 0.925
   * - latch words, release buffer and offset -1 amplitudes
     - 159
     - 9 to 13
     - 1.613 to 1.743
     - 1.728 to 1.872
     - 1.089 to 1.182

The window gates' registers set the earliest arrival and template 2's latch word the latest.
The tree stage read 1.666 to 1.952 ns (``func``) by placement estimates, and the routed partition 1.597 to 1.881 ns: routing again brought the other branches further forward than the template words.
The hook put two buffers at the register tree's root (``registers on no gate by 1.629 ns against 1.834 ns``), 31 in front of the group buffers and 24 in front of single gates, and removed 15 tree buffers of the builder's macro tree.
The spread is within the share with 0.067 ns (``func``) and 0.043 ns (``aging``) to spare, and the insertion with 0.42 and 0.28 ns.

Template SRAM read margin
-------------------------

The partition's ``aging`` setup at the slow corner fell from +0.179 ns in release 1.1 to +0.067 ns in releases 1.2 and 1.3, on the template SRAM reads.
We ran our own OpenSTA sessions on each release's sign-off database and slow SPEF, with each commit's SDC (the two are identical), and they give sign-off's slacks exactly.

.. list-table::
   :header-rows: 1

   * - component, worst path (ns)
     - release 1.1, ``tmpl0_q[58]``
     - release 1.3, ``tmpl0_q[0]``
     - effect on slack
   * - launch clock at ``u_tmpl0.u_mem/A_CLK`` (late)
     - 1.9544
     - 2.2147
     - -0.2603
   * - capture clock at the register (early)
     - 1.5724
     - 1.8602
     - +0.2878
   * - clock reconvergence pessimism credit
     - 0.1398
     - 0.2752
     - +0.1354
   * - ``A_CLK`` to ``A_DOUT``
     - 7.3028
     - 7.3002
     - +0.0026
   * - ``A_DOUT`` to D, wires and cells
     - 0.1725
     - 0.4303
     - -0.2578
   * - setup time
     - 0.3276
     - 0.3468
     - -0.0192
   * - slack
     - +0.1790
     - +0.0674
     - -0.1116

The clock is not the cause: its three terms together gain 0.163 ns, because the macro and its capture register now part four tree levels lower, and the six root buffers lie on the common path, where the pessimism credit returns their spread.
The data path loses 0.277 ns. The capture registers of 20 low template bits (8 of ``tmpl0_q``, 12 of ``tmpl1_q``) stood 320 to 470 um from their ``A_DOUT`` pins, against 65 to 240 um in release 1.1, since release 1.2's RTL moved the logic that reads them, and global placement pulled them towards it.
Each such net then carried the output buffer at the pin (``cw_outbuf``) and a repair buffer halfway (``wire16924``, 0.2315 ns), and the slower edge at D added 0.019 ns of setup time.
``tmpl0_q[58]``, which stayed beside its pin, rose from +0.179 to +0.333 ns.

The fix is the registers' place, not the clock: after global placement each of the 288 SRAM capture registers moves beside its pin, just outside the macro's halo (flow/shank_sorter/sram_capture.tcl), and the output buffers are no longer needed (``macro_output_buffers: 0 outputs of 5 macros buffered``, against 198).
In the release build's sign-off (``aging``, slow corner) the template reads keep +0.497 ns (``u_tmpl0.u_mem`` to ``tmpl0_q[48]``) and +0.491 ns (``u_tmpl1.u_mem`` to ``tmpl1_q[61]``), against +0.067 ns in release 1.3 and +0.179 ns in release 1.1; the residual SRAMs keep +0.496 and +0.448 ns and the score SRAM +1.831 ns.
The partition's worst ``aging`` path is now the enable check of the offset -1 word's gate ``u_map_read.taken_entry[2].u_minus_gate`` at +0.100 ns, a path between the clock's edges that carries the 0.424 ns duty-cycle error, and its worst path over a whole cycle is ``u_map_read.u_square_product.upper[5]`` to ``u_map_read.winner_amplitude[10]`` at +0.407 ns.
So the partition's ``aging`` setup is +0.100 ns against release 1.1's +0.179 ns, and what limits it is the duty-cycle error on that gate's enable, not the SRAM reads.

Duty-cycle error
----------------

The SoC must now hold ``clk_core`` between 45/55 and 55/45 at the block's pin (specification, Clocking, Duty cycle), so the fall may come 0.424 ns (5% of 8.474 ns) early or late against the rise.
In ``func`` and ``aging`` both levels' constraints give the two edge pairs of ``clk_core`` an uncertainty of their own, the base figure plus that error (``set_clock_uncertainty -rise_from clk_core -fall_to clk_core`` and ``-fall_from``/``-rise_to``, 0.674 ns setup and 0.474 ns hold), which OpenSTA uses in place of the clock's own 0.25 / 0.05 ns for those pairs only.
The flat timing check reads the same constraints, and now times hold at the typical corner too.

On release 1.3's sign-off databases, read as sign-off reads them, every path between the edges lost exactly the error, and a full-cycle control path nothing (worst setup at the slow corner, ns):

.. list-table::
   :header-rows: 1

   * - direction, check
     - partition, ``func`` / ``aging``, without → with
     - flat, ``func`` / ``aging``, without → with
   * - rise to fall, latch D
     - 2.158 → 1.734 / 1.944 → 1.520
     - 2.198 → 1.774 / 1.984 → 1.560
   * - rise to fall, gate enable (clock gating check of a latch word's gate)
     - 1.152 → 0.728 / 0.908 → 0.484
     - 1.192 → 0.768 / 0.948 → 0.525
   * - fall to rise, latch Q
     - 0.959 → 0.535 / 0.700 → 0.277
     - 0.905 → 0.481 / 0.642 → 0.218
   * - rise to rise, control
     - 0.669 / 0.067, unchanged
     - 0.669 / 0.067, unchanged

Hold of the gate enables and latch outputs lost 0.424 ns as well at the slow, typical and fast corners and kept over 4.0 ns; a latch's own hold is checked at its closing edge, a rise, and does not change.
No latch borrows. Forced to borrow in a scratch session, OpenSTA counts the borrow limit from the uncertain opening edge, so a borrowing latch would be charged the error at its closing edge too, which is pessimistic by 0.424 ns.
The same constraints with two waveforms instead (the fall 0.424 ns early, then late) gave the same worst slack in every class.
At the top the partitions are timed by their views, which hold only rising arcs, so no path there changes.
Sign-off's timing checks passed on release 1.3's build with the new constraints (partition: sdc 33/33, slack 63/63, clocks 24/24, constrained 26/26, exceptions 3/3; top: sdc 34/34, slack 57/57).

The gate enable check of the map read's offset -1 word, with the error (``aging``, slow, partition, release 1.3):

.. code-block:: text

   Endpoint: u_map_read.taken_entry[3].u_minus_gate.u_cell
             (rising clock gating-check end-point clocked by clk_core')
      4.237    4.237   clock clk_core' (rise edge)
      1.594    5.831   clock network delay (propagated)
     -0.674    5.157   inter-clock uncertainty
      0.211    5.368   clock reconvergence pessimism
               5.368 ^ u_map_read.taken_entry[3].u_minus_gate.u_cell/CLK (sg13g2_slgcp_1)
     -0.169    5.200   library setup time
               5.200   data required time
              -4.715   data arrival time
               0.484   slack (MET)

On the release 1.4 build the same measurement (our own sessions on sign-off's databases and extraction, whose figures equal sign-off's WNS in every session) gives, with the error (worst setup at the slow corner, ns; release 1.3 in brackets):

.. list-table::
   :header-rows: 1

   * - direction, check
     - partition, ``func`` / ``aging``
     - flat, ``func`` / ``aging``
   * - rise to fall, latch D
     - 1.706 / 1.458 (1.734 / 1.520)
     - 1.745 / 1.497 (1.774 / 1.560)
   * - rise to fall, gate enable
     - 0.389 / 0.100 (0.728 / 0.484)
     - 0.427 / 0.139 (0.768 / 0.525)
   * - fall to rise, latch Q
     - 0.683 / 0.396 (0.535 / 0.277)
     - 0.639 / 0.348 (0.481 / 0.218)
   * - rise to rise, control
     - 0.848 / 0.407 (0.669 / 0.067)
     - 0.796 / 0.201 (0.669 / 0.067)

Without the error each of the first three is 0.424 ns larger, and the control is the same; hold of the gate enables and latch outputs is again 0.424 ns smaller and stays over 3.8 ns at every corner. No latch borrows; the least latch D slack is 1.458 ns.
The gate enables lost 0.384 ns to the new tree: a gate's clock pin now hangs near the port and sees the fall 0.973 ns after the port (``aging``), while the registers that launch its enable are clocked at 1.776 ns, and the pessimism credit on the shorter common path fell from 0.211 to 0.034 ns. The latch outputs gained 0.119 ns the same way. The worst enable, the offset -1 word's, is the partition's worst path at +0.100 ns:

.. code-block:: text

   Startpoint: u_amplitude.settled_template[3]$_DFFE_PN0P_
   Endpoint: u_map_read.taken_entry[2].u_minus_gate.u_cell
             (rising clock gating-check end-point clocked by clk_core')
      0.003    1.776 ^ u_amplitude.settled_template[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      0.514    2.290 ^ u_amplitude.settled_template[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      ...
      0.002    4.300 ^ u_map_read.taken_entry[2].u_minus_gate.u_cell/GATE (sg13g2_slgcp_1)
               4.300   data arrival time
      4.237    4.237   clock clk_core' (rise edge)
      0.169    4.870 ^ u_map_read.taken_entry[2].u_minus_gate.u_invert_16959/Y (sg13g2_inv_1)
      0.001    5.210 ^ u_map_read.taken_entry[2].u_minus_gate.u_cell/CLK (sg13g2_slgcp_1)
     -0.674    4.537   inter-clock uncertainty
      0.034    4.570   clock reconvergence pessimism
               0.100   slack (MET)

The shift mode was not measured again; it keeps the 50% waveform.

Event port hold
---------------

The flat timing check failed at the fast corner on one endpoint, the top's event output ``evt_data[31]``: hold -0.018 ns in ``func`` and ``shift`` and -0.019 ns in ``aging``, against its minimum of +0.010 ns (release 1.3: +0.022 ns). ``evt_valid`` (+0.014 ns) and ``evt_data[25]`` (+0.017 ns) pass with little to spare.

.. code-block:: text

   Startpoint: u_event_output.evt_data[31]$_DFFE_PN0P_
   Endpoint: evt_data[31] (output port clocked by clk_core)
                               1.184    1.184   clock network delay (propagated)
      3    0.022    0.060    0.160    1.343 v u_event_output.evt_data[31]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      1    0.004    0.028    0.259    1.602 v hold6542/X (sg13g2_dlygate4sd3_1)
      1    0.023    0.054    0.072    1.674 v output2247/X (sg13g2_buf_1)
      1    0.045    0.110    0.332    2.007 v hold6543/X (sg13g2_dlygate4sd3_1)
                                        2.011   data arrival time
                               1.280    1.280   clock network delay (propagated)
                               0.050    1.330   clock uncertainty
                                        1.330 ^ u_shank0/u_mac_array.lane[8].u_lane.sum[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                               0.700    2.030   output external delay
                                        2.030   data required time

The port's delays follow the tree: they are referred to the ``clk_core`` sink nearest the mean arrival (specification, Event port timing). Flat, 25,520 of the 28,086 sinks are inside the partitions, so that sink is a partition register at 1.280 ns; at the top with the partitions' views it is a top register at 1.195 ns, and the path passes there with +0.066 ns, so the top's own repair saw nothing to fix.
The partitions' clocks now arrive later than the top's registers: flat in ``aging`` the top's registers span 3.034 to 3.234 ns and ``u_shank0``'s 3.197 to 3.503 ns. The top's clock hook balances a partition to the top's registers from the views' clock paths and placement estimates, and it can only delay a partition (``u_shank0 clk_core middle 2.977 ns against the top's 2.898 ns after 0 buffers``); routed, the partitions' middles came 0.13 to 0.22 ns after the top's.
The same offset leaves the flat skew at 0.444 / 0.469 ns (``func`` / ``aging``), within the 0.6 ns limit but with 0.131 ns to spare in ``aging``, against 0.137 ns in release 1.3.
A fix is to delay the top's registers to the partitions as well, by buffers at the root of the top's register tree while the partitions' middles lie later, or to repair the top's hold with the flat reference. Either changes the top's flow and needs a new build of both levels, which this job had no time for. Row ``flat-hold-event-port`` lists the miss.

Review
------

One reading of the changed clock hook, constraints and flat timing setup against the requirements and the specification looked for untimed edge pairs, errors applied in one direction, missing gate enable checks, skew figures that leave out a sink class and balances on placement estimates.
It found no serious fault in the constraints, and two in the hook, rows V6 and V7 of the design review.
It also noted, and the hook now handles: groups formed along x only, which mixed the window gates 440 um south with the lane gate; a gate walk that did not check that a gate hangs on ``CW_GATE_BRANCH_PORT`` (a gate on another clock is now left where the builder put it, and a gate under another gate stops the hook); a group loop that could end unconverged without a word; antenna diodes counted as sinks by clock_branches.tcl.
It left: the register tree's root balance is still live, and it added two buffers on the release placement to bring the registers to the lane gate; the partition's insertion budget, a ``func`` figure, is held in ``aging`` too; a capture register at a pin near the core's west edge could be placed west of the core, which this floorplan does not have.

Rows
----

- Taken out: ``clock-skew-shank-share`` (the own check, now binding, reads 1.881 / 0.283 ns and 2.016 / 0.307 ns against 2.3 / 0.35 ns), ``s2-paired-budget`` (the specification's Cycle budget takes ``long_worst_block``, 61,890 cycles, which passed in this build's long regression).
- New: ``flat-hold-event-port`` (Event port hold, above).
- Left, for later releases: ``eco-round``, ``s2-round-limit``, ``s2-reach``, ``case-lanes-16``, ``case-max-block-cycles-clear``.

Not done
--------

- The top's clock hook was not changed, so the event port's flat hold and the flat skew margin stand as measured. A fix needs a new build of both levels.
- The partition's ``aging`` setup, +0.100 ns, is short of release 1.1's +0.179 ns. Its template SRAM reads keep +0.491 ns, and what sets the figure is the offset -1 word's gate enable with the duty-cycle error.
- Release 1.3 was not rebuilt in this job; its commit and the tools are unchanged.
