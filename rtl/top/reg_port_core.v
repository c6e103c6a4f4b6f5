// Core side of the register port: each forwarded request is executed once.
module reg_port_core (
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        request,
  input  wire        command_write,
  input  wire [9:0]  command_addr,
  input  wire [31:0] command_wdata,
  output reg         acknowledge,
  output reg         access_start,
  output reg         access_write,
  output reg  [9:0]  access_addr,
  output reg  [31:0] access_wdata,
  input  wire        access_done
);

  wire request_sync;
  reg  busy;
  reg  withdrawn;       // the request fell while its access ran

  cw_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  wire start = request_sync & ~busy & ~acknowledge;

  // ACCESS
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_start <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 10'd0;
      access_wdata <= 32'd0;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_start <= start;

      // The command is held on clk_reg since before the request rose.
      if (start) begin
        access_write <= command_write;
        access_addr <= command_addr;
        access_wdata <= command_wdata;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (start) begin
        withdrawn <= 1'b0;
      end else if (busy & ~request_sync) begin
        withdrawn <= 1'b1;
      end

      if (busy & access_done & ~withdrawn & request_sync) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
