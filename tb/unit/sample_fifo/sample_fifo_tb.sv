`timescale 1ns/1ps

module sample_fifo_tb;

  // CLOCKS AND LIMITS
  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD = 130.208;
  localparam real REG_PERIOD = 80.0;
  localparam real RESET_LENGTH = 4.0 * SMP_PERIOD;     // minimum of rst_core_n and rst_smp_n
  localparam real TIME_LIMIT = 150.0e6;                // ns
  localparam int  SLOTS = 4096;                        // expected slots kept
  localparam int  SETTLED = 24;                        // slots stored before a trial ends
  localparam int  STEPS = 6;

  localparam int KIND_CORE = 0;
  localparam int KIND_SMP = 1;
  localparam int KIND_BOTH = 2;
  localparam int KIND_OVERLAP = 3;
  localparam int KINDS = 4;

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % range);
  endfunction

  function automatic real fraction();
    return real'(next_random() % 1000000) / 1000000.0;
  endfunction

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;

  // DESIGN
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic [9:0] smp_data = 10'd0;
  logic smp_valid = 1'b0;
  logic smp_frame = 1'b0;

  wire       core_rst_n;
  wire [3:0] shank_core_rst_n;
  wire [3:0] shank_smp_rst_n;
  wire       reg_rst_n;
  wire       core_up_reg;
  wire       merge_restart;

  reset_control u_reset_control (
    .clk_core         (clk_core),
    .clk_smp          (clk_smp),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_smp_n        (rst_smp_n),
    .rst_reg_n        (1'b1),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .shank_core_rst_n (shank_core_rst_n),
    .shank_smp_rst_n  (shank_smp_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_up_reg      (core_up_reg),
    .merge_restart    (merge_restart)
  );

  // Partition 0's sample FIFO, connected as in shank_sorter
  wire partition_core_n = shank_core_rst_n[0];
  wire partition_smp_n = shank_smp_rst_n[0];
  wire smp_in_core_n;
  wire core_in_smp_n;

  cw_sync2 u_smp_in_core (
    .clk   (clk_core),
    .rst_n (partition_core_n),
    .d     (partition_smp_n),
    .q     (smp_in_core_n)
  );

  cw_sync2 u_core_in_smp (
    .clk   (clk_smp),
    .rst_n (partition_smp_n),
    .d     (partition_core_n),
    .q     (core_in_smp_n)
  );

  wire smp_restart = !smp_in_core_n;
  wire fifo_restart = !core_in_smp_n;

  wire [135:0] fifo_words;
  wire [2:0]   write_gray;
  wire [2:0]   write_gray_core;
  wire [2:0]   read_gray;
  wire [2:0]   read_gray_smp;

  shank_sample_front u_sample_front (
    .clk_smp    (clk_smp),
    .rst_smp_n  (partition_smp_n),
    .restart    (fifo_restart),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .read_gray  (read_gray_smp),
    .write_gray (write_gray),
    .fifo_words (fifo_words)
  );

  shank_gray_sync u_write_pointer_sync (
    .clk      (clk_core),
    .rst_n    (partition_core_n),
    .gray_in  (write_gray),
    .gray_out (write_gray_core)
  );

  shank_gray_sync u_read_pointer_sync (
    .clk      (clk_smp),
    .rst_n    (partition_smp_n),
    .gray_in  (read_gray),
    .gray_out (read_gray_smp)
  );

  wire        store_valid;
  wire        store_bank;
  wire [8:0]  store_addr;
  wire [15:0] store_residual;
  wire [1:0]  store_lane;
  wire        running;
  wire        block_complete;
  wire [11:0] complete_block;
  wire        round_open;
  wire [7:0]  block_missing;
  wire [1:0]  fill_slot;
  wire        slip_seen;
  wire        missing_seen;

  shank_ring_writer u_ring_writer (
    .clk            (clk_core),
    .rst_n          (partition_core_n),
    .restart        (smp_restart),
    .fifo_words     (fifo_words),
    .write_gray     (write_gray_core),
    .read_gray      (read_gray),
    .store_valid    (store_valid),
    .store_bank     (store_bank),
    .store_addr     (store_addr),
    .store_residual (store_residual),
    .store_lane     (store_lane),
    .running        (running),
    .block_complete (block_complete),
    .complete_block (complete_block),
    .round_open     (round_open),
    .block_missing  (block_missing),
    .fill_slot      (fill_slot),
    .slip_seen      (slip_seen),
    .missing_seen   (missing_seen)
  );

  // RESULT
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (!finished)
      $display("UNIT FAIL sample_fifo: %s at %0.3f us", message, $realtime / 1000.0);
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("watchdog, the trials did not finish");
  end

  // SLOT COUNT
  // Cycle 0 is the fourth clk_smp edge that sees rst_smp_n high, a slot is four cycles.
  int  high_edges = 0;
  int  cycle = -4;
  int  pushed_slot = -1;
  real cycle0_time = 0.0;
  real smp_edge_time = 0.0;
  real smp_edge_before = 0.0;
  real smp_edge_two_before = 0.0;
  event push_edge;

  always @(posedge clk_smp) begin
    if (!rst_smp_n)
      high_edges = 0;
    else
      high_edges = high_edges + 1;
    cycle = high_edges - 4;
    smp_edge_two_before = smp_edge_before;
    smp_edge_before = smp_edge_time;
    smp_edge_time = $realtime;
    if (cycle == 0)
      cycle0_time = $realtime;
    if (cycle >= 0 && cycle % 4 == 3) begin
      pushed_slot = cycle / 4;
      ->push_edge;
    end
  end

  function automatic real push_time(input int slot);
    return cycle0_time + real'(4 * slot + 3) * SMP_PERIOD;
  endfunction

  // SAMPLE LANE
  // Each slot carries one valid in a random cycle, sometimes two, sometimes none,
  // and now and then a frame mark out of place.
  bit       slot_present [SLOTS];
  bit [9:0] slot_sample [SLOTS];
  bit       slot_slip [SLOTS];
  bit       block_has_missing [16];
  int       valid_cycle;
  int       early_cycle;
  bit [9:0] early_sample;
  bit       slot_mark;

  task automatic new_slot(input int slot);
    int index;
    bit missing;
    index = slot % SLOTS;
    missing = pick(16) == 0;
    valid_cycle = missing ? -1 : pick(4);
    early_cycle = (!missing && valid_cycle > 0 && pick(8) == 0) ? pick(valid_cycle) : -1;
    early_sample = 10'(next_random());
    slot_mark = (slot % 64) == 0;
    if (pick(32) == 0)
      slot_mark = !slot_mark;
    slot_present[index] = !missing;
    slot_sample[index] = 10'(next_random());
    slot_slip[index] = !missing && (slot_mark != ((slot % 64) == 0));
    if (slot % 1024 == 0)
      block_has_missing[(slot / 1024) % 16] = 1'b0;
    if (missing)
      block_has_missing[(slot / 1024) % 16] = 1'b1;
  endtask

  always @(negedge clk_smp) begin
    int next_cycle;
    int phase;
    next_cycle = high_edges + 1 - 4;
    phase = next_cycle % 4;
    smp_valid <= 1'b0;
    smp_frame <= 1'b0;
    smp_data <= 10'(next_random());
    if (rst_smp_n && next_cycle >= 0) begin
      if (phase == 0)
        new_slot(next_cycle / 4);
      if (phase == valid_cycle) begin
        smp_valid <= 1'b1;
        smp_frame <= slot_mark;
        smp_data <= slot_sample[(next_cycle / 4) % SLOTS];
      end else if (phase == early_cycle) begin
        smp_valid <= 1'b1;
        smp_frame <= !slot_mark;
        smp_data <= early_sample;
      end
    end
  end

  // TRIAL STATE
  bit  checking = 1'b0;
  bit  restarted = 1'b0;
  int  next_slot = 0;
  int  restart_block = 0;
  real release_time = 0.0;
  real reset_edge_time = -1.0;
  int  trials [KINDS];
  bit  step_seen [KINDS][1:STEPS];
  int  delayed_restarts = 0;
  real latest_missed = 0.0;                   // ns from a release to a boundary it missed
  bit  continuing = 1'b0;                     // the stores before the reset were checked
  int  leftover_stores = 0;
  int  phantom_stores = 0;
  string phantom_text = "";

  // A reset asserted at a clock edge reaches its registers later in that time step.
  function automatic bit in_reset();
    return (!rst_core_n || !rst_smp_n) && $realtime != reset_edge_time;
  endfunction

  // OTHER SIDE'S RESET
  // Each side sees the partition's other reset through a two-stage synchronizer and
  // is cleared on its own edges, from the third edge after that reset falls to the
  // second after it rises. A first stage that resolves late moves either end one
  // edge later, so the clear may act from edge 3 and must hold from edge 4, and
  // must hold to edge 2 and may last to edge 3 after the release.
  localparam int CLEAR_FIRST = 3;
  localparam int CLEAR_HELD = 4;

  int smp_edges_core = 0;                     // clk_core edges since partition_smp_n changed
  int smp_low_edges_core = 0;                 // clk_core edges in its last low period
  int core_edges_smp = 0;                     // clk_smp edges since partition_core_n changed
  int core_low_edges_smp = 0;

  always @(partition_smp_n) begin
    if (partition_smp_n)
      smp_low_edges_core = smp_edges_core;
    smp_edges_core = 0;
  end

  always @(partition_core_n) begin
    if (partition_core_n)
      core_low_edges_smp = core_edges_smp;
    core_edges_smp = 0;
  end

  always @(posedge clk_core) smp_edges_core = smp_edges_core + 1;
  always @(posedge clk_smp) core_edges_smp = core_edges_smp + 1;

  function automatic bit smp_clear_may();
    return (!partition_smp_n && smp_edges_core >= CLEAR_FIRST) ||
           (partition_smp_n && smp_edges_core <= CLEAR_HELD - 1 && smp_low_edges_core >= CLEAR_FIRST);
  endfunction

  function automatic bit smp_clear_held();
    return (!partition_smp_n && smp_edges_core >= CLEAR_HELD) ||
           (partition_smp_n && smp_edges_core <= CLEAR_FIRST - 1 && smp_low_edges_core >= CLEAR_HELD);
  endfunction

  function automatic bit core_clear_may();
    return (!partition_core_n && core_edges_smp >= CLEAR_FIRST) ||
           (partition_core_n && core_edges_smp <= CLEAR_HELD - 1 && core_low_edges_smp >= CLEAR_FIRST);
  endfunction

  function automatic bit core_clear_held();
    return (!partition_core_n && core_edges_smp >= CLEAR_HELD) ||
           (partition_core_n && core_edges_smp <= CLEAR_FIRST - 1 && core_low_edges_smp >= CLEAR_HELD);
  endfunction

  // The ring writer is held by its own reset at once and by the sample reset from
  // the fourth clk_core edge. Before that it may still store words pushed earlier.
  function automatic bit writer_held();
    return (!rst_core_n && $realtime != reset_edge_time) || !partition_core_n || smp_clear_held();
  endfunction

  function automatic bit writer_pending();
    return !writer_held() && !partition_smp_n && smp_edges_core < CLEAR_HELD;
  endfunction

  // STORE CHECK
  function automatic string slot_text(input int slot);
    return $sformatf("slot %0d (frame %0d channel %0d)", slot, slot / 64, slot % 64);
  endfunction

  always @(negedge clk_core) begin
    int channel;
    int position;
    int first;
    int index;
    bit expected_complete;
    bit leftover;
    logic [15:0] residual;
    if (checking) begin
      if (writer_held() && (running || read_gray != 3'd0))
        fail($sformatf("running %0b read pointer %03b while the ring writer is held in reset", running, read_gray));
      if (store_valid && !restarted && writer_pending() && !continuing) begin
        // a word of the random start state, stored before the sample reset is seen
      end else if (store_valid && !restarted && writer_pending() &&
                   ({store_bank, store_addr[8:4]} != next_slot % 64 ||
                    {store_addr[3:0], store_lane} != (next_slot / 64) % 64)) begin
        // A word that was never pushed, stored before the sample reset's clear reaches
        // the ring writer. It is counted so that the other checks go on, and the bench
        // fails at its end.
        phantom_stores = phantom_stores + 1;
        if (phantom_stores == 1)
          phantom_text = $sformatf("channel %0d position %0d residual %04x missing %0b at clk_core edge %0d after the sample reset, %0.3f us, where %s was next",
                                   {store_bank, store_addr[8:4]}, {store_addr[3:0], store_lane}, store_residual,
                                   missing_seen, smp_edges_core, $realtime / 1000.0, slot_text(next_slot));
      end else if (store_valid) begin
        channel = {store_bank, store_addr[8:4]};
        position = {store_addr[3:0], store_lane};
        if (writer_held())
          fail($sformatf("store of channel %0d position %0d during a reset", channel, position));

        // A word pushed before a sample reset may still be stored until its clear acts.
        leftover = !restarted && writer_pending();
        if (leftover)
          leftover_stores = leftover_stores + 1;

        // restart
        if (!restarted && !writer_pending()) begin
          if (channel != 0 || position % 16 != 0)
            fail($sformatf("restart at channel %0d position %0d, not at a block boundary", channel, position));
          first = ((pushed_slot + 1023) / 1024) * 1024;
          while (first > 0 && push_time(first - 1024) > release_time)
            first = first - 1024;
          while (push_time(first) <= release_time)
            first = first + 1024;
          if (position == (first / 64) % 64) begin
            next_slot = first;
          end else if (push_time(first) <= release_time + 3.0 * SMP_PERIOD &&
                       position == ((first + 1024) / 64) % 64) begin
            next_slot = first + 1024;
            delayed_restarts = delayed_restarts + 1;
            if (push_time(first) - release_time > latest_missed)
              latest_missed = push_time(first) - release_time;
          end else begin
            fail($sformatf("restart at position %0d, expected %s, the first block boundary after the reset",
                           position, slot_text(first)));
          end
          restarted = 1'b1;
          restart_block = next_slot / 1024;
        end

        // stored word
        index = next_slot % SLOTS;
        residual = slot_present[index] ? {{2{slot_sample[index][9]}}, slot_sample[index], 4'd0} : 16'd0;
        if (channel != next_slot % 64 || position != (next_slot / 64) % 64)
          fail($sformatf("stored channel %0d position %0d, expected %s%s", channel, position, slot_text(next_slot),
                         leftover ? $sformatf(", at clk_core edge %0d after the sample reset", smp_edges_core) : ""));
        if (store_residual !== residual)
          fail($sformatf("residual %04x for %s, expected %04x", store_residual, slot_text(next_slot), residual));
        if (missing_seen !== !slot_present[index] || slip_seen !== slot_slip[index])
          fail($sformatf("missing %0b slip %0b for %s, expected %0b %0b", missing_seen, slip_seen,
                         slot_text(next_slot), !slot_present[index], slot_slip[index]));

        // block end
        expected_complete = (next_slot % 1024 == 1023) && (next_slot / 1024 - restart_block >= 2);
        if (block_complete !== expected_complete)
          fail($sformatf("block_complete %0b at %s, %0d blocks after the restart",
                         block_complete, slot_text(next_slot), next_slot / 1024 - restart_block));
        if (next_slot % 1024 == 1023) begin
          if (complete_block !== 12'((next_slot / 1024) % 4096))
            fail($sformatf("complete_block %0d at %s, expected block %0d", complete_block,
                           slot_text(next_slot), (next_slot / 1024) % 4096));
          if (block_missing[(next_slot / 1024) % 8] !== block_has_missing[(next_slot / 1024) % 16])
            fail($sformatf("missing flag of block %0d is %0b", next_slot / 1024,
                           block_missing[(next_slot / 1024) % 8]));
        end
        next_slot = next_slot + 1;
      end else if (block_complete) begin
        fail("block_complete without a store");
      end
      if (!writer_held() && !writer_pending() && running !== restarted)
        fail($sformatf("running is %0b, expected %0b", running, restarted));
    end
  end

  // Every slot is stored within one slot of its push.
  always @(negedge clk_smp) begin
    if (checking && restarted && !in_reset() && next_slot < pushed_slot)
      fail($sformatf("%s was pushed but %s is the last stored", slot_text(pushed_slot), slot_text(next_slot - 1)));
  end

  // POINTER CROSSINGS
  // A synchronized pointer is always a value that its source held one to two
  // destination clocks earlier, and the source moves one Gray step at a time.
  localparam int CHANGES = 16;

  real      write_change_time [CHANGES];
  bit [2:0] write_change_value [CHANGES];
  int       write_changes = 0;
  real      read_change_time [CHANGES];
  bit [2:0] read_change_value [CHANGES];
  int       read_changes = 0;
  real      ring_reset_time = 0.0;
  real      fifo_reset_time = 0.0;
  real      core_edge_time = 0.0;
  real      core_edge_before = 0.0;
  real      core_edge_two_before = 0.0;

  always @(write_gray) begin
    if (checking && partition_smp_n && !(write_gray == 3'd0 && core_clear_may()) && write_changes > 0 &&
        $countones(write_gray ^ write_change_value[(write_changes - 1) % CHANGES]) != 1)
      fail($sformatf("write pointer moved from %03b to %03b", write_change_value[(write_changes - 1) % CHANGES], write_gray));
    write_change_time[write_changes % CHANGES] = $realtime;
    write_change_value[write_changes % CHANGES] = write_gray;
    write_changes = write_changes + 1;
  end

  always @(read_gray) begin
    if (checking && partition_core_n && !(read_gray == 3'd0 && smp_clear_may()) && read_changes > 0 &&
        $countones(read_gray ^ read_change_value[(read_changes - 1) % CHANGES]) != 1)
      fail($sformatf("read pointer moved from %03b to %03b", read_change_value[(read_changes - 1) % CHANGES], read_gray));
    read_change_time[read_changes % CHANGES] = $realtime;
    read_change_value[read_changes % CHANGES] = read_gray;
    read_changes = read_changes + 1;
  end

  // release times of the two synchronizers' resets
  always @(posedge partition_core_n) ring_reset_time = $realtime;
  always @(posedge partition_smp_n) fifo_reset_time = $realtime;

  always @(posedge clk_core) begin
    core_edge_two_before = core_edge_before;
    core_edge_before = core_edge_time;
    core_edge_time = $realtime;
  end

  // Whether the source held the value at some time in [from, to].
  function automatic bit held_write(input bit [2:0] value, input real from, input real to);
    int entry;
    for (int back = 1; back <= CHANGES && back <= write_changes; back++) begin
      entry = (write_changes - back) % CHANGES;
      if (write_change_time[entry] <= to && write_change_value[entry] == value)
        return 1'b1;
      if (write_change_time[entry] <= from)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit held_read(input bit [2:0] value, input real from, input real to);
    int entry;
    for (int back = 1; back <= CHANGES && back <= read_changes; back++) begin
      entry = (read_changes - back) % CHANGES;
      if (read_change_time[entry] <= to && read_change_value[entry] == value)
        return 1'b1;
      if (read_change_time[entry] <= from)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  // A synchronizer released since the earlier of the two edges may still show zero.
  always @(negedge clk_core) begin
    if (checking && core_edge_two_before > 0.0 &&
        !(write_gray_core == 3'd0 && (!partition_core_n || ring_reset_time >= core_edge_two_before)) &&
        !held_write(write_gray_core, core_edge_two_before, core_edge_before))
      fail($sformatf("write pointer seen on clk_core as %03b, a value it did not hold", write_gray_core));
  end

  always @(negedge clk_smp) begin
    if (checking && smp_edge_two_before > 0.0 &&
        !(read_gray_smp == 3'd0 && (!partition_smp_n || fifo_reset_time >= smp_edge_two_before)) &&
        !held_read(read_gray_smp, smp_edge_two_before, smp_edge_before))
      fail($sformatf("read pointer seen on clk_smp as %03b, a value it did not hold", read_gray_smp));
  end

  // CLEARS ON OWN EDGES
  // A pointer changes only at its own clock edge, also when the other side's reset
  // clears it, and the write side is held at zero while the core reset is seen.
  always @(write_gray or u_sample_front.write_binary) begin
    if (checking && partition_smp_n && $realtime != smp_edge_time)
      fail($sformatf("write pointer changed to %03b between clk_smp edges", write_gray));
  end

  always @(read_gray or running or store_valid) begin
    if (checking && partition_core_n && $realtime != core_edge_time)
      fail($sformatf("ring writer changed (read pointer %03b) between clk_core edges", read_gray));
  end

  always @(negedge clk_smp) begin
    if (checking && core_clear_held() && (write_gray != 3'd0 || u_sample_front.write_binary != 3'd0))
      fail($sformatf("write pointer %03b on clk_smp edge %0d after partition_core_n %s", write_gray,
                     core_edges_smp, partition_core_n ? "rose" : "fell"));
  end

  // TRANSFER STEP
  // Where one word's pointer transfer stands when a reset is asserted.
  function automatic int transfer_step();
    logic [2:0] write_meta;
    logic [2:0] read_meta;
    write_meta = {u_write_pointer_sync.pointer_bit[2].u_sync.meta,
                  u_write_pointer_sync.pointer_bit[1].u_sync.meta,
                  u_write_pointer_sync.pointer_bit[0].u_sync.meta};
    read_meta = {u_read_pointer_sync.pointer_bit[2].u_sync.meta,
                 u_read_pointer_sync.pointer_bit[1].u_sync.meta,
                 u_read_pointer_sync.pointer_bit[0].u_sync.meta};
    if (write_meta != write_gray)
      return 1;
    if (write_gray_core != write_gray)
      return 2;
    if (read_gray != write_gray)
      return 3;
    if (read_meta != read_gray)
      return 4;
    if (read_gray_smp != read_gray)
      return 5;
    return 6;
  endfunction

  // RANDOM START
  // Every register that a reset clears is set to a random value before it.
  task automatic scramble_core();
    u_reset_control.u_core_sync.meta = 1'(next_random());
    u_reset_control.u_core_sync.sync = 1'(next_random());
    u_reset_control.release_stages[0].core_released = 1'(next_random());
    u_reset_control.top_released = 1'(next_random());
    u_smp_in_core.meta = 1'(next_random());
    u_smp_in_core.sync = 1'(next_random());
  endtask

  task automatic scramble_smp();
    u_reset_control.u_smp_sync.meta = 1'(next_random());
    u_reset_control.u_smp_sync.sync = 1'(next_random());
    u_reset_control.release_stages[0].smp_released = 1'(next_random());
    u_core_in_smp.meta = 1'(next_random());
    u_core_in_smp.sync = 1'(next_random());
    u_sample_front.phase = 2'(next_random());
    u_sample_front.channel = 6'(next_random());
    u_sample_front.frame = 16'(next_random());
    u_sample_front.held_valid = 1'(next_random());
    u_sample_front.held_sample = 10'(next_random());
    u_sample_front.held_mark = 1'(next_random());
  endtask

  task automatic scramble_fifo();
    // A side that the other's reset clears only at its own edges runs on for two
    // or three of them, so each binary pointer is kept paired with its Gray code.
    u_sample_front.write_binary = 3'(next_random());
    u_sample_front.write_gray = u_sample_front.write_binary ^ (u_sample_front.write_binary >> 1);
    u_sample_front.entry0 = {2'(next_random()), next_random()};
    u_sample_front.entry1 = {2'(next_random()), next_random()};
    u_sample_front.entry2 = {2'(next_random()), next_random()};
    u_sample_front.entry3 = {2'(next_random()), next_random()};
    u_write_pointer_sync.pointer_bit[0].u_sync.meta = 1'(next_random());
    u_write_pointer_sync.pointer_bit[1].u_sync.meta = 1'(next_random());
    u_write_pointer_sync.pointer_bit[2].u_sync.meta = 1'(next_random());
    u_write_pointer_sync.pointer_bit[0].u_sync.sync = 1'(next_random());
    u_write_pointer_sync.pointer_bit[1].u_sync.sync = 1'(next_random());
    u_write_pointer_sync.pointer_bit[2].u_sync.sync = 1'(next_random());
    u_read_pointer_sync.pointer_bit[0].u_sync.meta = 1'(next_random());
    u_read_pointer_sync.pointer_bit[1].u_sync.meta = 1'(next_random());
    u_read_pointer_sync.pointer_bit[2].u_sync.meta = 1'(next_random());
    u_read_pointer_sync.pointer_bit[0].u_sync.sync = 1'(next_random());
    u_read_pointer_sync.pointer_bit[1].u_sync.sync = 1'(next_random());
    u_read_pointer_sync.pointer_bit[2].u_sync.sync = 1'(next_random());
    u_ring_writer.read_binary = 3'(next_random());
    u_ring_writer.read_gray = u_ring_writer.read_binary ^ (u_ring_writer.read_binary >> 1);
    u_ring_writer.store_valid = 1'(next_random());
    u_ring_writer.store_bank = 1'(next_random());
    u_ring_writer.store_addr = 9'(next_random());
    u_ring_writer.store_residual = 16'(next_random());
    u_ring_writer.store_lane = 2'(next_random());
    u_ring_writer.running = 1'(next_random());
    u_ring_writer.blocks_stored = 2'(next_random());
    u_ring_writer.block_complete = 1'(next_random());
    u_ring_writer.complete_block = 12'(next_random());
    u_ring_writer.round_open = 1'(next_random());
    u_ring_writer.block_missing = 8'(next_random());
    u_ring_writer.fill_slot = 2'(next_random());
    u_ring_writer.slip_seen = 1'(next_random());
    u_ring_writer.missing_seen = 1'(next_random());
  endtask

  // RESETS
  // Each reset is held for exactly its minimum length. A reset of the overlap
  // kind starts the second one a random time into the first.
  task automatic drive_resets(input logic core, input logic smp);
    reset_edge_time = $realtime;
    rst_core_n = core;
    rst_smp_n = smp;
  endtask

  task automatic apply_resets(input int kind);
    real second;
    int  step;
    step = transfer_step();
    step_seen[kind][step] = 1'b1;
    trials[kind] = trials[kind] + 1;
    continuing = checking && restarted;
    restarted = 1'b0;
    checking = 1'b1;
    case (kind)
      KIND_CORE: begin
        drive_resets(1'b0, 1'b1);
        #(RESET_LENGTH);
      end
      KIND_SMP: begin
        drive_resets(1'b1, 1'b0);
        #(RESET_LENGTH);
      end
      KIND_BOTH: begin
        drive_resets(1'b0, 1'b0);
        #(RESET_LENGTH);
      end
      default: begin
        second = fraction() * RESET_LENGTH;
        if (pick(2) == 0) begin
          drive_resets(1'b0, 1'b1);
          #(second);
          drive_resets(1'b0, 1'b0);
          #(RESET_LENGTH - second);
          drive_resets(1'b1, 1'b0);
        end else begin
          drive_resets(1'b1, 1'b0);
          #(second);
          drive_resets(1'b0, 1'b0);
          #(RESET_LENGTH - second);
          drive_resets(1'b0, 1'b1);
        end
        #(second);
      end
    endcase
    drive_resets(1'b1, 1'b1);
    release_time = $realtime;
  endtask

  // The FIFO must restart and store SETTLED slots within two blocks.
  task automatic settle(input int slots);
    real limit;
    limit = $realtime + 2.1 * 1024.0 * 4.0 * SMP_PERIOD + real'(slots) * 4.0 * SMP_PERIOD;
    while (!(restarted && next_slot >= restart_block * 1024 + slots)) begin
      @(negedge clk_smp);
      if ($realtime > limit)
        fail($sformatf("no restart %0.3f us after the reset ended (%0d slots stored)",
                       (limit - release_time) / 1000.0, restarted ? next_slot - restart_block * 1024 : 0));
    end
  endtask

  // A reset in core cycle offset of one slot's transfer, counted from its push
  // edge. Offset -1 falls just before the push.
  task automatic phase_trial(input int kind, input int offset, input int slot);
    while (pushed_slot != slot - 1)
      @(push_edge);
    if (offset < 0) begin
      #(4.0 * SMP_PERIOD - 0.2 - fraction() * 2.0);
    end else begin
      @(push_edge);
      if (offset == 0) begin
        #(0.05 + fraction() * 0.9 * (core_edge_time + CORE_PERIOD - $realtime));
      end else begin
        repeat (offset) @(posedge clk_core);
        #(0.1 + fraction() * (CORE_PERIOD - 0.2));
      end
    end
    apply_resets(kind);
    settle(SETTLED);
  endtask

  task automatic random_start_trial(input int kind);
    @(negedge clk_smp);
    #(fraction() * SMP_PERIOD * 0.4);
    checking = 1'b0;
    if (kind != KIND_SMP)
      scramble_core();
    if (kind != KIND_CORE)
      scramble_smp();
    scramble_fifo();

    // A register set to 1 under an active asynchronous reset is cleared only
    // at its next clock edge, so the reset comes at least two clk_smp periods later.
    #((2.0 + 6.0 * fraction()) * SMP_PERIOD);
    apply_resets(kind);
    settle(SETTLED);
  endtask

  // TRIALS
  string kind_name [KINDS] = '{"rst_core_n", "rst_smp_n", "both", "overlapping"};

  initial begin
    int seed;
    int slot;
    real core_phase;
    real smp_phase;
    real reg_phase;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    foreach (trials[kind])
      trials[kind] = 0;
    foreach (step_seen[kind, step])
      step_seen[kind][step] = 1'b0;
    foreach (block_has_missing[block])
      block_has_missing[block] = 1'b0;
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    void'(next_random());
    core_phase = fraction() * CORE_PERIOD;
    smp_phase = fraction() * SMP_PERIOD;
    reg_phase = fraction() * REG_PERIOD;
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
      begin
        #(smp_phase);
        forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
      end
      begin
        #(reg_phase);
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      end
    join_none

    // power-up state from the simulator's random initial values
    #(SMP_PERIOD * (1.0 + 3.0 * fraction()));
    apply_resets(KIND_BOTH);
    settle(3 * 1024 + 16);
    $display("power-up: both resets from a random state, block_complete after three blocks");

    // every core cycle of one transfer
    for (int kind = KIND_SMP; kind <= KIND_OVERLAP; kind++) begin
      for (int offset = -1; offset <= 62; offset++)
        phase_trial(kind, offset, pushed_slot + 2 + pick(40));
    end

    // A core reset alone restarts at the next block, so it is swept over the
    // transfer of the block's first word, which must then never be stored.
    for (int offset = -1; offset <= 62; offset++) begin
      slot = (pushed_slot / 1024 + 1) * 1024;
      phase_trial(KIND_CORE, offset, slot);
    end

    // random start states
    for (int round = 0; round < 6; round++) begin
      random_start_trial(KIND_SMP);
      random_start_trial(KIND_BOTH);
      random_start_trial(KIND_OVERLAP);
      random_start_trial(KIND_CORE);
    end

    // the frame count kept through core resets numbers the completed blocks
    settle(3 * 1024 + 16);

    for (int kind = 0; kind < KINDS; kind++) begin
      string steps;
      steps = "";
      for (int step = 1; step <= STEPS; step++) begin
        if (!step_seen[kind][step])
          fail($sformatf("no %s reset was asserted in transfer step %0d", kind_name[kind], step));
        steps = {steps, $sformatf(" %0d", step)};
      end
      $display("%-12s %3d resets at minimum length, transfer steps%s", kind_name[kind], trials[kind], steps);
    end
    $display("restarts one block after a boundary pushed within 3 clk_smp of the release: %0d (latest %0.1f ns after it)",
             delayed_restarts, latest_missed);
    $display("words stored after a sample reset, before its clear reached the ring writer: %0d", leftover_stores);
    $display("seed %0d, %0.3f ms simulated", seed, $realtime / 1.0e6);
    if (phantom_stores > 0)
      fail($sformatf("%0d words stored after a sample reset were never pushed, the first %s", phantom_stores, phantom_text));
    else
      $display("UNIT PASS sample_fifo");
    finished = 1'b1;
    $finish;
  end

endmodule
