// Product of a 16-bit signed value and two Booth digits of a weight, 20 bits.
module shank_booth_product (
  input  wire [5:0]  digits,          // {negate, double, single} of the higher and the lower digit
  input  wire [15:0] value,
  output wire [19:0] product
);

  // Each row is the value times 0, 1 or 2, inverted for a negative digit.
  wire [2*20-1:0] rows;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : row
      wire        single = digits[3*i];
      wire        double = digits[3*i+1];
      wire        negate = digits[3*i+2];
      wire [16:0] chosen = single ? {value[15], value} : double ? {value, 1'b0} : 17'd0;
      wire [16:0] signed_row = chosen ^ {17{negate}};

      assign rows[20*i +: 20] = {{3{signed_row[16]}}, signed_row} << (2 * i);
    end
  endgenerate

  // The missing +1 of the lower row goes into the free bit 0 of the upper
  // row, and that of the upper row is a third term at bit 2. The terms are
  // reduced to two, and the upper half is formed for both carries out of
  // the lower half, because the area-mapped adders ripple.
  wire [19:0] lower_row = rows[19:0];
  wire [19:0] upper_row = rows[39:20] | {19'd0, digits[2]};
  wire [19:0] partial   = lower_row ^ upper_row ^ {17'd0, digits[5], 2'd0};
  wire [19:0] carries   = {(lower_row[18:0] & upper_row[18:0]) |
                           ({16'd0, digits[5], 2'd0} & (lower_row[18:0] | upper_row[18:0])), 1'b0};

  wire [10:0] lower_sum     = {1'b0, partial[9:0]} + {1'b0, carries[9:0]};
  wire [9:0]  upper_sum     = partial[19:10] + carries[19:10];
  wire [10:0] upper_carried = {partial[19:10], 1'b1} + {carries[19:10], 1'b1};

  assign product = {lower_sum[10] ? upper_carried[10:1] : upper_sum, lower_sum[9:0]};

endmodule
