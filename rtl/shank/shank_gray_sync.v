// Synchronizer for a Gray-coded FIFO pointer, one cw_sync2 per bit.
module shank_gray_sync #(
  parameter WIDTH = 3
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] gray_in,
  output wire [WIDTH-1:0] gray_out
);

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : pointer_bit
      cw_sync2 u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (gray_in[i]),
        .q     (gray_out[i])
      );
    end
  endgenerate

endmodule
