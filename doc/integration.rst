Integration notes
=================

``clearwing_sorter`` is placed in the probe SoC as one hard block of 6,670.56 x 1,712.34 um.
It holds four copies of the hardened partition ``shank_sorter`` in one row, shank 0 at the west, with the top logic in a strip along the north edge.
The chip connects its three clocks and resets, the four sample lanes at the south edge, the event stream and the register port at the north edge, the test ports, and the supplies on TopMetal2.
These notes are for the chip team that places the block. Port behaviour, registers and reset rules are in the interface document (Interface), and the plan with its budgets is in the specification.

Views
-----

``make handoff`` collects the views from the routed databases of one build, named by ``SHANK_VARIANT`` and ``TOP_VARIANT``, into build/handoff.
The netlists and parasitics are the ones that sign-off wrote and judged on that layout.
The hand-off first checks that each sign-off report names the databases it collects, unchanged since the run, then reads every view back in a fresh session (reports/open_*.log).
reports/BUILD records the runs, the commits that built them and the sign-off verdicts, and reports/SHA256SUMS the files.
The present build is release 1.7 (runs/release-1.7.rst), built from a clean checkout of commit b441196 by one ``make signoff``, with ``signoff run --release`` at both levels; every collected file matched its sign-off hash (``2 of 2 files as signed off`` for the partition, ``7 of 7`` for the top).
Sign-off passes at both levels (PASS with ``--record`` and under ``signoff run --release``), and so do the project's own checks: flat timing across the hierarchy in every mode and corner, and the clock latency check, with the partition's ``clk_core`` skew at 0.275 ns in ``func`` and 0.289 ns in ``aging`` within its 0.35 ns share.

The views in this note are those of the present build:

.. begin generated build

.. list-table::
   :header-rows: 1

   * - level
     - run and commit (build variables)
     - present build
     - sign-off
   * - ``shank_sorter`` (partition)
     - ``SHANK_VARIANT``, ``SHANK_COMMIT``
     - ``base`` at b441196
     - PASS
   * - ``clearwing_sorter`` (top)
     - ``TOP_VARIANT``, ``TOP_COMMIT``
     - ``base`` at b441196
     - PASS

.. end generated build

Each level has the same set of files, under its own folder (LEVEL is ``shank_sorter`` or ``clearwing_sorter``):

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - view
     - files
     - written by
     - use and caveats
   * - GDS
     - LEVEL.gds
     - the flow's final stage (``make final-shank``, ``final-top``)
     - Mask data. The top's GDS holds the partition's cell, placed four times, and the partition's GDS holds the SRAM macros. Neither contains metal fill, and density was not checked at either level.
   * - LEF abstract
     - LEVEL.lef
     - ``make abstract-shank``, ``abstract-top``
     - Outline, signal pins, supply pins and obstructions for placement and routing. The partition's supply pins are on TopMetal1, the top's on TopMetal2 (Supply). No pin states antenna areas (Antennas at the edge).
   * - Liberty
     - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - ``make abstract-shank``, ``abstract-top``
     - Timing models at the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a session of its own. They carry no derate (Aging and insertion margins), and they list ``VDD`` and ``VSS`` as plain inputs.
   * - Verilog
     - LEVEL.v, LEVEL.pg.v
     - sign-off's export of the routed database
     - Netlists without and with supply pins, for flat timing, LVS and gate-level simulation. The top's netlist instantiates ``shank_sorter``, whose netlist is the partition's.
   * - SPEF
     - LEVEL_slow_1p08V_125C.spef, LEVEL_typ_1p20V_25C.spef, LEVEL_fast_1p32V_m40C.spef
     - sign-off's extraction
     - Parasitics at the maximum, nominal and minimum RC corners. For the top they cover its own nets, so a flat run reads the partition's SPEF once per instance (``read_spef -path u_shankK``).
   * - SDC
     - LEVEL_func.sdc, LEVEL_aging.sdc, LEVEL_shift.sdc
     - ``make handoff`` (flow/scripts/handoff_sdc.tcl)
     - The constraints of each mode as sign-off read them, with the clock tree marked as built. OpenSTA's ``write_sdc`` writes them from the project's constraints on the routed netlist with all three corners, so any tool can read them without the project's Tcl. Each port budget is tied to a named register clock pin (``-reference_pin``) whose arrival is nearest the mean at every corner. The resets have a ``set_max_delay`` bound and no input delay, which ``check_setup`` reports as three unconstrained inputs.

