// Latch word, open while gate is high.
module cw_latch #(
  parameter WIDTH = 1
) (
  input  wire             gate,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  always @*
    if (gate)
      q = d;

endmodule
