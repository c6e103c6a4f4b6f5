`timescale 1ns/1ps

module scheduler_deadline_tb;

  // LOOKS INSIDE THE PARTITION
  // Handshakes between the scheduler and its units, the ring writer's block
  // flag and the residual store port, all named at the partition's level.
  wire       map_start      = dut.map_start;
  wire       map_busy       = dut.map_busy;
  wire       subtract_start = dut.subtract_start;
  wire       subtract_busy  = dut.subtract_busy;
  wire       run_start      = dut.run_start;
  wire       queue_close    = dut.queue_close;
  wire       block_complete = dut.block_complete;
  wire       abort          = dut.abort;
  wire       energy_load    = dut.energy_load;
  wire       core_write     = dut.core_resid && dut.core_write;
  wire [8:0] core_addr      = dut.core_addr;

  function automatic logic [63:0] residual_word(input bit bank, input logic [8:0] address);
    if (bank)
      return dut.u_resid1.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
    return dut.u_resid0.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  // TIMING
  localparam real CORE_HALF  = 4.237;
  localparam real FILL_HALF  = 0.0;    // on core edges, see tick
  localparam int  FILL_EDGES = 3;      // 12 core cycles a slot, so block n+3 fits under a scan
  localparam real BURST_HALF = 4.0;    // 4 core cycles a slot, about the most the FIFO takes
  localparam real START_HALF = 6.0;
  localparam int  SLOTS      = 1024;
  localparam int  OPEN_SLOTS = 1012;   // 12 slots of the block still to be stored
  localparam int  ROUND_FIRST = 52;    // the 11 slots before the last take about 48 core cycles
  localparam int  TRIAL_LIMIT = 60000; // core cycles

  // STIMULUS
  // Every template has one weight of 64 at sample 0 on each of its eight
  // channels, E = 32768, R = 1 and shift 7, so a spike of sample value S
  // gives a = 64 S, an event amplitude of S and an exact subtract.
  // Templates 0 to 4 start on channels 0 to 32, 8 apart, so each rescan set
  // is the winner alone. Templates 5 to 31 share channels 56 to 63, whose
  // small spike makes each of them a candidate in every map read with a
  // score under the threshold.
  localparam int SPIKES      = 5;
  localparam int THRESHOLD   = 1000000;
  localparam int SPIKE_OFFSET [SPIKES] = '{3, 9, 5, 12, 7};
  localparam int SPIKE_SIZE   [SPIKES] = '{300, 260, 220, 180, 140};
  localparam int WEAK_OFFSET = 10;
  localparam int WEAK_SIZE   = 10;      // a = 640, score 204,800

  // TRIAL KINDS
  localparam int CALIBRATE = 0;
  localparam int REFUSE    = 1;
  localparam int ROUND     = 2;
  localparam int FINAL     = 3;

  // CLOCKS AND DESIGN
  localparam int ENTRY_BITS = 32;      // partition event entry, done flag in bit 30
  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [6:0]  cfg_addr = 7'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        evt_valid;
  logic [ENTRY_BITS-1:0] evt_data;
  logic [9:0]  smp_data = 10'd0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [3:0]  scan_out;

  initial begin
    #1.3;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  shank_sorter dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .evt_valid  (evt_valid),
    .evt_ready  (1'b1),
    .evt_data   (evt_data),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // RESULT
  bit finished = 1'b0;

  string placement = "";

  task automatic fail(input string message);
    if (!finished) begin
      $display("%0d: %s (%s)", cycle, message, placement);
      $display("UNIT FAIL scheduler_deadline");
      finished = 1'b1;
      $finish;
    end
  endtask

  // SEEDED CHOICES
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // SAMPLE STREAM
  // The bench drives clk_smp itself, so that it can compress the fill and
  // store the deadline slot on a chosen core edge.
  int unsigned delivered = 0;          // slots pushed into the FIFO
  int unsigned stream_goal = 0;
  real         stream_half = FILL_HALF;
  logic [9:0]  noise [0:SLOTS-1];

  function automatic logic [9:0] sample_of(input int unsigned slot);
    int position;
    int channel;
    int group;
    position = (slot % SLOTS) / 64;
    channel  = slot % 64;
    group    = channel / 8;
    if (group < SPIKES)
      return (position == SPIKE_OFFSET[group]) ? 10'(SPIKE_SIZE[group]) : 10'd0;
    if (group == 7)
      return (position == WEAK_OFFSET) ? 10'(WEAK_SIZE) : 10'd0;
    return noise[slot % SLOTS];
  endfunction

  // A half period of 0 puts the clk_smp edges on core edges, which adds no
  // time steps to the simulation.
  task automatic tick(input real half);
    if (half == 0.0) begin
      repeat (FILL_EDGES) @(clk_core);
      clk_smp = 1'b1;
      repeat (FILL_EDGES) @(clk_core);
      clk_smp = 1'b0;
    end else begin
      #(half) clk_smp = 1'b1;
      #(half) clk_smp = 1'b0;
    end
  endtask

  // phases 0 to 2 of a slot, the sample on the first
  task automatic slot_head(input int unsigned slot, input real half);
    smp_data  = sample_of(slot);
    smp_valid = 1'b1;
    smp_frame = (slot % 64) == 0;
    tick(half);
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    tick(half);
    tick(half);
  endtask

  initial begin
    forever begin
      wait (delivered < stream_goal);
      slot_head(delivered, stream_half);
      tick(stream_half);
      delivered++;
    end
  end

  // CONFIGURATION PORT
  task automatic cfg_access(input bit write, input logic [6:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    @(posedge clk_core);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do
      @(posedge clk_core);
    while (!cfg_ack);
    result = cfg_rdata;
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic cfg_set(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_get(input logic [6:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  // MONITOR
  // Values are taken at each core edge before the design updates, so an
  // edge number names the cycle that ends on it. Each block keeps its own
  // record, since the next block opens while the bench checks this one.
  localparam int BLOCKS = 2048;

  longint cycle = 0;
  event   edge_seen;

  int     opened = 0;                  // blocks whose scan has started
  bit     block_open = 1'b0;
  bit     closed [BLOCKS];
  longint open_edge [BLOCKS];
  longint deadline_edge [BLOCKS];
  int     maps [BLOCKS];
  longint map_edge [BLOCKS][8];
  int     starts [BLOCKS];
  int     ends [BLOCKS];
  longint subtract_edge [BLOCKS][8];
  longint subtract_end [BLOCKS][8];
  longint final_idle [BLOCKS];          // first edge with the final map read idle
  bit     subtract_running = 1'b0;
  bit     guard_off = 1'b0;
  bit     straddle = 1'b0;
  int     filling_block = 0;
  bit     abandoned = 1'b0;
  int     aborts = 0;
  logic [30:0] received [$];

  task automatic check_residual(input int block, input int template, input int expected,
                                input string when);
    int position;
    logic [63:0] word;
    position = 16 * (block % 4) + SPIKE_OFFSET[template];
    for (int channel = 8 * template; channel < 8 * template + 8; channel++) begin
      word = residual_word(channel[5], {channel[4:0], 4'(position / 4)});
      if (word[16 * (position % 4) +: 16] !== 16'(expected))
        fail($sformatf("block %0d, template %0d %s: residual of channel %0d at ring position %0d is %0d, expected %0d",
                       block, template, when, channel, position,
                       $signed(word[16 * (position % 4) +: 16]), expected));
    end
  endtask

  // The design's registers hold random values until the reset reaches them.
  always @(posedge clk_core iff rst_core_n) begin
    int  block;
    bit  in_subtract;

    cycle++;
    block = opened - 1;
    in_subtract = subtract_running || subtract_start;

    // a block runs from its scan start to its close
    if (run_start && !block_open) begin
      block = opened;
      opened++;
      if (opened == BLOCKS)
        fail("more blocks than the bench records");
      block_open           = 1'b1;
      closed[block]        = 1'b0;
      open_edge[block]     = cycle;
      deadline_edge[block] = -1;
      maps[block]          = 0;
      starts[block]        = 0;
      ends[block]          = 0;
      final_idle[block]    = -1;
    end

    if (block_complete) begin
      filling_block = delivered / SLOTS;
      if (block >= 0 && deadline_edge[block] < 0)
        deadline_edge[block] = cycle;
      if (guard_off) begin
        straddle = in_subtract;
        if (!straddle) begin
          guard_off = 1'b0;
          $asserton(0, dut);
        end
      end
    end

    if (block_open) begin
      if (deadline_edge[block] >= 0 && deadline_edge[block] < cycle &&
          (map_start || subtract_start || (run_start && cycle != open_edge[block])))
        fail($sformatf("block %0d: a step started after the deadline at edge %0d",
                       block, deadline_edge[block]));

      if (map_start) begin
        if (maps[block] == 8)
          fail($sformatf("block %0d: more than eight map reads", block));
        map_edge[block][maps[block]] = cycle;
        maps[block]++;
        abandoned = 1'b0;
      end

      if (maps[block] == 6 && final_idle[block] < 0 && cycle > map_edge[block][5] + 1 && !map_busy)
        final_idle[block] = cycle;

      if (subtract_start) begin
        subtract_edge[block][starts[block]] = cycle;
        check_residual(block, starts[block], 16 * SPIKE_SIZE[starts[block]], "before its subtract");
        starts[block]++;
        subtract_running = 1'b1;
      end else if (subtract_running && !subtract_busy) begin
        subtract_end[block][ends[block]] = cycle;
        check_residual(block, ends[block], 0, "after its subtract");
        ends[block]++;
        subtract_running = 1'b0;
        if (straddle) begin
          straddle  = 1'b0;
          guard_off = 1'b0;
          $asserton(0, dut);
        end
      end

      if (queue_close) begin
        closed[block] = 1'b1;
        block_open    = 1'b0;
      end

      if (cycle - open_edge[block] > TRIAL_LIMIT)
        fail($sformatf("block %0d: open for %0d cycles", block, TRIAL_LIMIT));
    end

    // A core write must miss the ring slot of the writer's next store. In a
    // straddle the bench holds back block n+4, so the slot of block n+3 is
    // the one that the writer is still filling.
    if (core_write && core_addr[3:2] == 2'(straddle ? filling_block - 1 : filling_block))
      fail($sformatf("core write to ring slot %0d while the writer fills block %0d",
                     core_addr[3:2], straddle ? filling_block - 1 : filling_block));

    // an abandoned map read leaves the shared multiplier alone
    if (abort) begin
      abandoned = 1'b1;
      aborts++;
    end else if (abandoned && energy_load) begin
      fail($sformatf("block %0d: the map read loaded the multiplier after its abort", block));
    end

    if (evt_valid)
      received.push_back(evt_data[30:0]);

    -> edge_seen;
  end

  // DEADLINE PLACEMENT
  // The FIFO and the ring writer take a fixed number of core edges from the
  // push of the block's last slot to the block flag.
  int latency = -1;

  task automatic wait_edge(input longint target);
    while (cycle < target)
      @(edge_seen);
  endtask

  // Slots up to the last go out at the burst rate, and the last is pushed
  // just after core edge push_edge, or at once if that edge has passed.
  task automatic store_last_slot(input int block, input longint push_edge, input bit guard);
    longint pushed;
    stream_half = BURST_HALF;
    stream_goal = (delivered / SLOTS) * SLOTS + SLOTS - 1;
    wait (delivered == stream_goal);
    slot_head(delivered, BURST_HALF);
    wait_edge(push_edge);
    #(1.0 + (next_random() % 60) / 10.0);
    pushed = cycle;
    // The design's own ring guard counts the writer's next slot as filled
    // from the deadline store on, which a subtract that the compressed
    // stream lets run past the deadline must reach. It is switched off
    // from here to the deadline, and past it only while such a subtract runs.
    if (guard) begin
      guard_off = 1'b1;
      $assertoff(0, dut);
    end
    clk_smp = 1'b1;
    #2.0 clk_smp = 1'b0;
    delivered++;
    stream_goal = delivered;
    while (deadline_edge[block] < 0)
      @(edge_seen);
    if (latency < 0)
      latency = int'(deadline_edge[block] - pushed);
    else if (deadline_edge[block] - pushed != latency)
      fail($sformatf("block %0d: push to block flag took %0d edges, earlier %0d",
                     block, deadline_edge[block] - pushed, latency));
  endtask

  // TRIALS
  localparam int OFFSET_ORDER [SPIKES] = '{0, 2, 4, 1, 3};

  int     expected_exits = 0;
  int     expected_events = 0;
  longint subtract_delay;     // round 1's map read start to its subtract start
  longint round_span;         // round 1's map read start to round 2's check
  longint final_delay;        // round 5's map read start to the final map read's
  longint final_busy;         // final map read start to its first idle edge
  int     covered_round [int];
  int     covered_final [int];
  int     straddles = 0;
  int     ties = 0;

  task automatic check_block(input int block, input int kind, input int k);
    logic [30:0] marker;
    logic [30:0] word;
    logic [31:0] exits;
    longint deadline;
    int expected_starts;
    bit deadline_close;
    bit either;

    wait (opened > block && closed[block]);
    if (kind == ROUND || kind == FINAL)
      wait (deadline_edge[block] >= 0);
    while (received.size() == 0 || !received[received.size() - 1][30])
      @(edge_seen);
    deadline = deadline_edge[block];

    // every subtract begun before the deadline completes
    case (kind)
      REFUSE:  expected_starts = 1;
      ROUND:   expected_starts = (deadline >= map_edge[block][0] + subtract_delay) ? 1 : 0;
      default: expected_starts = SPIKES;
    endcase
    if (starts[block] != expected_starts || ends[block] != starts[block])
      fail($sformatf("block %0d: %0d subtracts begun and %0d completed, expected %0d (kind %0d, k = %0d)",
                     block, starts[block], ends[block], expected_starts, kind, k));

    // done marker flag
    either = 1'b0;
    case (kind)
      CALIBRATE: deadline_close = 1'b0;
      FINAL: begin
        deadline_close = deadline < map_edge[block][5] + final_busy;
        either         = deadline == map_edge[block][5] + final_busy;
      end
      default:   deadline_close = 1'b1;
    endcase

    foreach (OFFSET_ORDER[i]) begin
      int template;
      template = OFFSET_ORDER[i];
      if (template < expected_starts) begin
        if (received.size() == 0 || received[0][30])
          fail($sformatf("block %0d: no event for template %0d", block, template));
        word = received.pop_front();
        if (word != {1'b0, 12'(block), 4'(SPIKE_OFFSET[template]), 5'(template), 9'(SPIKE_SIZE[template])})
          fail($sformatf("block %0d: event %h, expected offset %0d template %0d amplitude %0d",
                         block, word, SPIKE_OFFSET[template], template, SPIKE_SIZE[template]));
        expected_events++;
      end
    end
    marker = received.pop_front();
    if (marker[30:18] != {1'b1, 12'(block)} || marker[17:2] != 16'd0 || marker[0] != 1'b0 ||
        (!either && marker[1] != deadline_close))
      fail($sformatf("block %0d: entry %h where the done marker with bit 1 %s was expected (kind %0d, k = %0d)",
                     block, marker, either ? "either" : deadline_close ? "set" : "clear", kind, k));
    if (received.size() != 0)
      fail($sformatf("block %0d: %0d entries after the done marker", block, received.size()));

    if (marker[1])
      expected_exits++;
    cfg_get(7'h0A, exits);
    if (exits != 32'(expected_exits))
      fail($sformatf("block %0d: DEADLINE_EXITS %0d, expected %0d", block, exits, expected_exits));
    if (either)
      ties++;
  endtask

  task automatic run_block(input int block, input int kind, input int k);
    int base;

    wait (opened > block);
    case (kind)
      CALIBRATE: placement = "calibration";
      REFUSE:    placement = "round refused";
      ROUND:     placement = $sformatf("deadline on edge %0d of round 1", k);
      default:   placement = $sformatf("deadline on edge %0d of the final map read", k);
    endcase
    if (trace)
      $display("%0d: block %0d opened, kind %0d, k = %0d, delivered %0d", cycle, block, kind, k, delivered);
    base = (block + 3) * SLOTS;
    stream_half = FILL_HALF;
    stream_goal = base + OPEN_SLOTS;

    if (kind != CALIBRATE) begin
      wait (maps[block] >= (kind == FINAL ? 5 : 1));
      if (delivered != base + OPEN_SLOTS)
        fail($sformatf("block %0d: fill of block %0d not done by the map read", block, block + 3));
    end

    case (kind)
      REFUSE: begin
        stream_half = BURST_HALF;
        stream_goal = base + OPEN_SLOTS + 1;
      end
      ROUND:
        fork
          store_last_slot(block, map_edge[block][0] + k - latency, 1'b1);
        join_none
      FINAL:
        fork
          store_last_slot(block, map_edge[block][4] + final_delay + k - latency, 1'b0);
        join_none
      default: ;
    endcase

    if (trace)
      $display("%0d: block %0d placed, maps %0d, delivered %0d", cycle, block, maps[block], delivered);
    check_block(block, kind, k);
    if (trace)
      $display("%0d: block %0d checked, deadline %0d", cycle, block, deadline_edge[block]);
    wait fork;
    if (straddle || guard_off)
      fail($sformatf("block %0d: ring guard still off after the block", block));

    case (kind)
      ROUND: begin
        covered_round[int'(deadline_edge[block] - map_edge[block][0])] = 1;
        if (starts[block] > 0 && deadline_edge[block] < subtract_end[block][0])
          straddles++;
      end
      FINAL:
        if (maps[block] == 6)
          covered_final[int'(deadline_edge[block] - map_edge[block][5])] = 1;
      default: ;
    endcase

    // rest of block n+3, whose last slot lets block n+1 start
    stream_half = FILL_HALF;
    stream_goal = base + SLOTS;
  endtask

  // SEQUENCE
  int trial_kind [$];
  int trial_k [$];
  int part = 0;
  int parts = 1;
  bit trace = 1'b0;

  task automatic expect_register(input logic [6:0] address, input string name, input int expected);
    logic [31:0] value;
    cfg_get(address, value);
    if (value != 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  initial begin
    logic [31:0] value;
    int block;
    int count;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    trace = $test$plusargs("trace");
    random_state = seed * 32'h9E3779B9 + 1;
    for (int slot = 0; slot < SLOTS; slot++)
      noise[slot] = 10'(next_random());

    // resets, with the FIFO's copy of the core reset released on clk_smp first
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (4) tick(START_HALF);
    repeat (4) @(posedge clk_core);
    #1 rst_smp_n = 1'b1;

    // templates
    cfg_set(7'h01, THRESHOLD);
    cfg_set(7'h02, 32'd0);
    for (int unit = 0; unit < 2048; unit++)
      cfg_set(7'h03, (unit % 8 == 0) ? 32'h40 : 32'h0);
    for (int template = 0; template < 32; template++) begin
      cfg_set(7'h40 + 7'(template), {2'd0, 6'd7, 24'd32768});
      cfg_set(7'h60 + 7'(template), {10'd0, template < SPIKES ? 6'(8 * template) : 6'd56, 16'd1});
    end
    cfg_get(7'h04, value);
    if (value[12:8] != 5'd8)
      fail($sformatf("STATUS reads %h, the bench is written for 8 lanes", value));

    // blocks 0 to 2, then block 0 measures the steps with every round run
    stream_half = START_HALF;
    stream_goal = 3 * SLOTS;
    wait (delivered == stream_goal);
    run_block(0, CALIBRATE, 0);
    subtract_delay = subtract_edge[0][0] - map_edge[0][0];
    round_span     = map_edge[0][1] - map_edge[0][0] - 1;
    final_delay    = map_edge[0][5] - map_edge[0][4];
    final_busy     = final_idle[0] - map_edge[0][5];
    $display("calibration: scan %0d cycles, round 1 map read and prepare %0d, subtract %0d, rescan and check %0d, final map read %0d",
             map_edge[0][0] - open_edge[0], subtract_delay, subtract_end[0][0] - subtract_edge[0][0],
             map_edge[0][1] - subtract_end[0][0], final_busy);

    // the round refused with 11 slots left, then a deadline after the
    // final map read, which measures the push latency
    run_block(1, REFUSE, 0);
    run_block(2, FINAL, int'(final_busy) + 40);
    if (latency < 2 || latency > 8)
      fail($sformatf("push to block flag latency of %0d edges", latency));
    block = 3;

    // every placement, shuffled by the seed and shared between the parts
    for (int k = ROUND_FIRST; k <= round_span; k++) begin
      trial_kind.push_back(ROUND);
      trial_k.push_back(k);
    end
    for (int k = 0; k <= final_busy + 1; k++) begin
      trial_kind.push_back(FINAL);
      trial_k.push_back(k);
    end
    for (int i = trial_kind.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = int'(next_random() % (i + 1));
      swap = trial_kind[i];
      trial_kind[i] = trial_kind[j];
      trial_kind[j] = swap;
      swap = trial_k[i];
      trial_k[i] = trial_k[j];
      trial_k[j] = swap;
    end
    count = 0;
    foreach (trial_kind[i]) begin
      if (i % parts == part) begin
        run_block(block, trial_kind[i], trial_k[i]);
        block++;
        count++;
      end
    end

    // placements never reached
    foreach (trial_kind[i]) begin
      if (i % parts == part) begin
        if (trial_kind[i] == ROUND && !covered_round.exists(trial_k[i]))
          fail($sformatf("deadline never placed at edge %0d of round 1", trial_k[i]));
        if (trial_kind[i] == FINAL && !covered_final.exists(trial_k[i]))
          fail($sformatf("deadline never placed at edge %0d of the final map read", trial_k[i]));
      end
    end

    // counters
    expect_register(7'h08, "BLOCKS", block);
    expect_register(7'h09, "EVENTS", expected_events);
    expect_register(7'h0B, "LIMIT_EXITS", 0);
    expect_register(7'h0C, "WIDE_RESCANS", 0);
    expect_register(7'h0D, "QUEUE_WAITS", 0);
    expect_register(7'h0E, "SLIPS", 0);
    expect_register(7'h0F, "MISSING_SAMPLES", 0);

    $display("part %0d of %0d: %0d placements, round 1 edges %0d to %0d and final map read edges 0 to %0d; %0d deadline exits, %0d aborts, %0d inside a subtract, %0d ties at the final map read's end",
             part, parts, count, ROUND_FIRST, round_span, final_busy + 1, expected_exits, aborts, straddles, ties);
    if (!finished) begin
      $display("UNIT PASS scheduler_deadline");
      finished = 1'b1;
      $finish;
    end
  end

  // WATCHDOG
  // A block starts about every 20,000 core cycles.
  initial begin
    int last;
    forever begin
      last = opened;
      #(80000 * 2.0 * CORE_HALF);
      if (opened == last)
        fail("watchdog: no block started in 80,000 core cycles");
    end
  end

endmodule
