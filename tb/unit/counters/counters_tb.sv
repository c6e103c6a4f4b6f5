`timescale 1ns/1ps

module counters_tb;

  localparam real CORE_HALF = 4.237;
  localparam int  LIMIT     = 65535;

  // INPUTS
  // 0 to 7 the shank counters in register order from BLOCKS, 8 to 11
  // DROPPED0 to 3, 12 to 15 LANE_LOST bits 0 to 3, 16 to 19 MISSING bits 0 to 3
  localparam int INPUTS = 20;
  localparam int COUNTERS = 12;

  function automatic string input_name(input int index);
    string shank_names [8] = '{"BLOCKS", "EVENTS", "DEADLINE_EXITS", "LIMIT_EXITS",
                               "WIDE_RESCANS", "QUEUE_WAITS", "SLIPS", "MISSING_SAMPLES"};
    if (index < 8)
      return shank_names[index];
    if (index < 12)
      return $sformatf("DROPPED%0d", index - 8);
    if (index < 16)
      return $sformatf("LANE_LOST bit %0d", index - 12);
    return $sformatf("MISSING bit %0d", index - 16);
  endfunction

  // CLOCK AND UNITS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_HALF) clk = ~clk;
  end

  logic [INPUTS-1:0] drive = '0;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [6:0]  cfg_addr = 7'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  shank_config #(
    .LANES (8)
  ) shank (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .enable           (),
    .threshold        (),
    .bank_write       (),
    .bank_index       (),
    .bank_value       (),
    .bank_read_index  (),
    .bank_read_busy   (1'b0),
    .bank_read_value  (52'd0),
    .window_request   (),
    .window_write     (),
    .window_macro     (),
    .window_addr      (),
    .window_high      (),
    .window_data      (),
    .window_grant     (1'b0),
    .tmpl0_q          (64'd0),
    .tmpl1_q          (64'd0),
    .ring_running     (1'b1),
    .scan_started     (1'b0),
    .count_blocks     (drive[0]),
    .count_events     (drive[1]),
    .count_deadline   (drive[2]),
    .count_limit      (drive[3]),
    .count_wide       (drive[4]),
    .count_queue_wait (drive[5]),
    .count_slip       (drive[6]),
    .count_missing    (drive[7]),
    .cycles_valid     (1'b0),
    .block_cycles     (16'd0)
  );

  logic        access_start = 1'b0;
  logic        access_write = 1'b0;
  logic [9:0]  access_addr = 10'd0;
  logic [31:0] access_wdata = 32'd0;
  logic        access_done;
  logic [31:0] access_rdata;

  register_block top (
    .clk_core          (clk),
    .core_rst_n        (rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .cfg_req           (),
    .cfg_ack           (4'd0),
    .cfg_rdata         (128'd0),
    .shank_enable      (),
    .timeout           (),
    .merge_block       (12'd0),
    .merge_open        (1'b0),
    .lane_lost_set     (drive[15:12]),
    .missing_set       (drive[19:16]),
    .dropped_increment (drive[11:8])
  );

  // RESULT
  bit finished = 1'b0;
  int checks = 0;

  task automatic fail(input string message);
    if (!finished) begin
      $display("%0d: %s", cycle, message);
      $display("UNIT FAIL counters");
      finished = 1'b1;
      $finish;
    end
  endtask

  // EDGES AND INPUT PLAN
  // Accesses are driven and sampled at falling edges, where cycle is the
  // number of the rising edge just before. The planned increments and sets
  // change 1 ns after a rising edge, and a pulse at edge E is high in the
  // cycle that ends on E, which is where the unit samples it.
  longint cycle = 0;
  longint pulse_edge [INPUTS];
  int     run_left [INPUTS];

  always @(posedge clk)
    cycle++;

  always @(posedge clk) begin
    #1;
    for (int index = 0; index < INPUTS; index++) begin
      drive[index] = pulse_edge[index] == cycle + 1 || run_left[index] > 0;
      if (run_left[index] > 0)
        run_left[index]--;
    end
  end

  task automatic wait_edge(input longint target);
    do
      @(negedge clk);
    while (cycle < target);
  endtask

  // ACCESSES
  // Each starts at a falling edge. The unit executes a write on the edge
  // that raises its acknowledge, which these return.
  task automatic shank_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] result, output longint execute_edge);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do
      @(negedge clk);
    while (!cfg_ack);
    execute_edge = cycle;
    result = cfg_rdata;
    @(negedge clk);
    cfg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic top_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] result, output longint execute_edge);
    access_start = 1'b1;
    access_write = write;
    access_addr  = address;
    access_wdata = data;
    @(negedge clk);
    access_start = 1'b0;
    if (!access_done)
      fail("top access not done in one cycle");
    execute_edge = cycle;
    result = access_rdata;
    @(negedge clk);
  endtask

  // register of input index, and the clearing write
  task automatic read_input(input int index, output int value);
    logic [31:0] data;
    longint unused;
    if (index < 8) begin
      shank_access(1'b0, 7'h08 + 7'(index), 32'd0, data, unused);
      value = data;
    end else if (index < 12) begin
      top_access(1'b0, 10'h008 + 10'(index - 8), 32'd0, data, unused);
      value = data;
    end else if (index < 16) begin
      top_access(1'b0, 10'h002, 32'd0, data, unused);
      if (data[31:4] != 28'd0)
        fail($sformatf("LANE_LOST reads %h", data));
      value = data[index - 12];
    end else begin
      top_access(1'b0, 10'h003, 32'd0, data, unused);
      if (data[31:4] != 28'd0)
        fail($sformatf("MISSING reads %h", data));
      value = data[index - 16];
    end
  endtask

  task automatic clear_input(input int index, input logic [31:0] data, output longint execute_edge);
    logic [31:0] unused;
    if (index < 8)
      shank_access(1'b1, 7'h08 + 7'(index), data, unused, execute_edge);
    else if (index < 12)
      top_access(1'b1, 10'h008 + 10'(index - 8), data, unused, execute_edge);
    else if (index < 16)
      top_access(1'b1, 10'h002, data, unused, execute_edge);
    else
      top_access(1'b1, 10'h003, data, unused, execute_edge);
  endtask

  task automatic expect_input(input int index, input int expected, input string when);
    int value;
    read_input(index, value);
    checks++;
    if (value != expected)
      fail($sformatf("%s reads %0d %s, expected %0d", input_name(index), value, when, expected));
  endtask

  task automatic run_input(input int index, input int cycles);
    run_left[index] = cycles;
    wait_edge(cycle + cycles + 1);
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

  // clearing data: the tested bit of a sticky register and random others
  function automatic logic [31:0] clearing_data(input int index);
    logic [31:0] data;
    data = next_random();
    if (index >= 12)
      data[(index - 12) % 4] = 1'b1;
    return data;
  endfunction

  // COLLISIONS
  // The increment or set is placed on each edge from two before the
  // clearing write's request to three after the write executes. The
  // execute edge comes from a first write, and every placement checks it.
  longint clear_delay [INPUTS];

  task automatic collide(input int index, input int place, input bit preset);
    longint request;
    longint execute;
    longint pulse;
    int     preload;
    int     expected;
    string  when;

    // start value
    if (index < COUNTERS) begin
      preload = 1 + next_random() % 5;
      run_input(index, preload);
      expect_input(index, preload, "after the preload");
    end else if (preset) begin
      run_input(index, 1);
      expect_input(index, 1, "after its set");
    end

    request = cycle + 4;
    pulse = request + clear_delay[index] + place;
    pulse_edge[index] = pulse;
    wait_edge(request);
    clear_input(index, clearing_data(index), execute);
    if (execute != request + clear_delay[index])
      fail($sformatf("clearing write of %s executed on edge %0d, expected %0d",
                     input_name(index), execute, request + clear_delay[index]));
    wait_edge(pulse + 1);
    pulse_edge[index] = -1;

    // A counter that increments in the cycle of a clearing write is
    // cleared. A sticky bit that is set in that cycle stays set.
    if (index < COUNTERS)
      expected = pulse > execute ? 1 : 0;
    else
      expected = pulse >= execute ? 1 : 0;
    when = (index < COUNTERS) ? "after an increment" : "after a set";
    if (pulse == execute)
      when = {when, " in the cycle of its clearing write"};
    else if (pulse > execute)
      when = {when, $sformatf(" %0d cycles after its clearing write", pulse - execute)};
    else
      when = {when, $sformatf(" %0d cycles before its clearing write", execute - pulse)};
    expect_input(index, expected, when);

    if (expected != 0) begin
      clear_input(index, clearing_data(index), execute);
      expect_input(index, 0, "after a second clearing write");
    end
  endtask

  // Other sticky bits keep their value when the write leaves them at 0.
  task automatic sticky_mask(input int register_base);
    logic [31:0] data;
    logic [31:0] value;
    longint unused;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      run_input(register_base + bit_index, 1);
    data = {next_random(), 4'b0000} | 32'(4'b0101);
    top_access(1'b1, register_base == 12 ? 10'h002 : 10'h003, data, value, unused);
    top_access(1'b0, register_base == 12 ? 10'h002 : 10'h003, 32'd0, value, unused);
    checks++;
    if (value != 32'b1010)
      fail($sformatf("%s reads %b after a write of 0101, expected 1010",
                     register_base == 12 ? "LANE_LOST" : "MISSING", value[3:0]));
    top_access(1'b1, register_base == 12 ? 10'h002 : 10'h003, 32'hf, value, unused);
  endtask

  // SEQUENCE
  initial begin
    int value;
    longint request;
    longint execute;
    int order [INPUTS];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9E3779B9 + 1;
    foreach (pulse_edge[index]) begin
      pulse_edge[index] = -1;
      run_left[index] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // execute edge of each clearing write after its request
    for (int index = 0; index < INPUTS; index++) begin
      request = cycle;
      clear_input(index, clearing_data(index), execute);
      clear_delay[index] = execute - request;
      if (clear_delay[index] < 1 || clear_delay[index] > 4)
        fail($sformatf("clearing write of %s took %0d edges", input_name(index), clear_delay[index]));
    end

    // collisions in a seeded order
    foreach (order[index])
      order[index] = index;
    for (int i = INPUTS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = int'(next_random() % (i + 1));
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      for (int place = -2 - int'(clear_delay[order[i]]); place <= 3; place++) begin
        collide(order[i], place, 1'b0);
        if (order[i] >= COUNTERS)
          collide(order[i], place, 1'b1);
      end
    end
    sticky_mask(12);
    sticky_mask(16);
    $display("collisions: %0d counters and 8 sticky bits, each placed on every edge from two before the request to three after the write",
             COUNTERS);

    // increments held through a clearing write count from the edge after it
    for (int index = 0; index < COUNTERS; index++) begin
      request = cycle;
      run_left[index] = int'(clear_delay[index]) + 8;
      clear_input(index, 32'd0, execute);
      wait_edge(request + clear_delay[index] + 10);
      expect_input(index, int'(request + clear_delay[index] + 9 - execute), "with increments held through its clearing write");
    end

    // saturation, every counter together
    for (int index = 0; index < COUNTERS; index++) begin
      clear_input(index, 32'd0, execute);
      run_left[index] = 0;
    end
    for (int index = 0; index < COUNTERS; index++)
      run_left[index] = LIMIT - 1;
    wait_edge(cycle + LIMIT + 1);
    for (int index = 0; index < COUNTERS; index++)
      expect_input(index, LIMIT - 1, "after 65,534 increments");
    for (int index = 0; index < COUNTERS; index++)
      run_left[index] = 1;
    wait_edge(cycle + 3);
    for (int index = 0; index < COUNTERS; index++)
      expect_input(index, LIMIT, "after 65,535 increments");
    for (int index = 0; index < COUNTERS; index++)
      run_left[index] = 100;
    wait_edge(cycle + 102);
    for (int index = 0; index < COUNTERS; index++)
      expect_input(index, LIMIT, "after 65,635 increments");
    for (int index = 0; index < COUNTERS; index++) begin
      clear_input(index, 32'd0, execute);
      run_input(index, 1);
      expect_input(index, 1, "after a clear at saturation and one increment");
    end
    $display("saturation: %0d counters hold 65,535 after 65,635 increments and count again after a clear", COUNTERS);

    $display("%0d reads checked", checks);
    if (!finished) begin
      $display("UNIT PASS counters");
      finished = 1'b1;
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #(2.0e6);
    fail("watchdog: 2 ms of simulated time");
  end

endmodule