The following figures and views rest on a model rather than on the layout, and are estimates:

- The top's own sign-off times the partitions by their Liberty views, and its slack on paths that enter a partition is an estimate. The flat figures below read every netlist and SPEF and are not.
- The top's IR drop counts each partition by the power of its own run, not by its layout.
- No figure rests on a typical-only SRAM model, because the kit's SRAM models exist at all three corners. Note that the fast SRAM model is characterised at -55 C, against -40 C for the standard cells.

The ``clk_core`` clock tree path arcs of the top's Liberty views (1.22 to 1.29 ns at the slow corner) are about the arrival at the partitions' clock pins, not at the registers.
A chip tool that balances clocks from these arcs will place the packetizer's clock about 1.5 ns earlier than the event port registers at the slow corner. The arrival window under Clocks must be used instead.

Outline and pins
----------------

The origin is the lower left corner, and the block was built and checked in R0.
The core is 20.16, 18.90 to 6,650.40, 1,693.44 um.
The partitions sit at y = 52.92 um and at x = 20.16, 1,687.68, 3,355.20 and 5,022.72 um, each 1,627.68 x 1,530.90 um.

Every signal pin is a Metal4 rectangle 0.80 um deep at the die edge, centred on the 0.48 um track grid.
Each reaches exactly one buffer inside the block, listed as the port cell.
The tables come from the routed top database (reports/pins.tsv).

North edge, with the register port west of ``clk_core`` and the event port east of it:

.. begin generated pins-north

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - direction
     - layer
     - width (um)
     - x (um)
     - pitch (um)
     - port cell
   * - ``clk_reg``
     - input
     - Metal4
     - 0.40
     - 2982.24
     -
     - ``sg13g2_buf_16``
   * - ``scan_mode``
     - input
     - Metal4
     - 0.20
     - 2991.84
     -
     - ``sg13g2_buf_4``
   * - ``scan_en``
     - input
     - Metal4
     - 0.20
     - 2994.72
     -
     - ``sg13g2_buf_1``
   * - ``scan_in[0]`` to ``scan_in[17]``
     - input
     - Metal4
     - 0.20
     - 2997.60 to 3046.56
     - 2.88
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - ``scan_out[0]`` to ``scan_out[17]``
     - output
     - Metal4
     - 0.20
     - 3049.44 to 3098.40
     - 2.88
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - ``rst_reg_n``
     - input
     - Metal4
     - 0.20
     - 3101.28
     -
     - ``sg13g2_buf_1``
   * - ``reg_req``
     - input
     - Metal4
     - 0.20
     - 3104.16
     -
     - ``sg13g2_buf_1``
   * - ``reg_write``
     - input
     - Metal4
     - 0.20
     - 3107.04
     -
     - ``sg13g2_buf_1``
   * - ``reg_addr[0]`` to ``reg_addr[9]``
     - input
     - Metal4
     - 0.20
     - 3109.92 to 3135.84
     - 2.88
     - ``sg13g2_buf_1``
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - input
     - Metal4
     - 0.20
     - 3138.72 to 3228.00
     - 2.88
     - ``sg13g2_buf_1``
   * - ``reg_ack``
     - output
     - Metal4
     - 0.20
     - 3230.88
     -
     - ``sg13g2_buf_1``
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - output
     - Metal4
     - 0.20
     - 3233.76 to 3323.04
     - 2.88
     - ``sg13g2_buf_1``
   * - ``clk_core``
     - input
     - Metal4
     - 0.40
     - 3335.52
     -
     - ``sg13g2_buf_16``
   * - ``rst_core_n``
     - input
     - Metal4
     - 0.20
     - 3345.12
     -
     - ``sg13g2_buf_1``
   * - ``evt_valid``
     - output
     - Metal4
     - 0.20
     - 3348.00
     -
     - ``sg13g2_dlygate4sd3_1``
   * - ``evt_ready``
     - input
     - Metal4
     - 0.20
     - 3350.88
     -
     - ``sg13g2_dlygate4sd3_1``
   * - ``evt_data[0]`` to ``evt_data[31]``
     - output
     - Metal4
     - 0.20
     - 3353.76 to 3443.04
     - 2.88
     - ``sg13g2_dlygate4sd3_1``

