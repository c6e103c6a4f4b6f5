`timescale 1ns/1ps

module parameters_tb;

  // LOOKS INSIDE THE PARTITION
  // The map read's start and its claims of a template's E on the parameter
  // store, and the amplitude unit's jobs and its loads of the shared
  // multiplier, all named at the partition's level.
  wire       map_start      = dut.map_start;
  wire       queue_close    = dut.queue_close;
  wire       run_start      = dut.run_start;
  wire       energy_claim   = dut.energy_claim;
  wire [4:0] energy_index   = dut.energy_index;
  wire       job_start      = dut.result_load;
  wire       job_pass       = dut.result_pass;
  wire       amplitude_load = dut.amplitude_load;
  wire       abort          = dut.abort;

  // products of the shared multiplier in each amplitude job at 8 lanes:
  // offsets 0 to 7 and -1 in the first pass, offsets 8 to 15, the guard and
  // the first product of the crossing score in the last
  localparam int LANES = 8;
  localparam int FIRST_PASS_PRODUCTS = 9;
  localparam int LAST_PASS_PRODUCTS  = 10;

  // TIMING
  localparam real CORE_HALF  = 4.237;
  localparam real FILL_HALF  = 12.0;
  localparam real START_HALF = 6.0;
  localparam int  SLOTS      = 1024;
  localparam int  OPEN_SLOTS = 1012;

  // STIMULUS
  // Templates 0 to 4 have one weight of 64 at sample 0 on each of their
  // eight channels, E = 32768, R = 1 and shift 7, so a spike of sample value
  // S gives a = 64 S and an exact subtract. Their channel groups are 8
  // apart, and templates 5 to 31 have R = 0. Template 2 has the largest
  // spike, so it wins the first round with its own E, and with the changed
  // E its score stays under the threshold in every round.
  localparam int SPIKES     = 5;
  localparam int THRESHOLD  = 1000000;
  localparam int SPIKE_OFFSET [SPIKES] = '{3, 9, 5, 12, 7};
  localparam int SPIKE_SIZE   [SPIKES] = '{260, 240, 300, 180, 140};
  localparam int TARGET     = 2;
  localparam logic [31:0] ENERGY_LOADED  = {2'd0, 6'd7, 24'd32768};
  localparam logic [31:0] ENERGY_CHANGED = {2'd0, 6'd7, 24'd100};
  localparam logic [31:0] SCALE_LOADED   = {10'd0, 6'd16, 16'd1};
  localparam int  PLACE_FIRST = -10;   // first request edge from the claim of the target's E
  localparam int  PLACE_LAST  = 6;     // last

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

  task automatic fail(input string message);
    if (!finished) begin
      $display("%0d: %s", cycle, message);
      $display("UNIT FAIL parameters");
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
  int unsigned delivered = 0;
  int unsigned stream_goal = 0;
  real         stream_half = FILL_HALF;
  logic [9:0]  noise [0:SLOTS-1];

  function automatic logic [9:0] sample_of(input int unsigned slot);
    int position;
    int group;
    position = (slot % SLOTS) / 64;
    group    = (slot % 64) / 8;
    if (group < SPIKES)
      return (position == SPIKE_OFFSET[group]) ? 10'(SPIKE_SIZE[group]) : 10'd0;
    return noise[slot % SLOTS];
  endfunction

  task automatic tick(input real half);
    #(half) clk_smp = 1'b1;
    #(half) clk_smp = 1'b0;
  endtask

  initial begin
    forever begin
      wait (delivered < stream_goal);
      smp_data  = sample_of(delivered);
      smp_valid = 1'b1;
      smp_frame = (delivered % 64) == 0;
      tick(stream_half);
      smp_valid = 1'b0;
      smp_frame = 1'b0;
      repeat (3) tick(stream_half);
      delivered++;
    end
  end

  // CONFIGURATION PORT
  // An access raises cfg_req just after a core edge and returns the edge
  // on which cfg_ack rose.
  task automatic cfg_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                            output logic [31:0] result, output longint ack_edge);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do
      @(edge_seen);
    while (!cfg_ack);
    ack_edge = cycle;
    result = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    @(edge_seen);
  endtask

  task automatic cfg_set(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint edge_number;
    cfg_access(1'b1, address, data, unused, edge_number);
  endtask

  task automatic cfg_get(input logic [6:0] address, output logic [31:0] data);
    longint edge_number;
    cfg_access(1'b0, address, 32'd0, data, edge_number);
  endtask

  task automatic expect_register(input logic [6:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;
    cfg_get(address, value);
    if (value != expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // MONITOR
  // Values are taken at each core edge before the design updates.
  localparam int BLOCKS = 256;

  longint cycle = 0;
  event   edge_seen;

  int     opened = 0;
  bit     block_open = 1'b0;
  bit     closed [BLOCKS];
  longint first_map [BLOCKS];
  longint target_claim [BLOCKS];
  int     jobs = 0;
  int     job_loads = 0;
  int     job_expected = 0;
  logic [30:0] received [$];

  // The design's registers hold random values until the reset reaches them.
  always @(posedge clk_core iff rst_core_n) begin
    int block;

    cycle++;
    block = opened - 1;

    if (run_start && !block_open) begin
      block = opened;
      opened++;
      block_open          = 1'b1;
      closed[block]       = 1'b0;
      first_map[block]    = -1;
      target_claim[block] = -1;
    end

    if (block_open) begin
      if (map_start && first_map[block] < 0)
        first_map[block] = cycle;
      if (energy_claim && energy_index == 5'(TARGET) && target_claim[block] < 0 && first_map[block] >= 0)
        target_claim[block] = cycle;
      if (queue_close) begin
        closed[block] = 1'b1;
        block_open    = 1'b0;
      end
    end

    // Every product that the amplitude unit starts is an amplitude of its
    // pass. A job's loads are counted up to the next job.
    if (job_start || abort) begin
      if (jobs > 0 && job_loads != job_expected)
        fail($sformatf("amplitude job %0d loaded the multiplier %0d times, expected %0d",
                       jobs, job_loads, job_expected));
      job_loads = 0;
      if (job_start) begin
        jobs++;
        job_expected = job_pass ? LAST_PASS_PRODUCTS : FIRST_PASS_PRODUCTS;
      end else begin
        jobs = 0;
      end
    end else if (amplitude_load) begin
      job_loads++;
    end

    if (evt_valid)
      received.push_back(evt_data[30:0]);

    -> edge_seen;
  end

  task automatic wait_edge(input longint target);
    while (cycle < target)
      @(edge_seen);
  endtask

  // BLOCKS
  localparam int NONE   = 0;
  localparam int ENERGY = 1;
  localparam int SCALE  = 2;

  longint claim_delay;        // first map read start to the claim of the target's E
  int     uses_new [int];     // energy placement to 1 when the round took the new E
  longint ack_offset [int];   // energy placement to its acknowledge after the claim

  // The events of the block: all five, or the four without the target when
  // its first-round map read took the changed E. Returns which it was.
  task automatic check_events(input int block, output bit changed);
    logic [30:0] word;
    int count;
    while (received.size() == 0 || !received[received.size() - 1][30])
      @(edge_seen);
    count = received.size() - 1;
    changed = count == SPIKES - 1;
    if (count != SPIKES && count != SPIKES - 1)
      fail($sformatf("block %0d: %0d events", block, count));
    for (int offset = 0; offset < 16; offset++) begin
      for (int template = 0; template < SPIKES; template++) begin
        if (SPIKE_OFFSET[template] == offset && !(changed && template == TARGET)) begin
          word = received.pop_front();
          if (word != {1'b0, 12'(block), 4'(offset), 5'(template), 9'(SPIKE_SIZE[template])})
            fail($sformatf("block %0d: event %h, expected offset %0d template %0d amplitude %0d",
                           block, word, offset, template, SPIKE_SIZE[template]));
        end
      end
    end
    word = received.pop_front();
    if (word != {1'b1, 12'(block), 18'd0})
      fail($sformatf("block %0d: entry %h where a done marker with no flags was expected", block, word));
  endtask

  task automatic run_block(input int block, input int kind, input int place);
    int     base;
    longint request;
    longint ack;
    logic [31:0] unused;
    bit     changed;

    wait (opened > block);
    base = (block + 3) * SLOTS;
    stream_half = FILL_HALF;
    stream_goal = base + OPEN_SLOTS;

    // the write, its request first sampled on the claim edge plus place
    if (kind != NONE) begin
      wait (first_map[block] >= 0);
      request = first_map[block] + claim_delay + place;
      if (request <= cycle + 1)
        fail($sformatf("block %0d: placement %0d already passed", block, place));
      wait_edge(request - 1);
      cfg_access(1'b1, kind == ENERGY ? 7'h40 + 7'(TARGET) : 7'h60 + 7'(TARGET),
                 kind == ENERGY ? ENERGY_CHANGED : SCALE_LOADED, unused, ack);
    end

    wait (closed[block]);
    if (kind != NONE && target_claim[block] != first_map[block] + claim_delay)
      fail($sformatf("block %0d: claim of template %0d's E on edge %0d, expected %0d",
                     block, TARGET, target_claim[block], first_map[block] + claim_delay));
    check_events(block, changed);

    // No outcome is stated for this collision. Either E may be taken,
    // but the write itself holds, and the rewrite of the same scale leaves
    // E alone.
    case (kind)
      ENERGY: begin
        uses_new[place] = changed;
        ack_offset[place] = ack - target_claim[block];
        expect_register(7'h40 + 7'(TARGET), "TMPL_ENERGY", ENERGY_CHANGED);
        expect_register(7'h60 + 7'(TARGET), "TMPL_SCALE", SCALE_LOADED);
        cfg_set(7'h40 + 7'(TARGET), ENERGY_LOADED);
      end
      default: begin
        if (changed)
          fail($sformatf("block %0d: template %0d lost its event (kind %0d, placement %0d)",
                         block, TARGET, kind, place));
        expect_register(7'h40 + 7'(TARGET), "TMPL_ENERGY", ENERGY_LOADED);
        expect_register(7'h60 + 7'(TARGET), "TMPL_SCALE", SCALE_LOADED);
      end
    endcase

    stream_half = FILL_HALF;
    stream_goal = base + SLOTS;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int block;
    string line;
    int switches;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9E3779B9 + 1;
    for (int slot = 0; slot < SLOTS; slot++)
      noise[slot] = 10'(next_random());

    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (4) tick(START_HALF);
    repeat (4) @(posedge clk_core);
    #1 rst_smp_n = 1'b1;
    @(edge_seen);

    // templates
    cfg_set(7'h01, THRESHOLD);
    cfg_set(7'h02, 32'd0);
    for (int unit = 0; unit < 2048; unit++)
      cfg_set(7'h03, (unit / 64 < SPIKES && unit % 8 == 0) ? 32'h40 : 32'h0);
    for (int template = 0; template < 32; template++) begin
      if (template < SPIKES) begin
        cfg_set(7'h40 + 7'(template), ENERGY_LOADED);
        cfg_set(7'h60 + 7'(template), {10'd0, 6'(8 * template), 16'd1});
      end else begin
        cfg_set(7'h60 + 7'(template), {10'd0, 6'd56, 16'd0});
      end
    end
    cfg_get(7'h04, value);
    if (value[12:8] != 5'(LANES))
      fail($sformatf("STATUS reads %h, the bench is written for %0d lanes", value, LANES));

    // block 0 with no write measures where the target's E is claimed
    stream_half = START_HALF;
    stream_goal = 3 * SLOTS;
    wait (delivered == stream_goal);
    run_block(0, NONE, 0);
    claim_delay = target_claim[0] - first_map[0];
    block = 1;

    // each placement once per register, in a seeded order
    begin
      int kinds [$];
      int places [$];
      for (int place = PLACE_FIRST; place <= PLACE_LAST; place++) begin
        kinds.push_back(ENERGY);
        places.push_back(place);
        kinds.push_back(SCALE);
        places.push_back(place);
      end
      for (int i = kinds.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = int'(next_random() % (i + 1));
        swap = kinds[i];
        kinds[i] = kinds[j];
        kinds[j] = swap;
        swap = places[i];
        places[i] = places[j];
        places[j] = swap;
      end
      foreach (kinds[i]) begin
        run_block(block, kinds[i], places[i]);
        block++;
      end
    end

    if (job_loads != job_expected)
      fail($sformatf("amplitude job %0d loaded the multiplier %0d times, expected %0d", jobs, job_loads, job_expected));

    // outcome of each TMPL_ENERGY placement, from the request edge
    line = "";
    switches = 0;
    for (int place = PLACE_FIRST; place <= PLACE_LAST; place++) begin
      line = {line, uses_new[place] ? "n" : "o"};
      if (place > PLACE_FIRST && uses_new[place] != uses_new[place - 1])
        switches++;
    end
    $display("TMPL_ENERGY%0d written with its request sampled %0d to %0d edges after the claim of its E: %s (n new E, o old E), acknowledge %0d to %0d edges after the claim",
             TARGET, PLACE_FIRST, PLACE_LAST, line, ack_offset[PLACE_FIRST], ack_offset[PLACE_LAST]);
    $display("TMPL_SCALE%0d rewritten at the same edges: every block sorted as with no write; %0d amplitude jobs with one product per amplitude",
             TARGET, jobs);
    if (!finished) begin
      $display("UNIT PASS parameters");
      finished = 1'b1;
      $finish;
    end
  end

  // WATCHDOG
  // A block starts about every 22,000 core cycles.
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
