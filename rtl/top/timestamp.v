// Current block of the merge and the timestamp of the event it sends.
module timestamp (
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        load,
  input  wire [11:0] first_block,
  input  wire        advance,
  input  wire        close,
  input  wire [3:0]  offset,
  output reg  [11:0] block,
  output reg         open,
  output wire [15:0] stamp
);

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block <= 12'd0;
      open <= 1'b0;
    end else if (load) begin
      block <= first_block;
      open <= 1'b1;
    end else if (advance) begin
      block <= block + 12'd1;
      open <= ~close;
    end
  end

  assign stamp = {block, offset};

endmodule