.. end generated pins-north

South edge, with each lane under the sample pins of its partition:

.. begin generated pins-south

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - direction
     - layer
     - width (um)
     - x (um)
     - pitch (um)
     - port cell
   * - ``smp_data[0]`` to ``smp_data[9]``
     - input
     - Metal4
     - 0.20
     - 1202.88 to 1228.80
     - 2.88
     - ``sg13g2_buf_1``
   * - ``smp_valid[0]``
     - input
     - Metal4
     - 0.20
     - 1250.88
     -
     - ``sg13g2_buf_1``
   * - ``smp_frame[0]``
     - input
     - Metal4
     - 0.20
     - 1253.76
     -
     - ``sg13g2_buf_1``
   * - ``smp_data[10]`` to ``smp_data[19]``
     - input
     - Metal4
     - 0.20
     - 2870.40 to 2896.32
     - 2.88
     - ``sg13g2_buf_1``
   * - ``smp_valid[1]``
     - input
     - Metal4
     - 0.20
     - 2918.40
     -
     - ``sg13g2_buf_1``
   * - ``smp_frame[1]``
     - input
     - Metal4
     - 0.20
     - 2921.28
     -
     - ``sg13g2_buf_1``
   * - ``clk_smp``
     - input
     - Metal4
     - 0.40
     - 3335.52
     -
     - ``sg13g2_buf_16``
   * - ``rst_smp_n``
     - input
     - Metal4
     - 0.20
     - 3345.12
     -
     - ``sg13g2_buf_4``
   * - ``smp_data[20]`` to ``smp_data[29]``
     - input
     - Metal4
     - 0.20
     - 4537.92 to 4563.84
     - 2.88
     - ``sg13g2_buf_1``
   * - ``smp_valid[2]``
     - input
     - Metal4
     - 0.20
     - 4585.92
     -
     - ``sg13g2_buf_1``
   * - ``smp_frame[2]``
     - input
     - Metal4
     - 0.20
     - 4588.80
     -
     - ``sg13g2_buf_1``
   * - ``smp_data[30]`` to ``smp_data[39]``
     - input
     - Metal4
     - 0.20
     - 6205.44 to 6231.36
     - 2.88
     - ``sg13g2_buf_1``
   * - ``smp_valid[3]``
     - input
     - Metal4
     - 0.20
     - 6253.44
     -
     - ``sg13g2_buf_1``
   * - ``smp_frame[3]``
     - input
     - Metal4
     - 0.20
     - 6256.32
     -
     - ``sg13g2_buf_1``

.. end generated pins-south

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAM array supply is joined to ``VDD`` inside the partitions.
The top's grid is the set of horizontal TopMetal2 straps below, which run the full width of the block and are its supply pins.
They land on the partitions' TopMetal1 pins where they cross them.
The LEF also lists short shapes at the outline: the ends of the TopMetal2 straps at the east and west edges, and the ends of the top's TopMetal1 straps in the north and south strips at the north and south edges.

