// Four-state reset check of clearwing_sorter: control outputs known after reset.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CORE_HALF = 4.237;
  localparam real SMP_HALF = 65.104;
  localparam real REG_HALF = 40.0;
  localparam real RESET_NS = 800.0;     // over the longest minimum, 4 clk_smp periods
  localparam integer REPORTED = 10;

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_smp = 1'b0;
  reg clk_reg = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SMP_HALF) clk_smp = ~clk_smp;
  always #(REG_HALF) clk_reg = ~clk_reg;

  // INPUTS, IDLE
  reg        rst_core_n = 1'b0;
  reg        rst_smp_n = 1'b0;
  reg        rst_reg_n = 1'b0;
  reg        evt_ready = 1'b1;
  reg        reg_req = 1'b0;
  reg        reg_write = 1'b0;
  reg [9:0]  reg_addr = 10'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg [39:0] smp_data = 40'd0;
  reg [3:0]  smp_valid = 4'd0;
  reg [3:0]  smp_frame = 4'd0;
  reg        scan_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [17:0] scan_in = 18'd0;

  // OUTPUTS
  wire        evt_valid;
  wire [31:0] evt_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [17:0] scan_out;

  clearwing_sorter dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // evt_data and reg_rdata are data, valid only with evt_valid and reg_ack.
  integer samples = 0;
  integer misses = 0;
  integer unknown_data = 0;
  reg     checking = 1'b0;
  integer run_ns = 10000;

  task check_controls;
    begin
      samples = samples + 1;
      if ((^evt_valid === 1'bx) || (^reg_ack === 1'bx) || (^scan_out === 1'bx)) begin
        misses = misses + 1;
        if (misses <= REPORTED)
          $display("MISS: at %0.1f ns evt_valid=%b reg_ack=%b scan_out=%b", $realtime, evt_valid, reg_ack, scan_out);
      end
      if ((^evt_data === 1'bx) || (^reg_rdata === 1'bx))
        unknown_data = unknown_data + 1;
    end
  endtask

  always @(negedge clk_core) if (checking) check_controls;
  always @(negedge clk_reg) if (checking) check_controls;

  // RESET AND RUN
  initial begin
    if ($value$plusargs("run_ns=%d", run_ns))
      $display("four_state: %0d ns after reset", run_ns);
    #(RESET_NS - 2.0 * CORE_HALF);
    checking = 1'b1;
    check_controls;
    if (evt_valid !== 1'b0 || reg_ack !== 1'b0) begin
      misses = misses + 1;
      $display("MISS: in reset evt_valid=%b reg_ack=%b, both must be low", evt_valid, reg_ack);
    end
    #(2.0 * CORE_HALF);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    #(run_ns);
    if (evt_valid !== 1'b0 || reg_ack !== 1'b0) begin
      misses = misses + 1;
      $display("MISS: idle after reset evt_valid=%b reg_ack=%b, both must be low", evt_valid, reg_ack);
    end
    $display("four_state: %0d samples of evt_valid, reg_ack and scan_out from %0.0f ns to %0.0f ns, %0d with a data output unknown",
             samples, RESET_NS - 2.0 * CORE_HALF, $realtime, unknown_data);
    if (misses == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL, %0d misses", misses);
    $finish;
  end

endmodule
