// Correlation lane with a registered product and a one-cycle accumulate.
module shank_mac_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] digits,          // Booth-recoded weight of the lane group
  input  wire [15:0] sample,
  input  wire        sum_first,
  output reg  [31:0] sum
);

  wire [23:0] product_next;
  reg  [23:0] product;

  shank_booth_product u_product (
    .digits  (digits),
    .value   (sample),
    .product (product_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product <= 24'd0;
    else
      product <= product_next;
  end

  // The sum has no enable. Tokens run back to back within a scan, and the
  // first step of each template pass restarts it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum <= 32'd0;
    else
      sum <= (sum_first ? 32'd0 : sum) + {{8{product[23]}}, product};
  end

endmodule
