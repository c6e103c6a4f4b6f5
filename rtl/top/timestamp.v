// Current block of the merge and the timestamp of the event it sends.
module timestamp (
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        clear,
  input  wire        load,
  input  wire [11:0] first_block,
  input  wire        advance,
  input  wire        close,
  input  wire        early,
  input  wire [3:0]  offset,
  output reg  [11:0] block,
  output reg         open,
  output wire [15:0] stamp
);

  // An early entry of block B has the timestamp of offset 15 of block B-1.
  // The block before is kept as a register, so the stamp needs no subtraction.
  reg [11:0] block_before;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block <= 12'd0;
      block_before <= 12'd0;
      open <= 1'b0;
    end else if (clear) begin
      block <= 12'd0;
      block_before <= 12'd0;
      open <= 1'b0;
    end else if (load) begin
      block <= first_block;
      block_before <= first_block - 12'd1;
      open <= 1'b1;
    end else if (advance) begin
      block <= block + 12'd1;
      block_before <= block;
      open <= ~close;
    end
  end

  assign stamp = {early ? block_before : block, offset};

endmodule