.. begin generated supply

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - shapes
     - strap width (um)
     - lower edges y (um)
     - pitch (um)
     - short shapes at the outline
   * - ``VDD``
     - TopMetal2
     - 34 horizontal straps, 33 of them edge to edge
     - 4.00
     - 40.00 to 1664.90
     - 50.40
     - 66
   * - ``VDD``
     - TopMetal1
     - pin shapes at the outline only
     -
     -
     -
     - 182
   * - ``VSS``
     - TopMetal2
     - 34 horizontal straps, 34 of them edge to edge
     - 4.00
     - 26.90 to 1690.10
     - 50.40
     - 68
   * - ``VSS``
     - TopMetal1
     - pin shapes at the outline only
     -
     -
     -
     - 178

.. end generated supply

The specification's IR-drop limit is 2% per rail (24 mV), shared between the levels because their drops add: 1.2% inside a partition and 0.8% at the top.
Sign-off feeds each net over all of its pin shapes as an ideal supply, so the figures under Aging and insertion margins hold only if the chip holds every TopMetal2 strap at the supply along its length.
TopMetal2 is the kit's highest layer and the abstract blocks it over the whole outline, so the chip can reach the straps only at their ends, and the top's TopMetal1 straps at the north and south edges.
A strap of 6,670.56 x 4.00 um has 24.2 ohm at 0.0145 ohm per square. Fed from both ends only, at the top's 192.0 mW (release 1.7's record run, four partitions included) spread evenly over the 34 straps of a net and along them, about 4.7 mA a strap, it adds about 14 mV, or 1.2% of the supply, more than the top's 0.8% share (estimate, hand arithmetic).
The chip should therefore feed both the strap ends and the TopMetal1 ends, and its own IR analysis must include the block's grid.

Clocks
------

``clk_core``, ``clk_smp`` and ``clk_reg`` are asynchronous to each other. Each enters at one pin and has its own tree inside the block.

- ``clk_core`` (118 MHz, 8.474 ns) enters at the north centre. A port buffer and a chain of delay buffers lead to the top's registers, balanced against the partitions' middle arrival, and taps along the north strip feed each partition's clock pin.
- ``clk_smp`` (7.68 MHz) enters at the south centre and runs along the south strip to each partition's south pin.
- ``clk_reg`` (12.5 MHz) stays in the north strip, west of ``clk_core``.
- In ``shift`` every clock runs at 25 MHz (40 ns).

The SoC must deliver ``clk_core`` at the block's pin with a duty cycle between 45/55 and 55/45 (high time 3.81 to 4.66 ns), because the latch words' paths between the two edges are timed at that error (specification, Clocking, Duty cycle).
Any distortion of the fall against the rise in the block's own tree is already in the block's timing and does not count against this figure.

The packetizer shares the ``clk_core`` root and takes the events synchronously, so its registers must see the edge within 0.6 ns of the block's event port registers.
The table gives the arrival at those registers from the edge at the ``clk_core`` pin, with the constraints' ``sg13g2_buf_2`` driving the pin, in each mode and corner.
Earliest is the early (minimum) arrival, latest the late (maximum) one, and mean the average over all of the top's ``clk_core`` registers of the midpoint between the two, from which the port budgets count.
The last column is the window of 0.6 ns either side of the mean in which the packetizer's registers must be clocked, counted from the same edge at the block's pin.

