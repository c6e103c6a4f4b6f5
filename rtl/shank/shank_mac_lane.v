// Correlation lane with a product registered in two halves and a one-cycle accumulate.
module shank_mac_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] digits,          // Booth-recoded weight of the lane group
  input  wire [15:0] sample,
  input  wire        product_first,   // token at the products starts a template pass
  output reg  [31:0] sum
);

  // The product is kept as its low half (weight bits 3:0) and high half
  // (bits 7:4), and the accumulate adds both. That keeps the long carry
  // of the full product out of the stage behind the shared weight nets.
  wire [19:0] low_next;
  wire [19:0] high_next;
  reg  [19:0] product_low;
  reg  [19:0] product_high;

  shank_booth_product u_product_low (
    .digits  (digits[5:0]),
    .value   (sample),
    .product (low_next)
  );

  shank_booth_product u_product_high (
    .digits  (digits[11:6]),
    .value   (sample),
    .product (high_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= 20'd0;
      product_high <= 20'd0;
    end else begin
      product_low  <= low_next;
      product_high <= high_next;
    end
  end

  // Every lane keeps its own copy of the restart flag, which drives the
  // whole accumulator. Without the keep attributes Yosys merges the copies.
  (* keep *) reg sum_first;

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_first <= 1'b0;
    else
      sum_first <= product_first;
  end

  // The sum has no enable. Tokens run back to back within a scan, and the
  // first step of each template pass restarts it. The three terms are
  // reduced to two, and the upper half is formed for both carries out of
  // the lower half, because the area-mapped adders ripple.
  wire [31:0] base          = sum_first ? 32'd0 : sum;
  wire [31:0] low_extended  = {{12{product_low[19]}}, product_low};
  wire [31:0] high_extended = {{8{product_high[19]}}, product_high, 4'd0};
  wire [31:0] partial       = base ^ low_extended ^ high_extended;
  wire [31:0] carries       = {(base[30:0] & low_extended[30:0]) |
                               (base[30:0] & high_extended[30:0]) |
                               (low_extended[30:0] & high_extended[30:0]), 1'b0};
  wire [16:0] lower_sum     = {1'b0, partial[15:0]} + {1'b0, carries[15:0]};
  wire [15:0] upper_sum     = partial[31:16] + carries[31:16];
  wire [16:0] upper_carried = {partial[31:16], 1'b1} + {carries[31:16], 1'b1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum <= 32'd0;
    else
      sum <= {lower_sum[16] ? upper_carried[16:1] : upper_sum, lower_sum[15:0]};
  end

endmodule
