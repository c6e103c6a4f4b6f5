// Register side of the four-phase register port.
module reg_port_reg (
  input  wire        clk_reg,
  input  wire        reg_rst_n,
  input  wire        core_up,         // synchronous to clk_reg
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         command_write,
  output reg  [9:0]  command_addr,
  output reg  [31:0] command_wdata,
  input  wire        acknowledge,
  input  wire [31:0] read_data
);

  wire acknowledge_sync;
  reg  pending;         // a host request is accepted and not yet completed
  reg  executed;        // its answer is known

  cw_sync2 u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // HANDSHAKE
  wire accept = reg_req & ~pending & core_up & ~acknowledge_sync;
  wire finish = pending & ~executed & request & acknowledge_sync;
  wire complete = pending & executed & ~reg_req;

  // A core reset withdraws a request that the core has not answered. The transfer is then
  // answered once the core is back, without a second execution, and a read returns zero.
  wire abandon = pending & ~executed & ~request & core_up & ~acknowledge_sync;

  // TRANSFER STATE
  always @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
      executed <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end

      if (finish | abandon) begin
        executed <= 1'b1;
      end else if (complete) begin
        executed <= 1'b0;
      end

      if (finish) begin
        reg_rdata <= read_data;
      end else if (abandon) begin
        reg_rdata <= 32'd0;
      end
    end
  end

  // COMMAND
  always @(posedge clk_reg) begin
    if (accept) begin
      command_write <= reg_write;
      command_addr <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  // LINK TO THE CORE
  // The request is withdrawn for as long as the core is seen in reset. An acknowledge
  // already raised stays until reg_req falls, since the host may have taken it.
  always @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!core_up) begin
        request <= 1'b0;
      end else if (accept) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      reg_ack <= finish | abandon | (pending & executed & reg_req);
    end
  end

endmodule