.. begin generated event-window

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - event port registers
     - earliest (ns)
     - latest (ns)
     - mean (ns)
     - packetizer (ns)
   * - ``func``
     - slow
     - 33
     - 2.582
     - 2.959
     - 2.758
     - 2.16 to 3.36
   * - ``func``
     - typical
     - 33
     - 1.672
     - 1.915
     - 1.783
     - 1.18 to 2.38
   * - ``func``
     - fast
     - 33
     - 1.183
     - 1.354
     - 1.258
     - 0.66 to 1.86
   * - ``aging``
     - slow
     - 33
     - 2.582
     - 3.175
     - 2.863
     - 2.26 to 3.46
   * - ``aging``
     - typical
     - 33
     - 1.672
     - 2.049
     - 1.848
     - 1.25 to 2.45
   * - ``aging``
     - fast
     - 33
     - 1.183
     - 1.445
     - 1.303
     - 0.70 to 1.90
   * - ``shift``
     - slow
     - 33
     - 2.582
     - 2.959
     - 2.758
     - 2.16 to 3.36
   * - ``shift``
     - typical
     - 33
     - 1.672
     - 1.915
     - 1.783
     - 1.18 to 2.38
   * - ``shift``
     - fast
     - 33
     - 1.183
     - 1.354
     - 1.258
     - 0.66 to 1.86

Run ``base``, from the hand-off's reports.

.. end generated event-window

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers (the table above for ``clk_core``), as the SDC states through its reference pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
     - in ``shift`` (ns)
   * - ``smp_data``, ``smp_valid``, ``smp_frame``
     - ``clk_smp``
     - 65 / 65
     -
     - 20 / 20
   * - ``evt_ready``
     - ``clk_core``
     - 3.8 / -0.48
     -
     - 18 / -0.48
   * - ``evt_valid``, ``evt_data``
     - ``clk_core``
     -
     - 3.8 / -0.70
     - 18 / -0.70
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 32 / 32
     -
     - 16 / 16
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 32 / 32
     - 16 / 16
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - a quarter period / 0
     - a quarter period / 0
     - 10 / 0

For the packetizer this means:


- ``evt_valid`` and ``evt_data`` are stable from 0.70 ns after the mean arrival until 3.8 ns before the next one. That leaves the packetizer 3.8 ns for its wire, its setup and its clock offset, and covers a packetizer register clocked 0.6 ns after ours with a hold time of 0.10 ns.
- ``evt_ready`` must arrive by 3.8 ns after the mean arrival, and may change from 0.48 ns before it. That covers a packetizer register clocked 0.6 ns before ours with a clock to output of 0.12 ns.

The derivation of the minimums is in the specification (Event port timing).
The table gives the worst setup and hold slack of each interface in each mode and corner, under these minimums. The top's hold repair added the delay that they need on the event port registers.

.. begin generated port-slack

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - events output, setup / hold (ns)
     - events input, setup / hold (ns)
     - samples input, setup / hold (ns)
     - registers input, setup / hold (ns)
     - registers output, setup / hold (ns)
   * - ``func``
     - slow
     - +1.450 / +1.496
     - +1.611 / +1.323
     - +62.516 / +65.431
     - +45.644 / +32.381
     - +46.825 / +32.471
   * - ``func``
     - typical
     - +2.580 / +0.673
     - +2.697 / +0.597
     - +63.422 / +65.223
     - +46.496 / +32.208
     - +47.194 / +32.274
   * - ``func``
     - fast
     - +3.212 / +0.198
     - +3.262 / +0.222
     - +63.951 / +65.116
     - +46.957 / +32.119
     - +47.401 / +32.164
   * - ``aging``
     - slow
     - +1.213 / +1.496
     - +1.221 / +1.107
     - +62.378 / +65.338
     - +45.472 / +32.337
     - +46.751 / +32.471
   * - ``aging``
     - typical
     - +2.433 / +0.673
     - +2.456 / +0.463
     - +63.336 / +65.166
     - +46.394 / +32.181
     - +47.150 / +32.274
   * - ``aging``
     - fast
     - +3.116 / +0.198
     - +3.099 / +0.132
     - +63.893 / +65.077
     - +46.891 / +32.102
     - +47.374 / +32.164
   * - ``shift``
     - slow
     - +18.776 / +1.496
     - +18.937 / +1.323
     - +17.308 / +20.431
     - +21.644 / +16.381
     - +22.825 / +16.471
   * - ``shift``
     - typical
     - +19.906 / +0.673
     - +20.023 / +0.597
     - +18.214 / +20.223
     - +22.496 / +16.208
     - +23.194 / +16.274
   * - ``shift``
     - fast
     - +20.538 / +0.198
     - +20.588 / +0.222
     - +18.743 / +20.116
     - +22.957 / +16.119
     - +23.401 / +16.164

