// Radix-4 Booth recoding of an 8-bit signed weight into four {negate, double, single} digits.
module shank_booth_digits (
  input  wire [7:0]  weight,
  output wire [11:0] digits
);

  wire [8:0] bits = {weight, 1'b0};

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : digit
      wire high   = bits[2*i+2];
      wire middle = bits[2*i+1];
      wire low    = bits[2*i];

      assign digits[3*i]   = middle ^ low;
      assign digits[3*i+1] = (high & ~middle & ~low) | (~high & middle & low);
      assign digits[3*i+2] = high;
    end
  endgenerate

endmodule
