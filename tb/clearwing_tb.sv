`timescale 1ns/1ps

module clearwing_tb;

  // SIZES AND CODES
  localparam int CMD_DEPTH = 8192;
  localparam int SMP_DEPTH = 32768;
  localparam int EVT_DEPTH = 4096;
  localparam int GROUPS = 4096;
  localparam int EPOCHS = 64;
  localparam int VARS = 32;
  localparam real SMP_PERIOD = 130.208;
  localparam real REG_PERIOD = 80.0;
  localparam real LATENCY_LIMIT = 2666667.0;
  localparam int ACK_TIMEOUT = 4000;             // clk_reg cycles

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_RANGE = 8'h03;
  localparam logic [7:0] OP_WAIT_NS = 8'h04;
  localparam logic [7:0] OP_WAIT_SLOT = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_SMPSEG = 8'h09;
  localparam logic [7:0] OP_EVTSEG = 8'h0A;
  localparam logic [7:0] OP_WAIT_EVENTS = 8'h0B;
  localparam logic [7:0] OP_READ_STORE = 8'h0C;
  localparam logic [7:0] OP_READ_VAR = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_WATCHDOG = 8'h10;
  localparam logic [7:0] OP_RELEASE = 8'h11;
  localparam logic [7:0] OP_READ_ONEOF = 8'h13;
  localparam logic [7:0] OP_SET_VAR = 8'h14;
  localparam logic [7:0] OP_READ_COUNT = 8'h15;
  localparam logic [7:0] OP_CHECK_VAR = 8'h16;
  localparam logic [7:0] OP_SCAN_MODE = 8'h17;

  localparam int MODE_EXACT = 0;
  localparam int MODE_PREFIX = 1;
  localparam int MODE_ANY = 2;

  localparam int VAR_RECEIVED = 0;
  localparam int VAR_INCOMPLETE = 4;
  localparam int VAR_BLOCK_CYCLES = 16;
  localparam int VAR_LANES = 17;
  localparam int VAR_DEADLINE_EXITS = 28;
  localparam int VAR_LIMIT_EXITS = 29;

  // CLOCKS
  real core_period;
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #17.9;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #5.55;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // POWER-ON RESET
  // A reset net that starts low has no falling edge, so the simulator clears
  // an asynchronous-reset flop only at a clock edge, and never behind a
  // closed clock gate, where silicon clears it on the level. Every reset is
  // released once the clocks run and asserted again, so that the second
  // assertion reaches every flop by its edge (run record Power-up state).
  // rst_reg_n and rst_smp_n stay released until their synchronizers and
  // release stages are up (two clk_reg and three clk_smp edges), so that the
  // nets behind them fall as well. Assertions and the sample epochs wait for
  // the last assertion, since the state before it is the power-up one.
  bit powered = 1'b0;

  initial begin
    $assertoff;
    #30.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_smp_n = 1'b1;
    #70.0;
    rst_core_n = 1'b0;                           // 100 ns
    #100.0;
    rst_reg_n = 1'b0;                            // 200 ns
    #250.0;
    rst_smp_n = 1'b0;                            // 450 ns
    #1.0;
    powered = 1'b1;
    $asserton;
  end

  logic evt_valid;
  logic evt_ready = 1'b1;
  logic [31:0] evt_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] smp_data = 40'd0;
  logic [3:0] smp_valid = 4'd0;
  logic [3:0] smp_frame = 4'd0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_out;

  clearwing_sorter dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .scan_in   (18'd0),
    .scan_out  (scan_out)
  );

  // CASE FILES
  string test_name;
  logic [127:0] cmd_mem [0:CMD_DEPTH-1];
  logic [63:0] smp_mem [0:SMP_DEPTH-1];
  logic [63:0] evt_mem [0:EVT_DEPTH-1];

  int smp_base [0:EPOCHS-1];
  int smp_count [0:EPOCHS-1];
  realtime smp_start [0:EPOCHS-1];
  int evt_base [0:EPOCHS-1];
  int evt_count [0:EPOCHS-1];
  int evt_smp [0:EPOCHS-1];

  bit trace = 1'b0;
  bit observe = 1'b0;
  int vars [0:VARS-1];
  bit var_set [0:VARS-1];

  bit finished = 1'b0;

  // Processes run on after $finish, so the command loop stops on this flag.
  task automatic fail(input string message);
    if (!finished)
      $display("BENCH FAIL %s: %s at %0.3f us", test_name, message, $realtime / 1000.0);
    finished = 1'b1;
    $finish;
  endtask

  function automatic string describe(input logic [31:0] word);
    return $sformatf("(timestamp %0d = block %0d offset %0d, shank %0d, template %0d, amplitude %0d)",
                     word[31:16], word[31:20], word[19:16], word[15:14], word[13:9], word[8:0]);
  endfunction

  // SAMPLE LANES
  int smp_epoch = -1;
  int smp_cycle = -1;
  realtime smp_release_time;

  task automatic drive_samples(input int cycle);
    int slot;
    int phase;
    logic [63:0] word;
    logic [15:0] field;
    slot = cycle / 4;
    phase = cycle % 4;
    if (slot >= smp_count[smp_epoch])
      fail($sformatf("sample stream of epoch %0d ran out at slot %0d", smp_epoch, slot));
    word = smp_mem[smp_base[smp_epoch] + slot];
    for (int lane = 0; lane < 4; lane++) begin
      field = word[16 * lane +: 16];
      if (field[10] && phase == int'(field[13:12])) begin
        smp_valid[lane] = 1'b1;
        smp_frame[lane] = field[11];
        smp_data[10 * lane +: 10] = field[9:0];
      end else if (field[10] && field[14] && phase == int'(field[13:12]) - 1) begin
        smp_valid[lane] = 1'b1;
        smp_frame[lane] = field[11];
        smp_data[10 * lane +: 10] = field[9:0] ^ 10'h2A5;
      end else begin
        smp_valid[lane] = 1'b0;
        smp_frame[lane] = 1'b0;
        smp_data[10 * lane +: 10] = 10'h155;
      end
    end
  endtask

  initial begin
    wait (powered);
    forever begin
      @(posedge rst_smp_n);
      smp_release_time = $realtime;
      smp_epoch++;
      if (smp_epoch >= EPOCHS || smp_count[smp_epoch] == 0)
        fail($sformatf("no sample epoch %0d in the case", smp_epoch));
      // The sorter leaves sample reset on the third clk_smp edge, so slot 0 starts on the fourth.
      smp_cycle = -4;
      while (rst_smp_n) begin
        @(posedge clk_smp or negedge rst_smp_n);
        if (!rst_smp_n)
          break;
        smp_cycle++;
        if (smp_cycle == -3 && $realtime - smp_release_time < 1.0)
          fail("rst_smp_n released on a clk_smp edge");
        if (smp_cycle == 0)
          smp_start[smp_epoch] = $realtime;
        @(negedge clk_smp or negedge rst_smp_n);
        if (!rst_smp_n)
          break;
        if (smp_cycle >= -1)
          drive_samples(smp_cycle + 1);
      end
      smp_valid = 4'd0;
      smp_frame = 4'd0;
      smp_data = 40'd0;
    end
  end

  // REGISTER PORT HOST
  int requests_raised = 0;
  realtime host_free_time = -1.0;
  int ack_cycles = 0;                            // from raising reg_req to the falling edge that sees reg_ack

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    int guard;
    aborted = 1'b0;
    rdata = 32'd0;
    // A request directly after the last one starts on the negedge that saw reg_ack fall.
    if ($realtime != host_free_time)
      @(negedge clk_reg);
    guard = 0;
    while (!rst_reg_n || reg_ack) begin
      @(negedge clk_reg);
      if (++guard > ACK_TIMEOUT)
        fail("reg_ack stuck high before a request");
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    requests_raised++;
    guard = 0;
    ack_cycles = 0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      ack_cycles++;
      if (clk_reg == 1'b0 && reg_ack)
        break;
      if (++guard > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for %s of %03x", write ? "write" : "read", addr));
    end
    rdata = reg_rdata;
    // Every 16th request is held one cycle longer, which keeps reg_ack high for a second cycle.
    if (requests_raised % 16 == 0) begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    reg_req = 1'b0;
    if (trace)
      $display("%0.3f us: %s %03x %08x, reg_ack in %0d cycles", $realtime / 1000.0, write ? "write" : "read ", addr,
               write ? data : rdata, ack_cycles);
    guard = 0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        aborted = 1'b1;
        return;
      end
      if (clk_reg == 1'b0 && !reg_ack)
        break;
      if (++guard > ACK_TIMEOUT)
        fail($sformatf("reg_ack does not fall after %s of %03x", write ? "write" : "read", addr));
    end
    host_free_time = $realtime;
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit aborted;
    reg_access(1'b0, addr, 32'd0, rdata, aborted);
    if (aborted)
      fail($sformatf("read of %03x cut by rst_reg_n", addr));
  endtask

  // reg_ack holds until reg_req falls, and reg_rdata with it
  logic ack_seen = 1'b0;
  logic request_seen = 1'b0;
  logic [31:0] ack_data;
  int reset_quiet = 0;

  always @(posedge clk_reg) begin
    reset_quiet = (!rst_core_n || !rst_reg_n) ? 0 : reset_quiet + 1;
    if (ack_seen && reg_ack && reg_rdata != ack_data)
      fail($sformatf("reg_rdata changed from %08x to %08x while reg_ack was high", ack_data, reg_rdata));
    if (ack_seen && !reg_ack && request_seen && reset_quiet > 4)
      fail("reg_ack fell while reg_req was high");
    ack_seen = reg_ack;
    request_seen = reg_req;
    ack_data = reg_rdata;
  end

  // reg_ack across a core reset
  // A core reset gives no exemption here. Only the register side's own reset
  // may end an acknowledge early.
  realtime ack_rise_time = 0.0;
  int acks_in_request = 0;

  always @(posedge reg_req)
    acks_in_request = 0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (reg_req)
      acks_in_request++;
    if (powered && rst_reg_n && acks_in_request > 1)
      fail("second reg_ack for one request");
  end

  always @(negedge reg_ack) begin
    if (powered && rst_reg_n && reg_req)
      fail("reg_ack fell while reg_req was high");
    if (powered && rst_reg_n && $realtime - ack_rise_time < REG_PERIOD - 1.0)
      fail($sformatf("reg_ack high for only %0.1f ns", $realtime - ack_rise_time));
  end

  // EVENT READY
  int ready_mode = 0;
  int ready_probability = 256;
  bit stall_armed = 1'b0;
  int stall_block;
  int stall_cycles;
  int stall_after = 1;                           // events of stall_block or later to let through
  int stall_left = 0;
  logic [31:0] ready_draws = 32'd0;
  int draws_left = 0;

  // One $urandom gives the draws of four cycles.
  always @(posedge clk_core) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      evt_ready <= 1'b0;
    end else if (stall_armed && evt_valid && evt_ready && int'(evt_data[31:20]) >= stall_block
                 && stall_after > 1) begin
      stall_after <= stall_after - 1;
      evt_ready <= 1'b1;
    end else if (stall_armed && evt_valid && evt_ready && int'(evt_data[31:20]) >= stall_block) begin
      stall_armed <= 1'b0;
      stall_left <= stall_cycles - 1;
      evt_ready <= 1'b0;
    end else if (ready_mode == 1) begin
      if (draws_left == 0) begin
        ready_draws = $urandom;
        draws_left = 4;
      end
      evt_ready <= int'(ready_draws[7:0]) < ready_probability;
      ready_draws = ready_draws >> 8;
      draws_left--;
    end else begin
      evt_ready <= 1'b1;
    end
  end

  // EVENT MONITOR
  int event_epoch = 0;
  int pending_epoch = -1;
  int pointer = 0;
  int group_skipped [0:GROUPS-1];
  int group_received [0:GROUPS-1];
  int group_true [0:GROUPS-1];
  bit group_figure [0:GROUPS-1];
  bit group_incomplete [0:GROUPS-1];
  int received_total = 0;
  int received_checked = 0;                      // events of exact and prefix entries
  realtime latency_max = 0.0;
  bit latency_seen = 1'b0;
  int core_reset_cycles = 0;

  function automatic int entry_mode(input int index);
    return int'(evt_mem[index][50:48]);
  endfunction

  function automatic int entry_group(input int index);
    return int'(evt_mem[index][43:32]);
  endfunction

  function automatic int entry_round(input int index);
    return int'(evt_mem[index][47:44]);
  endfunction

  task automatic skip_entry(input int index);
    int group;
    int shank;
    group = entry_group(index);
    shank = int'(evt_mem[index][15:14]);
    case (entry_mode(index))
      MODE_EXACT:
        fail($sformatf("missing event %s", describe(evt_mem[index][31:0])));
      MODE_PREFIX: begin
        if (group_received[group] > entry_round(index))
          fail($sformatf("event of round %0d missing after a later round %s", entry_round(index),
                         describe(evt_mem[index][31:0])));
        if (entry_round(index) < group_skipped[group])
          group_skipped[group] = entry_round(index);
        if (!group_incomplete[group]) begin
          group_incomplete[group] = 1'b1;
          vars[VAR_INCOMPLETE + shank]++;
        end
      end
      default: ;
    endcase
  endtask

  task automatic accept_entry(input int index);
    int group;
    int shank;
    int frame;
    int epoch;
    logic [15:0] field;
    realtime edge_time;
    realtime latency;
    group = entry_group(index);
    shank = int'(evt_mem[index][15:14]);
    if (entry_mode(index) == MODE_PREFIX) begin
      if (group_skipped[group] < entry_round(index))
        fail($sformatf("event of round %0d after a lost earlier round %s", entry_round(index),
                       describe(evt_mem[index][31:0])));
      if (entry_round(index) > group_received[group])
        group_received[group] = entry_round(index);
    end
    if (evt_mem[index][51])
      group_true[group]++;
    if (entry_mode(index) != MODE_ANY)
      received_checked++;
    if (evt_mem[index][53]) begin
      epoch = evt_smp[event_epoch];
      frame = int'(evt_mem[index][31:16]);
      field = smp_mem[smp_base[epoch] + 64 * frame][16 * shank +: 16];
      edge_time = smp_start[epoch] + (256.0 * frame + real'(field[13:12])) * SMP_PERIOD;
      latency = $realtime - edge_time;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("event %s left %0.0f ns after its first frame", describe(evt_mem[index][31:0]), latency));
      if (latency > latency_max)
        latency_max = latency;
      latency_seen = 1'b1;
    end
  endtask

  function automatic int find_entry(input int epoch, input int from, input logic [31:0] word);
    for (int i = from; i < evt_base[epoch] + evt_count[epoch]; i++)
      if (evt_mem[i][31:0] == word)
        return i;
    return -1;
  endfunction

  task automatic close_epoch();
    for (int i = pointer; i < evt_base[event_epoch] + evt_count[event_epoch]; i++)
      skip_entry(i);
    pointer = evt_base[event_epoch] + evt_count[event_epoch];
  endtask

  task automatic next_epoch();
    close_epoch();
    event_epoch = pending_epoch;
    pending_epoch = -1;
    pointer = evt_base[event_epoch];
  endtask

  task automatic take_event(input logic [31:0] word);
    int index;
    if (trace || observe)
      $display("%0.3f us: event %s", $realtime / 1000.0, describe(word));
    if (observe)
      return;
    index = find_entry(event_epoch, pointer, word);
    if (index < 0 && pending_epoch >= 0) begin
      next_epoch();
      index = find_entry(event_epoch, pointer, word);
    end
    if (index < 0) begin
      if (pointer < evt_base[event_epoch] + evt_count[event_epoch])
        fail($sformatf("unexpected event %s, next expected %s", describe(word), describe(evt_mem[pointer][31:0])));
      else
        fail($sformatf("unexpected event %s, none expected", describe(word)));
    end
    for (int i = pointer; i < index; i++)
      skip_entry(i);
    accept_entry(index);
    pointer = index + 1;
    received_total++;
    vars[VAR_RECEIVED + int'(word[15:14])]++;
  endtask

  // A word not taken stays on the port until it is.
  logic held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (evt_valid && core_reset_cycles > 1)
        fail("evt_valid high during a core reset");
    end else begin
      core_reset_cycles = 0;
      if (held_valid && !(evt_valid && evt_data == held_data))
        fail($sformatf("event %s withdrawn or changed while evt_ready was low", describe(held_data)));
      if (evt_valid && evt_ready)
        take_event(evt_data);
    end
    held_valid = rst_core_n && evt_valid && !evt_ready;
    held_data = evt_data;
  end

  // RESETS
  task automatic apply_reset(input logic [7:0] mask, input logic [15:0] flags, input int delay,
                             input longint length_ps, input int new_epoch, input int requests_before);
    if (flags[1])
      wait (requests_raised > requests_before);
    if (flags[5]) begin
      @(posedge reg_ack);
      #(delay / 1000.0);
    end else if (flags[2]) begin
      repeat (delay) @(posedge clk_core);
      #1.0;
    end else if (flags[4]) begin
      wait (smp_cycle >= 4 * (delay % 65536));
      #(real'(delay >> 16));
    end else begin
      #(delay / 1000.0);
    end
    if (mask[0])
      rst_core_n = 1'b0;
    if (mask[1])
      rst_smp_n = 1'b0;
    if (mask[2])
      rst_reg_n = 1'b0;
    if (mask[0])
      for (int shank = 0; shank < 4; shank++)
        vars[VAR_RECEIVED + shank] = 0;
    if (new_epoch >= 0)
      pending_epoch = new_epoch;
    #(length_ps / 1000.0);
    if (flags[3]) begin
      @(posedge clk_reg);
      #5.0;
    end
    if (mask[0])
      rst_core_n = 1'b1;
    if (mask[1])
      rst_smp_n = 1'b1;
    if (mask[2])
      rst_reg_n = 1'b1;
  endtask

  // COMMANDS
  logic [127:0] command;
  logic [7:0] op;
  logic [7:0] sub;
  logic [15:0] aux;
  logic [31:0] arg_a;
  logic [31:0] arg_b;
  logic [31:0] arg_c;
  int pc;

  task automatic check_read(input logic [31:0] value, input bit pass, input string expectation);
    if (!pass)
      fail($sformatf("command %0d: read of %03x gave %08x, expected %s", pc, arg_a[9:0], value, expectation));
  endtask

  task automatic print_figures(input bit events);
    int fewest;
    int expected;
    int short_blocks;
    bit any;
    fewest = 0;
    any = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (group_figure[g] && (!any || group_true[g] < fewest)) begin
        fewest = group_true[g];
        any = 1'b1;
      end
    if (var_set[VAR_BLOCK_CYCLES])
      $display("FIGURE block_cycles %0d", vars[VAR_BLOCK_CYCLES]);
    if (any)
      $display("FIGURE spikes_per_block %0d", fewest);
    if (var_set[VAR_LANES])
      $display("FIGURE lanes %0d", vars[VAR_LANES]);
    if (latency_seen)
      $display("FIGURE event_latency_ns %0d", longint'(latency_max));
    if (var_set[VAR_DEADLINE_EXITS])
      $display("FIGURE deadline_exits %0d", vars[VAR_DEADLINE_EXITS]);
    if (var_set[VAR_LIMIT_EXITS])
      $display("FIGURE limit_exits %0d", vars[VAR_LIMIT_EXITS]);

    // Events so far against the model's exact and prefix entries of the closed epochs
    if (events) begin
      expected = 0;
      for (int epoch = 0; epoch <= event_epoch; epoch++)
        for (int i = evt_base[epoch]; i < evt_base[epoch] + evt_count[epoch]; i++)
          if (entry_mode(i) != MODE_ANY)
            expected++;
      short_blocks = 0;
      for (int shank = 0; shank < 4; shank++)
        short_blocks += vars[VAR_INCOMPLETE + shank];
      $display("FIGURE events %0d", received_checked);
      $display("FIGURE model_events %0d", expected);
      $display("FIGURE blocks_short %0d", short_blocks);
    end
  endtask

  initial begin
    logic [31:0] value;
    bit aborted;
    bit pass;
    int guard;
    int field;
    for (int i = 0; i < EPOCHS; i++) begin
      smp_count[i] = 0;
      evt_count[i] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_skipped[g] = 1000;
      group_received[g] = -1;
      group_true[g] = 0;
      group_figure[g] = 1'b0;
      group_incomplete[g] = 1'b0;
    end
    for (int v = 0; v < VARS; v++) begin
      vars[v] = 0;
      var_set[v] = 1'b0;
    end
    trace = $test$plusargs("trace");
    observe = $test$plusargs("observe");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME");
    end
    // A missing command file leaves the marker, which must not read as the end of a run
    cmd_mem[0] = {8'hFF, 120'd0};
    $readmemh({"tests/cases/", test_name, ".cmd"}, cmd_mem);
    if (cmd_mem[0][127:120] == 8'hFF)
      fail({"no command file tests/cases/", test_name, ".cmd"});
    // No sample or event word has bit 63 set, so the marker left in word 0 shows a missing or empty file
    smp_mem[0] = '1;
    evt_mem[0] = '1;
    $readmemh({"tests/cases/", test_name, ".smp"}, smp_mem);
    $readmemh({"tests/cases/", test_name, ".evt"}, evt_mem);
    if (&smp_mem[0])
      fail({"missing or empty sample file tests/cases/", test_name, ".smp"});
    if (&evt_mem[0])
      fail({"missing or empty event file tests/cases/", test_name, ".evt"});
    $display("clearwing_tb: %s, clk_core %0.3f ns", test_name, core_period);

    for (pc = 0; pc < CMD_DEPTH && !finished; pc++) begin
      command = cmd_mem[pc];
      {op, sub, aux, arg_a, arg_b, arg_c} = command;
      case (op)
        OP_END: begin
          if (pending_epoch >= 0)
            next_epoch();
          close_epoch();
          if (observe)
            fail("events observed, not checked");
          $display("clearwing_tb: %0d events checked, end at %0.1f us", received_total, $realtime / 1000.0);
          if (!finished)
            $display("BENCH PASS");
          finished = 1'b1;
          $finish;
        end
        OP_SMPSEG: begin
          smp_base[int'(sub)] = int'(arg_a);
          smp_count[int'(sub)] = int'(arg_b);
        end
        OP_EVTSEG: begin
          evt_base[int'(sub)] = int'(arg_a);
          evt_count[int'(sub)] = int'(arg_b);
          evt_smp[int'(sub)] = int'(arg_c);
          for (int i = int'(arg_a); i < int'(arg_a + arg_b); i++)
            if (evt_mem[i][52])
              group_figure[entry_group(i)] = 1'b1;
          if (sub == 0)
            pointer = evt_base[0];
        end
        OP_WATCHDOG: begin
          automatic real limit = real'(arg_a) * 1000.0;
          fork
            begin
              #(limit);
              fail("watchdog");
            end
          join_none
        end
        OP_WRITE: begin
          reg_access(1'b1, arg_a[9:0], arg_b, value, aborted);
        end
        OP_READ: begin
          reg_read(arg_a[9:0], value);
          check_read(value, (value & arg_c) == arg_b, $sformatf("%08x under mask %08x", arg_b, arg_c));
          if (sub != 0 && ack_cycles != int'(sub))
            fail($sformatf("command %0d: reg_ack of the read of %03x seen after %0d clk_reg cycles, expected %0d", pc,
                           arg_a[9:0], ack_cycles, sub));
        end
        OP_READ_RANGE: begin
          reg_read(arg_a[9:0], value);
          check_read(value, value >= arg_b && value <= arg_c, $sformatf("%0d to %0d", arg_b, arg_c));
        end
        OP_READ_ONEOF: begin
          reg_read(arg_a[9:0], value);
          check_read(value, value == arg_b || value == arg_c, $sformatf("%08x or %08x", arg_b, arg_c));
        end
        OP_READ_STORE: begin
          reg_read(arg_a[9:0], value);
          field = int'((value >> arg_b) & arg_c);
          if (aux == 1 && var_set[int'(sub)])
            vars[int'(sub)] = field > vars[int'(sub)] ? field : vars[int'(sub)];
          else if (aux == 2 && var_set[int'(sub)])
            vars[int'(sub)] += field;
          else
            vars[int'(sub)] = field;
          var_set[int'(sub)] = 1'b1;
        end
        OP_READ_VAR: begin
          reg_read(arg_a[9:0], value);
          field = vars[int'(sub)] + int'(signed'(arg_b));
          case (aux)
            0: pass = int'(value) == field;
            1: pass = int'(value) >= field;
            default: pass = int'(value) <= field;
          endcase
          check_read(value, pass, $sformatf("%s %0d from the bench", aux == 0 ? "=" : aux == 1 ? ">=" : "<=", field));
        end
        OP_READ_COUNT: begin
          reg_read(arg_a[9:0], value);
          if (!aux[8])
            check_read(value, value == arg_b || value == arg_c, $sformatf("%08x or %08x", arg_b, arg_c));
          if (value == arg_b) begin
            vars[int'(sub)]++;
            if (aux[7:0] != 0)
              vars[int'(aux[7:0]) - 1]++;
          end
        end
        OP_SET_VAR: begin
          vars[int'(sub)] = int'(arg_a);
        end
        OP_CHECK_VAR: begin
          field = aux[3] ? vars[int'(arg_a)] : int'(arg_a);
          case (aux[1:0])
            0: pass = vars[int'(sub)] == field;
            1: pass = vars[int'(sub)] >= field;
            default: pass = vars[int'(sub)] <= field;
          endcase
          if (!pass)
            fail($sformatf("command %0d: bench variable %0d is %0d against %0d", pc, sub, vars[int'(sub)], field));
        end
        OP_WAIT_NS: begin
          #(real'(arg_a));
        end
        OP_WAIT_SLOT: begin
          if (aux[0] && (smp_epoch > int'(sub) || (smp_epoch == int'(sub) && smp_cycle >= 4 * int'(arg_a) + 4)))
            fail($sformatf("command %0d: schedule late for slot %0d of sample epoch %0d", pc, arg_a, sub));
          wait (smp_epoch > int'(sub) || (smp_epoch == int'(sub) && smp_cycle >= 4 * int'(arg_a)));
          #(real'(arg_b) / 1000.0);
        end
        OP_RESET: begin
          if (aux[0])
            apply_reset(sub, aux, int'(arg_a), longint'(arg_b), int'(signed'(arg_c)), requests_raised);
          else begin
            automatic logic [7:0] mask = sub;
            automatic logic [15:0] flags = aux;
            automatic int delay = int'(arg_a);
            automatic longint length = longint'(arg_b);
            automatic int epoch = int'(signed'(arg_c));
            automatic int requests_before = requests_raised;
            fork
              apply_reset(mask, flags, delay, length, epoch, requests_before);
            join_none
          end
        end
        OP_RELEASE: begin
          if (sub[1]) begin
            @(negedge clk_smp);
            #1.0;
          end
          if (sub[0])
            rst_core_n = 1'b1;
          if (sub[1])
            rst_smp_n = 1'b1;
          if (sub[2])
            rst_reg_n = 1'b1;
        end
        OP_READY: begin
          case (sub)
            0: ready_mode = 0;
            1: begin
              ready_mode = 1;
              ready_probability = int'(arg_a);
            end
            default: begin
              stall_block = int'(arg_b);
              stall_cycles = int'(arg_a);
              stall_after = int'(arg_c);
              stall_armed = 1'b1;
            end
          endcase
        end
        OP_WAIT_EVENTS: begin
          guard = 0;
          while (event_epoch < int'(sub) || (event_epoch == int'(sub) && pointer <= evt_base[int'(sub)] + int'(arg_a))) begin
            #1000.0;
            if (++guard > int'(arg_b))
              fail($sformatf("command %0d: expected event %s did not come", pc,
                             describe(evt_mem[event_epoch == int'(sub) ? pointer : evt_base[int'(sub)]][31:0])));
          end
        end
        OP_FIGURES: begin
          print_figures(sub[0]);
        end
        OP_SCAN_MODE: begin
          scan_mode = sub[0];
        end
        default: fail($sformatf("command %0d: unknown operation %02x", pc, op));
      endcase
    end
    if (!finished)
      fail("command list without end");
  end

endmodule