Run ``base``, the present SDC, from the hand-off's reports.

.. end generated port-slack

The samples are timed as changing 65 ns after the ``clk_smp`` edge at the block's registers, about half the period, and the register port's inputs and outputs 32 ns after the ``clk_reg`` edge.
The setup and hold slacks above are how far each interface may move from those times.

Resets
------

The three resets are asserted low and asynchronously, and released through two-stage synchronizers inside the block.
Their minimum lengths, what each one clears and what it leaves are given in the interface (Resets). The clocks must run during a reset for it to reach every stage.

- At power-up the chip must hold all three resets until all three clocks run, then for at least those lengths. They may then be released in any order.
- ``rst_smp_n`` sets the sample numbering: slot 0 starts at the fourth rising edge of ``clk_smp`` that sees it released (interface, Sample stream). The front end must start its frames from that edge, with channel 0 of frame 0 in slot 0.
- The host may raise its first request once ``rst_reg_n`` is released. A request raised while the core is still in reset waits, with ``reg_ack`` low, until the core leaves reset.
- No reset clears the SRAMs, so the templates survive every reset. ``rst_core_n`` returns the configuration registers to their reset values, with every template's parameters at zero, so that nothing is sorted until the host writes them again.

Scan
----

The block has 18 chains, each within one clock, so no lock-up latches are needed.
``scan_mode`` high holds every asynchronous reset released and bypasses the reset synchronizers, and ``scan_en`` high selects shift. Both are held low in functional operation.
Shift runs every clock at 25 MHz, and the tester drives and strobes each chain a quarter of a period from the edge.
Every chain was flushed in the project's own simulation on the final netlists of the run of record (``base`` at both levels).

.. begin generated scan

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - clock
     - registers of
     - length (registers)
     - run
   * - 0, 4, 8, 12
     - ``clk_core``
     - chain 0 of each partition
     - 1423
     - ``base``
   * - 1, 5, 9, 13
     - ``clk_core``
     - chain 1 of each partition
     - 1423
     - ``base``
   * - 2, 6, 10, 14
     - ``clk_core``
     - chain 2 of each partition
     - 1422
     - ``base``
   * - 3, 7, 11, 15
     - ``clk_smp``
     - chain 3 of each partition
     - 184
     - ``base``
   * - 16
     - ``clk_core``
     - top
     - 2565
     - ``base``
   * - 17
     - ``clk_reg``
     - top
     - 82
     - ``base``

.. end generated scan

