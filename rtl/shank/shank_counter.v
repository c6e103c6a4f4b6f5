// Saturating 16-bit event counter, cleared by a register write.
module shank_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        increment,
  output reg  [15:0] count
);

  // a clear in the cycle of an increment wins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 16'd0;
    else if (clear)
      count <= 16'd0;
    else if (increment && count != 16'hffff)
      count <= count + 16'd1;
  end

endmodule
