Interface
=========

clearwing-sorter takes four shanks of 10-bit samples on ``clk_smp``, sorts them by template subtraction on ``clk_core`` and sends one 32-bit event per sorted spike.
Templates, thresholds and status are reached through a request and acknowledge register port on ``clk_reg``.
The three clocks are asynchronous to each other.
Everything below is what the testbench and the reference model may rely on.

Top ports
---------

``clearwing_sorter`` has these ports. Delays are counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 118 MHz (8.474 ns), duty cycle 45/55 to 55/45 at the pin
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, asserted low
   * - ``evt_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - event word valid
   * - ``evt_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - the packetizer takes the word on a rising edge with ``evt_valid`` high
   * - ``evt_data``
     - out
     - 32
     - ``clk_core``
     - north
     - event word
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register clock, 12.5 MHz (80 ns)
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register port reset, asserted low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - north
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - north
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``clk_smp``
     - in
     - 1
     -
     - south
     - sample clock, 7.68 MHz (130.208 ns)
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - south
     - sample reset, asserted low
   * - ``smp_data``
     - in
     - 40
     - ``clk_smp``
     - south
     - lane k in bits 10k+9 to 10k, two's complement
   * - ``smp_valid``
     - in
     - 4
     - ``clk_smp``
     - south
     - bit k: lane k carries a sample in this clock
   * - ``smp_frame``
     - in
     - 4
     - ``clk_smp``
     - south
     - bit k: the sample on lane k is channel 0 of a frame
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode: resets held released, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 18
     - shift
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 18
     - shift
     - north
     - chain outputs

Chains 0 to 15 belong to the partitions, chain 4k+j being chain j of shank k.
Chain 16 holds the top's ``clk_core`` registers and chain 17 its ``clk_reg`` registers.
In every partition chains 0 to 2 are on ``clk_core`` and chain 3 on ``clk_smp``.
The reset synchronizers' first stages are on no chain.

Partition ports
---------------

``shank_sorter`` is placed four times, as ``u_shank0`` to ``u_shank3``, shank 0 at the west.
Its resets arrive already synchronized, released on the same clock edge in every partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - north
     - core reset, released synchronously
   * - ``cfg_req``
     - in
     - 1
     - ``clk_core``
     - north
     - configuration request, held until ``cfg_ack``
   * - ``cfg_write``
     - in
     - 1
     - ``clk_core``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 7
     - ``clk_core``
     - north
     - register offset within the shank's region
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_core``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_core``
     - north
     - one-cycle acknowledge; the request is complete
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_core``
     - north
     - read data, valid with ``cfg_ack``
   * - ``evt_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - partition event valid
   * - ``evt_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - the top takes the entry
   * - ``evt_data``
     - out
     - 32
     - ``clk_core``
     - north
     - partition event entry
   * - ``clk_smp``
     - in
     - 1
     -
     - south
     - sample clock
   * - ``rst_smp_n``
     - in
     - 1
     - ``clk_smp``
     - south
     - sample reset, released synchronously. Cycle 0 of the sample stream is the first rising edge of ``clk_smp`` that sees it high.
   * - ``smp_data``
     - in
     - 10
     - ``clk_smp``
     - south
     - sample
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - south
     - sample valid
   * - ``smp_frame``
     - in
     - 1
     - ``clk_smp``
     - south
     - frame mark
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - shift
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - shift
     - north
     - chain outputs

A ``cfg_req`` is held, with its write flag, address and data, until the cycle after ``cfg_ack``.
The top starts at most one request at a time, and drops ``cfg_req`` in the cycle after the acknowledge.
Template window accesses wait for a free cycle of the template store, so ``cfg_ack`` can come many cycles after the request.
Every other access is acknowledged within four cycles.

Sample stream
-------------