Keep-outs and routing blockages
-------------------------------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole outline. The chip places no cell and routes no wire over the block.
The signal pins are reached from outside the outline on Metal4, the supply on TopMetal2 at the east and west edges and on TopMetal1 at the north and south edges.
The block needs no halo of its own. Its DRC ran on the block alone (the top on the kit's main rules, the partition with the extra rules as well), and spacing to the chip's shapes at the outline is left to the chip's DRC.

Antennas at the edge
--------------------

Sign-off's antenna check passes on every net of both levels. At the partition edges the top's flow places a diode beside each partition input and beside each gate that a partition output drives (536 in the run of record), because the partition's abstract states no antenna values.
The block's own abstract states none either, and a chip antenna check cannot see the gates behind the block's input pins.
Every port reaches one buffer pin and no diode:

.. begin generated antenna

.. list-table::
   :header-rows: 1

   * - ports
     - cell pin
     - count
     - antenna area on Metal1 (um2)
     - farthest from its pin (um)
     - diodes
   * - input
     - ``sg13g2_buf_1/A``
     - 99
     - gate 0.1807
     - 270
     - 0
   * - input
     - ``sg13g2_buf_16/A``
     - 3
     - gate 1.4508
     - 38
     - 0
   * - input
     - ``sg13g2_buf_4/A``
     - 11
     - gate 0.3146
     - 146
     - 0
   * - input
     - ``sg13g2_buf_8/A``
     - 5
     - gate 0.7254
     - 585
     - 0
   * - input
     - ``sg13g2_dlygate4sd3_1/A``
     - 1
     - gate 0.1092
     - 43
     - 0
   * - output
     - ``sg13g2_buf_1/X``
     - 45
     - diffusion 0.7086
     - 310
     - 0
   * - output
     - ``sg13g2_buf_4/X``
     - 5
     - diffusion 1.4136
     - 1322
     - 0
   * - output
     - ``sg13g2_buf_8/X``
     - 1
     - diffusion 2.8272
     - 2532
     - 0
   * - output
     - ``sg13g2_dlygate4sd3_1/X``
     - 33
     - diffusion 0.6772
     - 95
     - 0

.. end generated antenna

The chip must check its wire to each input pin against the gate area of that buffer, together with the block's own wire from the pin to the buffer, or place a diode beside each input pin outside the outline.
The outputs are driven by the buffers listed, whose diffusion protects the chip's wire.

Aging and insertion margins
---------------------------

The tables are written by doc/integration_tables.py from the sign-off reports (build/signoff/LEVEL/report.json), the project's own checks and the hand-off's reports, and each row names its run.
A new build refills them with ``python3 doc/integration_tables.py`` and the folders of its own checks.
Timing is with extracted parasitics, 5% OCV, and in ``aging`` the further 8% late cell derate.

The Liberty views carry neither the 5% OCV nor the aging derate, because OpenSTA's view writer leaves the session's derates out.
We ship no separate end-of-life view, since one written in ``aging`` is the slow view under another name.
The chip's own derates apply to the block's instance as to any cell. In its end-of-life mode the chip sets ``set_timing_derate -late -cell_delay 1.134``, as the block's own ``aging`` mode does.
That derates the block's clock-to-output arcs but not its setup and hold arcs, which makes a check of the block's inputs through the view alone slightly optimistic in ``aging``. The block met its port budgets in ``aging`` on its own, and the chip is covered where it meets those budgets.

Setup at the slow corner, and the part that aging takes:

.. begin generated margins-setup

.. list-table::
   :header-rows: 1

   * - level
     - ``func`` (ns)
     - ``aging`` (ns)
     - taken by aging (ns)
     - run
   * - partition, sign-off
     - +0.645
     - +0.348
     - 0.298
     - ``base``
   * - top, sign-off, partitions by their views (estimate)
     - +0.812
     - +0.168
     - 0.644
     - ``base``
   * - top, flat across the hierarchy (own check)
     - +0.600
     - +0.168
     - 0.432
     - ``base on base``

.. end generated margins-setup

Hold at every corner:

.. begin generated margins-hold

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - run
   * - partition, sign-off
     - ``func``
     - +0.251
     - +0.123
     - +0.051
     - ``base``
   * - partition, sign-off
     - ``aging``
     - +0.229
     - +0.089
     - +0.028
     - ``base``
   * - partition, sign-off
     - ``shift``
     - +0.251
     - +0.123
     - +0.051
     - ``base``
   * - top, sign-off, partitions by their views (estimate)
     - ``func``
     - +0.260
     - +0.144
     - +0.072
     - ``base``
   * - top, sign-off, partitions by their views (estimate)
     - ``aging``
     - +0.217
     - +0.118
     - +0.053
     - ``base``
   * - top, sign-off, partitions by their views (estimate)
     - ``shift``
     - +0.260
     - +0.144
     - +0.072
     - ``base``
   * - top, flat (own check)
     - ``func``
     - +0.251
     - +0.123
     - +0.051
     - ``base on base``
   * - top, flat (own check)
     - ``aging``
     - +0.217
     - +0.089
     - +0.028
     - ``base on base``
   * - top, flat (own check)
     - ``shift``
     - +0.251
     - +0.123
     - +0.051
     - ``base on base``

.. end generated margins-hold

The partition's hold margin at the fast corner in ``aging`` is 0.028 ns, at a residual SRAM's mask input. Flat at the top the worst hold is the same 0.028 ns inside each partition, and no event output port is among the ten worst hold endpoints of any fast session (in ``aging`` the tenth keeps +0.054 ns), so every session passes the flat check's +0.010 ns floor (run record Release 1.7).

``clk_core`` insertion to every sink and skew at the slow corner, flat through the partitions, against the specification's 5.1 ns cap and 0.6 ns skew, and inside one partition against its 2.3 ns budget and 0.35 ns share:

.. begin generated margins-clock

.. list-table::
   :header-rows: 1

   * - mode
     - sinks
     - earliest (ns)
     - latest (ns)
     - insertion margin (ns)
     - skew (ns)
     - skew margin (ns)
     - run
   * - ``func``
     - every sink, flat from the block's pin
     - 2.808
     - 3.248
     - 1.852 to the 5.1 cap
     - 0.440
     - 0.160 to the 0.6 limit
     - ``base`` on ``base``
   * - ``aging``
     - every sink, flat from the block's pin
     - 3.014
     - 3.468
     - 1.632 to the 5.1 cap
     - 0.453
     - 0.147 to the 0.6 limit
     - ``base`` on ``base``
   * - ``func``
     - a partition's sinks, from the partition's pin
     - 1.566
     - 1.840
     - 0.460 to the 2.3 budget
     - 0.275
     - 0.075 to the 0.35 share
     - ``base``
   * - ``aging``
     - a partition's sinks, from the partition's pin
     - 1.674
     - 1.963
     - 0.337 to the 2.3 budget
     - 0.289
     - 0.061 to the 0.35 share
     - ``base``

.. end generated margins-clock

Both levels' figures include about 0.05 ns for the ``sg13g2_buf_2`` that the constraints put at each level's ``clk_core`` pin.
The partition's skew, 0.275 ns in ``func`` and 0.289 ns in ``aging``, is within its 0.35 ns share and its insertion within its 2.3 ns budget. Flat, the insertion keeps 1.63 ns to the 5.1 ns cap in ``aging`` and the skew 0.160 ns to the 0.6 ns limit in ``func`` (0.147 ns in ``aging``), because the partitions' clocks arrive after the top's registers.

Clock transition at every pin of the clock trees, worst over the three modes, against the 0.5 ns limit:

.. begin generated margins-slew

.. list-table::
   :header-rows: 1

   * - level
     - slow (ns, margin)
     - typical (ns, margin)
     - fast (ns, margin)
     - run
   * - partition
     - 0.277 (0.223)
     - 0.245 (0.255)
     - 0.226 (0.274)
     - ``base``
   * - top, flat
     - 0.277 (0.223)
     - 0.245 (0.255)
     - 0.226 (0.274)
     - ``base on base``

.. end generated margins-slew

Static IR drop against each level's share of the 2% per rail:

.. begin generated margins-ir

.. list-table::
   :header-rows: 1

   * - level
     - net
     - drop (%)
     - drop (mV)
     - share (%)
     - margin (%)
     - run
   * - partition
     - ``VDD``
     - 0.099
     - 1.19
     - 1.2
     - 1.101
     - ``base``
   * - partition
     - ``VSS``
     - 0.180
     - 2.17
     - 1.2
     - 1.019
     - ``base``
   * - top (estimate)
     - ``VDD``
     - 0.112
     - 1.35
     - 0.8
     - 0.688
     - ``base``
   * - top (estimate)
     - ``VSS``
     - 0.096
     - 1.15
     - 0.8
     - 0.704
     - ``base``

.. end generated margins-ir
