// Weight broadcast, correlation lanes and the result bank of one template pass.
module shank_mac_array #(
  parameter LANES      = 16,
  parameter LANE_COUNT = (LANES < 16) ? LANES + 1 : LANES + 2
) (
  input  wire                    clk,
  input  wire                    lane_clk,        // gated while the array is idle
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire [63:0]             tmpl0_q,
  input  wire [63:0]             tmpl1_q,
  input  wire                    word_load,
  input  wire                    word_macro,
  input  wire                    byte_valid,
  input  wire [2:0]              byte_index,
  input  wire [LANE_COUNT*16-1:0] taps,
  input  wire                    product_first,   // token at the products starts a template pass
  input  wire                    result_load,     // registered, also the result clock enable
  input  wire [4:0]              result_index,
  output wire [31:0]             result_value
);

  localparam GROUP_COUNT = (LANE_COUNT + 3) / 4;

  // WEIGHT STREAM
  reg  [63:0] weight_word;
  reg  [11:0] digits_main;
  wire [7:0]  weight = byte_valid ? weight_word[8*byte_index +: 8] : 8'd0;
  wire [11:0] digits;

  shank_booth_digits u_digits (
    .weight (weight),
    .digits (digits)
  );

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word <= 64'd0;
      digits_main <= 12'd0;
    end else begin
      if (word_load)
        weight_word <= word_macro ? tmpl1_q : tmpl0_q;
      digits_main <= digits;
    end
  end

  // Each group of four lanes gets its own copy of the recoded weight, so
  // that no weight net drives more than four lanes. The process carries
  // the keep attribute too, since on the register alone Yosys still
  // merges the equal copies.
  wire [GROUP_COUNT*12-1:0] group_digits;

  genvar g;
  generate
    for (g = 0; g < GROUP_COUNT; g = g + 1) begin : group
      (* keep *) reg [11:0] weight_copy;

      (* keep *)
      always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
          weight_copy <= 12'd0;
        else
          weight_copy <= digits_main;
      end

      assign group_digits[12*g +: 12] = weight_copy;
    end
  endgenerate

  // LANES AND RESULTS
  // The results are latches that close on the edge where a flip-flop with
  // result_load as its enable would sample, and they show the new sums
  // half a cycle earlier, which no reader takes before that edge. The gate
  // is open in the cycle after a reset, so the latches start cleared.
  reg  result_clear;
  wire result_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_clear <= 1'b1;
    else
      result_clear <= 1'b0;
  end

  cw_clock_gate_low u_result_gate (
    .clk         (clk),
    .enable      (result_load || result_clear),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  wire [LANE_COUNT*32-1:0] results;

  genvar o;
  generate
    for (o = 0; o < LANE_COUNT; o = o + 1) begin : lane
      wire [31:0] sum;
      wire [31:0] result;

      shank_mac_lane u_lane (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .digits        (group_digits[12*(o/4) +: 12]),
        .sample        (taps[16*o +: 16]),
        .product_first (product_first),
        .sum           (sum)
      );

      cw_latch #(
        .WIDTH (32)
      ) u_result (
        .gate (result_clk),
        .d    (sum),
        .q    (result)
      );

      assign results[32*o +: 32] = result;
    end
  endgenerate

  assign result_value = ({27'd0, result_index} < LANE_COUNT) ? results[32*result_index +: 32] : 32'd0;

endmodule