The front end runs from ``clk_smp`` and ``rst_smp_n``.
The sorter leaves sample reset three rising edges of ``clk_smp`` after ``rst_smp_n`` is released (two synchronizer stages and the release stage).
Clock cycle i, counted from 0 at the fourth rising edge that sees ``rst_smp_n`` high, belongs to sample slot i/4 (integer division).
Slot s carries channel s mod 64 of frame s/64, so a frame is 64 slots or 256 clocks, 33.33 us, and a block is 16 frames.
The front end drives ``smp_valid`` high for one clock within the slot, with the sample on ``smp_data``, and raises ``smp_frame`` with it in the slot of channel 0.
If several clocks of one slot carry ``smp_valid``, the last one is taken.
A slot without ``smp_valid`` is a missing sample: it is stored as zero and counted. It is never a slip.
A frame mark in a slot of any channel other than 0, or a channel-0 sample without a mark, is counted as a slip.
The sample is still placed by its slot, so a slip never moves data.
The four lanes share the slot count, so every partition numbers the same frames and blocks.

The sample is a 10-bit two's complement code.
It is stored as the 16-bit residual r = 16 x sample (four fraction bits).

Block numbers are the frame count divided by 16, modulo 4096.
The timestamp of an event is the index of the spike's first sample, frame count modulo 65536, which is {block, offset}.

Event word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:16
     - timestamp
     - first sample of the spike, frames since ``rst_smp_n`` was released, modulo 65536
   * - 15:14
     - shank
     - 0 to 3
   * - 13:9
     - template
     - 0 to 31
   * - 8:0
     - amplitude
     - bits 14 to 6 of the fitted amplitude a (a is positive)

Events leave in order of timestamp, and events with one timestamp in order of shank, then as each partition ordered them (template, then order of detection).
The one exception is an early event, a spike at offset 15 of block B-1 that block B decided at offset -1 (specification, Selection). It leaves with block B, after every event of its timestamp that block B-1 gave on any shank.
The packetizer may hold ``evt_ready`` low.
A stall of up to 58,000 cycles loses nothing and keeps every event within five block periods of its spike. Events other than early ones keep the limit up to 62,000 cycles.
A longer stall first fills the top's queues, then the partitions' queues, and then the schedulers wait. A scheduler that waits past its block deadline closes the block early, which is counted.

The event ports are timed on ``clk_core`` from its mean arrival at the block's registers: 3.8 ns maximum input and output delay, and minimums of -0.70 ns on ``evt_valid`` and ``evt_data`` and -0.48 ns on ``evt_ready``, which allow the packetizer's clock 0.6 ns either side of ours (specification, Event port timing).

Partition event entry
---------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - early
     - 1: the spike starts at offset 15 of the block before, the offset field holds 15 and the timestamp is 16 x block - 1; 0 in a done marker
   * - 30
     - done
     - 1: the block-done marker, which follows every event of its block
   * - 29:18
     - block
     - block number
   * - 17:14
     - offset
     - first sample of the spike within the block; 0 in a done marker
   * - 13:9
     - template
     - 0 in a done marker
   * - 8:0
     - amplitude
     - event: a[14:6]; done marker: bit 0 set if the block had a missing sample, bit 1 set if the block ended at its deadline

Register port
-------------

The port is four-phase.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it sees ``reg_ack``.
It then drops ``reg_req``, and ``reg_ack`` falls afterwards.
A new request may start once ``reg_ack`` is low.
The request is carried to ``clk_core`` through a two-stage synchronizer and the data are taken while it is held. The acknowledge comes back the same way.
A read returns its data in ``reg_rdata`` while ``reg_ack`` is high.

Each transfer executes once or not at all.
The register side decides each case on its own rising edges of ``clk_reg``.
It sees the core's reset state through a two-stage synchronizer, two or three rising edges of ``clk_reg`` after ``rst_core_n`` falls or rises:

- A request counts as forwarded from the first rising edge of ``clk_reg`` at which the register side takes it with the core out of reset. It counts as acknowledged from the rising edge of ``clk_reg`` that raises ``reg_ack``.
- While the core is in reset, no request is forwarded. A request raised then is forwarded once the core has left reset.
- A forwarded request completes as without a reset if the register side has taken the core's acknowledge into its synchronizer at a rising edge of ``clk_reg`` before ``rst_core_n`` falls. ``reg_ack`` then rises on its usual edge, while the core is in reset, and a read returns the value read. A reset at that edge may give either outcome.
- Otherwise a core reset withdraws a forwarded request that is not yet acknowledged. After the core has left reset, the register side acknowledges the request without executing it again. A write may then have executed once or not at all, and a read returns zero. This also holds for a request taken in the edges before the register side sees the reset.
- Once raised, ``reg_ack`` stays high until ``reg_req`` falls, also through a core reset, and ``reg_rdata`` holds the data it was raised with.
- A register-side reset drops the request line at once. The core sees it fall two or three rising edges of ``clk_core`` later, so an access that it starts in those edges executes once and is never acknowledged. After that nothing executes until the register side is out of reset.

Addresses are in 32-bit words.
Addresses 0x000 to 0x07F are the top's registers, 0x080 + 0x80 k to 0x0FF + 0x80 k belong to shank k (k = 0 to 3), and 0x280 to 0x3FF are reserved.
Reserved and undefined addresses read zero and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - R
     - 0xC1EA5047
     - design identifier
   * - 0x001
     - ``SHANK_ENABLE``
     - RW
     - 0xF
     - bit k: the merge waits for shank k. A change takes effect at the next block that the merge closes, and a newly disabled shank's queue is flushed then. Entries of the blocks that shank k was left out of are discarded without counting, also after it is enabled again.
   * - 0x002
     - ``LANE_LOST``
     - RW1C
     - 0
     - bit k: the merge skipped shank k for a block after the timeout
   * - 0x003
     - ``MISSING``
     - RW1C
     - 0
     - bit k: shank k closed a block with a missing sample
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 58000
     - block-close timeout in core cycles, 20 bits
   * - 0x005
     - ``MERGE_BLOCK``
     - R
     - 0
     - bit 12: a block is open; bits 11:0: the block the merge is sending
   * - 0x008 + k
     - ``DROPPED``\ k
     - R, write clears
     - 0
     - events of shank k dropped because they came after their block was closed, for a block that shank k was taken for, 16 bits, saturating

Shank registers
~~~~~~~~~~~~~~~

Offsets are within the shank's region (``cfg_addr``).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - RW
     - 1
     - bit 0: sorting enabled. With it clear, no block is scanned and no done marker is sent, and the ring keeps filling. A block whose scan has started is finished, with its events and done marker.
   * - 0x01
     - ``THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - a candidate wins only with a score above this value. A score of 2^32 or more is always above it. Each block's scan start latches the value for the whole block, so a write takes effect at the next scan start. A write executed in the cycle of a scan start reaches that block or the next, in no fixed order.
   * - 0x02
     - ``TMPL_ADDR``
     - RW
     - 0
     - template store address in 32-bit units, 11 bits
   * - 0x03
     - ``TMPL_DATA``
     - RW
     - 
     - window into the template store at ``TMPL_ADDR``; every access adds one to ``TMPL_ADDR``, modulo 2048
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0: the ring writer is running; bit 1: scanning has started since the last reset; bits 12:8: ``LANES``
   * - 0x08
     - ``BLOCKS``
     - R, write clears
     - 0
     - blocks closed, 16 bits, saturating
   * - 0x09
     - ``EVENTS``
     - R, write clears
     - 0
     - events queued, 16 bits, saturating
   * - 0x0A
     - ``DEADLINE_EXITS``
     - R, write clears
     - 0
     - blocks closed at their deadline, 16 bits, saturating
   * - 0x0B
     - ``LIMIT_EXITS``
     - R, write clears
     - 0
     - blocks closed on the round limit with a score still above threshold, 16 bits, saturating
   * - 0x0C
     - ``WIDE_RESCANS``
     - R, write clears
     - 0
     - rounds whose rescan set held more than 16 templates, 16 bits, saturating
   * - 0x0D
     - ``QUEUE_WAITS``
     - R, write clears
     - 0
     - blocks whose scan waited for a free event-queue buffer, 16 bits, saturating
   * - 0x0E
     - ``SLIPS``
     - R, write clears
     - 0
     - frame marks out of place, 16 bits, saturating
   * - 0x0F
     - ``MISSING_SAMPLES``
     - R, write clears
     - 0
     - slots without a sample, 16 bits, saturating
   * - 0x10
     - ``MAX_BLOCK_CYCLES``
     - R, write clears
     - 0
     - most core cycles from a block's scan start to its done marker, 16 bits, saturating
   * - 0x40 + t
     - ``TMPL_ENERGY``\ t
     - RW
     - 0
     - template t: bits 23:0 energy E (sum of squared weights); bits 29:24 shift
   * - 0x60 + t
     - ``TMPL_SCALE``\ t
     - RW
     - 0
     - template t: bits 15:0 reciprocal energy R; bits 21:16 first channel (0 to 56)

