// Synchronizer for a Gray-coded FIFO pointer, one cw_sync2 per bit and an optional third stage.
module shank_gray_sync #(
  parameter WIDTH  = 3,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] gray_in,
  output wire [WIDTH-1:0] gray_out
);

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : pointer_bit
      wire synced;

      cw_sync2 u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (gray_in[i]),
        .q     (synced)
      );

      if (STAGES > 2) begin : third
        reg late;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            late <= 1'b0;
          else
            late <= synced;
        end

        assign gray_out[i] = late;
      end else begin : direct
        assign gray_out[i] = synced;
      end
    end
  endgenerate

endmodule
