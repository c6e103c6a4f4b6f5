// Product of a 16-bit signed value and a Booth-recoded 8-bit weight, 24 bits.
module shank_booth_product (
  input  wire [11:0] digits,
  input  wire [15:0] value,
  output wire [23:0] product
);

  // Each row is the value times 0, 1 or 2, inverted for a negative digit.
  // The missing +1 of each inversion enters through the correction word.
  wire [4*24-1:0] rows;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : row
      wire        single = digits[3*i];
      wire        double = digits[3*i+1];
      wire        negate = digits[3*i+2];
      wire [16:0] chosen = single ? {value[15], value} : double ? {value, 1'b0} : 17'd0;
      wire [16:0] signed_row = chosen ^ {17{negate}};

      assign rows[24*i +: 24] = {{7{signed_row[16]}}, signed_row} << (2 * i);
    end
  endgenerate

  wire [23:0] correction = {17'd0, digits[11], 1'b0, digits[8], 1'b0, digits[5], 1'b0, digits[2]};

  assign product = rows[23:0] + rows[47:24] + rows[71:48] + rows[95:72] + correction;

endmodule