A counter that increments in the cycle of a clearing write is cleared.
A sticky bit that is set in the cycle of its clearing write stays set.
A ``TMPL_ENERGY`` or ``TMPL_SCALE`` write waits for a free cycle of the parameter store, so a map read that takes the same template's parameters meanwhile uses the old or the new value, never a mix, and the other half of the entry is kept.
Unused bits read zero.

Template store
~~~~~~~~~~~~~~

Template t has 8 channels (first channel to first channel + 7) by 32 samples of 8-bit two's complement weights.
``TMPL_ADDR`` holds {t[4:0], channel slot[2:0], quarter[1:0], half}.
The 32-bit unit at that address holds the weights of samples 8 x quarter + 4 x half to 8 x quarter + 4 x half + 3, the earliest in bits 7:0.
The store is shared with the scheduler. A window access waits for a free store cycle, and a scheduler that reads a template while it is written sees the old or the new weights, in no fixed order. Templates should be changed while ``CTRL`` bit 0 is clear or between blocks whose results are not needed.

The weights of sample 0 (the first column of every channel slot) should carry at most 10% of the template's energy E. Offset -1 leaves that column out, so an early event's amplitude is low by that share of E, and a larger share can report a strong held spike twice (specification, Offset -1 and the ring).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what it leaves
   * - ``rst_core_n``
     - 4 ``clk_smp`` periods (521 ns)
     - every ``clk_core`` register: configuration, counters, scheduler, event queues, merge, the core side of each sample FIFO, and the sample side of each FIFO through its synchronizer
     - the sample-domain frame count, the SRAM contents (templates stay, the ring is refilled)
   * - ``rst_smp_n``
     - 4 ``clk_smp`` periods (521 ns)
     - the frame count, each sample FIFO on both sides, and through a synchronizer each partition's scheduler and event queue and the merge's queues and open block, because block numbers restart from 0
     - configuration, counters and the SRAM contents; a word on offer at ``evt_data``, which stays until it is taken; the core restarts its ring at the next block boundary
   * - ``rst_reg_n``
     - 4 ``clk_reg`` periods (320 ns)
     - the register side of the port
     - everything on ``clk_core`` and ``clk_smp``

Each minimum covers three periods of the slowest clock that the reset must reach, with one period of margin.
The resets are asserted asynchronously and released through two-stage synchronizers.
Where a reset reaches another clock's logic (``rst_core_n`` the register side and the sample side of each FIFO, ``rst_smp_n`` the core side of each partition and the merge), it crosses as a level through a two-stage synchronizer and clears that logic only on that clock's edge, two to three edges after it is asserted.
A sample reset drops the blocks in hand. No event of the old numbering leaves after it, apart from a word already on offer, and the block that a partition was sorting gets no done marker and counts nothing.
The top releases ``rst_core_n`` and ``rst_smp_n`` to the four partitions through one more register stage each, so all partitions leave reset on the same edge.

After a core reset or a sample reset, the core side of each partition waits for channel 0 of a frame at a block boundary (frame count a multiple of 16) and starts writing the ring there.
It scans nothing until three complete blocks are stored, so the first block scanned is the first block written, and its events come about four block periods after the restart.
No port takes a transfer while the logic behind it is in reset: ``evt_valid`` is low during a core reset, and no sample is stored during a core reset, or during a sample reset from the third ``clk_core`` edge after it is asserted. A word stored before that was pushed before the reset.
