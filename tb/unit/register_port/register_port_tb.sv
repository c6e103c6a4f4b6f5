`timescale 1ns/1ps

module register_port_tb;

  // CLOCKS AND LIMITS
  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD = 130.208;
  localparam real REG_PERIOD = 80.0;
  localparam real FAST_REG_PERIOD = 20.0;               // outside the interface, see the fast segment
  localparam real CORE_RESET_LENGTH = 4.0 * SMP_PERIOD; // minimum of rst_core_n
  localparam real REG_RESET_LENGTH = 4.0 * REG_PERIOD;  // minimum of rst_reg_n
  localparam real TIME_LIMIT = 20.0e6;                  // ns
  localparam int  ACK_LIMIT = 400;                      // clk_reg cycles
  localparam int  OFFSETS = 96;                         // clk_core cycles swept from reg_req rising

  localparam int KIND_CORE = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_BOTH = 2;
  localparam int KINDS = 3;

  string kind_name [KINDS] = '{"rst_core_n", "rst_reg_n", "both"};

  localparam int TYPE_WINDOW_WRITE = 0;
  localparam int TYPE_WINDOW_READ = 1;
  localparam int TYPE_ID_READ = 2;
  localparam int TYPE_ENABLE_WRITE = 3;
  localparam int TYPES = 4;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SHANK_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_CTRL = 10'h080;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h081;
  localparam logic [9:0] ADDR_TMPL_ADDR = 10'h082;
  localparam logic [9:0] ADDR_TMPL_DATA = 10'h083;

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
  real  reg_half = REG_PERIOD / 2.0;

  // DESIGN
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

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
    .rst_smp_n        (1'b1),
    .rst_reg_n        (rst_reg_n),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .shank_core_rst_n (shank_core_rst_n),
    .shank_smp_rst_n  (shank_smp_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_up_reg      (core_up_reg),
    .merge_restart    (merge_restart)
  );

  wire        port_request;
  wire        port_acknowledge;
  wire        command_write;
  wire [9:0]  command_addr;
  wire [31:0] command_wdata;
  wire        access_start;
  wire        access_write;
  wire [9:0]  access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;

  reg_port_reg u_reg_port_reg (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .core_up       (core_up_reg),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (port_request),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .acknowledge   (port_acknowledge),
    .read_data     (access_rdata)
  );

  reg_port_core u_reg_port_core (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .request       (port_request),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .acknowledge   (port_acknowledge),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done)
  );

  wire [3:0]   cfg_req;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;
  wire [3:0]   shank_enable;
  wire [19:0]  timeout;

  register_block u_register_block (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .shank_enable      (shank_enable),
    .timeout           (timeout),
    .merge_block       (12'd0),
    .merge_open        (1'b0),
    .lane_lost_set     (4'd0),
    .missing_set       (4'd0),
    .dropped_increment (4'd0)
  );

  // Shank 0's registers and template window, with a model of its template store
  wire        window_request;
  wire        window_write;
  wire        window_macro;
  wire [8:0]  window_addr;
  wire        window_high;
  wire [31:0] window_data;
  logic       window_grant = 1'b0;
  logic [63:0] tmpl0_q = 64'd0;
  logic [63:0] tmpl1_q = 64'd0;
  wire [4:0]  bank_read_index;
  wire        bank_write;
  wire [4:0]  bank_index;
  wire [51:0] bank_value;
  logic [51:0] bank [32];

  shank_config #(
    .LANES (8)
  ) u_config (
    .clk              (clk_core),
    .rst_n            (shank_core_rst_n[0]),
    .cfg_req          (cfg_req[0]),
    .cfg_write        (access_write),
    .cfg_addr         (access_addr[6:0]),
    .cfg_wdata        (access_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[31:0]),
    .enable           (),
    .threshold        (),
    .bank_write       (bank_write),
    .bank_index       (bank_index),
    .bank_value       (bank_value),
    .bank_read_index  (bank_read_index),
    .bank_read_busy   (1'b0),
    .bank_read_value  (bank[bank_read_index]),
    .window_request   (window_request),
    .window_write     (window_write),
    .window_macro     (window_macro),
    .window_addr      (window_addr),
    .window_high      (window_high),
    .window_data      (window_data),
    .window_grant     (window_grant),
    .tmpl0_q          (tmpl0_q),
    .tmpl1_q          (tmpl1_q),
    .ring_running     (1'b0),
    .scan_started     (1'b0),
    .count_blocks     (1'b0),
    .count_events     (1'b0),
    .count_deadline   (1'b0),
    .count_limit      (1'b0),
    .count_wide       (1'b0),
    .count_queue_wait (1'b0),
    .count_slip       (1'b0),
    .count_missing    (1'b0),
    .cycles_valid     (1'b0),
    .block_cycles     (16'd0)
  );

  // The store grants a window access in a random later cycle and keeps its
  // contents through a reset, like the SRAM.
  logic [63:0] store [2][512];
  logic        read_macro_q = 1'b0;
  logic [8:0]  read_addr_q = 9'd0;

  always @(posedge clk_core) begin
    if (window_request && window_grant) begin
      if (window_write) begin
        if (window_high)
          store[window_macro][window_addr][63:32] <= window_data;
        else
          store[window_macro][window_addr][31:0] <= window_data;
      end
      read_macro_q <= window_macro;
      read_addr_q <= window_addr;
    end
    tmpl0_q <= store[0][read_addr_q];
    tmpl1_q <= store[1][read_addr_q];
    if (bank_write)
      bank[bank_index] <= bank_value;
  end

  always @(negedge clk_core)
    window_grant <= pick(3) == 0;

  // shanks 1 to 3 answer every access in the next cycle with zero
  logic [3:1] other_ack = 3'd0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      other_ack <= 3'd0;
    else
      other_ack <= cfg_req[3:1] & ~other_ack;
  end

  assign cfg_ack[3:1] = other_ack;
  assign cfg_rdata[127:32] = 96'd0;

  // RESULT
  bit finished = 1'b0;
  bit trace = 1'b0;

  task automatic fail(input string message);
    if (!finished)
      $display("UNIT FAIL register_port: %s at %0.3f us", message, $realtime / 1000.0);
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("watchdog, the trials did not finish");
  end

  // REFERENCE MODEL
  // Register values as the interface defines them, changed only by the
  // executions that the monitor sees and by core resets.
  logic [3:0]  model_enable;
  logic [19:0] model_timeout;
  logic        model_ctrl;
  logic [31:0] model_threshold;
  logic [10:0] model_tmpl_addr;
  logic [31:0] model_store [2048];

  task automatic model_reset();
    model_enable = 4'hF;
    model_timeout = 20'd58000;
    model_ctrl = 1'b1;
    model_threshold = 32'hFFFFFFFF;
    model_tmpl_addr = 11'd0;
  endtask

  function automatic logic [31:0] model_read(input logic [9:0] addr);
    case (addr)
      ADDR_ID:           return 32'hC1EA5047;
      ADDR_SHANK_ENABLE: return {28'd0, model_enable};
      ADDR_TIMEOUT:      return {12'd0, model_timeout};
      ADDR_CTRL:         return {31'd0, model_ctrl};
      ADDR_THRESHOLD:    return model_threshold;
      ADDR_TMPL_ADDR:    return {21'd0, model_tmpl_addr};
      default:           return 32'd0;
    endcase
  endfunction

  // TRANSFER RECORD
  int          transfer_count = 0;
  bit          transfer_write;
  logic [9:0]  transfer_addr;
  logic [31:0] transfer_wdata;
  int          transfer_executions;
  logic [31:0] transfer_value;
  bit          transfer_core_after;            // rst_core_n asserted after reg_req rose
  bit          transfer_reg_after;             // rst_reg_n asserted after reg_req rose
  bit          transfer_abandoned;
  bit          transfer_closed = 1'b1;
  bit          transfer_acknowledged;
  bit          transfer_taken;                 // the register side has sampled the request
  int          transfer_taken_edge;            // at this clk_reg edge after rst_core_n fell
  bit          transfer_forwarded_in_reset;    // taken while it still saw the core up in reset
  bit          transfer_either;                // taken at the edge where it may see either
  logic [31:0] transfer_data;
  bit          checking = 1'b0;
  bit          garbage = 1'b0;                 // a random start's own accesses may still run
  bit          garbage_reset = 1'b0;

  bit  transfer_busy = 1'b0;                   // from reg_req rising to reg_ack falling
  real transfer_start = 0.0;
  real longest_transfer = 0.0;
  int  late_resets [KINDS][TYPES];

  int executions_total = 0;
  int abandoned_reads = 0;
  int not_executed = 0;
  int raised_in_reset = 0;

  function automatic string transfer_text();
    string operation;
    operation = transfer_write ? "write" : "read";
    return $sformatf("transfer %0d (%s of %03x)", transfer_count, operation, transfer_addr);
  endfunction

  // EXECUTION MONITOR
  // Reads sample the values that the clock edge acts on.
  task automatic executed(input bit write, input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] value;
    value = 32'd0;
    if (addr == ADDR_TMPL_DATA) begin
      if (write)
        model_store[model_tmpl_addr] = wdata;
      else
        value = model_store[model_tmpl_addr];
      model_tmpl_addr = model_tmpl_addr + 11'd1;
    end else if (write) begin
      case (addr)
        ADDR_SHANK_ENABLE: model_enable = wdata[3:0];
        ADDR_TIMEOUT:      model_timeout = wdata[19:0];
        ADDR_CTRL:         model_ctrl = wdata[0];
        ADDR_THRESHOLD:    model_threshold = wdata;
        ADDR_TMPL_ADDR:    model_tmpl_addr = wdata[10:0];
        default: ;
      endcase
    end else begin
      value = model_read(addr);
    end

    executions_total = executions_total + 1;
    if (checking && !garbage) begin
      if (transfer_closed || write != transfer_write || addr != transfer_addr ||
          (write && wdata != transfer_wdata))
        fail($sformatf("access to %03x (write %0b, data %08x) executed, the open transfer is %s",
                       addr, write, wdata, transfer_text()));
      transfer_executions = transfer_executions + 1;
      transfer_value = value;
      if (transfer_executions > 1)
        fail($sformatf("%s executed twice", transfer_text()));
    end
  endtask

  always @(posedge clk_core) begin
    if (garbage && garbage_reset && !u_reg_port_core.busy && !access_start && cfg_req == 4'd0 &&
        u_config.state == 3'd0)
      garbage = 1'b0;
    if (access_start && access_addr[9:7] == 3'd0)
      executed(access_write, access_addr, access_wdata);
    if (u_config.state == 3'd1 && u_config.addr != 7'h03 && !u_config.addr[6])
      executed(u_config.write, {3'd1, u_config.addr}, u_config.data);
    if (window_request && window_grant)
      executed(window_write, ADDR_TMPL_DATA, window_data);
  end

  // PORT RULES
  bit          ack_before = 1'b0;
  bit          request_before = 1'b0;
  logic [31:0] rdata_before = 32'd0;
  real         reg_reset_time = -1.0e9;         // last edge of rst_reg_n
  real         core_fall_time = -1.0e9;

  always @(rst_reg_n) reg_reset_time = $realtime;
  always @(negedge rst_core_n) core_fall_time = $realtime;

  // The host changes reg_req only on the falling edge, so the value at the
  // rising edge is the one the port sampled.
  always @(posedge clk_reg) request_before = reg_req;

  // The register side sees rst_core_n fall two clk_reg edges later, or three if the
  // first stage resolves late. A request that it takes at the first or second edge
  // after the fall is forwarded into the reset and withdrawn, so it is acknowledged
  // after the core is back without executing. One taken from the fourth edge on
  // waits for the core and executes once, and at the third either may happen.
  localparam int CORE_SEEN_EDGES = 2;

  int forwarded_in_reset = 0;
  int core_fall_reg_edges = 0;                  // clk_reg edges since rst_core_n fell
  bit core_fall_clean = 1'b0;                   // the register side was out of reset since
  bit reg_closed = 1'b0;                        // no request taken since rst_reg_n fell

  always @(negedge rst_core_n) begin
    core_fall_reg_edges = 0;
    core_fall_clean = reg_rst_n;
  end

  always @(negedge reg_rst_n) core_fall_clean = 1'b0;

  always @(posedge clk_reg) begin
    core_fall_reg_edges = core_fall_reg_edges + 1;
    if (reg_req && reg_rst_n)
      reg_closed = 1'b0;
    if (transfer_busy && !transfer_taken && reg_req && reg_rst_n) begin
      transfer_taken = 1'b1;
      transfer_taken_edge = core_fall_reg_edges;
      if (!rst_core_n && core_fall_clean && core_fall_reg_edges <= CORE_SEEN_EDGES) begin
        transfer_forwarded_in_reset = 1'b1;
        forwarded_in_reset = forwarded_in_reset + 1;
      end else if (!rst_core_n && core_fall_clean && core_fall_reg_edges == CORE_SEEN_EDGES + 1)
        transfer_either = 1'b1;
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if (!ack_before && reg_ack && !request_before)
        fail("reg_ack rose without a request");
      if (ack_before && reg_ack && reg_rdata != rdata_before)
        fail($sformatf("reg_rdata changed from %08x to %08x while reg_ack was high", rdata_before, reg_rdata));
      if (ack_before && !reg_ack && request_before && rst_reg_n && $realtime - reg_reset_time > 2.0 * reg_half)
        fail("reg_ack fell while reg_req was high");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // An acknowledge that the register side raised before it saw a core reset
  // stays until reg_req falls. It sees the reset two clk_reg edges after
  // rst_core_n falls, and from the third edge on raises none until the core
  // is back.
  always @(posedge reg_ack) begin
    if (checking && !rst_core_n && $realtime - core_fall_time > 6.0 * reg_half)
      fail("reg_ack rose while the core was in reset");
  end

  always @(negedge reg_ack) begin
    if (checking && rst_reg_n && reg_req)
      fail("reg_ack fell while reg_req was high");
  end

  // A register-side reset clears the forwarded request at once, and the core sees it
  // fall through its two-stage synchronizer. An access may start at the first two
  // clk_core edges after rst_reg_n falls, or the third if the first stage resolves
  // late, and then none until the register side takes a new request.
  localparam int SYNC_EDGES = 3;

  int  starts_after_reg_reset = 0;
  int  reg_fall_core_edges = 0;                 // clk_core edges since rst_reg_n fell

  always @(negedge rst_reg_n) begin
    reg_fall_core_edges = 0;
    reg_closed = 1'b1;
  end

  always @(posedge clk_core) reg_fall_core_edges = reg_fall_core_edges + 1;

  always @(negedge clk_core) begin
    if (checking && !garbage && reg_closed && reg_fall_core_edges > SYNC_EDGES && access_start)
      fail($sformatf("an access started at clk_core edge %0d after rst_reg_n fell, with no request taken since",
                     reg_fall_core_edges));
    if (checking && !garbage && reg_closed && access_start)
      starts_after_reg_reset = starts_after_reg_reset + 1;
  end

  // Each side waits for the other to return to zero.
  always @(posedge port_request) begin
    if (checking && !garbage && port_acknowledge)
      fail("request raised while the core still acknowledges the previous transfer");
  end

  // The core's acknowledge is high after a clk_core edge only while its synchronizer
  // shows the request, which is the request as it stood two edges earlier, or three
  // if the first stage resolves late. It may so rise for a request already withdrawn.
  bit [3:0] request_at_edge = 4'd0;             // port_request at the last four clk_core edges
  bit       acknowledge_before = 1'b0;
  int       withdrawn_acknowledges = 0;

  always @(posedge clk_core) request_at_edge = {request_at_edge[2:0], port_request};

  always @(negedge clk_core) begin
    if (checking && !garbage && port_acknowledge && !request_at_edge[2] && !request_at_edge[3])
      fail("core acknowledge high two and three clk_core edges after the request fell");
    if (checking && !garbage && port_acknowledge && !acknowledge_before && !port_request)
      withdrawn_acknowledges = withdrawn_acknowledges + 1;
    acknowledge_before = port_acknowledge;
  end

  // HOST
  // The host changes its outputs on the falling edge of clk_reg, drops reg_req
  // once it sees reg_ack and starts the next request once reg_ack is low. A
  // reset of the register side abandons the transfer.

  // A transfer that no reset met after its request rose executes exactly once,
  // whether or not it was raised during a reset.
  task automatic close_transfer();
    if (transfer_closed)
      return;
    transfer_closed = 1'b1;
    if (transfer_executions == 0)
      not_executed = not_executed + 1;
    if (!transfer_abandoned && !transfer_core_after && !transfer_forwarded_in_reset && !transfer_either &&
        transfer_executions != 1)
      fail($sformatf("%s acknowledged after %0d executions", transfer_text(), transfer_executions));
    if (transfer_forwarded_in_reset && transfer_executions != 0)
      fail($sformatf("%s, forwarded into a core reset, executed %0d times", transfer_text(), transfer_executions));
  endtask

  task automatic transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata);
    int cycles;
    close_transfer();
    transfer_count = transfer_count + 1;
    transfer_write = write;
    transfer_addr = addr;
    transfer_wdata = wdata;
    transfer_executions = 0;
    transfer_value = 32'd0;
    transfer_core_after = 1'b0;
    transfer_reg_after = 1'b0;
    transfer_abandoned = 1'b0;
    transfer_closed = 1'b0;
    transfer_acknowledged = 1'b0;
    transfer_taken = 1'b0;
    transfer_forwarded_in_reset = 1'b0;
    transfer_either = 1'b0;
    if (!rst_core_n || !rst_reg_n)
      raised_in_reset = raised_in_reset + 1;

    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    transfer_busy = 1'b1;
    transfer_start = $realtime;
    if (trace)
      $display("%0.3f us: %s raised", $realtime / 1000.0, transfer_text());

    // acknowledge
    cycles = 0;
    while (!transfer_acknowledged) begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (transfer_reg_after) begin
        reg_req = 1'b0;
        transfer_abandoned = 1'b1;
        transfer_busy = 1'b0;
        return;
      end
      if (clk_reg == 1'b0 && reg_ack) begin
        transfer_acknowledged = 1'b1;
        transfer_data = reg_rdata;
      end
      cycles = (!rst_core_n || !rst_reg_n) ? 0 : cycles + 1;
      if (cycles > ACK_LIMIT)
        fail($sformatf("no reg_ack for %s", transfer_text()));
    end
    reg_req = 1'b0;
    if (trace)
      $display("%0.3f us: %s acknowledged with %08x after %0d executions", $realtime / 1000.0, transfer_text(),
               transfer_data, transfer_executions);

    // A core reset after the request may leave the transfer unexecuted, and
    // a read then returns zero.
    if (!transfer_core_after && !transfer_forwarded_in_reset && !transfer_either && transfer_executions != 1)
      fail($sformatf("%s acknowledged after %0d executions", transfer_text(), transfer_executions));
    if (transfer_forwarded_in_reset && (transfer_executions != 0 || (!write && transfer_data != 32'd0)))
      fail($sformatf("%s, taken at clk_reg edge %0d after rst_core_n fell, acknowledged with %08x after %0d executions",
                     transfer_text(), transfer_taken_edge, transfer_data, transfer_executions));
    if (!write) begin
      if ((transfer_core_after || transfer_forwarded_in_reset || transfer_either) && transfer_data == 32'd0 &&
          (transfer_executions == 0 || transfer_value != 32'd0)) begin
        abandoned_reads = abandoned_reads + 1;
      end else if (transfer_executions == 0) begin
        fail($sformatf("%s returned %08x without being executed", transfer_text(), transfer_data));
      end else if (transfer_data != transfer_value) begin
        fail($sformatf("%s returned %08x, expected %08x", transfer_text(), transfer_data, transfer_value));
      end
    end

    // return to zero
    cycles = 0;
    while (reg_ack && rst_reg_n) begin
      @(negedge clk_reg or negedge rst_reg_n);
      cycles = cycles + 1;
      if (cycles > ACK_LIMIT)
        fail($sformatf("reg_ack does not fall after %s", transfer_text()));
    end
    transfer_busy = 1'b0;
    if (!transfer_core_after && !transfer_reg_after && $realtime - transfer_start > longest_transfer)
      longest_transfer = $realtime - transfer_start;
  endtask

  always @(negedge rst_core_n) transfer_core_after = 1'b1;

  always @(negedge rst_reg_n) transfer_reg_after = 1'b1;

  task automatic check_state();
    @(negedge clk_reg);
    transfer(1'b0, ADDR_TMPL_ADDR, 32'd0);
    @(negedge clk_reg);
    transfer(1'b0, ADDR_SHANK_ENABLE, 32'd0);
  endtask

  // RESETS
  // Each reset is held for exactly its minimum length.
  task automatic pulse(input int kind);
    if (trace)
      $display("%0.3f us: %s asserted", $realtime / 1000.0, kind_name[kind]);
    garbage_reset = 1'b1;
    if (kind != KIND_REG) begin
      rst_core_n = 1'b0;
      model_reset();
    end
    if (kind != KIND_CORE)
      rst_reg_n = 1'b0;
    if (kind == KIND_REG) begin
      #(REG_RESET_LENGTH);
      rst_reg_n = 1'b1;
    end else if (kind == KIND_CORE) begin
      #(CORE_RESET_LENGTH);
      rst_core_n = 1'b1;
    end else begin
      #(REG_RESET_LENGTH);
      rst_reg_n = 1'b1;
      #(CORE_RESET_LENGTH - REG_RESET_LENGTH);
      rst_core_n = 1'b1;
    end
  endtask

  task automatic run_type(input int kind_type);
    case (kind_type)
      TYPE_WINDOW_WRITE: transfer(1'b1, ADDR_TMPL_DATA, next_random());
      TYPE_WINDOW_READ:  transfer(1'b0, ADDR_TMPL_DATA, 32'd0);
      TYPE_ID_READ:      transfer(1'b0, ADDR_ID, 32'd0);
      default:           transfer(1'b1, ADDR_SHANK_ENABLE, {28'd0, 4'(next_random())});
    endcase
  endtask

  // A reset in clk_core cycle offset from the rise of reg_req.
  task automatic offset_trial(input int kind, input int kind_type, input int offset);
    @(negedge clk_reg);
    fork
      run_type(kind_type);
      begin
        repeat (offset) @(posedge clk_core);
        #(0.1 + fraction() * (CORE_PERIOD - 0.2));
        if (!transfer_busy)
          late_resets[kind][kind_type] = late_resets[kind][kind_type] + 1;
        pulse(kind);
      end
    join
    wait (rst_core_n && rst_reg_n);
    check_state();
  endtask

  // A request raised at one of eight points of a reset, or in the first
  // clk_reg cycle after it.
  task automatic raised_trial(input int kind, input int kind_type, input int point);
    real length;
    length = (kind == KIND_REG) ? REG_RESET_LENGTH : CORE_RESET_LENGTH;
    @(negedge clk_reg);
    fork
      pulse(kind);
      begin
        if (point < 8) begin
          #(length * (real'(point) + fraction()) / 8.0);
          @(negedge clk_reg);
          if (!(rst_core_n && rst_reg_n))
            run_type(kind_type);
        end
      end
    join
    if (point >= 8) begin
      @(negedge clk_reg);
      run_type(kind_type);
    end
    wait (rst_core_n && rst_reg_n);
    check_state();
  endtask

  // RANDOM START
  // Every register that the reset clears is set to a random value, the design
  // runs from it for a while, and then the reset is applied.
  task automatic scramble_core();
    u_reset_control.u_core_sync.meta = 1'(next_random());
    u_reset_control.u_core_sync.sync = 1'(next_random());
    u_reset_control.u_core_in_reg.meta = 1'(next_random());
    u_reset_control.u_core_in_reg.sync = 1'(next_random());
    u_reset_control.release_stages[0].core_released = 1'(next_random());
    u_reset_control.top_released = 1'(next_random());
    u_reg_port_core.u_request_sync.meta = 1'(next_random());
    u_reg_port_core.u_request_sync.sync = 1'(next_random());
    u_reg_port_core.busy = 1'(next_random());
    u_reg_port_core.withdrawn = 1'(next_random());
    u_reg_port_core.acknowledge = 1'(next_random());
    u_reg_port_core.access_start = 1'(next_random());
    u_reg_port_core.access_write = 1'(next_random());
    u_reg_port_core.access_addr = 10'(next_random());
    u_reg_port_core.access_wdata = next_random();
    u_register_block.cfg_req = 4'(next_random());
    u_register_block.access_done = 1'(next_random());
    u_register_block.access_rdata = next_random();
    u_register_block.shank_enable = 4'(next_random());
    u_register_block.timeout = 20'(next_random());
    u_config.state = 3'(next_random());
    u_config.addr = 7'(next_random());
    u_config.write = 1'(next_random());
    u_config.data = next_random();
    u_config.cfg_ack = 1'(next_random());
    u_config.cfg_rdata = next_random();
    u_config.enable = 1'(next_random());
    u_config.threshold = next_random();
    u_config.template_addr = 11'(next_random());
    u_config.entry_ready = 1'(next_random());
  endtask

  task automatic scramble_reg();
    u_reset_control.u_reg_sync.meta = 1'(next_random());
    u_reset_control.u_reg_sync.sync = 1'(next_random());
    u_reg_port_reg.u_acknowledge_sync.meta = 1'(next_random());
    u_reg_port_reg.u_acknowledge_sync.sync = 1'(next_random());
    u_reg_port_reg.pending = 1'(next_random());
    u_reg_port_reg.executed = 1'(next_random());
    u_reg_port_reg.reg_rdata = next_random();
    u_reg_port_reg.command_write = 1'(next_random());
    u_reg_port_reg.command_addr = 10'(next_random());
    u_reg_port_reg.command_wdata = next_random();
    u_reg_port_reg.request = 1'(next_random());
    u_reg_port_reg.reg_ack = 1'(next_random());
  endtask

  // The scrambled core may execute any access before the reset, so the
  // model follows what executes, and the templates are loaded again.
  task automatic random_start_trial(input int kind, input int kind_type);
    @(negedge clk_reg);
    #(fraction() * 10.0);
    checking = 1'b0;
    close_transfer();
    garbage = 1'b1;
    garbage_reset = 1'b0;
    if (kind != KIND_REG)
      scramble_core();
    if (kind != KIND_CORE)
      scramble_reg();

    // A register set to 1 under an active asynchronous reset is cleared only
    // at its next clock edge, so the reset comes at least two clk_reg periods later.
    #((2.0 + 4.0 * fraction()) * REG_PERIOD);
    checking = 1'b1;
    fork
      pulse(kind);
      begin
        #(fraction() * REG_RESET_LENGTH);
        @(negedge clk_reg);
        run_type(kind_type);
      end
    join
    wait (rst_core_n && rst_reg_n);
    check_state();
  endtask

  // BACK-TO-BACK TRANSFERS
  // Reads of two registers with different values alternate with window
  // accesses, each request raised in the first cycle that reg_ack is low.
  task automatic back_to_back(input int count);
    transfer(1'b1, ADDR_SHANK_ENABLE, 32'h5);
    transfer(1'b1, ADDR_TMPL_ADDR, {21'd0, 11'(next_random())});
    for (int index = 0; index < count; index++) begin
      case (index % 4)
        0: transfer(1'b0, ADDR_ID, 32'd0);
        1: transfer(1'b0, ADDR_SHANK_ENABLE, 32'd0);
        2: transfer(1'b0, ADDR_TMPL_DATA, 32'd0);
        default: transfer(1'b1, ADDR_TMPL_DATA, next_random());
      endcase
    end
  endtask

  // TRIALS
  initial begin
    int seed;
    int trials;
    real core_phase;
    real smp_phase;
    real reg_phase;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    foreach (late_resets[kind, kind_type])
      late_resets[kind][kind_type] = 0;
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    void'(next_random());
    for (int unit = 0; unit < 2048; unit++) begin
      model_store[unit] = next_random();
      if (unit % 2 == 0)
        store[unit / 1024][(unit % 1024) / 2][31:0] = model_store[unit];
      else
        store[unit / 1024][(unit % 1024) / 2][63:32] = model_store[unit];
    end
    model_reset();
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
        forever #(reg_half) clk_reg = ~clk_reg;
      end
    join_none

    // power-up state from the simulator's random initial values
    garbage = 1'b1;
    #(REG_PERIOD * (1.0 + 3.0 * fraction()));
    checking = 1'b1;
    fork
      pulse(KIND_BOTH);
      begin
        #(fraction() * REG_RESET_LENGTH);
        @(negedge clk_reg);
        transfer(1'b0, ADDR_ID, 32'd0);
      end
    join
    check_state();
    back_to_back(40);
    $display("power-up: both resets from a random state, 40 back-to-back transfers at %0.0f ns", REG_PERIOD);

    // every clk_core cycle of a transfer
    trials = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int kind_type = 0; kind_type < TYPES; kind_type++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          offset_trial(kind, kind_type, offset);
          trials = trials + 1;
        end
      end
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int kind_type = 0; kind_type < TYPES; kind_type++) begin
        if (late_resets[kind][kind_type] == 0)
          fail($sformatf("no %s reset of transfer type %0d came after reg_ack fell", kind_name[kind], kind_type));
      end
    end
    $display("resets in each of %0d clk_core cycles from reg_req rising: %0d trials, longest transfer %0.0f clk_core cycles",
             OFFSETS, trials, longest_transfer / CORE_PERIOD);

    // requests raised during a reset and in the first cycle after it
    trials = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int kind_type = 0; kind_type < TYPES; kind_type++) begin
        for (int point = 0; point <= 8; point++) begin
          raised_trial(kind, kind_type, point);
          trials = trials + 1;
        end
      end
    end
    $display("requests raised during a reset or in the first cycle after it: %0d trials", trials);

    // random start states
    trials = 0;
    for (int round = 0; round < 8; round++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        random_start_trial(kind, pick(TYPES));
        trials = trials + 1;
      end
    end
    $display("resets from a random state of the domains they clear: %0d trials", trials);

    // The handshake's own rule, that a new request waits until the last
    // acknowledge has left, is checked with clk_reg at 50 MHz, four times the
    // interface's rate, because at 12.5 MHz the core drops its acknowledge
    // before the register side can start again.
    @(negedge clk_reg);
    reg_half = FAST_REG_PERIOD / 2.0;
    repeat (4) @(negedge clk_reg);
    back_to_back(40);
    @(negedge clk_reg);
    reg_half = REG_PERIOD / 2.0;
    repeat (4) @(negedge clk_reg);
    back_to_back(8);
    close_transfer();
    $display("40 back-to-back transfers with clk_reg at %0.0f ns, outside the interface's 80 ns", FAST_REG_PERIOD);

    $display("%0d transfers, %0d executions, %0d raised during a reset, %0d not executed, %0d reads answered with zero",
             transfer_count, executions_total, raised_in_reset, not_executed, abandoned_reads);
    $display("%0d requests forwarded into a core reset, %0d accesses started after rst_reg_n fell, %0d core acknowledges raised after the request fell",
             forwarded_in_reset, starts_after_reg_reset, withdrawn_acknowledges);
    $display("seed %0d, %0.3f ms simulated", seed, $realtime / 1.0e6);
    $display("UNIT PASS register_port");
    finished = 1'b1;
    $finish;
  end

endmodule
